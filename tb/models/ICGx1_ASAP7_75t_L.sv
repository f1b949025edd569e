// ============================================================================
// ICGx1_ASAP7_75t_L.sv : clock gate cell model for project simulations
// ============================================================================

// The kit ships no Verilog of this cell. Sign-off supplies its own model, so
// this one serves only the four-state run and the scan shift simulation.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
