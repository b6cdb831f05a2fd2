// AXI4-Lite register slave

module hpt_axil
  import hpt_top_pkg::*;
(
  input  logic        clk_axil,
  input  logic        axil_reset,
  input  logic        core_reset,
  input  logic        core_ready,
  input  logic        rst_core_n,
  input  logic        rst_axil_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  // Address bits 1 and 0 and data bits above 16 carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        write_toggle,
  output logic [7:0]  write_addr,
  output logic [16:0] write_data,
  output logic        read_toggle,
  output logic [7:0]  read_addr,
  output logic [16:0] threshold,
  output logic [15:0] scale,
  input  logic        result_toggle,
  input  logic [CURVE_WIDTH-1:0] result
);

  typedef enum logic [1:0] {W_IDLE, W_PERFORM, W_EPOCH, W_RESP} write_state_t;
  typedef enum logic [1:0] {R_IDLE, R_BUSY, R_RESP} read_state_t;

  write_state_t write_state;
  write_state_t write_state_next;
  read_state_t  read_state;
  read_state_t  read_state_next;

  logic        port_up;
  logic        toggle_clear;
  logic        address_taken;
  logic        data_taken;
  logic        address_taken_next;
  logic        data_taken_next;
  logic        address_handshake;
  logic        data_handshake;
  logic        write_complete;
  logic        write_fail;
  logic [4:0]  epoch_wait;
  logic        epoch_closed;
  logic        read_handshake;
  logic        read_fail;
  logic        read_from_core;
  logic        result_seen;
  logic        result_arrived;
  logic [16:0] read_high;
  logic [31:0] local_data;
  logic        local_mapped;

  // Accept transfers only while neither domain is in reset
  assign port_up      = rst_axil_n && rst_core_n && !core_reset && core_ready;
  assign toggle_clear = axil_reset || core_reset;

  // Write channel
  assign address_handshake = axil_awvalid && axil_awready;
  assign data_handshake    = axil_wvalid && axil_wready;
  assign write_complete    = (write_state == W_IDLE)
                          && (address_taken || address_handshake)
                          && (data_taken || data_handshake);

  always_comb begin
    write_state_next   = write_state;
    address_taken_next = (address_taken || address_handshake) && !write_complete;
    data_taken_next    = (data_taken || data_handshake) && !write_complete;
    case (write_state)
      W_IDLE:    if (write_complete) write_state_next = W_PERFORM;
      W_PERFORM: begin
        if (write_addr == ADDR_EPOCH && !write_fail && !core_reset)
          write_state_next = W_EPOCH;
        else
          write_state_next = W_RESP;
      end
      W_EPOCH:   if (core_reset || epoch_wait == 5'd0) write_state_next = W_RESP;
      W_RESP:    if (axil_bready) write_state_next = W_IDLE;
      default:   write_state_next = W_IDLE;
    endcase
  end

  always_ff @(posedge clk_axil) begin
    if (axil_reset) begin
      write_state   <= W_IDLE;
      address_taken <= 1'b0;
      data_taken    <= 1'b0;
      axil_bvalid   <= 1'b0;
      axil_bresp    <= RESP_OKAY;
      write_addr    <= '0;
      write_data    <= '0;
      write_fail    <= 1'b0;
      epoch_wait    <= '0;
      epoch_closed  <= 1'b0;
      threshold     <= THRESHOLD_RESET;
      scale         <= SCALE_RESET;
    end else begin
      write_state   <= write_state_next;
      address_taken <= address_taken_next;
      data_taken    <= data_taken_next;

      if (address_handshake)
        write_addr <= axil_awaddr[9:2];
      if (data_handshake)
        write_data <= axil_wdata[16:0];
      if (write_complete)
        write_fail <= core_reset;

      // Perform the write on the clk_axil edge after the handshake
      if (core_reset)
        epoch_closed <= 1'b0;

      if (write_state == W_PERFORM) begin
        case (write_addr)
          ADDR_THRESHOLD: threshold <= write_data[16:0];
          ADDR_SCALE:     scale     <= write_data[15:0];
          ADDR_EPOCH: begin
            if (write_data[1:0] != MARK_NONE && !write_fail && !core_reset)
              epoch_closed <= (write_data[1:0] == 2'd1);
          end
          default: ;
        endcase
        epoch_wait <= 5'd24;
        if (write_state_next == W_RESP) begin
          axil_bvalid <= 1'b1;
          if (write_addr == ADDR_THRESHOLD || write_addr == ADDR_SCALE)
            axil_bresp <= RESP_OKAY;
          else
            axil_bresp <= RESP_SLVERR;
        end
      end

      // Hold the epoch response until the marker has passed every bank
      if (write_state == W_EPOCH) begin
        epoch_wait <= epoch_wait - 5'd1;
        if (write_state_next == W_RESP) begin
          axil_bvalid <= 1'b1;
          axil_bresp  <= core_reset ? RESP_SLVERR : RESP_OKAY;
        end
      end

      if (write_state == W_RESP && axil_bready)
        axil_bvalid <= 1'b0;
    end
  end

  // Read channel
  assign read_handshake = axil_arvalid && axil_arready;
  assign read_from_core = (read_addr[7:6] == 2'b01) || (read_addr[7:6] == 2'b10);
  assign result_arrived = result_toggle != result_seen;

  always_comb begin
    local_mapped = 1'b1;
    case (read_addr)
      ADDR_THRESHOLD: local_data = {15'd0, threshold};
      ADDR_SCALE:     local_data = {16'd0, scale};
      ADDR_EPOCH:     local_data = {31'd0, epoch_closed};
      ADDR_READ_HI:   local_data = {15'd0, read_high};
      default: begin
        local_data   = '0;
        local_mapped = 1'b0;
      end
    endcase
  end

  always_comb begin
    read_state_next = read_state;
    case (read_state)
      R_IDLE: if (read_handshake) read_state_next = R_BUSY;
      R_BUSY: begin
        if (!read_from_core || read_fail || core_reset || result_arrived)
          read_state_next = R_RESP;
      end
      R_RESP: if (axil_rready) read_state_next = R_IDLE;
      default: read_state_next = R_IDLE;
    endcase
  end

  always_ff @(posedge clk_axil) begin
    if (axil_reset) begin
      read_state   <= R_IDLE;
      axil_rvalid  <= 1'b0;
      axil_rdata   <= '0;
      axil_rresp   <= RESP_OKAY;
      read_addr    <= '0;
      read_fail    <= 1'b0;
      read_high    <= '0;
    end else begin
      read_state   <= read_state_next;

      if (read_handshake) begin
        read_addr <= axil_araddr[9:2];
        read_fail <= core_reset;
      end

      if (read_state == R_BUSY && read_state_next == R_RESP) begin
        axil_rvalid <= 1'b1;
        if (!read_from_core) begin
          axil_rdata <= local_data;
          axil_rresp <= local_mapped ? RESP_OKAY : RESP_SLVERR;
        end else if (read_fail || core_reset) begin
          axil_rdata <= '0;
          axil_rresp <= RESP_SLVERR;
        end else begin
          axil_rdata <= result[31:0];
          axil_rresp <= RESP_OKAY;
          read_high  <= result[CURVE_WIDTH-1:32];
        end
      end

      if (read_state == R_RESP && axil_rready)
        axil_rvalid <= 1'b0;
    end
  end

  // Ready outputs. They follow the reset pins rather than the registered
  // reset, so they drop in the first cycle of a reset and rise on the first
  // clk_axil edge after a register reset, when the channels are idle.
  always_ff @(posedge clk_axil) begin
    if (axil_reset) begin
      axil_awready <= port_up;
      axil_wready  <= port_up;
      axil_arready <= port_up;
    end else begin
      axil_awready <= port_up && write_state_next == W_IDLE && !address_taken_next;
      axil_wready  <= port_up && write_state_next == W_IDLE && !data_taken_next;
      axil_arready <= port_up && read_state_next == R_IDLE;
    end
  end

  // Request and result toggles, cleared by either reset
  always_ff @(posedge clk_axil) begin
    if (toggle_clear) begin
      write_toggle <= 1'b0;
      read_toggle  <= 1'b0;
      result_seen  <= 1'b0;
    end else begin
      if (write_complete)
        write_toggle <= !write_toggle;
      if (read_handshake)
        read_toggle <= !read_toggle;
      result_seen <= result_toggle;
    end
  end

endmodule
