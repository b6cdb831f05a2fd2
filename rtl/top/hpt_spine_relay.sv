// Spine relay stage of one side (E3, C1 and the second event stage)

module hpt_spine_relay (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,

  // Access, E2 to E3
  input  logic [3:0]  lane0_select_in,
  input  logic [3:0]  lane1_select_in,
  input  logic [24:0] lane0_key_in,
  input  logic [24:0] lane1_key_in,
  input  logic        lane0_write_in,
  input  logic        lane1_write_in,
  input  logic [1:0]  epoch_in,
  output logic [3:0]  lane0_select,
  output logic [3:0]  lane1_select,
  output logic [24:0] lane0_key,
  output logic [24:0] lane1_key,
  output logic        lane0_write,
  output logic        lane1_write,
  output logic [1:0]  epoch,

  // Command, C0 to C1
  input  logic [3:0]  cmd_select_in,
  input  logic [1:0]  cmd_op_in,
  input  logic [6:0]  cmd_addr_in,
  input  logic [15:0] cmd_data_in,
  output logic [3:0]  cmd_select,
  output logic [1:0]  cmd_op,
  output logic [6:0]  cmd_addr,
  output logic [15:0] cmd_data,

  // Lookup events, second stage
  input  logic [3:0]  evt_in,
  output logic [3:0]  evt
);

  logic access_clk;
  logic command_clk;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      lane0_select <= '0;
      lane1_select <= '0;
      epoch        <= '0;
      cmd_select   <= '0;
      evt          <= '0;
    end else begin
      lane0_select <= lane0_select_in;
      lane1_select <= lane1_select_in;
      epoch        <= epoch_in;
      cmd_select   <= cmd_select_in;
      evt          <= evt_in;
    end
  end

  // Clock the access payload only for an access to this side
  hpt_clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      ((|lane0_select_in) || (|lane1_select_in) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (core_reset) begin
      lane0_key   <= '0;
      lane1_key   <= '0;
      lane0_write <= 1'b0;
      lane1_write <= 1'b0;
    end else begin
      lane0_key   <= lane0_key_in;
      lane1_key   <= lane1_key_in;
      lane0_write <= lane0_write_in;
      lane1_write <= lane1_write_in;
    end
  end

  // Clock the command payload only for a command to this side
  hpt_clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      ((|cmd_select_in) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (core_reset) begin
      cmd_op   <= '0;
      cmd_addr <= '0;
      cmd_data <= '0;
    end else begin
      cmd_op   <= cmd_op_in;
      cmd_addr <= cmd_addr_in;
      cmd_data <= cmd_data_in;
    end
  end

endmodule
