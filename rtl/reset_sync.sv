// ============================================================================
// reset_sync.sv : core reset through a two-flop synchroniser
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst,
  output logic rst_synchronised
);

  logic stage1;
  logic stage2;

  // Both edges of rst_n pass the two stages, so the raw reset reaches no
  // other flop and the lanes see a clean synchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // Test mode bypass. The two terms are kept apart so that synthesis builds
  // no consensus term, which would leave rst_n on the functional path even
  // with test_mode held at 0.
  (* keep *) logic bypass_reset;
  (* keep *) logic synchronised_reset;

  assign bypass_reset       = test_mode & !rst_n_async;
  assign synchronised_reset = !test_mode & !stage2;
  assign rst                = bypass_reset | synchronised_reset;

  // The fabric side reads the synchronised reset alone, so that rst_n never
  // reaches an hclk flop, in test mode either.
  assign rst_synchronised = !stage2;

endmodule
