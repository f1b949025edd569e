// ============================================================================
// port_trace.sv : port values of mfs at every clk_mc edge
// ============================================================================

// One line a rising edge of clk_mc, prefixed "PORTS", with the values that
// the edge samples: every output and every valid or ready input, in hex,
// unknown bits printed as they stand. The bench drives its inputs by
// nonblocking assignments, so at the edge every value is still the one
// before it.
module port_trace
  import mfs_pkg::*;
(
  input logic                   clk_mc,
  input logic [SCAN_CHAINS-1:0] scan_out,

  // upstream
  input logic                   up_req_valid,
  input logic                   up_req_ready,
  input logic                   up_wdat_valid,
  input logic                   up_wdat_ready,
  input logic                   up_rsp_valid,
  input logic                   up_rsp_ready,
  input logic                   up_rsp_last,
  input logic [BEAT_BITS-1:0]   up_rsp_data,
  input logic [ID_BITS-1:0]     up_rsp_id,
  input logic [1:0]             up_rsp_status,
  input logic                   up_irq,

  // primary channel
  input logic                   pri_cmd_valid,
  input logic                   pri_cmd_ready,
  input logic                   pri_cmd_write,
  input logic [LINE_BITS-1:0]   pri_cmd_addr,
  input logic [TAG_BITS-1:0]    pri_cmd_tag,
  input logic                   pri_wdat_valid,
  input logic                   pri_wdat_ready,
  input logic                   pri_wdat_last,
  input logic [CODE_BITS-1:0]   pri_wdat_data,
  input logic                   pri_ret_valid,
  input logic                   pri_ret_ready,

  // mirror channel
  input logic                   mir_cmd_valid,
  input logic                   mir_cmd_ready,
  input logic                   mir_cmd_write,
  input logic [LINE_BITS-1:0]   mir_cmd_addr,
  input logic [TAG_BITS-1:0]    mir_cmd_tag,
  input logic                   mir_wdat_valid,
  input logic                   mir_wdat_ready,
  input logic                   mir_wdat_last,
  input logic [CODE_BITS-1:0]   mir_wdat_data,
  input logic                   mir_ret_valid,
  input logic                   mir_ret_ready
);

  longint edge_count;

  // Field names, in the order of each line
  initial begin
    edge_count = 0;
    $display({"PORT_FIELDS edge scan scan_out",
              " up up_req_valid:ready up_wdat_valid:ready up_rsp_valid:ready up_rsp_last",
              " up_rsp_data up_rsp_id up_rsp_status up_irq",
              " pri pri_cmd_valid:ready pri_cmd_write pri_cmd_addr pri_cmd_tag",
              " pri_wdat_valid:ready pri_wdat_last pri_wdat_data pri_ret_valid:ready",
              " mir mir_cmd_valid:ready mir_cmd_write mir_cmd_addr mir_cmd_tag",
              " mir_wdat_valid:ready mir_wdat_last mir_wdat_data mir_ret_valid:ready"});
  end

  // Values at the edge
  always @(posedge clk_mc) begin
    edge_count++;
    $display("PORTS %0d scan %h up %b%b %b%b %b%b %b %h %h %h %b pri %b%b %b %h %h %b%b %b %h %b%b mir %b%b %b %h %h %b%b %b %h %b%b",
             edge_count, scan_out,
             up_req_valid, up_req_ready, up_wdat_valid, up_wdat_ready,
             up_rsp_valid, up_rsp_ready, up_rsp_last, up_rsp_data, up_rsp_id, up_rsp_status, up_irq,
             pri_cmd_valid, pri_cmd_ready, pri_cmd_write, pri_cmd_addr, pri_cmd_tag,
             pri_wdat_valid, pri_wdat_ready, pri_wdat_last, pri_wdat_data,
             pri_ret_valid, pri_ret_ready,
             mir_cmd_valid, mir_cmd_ready, mir_cmd_write, mir_cmd_addr, mir_cmd_tag,
             mir_wdat_valid, mir_wdat_ready, mir_wdat_last, mir_wdat_data,
             mir_ret_valid, mir_ret_ready);
  end

endmodule

bind mfs port_trace u_port_trace (
  .clk_mc         (clk_mc),
  .scan_out       (scan_out),
  .up_req_valid   (up_req_valid),
  .up_req_ready   (up_req_ready),
  .up_wdat_valid  (up_wdat_valid),
  .up_wdat_ready  (up_wdat_ready),
  .up_rsp_valid   (up_rsp_valid),
  .up_rsp_ready   (up_rsp_ready),
  .up_rsp_last    (up_rsp_last),
  .up_rsp_data    (up_rsp_data),
  .up_rsp_id      (up_rsp_id),
  .up_rsp_status  (up_rsp_status),
  .up_irq         (up_irq),
  .pri_cmd_valid  (pri_cmd_valid),
  .pri_cmd_ready  (pri_cmd_ready),
  .pri_cmd_write  (pri_cmd_write),
  .pri_cmd_addr   (pri_cmd_addr),
  .pri_cmd_tag    (pri_cmd_tag),
  .pri_wdat_valid (pri_wdat_valid),
  .pri_wdat_ready (pri_wdat_ready),
  .pri_wdat_last  (pri_wdat_last),
  .pri_wdat_data  (pri_wdat_data),
  .pri_ret_valid  (pri_ret_valid),
  .pri_ret_ready  (pri_ret_ready),
  .mir_cmd_valid  (mir_cmd_valid),
  .mir_cmd_ready  (mir_cmd_ready),
  .mir_cmd_write  (mir_cmd_write),
  .mir_cmd_addr   (mir_cmd_addr),
  .mir_cmd_tag    (mir_cmd_tag),
  .mir_wdat_valid (mir_wdat_valid),
  .mir_wdat_ready (mir_wdat_ready),
  .mir_wdat_last  (mir_wdat_last),
  .mir_wdat_data  (mir_wdat_data),
  .mir_ret_valid  (mir_ret_valid),
  .mir_ret_ready  (mir_ret_ready)
);
