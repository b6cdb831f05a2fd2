// Register requests and bank command register (C0)

module hpt_command
  import hpt_top_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        axil_reset,
  input  logic        core_ready,
  input  logic        scan_en,

  // Write requests from the register slave
  input  logic        write_toggle,
  input  logic [7:0]  write_addr,
  input  logic [1:0]  write_marker,
  input  logic [15:0] scale,
  output logic [1:0]  marker,

  // Requesters, highest priority first
  input  logic        read_issue,
  input  logic [1:0]  read_op,
  input  logic [6:0]  read_addr,
  input  logic [7:0]  read_select,
  input  logic        list_request,
  input  logic [2:0]  list_bank,
  output logic        list_grant,

  // C0
  output logic [7:0]  cmd_select,
  output logic [1:0]  cmd_op,
  output logic [6:0]  cmd_addr,
  output logic [15:0] cmd_data
);

  logic       request_clear;
  logic       write_seen;
  logic       write_arrived;
  logic       scale_written;
  logic       config_pending;
  logic       config_grant;
  logic       payload_load;
  logic       payload_clk;
  logic [7:0] select_next;

  assign request_clear = core_reset || axil_reset;
  assign write_arrived = write_toggle != write_seen;

  // Detect writes and decode the epoch marker one edge after the handshake
  always_ff @(posedge clk_core) begin
    if (request_clear) begin
      write_seen    <= 1'b0;
      marker        <= MARK_NONE;
      scale_written <= 1'b0;
    end else begin
      write_seen    <= write_toggle;
      marker        <= (write_arrived && write_addr == ADDR_EPOCH) ? write_marker : MARK_NONE;
      scale_written <= write_arrived && write_addr == ADDR_SCALE;
    end
  end

  // Copy SCALE to the banks' staging register after every change and after
  // either reset, so that it is in place before any resample marker arrives
  always_ff @(posedge clk_core) begin
    if (request_clear)
      config_pending <= 1'b1;
    else if (scale_written)
      config_pending <= 1'b1;
    else if (config_grant)
      config_pending <= 1'b0;
  end

  // Arbitrate the command bus, bin and counter reads first
  assign config_grant = !read_issue && config_pending && core_ready;
  assign list_grant   = !read_issue && !config_grant && list_request && core_ready;

  always_comb begin
    select_next = 8'd0;
    if (read_issue)
      select_next = read_select;
    else if (config_grant)
      select_next = 8'hFF;
    else if (list_grant)
      select_next = 8'd1 << list_bank;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset)
      cmd_select <= 8'd0;
    else
      cmd_select <= select_next;
  end

  assign payload_load = read_issue || config_grant || list_grant;

  hpt_clock_gate u_payload_gate (
    .clk         (clk_core),
    .enable      (payload_load || core_reset),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (core_reset) begin
      cmd_op   <= OP_BIN;
      cmd_addr <= '0;
      cmd_data <= '0;
    end else if (read_issue) begin
      cmd_op   <= read_op;
      cmd_addr <= read_addr;
      cmd_data <= '0;
    end else if (config_grant) begin
      cmd_op   <= OP_CONFIG;
      cmd_addr <= '0;
      cmd_data <= scale;
    end else begin
      cmd_op   <= OP_LIST;
      cmd_addr <= '0;
      cmd_data <= '0;
    end
  end

endmodule
