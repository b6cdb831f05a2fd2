// Bin register file wrapper

module hpt_rf_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [39:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [39:0] wdata
);

  logic [63:0] rdata_full;

  // Keep the unused upper 24 bits masked off
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata_full),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  ({24'd0, wdata}),
    .wmask_in  ({24'd0, {40{1'b1}}})
  );

  assign rdata = rdata_full[39:0];

endmodule
