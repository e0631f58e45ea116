// ============================================================================
// ahb_slave.sv : AHB-Lite register slave and command request
// ============================================================================

module ahb_slave #(
  parameter int LANES = 2
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         request,
  output logic [31:0]  command,
  output logic [127:0] data,
  input  logic         acknowledge,
  input  logic         core_active,
  input  logic         core_reset,
  input  logic [127:0] read_data
);

  // ==========================================================================
  // Core state crossings
  // ==========================================================================

  logic fabric_reset;
  logic acknowledge_seen;
  logic active_seen;
  logic core_reset_seen;

  assign fabric_reset = !hresetn;

  // These reset to 1 so that STATUS reads busy and core in reset after a
  // fabric reset until the real core state has crossed, because a command
  // that the core has begun keeps running through a fabric reset.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk (hclk),
    .rst (fabric_reset),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_active_sync (
    .clk (hclk),
    .rst (fabric_reset),
    .d   (core_active),
    .q   (active_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk (hclk),
    .rst (fabric_reset),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================

  localparam logic [2:0] WORD_CMD = 3'd4;

  logic        transfer_start;
  logic        size_aligned;
  logic [3:0]  word;
  logic        readable;
  logic        writable;
  logic        read_accept;
  logic        read_refused;
  logic        busy;
  logic [31:0] status;
  logic [31:0] read_value;

  assign transfer_start = hsel & hready & htrans[1];
  assign size_aligned   = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign word           = haddr[5:2];
  assign readable       = (haddr[11:6] == 6'd0) & ((word <= 4'h5) | (word[3:2] == 2'b10));
  assign writable       = (haddr[11:5] == 7'd0) & (haddr[4:2] <= WORD_CMD);
  assign read_accept    = transfer_start & !hwrite & size_aligned & readable;
  assign read_refused   = transfer_start & !hwrite & !(size_aligned & readable);

  assign status = {26'd0, 2'(LANES), 2'b00, core_reset_seen, busy};

  // Read mux
  // RDATA reads 0 while busy, because the core may be loading the read data
  // registers and only busy qualifies that crossing.
  always_comb begin
    unique case (word)
      4'h0: read_value = data[31:0];
      4'h1: read_value = data[63:32];
      4'h2: read_value = data[95:64];
      4'h3: read_value = data[127:96];
      4'h4: read_value = command;
      4'h5: read_value = status;
      4'h8: read_value = read_data[31:0] & {32{!busy}};
      4'h9: read_value = read_data[63:32] & {32{!busy}};
      4'hA: read_value = read_data[95:64] & {32{!busy}};
      4'hB: read_value = read_data[127:96] & {32{!busy}};
      4'h6, 4'h7, 4'hC, 4'hD, 4'hE, 4'hF: read_value = 32'd0;
    endcase
  end

  // Read data register
  always_ff @(posedge hclk) begin
    if (read_accept & hresetn) begin
      hrdata <= read_value;
    end else begin
      hrdata <= 32'd0;
    end
  end

  // Write address, held for the wait state
  logic [2:0] write_word;
  logic       write_address_ok;

  always_ff @(posedge hclk) begin
    if (transfer_start & hwrite) begin
      write_word       <= haddr[4:2];
      write_address_ok <= size_aligned & writable;
    end
  end

  // ==========================================================================
  // Write data phase
  // ==========================================================================

  logic       write_wait;
  logic       error_first;
  logic       command_word;
  logic [1:0] command_lanes;
  logic [2:0] command_table;
  logic [7:0] command_index;
  logic       lanes_invalid;
  logic       index_invalid;
  logic       address_accept;
  logic       command_refused;
  logic       command_accept;
  logic       write_refused;

  assign write_wait  = !hreadyout & !hresp;
  assign error_first = !hreadyout & hresp;

  // Command checks on the write data
  assign command_word  = (write_word == WORD_CMD);
  assign command_lanes = hwdata[29:28];
  assign command_table = hwdata[26:24];
  assign command_index = hwdata[7:0];

  assign lanes_invalid = (command_lanes == 2'b00)
                       | ((LANES == 1) & command_lanes[1])
                       | (!hwdata[31] & (command_lanes == 2'b11));

  always_comb begin
    unique case (command_table)
      3'd0, 3'd1, 3'd2, 3'd3: index_invalid = 1'b0;
      3'd4: index_invalid = (command_index[7:4] != 4'd0);
      3'd5: index_invalid = (command_index[7:3] != 5'd0);
      3'd6: index_invalid = (command_index != 8'd0);
      3'd7: index_invalid = 1'b1;
    endcase
  end

  // Data register loads do not depend on the write data, which arrives late
  assign address_accept  = write_wait & write_address_ok & !busy & hresetn;
  assign command_refused = command_word & (core_reset_seen | lanes_invalid | index_invalid);
  assign command_accept  = address_accept & command_word & !command_refused;
  assign write_refused   = !write_address_ok | busy | command_refused;

  // Data and command registers
  always_ff @(posedge hclk) begin
    for (int index = 0; index < 4; index++) begin
      if (address_accept & (write_word == 3'(index))) begin
        data[32*index +: 32] <= hwdata;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (command_accept) begin
      command <= hwdata;
    end
  end

  // ==========================================================================
  // Response and request
  // ==========================================================================

  logic command_start;

  // Response state: {hreadyout, hresp} is 10 idle or OKAY, 00 write wait,
  // 01 first ERROR cycle and 11 second ERROR cycle
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else if (write_wait) begin
      hreadyout <= !write_refused;
      hresp     <= write_refused;
    end else if (error_first) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b1;
    end else begin
      hreadyout <= !(transfer_start & hwrite) & !read_refused;
      hresp     <= read_refused;
    end
  end

  // The request rises one cycle after the command register loads, so the
  // held registers have settled before the core can sample them
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      command_start <= 1'b0;
      request       <= 1'b0;
    end else begin
      command_start <= command_accept;
      request       <= command_start | (request & !acknowledge_seen);
    end
  end

  assign busy = command_start | request | acknowledge_seen | active_seen;

endmodule
