// ============================================================================
// portrush_bind.sv : assertions bound into the command copy and clock gates
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Command copy registers
// ============================================================================

// The copies take the AHB command and data registers across the clock
// domains with no synchroniser of their own. They may change only in the
// cycle after the synchronised request rises (start), while the AHB side
// holds the registers still.
module command_copy_check (
  input logic         clk,
  input logic         start,
  input logic         token_write,
  input logic [2:0]   token_table,
  input logic [1:0]   token_way,
  input logic [7:0]   token_index,
  input logic [127:0] token_data
);

  logic [140:0] copy;
  logic [140:0] copy_before;
  logic         start_before;
  bit           sampled = 1'b0;

  assign copy = {token_write, token_table, token_way, token_index, token_data};

  // Values read here are those before the edge
  always @(posedge clk) begin
    if (sampled) begin
      assert (copy === copy_before || start_before === 1'b1)
        else $error("%m: command copy changed from %h to %h with no start", copy_before, copy);
    end
    copy_before  <= copy;
    start_before <= start;
    sampled      <= 1'b1;
  end

endmodule

// ============================================================================
// Gated clocks
// ============================================================================

// Every register behind a clock gate loads on a rising edge of the gate's
// clock, so the gated clock may rise only while that clock is high.
module gated_clock_check (
  input logic clk,
  input logic gated_clk
);

  bit clock_seen = 1'b0;

  always @(posedge clk) begin
    clock_seen <= 1'b1;
  end

  always @(posedge gated_clk) begin
    if (clock_seen) begin
      assert (clk === 1'b1)
        else $error("%m: gated clock rose with clk at %b", clk);
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind command_dispatcher command_copy_check u_command_copy_check (
  .clk         (clk),
  .start       (start),
  .token_write (token_write),
  .token_table (token_table),
  .token_way   (token_way),
  .token_index (token_index),
  .token_data  (token_data)
);

bind clock_gate gated_clock_check u_gated_clock_check (
  .clk       (clk),
  .gated_clk (gated_clk)
);
