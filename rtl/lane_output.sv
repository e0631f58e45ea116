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

  logic                        push;
  logic                        pop;
  logic                        out_valid;
  logic                        first_valid;
  logic                        second_valid;
  logic                        out_load;
  logic                        skid_push;
  logic                        skid_pop;
  logic                        skid_write;
  logic                        skid_read;
  logic [ENTRY_WIDTH-1:0]      entry_in;
  logic [1:0][ENTRY_WIDTH-1:0] skid_entry;
  logic [ENTRY_WIDTH-1:0]      out_next;
  logic [ENTRY_WIDTH-1:0]      out_entry;
  logic [6:3]                  out_length;
  logic [6:2]                  out_consumed;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // Occupancy fills in order: output register, first skid, second skid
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
  // Skid pointers
  // ==========================================================================

  // A pass goes straight to the output register only when no older pass
  // waits in the skid.
  assign out_load  = pop ? first_valid | push : push & ~out_valid;
  assign skid_pop  = out_load & first_valid;
  assign skid_push = push & ~(out_load & ~first_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Both skid entries load only from S13, whose flops store the complement,
  // so each skid flop takes the S13 flop output with no inverter.
  assign entry_in = {window, meta, length, consumed};

  for (genvar index = 0; index < 2; index++) begin : g_skid
    stage_register #(.WIDTH(ENTRY_WIDTH)) u_skid (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (skid_push & (skid_write == index)),
      .d       (entry_in),
      .q       (skid_entry[index])
    );
  end

  // Selects depend only on occupancy, and dep_ready reaches only the enables
  assign out_next = first_valid ? skid_entry[skid_read] : entry_in;

  // The output register stores the complement, so its flops drive the
  // deparser pins with no gate between. Its select then takes the skid flop
  // outputs directly and needs one inverter a bit, on entry_in.
  stage_register #(.WIDTH(ENTRY_WIDTH), .INVERT(1'b1)) u_out (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (out_load),
    .d       (out_next),
    .q       (out_entry)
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
