// ============================================================================
// crc8_hash.sv : CRC-8 of a key, most significant bit first
// ============================================================================

module crc8_hash #(
  parameter int         WIDTH      = 24,
  parameter logic [7:0] POLYNOMIAL = 8'h07
) (
  input  logic [WIDTH-1:0] data,
  output logic [7:0]       hash
);

  typedef logic [7:0][WIDTH-1:0] matrix_t;

  // The CRC is linear, so each hash bit is the parity of the key bits whose
  // own CRC sets it. One balanced XOR tree per bit keeps synthesis from
  // sharing terms into the long chains that the serial form gives.
  function automatic matrix_t crc_matrix();
    matrix_t    matrix;
    logic [7:0] remainder;
    logic       feedback;
    for (int column = 0; column < WIDTH; column++) begin
      remainder = 8'h00;
      for (int i = WIDTH - 1; i >= 0; i--) begin
        feedback  = remainder[7] ^ (i == column);
        remainder = {remainder[6:0], 1'b0} ^ (POLYNOMIAL & {8{feedback}});
      end
      for (int row = 0; row < 8; row++) begin
        matrix[row][column] = remainder[row];
      end
    end
    return matrix;
  endfunction

  localparam matrix_t MATRIX = crc_matrix();

  for (genvar row = 0; row < 8; row++) begin : g_bit
    assign hash[row] = ^(data & MATRIX[row]);
  end

endmodule
