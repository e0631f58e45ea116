// ============================================================================
// push_header.sv : outer IPv6 header and segment routing header
// ============================================================================

module push_header (
  input  logic [7:0]   flow_hash,
  input  logic         inner_ipv6,
  input  logic [13:0]  new_length,
  input  logic [1:0]   sid_count_minus_one,
  input  logic [127:0] source_address,
  input  logic [127:0] first_sid,
  output logic [383:0] header
);

  logic [15:0] payload_length;
  logic [7:0]  srh_next_header;
  logic [7:0]  srh_length;
  logic [7:0]  last_segment;

  assign payload_length  = {2'd0, new_length} - 16'd40;
  assign srh_next_header = inner_ipv6 ? 8'd41 : 8'd4;
  assign srh_length      = {5'd0, sid_count_minus_one, 1'b0} + 8'd2;
  assign last_segment    = {6'd0, sid_count_minus_one};

  // IPv6 header, bytes 0 to 39
  assign header[383:376] = 8'h60;
  assign header[375:368] = 8'h00;
  assign header[367:360] = 8'h00;
  assign header[359:352] = flow_hash;
  assign header[351:336] = payload_length;
  assign header[335:328] = 8'd43;
  assign header[327:320] = 8'd64;
  assign header[319:192] = source_address;
  assign header[191:64]  = first_sid;

  // Segment routing header, bytes 40 to 47
  assign header[63:56] = srh_next_header;
  assign header[55:48] = srh_length;
  assign header[47:40] = 8'd4;
  assign header[39:32] = last_segment;
  assign header[31:24] = last_segment;
  assign header[23:16] = 8'h00;
  assign header[15:0]  = 16'h0000;

endmodule
