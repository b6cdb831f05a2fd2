// Inverse page hash

module hpt_unhash (
  input  logic [27:0] hash,
  output logic [27:0] page
);

  logic [27:0] step2;
  logic [27:0] step1;

  // Undo each shift step in reverse order
  assign step2 = hash ^ (hash << 5) ^ (hash << 10) ^ (hash << 15) ^ (hash << 20) ^ (hash << 25);
  assign step1 = step2 ^ (step2 >> 11) ^ (step2 >> 22);
  assign page  = step1 ^ (step1 << 7) ^ (step1 << 14) ^ (step1 << 21);

endmodule
