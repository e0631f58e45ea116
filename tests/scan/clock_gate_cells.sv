// ============================================================================
// clock_gate_cells.sv : simulation models of the kit's clock gates
// ============================================================================

// The Liberty views describe these cells by a state table, which the cell
// model writer leaves out. Each is a latch open while CLK is low, holding
// ENA or SE, and an AND gate on its output.
`define CLOCK_GATE_CELL(NAME) \
module NAME ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enabled; \
  always_latch \
    if (!CLK) \
      enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_SL)
