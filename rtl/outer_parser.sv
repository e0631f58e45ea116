// ============================================================================
// outer_parser.sv : outer Ethernet tags, L3 checks and L4 offset
// ============================================================================

module outer_parser (
  input  logic [15:0]      ethertype_at_12,
  input  logic [15:0]      ethertype_at_16,
  input  logic [15:0]      ethertype_at_20,
  input  logic [2:0][7:0]  version_byte,
  input  logic [2:0][7:0]  next_header,
  input  logic [2:0][7:0]  protocol,
  output logic             outer_ok,
  output logic [12:0]      l4_select
);

  logic       tag_at_12;
  logic       tag_at_16;
  logic [2:0] tags;
  logic [2:0] ipv4_at;
  logic [2:0] ipv6_at;
  logic       outer_ipv4;
  logic       outer_ipv6;
  logic [7:0] version;
  logic [7:0] ipv6_next_header;
  logic [7:0] ipv4_protocol;
  logic       ipv4_ok;
  logic       ipv6_ok;
  logic [1:0] tag_count;
  logic [3:0] l4_word;

  // ==========================================================================
  // VLAN tags
  // ==========================================================================

  assign tag_at_12 = (ethertype_at_12 == 16'h8100) | (ethertype_at_12 == 16'h88A8);
  assign tag_at_16 = (ethertype_at_16 == 16'h8100) | (ethertype_at_16 == 16'h88A8);

  // One-hot tag count: none, one, two
  assign tags[0] = ~tag_at_12;
  assign tags[1] = tag_at_12 & ~tag_at_16;
  assign tags[2] = tag_at_12 & tag_at_16;

  // ==========================================================================
  // Outer L3 at 14, 18 or 22
  // ==========================================================================

  assign ipv4_at[0] = ethertype_at_12 == 16'h0800;
  assign ipv4_at[1] = ethertype_at_16 == 16'h0800;
  assign ipv4_at[2] = ethertype_at_20 == 16'h0800;
  assign ipv6_at[0] = ethertype_at_12 == 16'h86DD;
  assign ipv6_at[1] = ethertype_at_16 == 16'h86DD;
  assign ipv6_at[2] = ethertype_at_20 == 16'h86DD;

  assign outer_ipv4 = |(tags & ipv4_at);
  assign outer_ipv6 = |(tags & ipv6_at);

  assign version          = ({8{tags[0]}} & version_byte[0])
                          | ({8{tags[1]}} & version_byte[1])
                          | ({8{tags[2]}} & version_byte[2]);
  assign ipv6_next_header = ({8{tags[0]}} & next_header[0])
                          | ({8{tags[1]}} & next_header[1])
                          | ({8{tags[2]}} & next_header[2]);
  assign ipv4_protocol    = ({8{tags[0]}} & protocol[0])
                          | ({8{tags[1]}} & protocol[1])
                          | ({8{tags[2]}} & protocol[2]);

  assign ipv4_ok  = outer_ipv4 & (version[7:4] == 4'd4) & (version[3:0] >= 4'd5) & (ipv4_protocol == 8'd17);
  assign ipv6_ok  = outer_ipv6 & (version[7:4] == 4'd6) & (ipv6_next_header == 8'd17);
  assign outer_ok = ipv4_ok | ipv6_ok;

  // ==========================================================================
  // UDP offset
  // ==========================================================================

  // The UDP header starts at 34 + 4 x l4_word, where l4_word is the tag
  // count plus IHL - 5 for IPv4 or plus 5 for IPv6 (0 to 12).
  assign tag_count = {tags[2], tags[1]};
  assign l4_word   = {2'b00, tag_count} + (outer_ipv6 ? 4'd5 : version[3:0] - 4'd5);

  for (genvar position = 0; position < 13; position++) begin : g_l4
    assign l4_select[position] = l4_word == position[3:0];
  end

endmodule
