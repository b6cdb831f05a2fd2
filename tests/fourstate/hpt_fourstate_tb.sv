// Four-state reset testbench

module hpt_fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_EDGES = 4;
  localparam int AXIL_RESET_EDGES = 2;
  localparam int RUN_EDGES = 1200;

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
  logic        hot_ready = 1'b1;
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

  hpt_top dut (.*);

  int  edge_count = 0;
  int  errors = 0;
  int  phase;
  bit  checking = 1'b0;
  int  pages [8];
  int  first_low;

  // Clocks: clk_axil rises with every even clk_core edge
  always begin
    #0.556;
    edge_count++;
    clk_core = 1'b1;
    clk_axil = (edge_count % 2 == 0);
    #0.555;
    clk_core = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("[%0d] ERROR: %s", edge_count, message);
  endtask

  // Control outputs, and the data that a valid output qualifies
  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown({hot_valid, evt_lookup, axil_awready, axil_wready, axil_arready, axil_bvalid,
                      axil_rvalid}))
        fail($sformatf("unknown control output: hot_valid %b evt_lookup %b awready %b wready %b arready %b bvalid %b rvalid %b",
                       hot_valid, evt_lookup, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      if (hot_valid === 1'b1 && $isunknown({hot_page, hot_score}))
        fail($sformatf("hot_valid with unknown page %h or score %h", hot_page, hot_score));
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
        fail("bvalid with an unknown response");
      if (axil_rvalid === 1'b1 && $isunknown({axil_rdata, axil_rresp}))
        fail($sformatf("rvalid with unknown data %h or response %b", axil_rdata, axil_rresp));
    end
  end

  // Page hash of the interface, to pick one page for each bank
  function automatic logic [27:0] page_hash(input logic [27:0] page);
    logic [27:0] x1;
    logic [27:0] x2;
    x1 = page ^ (page << 7);
    x2 = x1 ^ (x1 >> 11);
    return x2 ^ (x2 << 5);
  endfunction

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_even();
    @(negedge clk_core);
    while (edge_count % 2 != 0)
      @(negedge clk_core);
  endtask

  task automatic axil_write(input logic [9:0] address, input logic [31:0] data);
    int waited;
    axil_awaddr = address;
    axil_wdata = data;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    waited = 0;
    do begin
      wait_even();
      waited++;
    end while (!(axil_awready === 1'b1 && axil_wready === 1'b1) && waited < 200);
    wait_even();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (axil_bvalid !== 1'b1 && waited < 400) begin
      wait_even();
      waited++;
    end
    if (axil_bvalid !== 1'b1 || axil_bresp !== 2'b00)
      fail($sformatf("write of 0x%03h: bvalid %b bresp %b", address, axil_bvalid, axil_bresp));
    wait_even();
  endtask

  task automatic axil_read(input logic [9:0] address, input logic [31:0] expected);
    int waited;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    do begin
      wait_even();
      waited++;
    end while (axil_arready !== 1'b1 && waited < 200);
    wait_even();
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1 && waited < 400) begin
      wait_even();
      waited++;
    end
    if (axil_rvalid !== 1'b1 || axil_rresp !== 2'b00 || axil_rdata !== expected)
      fail($sformatf("read of 0x%03h: rvalid %b rresp %b data %h, expected %h", address, axil_rvalid, axil_rresp,
                     axil_rdata, expected));
    else
      $display("[%0d] read of 0x%03h gives %0d", edge_count, address, axil_rdata);
    wait_even();
  endtask

  task automatic access(input int bank);
    acc0_addr = {pages[bank], 12'h000};
    acc0_valid = 1'b1;
    @(negedge clk_core);
    acc0_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("phase=%d", phase))
      phase = 0;
    $display("[hpt_fourstate_tb] all registers and memories unknown, both resets at their minimum length, phase %0d",
             phase);

    // One page for each bank
    for (int b = 0; b < 8; b++)
      pages[b] = -1;
    for (int p = 1; p < 1000; p++) begin
      logic [27:0] h;
      h = page_hash(28'(p));
      if (pages[h[2:0]] < 0)
        pages[h[2:0]] = p;
    end

    // Run from the unknown state, which must show at the outputs
    wait_edges(10);
    if (!$isunknown({hot_valid, evt_lookup}))
      fail($sformatf("outputs known before any reset (hot_valid %b, evt_lookup %b): the start is not unknown",
                     hot_valid, evt_lookup));

    // Then hold each reset pin low for its
    // minimum length: four clk_core edges, and two clk_axil edges
    wait_edges(10 + phase);
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    first_low = edge_count + 1;
    while (edge_count < first_low + first_low % 2 + 2 * (AXIL_RESET_EDGES - 1))
      @(negedge clk_core);
    rst_axil_n = 1'b1;
    while (edge_count < first_low + CORE_RESET_EDGES - 1)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("[%0d] resets released", edge_count);
    checking = 1'b1;

    // An access in the first cycle after the reset, then two to each bank
    access(0);
    wait_edges(30);
    for (int b = 0; b < 8; b++)
      access(b);
    wait_edges(30);
    for (int b = 1; b < 8; b++)
      access(b);
    wait_edges(40);

    // Every bank has one hit at distance 0
    axil_read(10'h100, 32'd8);
    axil_read(10'h1FC, 32'd8);
    axil_read(10'h200, 32'd2);
    axil_read(10'h208, 32'd1);
    axil_write(10'h008, 32'd1);
    axil_read(10'h008, 32'd1);
    axil_read(10'h000, 32'h10000);

    while (edge_count < RUN_EDGES)
      @(negedge clk_core);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
