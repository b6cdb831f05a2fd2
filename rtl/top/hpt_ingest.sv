// Access ingest, two lanes (E0 to E2)

module hpt_ingest
  import hpt_top_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        rst_core_n,

  input  logic        acc0_valid,
  input  logic [27:0] acc0_page,
  input  logic        acc0_write,
  input  logic        acc1_valid,
  input  logic [27:0] acc1_page,
  input  logic        acc1_write,

  input  logic [1:0]  marker,
  input  logic [16:0] threshold_staged,

  // E2, crossbar select
  output logic [7:0]  lane0_select,
  output logic [7:0]  lane1_select,
  output logic [24:0] lane0_key,
  output logic [24:0] lane1_key,
  output logic        lane0_write,
  output logic        lane1_write,
  output logic [1:0]  epoch
);

  logic        port_valid0;
  logic        port_valid1;
  logic [27:0] port_page0;
  logic [27:0] port_page1;
  logic        port_write0;
  logic        port_write1;
  logic [1:0]  port_epoch;

  logic [16:0] threshold;
  logic [27:0] hash0;
  logic [27:0] hash1;

  logic        sampled0;
  logic        sampled1;
  logic [27:0] hashed0;
  logic [27:0] hashed1;
  logic        hashed_write0;
  logic        hashed_write1;
  logic [1:0]  hashed_epoch;

  logic        hash_clk0;
  logic        hash_clk1;
  logic        select_clk0;
  logic        select_clk1;

  // E0: port registers. They take the reset pin itself instead of the
  // registered reset, so that an access in the first cycle after a core
  // reset is captured.
  always_ff @(posedge clk_core) begin
    port_valid0 <= acc0_valid && rst_core_n;
    port_valid1 <= acc1_valid && rst_core_n;
    if (!rst_core_n) begin
      port_page0  <= '0;
      port_page1  <= '0;
      port_write0 <= 1'b0;
      port_write1 <= 1'b0;
      port_epoch  <= MARK_NONE;
    end else begin
      port_page0  <= acc0_page;
      port_page1  <= acc1_page;
      port_write0 <= acc0_write;
      port_write1 <= acc1_write;
      port_epoch  <= marker;
    end
  end

  // Load the staged threshold with the resample marker, for the marked cycle
  always_ff @(posedge clk_core) begin
    if (core_reset)
      threshold <= THRESHOLD_RESET;
    else if (marker == MARK_RESAMPLE)
      threshold <= threshold_staged;
  end

  // E1: hash and sampling
  hpt_hash u_hash0 (.page(port_page0), .hash(hash0));
  hpt_hash u_hash1 (.page(port_page1), .hash(hash1));

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sampled0     <= 1'b0;
      sampled1     <= 1'b0;
      hashed_epoch <= MARK_NONE;
    end else begin
      sampled0     <= port_valid0 && ({1'b0, hash0[27:12]} < threshold);
      sampled1     <= port_valid1 && ({1'b0, hash1[27:12]} < threshold);
      hashed_epoch <= port_epoch;
    end
  end

  hpt_clock_gate u_hash_gate0 (
    .clk         (clk_core),
    .enable      (port_valid0 || core_reset),
    .test_enable (scan_en),
    .gated_clk   (hash_clk0)
  );

  hpt_clock_gate u_hash_gate1 (
    .clk         (clk_core),
    .enable      (port_valid1 || core_reset),
    .test_enable (scan_en),
    .gated_clk   (hash_clk1)
  );

  always_ff @(posedge hash_clk0) begin
    if (core_reset) begin
      hashed0       <= '0;
      hashed_write0 <= 1'b0;
    end else begin
      hashed0       <= hash0;
      hashed_write0 <= port_write0;
    end
  end

  always_ff @(posedge hash_clk1) begin
    if (core_reset) begin
      hashed1       <= '0;
      hashed_write1 <= 1'b0;
    end else begin
      hashed1       <= hash1;
      hashed_write1 <= port_write1;
    end
  end

  // E2: crossbar select
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      lane0_select <= '0;
      lane1_select <= '0;
      epoch        <= MARK_NONE;
    end else begin
      lane0_select <= sampled0 ? (8'd1 << hashed0[2:0]) : 8'd0;
      lane1_select <= sampled1 ? (8'd1 << hashed1[2:0]) : 8'd0;
      epoch        <= hashed_epoch;
    end
  end

  hpt_clock_gate u_select_gate0 (
    .clk         (clk_core),
    .enable      (sampled0 || core_reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk0)
  );

  hpt_clock_gate u_select_gate1 (
    .clk         (clk_core),
    .enable      (sampled1 || core_reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk1)
  );

  always_ff @(posedge select_clk0) begin
    if (core_reset) begin
      lane0_key   <= '0;
      lane0_write <= 1'b0;
    end else begin
      lane0_key   <= hashed0[27:3];
      lane0_write <= hashed_write0;
    end
  end

  always_ff @(posedge select_clk1) begin
    if (core_reset) begin
      lane1_key   <= '0;
      lane1_write <= 1'b0;
    end else begin
      lane1_key   <= hashed1[27:3];
      lane1_write <= hashed_write1;
    end
  end

endmodule
