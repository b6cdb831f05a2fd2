// Top-level constants

package hpt_top_pkg;

  // Bank command codes
  localparam logic [1:0] OP_BIN     = 2'd0;
  localparam logic [1:0] OP_COUNTER = 2'd1;
  localparam logic [1:0] OP_CONFIG  = 2'd2;
  localparam logic [1:0] OP_LIST    = 2'd3;

  // Epoch markers
  localparam logic [1:0] MARK_NONE     = 2'd0;
  localparam logic [1:0] MARK_RESAMPLE = 2'd3;

  // Register word addresses (byte address bits 9 to 2)
  localparam logic [7:0] ADDR_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDR_SCALE     = 8'h01;
  localparam logic [7:0] ADDR_EPOCH     = 8'h02;
  localparam logic [7:0] ADDR_READ_HI   = 8'h03;

  // Reset values of the sampling settings
  localparam logic [16:0] THRESHOLD_RESET = 17'h10000;
  localparam logic [15:0] SCALE_RESET     = 16'h1C00;

  // AXI4-Lite responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Width of a running sum after a given number of bank values
  localparam int TOTAL_WIDTH = 43;
  localparam int CURVE_WIDTH = 49;

endpackage
