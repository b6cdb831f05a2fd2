// Scan shift testbench

module hpt_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int MARGIN = 200;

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
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [9:0]  axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        scan_en = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  hpt_top dut (.*);

  int  length [CHAINS];
  bit  invert [CHAINS];
  int  checked [CHAINS];
  int  wrong [CHAINS];
  int  edges;
  int  period_ps;
  int  seed;
  int  errors = 0;
  logic [8:0] sent [];

  // Both clocks at the shift period, in phase
  initial begin
    if (!$value$plusargs("period_ps=%d", period_ps))
      period_ps = 10000;
    forever begin
      #((period_ps / 2) * 1ps);
      clk_core = 1'b1;
      clk_axil = 1'b1;
      #((period_ps / 2) * 1ps);
      clk_core = 1'b0;
      clk_axil = 1'b0;
    end
  end

  initial begin
    int longest;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("[hpt_scan_tb] ERROR: no length for chain %0d", c);
        $display("SCAN FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), value))
        value = 0;
      invert[c] = value[0];
      if (length[c] > longest)
        longest = length[c];
      checked[c] = 0;
      wrong[c] = 0;
    end
    edges = longest + MARGIN;
    sent = new[edges + 1];
    $display("[hpt_scan_tb] shift %0d random bits into each chain at %0d ps, scan_en high", edges, period_ps);

    // Drive a new bit before each edge and read the outputs after it
    for (int e = 1; e <= edges; e++) begin
      sent[e] = 9'($urandom);
      scan_in = sent[e];
      @(posedge clk_core);
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        // the bit taken at edge e - length + 1 leaves the last flop at edge e
        if (e >= length[c]) begin
          logic expected;
          expected = sent[e - length[c] + 1][c] ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            wrong[c]++;
            if (wrong[c] <= 3)
              $display("[%0d] ERROR: chain %0d gives %b after edge %0d, expected %b from edge %0d", e, c,
                       scan_out[c], e, expected, e - length[c] + 1);
          end
        end
      end
      if (e % 1000 == 0)
        $display("[hpt_scan_tb] %0d edges shifted", e);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("[hpt_scan_tb] chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], checked[c], wrong[c]);
      if (wrong[c] != 0 || checked[c] < MARGIN)
        errors++;
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", errors);
    $finish;
  end

endmodule
