// ============================================================================
// route_key.sv : inner family and masked destination of pass two
// ============================================================================

module route_key (
  input  logic [3:0]  version,
  input  logic [31:0] ipv4_destination,
  input  logic [63:0] ipv6_destination,
  input  logic [5:0]  prefix_code,
  output logic        version_ok,
  output logic        family,
  output logic [63:0] masked_destination
);

  logic [63:0] destination;
  logic [63:0] mask;

  assign family     = version == 4'd6;
  assign version_ok = family | (version == 4'd4);

  // An IPv4 key has zeros below its top 32 bits, so the cut of the prefix
  // length to 32 needs no logic of its own.
  assign destination = family ? ipv6_destination : {ipv4_destination, 32'd0};

  // Upper prefix_code + 1 bits kept
  assign mask = ~({1'b0, {63{1'b1}}} >> prefix_code);

  assign masked_destination = destination & mask;

endmodule
