// Page hash

module hpt_hash (
  input  logic [27:0] page,
  output logic [27:0] hash
);

  logic [27:0] step1;
  logic [27:0] step2;

  assign step1 = page ^ (page << 7);
  assign step2 = step1 ^ (step1 >> 11);
  assign hash  = step2 ^ (step2 << 5);

endmodule
