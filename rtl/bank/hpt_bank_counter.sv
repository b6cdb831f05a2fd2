// Bank event counter

module hpt_bank_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [1:0]  inc,
  output logic [39:0] value
);

  logic [19:0] low;
  logic [19:0] high;
  logic        low_ones;
  logic        low_ones_less;
  logic [19:0] low_base;
  logic [19:0] high_base;
  logic [19:0] low_next;
  logic        carry;

  // Split the count in two halves. The carry into the upper half comes from
  // flags registered with the lower half, so no carry runs across 40 bits.
  always_comb begin
    low_base  = clear ? '0 : low;
    high_base = clear ? '0 : high;
    carry     = !clear && ((inc == 2'd1 && low_ones) ||
                           (inc == 2'd2 && (low_ones || low_ones_less)));
    low_next  = low_base + 20'(inc);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low           <= '0;
      high          <= '0;
      low_ones      <= 1'b0;
      low_ones_less <= 1'b0;
    end else begin
      low           <= low_next;
      high          <= high_base + 20'(carry);
      low_ones      <= &low_next;
      low_ones_less <= low_next == 20'hffffe;
    end
  end

  assign value = {high, low};

endmodule
