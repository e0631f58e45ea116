// ============================================================================
// stage_register.sv : clock-gated register group of one stage
// ============================================================================

module stage_register #(
  parameter int WIDTH  = 1088,
  parameter bit INVERT = 1'b0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic             gated_clk;
  logic [WIDTH-1:0] stored;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Every scan flop of the kit has only an inverting output. Alternate stages
  // store the complement, so each flop's output drives the next stage's input
  // with no inverter between them.
  always_ff @(posedge gated_clk) begin
    stored <= INVERT ? ~d : d;
  end

  assign q = INVERT ? ~stored : stored;

endmodule
