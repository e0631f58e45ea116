// ============================================================================
// lane_config.sv : MTU profiles, source addresses and block number
// ============================================================================

module lane_config (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_mtu,
  input  logic         write_source,
  input  logic         write_block,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] data,
  input  logic [3:0]   mtu_select,
  input  logic [2:0]   source_select,
  output logic [13:0]  mtu,
  output logic [127:0] source_address,
  output logic [1:0]   block_number,
  output logic [13:0]  mtu_raw,
  output logic [127:0] source_raw
);

  logic [15:0][13:0]  mtu_profile;
  logic [7:0][127:0]  source_entry;
  logic [15:0]        mtu_clk;
  logic [7:0]         source_clk;
  logic               block_clk;

  // ==========================================================================
  // Table writes, no reset
  // ==========================================================================

  // Each entry has its own clock gate, so the flops take the write data
  // with no hold multiplexer.
  for (genvar entry = 0; entry < 16; entry++) begin : g_mtu
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_mtu & (index[3:0] == entry)),
      .test_enable (scan_en),
      .gated_clk   (mtu_clk[entry])
    );

    logic [13:0] profile;

    always_ff @(posedge mtu_clk[entry]) begin
      profile <= data[13:0];
    end

    assign mtu_profile[entry] = profile;
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_source
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_source & (index[2:0] == entry)),
      .test_enable (scan_en),
      .gated_clk   (source_clk[entry])
    );

    logic [127:0] address;

    always_ff @(posedge source_clk[entry]) begin
      address <= data;
    end

    assign source_entry[entry] = address;
  end

  clock_gate u_block_clock_gate (
    .clk         (clk),
    .enable      (write_block),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_number <= data[1:0];
  end

  // ==========================================================================
  // Lookup and read-back
  // ==========================================================================

  assign mtu            = mtu_profile[mtu_select];
  assign source_address = source_entry[source_select];
  assign mtu_raw        = mtu_profile[index[3:0]];
  assign source_raw     = source_entry[index[2:0]];

endmodule
