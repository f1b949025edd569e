// ============================================================================
// mfs_tb.sv : self-checking top-level testbench of mfs
// ============================================================================

`timescale 1ns / 1ps

module mfs_tb;

  import mfs_ecc::*;
  import mfs_model::*;
  import mfs_sequence::*;

  localparam int CHAINS = mfs_pkg::SCAN_CHAINS;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  ref_phase_ns = 1.3;
  logic clk_mc       = 1'b0;
  logic clk_ref      = 1'b0;
  logic rst_mc_n;
  logic rst_ref_n;

  assign rst_mc_n  = reset_mc_level;
  assign rst_ref_n = reset_ref_level;

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0);
      clk_mc = ~clk_mc;
    end
  end

  initial begin
    #0.001;
    #(ref_phase_ns);
    forever begin
      #(ref_period_ns / 2.0);
      clk_ref = ~clk_ref;
    end
  end

  // Edges counted at the falling edge, so every rising-edge process sees one value
  always @(negedge clk_mc) begin
    cycle++;
  end

  // ==========================================================================
  // Design and port models
  // ==========================================================================

  logic               up_req_valid;
  logic               up_req_ready;
  logic [2:0]         up_req_op;
  logic [30:0]        up_req_addr;
  logic [7:0]         up_req_id;
  logic [63:0]        up_req_data;
  logic               up_wdat_valid;
  logic               up_wdat_ready;
  logic               up_wdat_last;
  logic [255:0]       up_wdat_data;
  logic               up_rsp_valid;
  logic               up_rsp_ready;
  logic               up_rsp_last;
  logic [255:0]       up_rsp_data;
  logic [7:0]         up_rsp_id;
  logic [1:0]         up_rsp_status;
  logic               up_irq;

  logic               pri_cmd_valid;
  logic               pri_cmd_ready;
  logic               pri_cmd_write;
  logic [29:0]        pri_cmd_addr;
  logic [6:0]         pri_cmd_tag;
  logic               pri_wdat_valid;
  logic               pri_wdat_ready;
  logic               pri_wdat_last;
  logic [287:0]       pri_wdat_data;
  logic               pri_ret_valid;
  logic               pri_ret_ready;
  logic               pri_ret_last;
  logic [287:0]       pri_ret_data;
  logic [6:0]         pri_ret_tag;

  logic               mir_cmd_valid;
  logic               mir_cmd_ready;
  logic               mir_cmd_write;
  logic [29:0]        mir_cmd_addr;
  logic [6:0]         mir_cmd_tag;
  logic               mir_wdat_valid;
  logic               mir_wdat_ready;
  logic               mir_wdat_last;
  logic [287:0]       mir_wdat_data;
  logic               mir_ret_valid;
  logic               mir_ret_ready;
  logic               mir_ret_last;
  logic [287:0]       mir_ret_data;
  logic [6:0]         mir_ret_tag;

  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  mfs dut (
    .clk_mc         (clk_mc),
    .clk_ref        (clk_ref),
    .rst_mc_n       (rst_mc_n),
    .rst_ref_n      (rst_ref_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .up_req_valid   (up_req_valid),
    .up_req_ready   (up_req_ready),
    .up_req_op      (up_req_op),
    .up_req_addr    (up_req_addr),
    .up_req_id      (up_req_id),
    .up_req_data    (up_req_data),
    .up_wdat_valid  (up_wdat_valid),
    .up_wdat_ready  (up_wdat_ready),
    .up_wdat_last   (up_wdat_last),
    .up_wdat_data   (up_wdat_data),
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
    .pri_ret_last   (pri_ret_last),
    .pri_ret_data   (pri_ret_data),
    .pri_ret_tag    (pri_ret_tag),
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
    .mir_ret_ready  (mir_ret_ready),
    .mir_ret_last   (mir_ret_last),
    .mir_ret_data   (mir_ret_data),
    .mir_ret_tag    (mir_ret_tag)
  );

  mfs_upstream u_up (
    .clk        (clk_mc),
    .rst_n      (rst_mc_n),
    .req_valid  (up_req_valid),
    .req_ready  (up_req_ready),
    .req_op     (up_req_op),
    .req_addr   (up_req_addr),
    .req_id     (up_req_id),
    .req_data   (up_req_data),
    .wdat_valid (up_wdat_valid),
    .wdat_ready (up_wdat_ready),
    .wdat_last  (up_wdat_last),
    .wdat_data  (up_wdat_data),
    .rsp_valid  (up_rsp_valid),
    .rsp_ready  (up_rsp_ready),
    .rsp_last   (up_rsp_last),
    .rsp_data   (up_rsp_data),
    .rsp_id     (up_rsp_id),
    .rsp_status (up_rsp_status)
  );

  mfs_channel #(.CHANNEL(0)) u_pri (
    .clk        (clk_mc),
    .rst_n      (rst_mc_n),
    .cmd_valid  (pri_cmd_valid),
    .cmd_ready  (pri_cmd_ready),
    .cmd_write  (pri_cmd_write),
    .cmd_addr   (pri_cmd_addr),
    .cmd_tag    (pri_cmd_tag),
    .wdat_valid (pri_wdat_valid),
    .wdat_ready (pri_wdat_ready),
    .wdat_last  (pri_wdat_last),
    .wdat_data  (pri_wdat_data),
    .ret_valid  (pri_ret_valid),
    .ret_ready  (pri_ret_ready),
    .ret_last   (pri_ret_last),
    .ret_data   (pri_ret_data),
    .ret_tag    (pri_ret_tag)
  );

  mfs_channel #(.CHANNEL(1)) u_mir (
    .clk        (clk_mc),
    .rst_n      (rst_mc_n),
    .cmd_valid  (mir_cmd_valid),
    .cmd_ready  (mir_cmd_ready),
    .cmd_write  (mir_cmd_write),
    .cmd_addr   (mir_cmd_addr),
    .cmd_tag    (mir_cmd_tag),
    .wdat_valid (mir_wdat_valid),
    .wdat_ready (mir_wdat_ready),
    .wdat_last  (mir_wdat_last),
    .wdat_data  (mir_wdat_data),
    .ret_valid  (mir_ret_valid),
    .ret_ready  (mir_ret_ready),
    .ret_last   (mir_ret_last),
    .ret_data   (mir_ret_data),
    .ret_tag    (mir_ret_tag)
  );

  // ==========================================================================
  // Edges and levels for the cases
  // ==========================================================================

  // Levels sampled ahead of each edge, for the cases
  always @(posedge clk_mc) begin
    port_req_ready = (up_req_ready === 1'b1);
    port_irq       = up_irq;
    port_active    = (pri_cmd_valid === 1'b1) || (mir_cmd_valid === 1'b1) ||
                     (pri_wdat_valid === 1'b1) || (mir_wdat_valid === 1'b1) ||
                     (up_rsp_valid === 1'b1);
    -> clock_edge;
  end

  always @(posedge clk_ref) begin
    -> ref_edge;
  end

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  int  reset_edges   = 0;
  int  release_edges = 0;
  bit  ever_reset    = 1'b0;
  bit  ready_after   = 1'b0;

  initial begin
    reset();
  end

  always @(negedge rst_mc_n) begin
    reset();
  end

  always @(posedge rst_mc_n) begin
    in_reset = 1'b0;
  end

  // A ready output is low from the second edge after the fall, a valid
  // output from the third, so neither is high at the third and fourth.
  always @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      ever_reset    = 1'b1;
      reset_edges++;
      release_edges = 0;
      ready_after   = 1'b0;
      if (reset_edges >= 3 &&
          (up_req_ready === 1'b1 || up_wdat_ready === 1'b1 ||
           pri_ret_ready === 1'b1 || mir_ret_ready === 1'b1)) begin
        fail($sformatf("a ready output is high at edge %0d of the reset", reset_edges));
      end
      if (reset_edges >= 4 &&
          (up_rsp_valid === 1'b1 || pri_cmd_valid === 1'b1 || pri_wdat_valid === 1'b1 ||
           mir_cmd_valid === 1'b1 || mir_wdat_valid === 1'b1)) begin
        fail($sformatf("a valid output is high at edge %0d of the reset", reset_edges));
      end
    end else if (ever_reset) begin
      reset_edges = 0;
      release_edges++;
      if (up_req_ready === 1'b1) begin
        if (release_edges <= 256 && !ready_after) begin
          fail($sformatf("up_req_ready high %0d edges after the release, during the map clear",
                         release_edges));
        end
        ready_after = 1'b1;
      end
      if (release_edges == 300 && !ready_after) begin
        fail("up_req_ready still low 300 edges after the release");
      end
    end
  end

  // Four-state check: no control output is unknown once reset has acted
  always @(posedge clk_mc) begin
    if (ever_reset && (rst_mc_n || reset_edges >= 4)) begin
      if ($isunknown({up_req_ready, up_wdat_ready, up_rsp_valid, up_irq,
                      pri_cmd_valid, pri_wdat_valid, pri_ret_ready,
                      mir_cmd_valid, mir_wdat_valid, mir_ret_ready})) begin
        fail("a control output is unknown after reset");
      end
      if (up_rsp_valid === 1'b1 && $isunknown({up_rsp_last, up_rsp_id, up_rsp_status})) begin
        fail("up_rsp control fields unknown while valid");
      end
      if (pri_cmd_valid === 1'b1 && $isunknown({pri_cmd_write, pri_cmd_addr, pri_cmd_tag})) begin
        fail("pri_cmd fields unknown while valid");
      end
      if (mir_cmd_valid === 1'b1 && $isunknown({mir_cmd_write, mir_cmd_addr, mir_cmd_tag})) begin
        fail("mir_cmd fields unknown while valid");
      end
      if (pri_wdat_valid === 1'b1 && $isunknown({pri_wdat_last, pri_wdat_data})) begin
        fail("pri_wdat unknown while valid");
      end
      if (mir_wdat_valid === 1'b1 && $isunknown({mir_wdat_last, mir_wdat_data})) begin
        fail("mir_wdat unknown while valid");
      end
    end
  end

  // Every output changes only in the time step of a rising clk_mc edge.
  // scan_out is left out, because in the stitched netlist a chain that
  // holds the clk_ref registers drives it on clk_ref edges.
  realtime rise_time = 0.0;

  always @(posedge clk_mc) begin
    rise_time = $realtime;
  end

  always @(up_req_ready or up_wdat_ready or up_rsp_valid or up_rsp_last or up_rsp_data or
           up_rsp_id or up_rsp_status or up_irq or
           pri_cmd_valid or pri_cmd_write or pri_cmd_addr or pri_cmd_tag or pri_wdat_valid or
           pri_wdat_last or pri_wdat_data or pri_ret_ready or
           mir_cmd_valid or mir_cmd_write or mir_cmd_addr or mir_cmd_tag or mir_wdat_valid or
           mir_wdat_last or mir_wdat_data or mir_ret_ready) begin
    if (ever_reset && $realtime != rise_time) begin
      fail($sformatf("an output changed %0.3f ns after the rising edge of clk_mc",
                     $realtime - rise_time));
    end
  end

  // Port levels every 50 cycles when tracing everything
  always @(posedge clk_mc) begin
    if (trace_all && cycle % 50 == 0) begin
      $display("cycle %0d ports: req %b/%b wdat %b/%b rsp %b/%b pri cmd %b/%b wdat %b/%b ret %b/%b mir cmd %b/%b wdat %b/%b ret %b/%b",
               cycle, up_req_valid, up_req_ready, up_wdat_valid, up_wdat_ready, up_rsp_valid,
               up_rsp_ready, pri_cmd_valid, pri_cmd_ready, pri_wdat_valid, pri_wdat_ready,
               pri_ret_valid, pri_ret_ready, mir_cmd_valid, mir_cmd_ready, mir_wdat_valid,
               mir_wdat_ready, mir_ret_valid, mir_ret_ready);
    end
  end

  // ==========================================================================
  // Watchdog and verdict
  // ==========================================================================

  longint progress_cycle = 0;

  always @(posedge clk_mc) begin
    if ((up_req_valid && up_req_ready) || (up_rsp_valid && up_rsp_ready) ||
        (up_wdat_valid && up_wdat_ready) || (request_queue.size() == 0 && outstanding == 0)) begin
      progress_cycle = cycle;
    end
    if (rst_mc_n && cycle - progress_cycle > 6000) begin
      fail("watchdog: upstream traffic made no progress for 6000 cycles");
      dump_state();
      $display("ports: up_req_ready %b up_wdat_ready %b up_rsp_valid %b pri cmd %b/%b wdat %b/%b mir cmd %b/%b wdat %b/%b",
               up_req_ready, up_wdat_ready, up_rsp_valid, pri_cmd_valid, pri_cmd_ready,
               pri_wdat_valid, pri_wdat_ready, mir_cmd_valid, mir_cmd_ready, mir_wdat_valid,
               mir_wdat_ready);
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (errors > max_errors) begin
      note("too many errors, run stopped");
      finish_run();
    end
  end


  // ==========================================================================
  // Observers
  // ==========================================================================

  // Read issue: every demand read from its acceptance to its command valid
  bit last_cmd_valid [2] = '{1'b0, 1'b0};
  bit last_cmd_taken [2] = '{1'b0, 1'b0};
  bit answer_started     = 1'b0;

  function automatic void command_seen(int channel, logic valid, logic ready, logic write,
                                       logic [29:0] addr, logic [6:0] tag);
    command_event_t item;
    if (valid === 1'b1 && (!last_cmd_valid[channel] || last_cmd_taken[channel])) begin
      issue_command(channel, write, addr, tag);
      if (port_log_on) begin
        item.at      = cycle;
        item.channel = channel;
        item.write   = write;
        item.line    = addr;
        item.tag     = int'(tag);
        command_log.push_back(item);
      end
    end
    last_cmd_valid[channel] = (valid === 1'b1);
    last_cmd_taken[channel] = (valid === 1'b1) && (ready === 1'b1);
  endfunction

  always @(posedge clk_mc) begin
    accept_event_t item;
    if (rst_mc_n !== 1'b1) begin
      last_cmd_valid = '{1'b0, 1'b0};
      last_cmd_taken = '{1'b0, 1'b0};
      answer_started = 1'b0;
    end else begin
      issue_offline();

      // First beat of a read's response valid, ahead of the commands of this
      // edge, so that a command judged now sees the end of the hold
      if (up_rsp_valid === 1'b1 && up_rsp_last === 1'b0 && !answer_started) begin
        issue_answer(up_rsp_id);
        if (port_log_on) begin
          answer_log.push_back('{at: cycle, channel: -1, id: int'(up_rsp_id)});
        end
      end
      answer_started = (up_rsp_valid === 1'b1 && up_rsp_last === 1'b0 && up_rsp_ready !== 1'b1);

      command_seen(0, pri_cmd_valid, pri_cmd_ready, pri_cmd_write, pri_cmd_addr, pri_cmd_tag);
      command_seen(1, mir_cmd_valid, mir_cmd_ready, mir_cmd_write, mir_cmd_addr, mir_cmd_tag);
      if (pri_ret_valid === 1'b1 && pri_ret_ready === 1'b1) begin
        issue_return(0, pri_ret_last, pri_ret_data, pri_ret_tag);
        if (port_log_on && pri_ret_last === 1'b1) begin
          return_log.push_back('{at: cycle, channel: 0, id: int'(pri_ret_tag)});
        end
      end
      if (mir_ret_valid === 1'b1 && mir_ret_ready === 1'b1) begin
        issue_return(1, mir_ret_last, mir_ret_data, mir_ret_tag);
        if (port_log_on && mir_ret_last === 1'b1) begin
          return_log.push_back('{at: cycle, channel: 1, id: int'(mir_ret_tag)});
        end
      end
      if (up_rsp_valid === 1'b1 && up_rsp_ready === 1'b1 && up_rsp_last === 1'b1) begin
        issue_response(up_rsp_id);
      end
      issue_response_port(up_rsp_valid === 1'b1, up_rsp_ready === 1'b1);
      if (up_req_valid === 1'b1 && up_req_ready === 1'b1) begin
        issue_request(up_req_op, up_req_addr, up_req_id);
        if (port_log_on) begin
          item.at   = cycle;
          item.op   = up_req_op;
          item.addr = up_req_addr;
          item.id   = int'(up_req_id);
          accept_log.push_back(item);
        end
      end
      if (up_wdat_valid === 1'b1 && up_wdat_ready === 1'b1) begin
        issue_beat(up_wdat_last);
        if (port_log_on) begin
          beat_log.push_back(cycle);
        end
      end
      issue_ports(0, pri_cmd_valid === 1'b1, pri_cmd_ready === 1'b1, pri_wdat_valid === 1'b1,
                  pri_wdat_ready === 1'b1);
      issue_ports(1, mir_cmd_valid === 1'b1, mir_cmd_ready === 1'b1, mir_wdat_valid === 1'b1,
                  mir_wdat_ready === 1'b1);
      if (cycle % 256 == 0) begin
        issue_prune();
      end
    end
  end

  // Throughput: cycle of each line's last write beat and last response beat

  always @(posedge clk_mc) begin
    if (rate_on) begin
      if (up_wdat_valid && up_wdat_ready && up_wdat_last) begin
        write_times.push_back(cycle);
      end
      if (up_rsp_valid && up_rsp_ready && up_rsp_last) begin
        read_times.push_back(cycle);
      end
    end
  end

  // Repair entries: tag 64 + entry, one entry per background read or pair
  bit          entry_busy [2][64];

  function automatic int entries_out();
    int count;
    count = 0;
    for (int entry = 0; entry < 64; entry++) begin
      count += int'(entry_busy[0][entry] || entry_busy[1][entry]);
    end
    return count;
  endfunction

  function automatic void entry_command(int channel, logic valid, logic ready, logic write,
                                        logic [6:0] tag);
    if (valid === 1'b1 && ready === 1'b1 && !write && tag >= 7'd64) begin
      if (int'(tag) - 64 >= entry_limit) begin
        fail($sformatf("background tag %0d beyond the %0d repair entries", tag, entry_limit));
      end
      entry_busy[channel][tag - 7'd64] = 1'b1;
    end
  endfunction

  function automatic void entry_return(int channel, logic valid, logic ready, logic last,
                                       logic [6:0] tag);
    if (valid === 1'b1 && ready === 1'b1 && last && tag >= 7'd64) begin
      entry_busy[channel][tag - 7'd64] = 1'b0;
    end
  endfunction

  always @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      for (int entry = 0; entry < 64; entry++) begin
        entry_busy[0][entry] = 1'b0;
        entry_busy[1][entry] = 1'b0;
      end
    end else begin
      // Reads held by an offline channel never return, and their entries are freed
      for (int channel = 0; channel < 2; channel++) begin
        if (offline(channel)) begin
          for (int entry = 0; entry < 64; entry++) begin
            entry_busy[channel][entry] = 1'b0;
          end
        end
      end
      entry_command(0, pri_cmd_valid, pri_cmd_ready, pri_cmd_write, pri_cmd_tag);
      if (pair_log && pri_cmd_valid === 1'b1 && pri_cmd_ready === 1'b1 && pri_cmd_write === 1'b0 &&
          pri_cmd_tag >= 7'd64) begin
        pair_times.push_back(cycle);
      end
      entry_command(1, mir_cmd_valid, mir_cmd_ready, mir_cmd_write, mir_cmd_tag);
      entry_return(0, pri_ret_valid, pri_ret_ready, pri_ret_last, pri_ret_tag);
      entry_return(1, mir_ret_valid, mir_ret_ready, mir_ret_last, mir_ret_tag);
      if (entries_out() > entry_peak) begin
        entry_peak = entries_out();
      end
      if (entries_out() > entry_limit) begin
        fail($sformatf("%0d background reads in flight, more than the %0d repair entries",
                       entries_out(), entry_limit));
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    trace_on  = $value$plusargs("trace_line=%h", trace_line);
    trace_all = $test$plusargs("trace_all");
    ref_phase_ns = real'($urandom_range(9000, 100)) / 1000.0;
    mfs_cases::run();
  end

endmodule
