// ============================================================================
// fragment_check.sv : pass-three header checks and push length
// ============================================================================

module fragment_check (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [383:0] window_head,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         srh_ok,
  output logic [6:0]   push_length,
  output logic [7:0]   srh_next_header
);

  logic [3:0] version;
  logic [7:0] next_header;
  logic [7:0] srh_length;
  logic [7:0] routing_type;
  logic       length_ok;

  // Bytes 0, 6, 40, 41 and 42
  assign version         = window_head[383:380];
  assign next_header     = window_head[335:328];
  assign srh_next_header = window_head[63:56];
  assign srh_length      = window_head[55:48];
  assign routing_type    = window_head[47:40];

  assign length_ok = (srh_length == 8'd2)
                   | (srh_length == 8'd4)
                   | (srh_length == 8'd6)
                   | (srh_length == 8'd8);

  assign srh_ok = (version == 4'd6)
                & (next_header == 8'd43)
                & (routing_type == 8'd4)
                & length_ok;

  // 48 + 8 x length, exact for every length that passes
  assign push_length = 7'd48 + {srh_length[3:0], 3'd0};

endmodule
