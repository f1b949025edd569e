// ============================================================================
// mfs_clock_gate.sv : clock gate wrapper of the kit cell
// ============================================================================

module mfs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
