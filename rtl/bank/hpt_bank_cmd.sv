// Bank command decode and response

module hpt_bank_cmd (
  input  logic        clk,
  input  logic        rst,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [6:0]  cmd_addr,
  input  logic [15:0] cmd_data,
  input  logic [39:0] count_accesses,
  input  logic [39:0] count_writes,
  input  logic [39:0] count_cold,
  input  logic [39:0] count_range,
  input  logic [39:0] count_drops,
  input  logic [39:0] bin_data,
  output logic        read_valid,
  output logic [5:0]  read_bin,
  output logic        list_request,
  output logic [15:0] scale_staged,
  output logic        rsp_valid,
  output logic [39:0] rsp_data
);

  localparam logic [1:0] OP_BIN     = 2'd0;
  localparam logic [1:0] OP_COUNTER = 2'd1;
  localparam logic [1:0] OP_WRITE   = 2'd2;
  localparam logic [1:0] OP_LIST    = 2'd3;

  logic       reply_valid;
  logic       reply_bin;
  logic [2:0] reply_counter;
  logic [39:0] counter_value;

  assign read_valid   = cmd_valid && cmd_op == OP_BIN;
  assign read_bin     = cmd_addr[5:0];
  assign list_request = cmd_valid && cmd_op == OP_LIST;

  always_comb begin
    case (reply_counter)
      3'd0:    counter_value = count_accesses;
      3'd1:    counter_value = count_writes;
      3'd2:    counter_value = count_cold;
      3'd3:    counter_value = count_range;
      3'd4:    counter_value = count_drops;
      default: counter_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_staged  <= 16'h1c00;
      reply_valid   <= 1'b0;
      reply_bin     <= 1'b0;
      reply_counter <= '0;
      rsp_valid     <= 1'b0;
      rsp_data      <= '0;
    end else begin
      if (cmd_valid && cmd_op == OP_WRITE && cmd_addr == 7'd0)
        scale_staged <= cmd_data;
      reply_valid   <= cmd_valid && (cmd_op == OP_BIN || cmd_op == OP_COUNTER);
      reply_bin     <= cmd_op == OP_BIN;
      reply_counter <= cmd_addr[2:0];
      rsp_valid     <= reply_valid;
      rsp_data      <= !reply_valid ? 40'd0 : reply_bin ? bin_data : counter_value;
    end
  end

endmodule
