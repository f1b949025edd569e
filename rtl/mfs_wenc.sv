// ============================================================================
// mfs_wenc.sv : SEC-DED encode of one write beat
// ============================================================================

module mfs_wenc
  import mfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_logic,
  input  logic                    test_mode,

  // beat in
  input  logic                    beat_valid,
  input  logic [BEAT_BITS-1:0]    beat_in,
  input  logic                    poison,

  // codewords out, one cycle later
  output logic [CODE_BITS-1:0]    code_out
);

  localparam int WORDS = BEAT_BITS / 64;

  logic                 gated_clk;
  logic [CODE_BITS-1:0] code_next;

  // ==========================================================================
  // Check bits of each codeword
  // ==========================================================================

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic [63:0] data;
    logic [7:0]  check;
    logic [7:0]  poison_mask;

    assign data        = beat_in[64*word +: 64];
    assign poison_mask = {6'b0, poison, poison};

    for (genvar row = 0; row < 8; row++) begin : g_check
      assign check[row] = ^(data & HSIAO_ROWS[row]);
    end

    assign code_next[72*word +: 72] = {check ^ poison_mask, data};
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  mfs_clock_gate u_gate (
    .clk       (clk),
    .enable    (beat_valid | rst_logic),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    code_out <= code_next;
  end

endmodule
