// Reset registers of both clocks

module hpt_reset (
  input  logic clk_core,
  input  logic clk_axil,
  input  logic rst_core_n,
  input  logic rst_axil_n,
  output logic core_reset,
  output logic axil_reset,
  output logic bank_rst_stage_n,
  output logic core_ready
);

  logic       core_reset_seen;
  logic       bank_reset_delay;
  logic       bank_rst_n;

  // Hold the core reset until a clk_axil edge has sampled it
  always_ff @(posedge clk_core)
    core_reset <= !rst_core_n || (core_reset && !core_reset_seen);

  always_ff @(posedge clk_axil)
    core_reset_seen <= core_reset;

  // Register the AXI reset
  always_ff @(posedge clk_axil)
    axil_reset <= !rst_axil_n;

  // Delay the bank reset by four registers. The bank registers the pin once
  // more before its input registers use it, which makes five, as many as the
  // access path from the port to the bank (E0 to E4), so an access in the
  // first cycle after a reset is kept in the bank too. The third register
  // is here, and the fourth stands in each spine tap beside its bank, so
  // that the bank's reset pin meets the partition input budget.
  always_ff @(posedge clk_core) begin
    bank_reset_delay <= core_reset;
    bank_rst_stage_n <= !bank_reset_delay;
  end

  // Copy the fourth register for the ready flag
  always_ff @(posedge clk_core)
    bank_rst_n <= bank_rst_stage_n;

  // Report the core side ready once the banks have left reset
  always_ff @(posedge clk_core)
    core_ready <= bank_rst_n && !core_reset;

endmodule
