// Miss-ratio curve engine and counter reads

module hpt_mrc
  import hpt_top_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   axil_reset,
  input  logic                   scan_en,

  // Read requests from the register slave
  input  logic                   read_toggle,
  input  logic [7:0]             read_addr,
  output logic                   result_toggle,
  output logic [CURVE_WIDTH-1:0] result,

  // Bin and counter reads to the command register
  output logic                   read_issue,
  output logic [1:0]             read_op,
  output logic [6:0]             read_cmd_addr,
  output logic [7:0]             read_select,

  // Running sums of both sides (C9)
  input  logic                   west_valid,
  input  logic [41:0]            west_sum,
  input  logic                   east_valid,
  input  logic [41:0]            east_sum
);

  logic                   request_clear;
  logic                   read_seen;
  logic                   read_arrived;
  logic                   read_is_curve;
  logic                   read_is_counter;
  logic                   start;
  logic                   last_issue;
  logic                   busy;
  logic                   issuing;
  logic                   counter_read;
  logic [5:0]             bin;
  logic [5:0]             last_bin;
  logic [2:0]             counter_bank;
  logic [2:0]             counter_index;
  logic [3:0]             done_wait;
  logic [11:0]            expect_return;
  logic [24:0]            result_low;
  logic [23:0]            result_high;
  logic                   result_carry;
  logic [TOTAL_WIDTH-1:0] total;
  logic                   total_clk;

  assign request_clear   = core_reset || axil_reset;
  assign read_arrived    = read_toggle != read_seen;
  assign read_is_curve   = read_addr[7:6] == 2'b01;
  assign read_is_counter = read_addr[7:6] == 2'b10;

  // Command fields of the read in progress
  assign read_op       = counter_read ? OP_COUNTER : OP_BIN;
  assign read_cmd_addr = counter_read ? {4'd0, counter_index} : {1'b0, bin};
  assign read_select   = counter_read ? (8'd1 << counter_bank) : 8'hFF;

  assign start = read_arrived && (read_is_curve || read_is_counter);

  // Take the read's parameters when it arrives
  always_ff @(posedge clk_core) begin
    if (request_clear) begin
      read_seen     <= 1'b0;
      counter_read  <= 1'b0;
      last_bin      <= '0;
      counter_bank  <= '0;
      counter_index <= '0;
    end else begin
      read_seen <= read_toggle;
      if (start) begin
        counter_read  <= read_is_counter;
        last_bin      <= read_is_curve ? read_addr[5:0] : 6'd0;
        counter_bank  <= read_addr[5:3];
        counter_index <= read_addr[2:0];
      end
    end
  end

  // Issue bins 0 to k every second cycle, from the second edge after the
  // handshake
  assign last_issue = read_issue && bin == last_bin;

  always_ff @(posedge clk_core) begin
    if (request_clear) begin
      issuing    <= 1'b0;
      read_issue <= 1'b0;
      bin        <= '0;
    end else if (start) begin
      issuing    <= 1'b1;
      read_issue <= 1'b1;
      bin        <= '0;
    end else if (issuing) begin
      issuing    <= !last_issue;
      read_issue <= !read_issue && !last_issue;
      if (read_issue)
        bin <= bin + 6'd1;
    end
  end

  // Flip the result toggle 13 edges after the last bin read
  always_ff @(posedge clk_core) begin
    if (request_clear) begin
      busy          <= 1'b0;
      done_wait     <= '0;
      result_toggle <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      if (last_issue)
        done_wait <= 4'd12;
      else if (busy && !issuing && done_wait != 4'd0)
        done_wait <= done_wait - 4'd1;
      if (busy && !issuing && done_wait == 4'd0) begin
        busy          <= 1'b0;
        result_toggle <= !result_toggle;
      end
    end
  end

  // Mark the cycle in which each read's sum reaches C10
  always_ff @(posedge clk_core) begin
    if (request_clear)
      expect_return <= '0;
    else
      expect_return <= {expect_return[10:0], read_issue};
  end

  // C10: west and east sums, each zero while idle
  hpt_clock_gate u_total_gate (
    .clk         (clk_core),
    .enable      (west_valid || east_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (core_reset)
      total <= '0;
    else
      total <= TOTAL_WIDTH'(west_sum) + TOTAL_WIDTH'(east_sum);
  end

  // Accumulate the bins of a curve point, the low half at C11 and the high
  // half with its carry at C12. The total holds until the next bin two
  // edges later, and the result is complete before the toggle flips.
  always_ff @(posedge clk_core) begin
    if (request_clear || start) begin
      result_low   <= '0;
      result_carry <= 1'b0;
      result_high  <= '0;
    end else begin
      if (expect_return[10])
        {result_carry, result_low} <= 26'(result_low) + 26'(total[24:0]);
      if (expect_return[11])
        result_high <= result_high + 24'(total[TOTAL_WIDTH-1:25]) + 24'(result_carry);
    end
  end

  assign result = {result_high, result_low};

endmodule
