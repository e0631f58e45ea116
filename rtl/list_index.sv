// ============================================================================
// list_index.sv : segment list index from base and hash
// ============================================================================

module list_index (
  input  logic [7:0]  list_base,
  input  logic [2:0]  list_count_minus_one,
  input  logic [23:0] remainder,
  output logic [7:0]  index
);

  logic [2:0] offset;

  // Remainder for the list count, then add modulo 256
  assign offset = remainder[3*list_count_minus_one +: 3];
  assign index  = list_base + {5'd0, offset};

endmodule
