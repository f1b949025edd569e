// ============================================================================
// mfs_pace.sv : clk_ref prescaler and pacing tick toggle
// ============================================================================

module mfs_pace (
  input  logic clk_ref,
  input  logic rst_ref_sync_n,
  output logic tick_toggle
);

  logic prescale;

  // Divide by two, toggle once a tick
  always_ff @(posedge clk_ref) begin
    if (!rst_ref_sync_n) begin
      prescale    <= 1'b0;
      tick_toggle <= 1'b0;
    end else begin
      prescale    <= !prescale;
      tick_toggle <= tick_toggle ^ prescale;
    end
  end

endmodule
