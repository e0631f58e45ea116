// ============================================================================
// fragment_overlay.sv : fragment header written over the window
// ============================================================================

module fragment_overlay (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1023:0] window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]    push_length,
  input  logic [13:0]   size,
  input  logic [31:0]   identification,
  input  logic [7:0]    srh_next_header,
  output logic [1023:0] window_out
);

  logic [15:0] payload_length;
  logic [63:0] fragment_header;
  logic [3:0]  place;

  assign payload_length  = {9'd0, push_length} + {2'd0, size} - 16'd32;
  assign fragment_header = {srh_next_header, 8'h00, 16'h0001, identification};

  // Push lengths of one to four SIDs
  assign place[0] = push_length == 7'd64;
  assign place[1] = push_length == 7'd80;
  assign place[2] = push_length == 7'd96;
  assign place[3] = push_length == 7'd112;

  // Bytes 0 to 63
  assign window_out[1023:992] = window[1023:992];
  assign window_out[991:976]  = payload_length;
  assign window_out[975:704]  = window[975:704];
  assign window_out[703:696]  = 8'd44;
  assign window_out[695:512]  = window[695:512];

  // Bytes 64 to 127, one fragment header place every 16 bytes
  assign window_out[511:448] = place[0] ? fragment_header : window[511:448];
  assign window_out[447:384] = window[447:384];
  assign window_out[383:320] = place[1] ? fragment_header : window[383:320];
  assign window_out[319:256] = window[319:256];
  assign window_out[255:192] = place[2] ? fragment_header : window[255:192];
  assign window_out[191:128] = window[191:128];
  assign window_out[127:64]  = place[3] ? fragment_header : window[127:64];
  assign window_out[63:0]    = window[63:0];

endmodule
