// Bank hot list

module hpt_bank_hotlist #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic        result_access,
  input  logic [1:0]  result_marker,
  input  logic        result_hit,
  input  logic        result_wrap,
  input  logic [9:0]  result_owner,
  input  logic        result_old_valid,
  input  logic [1:0]  result_way,
  input  logic [24:0] result_key,
  input  logic [4:0]  result_score,
  input  logic        offer_valid,
  input  logic [2:0]  offer_score,
  input  logic        list_request,
  output logic        list_valid,
  output logic [24:0] list_key,
  output logic [7:0]  list_score,
  output logic        list_last
);

  // A page-table entry is named by its set (the low key bits) and way, so a
  // list entry keeps its way to be removed when that entry is invalidated
  // or replaced.
  typedef struct packed {
    logic        access;
    logic        resample;
    logic        hit;
    logic        wrap;
    logic [9:0]  owner;
    logic        old_valid;
    logic [1:0]  way;
    logic [24:0] key;
    logic [4:0]  score;
  } pending_t;

  typedef struct packed {
    logic        valid;
    logic        sent;
    logic [7:0]  score;
    logic [24:0] key;
    logic [1:0]  way;
  } entry_t;

  // Hold each lookup result until its bin is known. Results arrive at most
  // every second cycle and wait a fixed six cycles, so four places suffice.
  pending_t   pending [4];
  logic [1:0] write_index;
  logic [1:0] read_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++)
        pending[i] <= '0;
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (result_valid) begin
        pending[write_index] <= '{
          access:    result_access,
          resample:  result_marker == 2'd3,
          hit:       result_hit,
          wrap:      result_wrap,
          owner:     result_owner,
          old_valid: result_old_valid,
          way:       result_way,
          key:       result_key,
          score:     result_score
        };
        write_index <= write_index + 2'd1;
      end
      if (offer_valid)
        read_index <= read_index + 2'd1;
    end
  end

  // The update of one access: the wrap removal in a first cycle, the move
  // or insertion of the offered page in a second
  pending_t op;
  logic [2:0] op_bin;
  logic       first_cycle;
  logic       second_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      op           <= '0;
      op_bin       <= '0;
      first_cycle  <= 1'b0;
      second_cycle <= 1'b0;
    end else begin
      if (offer_valid) begin
        op     <= pending[read_index];
        op_bin <= offer_score;
      end
      first_cycle  <= offer_valid;
      second_cycle <= first_cycle && op.access;
    end
  end

  entry_t entry [DEPTH];
  logic   streaming;
  logic   start;

  // Stream: the best entry not yet sent in this poll
  logic [DEPTH-1:0] pick;
  logic             picked;
  logic [24:0]      pick_key;
  logic [7:0]       pick_score;

  assign start = list_request && !streaming;

  always_comb begin
    pick       = '0;
    picked     = 1'b0;
    pick_key   = '0;
    pick_score = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (streaming && !picked && entry[i].valid && !entry[i].sent) begin
        pick[i]    = 1'b1;
        picked     = 1'b1;
        pick_key   = entry[i].key;
        pick_score = entry[i].score;
      end
    end
  end

  // Match the list against the entry that leaves or changes
  entry_t           current [DEPTH + 1];
  logic [DEPTH-1:0] removed;
  logic [DEPTH-1:0] behind;
  logic [DEPTH:0]   better;
  logic             present;
  logic             inherited;
  entry_t           offered;
  logic             admit;
  logic [9:0]       target;

  always_comb begin
    target = first_cycle ? op.owner : {op.key[7:0], op.way};
    for (int i = 0; i < DEPTH; i++) begin
      current[i]      = entry[i];
      current[i].sent = entry[i].sent || pick[i];
      removed[i]      = entry[i].valid && {entry[i].key[7:0], entry[i].way} == target &&
                        ((first_cycle && op.wrap) || (second_cycle && op.old_valid));
    end
    current[DEPTH] = '0;

    present   = 1'b0;
    inherited = 1'b0;
    begin
      logic seen;
      seen = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        seen      = seen || removed[i];
        behind[i] = seen;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (removed[i]) begin
        present   = op.hit;
        inherited = current[i].sent;
      end
    end

    offered.valid = 1'b1;
    offered.sent  = streaming && (present ? inherited : 1'b1);
    offered.score = {op.score, op_bin};
    offered.key   = op.key;
    offered.way   = op.way;

    for (int i = 0; i < DEPTH; i++)
      better[i] = entry[i].valid && !removed[i] &&
                  (entry[i].score > offered.score ||
                   (entry[i].score == offered.score && entry[i].key < offered.key));
    better[DEPTH] = 1'b0;

    admit = second_cycle &&
            (behind[DEPTH-1] || !entry[DEPTH-1].valid || offered.score > entry[DEPTH-1].score);
  end

  // Close the gap of a removed entry and open one for the offered page
  entry_t entry_next [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic from_below;
      logic ahead;
      from_below = behind[i];
      ahead      = from_below ? better[i+1] : better[i];
      if (!admit || ahead)
        entry_next[i] = from_below ? current[i+1] : current[i];
      else if (i == 0 || (behind[i-1] ? better[i] : better[i-1]))
        entry_next[i] = offered;
      else
        entry_next[i] = behind[i-1] ? current[i] : current[i-1];
      if (first_cycle && op.resample)
        entry_next[i].valid = 1'b0;
      if (start)
        entry_next[i].sent = 1'b0;
    end
  end

  // Clock the list only when it changes
  logic list_enable;
  logic list_clk;

  assign list_enable = rst || first_cycle || second_cycle || streaming || start;

  hpt_clock_gate u_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int i = 0; i < DEPTH; i++)
      entry[i] <= rst ? '0 : entry_next[i];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      streaming  <= 1'b0;
      list_valid <= 1'b0;
      list_key   <= '0;
      list_score <= '0;
      list_last  <= 1'b0;
    end else begin
      if (start)
        streaming <= 1'b1;
      else if (streaming && !picked)
        streaming <= 1'b0;
      list_valid <= picked;
      list_key   <= pick_key;
      list_score <= pick_score;
      list_last  <= streaming && !picked;
    end
  end

endmodule
