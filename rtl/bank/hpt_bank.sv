// Reuse-distance bank partition

module hpt_bank #(
  parameter int HOT_DEPTH = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [1:0]  acc_valid,
  input  logic [1:0]  acc_write,
  input  logic [24:0] acc_key0,
  input  logic [24:0] acc_key1,
  input  logic [1:0]  acc_epoch,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [6:0]  cmd_addr,
  input  logic [15:0] cmd_data,
  output logic        rsp_valid,
  output logic [39:0] rsp_data,
  output logic        list_valid,
  output logic [24:0] list_key,
  output logic [7:0]  list_score,
  output logic        list_last,
  output logic        evt_lookup,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // Port registers
  logic        rst_core_q;
  logic        rst;
  logic [1:0]  in_valid;
  logic [1:0]  in_write;
  logic [24:0] in_key0;
  logic [24:0] in_key1;
  logic [1:0]  in_epoch;
  logic        in_cmd_valid;
  logic [1:0]  in_cmd_op;
  logic [6:0]  in_cmd_addr;
  logic [15:0] in_cmd_data;

  always_ff @(posedge clk_core)
    rst_core_q <= rst_core_n;

  assign rst = !rst_core_q;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      in_valid     <= '0;
      in_write     <= '0;
      in_key0      <= '0;
      in_key1      <= '0;
      in_epoch     <= '0;
      in_cmd_valid <= 1'b0;
      in_cmd_op    <= '0;
      in_cmd_addr  <= '0;
      in_cmd_data  <= '0;
    end else begin
      in_valid     <= acc_valid;
      in_write     <= acc_write;
      in_key0      <= acc_key0;
      in_key1      <= acc_key1;
      in_epoch     <= acc_epoch;
      in_cmd_valid <= cmd_valid;
      in_cmd_op    <= cmd_op;
      in_cmd_addr  <= cmd_addr;
      in_cmd_data  <= cmd_data;
    end
  end

  // Queue and issue
  logic        issue_valid;
  logic        issue_access;
  logic [24:0] issue_key;
  logic        issue_write;
  logic [1:0]  issue_marker;
  logic [9:0]  issue_slot;
  logic        issue_count;
  logic [1:0]  drops;

  hpt_bank_queue u_queue (
    .clk          (clk_core),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_write     (in_write),
    .in_key0      (in_key0),
    .in_key1      (in_key1),
    .in_epoch     (in_epoch),
    .issue_valid  (issue_valid),
    .issue_access (issue_access),
    .issue_key    (issue_key),
    .issue_write  (issue_write),
    .issue_marker (issue_marker),
    .issue_slot   (issue_slot),
    .issue_count  (issue_count),
    .drops        (drops)
  );

  // Page-table lookup
  logic [9:0]  probe_slot;
  logic        probe_occupied;
  logic        result_valid;
  logic        result_access;
  logic [1:0]  result_marker;
  logic        result_count;
  logic        result_hit;
  logic        result_wrap;
  logic [9:0]  result_owner;
  logic        result_old_valid;
  logic [1:0]  result_way;
  logic [9:0]  result_old_slot;
  logic [9:0]  result_slot;
  logic [24:0] result_key;
  logic [4:0]  result_score;
  logic        cold_clear;
  logic        cold_inc;

  hpt_bank_lookup u_lookup (
    .clk              (clk_core),
    .rst              (rst),
    .issue_valid      (issue_valid),
    .issue_access     (issue_access),
    .issue_key        (issue_key),
    .issue_marker     (issue_marker),
    .issue_slot       (issue_slot),
    .issue_count      (issue_count),
    .probe_slot       (probe_slot),
    .probe_occupied   (probe_occupied),
    .result_valid     (result_valid),
    .result_access    (result_access),
    .result_marker    (result_marker),
    .result_count     (result_count),
    .result_hit       (result_hit),
    .result_wrap      (result_wrap),
    .result_owner     (result_owner),
    .result_old_valid (result_old_valid),
    .result_way       (result_way),
    .result_old_slot  (result_old_slot),
    .result_slot      (result_slot),
    .result_key       (result_key),
    .result_score     (result_score),
    .cold_clear       (cold_clear),
    .cold_inc         (cold_inc),
    .lookup_event     (evt_lookup)
  );

  // Counter tree and distance
  logic        scale_load;
  logic        distance_valid;
  logic        distance_access;
  logic        distance_open;
  logic        distance_count;
  logic        distance_hit;
  logic [9:0]  distance;

  hpt_bank_tree u_tree (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .probe_slot       (probe_slot),
    .probe_occupied   (probe_occupied),
    .result_valid     (result_valid),
    .result_access    (result_access),
    .result_marker    (result_marker),
    .result_count     (result_count),
    .result_hit       (result_hit),
    .result_wrap      (result_wrap),
    .result_old_valid (result_old_valid),
    .result_old_slot  (result_old_slot),
    .result_slot      (result_slot),
    .scale_load       (scale_load),
    .distance_valid   (distance_valid),
    .distance_access  (distance_access),
    .distance_open    (distance_open),
    .distance_count   (distance_count),
    .distance_hit     (distance_hit),
    .distance         (distance)
  );

  // Scaling and bins
  logic        read_valid;
  logic [5:0]  read_bin;
  logic [39:0] bin_data;
  logic [15:0] scale_staged;
  logic        offer_valid;
  logic [2:0]  offer_score;
  logic        range_clear;
  logic        range_inc;

  hpt_bank_bins u_bins (
    .clk             (clk_core),
    .rst             (rst),
    .distance_valid  (distance_valid),
    .distance_access (distance_access),
    .distance_open   (distance_open),
    .distance_count  (distance_count),
    .distance_hit    (distance_hit),
    .distance        (distance),
    .scale_load      (scale_load),
    .scale_staged    (scale_staged),
    .scale_take      (issue_valid && issue_marker == 2'd3),
    .read_valid      (read_valid),
    .read_bin        (read_bin),
    .read_data       (bin_data),
    .offer_valid     (offer_valid),
    .offer_score     (offer_score),
    .range_clear     (range_clear),
    .range_inc       (range_inc)
  );

  // Hot list
  logic list_request;

  hpt_bank_hotlist #(
    .DEPTH (HOT_DEPTH)
  ) u_hotlist (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_access    (result_access),
    .result_marker    (result_marker),
    .result_hit       (result_hit),
    .result_wrap      (result_wrap),
    .result_owner     (result_owner),
    .result_old_valid (result_old_valid),
    .result_way       (result_way),
    .result_key       (result_key),
    .result_score     (result_score),
    .offer_valid      (offer_valid),
    .offer_score      (offer_score),
    .list_request     (list_request),
    .list_valid       (list_valid),
    .list_key         (list_key),
    .list_score       (list_score),
    .list_last        (list_last)
  );

  // Counters
  logic [39:0] count_accesses;
  logic [39:0] count_writes;
  logic [39:0] count_cold;
  logic [39:0] count_range;
  logic [39:0] count_drops;
  logic        epoch_clear;

  assign epoch_clear = issue_valid && issue_marker[1];

  hpt_bank_counter u_accesses (
    .clk   (clk_core),
    .rst   (rst),
    .clear (epoch_clear),
    .inc   ({1'b0, issue_access && issue_count}),
    .value (count_accesses)
  );

  hpt_bank_counter u_writes (
    .clk   (clk_core),
    .rst   (rst),
    .clear (epoch_clear),
    .inc   ({1'b0, issue_access && issue_count && issue_write}),
    .value (count_writes)
  );

  hpt_bank_counter u_cold (
    .clk   (clk_core),
    .rst   (rst),
    .clear (cold_clear),
    .inc   ({1'b0, cold_inc}),
    .value (count_cold)
  );

  hpt_bank_counter u_range (
    .clk   (clk_core),
    .rst   (rst),
    .clear (range_clear),
    .inc   ({1'b0, range_inc}),
    .value (count_range)
  );

  hpt_bank_counter u_drops (
    .clk   (clk_core),
    .rst   (rst),
    .clear (1'b0),
    .inc   (drops),
    .value (count_drops)
  );

  // Commands and responses
  hpt_bank_cmd u_cmd (
    .clk            (clk_core),
    .rst            (rst),
    .cmd_valid      (in_cmd_valid),
    .cmd_op         (in_cmd_op),
    .cmd_addr       (in_cmd_addr),
    .cmd_data       (in_cmd_data),
    .count_accesses (count_accesses),
    .count_writes   (count_writes),
    .count_cold     (count_cold),
    .count_range    (count_range),
    .count_drops    (count_drops),
    .bin_data       (bin_data),
    .read_valid     (read_valid),
    .read_bin       (read_bin),
    .list_request   (list_request),
    .scale_staged   (scale_staged),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data)
  );

endmodule
