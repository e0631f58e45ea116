// ============================================================================
// tunnel_parser.sv : UDP, VXLAN and inner Ethernet fields
// ============================================================================

module tunnel_parser (
  input  logic [12:0]       l4_select,
  input  logic [12:0][88:0] candidate,
  output logic              tunnel_ok,
  output logic              inner_ok,
  output logic              inner_ipv6,
  output logic [4:0]        strip_words,
  output logic [23:0]       vni,
  output logic [15:0]       source_port
);

  logic [88:0] fields;
  logic [15:0] destination_port;
  logic        instance_flag;
  logic [15:0] inner_type_near;
  logic [15:0] inner_type_far;
  logic        inner_tag;
  logic        near_ipv4;
  logic        near_ipv6;
  logic        far_ipv4;
  logic        far_ipv6;
  logic [3:0]  l4_word;
  logic [4:0]  strip_base;

  // ==========================================================================
  // Field select at the UDP offset
  // ==========================================================================

  always_comb begin
    fields  = '0;
    l4_word = '0;
    for (int position = 0; position < 13; position++) begin
      fields  = fields | ({89{l4_select[position]}} & candidate[position]);
      l4_word = l4_word | ({4{l4_select[position]}} & position[3:0]);
    end
  end

  assign {source_port, destination_port, instance_flag, vni, inner_type_near, inner_type_far} = fields;

  // ==========================================================================
  // Checks
  // ==========================================================================

  assign tunnel_ok = (destination_port == 16'd4789) & instance_flag;

  // Both inner EtherTypes are compared before the tag picks one
  assign inner_tag = inner_type_near == 16'h8100;
  assign near_ipv4 = inner_type_near == 16'h0800;
  assign near_ipv6 = inner_type_near == 16'h86DD;
  assign far_ipv4  = inner_type_far == 16'h0800;
  assign far_ipv6  = inner_type_far == 16'h86DD;

  assign inner_ipv6 = inner_tag ? far_ipv6 : near_ipv6;
  assign inner_ok   = inner_tag ? far_ipv4 | far_ipv6 : near_ipv4 | near_ipv6;

  // Strip length is 64 + 4 x (l4_word + inner tags), counted in words
  assign strip_base  = 5'd16 + {1'b0, l4_word};
  assign strip_words = inner_tag ? strip_base + 5'd1 : strip_base;

endmodule
