// ============================================================================
// scan_shift_tb.sv : scan shift bench of the mfs netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain table of the netlist under test, written into the build folder
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 5.0;

  // ==========================================================================
  // Clocks and mode
  // ==========================================================================

  // Both clock ports take one 200 MHz clock, so the clk_ref chain shifts at the
  // clk_mc rate here. The resets stay asserted, because the scan flops have no
  // reset and test_mode holds every clock gate open.
  logic clock = 1'b0;

  always #(PERIOD_NS / 2.0) clock = ~clock;

  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  mfs dut (
    .clk_mc         (clock),
    .clk_ref        (clock),
    .rst_mc_n       (1'b0),
    .rst_ref_n      (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .up_req_valid   ('0),
    .up_req_ready   (),
    .up_req_op      ('0),
    .up_req_addr    ('0),
    .up_req_id      ('0),
    .up_req_data    ('0),
    .up_wdat_valid  ('0),
    .up_wdat_ready  (),
    .up_wdat_last   ('0),
    .up_wdat_data   ('0),
    .up_rsp_valid   (),
    .up_rsp_ready   ('0),
    .up_rsp_last    (),
    .up_rsp_data    (),
    .up_rsp_id      (),
    .up_rsp_status  (),
    .up_irq         (),
    .pri_cmd_valid  (),
    .pri_cmd_ready  ('0),
    .pri_cmd_write  (),
    .pri_cmd_addr   (),
    .pri_cmd_tag    (),
    .pri_wdat_valid (),
    .pri_wdat_ready ('0),
    .pri_wdat_last  (),
    .pri_wdat_data  (),
    .pri_ret_valid  ('0),
    .pri_ret_ready  (),
    .pri_ret_last   ('0),
    .pri_ret_data   ('0),
    .pri_ret_tag    ('0),
    .mir_cmd_valid  (),
    .mir_cmd_ready  ('0),
    .mir_cmd_write  (),
    .mir_cmd_addr   (),
    .mir_cmd_tag    (),
    .mir_wdat_valid (),
    .mir_wdat_ready ('0),
    .mir_wdat_last  (),
    .mir_wdat_data  (),
    .mir_ret_valid  ('0),
    .mir_ret_ready  (),
    .mir_ret_last   ('0),
    .mir_ret_data   ('0),
    .mir_ret_tag    ('0)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // New bits go in at the falling edge. Input and output are sampled together
  // 0.5 ns before the rising edge, where the output of a chain of L flops is
  // the input of L samples before, inverted as the chain inverts.
  logic [SCAN_CHAINS-1:0] history [SCAN_CYCLES];
  int                     compared   [SCAN_CHAINS];
  int                     mismatches [SCAN_CHAINS];
  int                     unknowns   [SCAN_CHAINS];
  int                     first_miss [SCAN_CHAINS];

  int unsigned seed = 1;
  int          failed_chains;
  logic        expected;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_in = '0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_miss[chain] = -1;
    end

    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      history[cycle] = scan_in;
      #(PERIOD_NS / 2.0 - 0.5);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = history[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
          end
        end
      end
    end

    // Report
    failed_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("SCAN chain %0d %s length %0d inverts %0d: pass, %0d bits compared",
                 chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain]);
      end else begin
        failed_chains++;
        $display("SCAN chain %0d %s length %0d inverts %0d: FAIL, %0d of %0d bits wrong, %0d unknown, first at cycle %0d",
                 chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], mismatches[chain],
                 compared[chain], unknowns[chain], first_miss[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS %0d chains, %0d cycles, seed %0d", SCAN_CHAINS, SCAN_CYCLES, seed);
    end else begin
      $error("SCAN FAIL %0d of %0d chains, %0d cycles, seed %0d", failed_chains, SCAN_CHAINS, SCAN_CYCLES, seed);
    end
    $finish;
  end

endmodule
