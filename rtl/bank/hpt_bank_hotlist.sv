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
  pending_t   arriving;

  assign arriving = '{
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

  // Clock each place only when it is written
  for (genvar i = 0; i < 4; i++) begin : place
    logic place_clk;

    hpt_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (result_valid && write_index == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    pending_t held;

    always_ff @(posedge place_clk)
      held <= rst ? '0 : arriving;

    assign pending[i] = held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
    end else begin
      if (result_valid)
        write_index <= write_index + 2'd1;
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

  // Close the gap of a removed entry and open one for the offered page.
  // Each entry has its own clock gate, so an entry that keeps its place is
  // not clocked and its next value comes from below, from above or from
  // the offer.
  logic [DEPTH-1:0] take_below;
  logic [DEPTH-1:0] take_offer;
  logic [DEPTH-1:0] take_above;
  logic [DEPTH-1:0] sent_next;
  logic [DEPTH-1:0] sent_flags;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic ahead;
      logic first_behind;
      ahead        = behind[i] ? better[i+1] : better[i];
      first_behind = i == 0 || (behind[i-1] ? better[i] : better[i-1]);
      take_below[i] = behind[i] && (!admit || ahead);
      take_offer[i] = admit && !ahead && first_behind;
      take_above[i] = admit && !ahead && !first_behind && !(i > 0 && behind[i-1]);

      if (take_below[i])
        sent_next[i] = current[i+1].sent;
      else if (take_offer[i])
        sent_next[i] = offered.sent;
      else if (take_above[i])
        sent_next[i] = i > 0 ? current[i-1].sent : 1'b0;
      else
        sent_next[i] = current[i].sent;
      if (start)
        sent_next[i] = 1'b0;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic   entry_clk;
    logic   entry_enable;
    entry_t source;

    assign entry_enable = rst || (first_cycle && op.resample) ||
                          take_below[i] || take_offer[i] || take_above[i];

    hpt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_comb begin
      if (take_offer[i])
        source = offered;
      else if (take_above[i])
        source = i > 0 ? current[(i + DEPTH - 1) % DEPTH] : '0;
      else
        source = current[i+1];
    end

    logic        held_valid;
    logic [7:0]  held_score;
    logic [24:0] held_key;
    logic [1:0]  held_way;

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        held_valid <= 1'b0;
        held_score <= '0;
        held_key   <= '0;
        held_way   <= '0;
      end else begin
        held_valid <= source.valid && !(first_cycle && op.resample);
        held_score <= source.score;
        held_key   <= source.key;
        held_way   <= source.way;
      end
    end

    assign entry[i] = '{
      valid: held_valid,
      sent:  sent_flags[i],
      score: held_score,
      key:   held_key,
      way:   held_way
    };
  end

  // Sent flags change with every pick, so they share the list's gate
  logic list_enable;
  logic list_clk;

  assign list_enable = rst || first_cycle || second_cycle || streaming || start;

  hpt_clock_gate u_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk)
    sent_flags <= rst ? '0 : sent_next;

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
