// ============================================================================
// mfs_tp_ram.sv : wrapper of one 64x64 two-port register file
// ============================================================================

module mfs_tp_ram (
  input  logic        clk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // Both ports run on the one functional clock
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .rclk      (clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out)
  );

endmodule
