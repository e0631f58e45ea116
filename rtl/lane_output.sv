// ============================================================================
// lane_output.sv : output register, output skid and lane stall
// ============================================================================

module lane_output (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          incoming,
  input  logic [1023:0] window,
  input  logic [63:0]   meta,
  input  logic [6:3]    length,
  input  logic [6:2]    consumed,
  output logic          stall,

  output logic          dep_valid,
  output logic [1023:0] dep_window,
  output logic [7:0]    dep_length,
  output logic [7:0]    dep_consumed,
  output logic [63:0]   dep_meta,
  input  logic          dep_ready
);

  localparam int ENTRY_WIDTH = 1024 + 64 + 4 + 5;

  logic                   push;
  logic                   pop;
  logic                   out_valid;
  logic                   first_valid;
  logic                   second_valid;
  logic [ENTRY_WIDTH-1:0] entry_in;
  logic [ENTRY_WIDTH-1:0] out_entry;
  logic [ENTRY_WIDTH-1:0] first_entry;
  logic [ENTRY_WIDTH-1:0] second_entry;
  logic [6:3]             out_length;
  logic [6:2]             out_consumed;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // Entries fill in order: output register, first skid, second skid
  assign push = incoming & ~stall;
  assign pop  = out_valid & dep_ready;

  // The stall assumes that nothing leaves in the next cycle, so it needs no
  // path from dep_ready and two skid entries cover its delay.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      stall        <= 1'b0;
    end else begin
      out_valid    <= pop ? first_valid | push : out_valid | push;
      first_valid  <= pop ? second_valid | (first_valid & push) : first_valid | (out_valid & push);
      second_valid <= ~pop & (second_valid | (first_valid & push));
      stall        <= second_valid | (first_valid & push);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Selects depend only on occupancy, and dep_ready reaches only the enables
  assign entry_in = {window, meta, length, consumed};

  stage_register #(.WIDTH(ENTRY_WIDTH)) u_out (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pop ? first_valid | push : push & ~out_valid),
    .d       (first_valid ? first_entry : entry_in),
    .q       (out_entry)
  );

  stage_register #(.WIDTH(ENTRY_WIDTH)) u_first_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pop ? second_valid | (push & first_valid) : push & out_valid & ~first_valid),
    .d       (second_valid ? second_entry : entry_in),
    .q       (first_entry)
  );

  stage_register #(.WIDTH(ENTRY_WIDTH)) u_second_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (push & ~pop & first_valid & ~second_valid),
    .d       (entry_in),
    .q       (second_entry)
  );

  // ==========================================================================
  // Deparser link
  // ==========================================================================

  // No pass is offered in any cycle of the core reset
  assign dep_valid = out_valid & ~rst;

  // Lengths are multiples of 8 and consumed counts multiples of 4, so their
  // low bits are not stored.
  assign {dep_window, dep_meta, out_length, out_consumed} = out_entry;
  assign dep_length   = {1'b0, out_length, 3'b000};
  assign dep_consumed = {1'b0, out_consumed, 2'b00};

endmodule
