// ============================================================================
// sf_icg_x4_cell_model.sv  Simulation model of the x4 ASAP7 clock gate
// ============================================================================

module ICGx4_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
