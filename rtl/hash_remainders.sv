// ============================================================================
// hash_remainders.sv : flow hash modulo one to eight
// ============================================================================

module hash_remainders (
  input  logic [7:0]  hash,
  output logic [23:0] remainder
);

  // Field k-1 holds hash mod k
  for (genvar k = 1; k <= 8; k++) begin : g_modulus
    assign remainder[3*k-3 +: 3] = 3'(hash % 8'(k));
  end

endmodule
