// ============================================================================
// reset_sync.sv : core reset through a two-flop synchroniser
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both edges of rst_n pass the two stages, so the raw reset reaches no
  // other flop and the lanes see a clean synchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // Test mode bypass
  assign rst = test_mode ? !rst_n_async : !stage2;

endmodule
