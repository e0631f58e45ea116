// ============================================================================
// lane_config.sv : MTU profiles, source addresses and block number
// ============================================================================

module lane_config (
  input  logic         clk,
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

  // Table writes, no reset
  always_ff @(posedge clk) begin
    if (write_mtu) begin
      mtu_profile[index[3:0]] <= data[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_source) begin
      source_entry[index[2:0]] <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (write_block) begin
      block_number <= data[1:0];
    end
  end

  // Lookup and read-back
  assign mtu            = mtu_profile[mtu_select];
  assign source_address = source_entry[source_select];
  assign mtu_raw        = mtu_profile[index[3:0]];
  assign source_raw     = source_entry[index[2:0]];

endmodule
