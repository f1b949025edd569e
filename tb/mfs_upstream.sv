// ============================================================================
// mfs_upstream.sv : upstream request driver and response checker
// ============================================================================

module mfs_upstream (
  input  logic         clk,
  input  logic         rst_n,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [2:0]   req_op,
  output logic [30:0]  req_addr,
  output logic [7:0]   req_id,
  output logic [63:0]  req_data,

  output logic         wdat_valid,
  input  logic         wdat_ready,
  output logic         wdat_last,
  output logic [255:0] wdat_data,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic         rsp_last,
  input  logic [255:0] rsp_data,
  input  logic [7:0]   rsp_id,
  input  logic [1:0]   rsp_status
);

  import mfs_model::*;

  // ==========================================================================
  // State
  // ==========================================================================

  request_t     presented;
  bit           have_beat0;
  logic [7:0]   beat0_id;
  logic [1:0]   beat0_status;
  logic [255:0] beat0_data;

  logic         last_rsp_valid;
  logic         last_rsp_ready;
  logic [266:0] last_rsp_payload;

  initial begin
    req_valid      = 1'b0;
    req_op         = '0;
    req_addr       = '0;
    req_id         = '0;
    req_data       = '0;
    wdat_valid     = 1'b0;
    wdat_last      = 1'b0;
    wdat_data      = '0;
    rsp_ready      = 1'b0;
    have_beat0     = 1'b0;
    last_rsp_valid = 1'b0;
    last_rsp_ready = 1'b0;
  end

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // ==========================================================================
  // Response assembly
  // ==========================================================================

  function automatic void take_response_beat();
    if (have_beat0) begin
      if (rsp_id != beat0_id || rsp_status != beat0_status || !rsp_last) begin
        fail($sformatf("response id %0d: second beat has id %0d status %0d last %b",
                       beat0_id, rsp_id, rsp_status, rsp_last));
      end
      have_beat0 = 1'b0;
      response(int'(beat0_id), int'(beat0_status), {rsp_data, beat0_data}, 2);
    end else if (rsp_last) begin
      response(int'(rsp_id), int'(rsp_status), {256'h0, rsp_data}, 1);
    end else begin
      have_beat0   = 1'b1;
      beat0_id     = rsp_id;
      beat0_status = rsp_status;
      beat0_data   = rsp_data;
    end
  endfunction

  function automatic void check_response_rules();
    if (last_rsp_valid && !last_rsp_ready) begin
      if (!rsp_valid) begin
        fail("up_rsp_valid dropped before the beat was taken");
      end else if ({rsp_last, rsp_data, rsp_id, rsp_status} != last_rsp_payload) begin
        fail("up_rsp payload changed before the beat was taken");
      end
    end
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid      <= 1'b0;
      wdat_valid     <= 1'b0;
      rsp_ready      <= 1'b0;
      have_beat0     = 1'b0;
      last_rsp_valid <= 1'b0;
    end else begin
      check_response_rules();

      // Requests and write beats taken at this edge
      if (req_valid && req_ready) begin
        accept(presented);
        void'(request_queue.pop_front());
      end
      if (wdat_valid && wdat_ready) begin
        void'(beat_queue.pop_front());
      end
      if (rsp_valid && rsp_ready) begin
        take_response_beat();
      end

      // A valid stays high with its payload until taken
      // A request with a gap waits that many idle cycles at the head
      if (req_valid && !req_ready) begin
        req_valid <= 1'b1;
      end else if (request_queue.size() > 0 && request_queue[0].gap > 0) begin
        request_queue[0].gap--;
        req_valid <= 1'b0;
      end else if (request_queue.size() > 0 && chance(up_valid_pct)) begin
        presented = request_queue[0];
        req_valid <= 1'b1;
        req_op    <= presented.op;
        req_addr  <= presented.addr;
        req_id    <= presented.id;
        req_data  <= presented.data;
      end else begin
        req_valid <= 1'b0;
      end

      if (wdat_valid && !wdat_ready) begin
        wdat_valid <= 1'b1;
      end else if (beat_queue.size() > 0 && chance(up_wdat_pct)) begin
        wdat_valid <= 1'b1;
        wdat_last  <= beat_queue[0].last;
        wdat_data  <= beat_queue[0].data;
      end else begin
        wdat_valid <= 1'b0;
      end

      rsp_ready        <= chance(up_rsp_pct);
      last_rsp_valid   <= rsp_valid;
      last_rsp_ready   <= rsp_ready;
      last_rsp_payload <= {rsp_last, rsp_data, rsp_id, rsp_status};
    end
  end

endmodule
