// Hot-list merge into the global top 32

module hpt_merge
  import hpt_top_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  core_ready,
  input  logic                  scan_en,

  // List bus of both sides
  input  logic                  west_valid,
  input  logic                  west_last,
  input  logic [24:0]           west_key,
  input  logic [7:0]            west_score,
  input  logic                  east_valid,
  input  logic                  east_last,
  input  logic [24:0]           east_key,
  input  logic [7:0]            east_score,

  // Poll requests
  output logic                  list_request,
  output logic [2:0]            list_bank,
  input  logic                  list_grant,

  // Push walk
  output logic                  walk_start,
  input  logic                  walk_done,
  input  logic                  writeback_valid,
  input  logic [4:0]            writeback_index,
  input  logic [7:0]            writeback_score,

  // Candidate list, best first
  output logic [31:0]           cand_valid,
  output logic [31:0][27:0]     cand_id,
  output logic [31:0][7:0]      cand_score
);

  typedef enum logic [1:0] {S_POLL, S_STREAM, S_DRAIN, S_WALK} state_t;

  state_t      state;
  logic [2:0]  startup;
  logic        in_valid;
  logic        in_last;
  logic [24:0] in_key;
  logic [7:0]  in_score;
  logic        in_clk;
  logic [27:0] in_id;
  logic        in_insert;

  logic        insert_valid;
  logic [27:0] insert_id;
  logic [7:0]  insert_score;
  logic [31:0] insert_beats;
  logic        insert_beats_previous;
  logic [31:0] previous_shift;
  logic        insert_clk;

  logic [31:0] beats;
  logic [31:0] shift;
  logic [31:0] place;

  function automatic logic better(input logic [7:0] score_a, input logic [27:0] id_a,
                                  input logic [7:0] score_b, input logic [27:0] id_b);
    better = (score_a > score_b) || ((score_a == score_b) && (id_a < id_b));
  endfunction

  // Poll the banks 0 to 7 in turn, then hand the list to the push walk
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state     <= S_POLL;
      list_bank <= 3'd0;
      startup   <= 3'd0;
    end else begin
      // Let beats of a stream that the reset cut off drain before the first poll
      if (core_ready && startup != 3'd7)
        startup <= startup + 3'd1;
      case (state)
        S_POLL:   if (list_grant) state <= S_STREAM;
        S_STREAM: begin
          if (in_last) begin
            list_bank <= list_bank + 3'd1;
            state     <= (list_bank == 3'd7) ? S_DRAIN : S_POLL;
          end
        end
        S_DRAIN:  state <= S_WALK;
        S_WALK:   if (walk_done) state <= S_POLL;
        default:  state <= S_POLL;
      endcase
    end
  end

  assign list_request = (state == S_POLL) && startup == 3'd7;
  assign walk_start   = state == S_DRAIN;

  // List bus register at the center
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= west_valid || east_valid;
      in_last  <= west_last || east_last;
    end
  end

  hpt_clock_gate u_in_gate (
    .clk         (clk_core),
    .enable      (west_valid || east_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (core_reset) begin
      in_key   <= '0;
      in_score <= '0;
    end else if (west_valid) begin
      in_key   <= west_key;
      in_score <= west_score;
    end else begin
      in_key   <= east_key;
      in_score <= east_score;
    end
  end

  assign in_id     = {in_key, list_bank};
  assign in_insert = in_valid && state == S_STREAM;

  // Insert stage 1: compare the new entry with every entry and with the
  // entry that is being inserted in the same cycle
  always_comb begin
    for (int j = 0; j < 32; j++)
      beats[j] = !cand_valid[j] || better(in_score, in_id, cand_score[j], cand_id[j]);
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      insert_valid          <= 1'b0;
      insert_beats          <= '0;
      insert_beats_previous <= 1'b0;
      previous_shift        <= '0;
    end else begin
      insert_valid          <= in_insert;
      insert_beats          <= beats;
      insert_beats_previous <= better(in_score, in_id, insert_score, insert_id);
      previous_shift        <= shift;
    end
  end

  hpt_clock_gate u_insert_gate (
    .clk         (clk_core),
    .enable      (in_insert || core_reset),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    if (core_reset) begin
      insert_id    <= '0;
      insert_score <= '0;
    end else begin
      insert_id    <= in_id;
      insert_score <= in_score;
    end
  end

  // Insert stage 2: correct the compare for the previous insertion, which
  // moved every entry from its place on by one, then shift and insert
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      if (!previous_shift[j])
        shift[j] = insert_beats[j];
      else if (j == 0 || !previous_shift[j-1])
        shift[j] = insert_beats_previous;
      else
        shift[j] = insert_beats[j-1];
      shift[j] = shift[j] && insert_valid;
    end
    place[0] = shift[0];
    for (int j = 1; j < 32; j++)
      place[j] = shift[j] && !shift[j-1];
  end

  for (genvar j = 0; j < 32; j++) begin : g_entry
    logic        valid_q;
    logic [27:0] id_q;
    logic [7:0]  score_q;
    logic        id_clk;
    logic        score_clk;
    logic        writeback_here;
    logic        valid_above;
    logic [27:0] id_above;
    logic [7:0]  score_above;

    assign cand_valid[j]  = valid_q;
    assign cand_id[j]     = id_q;
    assign cand_score[j]  = score_q;
    assign writeback_here = writeback_valid && writeback_index == 5'(j);

    // Entry above this one, which moves down on a shift
    if (j == 0) begin : g_top
      assign valid_above = 1'b0;
      assign id_above    = '0;
      assign score_above = '0;
    end else begin : g_below
      assign valid_above = cand_valid[j-1];
      assign id_above    = cand_id[j-1];
      assign score_above = cand_score[j-1];
    end

    always_ff @(posedge clk_core) begin
      if (core_reset || walk_done)
        valid_q <= 1'b0;
      else if (place[j])
        valid_q <= 1'b1;
      else if (shift[j])
        valid_q <= valid_above;
    end

    hpt_clock_gate u_id_gate (
      .clk         (clk_core),
      .enable      (shift[j] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      if (core_reset)
        id_q <= '0;
      else if (place[j])
        id_q <= insert_id;
      else
        id_q <= id_above;
    end

    hpt_clock_gate u_score_gate (
      .clk         (clk_core),
      .enable      (shift[j] || writeback_here || core_reset),
      .test_enable (scan_en),
      .gated_clk   (score_clk)
    );

    always_ff @(posedge score_clk) begin
      if (core_reset)
        score_q <= '0;
      else if (writeback_here)
        score_q <= writeback_score;
      else if (place[j])
        score_q <= insert_score;
      else
        score_q <= score_above;
    end
  end

endmodule
