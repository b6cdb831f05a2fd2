// Bank counter tree and reuse distance

module hpt_bank_tree (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [9:0] probe_slot,
  output logic       probe_occupied,
  input  logic       result_valid,
  input  logic       result_access,
  input  logic [1:0] result_marker,
  input  logic       result_count,
  input  logic       result_hit,
  input  logic       result_wrap,
  input  logic       result_old_valid,
  input  logic [9:0] result_old_slot,
  input  logic [9:0] result_slot,
  output logic       distance_valid,
  output logic       distance_access,
  output logic [1:0] distance_marker,
  output logic       distance_count,
  output logic       distance_hit,
  output logic [9:0] distance
);

  localparam int GROUPS = 32;

  // Leaves, one per time slot, and the left-child counters of each level.
  // A counter of level k covers 2^k slots starting at a multiple of 2^(k+1),
  // which are the only nodes a prefix count needs.
  logic [1023:0] leaf;
  logic          clear_all;
  logic [GROUPS:0] group_enable;
  logic [GROUPS:0] group_clk;
  logic [54:0]   terms;

  assign clear_all = result_valid && result_marker == 2'd3;

  // Gate each group of 32 slots, and the upper levels, on the updates
  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_enable[g] = rst || clear_all ||
                        (result_access && result_slot[9:5] == 5'(g)) ||
                        (result_old_valid && result_old_slot[9:5] == 5'(g));
    group_enable[GROUPS] = rst || result_valid;
  end

  for (genvar g = 0; g <= GROUPS; g++) begin : gate
    hpt_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // Correct the probe for the update of the access still in this stage
  assign probe_occupied = leaf[probe_slot] && !clear_all &&
                          !(result_old_valid && result_old_slot == probe_slot);

  // Query slot, registered after the tree update
  logic       query_valid;
  logic       query_access;
  logic [1:0] query_marker;
  logic       query_count;
  logic       query_hit;
  logic [9:0] query_slot;
  logic [10:0] query_base;

  // Leaves
  for (genvar g = 0; g < GROUPS; g++) begin : leaves
    logic [31:0] leaf_next;

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        leaf_next[i] = leaf[32*g+i] && !clear_all &&
                       !(result_old_valid && result_old_slot == 10'(32*g+i));
        if (result_access && result_slot == 10'(32*g+i))
          leaf_next[i] = 1'b1;
      end
    end

    logic [31:0] leaf_held;

    always_ff @(posedge group_clk[g]) begin
      if (rst)
        leaf_held <= '0;
      else
        leaf_held <= leaf_next;
    end

    assign leaf[32*g +: 32] = leaf_held;
  end

  // Level 0 of the prefix is the leaf just below an odd slot
  assign terms[0] = query_slot[0] && leaf[{query_slot[9:1], 1'b0}];

  // Counters of levels 1 to 9
  for (genvar k = 1; k < 10; k++) begin : level
    localparam int NODES = 1 << (9 - k);
    logic [k:0] count [NODES];

    for (genvar j = 0; j < NODES; j++) begin : node
      logic       up;
      logic       down;
      logic [k:0] count_next;

      if (k == 9) begin : top
        assign up   = result_access && !result_wrap && !result_slot[9];
        assign down = result_old_valid && !result_old_slot[9];
      end else begin : inner
        assign up   = result_access && !result_wrap && !result_slot[k] &&
                      result_slot[9:k+1] == (9-k)'(j);
        assign down = result_old_valid && !result_old_slot[k] &&
                      result_old_slot[9:k+1] == (9-k)'(j);
      end

      always_comb begin
        count_next = clear_all ? '0 : count[j];
        if (up && !down)
          count_next = count_next + 1'b1;
        else if (down && !up)
          count_next = count_next - 1'b1;
      end

      logic       node_clk;
      logic [k:0] count_held;

      assign node_clk = group_clk[k <= 4 ? j >> (4 - k) : GROUPS];

      always_ff @(posedge node_clk) begin
        if (rst)
          count_held <= '0;
        else
          count_held <= count_next;
      end

      assign count[j] = count_held;
    end

    // Select the term of this level for the query slot. Level k sits at
    // bit k(k+1)/2 of the packed terms.
    if (k == 9) begin : pick_top
      assign terms[k*(k+1)/2 +: k+1] = query_slot[9] ? count[0] : '0;
    end else begin : pick
      assign terms[k*(k+1)/2 +: k+1] = query_slot[k] ? count[query_slot[9:k+1]] : '0;
    end
  end

  // Running prefix count up to the next slot, and the total of set leaves
  logic [9:0]  prefix_next;
  logic [10:0] total;
  logic [9:0]  prefix_base;
  logic [10:0] total_base;
  logic        below;
  logic [9:0]  prefix_here;
  logic [10:0] total_here;

  always_comb begin
    prefix_base = clear_all ? '0 : prefix_next;
    total_base  = clear_all ? '0 : total;
    below       = result_old_valid && result_old_slot < result_slot;
    prefix_here = prefix_base - 10'(below);
    total_here  = total_base + 11'(result_access) - 11'(result_wrap) -
                  11'(result_old_valid);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_next <= '0;
      total       <= '0;
    end else if (result_access) begin
      prefix_next <= result_slot == 10'd1023 ? 10'd0 : prefix_here + 10'd1;
      total       <= total_here;
    end else if (clear_all) begin
      prefix_next <= '0;
      total       <= '0;
    end
  end

  // Query pipeline: terms, their sum, then the distance
  logic [54:0] terms_held;
  logic        sum_valid;
  logic        sum_access;
  logic [1:0]  sum_marker;
  logic        sum_count;
  logic        sum_hit;
  logic [10:0] sum_base;
  logic        total_valid;
  logic        total_access;
  logic [1:0]  total_marker;
  logic        total_count;
  logic        total_hit;
  logic [10:0] total_base_held;
  logic [10:0] prefix_sum;
  logic [10:0] prefix_held;

  always_comb begin
    prefix_sum = '0;
    for (int k = 0; k < 10; k++)
      prefix_sum = prefix_sum + 11'(terms_held[k*(k+1)/2 +: 10] & 10'((1 << (k + 1)) - 1));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_valid     <= 1'b0;
      query_access    <= 1'b0;
      query_marker    <= '0;
      query_count     <= 1'b0;
      query_hit       <= 1'b0;
      query_slot      <= '0;
      query_base      <= '0;
      sum_valid       <= 1'b0;
      sum_access      <= 1'b0;
      sum_marker      <= '0;
      sum_count       <= 1'b0;
      sum_hit         <= 1'b0;
      sum_base        <= '0;
      terms_held      <= '0;
      total_valid     <= 1'b0;
      total_access    <= 1'b0;
      total_marker    <= '0;
      total_count     <= 1'b0;
      total_hit       <= 1'b0;
      total_base_held <= '0;
      prefix_held     <= '0;
      distance_valid  <= 1'b0;
      distance_access <= 1'b0;
      distance_marker <= '0;
      distance_count  <= 1'b0;
      distance_hit    <= 1'b0;
      distance        <= '0;
    end else begin
      query_valid     <= result_valid;
      query_access    <= result_access;
      query_marker    <= result_marker;
      query_count     <= result_count;
      query_hit       <= result_hit;
      query_slot      <= result_old_slot;
      query_base      <= (below ? 11'd0 : total_here) + 11'(prefix_here);
      sum_valid       <= query_valid;
      sum_access      <= query_access;
      sum_marker      <= query_marker;
      sum_count       <= query_count;
      sum_hit         <= query_hit;
      sum_base        <= query_base;
      terms_held      <= terms;
      total_valid     <= sum_valid;
      total_access    <= sum_access;
      total_marker    <= sum_marker;
      total_count     <= sum_count;
      total_hit       <= sum_hit;
      total_base_held <= sum_base;
      prefix_held     <= prefix_sum;
      distance_valid  <= total_valid;
      distance_access <= total_access;
      distance_marker <= total_marker;
      distance_count  <= total_count;
      distance_hit    <= total_hit;
      distance        <= 10'(total_base_held - prefix_held);
    end
  end

endmodule
