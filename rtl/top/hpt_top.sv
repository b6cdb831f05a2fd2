// Hot-page tracker top level

module hpt_top
  import hpt_top_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_axil,
  input  logic        rst_core_n,
  input  logic        rst_axil_n,

  // Only the page number of each address is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        acc0_valid,
  input  logic [39:0] acc0_addr,
  input  logic        acc0_write,
  input  logic        acc1_valid,
  input  logic [39:0] acc1_addr,
  input  logic        acc1_write,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        hot_valid,
  output logic [27:0] hot_page,
  output logic [7:0]  hot_score,
  input  logic        hot_ready,

  output logic [7:0]  evt_lookup,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [9:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [9:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // Chain 8 runs through the top's own flops, stitched in the layout
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // Resets
  logic core_reset;
  logic axil_reset;
  logic bank_rst_stage_n;
  logic bank0_rst_n;
  logic bank1_rst_n;
  logic bank2_rst_n;
  logic bank3_rst_n;
  logic bank4_rst_n;
  logic bank5_rst_n;
  logic bank6_rst_n;
  logic bank7_rst_n;
  logic core_ready;

  // Register slave
  logic                   write_toggle;
  logic [7:0]             write_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]            write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   read_toggle;
  logic [7:0]             read_addr;
  logic [16:0]            threshold_staged;
  logic [15:0]            scale_staged;
  logic                   result_toggle;
  logic [CURVE_WIDTH-1:0] result;

  // Ingest, E2
  logic [1:0]  marker;
  logic [7:0]  lane0_select;
  logic [7:0]  lane1_select;
  logic [24:0] lane0_key;
  logic [24:0] lane1_key;
  logic        lane0_write;
  logic        lane1_write;
  logic [1:0]  epoch;

  // Command register, C0
  logic        read_issue;
  logic [1:0]  read_op;
  logic [6:0]  read_cmd_addr;
  logic [7:0]  read_select;
  logic        list_request;
  logic [2:0]  list_bank;
  logic        list_grant;
  logic [7:0]  cmd_select;
  logic [1:0]  cmd_op;
  logic [6:0]  cmd_addr;
  logic [15:0] cmd_data;

  // Merge and push
  logic              walk_start;
  logic              walk_done;
  logic              writeback_valid;
  logic [4:0]        writeback_index;
  logic [7:0]        writeback_score;
  logic [31:0]       cand_valid;
  logic [31:0][27:0] cand_id;
  logic [31:0][7:0]  cand_score;

  // Relay stages
  logic [3:0]  west_lane0_select;
  logic [3:0]  west_lane1_select;
  logic [24:0] west_lane0_key;
  logic [24:0] west_lane1_key;
  logic        west_lane0_write;
  logic        west_lane1_write;
  logic [1:0]  west_epoch;
  logic [3:0]  west_cmd_select;
  logic [1:0]  west_cmd_op;
  logic [6:0]  west_cmd_addr;
  logic [15:0] west_cmd_data;
  logic [3:0]  west_evt_tap;
  logic [3:0]  west_evt;

  logic [3:0]  east_lane0_select;
  logic [3:0]  east_lane1_select;
  logic [24:0] east_lane0_key;
  logic [24:0] east_lane1_key;
  logic        east_lane0_write;
  logic        east_lane1_write;
  logic [1:0]  east_epoch;
  logic [3:0]  east_cmd_select;
  logic [1:0]  east_cmd_op;
  logic [6:0]  east_cmd_addr;
  logic [15:0] east_cmd_data;
  logic [3:0]  east_evt_tap;
  logic [3:0]  east_evt;

  // Bank ports
  logic [1:0]  bank0_acc_valid;
  logic [1:0]  bank0_acc_write;
  logic [24:0] bank0_acc_key0;
  logic [24:0] bank0_acc_key1;
  logic [1:0]  bank0_acc_epoch;
  logic [3:0]  bank0_cmd_select;
  logic [1:0]  bank0_cmd_op;
  logic [6:0]  bank0_cmd_addr;
  logic [15:0] bank0_cmd_data;
  logic        bank0_rsp_valid;
  logic [39:0] bank0_rsp_data;
  logic        bank0_list_valid;
  logic [24:0] bank0_list_key;
  logic [7:0]  bank0_list_score;
  logic        bank0_list_last;
  logic        bank0_evt_lookup;
  logic [3:0]  bank0_scan_out;
  logic        bank0_evt_tap;
  logic        tap0_sum_valid;
  logic [39:0] tap0_sum;
  logic        tap0_list_valid;
  logic        tap0_list_last;
  logic [24:0] tap0_list_key;
  logic [7:0]  tap0_list_score;

  logic [1:0]  bank1_acc_valid;
  logic [1:0]  bank1_acc_write;
  logic [24:0] bank1_acc_key0;
  logic [24:0] bank1_acc_key1;
  logic [1:0]  bank1_acc_epoch;
  logic [2:0]  bank1_cmd_select;
  logic [1:0]  bank1_cmd_op;
  logic [6:0]  bank1_cmd_addr;
  logic [15:0] bank1_cmd_data;
  logic        bank1_rsp_valid;
  logic [39:0] bank1_rsp_data;
  logic        bank1_list_valid;
  logic [24:0] bank1_list_key;
  logic [7:0]  bank1_list_score;
  logic        bank1_list_last;
  logic        bank1_evt_lookup;
  logic [3:0]  bank1_scan_out;
  logic        bank1_evt_tap;
  logic        tap1_sum_valid;
  logic [40:0] tap1_sum;
  logic        tap1_list_valid;
  logic        tap1_list_last;
  logic [24:0] tap1_list_key;
  logic [7:0]  tap1_list_score;

  logic [1:0]  bank2_acc_valid;
  logic [1:0]  bank2_acc_write;
  logic [24:0] bank2_acc_key0;
  logic [24:0] bank2_acc_key1;
  logic [1:0]  bank2_acc_epoch;
  logic [1:0]  bank2_cmd_select;
  logic [1:0]  bank2_cmd_op;
  logic [6:0]  bank2_cmd_addr;
  logic [15:0] bank2_cmd_data;
  logic        bank2_rsp_valid;
  logic [39:0] bank2_rsp_data;
  logic        bank2_list_valid;
  logic [24:0] bank2_list_key;
  logic [7:0]  bank2_list_score;
  logic        bank2_list_last;
  logic        bank2_evt_lookup;
  logic [3:0]  bank2_scan_out;
  logic        bank2_evt_tap;
  logic        tap2_sum_valid;
  logic [41:0] tap2_sum;
  logic        tap2_list_valid;
  logic        tap2_list_last;
  logic [24:0] tap2_list_key;
  logic [7:0]  tap2_list_score;

  logic [1:0]  bank3_acc_valid;
  logic [1:0]  bank3_acc_write;
  logic [24:0] bank3_acc_key0;
  logic [24:0] bank3_acc_key1;
  logic [1:0]  bank3_acc_epoch;
  logic [0:0]  bank3_cmd_select;
  logic [1:0]  bank3_cmd_op;
  logic [6:0]  bank3_cmd_addr;
  logic [15:0] bank3_cmd_data;
  logic        bank3_rsp_valid;
  logic [39:0] bank3_rsp_data;
  logic        bank3_list_valid;
  logic [24:0] bank3_list_key;
  logic [7:0]  bank3_list_score;
  logic        bank3_list_last;
  logic        bank3_evt_lookup;
  logic [3:0]  bank3_scan_out;
  logic        bank3_evt_tap;
  logic        tap3_sum_valid;
  logic [41:0] tap3_sum;
  logic        tap3_list_valid;
  logic        tap3_list_last;
  logic [24:0] tap3_list_key;
  logic [7:0]  tap3_list_score;

  logic [1:0]  bank4_acc_valid;
  logic [1:0]  bank4_acc_write;
  logic [24:0] bank4_acc_key0;
  logic [24:0] bank4_acc_key1;
  logic [1:0]  bank4_acc_epoch;
  logic [0:0]  bank4_cmd_select;
  logic [1:0]  bank4_cmd_op;
  logic [6:0]  bank4_cmd_addr;
  logic [15:0] bank4_cmd_data;
  logic        bank4_rsp_valid;
  logic [39:0] bank4_rsp_data;
  logic        bank4_list_valid;
  logic [24:0] bank4_list_key;
  logic [7:0]  bank4_list_score;
  logic        bank4_list_last;
  logic        bank4_evt_lookup;
  logic [3:0]  bank4_scan_out;
  logic        bank4_evt_tap;
  logic        tap4_sum_valid;
  logic [41:0] tap4_sum;
  logic        tap4_list_valid;
  logic        tap4_list_last;
  logic [24:0] tap4_list_key;
  logic [7:0]  tap4_list_score;

  logic [1:0]  bank5_acc_valid;
  logic [1:0]  bank5_acc_write;
  logic [24:0] bank5_acc_key0;
  logic [24:0] bank5_acc_key1;
  logic [1:0]  bank5_acc_epoch;
  logic [1:0]  bank5_cmd_select;
  logic [1:0]  bank5_cmd_op;
  logic [6:0]  bank5_cmd_addr;
  logic [15:0] bank5_cmd_data;
  logic        bank5_rsp_valid;
  logic [39:0] bank5_rsp_data;
  logic        bank5_list_valid;
  logic [24:0] bank5_list_key;
  logic [7:0]  bank5_list_score;
  logic        bank5_list_last;
  logic        bank5_evt_lookup;
  logic [3:0]  bank5_scan_out;
  logic        bank5_evt_tap;
  logic        tap5_sum_valid;
  logic [41:0] tap5_sum;
  logic        tap5_list_valid;
  logic        tap5_list_last;
  logic [24:0] tap5_list_key;
  logic [7:0]  tap5_list_score;

  logic [1:0]  bank6_acc_valid;
  logic [1:0]  bank6_acc_write;
  logic [24:0] bank6_acc_key0;
  logic [24:0] bank6_acc_key1;
  logic [1:0]  bank6_acc_epoch;
  logic [2:0]  bank6_cmd_select;
  logic [1:0]  bank6_cmd_op;
  logic [6:0]  bank6_cmd_addr;
  logic [15:0] bank6_cmd_data;
  logic        bank6_rsp_valid;
  logic [39:0] bank6_rsp_data;
  logic        bank6_list_valid;
  logic [24:0] bank6_list_key;
  logic [7:0]  bank6_list_score;
  logic        bank6_list_last;
  logic        bank6_evt_lookup;
  logic [3:0]  bank6_scan_out;
  logic        bank6_evt_tap;
  logic        tap6_sum_valid;
  logic [40:0] tap6_sum;
  logic        tap6_list_valid;
  logic        tap6_list_last;
  logic [24:0] tap6_list_key;
  logic [7:0]  tap6_list_score;

  logic [1:0]  bank7_acc_valid;
  logic [1:0]  bank7_acc_write;
  logic [24:0] bank7_acc_key0;
  logic [24:0] bank7_acc_key1;
  logic [1:0]  bank7_acc_epoch;
  logic [3:0]  bank7_cmd_select;
  logic [1:0]  bank7_cmd_op;
  logic [6:0]  bank7_cmd_addr;
  logic [15:0] bank7_cmd_data;
  logic        bank7_rsp_valid;
  logic [39:0] bank7_rsp_data;
  logic        bank7_list_valid;
  logic [24:0] bank7_list_key;
  logic [7:0]  bank7_list_score;
  logic        bank7_list_last;
  logic        bank7_evt_lookup;
  logic [3:0]  bank7_scan_out;
  logic        bank7_evt_tap;
  logic        tap7_sum_valid;
  logic [39:0] tap7_sum;
  logic        tap7_list_valid;
  logic        tap7_list_last;
  logic [24:0] tap7_list_key;
  logic [7:0]  tap7_list_score;

  hpt_reset u_reset (
    .clk_core   (clk_core),
    .clk_axil   (clk_axil),
    .rst_core_n (rst_core_n),
    .rst_axil_n (rst_axil_n),
    .core_reset (core_reset),
    .axil_reset (axil_reset),
    .bank_rst_stage_n (bank_rst_stage_n),
    .core_ready (core_ready)
  );

  hpt_axil u_axil (
    .clk_axil      (clk_axil),
    .axil_reset    (axil_reset),
    .core_reset    (core_reset),
    .core_ready    (core_ready),
    .rst_core_n    (rst_core_n),
    .rst_axil_n    (rst_axil_n),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .write_toggle  (write_toggle),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .read_toggle   (read_toggle),
    .read_addr     (read_addr),
    .threshold     (threshold_staged),
    .scale         (scale_staged),
    .result_toggle (result_toggle),
    .result        (result)
  );

  hpt_command u_command (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .axil_reset   (axil_reset),
    .core_ready   (core_ready),
    .scan_en      (scan_en),
    .write_toggle (write_toggle),
    .write_addr   (write_addr),
    .write_marker (write_data[1:0]),
    .scale        (scale_staged),
    .marker       (marker),
    .read_issue   (read_issue),
    .read_op      (read_op),
    .read_addr    (read_cmd_addr),
    .read_select  (read_select),
    .list_request (list_request),
    .list_bank    (list_bank),
    .list_grant   (list_grant),
    .cmd_select   (cmd_select),
    .cmd_op       (cmd_op),
    .cmd_addr     (cmd_addr),
    .cmd_data     (cmd_data)
  );

  hpt_ingest u_ingest (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .rst_core_n       (rst_core_n),
    .acc0_valid       (acc0_valid),
    .acc0_page        (acc0_addr[39:12]),
    .acc0_write       (acc0_write),
    .acc1_valid       (acc1_valid),
    .acc1_page        (acc1_addr[39:12]),
    .acc1_write       (acc1_write),
    .marker           (marker),
    .threshold_staged (threshold_staged),
    .lane0_select     (lane0_select),
    .lane1_select     (lane1_select),
    .lane0_key        (lane0_key),
    .lane1_key        (lane1_key),
    .lane0_write      (lane0_write),
    .lane1_write      (lane1_write),
    .epoch            (epoch)
  );

  // Relay of the west side, about 200 um from the center
  hpt_spine_relay u_relay_west (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .lane0_select_in (lane0_select[3:0]),
    .lane1_select_in (lane1_select[3:0]),
    .lane0_key_in    (lane0_key),
    .lane1_key_in    (lane1_key),
    .lane0_write_in  (lane0_write),
    .lane1_write_in  (lane1_write),
    .epoch_in        (epoch),
    .lane0_select    (west_lane0_select),
    .lane1_select    (west_lane1_select),
    .lane0_key       (west_lane0_key),
    .lane1_key       (west_lane1_key),
    .lane0_write     (west_lane0_write),
    .lane1_write     (west_lane1_write),
    .epoch           (west_epoch),
    .cmd_select_in   (cmd_select[3:0]),
    .cmd_op_in       (cmd_op),
    .cmd_addr_in     (cmd_addr),
    .cmd_data_in     (cmd_data),
    .cmd_select      (west_cmd_select),
    .cmd_op          (west_cmd_op),
    .cmd_addr        (west_cmd_addr),
    .cmd_data        (west_cmd_data),
    .evt_in          (west_evt_tap),
    .evt             (west_evt)
  );

  assign west_evt_tap = {bank3_evt_tap, bank2_evt_tap, bank1_evt_tap, bank0_evt_tap};

  // Relay of the east side, about 200 um from the center
  hpt_spine_relay u_relay_east (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .lane0_select_in ({lane0_select[4], lane0_select[5], lane0_select[6], lane0_select[7]}),
    .lane1_select_in ({lane1_select[4], lane1_select[5], lane1_select[6], lane1_select[7]}),
    .lane0_key_in    (lane0_key),
    .lane1_key_in    (lane1_key),
    .lane0_write_in  (lane0_write),
    .lane1_write_in  (lane1_write),
    .epoch_in        (epoch),
    .lane0_select    (east_lane0_select),
    .lane1_select    (east_lane1_select),
    .lane0_key       (east_lane0_key),
    .lane1_key       (east_lane1_key),
    .lane0_write     (east_lane0_write),
    .lane1_write     (east_lane1_write),
    .epoch           (east_epoch),
    .cmd_select_in   ({cmd_select[4], cmd_select[5], cmd_select[6], cmd_select[7]}),
    .cmd_op_in       (cmd_op),
    .cmd_addr_in     (cmd_addr),
    .cmd_data_in     (cmd_data),
    .cmd_select      (east_cmd_select),
    .cmd_op          (east_cmd_op),
    .cmd_addr        (east_cmd_addr),
    .cmd_data        (east_cmd_data),
    .evt_in          (east_evt_tap),
    .evt             (east_evt)
  );

  assign east_evt_tap = {bank4_evt_tap, bank5_evt_tap, bank6_evt_tap, bank7_evt_tap};

  // Spine beside bank 0
  hpt_spine_tap #(
    .POSITION     (0),
    .SUM_IN_WIDTH (40),
    .SUM_WIDTH    (40)
  ) u_spine0 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .acc_select_in   ({west_lane1_select[0], west_lane0_select[0]}),
    .acc_key0_in     (west_lane0_key),
    .acc_key1_in     (west_lane1_key),
    .acc_write_in    ({west_lane1_write, west_lane0_write}),
    .acc_epoch_in    (west_epoch),
    .acc_valid       (bank0_acc_valid),
    .acc_key0        (bank0_acc_key0),
    .acc_key1        (bank0_acc_key1),
    .acc_write       (bank0_acc_write),
    .acc_epoch       (bank0_acc_epoch),
    .cmd_select_in   (west_cmd_select),
    .cmd_op_in       (west_cmd_op),
    .cmd_addr_in     (west_cmd_addr),
    .cmd_data_in     (west_cmd_data),
    .cmd_select      (bank0_cmd_select),
    .cmd_op          (bank0_cmd_op),
    .cmd_addr        (bank0_cmd_addr),
    .cmd_data        (bank0_cmd_data),
    .sum_valid_in    (1'b0),
    .sum_in          (40'd0),
    .sum_valid       (tap0_sum_valid),
    .sum             (tap0_sum),
    .list_valid_in   (1'b0),
    .list_last_in    (1'b0),
    .list_key_in     (25'd0),
    .list_score_in   (8'd0),
    .list_valid      (tap0_list_valid),
    .list_last       (tap0_list_last),
    .list_key        (tap0_list_key),
    .list_score      (tap0_list_score),
    .bank_rsp_valid  (bank0_rsp_valid),
    .bank_rsp_data   (bank0_rsp_data),
    .bank_list_valid (bank0_list_valid),
    .bank_list_last  (bank0_list_last),
    .bank_list_key   (bank0_list_key),
    .bank_list_score (bank0_list_score),
    .bank_evt_lookup (bank0_evt_lookup),
    .evt             (bank0_evt_tap),
    .bank_rst_n_in   (bank_rst_stage_n),
    .bank_rst_n      (bank0_rst_n)
  );

  // Spine beside bank 1
  hpt_spine_tap #(
    .POSITION     (1),
    .SUM_IN_WIDTH (40),
    .SUM_WIDTH    (41)
  ) u_spine1 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .acc_select_in   ({west_lane1_select[1], west_lane0_select[1]}),
    .acc_key0_in     (west_lane0_key),
    .acc_key1_in     (west_lane1_key),
    .acc_write_in    ({west_lane1_write, west_lane0_write}),
    .acc_epoch_in    (west_epoch),
    .acc_valid       (bank1_acc_valid),
    .acc_key0        (bank1_acc_key0),
    .acc_key1        (bank1_acc_key1),
    .acc_write       (bank1_acc_write),
    .acc_epoch       (bank1_acc_epoch),
    .cmd_select_in   (bank0_cmd_select[3:1]),
    .cmd_op_in       (bank0_cmd_op),
    .cmd_addr_in     (bank0_cmd_addr),
    .cmd_data_in     (bank0_cmd_data),
    .cmd_select      (bank1_cmd_select),
    .cmd_op          (bank1_cmd_op),
    .cmd_addr        (bank1_cmd_addr),
    .cmd_data        (bank1_cmd_data),
    .sum_valid_in    (tap0_sum_valid),
    .sum_in          (tap0_sum),
    .sum_valid       (tap1_sum_valid),
    .sum             (tap1_sum),
    .list_valid_in   (tap0_list_valid),
    .list_last_in    (tap0_list_last),
    .list_key_in     (tap0_list_key),
    .list_score_in   (tap0_list_score),
    .list_valid      (tap1_list_valid),
    .list_last       (tap1_list_last),
    .list_key        (tap1_list_key),
    .list_score      (tap1_list_score),
    .bank_rsp_valid  (bank1_rsp_valid),
    .bank_rsp_data   (bank1_rsp_data),
    .bank_list_valid (bank1_list_valid),
    .bank_list_last  (bank1_list_last),
    .bank_list_key   (bank1_list_key),
    .bank_list_score (bank1_list_score),
    .bank_evt_lookup (bank1_evt_lookup),
    .evt             (bank1_evt_tap),
    .bank_rst_n_in   (bank_rst_stage_n),
    .bank_rst_n      (bank1_rst_n)
  );

  // Spine beside bank 2
  hpt_spine_tap #(
    .POSITION     (2),
    .SUM_IN_WIDTH (41),
    .SUM_WIDTH    (42)
  ) u_spine2 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .acc_select_in   ({west_lane1_select[2], west_lane0_select[2]}),
    .acc_key0_in     (west_lane0_key),
    .acc_key1_in     (west_lane1_key),
    .acc_write_in    ({west_lane1_write, west_lane0_write}),
    .acc_epoch_in    (west_epoch),
    .acc_valid       (bank2_acc_valid),
    .acc_key0        (bank2_acc_key0),
    .acc_key1        (bank2_acc_key1),
    .acc_write       (bank2_acc_write),
    .acc_epoch       (bank2_acc_epoch),
    .cmd_select_in   (bank1_cmd_select[2:1]),
    .cmd_op_in       (bank1_cmd_op),
    .cmd_addr_in     (bank1_cmd_addr),
    .cmd_data_in     (bank1_cmd_data),
    .cmd_select      (bank2_cmd_select),
    .cmd_op          (bank2_cmd_op),
    .cmd_addr        (bank2_cmd_addr),
    .cmd_data        (bank2_cmd_data),
    .sum_valid_in    (tap1_sum_valid),
    .sum_in          (tap1_sum),
    .sum_valid       (tap2_sum_valid),
    .sum             (tap2_sum),
    .list_valid_in   (tap1_list_valid),
    .list_last_in    (tap1_list_last),
    .list_key_in     (tap1_list_key),
    .list_score_in   (tap1_list_score),
    .list_valid      (tap2_list_valid),
    .list_last       (tap2_list_last),
    .list_key        (tap2_list_key),
    .list_score      (tap2_list_score),
    .bank_rsp_valid  (bank2_rsp_valid),
    .bank_rsp_data   (bank2_rsp_data),
    .bank_list_valid (bank2_list_valid),
    .bank_list_last  (bank2_list_last),
    .bank_list_key   (bank2_list_key),
    .bank_list_score (bank2_list_score),
    .bank_evt_lookup (bank2_evt_lookup),
    .evt             (bank2_evt_tap),
    .bank_rst_n_in   (bank_rst_stage_n),
    .bank_rst_n      (bank2_rst_n)
  );

  // Spine beside bank 3
  hpt_spine_tap #(
    .POSITION     (3),
    .SUM_IN_WIDTH (42),
    .SUM_WIDTH    (42)
  ) u_spine3 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .acc_select_in   ({west_lane1_select[3], west_lane0_select[3]}),
    .acc_key0_in     (west_lane0_key),
    .acc_key1_in     (west_lane1_key),
    .acc_write_in    ({west_lane1_write, west_lane0_write}),
    .acc_epoch_in    (west_epoch),
    .acc_valid       (bank3_acc_valid),
    .acc_key0        (bank3_acc_key0),
    .acc_key1        (bank3_acc_key1),
    .acc_write       (bank3_acc_write),
    .acc_epoch       (bank3_acc_epoch),
    .cmd_select_in   (bank2_cmd_select[1:1]),
    .cmd_op_in       (bank2_cmd_op),
    .cmd_addr_in     (bank2_cmd_addr),
    .cmd_data_in     (bank2_cmd_data),
    .cmd_select      (bank3_cmd_select),
    .cmd_op          (bank3_cmd_op),
    .cmd_addr        (bank3_cmd_addr),
    .cmd_data        (bank3_cmd_data),
    .sum_valid_in    (tap2_sum_valid),
    .sum_in          (tap2_sum),
    .sum_valid       (tap3_sum_valid),
    .sum             (tap3_sum),
    .list_valid_in   (tap2_list_valid),
    .list_last_in    (tap2_list_last),
    .list_key_in     (tap2_list_key),
    .list_score_in   (tap2_list_score),
    .list_valid      (tap3_list_valid),
    .list_last       (tap3_list_last),
    .list_key        (tap3_list_key),
    .list_score      (tap3_list_score),
    .bank_rsp_valid  (bank3_rsp_valid),
    .bank_rsp_data   (bank3_rsp_data),
    .bank_list_valid (bank3_list_valid),
    .bank_list_last  (bank3_list_last),
    .bank_list_key   (bank3_list_key),
    .bank_list_score (bank3_list_score),
    .bank_evt_lookup (bank3_evt_lookup),
    .evt             (bank3_evt_tap),
    .bank_rst_n_in   (bank_rst_stage_n),
    .bank_rst_n      (bank3_rst_n)
  );

  // Spine beside bank 7
  hpt_spine_tap #(
    .POSITION     (0),
    .SUM_IN_WIDTH (40),
    .SUM_WIDTH    (40)
  ) u_spine7 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .acc_select_in   ({east_lane1_select[0], east_lane0_select[0]}),
    .acc_key0_in     (east_lane0_key),
    .acc_key1_in     (east_lane1_key),
    .acc_write_in    ({east_lane1_write, east_lane0_write}),
    .acc_epoch_in    (east_epoch),
    .acc_valid       (bank7_acc_valid),
    .acc_key0        (bank7_acc_key0),
    .acc_key1        (bank7_acc_key1),
    .acc_write       (bank7_acc_write),
    .acc_epoch       (bank7_acc_epoch),
    .cmd_select_in   (east_cmd_select),
    .cmd_op_in       (east_cmd_op),
    .cmd_addr_in     (east_cmd_addr),
    .cmd_data_in     (east_cmd_data),
    .cmd_select      (bank7_cmd_select),
    .cmd_op          (bank7_cmd_op),
    .cmd_addr        (bank7_cmd_addr),
    .cmd_data        (bank7_cmd_data),
    .sum_valid_in    (1'b0),
    .sum_in          (40'd0),
    .sum_valid       (tap7_sum_valid),
    .sum             (tap7_sum),
    .list_valid_in   (1'b0),
    .list_last_in    (1'b0),
    .list_key_in     (25'd0),
    .list_score_in   (8'd0),
    .list_valid      (tap7_list_valid),
    .list_last       (tap7_list_last),
    .list_key        (tap7_list_key),
    .list_score      (tap7_list_score),
    .bank_rsp_valid  (bank7_rsp_valid),
    .bank_rsp_data   (bank7_rsp_data),
    .bank_list_valid (bank7_list_valid),
    .bank_list_last  (bank7_list_last),
    .bank_list_key   (bank7_list_key),
    .bank_list_score (bank7_list_score),
    .bank_evt_lookup (bank7_evt_lookup),
    .evt             (bank7_evt_tap),
    .bank_rst_n_in   (bank_rst_stage_n),
    .bank_rst_n      (bank7_rst_n)
  );

  // Spine beside bank 6
  hpt_spine_tap #(
    .POSITION     (1),
    .SUM_IN_WIDTH (40),
    .SUM_WIDTH    (41)
  ) u_spine6 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .acc_select_in   ({east_lane1_select[1], east_lane0_select[1]}),
    .acc_key0_in     (east_lane0_key),
    .acc_key1_in     (east_lane1_key),
    .acc_write_in    ({east_lane1_write, east_lane0_write}),
    .acc_epoch_in    (east_epoch),
    .acc_valid       (bank6_acc_valid),
    .acc_key0        (bank6_acc_key0),
    .acc_key1        (bank6_acc_key1),
    .acc_write       (bank6_acc_write),
    .acc_epoch       (bank6_acc_epoch),
    .cmd_select_in   (bank7_cmd_select[3:1]),
    .cmd_op_in       (bank7_cmd_op),
    .cmd_addr_in     (bank7_cmd_addr),
    .cmd_data_in     (bank7_cmd_data),
    .cmd_select      (bank6_cmd_select),
    .cmd_op          (bank6_cmd_op),
    .cmd_addr        (bank6_cmd_addr),
    .cmd_data        (bank6_cmd_data),
    .sum_valid_in    (tap7_sum_valid),
    .sum_in          (tap7_sum),
    .sum_valid       (tap6_sum_valid),
    .sum             (tap6_sum),
    .list_valid_in   (tap7_list_valid),
    .list_last_in    (tap7_list_last),
    .list_key_in     (tap7_list_key),
    .list_score_in   (tap7_list_score),
    .list_valid      (tap6_list_valid),
    .list_last       (tap6_list_last),
    .list_key        (tap6_list_key),
    .list_score      (tap6_list_score),
    .bank_rsp_valid  (bank6_rsp_valid),
    .bank_rsp_data   (bank6_rsp_data),
    .bank_list_valid (bank6_list_valid),
    .bank_list_last  (bank6_list_last),
    .bank_list_key   (bank6_list_key),
    .bank_list_score (bank6_list_score),
    .bank_evt_lookup (bank6_evt_lookup),
    .evt             (bank6_evt_tap),
    .bank_rst_n_in   (bank_rst_stage_n),
    .bank_rst_n      (bank6_rst_n)
  );

  // Spine beside bank 5
  hpt_spine_tap #(
    .POSITION     (2),
    .SUM_IN_WIDTH (41),
    .SUM_WIDTH    (42)
  ) u_spine5 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .acc_select_in   ({east_lane1_select[2], east_lane0_select[2]}),
    .acc_key0_in     (east_lane0_key),
    .acc_key1_in     (east_lane1_key),
    .acc_write_in    ({east_lane1_write, east_lane0_write}),
    .acc_epoch_in    (east_epoch),
    .acc_valid       (bank5_acc_valid),
    .acc_key0        (bank5_acc_key0),
    .acc_key1        (bank5_acc_key1),
    .acc_write       (bank5_acc_write),
    .acc_epoch       (bank5_acc_epoch),
    .cmd_select_in   (bank6_cmd_select[2:1]),
    .cmd_op_in       (bank6_cmd_op),
    .cmd_addr_in     (bank6_cmd_addr),
    .cmd_data_in     (bank6_cmd_data),
    .cmd_select      (bank5_cmd_select),
    .cmd_op          (bank5_cmd_op),
    .cmd_addr        (bank5_cmd_addr),
    .cmd_data        (bank5_cmd_data),
    .sum_valid_in    (tap6_sum_valid),
    .sum_in          (tap6_sum),
    .sum_valid       (tap5_sum_valid),
    .sum             (tap5_sum),
    .list_valid_in   (tap6_list_valid),
    .list_last_in    (tap6_list_last),
    .list_key_in     (tap6_list_key),
    .list_score_in   (tap6_list_score),
    .list_valid      (tap5_list_valid),
    .list_last       (tap5_list_last),
    .list_key        (tap5_list_key),
    .list_score      (tap5_list_score),
    .bank_rsp_valid  (bank5_rsp_valid),
    .bank_rsp_data   (bank5_rsp_data),
    .bank_list_valid (bank5_list_valid),
    .bank_list_last  (bank5_list_last),
    .bank_list_key   (bank5_list_key),
    .bank_list_score (bank5_list_score),
    .bank_evt_lookup (bank5_evt_lookup),
    .evt             (bank5_evt_tap),
    .bank_rst_n_in   (bank_rst_stage_n),
    .bank_rst_n      (bank5_rst_n)
  );

  // Spine beside bank 4
  hpt_spine_tap #(
    .POSITION     (3),
    .SUM_IN_WIDTH (42),
    .SUM_WIDTH    (42)
  ) u_spine4 (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .acc_select_in   ({east_lane1_select[3], east_lane0_select[3]}),
    .acc_key0_in     (east_lane0_key),
    .acc_key1_in     (east_lane1_key),
    .acc_write_in    ({east_lane1_write, east_lane0_write}),
    .acc_epoch_in    (east_epoch),
    .acc_valid       (bank4_acc_valid),
    .acc_key0        (bank4_acc_key0),
    .acc_key1        (bank4_acc_key1),
    .acc_write       (bank4_acc_write),
    .acc_epoch       (bank4_acc_epoch),
    .cmd_select_in   (bank5_cmd_select[1:1]),
    .cmd_op_in       (bank5_cmd_op),
    .cmd_addr_in     (bank5_cmd_addr),
    .cmd_data_in     (bank5_cmd_data),
    .cmd_select      (bank4_cmd_select),
    .cmd_op          (bank4_cmd_op),
    .cmd_addr        (bank4_cmd_addr),
    .cmd_data        (bank4_cmd_data),
    .sum_valid_in    (tap5_sum_valid),
    .sum_in          (tap5_sum),
    .sum_valid       (tap4_sum_valid),
    .sum             (tap4_sum),
    .list_valid_in   (tap5_list_valid),
    .list_last_in    (tap5_list_last),
    .list_key_in     (tap5_list_key),
    .list_score_in   (tap5_list_score),
    .list_valid      (tap4_list_valid),
    .list_last       (tap4_list_last),
    .list_key        (tap4_list_key),
    .list_score      (tap4_list_score),
    .bank_rsp_valid  (bank4_rsp_valid),
    .bank_rsp_data   (bank4_rsp_data),
    .bank_list_valid (bank4_list_valid),
    .bank_list_last  (bank4_list_last),
    .bank_list_key   (bank4_list_key),
    .bank_list_score (bank4_list_score),
    .bank_evt_lookup (bank4_evt_lookup),
    .evt             (bank4_evt_tap),
    .bank_rst_n_in   (bank_rst_stage_n),
    .bank_rst_n      (bank4_rst_n)
  );

  // Banks, 0 at the west end and 7 at the east end
  hpt_bank u_bank0 (
    .clk_core   (clk_core),
    .rst_core_n (bank0_rst_n),
    .acc_valid  (bank0_acc_valid),
    .acc_write  (bank0_acc_write),
    .acc_key0   (bank0_acc_key0),
    .acc_key1   (bank0_acc_key1),
    .acc_epoch  (bank0_acc_epoch),
    .cmd_valid  (bank0_cmd_select[0]),
    .cmd_op     (bank0_cmd_op),
    .cmd_addr   (bank0_cmd_addr),
    .cmd_data   (bank0_cmd_data),
    .rsp_valid  (bank0_rsp_valid),
    .rsp_data   (bank0_rsp_data),
    .list_valid (bank0_list_valid),
    .list_key   (bank0_list_key),
    .list_score (bank0_list_score),
    .list_last  (bank0_list_last),
    .evt_lookup (bank0_evt_lookup),
    .scan_en    (scan_en),
    .scan_in    ({bank0_scan_out[2:0], scan_in[0]}),
    .scan_out   (bank0_scan_out)
  );

  hpt_bank u_bank1 (
    .clk_core   (clk_core),
    .rst_core_n (bank1_rst_n),
    .acc_valid  (bank1_acc_valid),
    .acc_write  (bank1_acc_write),
    .acc_key0   (bank1_acc_key0),
    .acc_key1   (bank1_acc_key1),
    .acc_epoch  (bank1_acc_epoch),
    .cmd_valid  (bank1_cmd_select[0]),
    .cmd_op     (bank1_cmd_op),
    .cmd_addr   (bank1_cmd_addr),
    .cmd_data   (bank1_cmd_data),
    .rsp_valid  (bank1_rsp_valid),
    .rsp_data   (bank1_rsp_data),
    .list_valid (bank1_list_valid),
    .list_key   (bank1_list_key),
    .list_score (bank1_list_score),
    .list_last  (bank1_list_last),
    .evt_lookup (bank1_evt_lookup),
    .scan_en    (scan_en),
    .scan_in    ({bank1_scan_out[2:0], scan_in[1]}),
    .scan_out   (bank1_scan_out)
  );

  hpt_bank u_bank2 (
    .clk_core   (clk_core),
    .rst_core_n (bank2_rst_n),
    .acc_valid  (bank2_acc_valid),
    .acc_write  (bank2_acc_write),
    .acc_key0   (bank2_acc_key0),
    .acc_key1   (bank2_acc_key1),
    .acc_epoch  (bank2_acc_epoch),
    .cmd_valid  (bank2_cmd_select[0]),
    .cmd_op     (bank2_cmd_op),
    .cmd_addr   (bank2_cmd_addr),
    .cmd_data   (bank2_cmd_data),
    .rsp_valid  (bank2_rsp_valid),
    .rsp_data   (bank2_rsp_data),
    .list_valid (bank2_list_valid),
    .list_key   (bank2_list_key),
    .list_score (bank2_list_score),
    .list_last  (bank2_list_last),
    .evt_lookup (bank2_evt_lookup),
    .scan_en    (scan_en),
    .scan_in    ({bank2_scan_out[2:0], scan_in[2]}),
    .scan_out   (bank2_scan_out)
  );

  hpt_bank u_bank3 (
    .clk_core   (clk_core),
    .rst_core_n (bank3_rst_n),
    .acc_valid  (bank3_acc_valid),
    .acc_write  (bank3_acc_write),
    .acc_key0   (bank3_acc_key0),
    .acc_key1   (bank3_acc_key1),
    .acc_epoch  (bank3_acc_epoch),
    .cmd_valid  (bank3_cmd_select[0]),
    .cmd_op     (bank3_cmd_op),
    .cmd_addr   (bank3_cmd_addr),
    .cmd_data   (bank3_cmd_data),
    .rsp_valid  (bank3_rsp_valid),
    .rsp_data   (bank3_rsp_data),
    .list_valid (bank3_list_valid),
    .list_key   (bank3_list_key),
    .list_score (bank3_list_score),
    .list_last  (bank3_list_last),
    .evt_lookup (bank3_evt_lookup),
    .scan_en    (scan_en),
    .scan_in    ({bank3_scan_out[2:0], scan_in[3]}),
    .scan_out   (bank3_scan_out)
  );

  hpt_bank u_bank4 (
    .clk_core   (clk_core),
    .rst_core_n (bank4_rst_n),
    .acc_valid  (bank4_acc_valid),
    .acc_write  (bank4_acc_write),
    .acc_key0   (bank4_acc_key0),
    .acc_key1   (bank4_acc_key1),
    .acc_epoch  (bank4_acc_epoch),
    .cmd_valid  (bank4_cmd_select[0]),
    .cmd_op     (bank4_cmd_op),
    .cmd_addr   (bank4_cmd_addr),
    .cmd_data   (bank4_cmd_data),
    .rsp_valid  (bank4_rsp_valid),
    .rsp_data   (bank4_rsp_data),
    .list_valid (bank4_list_valid),
    .list_key   (bank4_list_key),
    .list_score (bank4_list_score),
    .list_last  (bank4_list_last),
    .evt_lookup (bank4_evt_lookup),
    .scan_en    (scan_en),
    .scan_in    ({bank4_scan_out[2:0], scan_in[4]}),
    .scan_out   (bank4_scan_out)
  );

  hpt_bank u_bank5 (
    .clk_core   (clk_core),
    .rst_core_n (bank5_rst_n),
    .acc_valid  (bank5_acc_valid),
    .acc_write  (bank5_acc_write),
    .acc_key0   (bank5_acc_key0),
    .acc_key1   (bank5_acc_key1),
    .acc_epoch  (bank5_acc_epoch),
    .cmd_valid  (bank5_cmd_select[0]),
    .cmd_op     (bank5_cmd_op),
    .cmd_addr   (bank5_cmd_addr),
    .cmd_data   (bank5_cmd_data),
    .rsp_valid  (bank5_rsp_valid),
    .rsp_data   (bank5_rsp_data),
    .list_valid (bank5_list_valid),
    .list_key   (bank5_list_key),
    .list_score (bank5_list_score),
    .list_last  (bank5_list_last),
    .evt_lookup (bank5_evt_lookup),
    .scan_en    (scan_en),
    .scan_in    ({bank5_scan_out[2:0], scan_in[5]}),
    .scan_out   (bank5_scan_out)
  );

  hpt_bank u_bank6 (
    .clk_core   (clk_core),
    .rst_core_n (bank6_rst_n),
    .acc_valid  (bank6_acc_valid),
    .acc_write  (bank6_acc_write),
    .acc_key0   (bank6_acc_key0),
    .acc_key1   (bank6_acc_key1),
    .acc_epoch  (bank6_acc_epoch),
    .cmd_valid  (bank6_cmd_select[0]),
    .cmd_op     (bank6_cmd_op),
    .cmd_addr   (bank6_cmd_addr),
    .cmd_data   (bank6_cmd_data),
    .rsp_valid  (bank6_rsp_valid),
    .rsp_data   (bank6_rsp_data),
    .list_valid (bank6_list_valid),
    .list_key   (bank6_list_key),
    .list_score (bank6_list_score),
    .list_last  (bank6_list_last),
    .evt_lookup (bank6_evt_lookup),
    .scan_en    (scan_en),
    .scan_in    ({bank6_scan_out[2:0], scan_in[6]}),
    .scan_out   (bank6_scan_out)
  );

  hpt_bank u_bank7 (
    .clk_core   (clk_core),
    .rst_core_n (bank7_rst_n),
    .acc_valid  (bank7_acc_valid),
    .acc_write  (bank7_acc_write),
    .acc_key0   (bank7_acc_key0),
    .acc_key1   (bank7_acc_key1),
    .acc_epoch  (bank7_acc_epoch),
    .cmd_valid  (bank7_cmd_select[0]),
    .cmd_op     (bank7_cmd_op),
    .cmd_addr   (bank7_cmd_addr),
    .cmd_data   (bank7_cmd_data),
    .rsp_valid  (bank7_rsp_valid),
    .rsp_data   (bank7_rsp_data),
    .list_valid (bank7_list_valid),
    .list_key   (bank7_list_key),
    .list_score (bank7_list_score),
    .list_last  (bank7_list_last),
    .evt_lookup (bank7_evt_lookup),
    .scan_en    (scan_en),
    .scan_in    ({bank7_scan_out[2:0], scan_in[7]}),
    .scan_out   (bank7_scan_out)
  );

  // Chains 0 to 7 run through the banks
  assign scan_out = {1'b0,
                     bank7_scan_out[3], bank6_scan_out[3], bank5_scan_out[3], bank4_scan_out[3], bank3_scan_out[3], bank2_scan_out[3], bank1_scan_out[3], bank0_scan_out[3]};

  // Lookup events, third stage at the port
  always_ff @(posedge clk_core) begin
    if (core_reset)
      evt_lookup <= '0;
    else
      evt_lookup <= {east_evt[0], east_evt[1], east_evt[2], east_evt[3], west_evt};
  end

  hpt_mrc u_mrc (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .axil_reset    (axil_reset),
    .scan_en       (scan_en),
    .read_toggle   (read_toggle),
    .read_addr     (read_addr),
    .result_toggle (result_toggle),
    .result        (result),
    .read_issue    (read_issue),
    .read_op       (read_op),
    .read_cmd_addr (read_cmd_addr),
    .read_select   (read_select),
    .west_valid    (tap3_sum_valid),
    .west_sum      (tap3_sum),
    .east_valid    (tap4_sum_valid),
    .east_sum      (tap4_sum)
  );

  hpt_merge u_merge (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .core_ready      (core_ready),
    .scan_en         (scan_en),
    .west_valid      (tap3_list_valid),
    .west_last       (tap3_list_last),
    .west_key        (tap3_list_key),
    .west_score      (tap3_list_score),
    .east_valid      (tap4_list_valid),
    .east_last       (tap4_list_last),
    .east_key        (tap4_list_key),
    .east_score      (tap4_list_score),
    .list_request    (list_request),
    .list_bank       (list_bank),
    .list_grant      (list_grant),
    .walk_start      (walk_start),
    .walk_done       (walk_done),
    .writeback_valid (writeback_valid),
    .writeback_index (writeback_index),
    .writeback_score (writeback_score),
    .cand_valid      (cand_valid),
    .cand_id         (cand_id),
    .cand_score      (cand_score)
  );

  hpt_push u_push (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .rst_core_n      (rst_core_n),
    .walk_start      (walk_start),
    .walk_done       (walk_done),
    .writeback_valid (writeback_valid),
    .writeback_index (writeback_index),
    .writeback_score (writeback_score),
    .cand_valid      (cand_valid),
    .cand_id         (cand_id),
    .cand_score      (cand_score),
    .hot_valid       (hot_valid),
    .hot_page        (hot_page),
    .hot_score       (hot_score),
    .hot_ready       (hot_ready)
  );

endmodule
