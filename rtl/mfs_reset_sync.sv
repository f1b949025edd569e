// ============================================================================
// mfs_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module mfs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_first_n;

  // These two stages are the only asynchronously reset flip-flops
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_first_n <= 1'b0;
      rst_out_n     <= 1'b0;
    end else begin
      stage_first_n <= 1'b1;
      rst_out_n     <= stage_first_n;
    end
  end

endmodule
