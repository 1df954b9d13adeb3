// Clock gate models for the shift simulation

// The kit's ICG cells are described by a state table, which Yosys cannot turn into a model, so they are written
// here. The enable is latched while CLK is low, and SE forces it open as in the cell's table.
`define HIZ_SCAN_ICG(name) \
module name ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable; \
  always_latch begin \
    if (!CLK) enable = ENA | SE; \
  end \
  assign GCLK = CLK & enable; \
endmodule

`HIZ_SCAN_ICG(ICGx1_ASAP7_75t_L)
`HIZ_SCAN_ICG(ICGx1_ASAP7_75t_R)
`HIZ_SCAN_ICG(ICGx1_ASAP7_75t_SL)
`HIZ_SCAN_ICG(ICGx2_ASAP7_75t_L)
`HIZ_SCAN_ICG(ICGx2_ASAP7_75t_R)
`HIZ_SCAN_ICG(ICGx2_ASAP7_75t_SL)
`HIZ_SCAN_ICG(ICGx2p67DC_ASAP7_75t_L)
`HIZ_SCAN_ICG(ICGx2p67DC_ASAP7_75t_R)
`HIZ_SCAN_ICG(ICGx2p67DC_ASAP7_75t_SL)
`HIZ_SCAN_ICG(ICGx3_ASAP7_75t_L)
`HIZ_SCAN_ICG(ICGx3_ASAP7_75t_R)
`HIZ_SCAN_ICG(ICGx3_ASAP7_75t_SL)
`HIZ_SCAN_ICG(ICGx4DC_ASAP7_75t_L)
`HIZ_SCAN_ICG(ICGx4DC_ASAP7_75t_R)
`HIZ_SCAN_ICG(ICGx4DC_ASAP7_75t_SL)
`HIZ_SCAN_ICG(ICGx4_ASAP7_75t_L)
`HIZ_SCAN_ICG(ICGx4_ASAP7_75t_R)
`HIZ_SCAN_ICG(ICGx4_ASAP7_75t_SL)
`HIZ_SCAN_ICG(ICGx5_ASAP7_75t_L)
`HIZ_SCAN_ICG(ICGx5_ASAP7_75t_R)
`HIZ_SCAN_ICG(ICGx5_ASAP7_75t_SL)
`HIZ_SCAN_ICG(ICGx5p33DC_ASAP7_75t_L)
`HIZ_SCAN_ICG(ICGx5p33DC_ASAP7_75t_R)
`HIZ_SCAN_ICG(ICGx5p33DC_ASAP7_75t_SL)
`HIZ_SCAN_ICG(ICGx6p67DC_ASAP7_75t_L)
`HIZ_SCAN_ICG(ICGx6p67DC_ASAP7_75t_R)
`HIZ_SCAN_ICG(ICGx6p67DC_ASAP7_75t_SL)
`HIZ_SCAN_ICG(ICGx8DC_ASAP7_75t_L)
`HIZ_SCAN_ICG(ICGx8DC_ASAP7_75t_R)
`HIZ_SCAN_ICG(ICGx8DC_ASAP7_75t_SL)

`undef HIZ_SCAN_ICG
