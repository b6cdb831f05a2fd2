// Spine registers beside one bank (E4, command padding, running sum, list, events)

module hpt_spine_tap #(
  parameter int POSITION     = 0,
  parameter int CMD_WIDTH    = 4 - POSITION,
  parameter int SUM_IN_WIDTH = 40,
  parameter int SUM_WIDTH    = 40
) (
  input  logic                    clk_core,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Access from the relay, E3 to E4
  input  logic [1:0]              acc_select_in,
  input  logic [24:0]             acc_key0_in,
  input  logic [24:0]             acc_key1_in,
  input  logic [1:0]              acc_write_in,
  input  logic [1:0]              acc_epoch_in,
  output logic [1:0]              acc_valid,
  output logic [24:0]             acc_key0,
  output logic [24:0]             acc_key1,
  output logic [1:0]              acc_write,
  output logic [1:0]              acc_epoch,

  // Command from the outer stage. Bit 0 of the select is this bank, and the
  // rest moves one position inward on the next edge.
  input  logic [CMD_WIDTH-1:0]    cmd_select_in,
  input  logic [1:0]              cmd_op_in,
  input  logic [6:0]              cmd_addr_in,
  input  logic [15:0]             cmd_data_in,
  output logic [CMD_WIDTH-1:0]    cmd_select,
  output logic [1:0]              cmd_op,
  output logic [6:0]              cmd_addr,
  output logic [15:0]             cmd_data,

  // Running sum from the outer stage
  input  logic                    sum_valid_in,
  input  logic [SUM_IN_WIDTH-1:0] sum_in,
  output logic                    sum_valid,
  output logic [SUM_WIDTH-1:0]    sum,

  // List bus from the outer stage
  input  logic                    list_valid_in,
  input  logic                    list_last_in,
  input  logic [24:0]             list_key_in,
  input  logic [7:0]              list_score_in,
  output logic                    list_valid,
  output logic                    list_last,
  output logic [24:0]             list_key,
  output logic [7:0]              list_score,

  // Bank outputs
  input  logic                    bank_rsp_valid,
  input  logic [39:0]             bank_rsp_data,
  input  logic                    bank_list_valid,
  input  logic                    bank_list_last,
  input  logic [24:0]             bank_list_key,
  input  logic [7:0]              bank_list_score,
  input  logic                    bank_evt_lookup,
  output logic                    evt,

  // Bank reset, last of its four top registers
  input  logic                    bank_rst_n_in,
  output logic                    bank_rst_n
);

  logic                 access_clk;
  logic                 command_clk;
  logic                 sum_clk;
  logic                 list_clk;
  logic [SUM_WIDTH-1:0] bank_term;

  // Control bits, clocked every cycle
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      acc_valid  <= '0;
      acc_epoch  <= '0;
      cmd_select <= '0;
      sum_valid  <= 1'b0;
      list_valid <= 1'b0;
      list_last  <= 1'b0;
    end else begin
      acc_valid  <= acc_select_in;
      acc_epoch  <= acc_epoch_in;
      cmd_select <= cmd_select_in;
      sum_valid  <= sum_valid_in || bank_rsp_valid;
      list_valid <= list_valid_in || bank_list_valid;
      list_last  <= list_last_in || bank_list_last;
    end
  end

  // Hold the event clear until the bank's own reset has cleared its event
  // output, which it does some edges after the top's registers. Without
  // this, a power-up value of the bank's register reaches evt_lookup.
  always_ff @(posedge clk_core) begin
    if (core_reset || !bank_rst_n)
      evt <= 1'b0;
    else
      evt <= bank_evt_lookup;
  end

  // Drive the bank reset from beside the bank. The register is not reset
  // itself: it only passes the reset on.
  always_ff @(posedge clk_core)
    bank_rst_n <= bank_rst_n_in;

  // Access payload, E4
  hpt_clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      ((|acc_select_in) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (core_reset) begin
      acc_key0  <= '0;
      acc_key1  <= '0;
      acc_write <= '0;
    end else begin
      acc_key0  <= acc_key0_in;
      acc_key1  <= acc_key1_in;
      acc_write <= acc_write_in;
    end
  end

  // Command payload, shared by this bank and the inner stages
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

  // Running sum: add this bank's response to the sum from the outer banks.
  // The sum register is clocked once more after its last value, which
  // clears it, so an idle sum is zero and needs no mask in the next stage.
  assign bank_term = bank_rsp_valid ? SUM_WIDTH'(bank_rsp_data) : '0;

  hpt_clock_gate u_sum_gate (
    .clk         (clk_core),
    .enable      (sum_valid_in || bank_rsp_valid || sum_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (core_reset)
      sum <= '0;
    else
      sum <= SUM_WIDTH'(sum_in) + bank_term;
  end

  // List bus: only the polled bank streams, so this bank's beat or the
  // outer one is passed on
  hpt_clock_gate u_list_gate (
    .clk         (clk_core),
    .enable      (list_valid_in || bank_list_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (core_reset) begin
      list_key   <= '0;
      list_score <= '0;
    end else if (bank_list_valid) begin
      list_key   <= bank_list_key;
      list_score <= bank_list_score;
    end else begin
      list_key   <= list_key_in;
      list_score <= list_score_in;
    end
  end

endmodule
