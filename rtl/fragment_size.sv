// ============================================================================
// fragment_size.sv : fragment payload size and MTU check
// ============================================================================

module fragment_size (
  input  logic [13:0] mtu,
  input  logic [6:0]  push_length,
  output logic [13:0] size,
  output logic        mtu_ok
);

  logic [13:0] room;

  // Clearing the low bits rounds down, also for a negative room
  assign room   = mtu - {7'd0, push_length} - 14'd8;
  assign size   = room & 14'h3FF8;
  assign mtu_ok = mtu >= ({7'd0, push_length} + 14'd16);

endmodule
