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
  output logic       scale_load,
  output logic       distance_valid,
  output logic       distance_access,
  output logic       distance_open,
  output logic       distance_count,
  output logic       distance_hit,
  output logic [9:0] distance
);

  localparam int GROUPS = 32;

  // Leaves, one per time slot, in groups of 32. Above the groups, the tree
  // keeps a counter for each left child of levels 5 to 9: a counter of
  // level k covers 2^k slots starting at a multiple of 2^(k+1), which is
  // all that a prefix count reads. Below level 5 the query counts the leaves
  // of one group directly, which costs less than a counter per node.
  logic [1023:0]   leaf;
  logic            clear_all;
  logic [GROUPS:0] group_enable;
  logic [GROUPS:0] group_clk;
  logic [31:0]     group_leaves;
  logic [39:0]     terms;

  assign clear_all = result_valid && result_marker == 2'd3;

  // Gate each group of leaves on its updates, and the counters on any entry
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
  logic        query_valid;
  logic        query_access;
  logic [1:0]  query_marker;
  logic        query_count;
  logic        query_hit;
  logic [9:0]  query_slot;
  logic [9:0]  query_prefix;
  logic [10:0] query_total;
  logic        query_below;

  // Leaves
  for (genvar g = 0; g < GROUPS; g++) begin : leaves
    logic [31:0] leaf_next;
    logic [31:0] leaf_held;

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        leaf_next[i] = leaf[32*g+i] && !clear_all &&
                       !(result_old_valid && result_old_slot == 10'(32*g+i));
        if (result_access && result_slot == 10'(32*g+i))
          leaf_next[i] = 1'b1;
      end
    end

    always_ff @(posedge group_clk[g]) begin
      if (rst)
        leaf_held <= '0;
      else
        leaf_held <= leaf_next;
    end

    assign leaf[32*g +: 32] = leaf_held;
  end

  // Leaves of the query slot's group below the slot
  always_comb begin
    group_leaves = leaf[32*query_slot[9:5] +: 32];
    for (int i = 0; i < 32; i++)
      if (5'(i) >= query_slot[4:0])
        group_leaves[i] = 1'b0;
  end

  // Counters of levels 5 to 9, at bit k(k+1)/2 - 15 of the packed terms
  for (genvar k = 5; k < 10; k++) begin : level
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

      always_ff @(posedge group_clk[GROUPS]) begin
        if (rst)
          count[j] <= '0;
        else
          count[j] <= count_next;
      end
    end

    // Select the term of this level for the query slot
    if (k == 9) begin : pick_top
      assign terms[k*(k+1)/2-15 +: k+1] = {k+1{query_slot[9]}} & count[0];
    end else begin : pick
      assign terms[k*(k+1)/2-15 +: k+1] = {k+1{query_slot[k]}} & count[query_slot[9:k+1]];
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
  logic [9:0]  prefix_after;

  always_comb begin
    prefix_base = clear_all ? '0 : prefix_next;
    total_base  = clear_all ? '0 : total;
    below       = result_old_valid && result_old_slot < result_slot;
    prefix_here  = below ? prefix_base - 10'd1 : prefix_base;
    prefix_after = result_slot == 10'd1023 ? 10'd0 : below ? prefix_base : prefix_base + 10'd1;
    if (result_access && !result_wrap && !result_old_valid)
      total_here = total_base + 11'd1;
    else if (result_wrap && result_old_valid)
      total_here = total_base - 11'd1;
    else
      total_here = total_base;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_next <= '0;
      total       <= '0;
    end else if (result_access) begin
      prefix_next <= prefix_after;
      total       <= total_here;
    end else if (clear_all) begin
      prefix_next <= '0;
      total       <= '0;
    end
  end

  // Query pipeline: leaves and terms, their counts, then the distance
  logic [31:0] leaves_held;
  logic [39:0] terms_held;
  logic        held_valid;
  logic        held_access;
  logic [1:0]  held_marker;
  logic        held_count;
  logic        held_hit;
  logic [10:0] held_base;
  logic        count_valid;
  logic        count_access;
  logic [1:0]  count_marker;
  logic        count_count;
  logic        count_hit;
  logic [10:0] count_base;
  logic [5:0]  leaves_count;
  logic [10:0] terms_sum;
  logic [5:0]  leaves_count_next;
  logic [10:0] terms_sum_next;

  always_comb begin
    leaves_count_next = '0;
    for (int i = 0; i < 32; i++)
      leaves_count_next = leaves_count_next + 6'(leaves_held[i]);
    terms_sum_next = 11'(terms_held[5:0]) + 11'(terms_held[12:6]) +
                     11'(terms_held[20:13]) + 11'(terms_held[29:21]) +
                     11'(terms_held[39:30]);
  end

  // The resample entry's SCALE becomes active as it enters the multiplier
  assign scale_load = count_valid && count_marker == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      query_valid     <= 1'b0;
      query_access    <= 1'b0;
      query_marker    <= '0;
      query_count     <= 1'b0;
      query_hit       <= 1'b0;
      query_slot      <= '0;
      query_prefix    <= '0;
      query_total     <= '0;
      query_below     <= 1'b0;
      leaves_held     <= '0;
      terms_held      <= '0;
      held_valid      <= 1'b0;
      held_access     <= 1'b0;
      held_marker     <= '0;
      held_count      <= 1'b0;
      held_hit        <= 1'b0;
      held_base       <= '0;
      count_valid     <= 1'b0;
      count_access    <= 1'b0;
      count_marker    <= '0;
      count_count     <= 1'b0;
      count_hit       <= 1'b0;
      count_base      <= '0;
      leaves_count    <= '0;
      terms_sum       <= '0;
      distance_valid  <= 1'b0;
      distance_access <= 1'b0;
      distance_open   <= 1'b0;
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
      query_prefix    <= prefix_here;
      query_total     <= total_here;
      query_below     <= below;
      leaves_held     <= group_leaves;
      terms_held      <= terms;
      held_valid      <= query_valid;
      held_access     <= query_access;
      held_marker     <= query_marker;
      held_count      <= query_count;
      held_hit        <= query_hit;
      held_base       <= (query_below ? 11'd0 : query_total) + 11'(query_prefix);
      count_valid     <= held_valid;
      count_access    <= held_access;
      count_marker    <= held_marker;
      count_count     <= held_count;
      count_hit       <= held_hit;
      count_base      <= held_base;
      leaves_count    <= leaves_count_next;
      terms_sum       <= terms_sum_next;
      distance_valid  <= count_valid;
      distance_access <= count_access;
      distance_open   <= count_marker[1];
      distance_count  <= count_count;
      distance_hit    <= count_hit;
      distance        <= 10'(count_base - 11'(leaves_count) - terms_sum);
    end
  end

endmodule
