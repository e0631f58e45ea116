// ============================================================================
// way_select.sv : four-way key compare and priority select
// ============================================================================

module way_select #(
  parameter int WIDTH     = 64,
  parameter int KEY_WIDTH = 24,
  parameter int KEY_LSB   = 39
) (
  input  logic [WIDTH-1:0]     entry0,
  input  logic [WIDTH-1:0]     entry1,
  input  logic [WIDTH-1:0]     entry2,
  input  logic [WIDTH-1:0]     entry3,
  input  logic [KEY_WIDTH-1:0] key,
  output logic                 hit,
  output logic [1:0]           way,
  output logic [WIDTH-1:0]     entry
);

  logic [3:0] match;
  logic [3:0] select;

  // Valid and key compare
  assign match[0] = entry0[WIDTH-1] & (entry0[KEY_LSB +: KEY_WIDTH] == key);
  assign match[1] = entry1[WIDTH-1] & (entry1[KEY_LSB +: KEY_WIDTH] == key);
  assign match[2] = entry2[WIDTH-1] & (entry2[KEY_LSB +: KEY_WIDTH] == key);
  assign match[3] = entry3[WIDTH-1] & (entry3[KEY_LSB +: KEY_WIDTH] == key);

  // Lowest way wins
  assign select[0] = match[0];
  assign select[1] = match[1] & ~match[0];
  assign select[2] = match[2] & ~match[1] & ~match[0];
  assign select[3] = match[3] & ~match[2] & ~match[1] & ~match[0];

  assign hit    = |match;
  assign way[0] = select[1] | select[3];
  assign way[1] = select[2] | select[3];

  // One-hot AND-OR select, zero on a miss
  assign entry = ({WIDTH{select[0]}} & entry0)
               | ({WIDTH{select[1]}} & entry1)
               | ({WIDTH{select[2]}} & entry2)
               | ({WIDTH{select[3]}} & entry3);

endmodule
