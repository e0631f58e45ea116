// ============================================================================
// sid_placement.sv : segment list placed behind the pushed headers
// ============================================================================

module sid_placement (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1023:0] window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [383:0]  header,
  input  logic [127:0]  sid0,
  input  logic [127:0]  sid1,
  input  logic [127:0]  sid2,
  input  logic [127:0]  sid3,
  input  logic [1:0]    sid_count_minus_one,
  output logic [1023:0] window_out,
  output logic [6:0]    push_length
);

  // Slot j holds bytes 48+16j to 63+16j
  logic [127:0] slot0;
  logic [127:0] slot1;
  logic [127:0] slot2;
  logic [127:0] slot3;

  // Segment list in reverse order, unused slots keep the window
  always_comb begin
    unique case (sid_count_minus_one)
      2'd0: begin
        slot0 = sid0;
        slot1 = window[511:384];
        slot2 = window[383:256];
        slot3 = window[255:128];
      end
      2'd1: begin
        slot0 = sid1;
        slot1 = sid0;
        slot2 = window[383:256];
        slot3 = window[255:128];
      end
      2'd2: begin
        slot0 = sid2;
        slot1 = sid1;
        slot2 = sid0;
        slot3 = window[255:128];
      end
      2'd3: begin
        slot0 = sid3;
        slot1 = sid2;
        slot2 = sid1;
        slot3 = sid0;
      end
    endcase
  end

  assign window_out  = {header, slot0, slot1, slot2, slot3, window[127:0]};
  assign push_length = 7'd64 + {1'b0, sid_count_minus_one, 4'd0};

endmodule
