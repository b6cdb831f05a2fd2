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
  input  logic        result_old_valid,
  input  logic [9:0]  result_old_slot,
  input  logic [9:0]  result_slot,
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

  typedef struct packed {
    logic        access;
    logic        resample;
    logic        hit;
    logic        wrap;
    logic        old_valid;
    logic [9:0]  old_slot;
    logic [9:0]  slot;
    logic [24:0] key;
    logic [4:0]  score;
  } pending_t;

  typedef struct packed {
    logic        valid;
    logic        sent;
    logic [7:0]  score;
    logic [24:0] key;
    logic [9:0]  slot;
  } entry_t;

  // Hold each lookup result until its bin is known. Results arrive at most
  // every second cycle and wait a fixed six cycles, so four places suffice.
  pending_t pending [4];
  logic [1:0] write_index;
  logic [1:0] read_index;
  pending_t   head;

  assign head = pending[read_index];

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
          old_valid: result_old_valid,
          old_slot:  result_old_slot,
          slot:      result_slot,
          key:       result_key,
          score:     result_score
        };
        write_index <= write_index + 2'd1;
      end
      if (offer_valid)
        read_index <= read_index + 2'd1;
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

  // Remove the entries of the wrapped slot and of the old slot, then insert
  // the offered page in order
  entry_t           current [DEPTH];
  logic [DEPTH-1:0] removed;
  logic [DEPTH-1:0] once;
  logic [DEPTH-1:0] twice;
  entry_t           kept [DEPTH];
  logic [DEPTH-1:0] kept_before;
  logic             present;
  logic             inherited;
  entry_t           offered;
  logic             admit;
  entry_t           entry_next [DEPTH];
  logic             update;

  assign update = offer_valid && head.access;

  always_comb begin
    present   = 1'b0;
    inherited = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      current[i]       = entry[i];
      current[i].valid = entry[i].valid && !(offer_valid && head.resample);
      current[i].sent  = entry[i].sent || pick[i];
      removed[i]       = update && current[i].valid &&
                         ((head.wrap && entry[i].slot == head.slot) ||
                          (head.old_valid && entry[i].slot == head.old_slot));
      if (update && current[i].valid && head.hit && entry[i].slot == head.old_slot) begin
        present   = 1'b1;
        inherited = current[i].sent;
      end
    end

    // Close up to two gaps
    begin
      logic seen_one;
      logic seen_two;
      seen_one = 1'b0;
      seen_two = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        seen_two = seen_two || (seen_one && removed[i]);
        seen_one = seen_one || removed[i];
        once[i]  = seen_one;
        twice[i] = seen_two;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      logic two;
      logic one;
      two = (i + 1 < DEPTH) ? (twice[i] || (once[i] && removed[i+1])) : twice[i];
      one = once[i];
      if (two)
        kept[i] = (i + 2 < DEPTH) ? current[i+2] : '0;
      else if (one)
        kept[i] = (i + 1 < DEPTH) ? current[i+1] : '0;
      else
        kept[i] = current[i];
    end

    offered.valid = 1'b1;
    offered.sent  = streaming && (present ? inherited : 1'b1);
    offered.score = {head.score, offer_score};
    offered.key   = head.key;
    offered.slot  = head.slot;

    // The offered page goes before every entry that it beats
    for (int i = 0; i < DEPTH; i++)
      kept_before[i] = kept[i].valid &&
                       (kept[i].score > offered.score ||
                        (kept[i].score == offered.score && kept[i].key < offered.key));
    admit = update && (!kept[DEPTH-1].valid || offered.score > kept[DEPTH-1].score);

    for (int i = 0; i < DEPTH; i++) begin
      if (!admit || kept_before[i])
        entry_next[i] = kept[i];
      else if (i == 0 || kept_before[i-1])
        entry_next[i] = offered;
      else
        entry_next[i] = kept[i-1];
      if (start)
        entry_next[i].sent = 1'b0;
    end
  end

  // Clock the list only when it changes
  logic list_enable;
  logic list_clk;

  assign list_enable = rst || offer_valid || streaming || start;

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
