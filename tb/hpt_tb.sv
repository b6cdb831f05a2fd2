// Hot-page tracker testbench

module hpt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COMMANDS = 1 << 17;
  localparam int FREE = -1;

  localparam logic [7:0] OP_CYCLE = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_RESET = 8'h03;
  localparam logic [7:0] OP_HOT_READY = 8'h04;
  localparam logic [7:0] OP_SCAN = 8'h05;
  localparam logic [7:0] OP_EVT = 8'h06;
  localparam logic [7:0] OP_REPEAT = 8'h07;
  localparam logic [7:0] OP_NOISE = 8'h08;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_CHECK_EVT = 8'h20;
  localparam logic [7:0] OP_CLEAR_PUSH = 8'h21;
  localparam logic [7:0] OP_CHECK_PUSH = 8'h22;
  localparam logic [7:0] OP_QUIET = 8'h23;
  localparam logic [7:0] OP_PROBE = 8'h24;
  localparam logic [7:0] OP_LATENCY = 8'h30;
  localparam logic [7:0] OP_RATE = 8'h31;
  localparam logic [7:0] OP_FIGURES = 8'h32;
  localparam logic [7:0] OP_NOTE = 8'h40;
  localparam logic [7:0] OP_NOTE_END = 8'h41;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int EXACT = 0;
  localparam int SLVERR_BY = 1;
  localparam int EITHER_BY = 2;
  localparam int NO_RESPONSE = 3;
  localparam int BETWEEN = 4;

  // Design ports
  logic        clk_core = 1'b0;
  logic        clk_axil = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_axil_n = 1'b1;
  logic        acc0_valid = 1'b0;
  logic [39:0] acc0_addr = '0;
  logic        acc0_write = 1'b0;
  logic        acc1_valid = 1'b0;
  logic [39:0] acc1_addr = '0;
  logic        acc1_write = 1'b0;
  logic        hot_valid;
  logic [27:0] hot_page;
  logic [7:0]  hot_score;
  logic        hot_ready = 1'b0;
  logic [7:0]  evt_lookup;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [9:0]  axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b1;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [9:0]  axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b1;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  hpt_top dut (
    .clk_core     (clk_core),
    .clk_axil     (clk_axil),
    .rst_core_n   (rst_core_n),
    .rst_axil_n   (rst_axil_n),
    .acc0_valid   (acc0_valid),
    .acc0_addr    (acc0_addr),
    .acc0_write   (acc0_write),
    .acc1_valid   (acc1_valid),
    .acc1_addr    (acc1_addr),
    .acc1_write   (acc1_write),
    .hot_valid    (hot_valid),
    .hot_page     (hot_page),
    .hot_score    (hot_score),
    .hot_ready    (hot_ready),
    .evt_lookup   (evt_lookup),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string test_name;
  string case_file;
  int    seed;
  real   period_ns;
  int    period_ps;
  int    edge_count = 0;
  int    end_slot = 0;
  int    errors = 0;
  bit    done = 1'b0;
  bit    verbose = 1'b0;

  logic [127:0] commands [COMMANDS];
  int           pc = 0;
  int           idle_left = 0;
  int           repeat_left = -1;

  // Clocks: clk_axil rises with every even clk_core edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      edge_count = edge_count + 1;
      clk_core = 1'b1;
      clk_axil = (edge_count % 2 == 0);
      #((period_ps / 2) * 1ps);
      clk_core = 1'b0;
    end
  end

  // Case file
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      case_file = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
    else begin
      seed = 1;
      case_file = $sformatf("tests/cases/%s.hex", test_name);
    end
    for (int i = 0; i < COMMANDS; i++)
      commands[i] = '0;
    $readmemh(case_file, commands);
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    for (int i = 0; i < COMMANDS; i++) begin
      if (commands[i][127:120] == OP_END) begin
        end_slot = int'(commands[i][31:0]);
        break;
      end
    end
    $display("[hpt_tb] test %s, seed %0d, case %s", test_name, seed, case_file);
    if (end_slot == 0) begin
      $display("[hpt_tb] ERROR: %s holds no complete case", case_file);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Watchdog
  always @(posedge clk_core) begin
    if (end_slot != 0 && edge_count > end_slot + 20000 && !done) begin
      $display("[%0d] ERROR: watchdog, the case did not end by edge %0d", edge_count, end_slot + 20000);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic fail(input string message);
    if (done)
      return;
    errors++;
    $display("[%0d] ERROR: %s", edge_count, message);
    if (errors >= 20) begin
      done = 1'b1;
      $display("[%0d] too many errors, stopping", edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Pin history, one bit per edge, newest in bit 0
  logic [7:0] core_low_history = '0;
  logic [7:0] axil_low_history = '0;
  bit         armed = 1'b0;
  bit         core_reset_done = 1'b0;
  bit         axil_reset_done = 1'b0;

  function automatic bit in_reset_long();
    return (&core_low_history[3:0]) || (&axil_low_history[3:0]);
  endfunction

  // The ready outputs may rise at the first even edge from r + 5 on, where r is the first edge after a core reset
  int banks_ready_edge = 0;

  function automatic bit before_banks_ready();
    return edge_count < banks_ready_edge + 2;
  endfunction

  // Values seen after the previous edge
  logic        prev_hot_valid = 1'b0;
  logic [27:0] prev_hot_page = '0;
  logic [7:0]  prev_hot_score = '0;
  logic        prev_hot_ready = 1'b0;
  logic        prev_awvalid = 1'b0;
  logic        prev_awready = 1'b0;
  logic        prev_wvalid = 1'b0;
  logic        prev_wready = 1'b0;
  logic        prev_arvalid = 1'b0;
  logic        prev_arready = 1'b0;
  logic        prev_bvalid = 1'b0;
  logic        prev_bready = 1'b0;
  logic [1:0]  prev_bresp = '0;
  logic        prev_rvalid = 1'b0;
  logic        prev_rready = 1'b0;
  logic [31:0] prev_rdata = '0;
  logic [1:0]  prev_rresp = '0;

  // Hot-page pushes
  int  push_count [bit [27:0]];
  int  push_last [bit [27:0]];
  bit  push_increasing = 1'b0;
  int  pushes_total = 0;
  int  hot_depth = 0;
  int  quiet_until = 0;
  int  hot_mode = 0;
  int  hot_percent = 50;

  // Lookup events
  bit          evt_on = 1'b0;
  int          evt_count [8];
  int unsigned evt_digest [8];
  int          evt_last [8];
  int          latency_e0 [8];
  bit          latency_armed [8];
  int          latency_value [8];
  int          rate_from [8];
  int          rate_to [8];
  int          rate_count [8];
  int          rate_first [8];
  int          rate_last [8];
  int          curve_latency [64];

  // Register transfer channels
  typedef enum int {IDLE, REQUEST, RESPONSE, HANDSHAKE} channel_state_t;

  typedef struct {
    logic [9:0]  address;
    logic [31:0] data;
    int          handshake;
    int          latency;
    logic [1:0]  resp;
    int          mode;
    bit          check;
    int          delay;
    bit          record;
    int          order;
    int          slot;
    logic [31:0] span;
  } transfer_t;

  logic [127:0]   read_queue [$];
  logic [127:0]   write_queue [$];
  channel_state_t read_state = IDLE;
  channel_state_t write_state = IDLE;
  transfer_t      read_transfer;
  transfer_t      write_transfer;
  int             read_n;
  int             write_n;
  int             read_hold;
  int             write_hold;
  bit             aw_done;
  bit             w_done;
  int             aw_edge;
  int             w_edge;
  int             reads_done = 0;
  int             writes_done = 0;
  bit             noise = 1'b0;

  function automatic transfer_t decode(input logic [127:0] command, input int slot);
    transfer_t t;
    t.address = command[9:0];
    t.data = command[41:10];
    t.handshake = int'(command[73:42]);
    t.latency = int'(command[81:74]);
    t.resp = command[83:82];
    t.mode = int'(command[86:84]);
    t.check = command[87];
    t.order = int'(command[88:87]);
    t.delay = int'(command[95:89]);
    t.record = command[96];
    t.span = 32'(command[119:97]);
    t.slot = slot;
    return t;
  endfunction

  function automatic string describe(input transfer_t t, input bit write);
    return $sformatf("%s of 0x%03h (handshake expected at %0d)", write ? "write" : "read", t.address,
                     t.handshake);
  endfunction

  // Response rules of one transfer
  task automatic judge(input transfer_t t, input int n, input bit write, input logic [1:0] resp,
                       input logic [31:0] data);
    int when;
    when = edge_count;
    if (verbose)
      $display("[%0d] %s: response %0d data 0x%08h after n + %0d", when, describe(t, write), resp, data, when - n);
    case (t.mode)
      EXACT: begin
        if (when != n + t.latency)
          fail($sformatf("%s: response after edge %0d, expected n + %0d = %0d", describe(t, write), when,
                         t.latency, n + t.latency));
        if (resp != t.resp)
          fail($sformatf("%s: response %0d, expected %0d", describe(t, write), resp, t.resp));
        else if (!write && t.check && data != t.data)
          fail($sformatf("%s: data 0x%08h, expected 0x%08h", describe(t, write), data, t.data));
      end
      SLVERR_BY, EITHER_BY: begin
        if (when > n + t.latency)
          fail($sformatf("%s during a core reset: response after edge %0d, later than n + %0d = %0d",
                         describe(t, write), when, t.latency, n + t.latency));
        if (resp == 2'd2) begin
          if (!write && data != 0)
            fail($sformatf("%s: SLVERR with data 0x%08h", describe(t, write), data));
        end else if (t.mode == SLVERR_BY) begin
          fail($sformatf("%s: response %0d, but a core reset during the transfer needs SLVERR",
                         describe(t, write), resp));
        end else if (resp != t.resp) begin
          fail($sformatf("%s: response %0d, expected %0d or SLVERR", describe(t, write), resp, t.resp));
        end else if (!write && t.check && data != t.data) begin
          fail($sformatf("%s: data 0x%08h, expected 0x%08h", describe(t, write), data, t.data));
        end
      end
      BETWEEN: begin
        // a read that meets updates may see each one or not, so its value lies between the two
        if (when != n + t.latency)
          fail($sformatf("%s: response after edge %0d, expected n + %0d = %0d", describe(t, write), when,
                         t.latency, n + t.latency));
        if (resp != t.resp)
          fail($sformatf("%s: response %0d, expected %0d", describe(t, write), resp, t.resp));
        else if (data < t.data || data - t.data > t.span)
          fail($sformatf("%s: data 0x%08h, expected 0x%08h to 0x%08h", describe(t, write), data, t.data,
                         t.data + t.span));
      end
      default:
        fail($sformatf("%s: a response after a register reset", describe(t, write)));
    endcase
    if (!write && t.record && resp == 2'd0)
      curve_latency[(t.address - 10'h100) >> 2] = when - n;
  endtask

  // Read channel, once per clk_core edge
  task automatic read_channel(input bit axil_edge, input bit axil_reset_seen);
    bit handshake;
    bit response_handshake;
    bit response_new;
    handshake = axil_edge && prev_arvalid && prev_arready;
    response_handshake = axil_edge && prev_rvalid && prev_rready;
    response_new = axil_rvalid && (!prev_rvalid || response_handshake);

    if (handshake && in_reset_long())
      fail("read address taken while a reset is in force");
    if (handshake && before_banks_ready())
      fail($sformatf("read address taken before the ready outputs may rise at edge %0d", banks_ready_edge));
    if (prev_rvalid && !prev_rready && !response_handshake && axil_edge &&
        (!axil_rvalid || axil_rdata != prev_rdata || axil_rresp != prev_rresp))
      fail("read response changed before it was taken");

    case (read_state)
      REQUEST: begin
        if (handshake) begin
          read_n = edge_count;
          axil_arvalid = 1'b0;
          read_state = RESPONSE;
          if (read_transfer.handshake != FREE && read_n != read_transfer.handshake)
            fail($sformatf("%s: address taken at edge %0d", describe(read_transfer, 1'b0), read_n));
        end else if (edge_count > read_transfer.slot + 400) begin
          fail($sformatf("%s: address never taken", describe(read_transfer, 1'b0)));
          axil_arvalid = 1'b0;
          read_state = IDLE;
        end
      end
      RESPONSE: begin
        // a response in the edge that first samples the register reset may still leave
        if (read_transfer.mode == NO_RESPONSE && axil_reset_seen) begin
          read_state = IDLE;
        end else if (response_new) begin
          judge(read_transfer, read_n, 1'b0, axil_rresp, axil_rdata);
          read_hold = 2 * read_transfer.delay;
          axil_rready = (read_hold == 0);
          read_state = HANDSHAKE;
        end else if (read_transfer.mode == NO_RESPONSE && axil_reset_seen) begin
          read_state = IDLE;
        end else if (read_transfer.mode != NO_RESPONSE &&
                     edge_count > read_n + read_transfer.latency) begin
          fail($sformatf("%s: no response by edge %0d", describe(read_transfer, 1'b0),
                         read_n + read_transfer.latency));
          read_state = IDLE;
        end
      end
      HANDSHAKE: begin
        if (response_handshake) begin
          reads_done++;
          read_state = IDLE;
        end else begin
          if (read_hold > 0)
            read_hold--;
          axil_rready = (read_hold == 0);
        end
      end
      default: begin
        if (response_new)
          fail("read response without a read in progress");
      end
    endcase

    if (read_state == IDLE && read_queue.size() > 0) begin
      read_transfer = decode(read_queue.pop_front(), edge_count);
      axil_araddr = read_transfer.address;
      axil_arvalid = 1'b1;
      axil_rready = 1'b1;
      read_state = REQUEST;
    end
  endtask

  // Write channel, once per clk_core edge
  task automatic write_channel(input bit axil_edge, input bit axil_reset_seen);
    bit aw_handshake;
    bit w_handshake;
    bit response_handshake;
    bit response_new;
    aw_handshake = axil_edge && prev_awvalid && prev_awready;
    w_handshake = axil_edge && prev_wvalid && prev_wready;
    response_handshake = axil_edge && prev_bvalid && prev_bready;
    response_new = axil_bvalid && (!prev_bvalid || response_handshake);

    if ((aw_handshake || w_handshake) && in_reset_long())
      fail("write address or data taken while a reset is in force");
    if ((aw_handshake || w_handshake) && before_banks_ready())
      fail($sformatf("write address or data taken before the ready outputs may rise at edge %0d",
                     banks_ready_edge));
    if (prev_bvalid && !prev_bready && !response_handshake && axil_edge &&
        (!axil_bvalid || axil_bresp != prev_bresp))
      fail("write response changed before it was taken");

    case (write_state)
      REQUEST: begin
        if (aw_handshake) begin
          aw_done = 1'b1;
          aw_edge = edge_count;
          axil_awvalid = 1'b0;
        end
        if (w_handshake) begin
          w_done = 1'b1;
          w_edge = edge_count;
          axil_wvalid = 1'b0;
        end
        if (!aw_done && !axil_awvalid && (write_transfer.order != 2 || edge_count >= write_transfer.slot + 4))
          axil_awvalid = 1'b1;
        if (!w_done && !axil_wvalid && (write_transfer.order != 1 || edge_count >= write_transfer.slot + 4))
          axil_wvalid = 1'b1;
        if (aw_done && w_done) begin
          write_n = (aw_edge > w_edge) ? aw_edge : w_edge;
          write_state = RESPONSE;
          if (write_transfer.handshake != FREE && write_n != write_transfer.handshake)
            fail($sformatf("%s: taken at edge %0d", describe(write_transfer, 1'b1), write_n));
        end else if (edge_count > write_transfer.slot + 400) begin
          fail($sformatf("%s: address or data never taken", describe(write_transfer, 1'b1)));
          axil_awvalid = 1'b0;
          axil_wvalid = 1'b0;
          write_state = IDLE;
        end
      end
      RESPONSE: begin
        if (write_transfer.mode == NO_RESPONSE && axil_reset_seen) begin
          write_state = IDLE;
        end else if (response_new) begin
          judge(write_transfer, write_n, 1'b1, axil_bresp, '0);
          write_hold = 2 * write_transfer.delay;
          axil_bready = (write_hold == 0);
          write_state = HANDSHAKE;
        end else if (write_transfer.mode == NO_RESPONSE && axil_reset_seen) begin
          write_state = IDLE;
        end else if (write_transfer.mode != NO_RESPONSE && edge_count > write_n + write_transfer.latency) begin
          fail($sformatf("%s: no response by edge %0d", describe(write_transfer, 1'b1),
                         write_n + write_transfer.latency));
          write_state = IDLE;
        end
      end
      HANDSHAKE: begin
        if (response_handshake) begin
          writes_done++;
          write_state = IDLE;
        end else begin
          if (write_hold > 0)
            write_hold--;
          axil_bready = (write_hold == 0);
        end
      end
      default: begin
        if (response_new)
          fail("write response without a write in progress");
      end
    endcase

    if (write_state == IDLE && write_queue.size() > 0) begin
      write_transfer = decode(write_queue.pop_front(), edge_count);
      axil_awaddr = write_transfer.address;
      axil_wdata = write_transfer.data;
      aw_done = 1'b0;
      w_done = 1'b0;
      axil_awvalid = (write_transfer.order != 2);
      axil_wvalid = (write_transfer.order != 1);
      axil_bready = 1'b1;
      write_state = REQUEST;
    end
  endtask

  // Drive random values on the address and data inputs while their valid is
  // low. AXI4-Lite defines them only in valid cycles, so the slave must take
  // them at the handshake alone.
  task automatic idle_noise();
    axil_araddr = axil_arvalid ? read_transfer.address : 10'($urandom);
    axil_awaddr = axil_awvalid ? write_transfer.address : 10'($urandom);
    axil_wdata = axil_wvalid ? write_transfer.data : $urandom;
  endtask

  // Hot-page port
  task automatic hot_record();
    bit push;
    push = prev_hot_valid && prev_hot_ready;
    // a core reset drops a waiting offer without a handshake
    if (prev_hot_valid && !prev_hot_ready && !core_low_history[0] &&
        (!hot_valid || hot_page != prev_hot_page || hot_score != prev_hot_score))
      fail($sformatf("hot page 0x%07h score %0d changed while waiting for hot_ready (now %0b 0x%07h %0d)",
                     prev_hot_page, prev_hot_score, hot_valid, hot_page, hot_score));
    if (hot_valid && (&core_low_history[3:0]))
      fail("hot_valid high while the core reset is in force");
    if (push) begin
      pushes_total++;
      if (edge_count <= quiet_until)
        fail($sformatf("push of page 0x%07h score %0d after the merge should have settled", prev_hot_page,
                       prev_hot_score));
      if (push_count.exists(prev_hot_page)) begin
        if (push_increasing && prev_hot_score <= push_last[prev_hot_page])
          fail($sformatf("page 0x%07h pushed with score %0d after score %0d", prev_hot_page, prev_hot_score,
                         push_last[prev_hot_page]));
        push_count[prev_hot_page]++;
      end else begin
        push_count[prev_hot_page] = 1;
      end
      push_last[prev_hot_page] = int'(prev_hot_score);
    end
  endtask

  task automatic hot_drive();
    case (hot_mode)
      0: hot_ready = 1'b0;
      1: hot_ready = 1'b1;
      default: hot_ready = ($urandom_range(99) < hot_percent);
    endcase
  endtask

  // Lookup events
  task automatic lookup_events();
    for (int b = 0; b < 8; b++) begin
      if (evt_lookup[b]) begin
        if (evt_on) begin
          evt_count[b]++;
          evt_digest[b] = evt_digest[b] * 31 + edge_count;
          evt_last[b] = edge_count;
        end
        if (latency_armed[b] && edge_count > latency_e0[b]) begin
          latency_value[b] = edge_count - 3 - latency_e0[b];
          latency_armed[b] = 1'b0;
          $display("[%0d] bank %0d: access at E0 %0d reached its page-table read after %0d cycles", edge_count,
                   b, latency_e0[b], latency_value[b]);
          if (latency_value[b] != 7)
            fail($sformatf("bank %0d: ingest latency %0d with an empty queue, the interface gives 7", b,
                           latency_value[b]));
        end
        if (edge_count > rate_from[b] && edge_count <= rate_to[b]) begin
          if (rate_count[b] == 0)
            rate_first[b] = edge_count;
          rate_last[b] = edge_count;
          rate_count[b]++;
        end
      end
    end
  endtask

  // Checks on request
  task automatic check_events();
    for (int b = 0; b < 8; b++) begin
      logic [127:0] expected;
      expected = commands[pc + 1 + b];
      if (evt_count[b] != int'(expected[31:0]) || evt_digest[b] != expected[63:32])
        fail($sformatf("bank %0d: %0d page-table reads (last at %0d), the model has %0d (last at %0d)", b,
                       evt_count[b], evt_last[b], int'(expected[31:0]), int'(expected[95:64])));
      evt_count[b] = 0;
      evt_digest[b] = 0;
      evt_last[b] = 0;
    end
    pc += 8;
  endtask

  task automatic check_pushes(input logic [127:0] command);
    int  entries;
    bit  set_exact;
    bit  expected_page [bit [27:0]];
    int  checked;
    entries = int'(command[15:0]);
    set_exact = command[16];
    checked = 0;
    for (int i = 1; i <= entries; i++) begin
      logic [127:0] entry;
      bit [27:0]    page;
      int           final_score;
      int           high;
      int           depth;
      logic [2:0]   flags;
      entry = commands[pc + i];
      page = entry[27:0];
      final_score = int'(entry[35:28]);
      high = int'(entry[43:36]);
      depth = int'(entry[48:44]);
      flags = entry[51:49];
      if (depth != 0 && depth != hot_depth)
        continue;
      checked++;
      // A page that may or may not have been pushed
      if (entry[52]) begin
        expected_page[page] = 1'b1;
        continue;
      end
      if (flags[2]) begin
        if (push_count.exists(page))
          fail($sformatf("page 0x%07h pushed %0d times, but it must have left the lists", page, push_count[page]));
        continue;
      end
      expected_page[page] = 1'b1;
      if (!push_count.exists(page)) begin
        fail($sformatf("page 0x%07h with score %0d in the top 32 was never pushed", page, final_score));
        continue;
      end
      if (flags[0] && push_last[page] != final_score)
        fail($sformatf("page 0x%07h last pushed with score %0d, expected %0d", page, push_last[page], final_score));
      if (!flags[0] && (push_last[page] < final_score || push_last[page] > high))
        fail($sformatf("page 0x%07h last pushed with score %0d, expected %0d to %0d", page, push_last[page],
                       final_score, high));
      if (flags[1] && push_count[page] != 1)
        fail($sformatf("page 0x%07h pushed %0d times, expected once", page, push_count[page]));
    end
    if (set_exact) begin
      foreach (push_count[page]) begin
        if (!expected_page.exists(page))
          fail($sformatf("page 0x%07h pushed with score %0d, but it is not in the top 32", page, push_last[page]));
      end
    end
    $display("[%0d] pushes checked: %0d pages of the top 32, %0d pushes since the last clear, %0d in all",
             edge_count, checked, push_count.num(), pushes_total);
    pc += entries;
  endtask

  task automatic figures();
    int  latency;
    real worst;
    bit  equal;
    latency = -1;
    equal = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (latency_value[b] < 0)
        fail($sformatf("bank %0d: no ingest latency measured", b));
      else if (latency < 0)
        latency = latency_value[b];
      else if (latency_value[b] != latency)
        equal = 1'b0;
    end
    if (!equal)
      fail("the ingest latency differs between banks");
    if (latency > 8)
      fail($sformatf("ingest latency %0d is above 8 cycles", latency));
    if (latency != 7)
      fail($sformatf("ingest latency %0d, the interface gives exactly 7", latency));
    $display("FIGURE ingest_latency_cycles %0d", latency);

    worst = 0.0;
    for (int b = 0; b < 8; b++) begin
      real cycles;
      if (rate_count[b] < 100) begin
        fail($sformatf("bank %0d: only %0d page-table reads in its peak-rate window", b, rate_count[b]));
        continue;
      end
      cycles = real'(rate_last[b] - rate_first[b]) / real'(rate_count[b] - 1);
      $display("[%0d] bank %0d: %0d page-table reads at peak rate, %0.3f cycles apart", edge_count, b,
               rate_count[b], cycles);
      if (cycles > worst)
        worst = cycles;
    end
    if (worst > 2.0)
      fail($sformatf("a bank takes %0.3f cycles per access at peak rate, above 2", worst));
    $display("FIGURE bank_cycles_per_access %0.2f", worst);

    if (curve_latency[0] < 0) begin
      fail("no curve read was timed");
    end else begin
      for (int k = 1; k < 64; k++) begin
        if (curve_latency[k] >= 0 && curve_latency[k] - curve_latency[0] != 2 * k)
          fail($sformatf("CURVE[%0d] answered after %0d edges, CURVE[0] after %0d: not 2 per bin", k,
                         curve_latency[k], curve_latency[0]));
      end
      if (curve_latency[0] - 6 > 11)
        fail($sformatf("bin read takes %0d cycles, above 11", curve_latency[0] - 6));
      $display("FIGURE bin_read_cycles %0d", curve_latency[0] - 6);
    end
  endtask

  // Command interpreter, one slot per clk_core cycle
  string note_text = "";

  task automatic interpret();
    logic [127:0] command;
    logic [7:0]   op;
    acc0_valid = 1'b0;
    acc1_valid = 1'b0;
    if (idle_left > 0) begin
      idle_left--;
      return;
    end
    forever begin
      command = commands[pc];
      op = command[127:120];
      case (op)
        OP_CYCLE: begin
          acc0_valid = command[41];
          acc0_write = command[40];
          acc0_addr = command[39:0];
          acc1_valid = command[83];
          acc1_write = command[82];
          acc1_addr = command[81:42];
          pc++;
          return;
        end
        OP_IDLE: begin
          idle_left = int'(command[31:0]) - 1;
          pc++;
          return;
        end
        OP_RESET: begin
          rst_core_n = command[0];
          rst_axil_n = command[1];
        end
        OP_HOT_READY: begin
          hot_mode = int'(command[1:0]);
          hot_percent = int'(command[15:8]);
        end
        OP_SCAN: scan_en = command[0];
        OP_EVT: evt_on = command[0];
        OP_NOISE: noise = command[0];
        OP_REPEAT: begin
          // run the block of commands before this one again, the given number of times
          if (repeat_left < 0)
            repeat_left = int'(command[31:0]);
          if (repeat_left > 0) begin
            repeat_left--;
            pc = pc - int'(command[63:32]) - 1;
          end else begin
            repeat_left = -1;
          end
        end
        OP_WRITE: write_queue.push_back(command);
        OP_READ: read_queue.push_back(command);
        OP_CHECK_EVT: check_events();
        OP_CLEAR_PUSH: begin
          push_count.delete();
          push_last.delete();
          push_increasing = command[0];
        end
        OP_CHECK_PUSH: check_pushes(command);
        OP_QUIET: quiet_until = edge_count + int'(command[31:0]);
        OP_PROBE: begin
          hot_depth = push_count.num();
          $display("[%0d] hot-list depth measured from the pushes: %0d", edge_count, hot_depth);
          if (hot_depth < 8 || hot_depth > 24)
            fail($sformatf("hot-list depth %0d is outside 8 to 24", hot_depth));
        end
        OP_LATENCY: begin
          latency_e0[command[2:0]] = int'(command[35:4]);
          latency_armed[command[2:0]] = 1'b1;
        end
        OP_RATE: begin
          rate_from[command[2:0]] = int'(command[35:4]);
          rate_to[command[2:0]] = int'(command[67:36]);
          rate_count[command[2:0]] = 0;
        end
        OP_FIGURES: figures();
        OP_NOTE, OP_NOTE_END: begin
          for (int i = 14; i >= 0; i--) begin
            byte character;
            character = byte'(command[8 * i +: 8]);
            if (character != 0)
              note_text = $sformatf("%s%c", note_text, character);
          end
          if (op == OP_NOTE_END) begin
            $display("[%0d] %s", edge_count, note_text);
            note_text = "";
          end
        end
        OP_END: begin
          finish_run();
          return;
        end
        default: begin
          fail($sformatf("unknown command %h at %0d", command, pc));
          finish_run();
          return;
        end
      endcase
      pc++;
    end
  endtask

  task automatic finish_run();
    if (read_state != IDLE || write_state != IDLE || read_queue.size() > 0 || write_queue.size() > 0)
      fail("register transfers still open at the end of the case");
    done = 1'b1;
    $display("[%0d] %s: %0d reads, %0d writes, %0d pushes, %0d errors", edge_count, test_name, reads_done,
             writes_done, pushes_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Everything runs at the falling edge, after the outputs of edge edge_count have settled
  initial begin
    for (int b = 0; b < 8; b++) begin
      evt_count[b] = 0;
      evt_digest[b] = 0;
      evt_last[b] = 0;
      latency_armed[b] = 1'b0;
      latency_value[b] = -1;
      rate_from[b] = 0;
      rate_to[b] = 0;
      rate_count[b] = 0;
    end
    for (int k = 0; k < 64; k++)
      curve_latency[k] = -1;
  end

  always @(negedge clk_core) begin
    bit axil_edge;
    bit axil_reset_seen;
    if (!done && end_slot != 0) begin
      core_low_history = {core_low_history[6:0], ~rst_core_n};
      axil_low_history = {axil_low_history[6:0], ~rst_axil_n};
      axil_edge = (edge_count % 2 == 0);
      if (core_low_history[1] && !core_low_history[0])
        banks_ready_edge = edge_count + 5 + (edge_count + 5) % 2;
      axil_reset_seen = axil_edge && axil_low_history[0];

      if (in_reset_long() && (axil_awready || axil_wready || axil_arready))
        fail("a ready output is high while a reset is in force");
      // Ready outputs fall at the first even edge of either reset, hot_valid at the first edge of a core reset
      if (axil_edge && (core_low_history[0] || axil_low_history[0]) && (axil_awready || axil_wready || axil_arready))
        fail("a ready output is high after an even edge at which a reset pin was low");
      if (core_low_history[0] && hot_valid)
        fail("hot_valid is high after an edge at which rst_core_n was low");
      // A scan shift moves chain data through the output registers of a
      // stitched netlist, so outputs count again only after the next reset of
      // both domains
      if (scan_en) begin
        armed = 1'b0;
        core_reset_done = 1'b0;
        axil_reset_done = 1'b0;
      end
      // Outputs count once each domain has been through a reset, together or one after the other
      if (core_low_history[1] && !core_low_history[0])
        core_reset_done = 1'b1;
      if (axil_low_history[1] && !axil_low_history[0])
        axil_reset_done = 1'b1;
      if (!armed && core_reset_done && axil_reset_done && !core_low_history[0] && !axil_low_history[0])
        armed = 1'b1;
      if (armed) begin
        lookup_events();
        hot_record();
      end
      if (scan_en)
        scan_in = 9'($urandom);
      interpret();
      hot_drive();
      if (armed) begin
        read_channel(axil_edge, axil_reset_seen);
        write_channel(axil_edge, axil_reset_seen);
        if (noise)
          idle_noise();
      end

      prev_hot_valid = hot_valid;
      prev_hot_page = hot_page;
      prev_hot_score = hot_score;
      prev_awready = axil_awready;
      prev_wready = axil_wready;
      prev_arready = axil_arready;
      prev_bvalid = axil_bvalid;
      prev_bresp = axil_bresp;
      prev_rvalid = axil_rvalid;
      prev_rdata = axil_rdata;
      prev_rresp = axil_rresp;
      prev_hot_ready = hot_ready;
      prev_awvalid = axil_awvalid;
      prev_wvalid = axil_wvalid;
      prev_arvalid = axil_arvalid;
      prev_bready = axil_bready;
      prev_rready = axil_rready;
    end
  end

endmodule
