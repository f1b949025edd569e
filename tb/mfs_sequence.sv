// ============================================================================
// mfs_sequence.sv : test cases and request helpers of the mfs testbench
// ============================================================================

package mfs_sequence;

  import mfs_ecc::*;
  import mfs_model::*;

  // The cases are static methods of one class, so that the simulator
  // compiles each of them once rather than at every call.
  class mfs_cases;

    // ========================================================================
    // Request helpers
    // ========================================================================

    static task automatic tick(int count = 1);
      repeat (count) @(clock_edge);
    endtask

    // Idle cycles left on up_req ahead of the next request queued
    static int request_gap = 0;

    // Requests of the next timed stream sent through window 1
    static bit stream_window [$];

    static function automatic logic [511:0] random_line();
      logic [511:0] data;
      for (int word = 0; word < 16; word++) begin
        data[word*32 +: 32] = $urandom();
      end
      return data;
    endfunction

    static function automatic logic [29:0] line_at(int granule, int offset);
      return {15'(granule), 15'(offset)};
    endfunction

    static task automatic send(logic [2:0] op, logic [30:0] addr, logic [63:0] data,
                               logic [511:0] line, int expect_status, bit waited,
                               output int id);
      request_t request;
      beat_t    beat;
      id = int'($urandom_range(255, 0));
      if (op != OP_WRITE && op != OP_CFG_WRITE) begin
        id = free_id();
        while (id < 0) begin
          tick();
          id = free_id();
        end
        id_busy[id]   = 1'b1;
        id_waited[id] = waited;
        cfg_done[id]  = 1'b0;
        outstanding++;
      end
      request.op            = op;
      request.addr          = addr;
      request.id            = 8'(id);
      request.data          = data;
      request.line          = line;
      request.expect_status = expect_status;
      request.gap           = request_gap;
      request_gap           = 0;
      request_queue.push_back(request);
      if (op == OP_WRITE) begin
        beat.data = line[255:0];
        beat.last = 1'b0;
        beat_queue.push_back(beat);
        beat.data = line[511:256];
        beat.last = 1'b1;
        beat_queue.push_back(beat);
      end
    endtask

    static task automatic write_line(logic [30:0] addr, logic [511:0] data);
      int id;
      send(OP_WRITE, addr, '0, data, -1, 1'b0, id);
    endtask

    // The two beats of a write, queued ahead of its request
    static task automatic write_beats(logic [511:0] data);
      beat_t beat;
      beat.data = data[255:0];
      beat.last = 1'b0;
      beat_queue.push_back(beat);
      beat.data = data[511:256];
      beat.last = 1'b1;
      beat_queue.push_back(beat);
    endtask

    static task automatic write_request(logic [30:0] addr, logic [511:0] data);
      request_t request;
      request.op            = OP_WRITE;
      request.addr          = addr;
      request.id            = 8'($urandom_range(255, 0));
      request.data          = '0;
      request.line          = data;
      request.expect_status = -1;
      request.gap           = request_gap;
      request_gap           = 0;
      request_queue.push_back(request);
    endtask

    static task automatic read_line(logic [30:0] addr, int expect_status = -1);
      int id;
      send(OP_READ, addr, '0, '0, expect_status, 1'b0, id);
    endtask

    static task automatic cfg_write(logic [7:0] number, logic [63:0] value);
      int id;
      send(OP_CFG_WRITE, {23'h0, number}, value, '0, -1, 1'b0, id);
    endtask

    // Blocks until the identifier's response; a reset in between ends the wait
    static task automatic wait_response(int id, output logic [63:0] value, output int status);
      int     generation;
      longint start;
      generation = reset_count;
      start      = cycle;
      value      = '0;
      status     = -1;
      while (!cfg_done[id] && generation == reset_count) begin
        tick();
        if (cycle - start > 5000) begin
          fail($sformatf("no response to identifier %0d", id));
          return;
        end
      end
      if (generation == reset_count) begin
        value  = cfg_result[id];
        status = cfg_status[id];
        id_waited[id] = 1'b0;
        id_busy[id]   = 1'b0;
      end
    endtask

    static task automatic cfg_read(logic [7:0] number, output logic [63:0] value);
      int id;
      int status;
      send(OP_CFG_READ, {23'h0, number}, '0, '0, -1, 1'b1, id);
      wait_response(id, value, status);
    endtask

    static task automatic map_write(int map, int granule, bit value);
      cfg_write(REG_MAP_ADDR, {46'h0, 2'(map), 1'b0, 15'(granule)});
      cfg_write(REG_MAP_DATA, 64'(value));
    endtask

    static task automatic map_read(int map, int granule, output bit value);
      logic [63:0] data;
      cfg_write(REG_MAP_ADDR, {46'h0, 2'(map), 1'b0, 15'(granule)});
      cfg_read(REG_MAP_DATA, data);
      value = data[0];
    endtask

    static task automatic range_write(int index, int base, int limit, bit enable);
      cfg_write(REG_RANGE0 + 8'(index), {31'h0, enable, 16'(limit), 1'b0, 15'(base)});
    endtask

    static task automatic ranges_off();
      for (int index = 0; index < 8; index++) begin
        range_write(index, 0, 0, 1'b0);
      end
    endtask

    static task automatic counter(logic [7:0] number, output longint value);
      logic [63:0] data;
      cfg_read(number, data);
      value = longint'(data[31:0]);
    endtask

    // ========================================================================
    // Waits
    // ========================================================================

    static task automatic wait_upstream(int limit = 20000);
      longint start;
      start = cycle;
      while (request_queue.size() > 0 || beat_queue.size() > 0 || outstanding > 0) begin
        tick();
        if (cycle - start > limit) begin
          fail($sformatf("upstream not idle after %0d cycles (%0d queued, %0d outstanding)",
                         limit, request_queue.size(), outstanding));
          return;
        end
      end
    endtask

    // No request, return or command anywhere for a stretch of cycles
    static task automatic wait_quiet(int limit = 20000);
      longint start;
      int     calm;
      start = cycle;
      calm  = 0;
      wait_upstream(limit);
      while (calm < 48) begin
        tick();
        if (port_active || busy_returns[0] > 0 || busy_returns[1] > 0 ||
            busy_writes[0] > 0 || busy_writes[1] > 0 || request_queue.size() > 0 ||
            outstanding > 0) begin
          calm = 0;
        end else begin
          calm++;
        end
        if (cycle - start > limit) begin
          fail($sformatf("channels not idle after %0d cycles", limit));
          return;
        end
      end
    endtask

    // Until a valid output of the design is high, waiting for its transfer
    static task automatic wait_active(int limit);
      longint start;
      start = cycle;
      while (!port_active) begin
        tick();
        if (cycle - start > limit) begin
          fail("no transfer pending on the ports");
          return;
        end
      end
    endtask

    static task automatic wait_irq(int limit, output bit seen);
      longint start;
      start = cycle;
      seen  = 1'b0;
      while (!seen && cycle - start < limit) begin
        tick();
        seen = (port_irq === 1'b1);
      end
    endtask

    static function automatic int back_reads_of(int channel, logic [29:0] line);
      longint key;
      key = key_of(channel, line);
      if (!back_count.exists(key)) return 0;
      return back_count[key];
    endfunction

    static task automatic wait_back_read(int channel, logic [29:0] line, int count, int limit);
      longint start;
      start = cycle;
      while (back_reads_of(channel, line) < count) begin
        tick();
        if (cycle - start > limit) begin
          fail($sformatf("no background read of line %h on channel %0d", line, channel));
          return;
        end
      end
    endtask

    // ========================================================================
    // Knobs and reset sequences
    // ========================================================================

    static task automatic default_knobs();
      for (int channel = 0; channel < 2; channel++) begin
        cmd_ready_pct[channel]     = 100;
        wdat_ready_pct[channel]    = 100;
        demand_latency[channel]    = '{10, 30};
        back_latency[channel]      = '{10, 30};
        hold_back[channel]         = 1'b0;
        hold_demand[channel]       = 1'b0;
        beat_gap_pct[channel]      = 0;
        beat_gap_fixed[channel]    = 0;
        hold_line_on[channel]      = 1'b0;
        stall_after_on[channel]    = 1'b0;
        stall_held[channel]        = 1'b0;
        single_rate[channel]       = 0;
        double_rate[channel]       = 0;
        triple_rate[channel]       = 0;
      end
      up_valid_pct = 100;
      up_wdat_pct  = 100;
      up_rsp_pct   = 100;
    endtask

    static task automatic random_knobs();
      for (int channel = 0; channel < 2; channel++) begin
        cmd_ready_pct[channel]  = int'($urandom_range(100, 40));
        wdat_ready_pct[channel] = int'($urandom_range(100, 40));
        demand_latency[channel] = '{int'($urandom_range(10, 2)), int'($urandom_range(90, 20))};
        back_latency[channel]   = '{int'($urandom_range(10, 2)), int'($urandom_range(90, 20))};
      end
      up_valid_pct = int'($urandom_range(100, 30));
      up_wdat_pct  = int'($urandom_range(100, 30));
      up_rsp_pct   = int'($urandom_range(100, 30));
    endtask

    // Falls the given time ahead of a rising edge of clk_mc
    static task automatic fall_mc(real before_ns);
      @(clock_edge);
      #(period_ns - before_ns);
      reset_mc_level = 1'b0;
    endtask

    // Held low for exactly the given number of rising edges, then released
    static task automatic hold_mc(int edges);
      repeat (edges) @(clock_edge);
      #(period_ns * 0.4);
      reset_mc_level = 1'b1;
    endtask

    static task automatic wait_map_clear();
      longint start;
      start = cycle;
      while (port_req_ready !== 1'b1) begin
        tick();
        if (cycle - start > 400) begin
          fail("up_req_ready did not rise after the reset");
          return;
        end
      end
    endtask

    static task automatic reset_mc(int edges = 8, real before_ns = 0.3);
      fall_mc(before_ns);
      hold_mc(edges);
    endtask

    static task automatic reset_ref(int edges = 4);
      @(ref_edge);
      #(ref_period_ns * 0.3);
      reset_ref_level = 1'b0;
      repeat (edges) @(ref_edge);
      #(ref_period_ns * 0.3);
      reset_ref_level = 1'b1;
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    static int    case_errors;
    static string case_results [$];

    static task automatic begin_case(string name);
      case_name   = name;
      case_errors = errors;
      note("begin");
    endtask

    static task automatic end_case();
      string verdict;
      verdict = (errors == case_errors) ? "PASS" :
                $sformatf("FAIL (%0d errors)", errors - case_errors);
      $display("CASE %s %s", case_name, verdict);
      case_results.push_back($sformatf("%s %s", case_name, verdict));
    endtask

    static logic [63:0] ctrl_value;

    static task automatic ctrl_write(logic [63:0] value);
      ctrl_value = value;
      cfg_write(REG_CTRL, value);
    endtask

    // Until the CTRL write has been taken, in its place among the requests
    static task automatic wait_ctrl();
      longint start;
      start = cycle;
      while (cfg_ctrl != (ctrl_value & MASK_CTRL)) begin
        tick();
        if (cycle - start > 5000) begin
          fail("CTRL write not taken");
          return;
        end
      end
    endtask

    // Background off, everything drained, reference settled
    static task automatic rest();
      ctrl_write(ctrl_value & ~64'h3);
      wait_quiet();
      settle();
    endtask

    // ========================================================================
    // Random traffic
    // ========================================================================

    // Layout of the random runs: granules 0-1 and 4 mirrored, 2-3 not
    static logic [29:0] hot_lines [$];
    static bit          traffic_stop   = 1'b0;
    static bit          traffic_busy   = 1'b0;
    static int          traffic_errors = 0;
    static bit          traffic_config = 1'b1;

    static task automatic random_layout();
      range_write(0, 0, 2, 1'b1);
      range_write(1, 4, 5, 1'b1);
      hot_lines.delete();
      for (int index = 0; index < 24; index++) begin
        hot_lines.push_back(line_at(0, 100 + index));
      end
      for (int index = 0; index < 16; index++) begin
        hot_lines.push_back(line_at(4, 32768 - 160 + 4 * index));
      end
      for (int index = 0; index < 8; index++) begin
        hot_lines.push_back(line_at(1, int'($urandom_range(32767, 0))));
      end
    endtask

    static function automatic logic [29:0] pick_hot();
      return hot_lines[$urandom_range(hot_lines.size() - 1, 0)];
    endfunction

    static function automatic logic [30:0] pick_address();
      int choice;
      choice = int'($urandom_range(99, 0));
      if (choice < 70) begin
        return {1'b0, pick_hot()};
      end else if (choice < 80) begin
        return {1'b0, line_at(int'($urandom_range(3, 2)), int'($urandom_range(63, 0)))};
      end else if (choice < 90) begin
        return {1'b1, line_at(int'($urandom_range(3, 2)), int'($urandom_range(63, 0)))};
      end else if (choice < 93) begin
        return {1'b1, pick_hot()};
      end
      return {1'b0, line_at(int'($urandom_range(1, 0)), int'($urandom_range(32767, 0)))};
    endfunction

    static task automatic random_config();
      int          choice;
      logic [7:0]  number;
      int          id;
      choice = int'($urandom_range(9, 0));
      case (choice)
        0: cfg_write(REG_PACE, {32'h0, 16'($urandom_range(4, 0)), 16'($urandom_range(2, 0))});
        1: cfg_write(REG_IRQ_ENABLE, 64'($urandom_range(127, 0)));
        2: cfg_write(REG_IRQ_STATUS, 64'($urandom_range(127, 0)));
        3: cfg_write(REG_CNT_FIRST + 8'($urandom_range(8, 0)), 64'h0);
        4: cfg_write(8'($urandom_range(8'h17, 8'h12)), $urandom());
        5: cfg_write(REG_ID, $urandom());
        default: begin
          number = 8'($urandom_range(8'h22, 0));
          send(OP_CFG_READ, {23'h0, number}, '0, '0, -1, 1'b0, id);
        end
      endcase
    endtask

    static task automatic random_error();
      int kind;
      int pick_kind;
      pick_kind = int'($urandom_range(99, 0));
      kind = (pick_kind < 60) ? ERROR_SINGLE :
             (pick_kind < 85) ? ERROR_DOUBLE :
             (pick_kind < 95) ? ERROR_TRIPLE : ERROR_MISCORRECT;
      inject(int'($urandom_range(1, 0)), pick_hot(), kind, int'($urandom_range(7, 0)));
    endtask

    // Random requests until told to stop
    static task automatic traffic(int read_pct, int write_pct, int error_pct);
      int choice;
      int id;
      traffic_busy = 1'b1;
      traffic_stop = 1'b0;
      while (!traffic_stop) begin
        if (request_queue.size() < 12) begin
          choice = int'($urandom_range(99, 0));
          if (choice < read_pct) begin
            read_line(pick_address());
          end else if (choice < read_pct + write_pct) begin
            write_line(pick_address(), random_line());
          end else if (choice < read_pct + write_pct + 2) begin
            send(3'($urandom_range(7, 4)), {1'b0, pick_hot()}, '0, '0, -1, 1'b0, id);
          end else if (traffic_config) begin
            random_config();
          end
        end
        if (int'($urandom_range(999, 0)) < error_pct) begin
          random_error();
        end
        tick();
      end
      traffic_busy = 1'b0;
    endtask

    static task automatic stop_traffic();
      traffic_stop = 1'b1;
      while (traffic_busy) begin
        tick();
      end
    endtask

    static task automatic run_traffic(int cycles, int read_pct, int write_pct, int error_pct);
      fork
        traffic(read_pct, write_pct, error_pct);
      join_none
      tick(cycles);
      stop_traffic();
    endtask

    // ========================================================================
    // Workload
    // ========================================================================

    static task automatic run_workload();
      int          background;
      int          background_before [2];
      logic [29:0] lines [$];
      logic [29:0] line;
      real         write_rate;
      real         read_rate;
      watchdog_cycles = 80000;

      begin_case("workload_setup");
      range_write(0, 0, 8, 1'b1);
      map_write(1, 6, 1'b1);
      map_write(1, 7, 1'b1);
      cfg_write(REG_PACE, 64'h0);
      cfg_write(REG_PATROL_PTR, 64'(line_at(0, 0)));
      cfg_write(REG_RESILVER_PTR, 64'(line_at(6, 0)));

      // +background=N leaves patrol (1) or resilver (2) out, to see what each costs
      background = 3;
      void'($value$plusargs("background=%d", background));
      ctrl_write(64'h4 | 64'(background & 3));
      wait_upstream();
      end_case();

      begin_case("workload_read_issue");
      demand_latency[0] = '{8, 16};
      probe_clear();
      probe_on = 1'b1;
      for (int index = 0; index < 40; index++) begin
        read_line({1'b0, line_at(int'($urandom_range(3, 0)), int'($urandom_range(32767, 0)))});
        wait_upstream();
        tick(int'($urandom_range(12, 4)));
      end
      probe_on = 1'b0;
      if (probe_count < 10) begin
        fail($sformatf("read issue: only %0d reads measured", probe_count));
      end
      note(probe_summary());
      end_case();

      // Each rate is taken over lines 200 to 1,200 of a stream of 1,500, so the
      // window holds neither the start nor the drain.
      begin_case("workload_writes");
      for (int index = 0; index < 1500; index++) begin
        line = line_at(int'($urandom_range(7, 0)), int'($urandom_range(32767, 0)));
        lines.push_back(line);
      end
      write_times.delete();
      rate_on = 1'b1;
      foreach (lines[index]) begin
        write_line({1'b0, lines[index]}, random_line());
      end
      wait_upstream();
      rate_on = 1'b0;
      write_rate = real'(write_times[1199] - write_times[199]) / 1000.0;
      note($sformatf("writes: %0.3f cycles per line", write_rate));
      end_case();

      begin_case("workload_reads");
      background_before = '{back_reads[0], back_reads[1]};
      demand_latency[0] = '{20, 60};
      demand_latency[1] = '{20, 60};
      read_times.delete();
      tick(50);
      rate_on = 1'b1;
      lines.shuffle();
      foreach (lines[index]) begin
        read_line({1'b0, lines[index]});
      end
      wait_upstream();
      rate_on = 1'b0;
      read_rate = real'(read_times[1199] - read_times[199]) / 1000.0;
      note($sformatf("reads: %0.3f cycles per line, background reads %0d and %0d during the phase",
                     read_rate, back_reads[0] - background_before[0],
                     back_reads[1] - background_before[1]));
      end_case();

      begin_case("workload_mixed");
      hot_lines.delete();
      for (int index = 0; index < 64; index++) begin
        hot_lines.push_back(lines[index]);
      end
      random_knobs();
      traffic_config = 1'b0;
      probe_on = 1'b1;
      fork
        traffic(50, 45, 0);
      join_none
      tick(2000);
      stop_traffic();
      probe_on = 1'b0;
      note(probe_summary());
      default_knobs();
      rest();
      check_memory();
      end_case();

      $display("FIGURE read_issue_cycles %0d", probe_max);
      $display("FIGURE write_cycles_per_line %0.3f", write_rate);
      $display("FIGURE read_cycles_per_line %0.3f", read_rate);
    endtask

    // ========================================================================
    // Random runs
    // ========================================================================

    static task automatic random_errors_on();
      for (int channel = 0; channel < 2; channel++) begin
        single_rate[channel] = 10;
        double_rate[channel] = 3;
        triple_rate[channel] = 1;
      end
    endtask

    static task automatic run_random();
      watchdog_cycles = 60000;
      begin_case("random_traffic");
      random_layout();
      cfg_write(REG_PACE, 64'h0000_0001);
      cfg_write(REG_PATROL_PTR, 64'(line_at(0, 96)));
      ctrl_write(64'h1);
      probe_start();
      for (int phase = 0; phase < 6; phase++) begin
        random_knobs();
        random_errors_on();
        run_traffic(2500, 45, 40, 6);
      end
      probe_stop();
      default_knobs();
      rest();
      check_memory();
      end_case();
    endtask

    // The read issue probe in a random run: every measured read within the
    // limit, or the run fails
    static task automatic probe_start();
      probe_clear();
      probe_on     = 1'b1;
      probe_strict = 1'b1;
    endtask

    static task automatic probe_stop();
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      note(probe_summary());
      if (probe_count < 100) begin
        fail($sformatf("read issue: only %0d reads measured", probe_count));
      end
    endtask

    // Offline periods, a swap and a resilver under random traffic
    static task automatic run_random_failover();
      int channel;
      watchdog_cycles = 80000;
      begin_case("random_failover");
      random_layout();
      cfg_write(REG_PACE, 64'h0000_0001);
      cfg_write(REG_PATROL_PTR, 64'(line_at(0, 96)));
      ctrl_write(64'h1);
      probe_start();
      random_knobs();
      run_traffic(1500, 45, 40, 4);

      for (int round = 0; round < 3; round++) begin
        channel = int'($urandom_range(1, 0));
        ctrl_write(ctrl_value | (64'h10 << channel));
        wait_ctrl();
        cmd_ready_pct[channel] = int'($urandom_range(1, 0)) ? 0 : 50;
        run_traffic(int'($urandom_range(900, 300)), 45, 40, 2);
        random_knobs();
        ctrl_write(ctrl_value & ~(64'h10 << channel));
        run_traffic(600, 45, 40, 2);
      end

      // Swap copy 1 and mark its granules failed, then resilver from a pointer
      // in the middle of granule 0, which starts at the granule's first line,
      // so the walk meets the hot lines from line 100 on
      ctrl_write(ctrl_value | 64'h20);
      wait_upstream();
      tick(GRACE + 8);
      swap(1);
      map_write(1, 0, 1'b1);
      map_write(1, 1, 1'b1);
      map_write(1, 4, 1'b1);
      cfg_write(REG_RESILVER_PTR, 64'(line_at(0, 32768 - 200)));
      ctrl_write(64'h7);
      random_knobs();
      run_traffic(4000, 45, 40, 2);
      probe_stop();
      default_knobs();
      rest();
      check_memory();
      end_case();
    endtask

    // ========================================================================
    // Directed: ordering
    // ========================================================================

    // DR-1: a demand write swept across the issue of a patrol pair and of a
    // resilver read of its line
    static task automatic case_dr01();
      logic [29:0]  line;
      logic [511:0] old_data;
      logic [511:0] new_data;
      begin_case("dr01_kill_at_entry");
      ranges_off();
      range_write(0, 2, 4, 1'b1);
      cfg_write(REG_PACE, 64'h0);
      back_latency[0] = '{20, 50};
      back_latency[1] = '{20, 50};
      for (int offset = 0; offset < 32; offset++) begin
        line     = line_at(2, 1000 + offset * 8);
        old_data = random_line();
        new_data = random_line();
        memory_write(0, line, old_data, 1'b0);
        memory_write(1, line, old_data, 1'b0);
        inject(1, line, ERROR_SINGLE, int'($urandom_range(7, 0)));
        cfg_write(REG_PATROL_PTR, 64'(line));
        ctrl_write(64'h1);
        wait_upstream();
        tick(offset);
        write_line({1'b0, line}, new_data);
        tick(80);
        rest();
        if (stored(key_of(0, line)) != encode_line(new_data) ||
            stored(key_of(1, line)) != encode_line(new_data)) begin
          fail($sformatf("patrol offset %0d: a copy of line %h does not hold the demand write",
                         offset, line));
        end
      end
      // A resilver walk starts at the first line of the pointer's granule
      for (int offset = 0; offset < 16; offset++) begin
        line     = line_at(3, 0);
        old_data = random_line();
        new_data = random_line();
        memory_write(0, line, old_data, 1'b0);
        memory_write(1, line, random_line(), 1'b0);
        map_write(1, 3, 1'b1);
        cfg_write(REG_RESILVER_PTR, 64'(line));
        ctrl_write(64'h6);
        wait_upstream();
        tick(offset);
        write_line({1'b0, line}, new_data);
        tick(80);
        rest();
        if (stored(key_of(0, line)) != encode_line(new_data) ||
            stored(key_of(1, line)) != encode_line(new_data)) begin
          fail($sformatf("resilver offset %0d: a copy of line %h does not hold the demand write",
                         offset, line));
        end
      end
      default_knobs();
      end_case();
    endtask

    // M-4: the write takes its slot in the cycle the compare result of a
    // patrol pair of its line moves into the repair queue
    static task automatic case_m04();
      logic [29:0]  line;
      logic [511:0] old_data;
      logic [511:0] new_data;
      begin_case("m04_kill_moving_compare");
      ranges_off();
      range_write(0, 62, 63, 1'b1);
      cfg_write(REG_PACE, 64'h0);
      back_latency = '{'{4, 4}, '{4, 4}};
      for (int offset = 0; offset < 24; offset++) begin
        line     = line_at(62, 2000 + offset * 16);
        old_data = random_line();
        new_data = random_line();
        memory_write(0, line, old_data, 1'b0);
        memory_write(1, line, old_data, 1'b0);
        inject(0, line, ERROR_SINGLE, offset % 8);
        cfg_write(REG_PATROL_PTR, 64'(line));
        ctrl_write(64'h1);
        wait_back_read(0, line, 1 + back_reads_of(0, line), 600);
        tick(offset);
        write_line({1'b0, line}, new_data);
        tick(80);
        rest();
        if (stored(key_of(0, line)) != encode_line(new_data) ||
            stored(key_of(1, line)) != encode_line(new_data)) begin
          fail($sformatf("offset %0d: a copy of line %h does not hold the demand write",
                         offset, line));
        end
      end
      default_knobs();
      end_case();
    endtask

    // DR-3: the write waits, and the retried read returns the old data
    static task automatic case_dr03();
      logic [29:0]  line;
      logic [511:0] old_data;
      logic [511:0] new_data;
      int           writes0;
      int           writes1;
      begin_case("dr03_retry_old_data");
      ranges_off();
      range_write(0, 4, 5, 1'b1);
      line     = line_at(4, 77);
      old_data = random_line();
      new_data = random_line();
      memory_write(0, line, old_data, 1'b0);
      memory_write(1, line, old_data, 1'b0);
      inject(0, line, ERROR_DOUBLE, 2);
      writes0 = location(key_of(0, line)).demand_writes;
      writes1 = location(key_of(1, line)).demand_writes;
      hold_demand[0] = 1'b1;
      read_line({1'b0, line}, STATUS_OK);
      write_line({1'b0, line}, new_data);
      tick(110);
      if (location(key_of(0, line)).demand_writes != writes0 ||
          location(key_of(1, line)).demand_writes != writes1) begin
        fail("the write reached a channel while the earlier read could still need a reissue");
      end
      hold_demand[0] = 1'b0;
      wait_upstream();
      read_line({1'b0, line}, STATUS_OK);
      rest();
      end_case();
    endtask

    // Read, write, read, write on a line whose first copy is uncorrectable,
    // and the same with the other copy failed
    static task automatic case_read_write();
      logic [29:0] line;
      begin_case("read_write_uncorrectable");
      ranges_off();
      range_write(0, 4, 5, 1'b1);
      line = line_at(4, 300);
      memory_write(0, line, random_line(), 1'b0);
      memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);
      inject(0, line, ERROR_DOUBLE, 5);
      demand_latency[0] = '{40, 80};
      read_line({1'b0, line}, STATUS_OK);
      write_line({1'b0, line}, random_line());
      read_line({1'b0, line}, STATUS_OK);
      write_line({1'b0, line}, random_line());
      rest();

      line = line_at(4, 400);
      memory_write(0, line, random_line(), 1'b0);
      memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);
      inject(0, line, ERROR_DOUBLE, 1);
      map_write(1, 4, 1'b1);
      read_line({1'b0, line}, STATUS_POISONED);
      write_line({1'b0, line}, random_line());
      read_line({1'b0, line}, STATUS_OK);
      rest();
      map_write(1, 4, 1'b0);
      default_knobs();
      rest();
      end_case();
    endtask

    // DR-11: decode errors are answered or dropped, counted and reported
    static task automatic case_dr11();
      logic [29:0] line;
      longint      prior;
      longint      after;
      logic [63:0] value;
      int          id;
      int          writes [2];
      begin_case("dr11_decode_write");
      ranges_off();
      range_write(0, 5, 6, 1'b1);
      cfg_write(REG_IRQ_STATUS, 64'h7F);
      cfg_write(REG_IRQ_ENABLE, 64'h08);
      counter(CNT_DECODE, prior);
      writes = channel_writes;
      line   = line_at(5, 9);
      write_line({1'b1, line}, random_line());
      write_line({1'b0, line}, random_line());
      read_line({1'b1, line}, STATUS_DECODE);
      send(3'd5, {1'b0, line}, '0, '0, STATUS_DECODE, 1'b0, id);
      send(OP_CFG_READ, 31'h13, '0, '0, STATUS_DECODE, 1'b0, id);
      send(OP_CFG_READ, 31'h101, '0, '0, STATUS_DECODE, 1'b0, id);
      cfg_write(REG_ID, 64'h1234);
      cfg_write(REG_STATUS, 64'h1);
      cfg_write(8'h14, 64'h1);
      wait_quiet();
      if (channel_writes[0] != writes[0] + 1 || channel_writes[1] != writes[1] + 1) begin
        fail("the write with a decode error reached a channel");
      end
      counter(CNT_DECODE, after);
      if (after - prior < 8 || after - prior > 10) begin
        fail($sformatf("CNT_DECODE rose by %0d, expected 8 requests (10 with the beats)",
                       after - prior));
      end
      cfg_read(REG_IRQ_STATUS, value);
      if (!value[3] || port_irq !== 1'b1) begin
        fail("decode error not reported in IRQ_STATUS bit 3 and up_irq");
      end
      cfg_write(REG_IRQ_STATUS, 64'h08);
      tick(8);
      if (port_irq !== 1'b0) begin
        fail("up_irq still high after IRQ_STATUS bit 3 was cleared");
      end
      cfg_write(REG_IRQ_ENABLE, 64'h0);
      settle();
      end_case();
    endtask

    // A configuration write kills repairs of the patrol reads in flight
    static task automatic case_config_kill();
      logic [29:0] line;
      int          repairs0;
      int          repairs1;
      int          reads_before [2];
      string       variant [3] = '{"range removed", "failed map written", "CTRL written"};
      begin_case("config_kills_background");
      for (int kind = 0; kind < 3; kind++) begin
        ranges_off();
        range_write(0, 6, 7, 1'b1);
        line = line_at(6, 500 + kind * 100);
        memory_write(0, line, random_line(), 1'b0);
        memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);
        inject(0, line, ERROR_SINGLE, kind);
        repairs0 = location(key_of(0, line)).repair_writes;
        repairs1 = location(key_of(1, line)).repair_writes;
        reads_before = '{back_reads_of(0, line), back_reads_of(1, line)};
        hold_back = '{1'b1, 1'b1};
        cfg_write(REG_PACE, 64'h1);
        cfg_write(REG_PATROL_PTR, 64'(line));
        ctrl_write(64'h1);
        wait_back_read(0, line, 1 + reads_before[0], 400);
        wait_back_read(1, line, 1 + reads_before[1], 400);
        case (kind)
          0: range_write(0, 6, 7, 1'b0);
          1: map_write(1, 100, 1'b1);
          default: ctrl_write(64'h0);
        endcase
        tick(20);
        hold_back = '{1'b0, 1'b0};
        tick(200);
        ctrl_write(64'h0);
        wait_quiet();
        if (location(key_of(0, line)).repair_writes != repairs0 ||
            location(key_of(1, line)).repair_writes != repairs1) begin
          fail($sformatf("%s: line %h was repaired from a patrol read in flight",
                         variant[kind], line));
        end
        map_write(1, 100, 1'b0);
        settle();
      end
      end_case();
    endtask

    // Interface table: configuration and demand requests in acceptance order
    static task automatic case_cfg_order();
      logic [29:0]  line;
      logic [511:0] data0;
      logic [511:0] data1;
      logic [63:0]  value;
      begin_case("order_config_and_demand");
      ranges_off();
      range_write(1, 7, 8, 1'b1);
      write_line({1'b0, line_at(7, 3)}, random_line());
      range_write(1, 7, 8, 1'b0);
      write_line({1'b0, line_at(7, 4)}, random_line());
      range_write(1, 7, 8, 1'b1);
      wait_quiet();
      settle();

      line  = line_at(7, 10);
      data0 = random_line();
      data1 = random_line();
      memory_write(0, line, data0, 1'b0);
      memory_write(1, line, data1, 1'b0);
      map_write(0, 7, 1'b1);
      read_line({1'b0, line}, STATUS_OK);
      map_write(0, 7, 1'b0);
      read_line({1'b0, line}, STATUS_OK);
      wait_quiet();
      write_line({1'b0, line}, random_line());

      cfg_write(REG_PACE, 64'h0003_0005);
      cfg_read(REG_PACE, value);
      cfg_write(REG_PACE, 64'h0);

      cmd_ready_pct  = '{30, 30};
      wdat_ready_pct = '{40, 40};
      for (int index = 0; index < 8; index++) begin
        line = line_at(7, 20 + index % 3);
        write_line({1'b0, line}, random_line());
        if (index % 2 == 1) begin
          read_line({1'b0, line}, STATUS_OK);
        end
      end
      wait_quiet();
      default_knobs();
      settle();
      end_case();
    endtask

    // Counters and interrupt events of demand reads, one event of each kind
    static task automatic case_counters();
      logic [29:0] lines [3];
      longint      counts [9];
      longint      value;
      logic [63:0] data;
      begin_case("counters_and_events");
      ranges_off();
      range_write(0, 18, 19, 1'b1);
      range_write(1, 19, 20, 1'b1);
      for (int index = 0; index < 3; index++) begin
        lines[index] = line_at(18 + index / 2, 40 + index);
        memory_write(0, lines[index], random_line(), 1'b0);
        memory_write(1, lines[index], location(key_of(0, lines[index])).ref_data, 1'b0);
      end
      for (int number = 0; number < 9; number++) begin
        cfg_write(REG_CNT_FIRST + 8'(number), 64'h0);
      end
      cfg_write(REG_IRQ_STATUS, 64'h7F);
      cfg_write(REG_IRQ_ENABLE, 64'h01);
      inject(0, lines[0], ERROR_SINGLE, 3);
      inject(0, lines[1], ERROR_DOUBLE, 4);
      map_write(0, 19, 1'b1);
      map_write(1, 19, 1'b1);
      read_line({1'b0, lines[0]}, STATUS_CORRECTED);
      read_line({1'b0, lines[1]}, STATUS_OK);
      read_line({1'b0, lines[2]}, STATUS_POISONED);
      wait_quiet();
      for (int number = 0; number < 9; number++) begin
        counter(REG_CNT_FIRST + 8'(number), counts[number]);
      end
      if (counts[0] != 1 || counts[1] != 1 || counts[2] != 1 || counts[3] != 1) begin
        fail($sformatf("counters corrected %0d uncorrectable %0d retry %0d poisoned %0d, expected 1 each",
                       counts[0], counts[1], counts[2], counts[3]));
      end
      if (counts[4] != 0 || counts[5] != 0 || counts[6] != 0 || counts[7] != 0 || counts[8] != 0) begin
        fail("a decode, patrol, mismatch, repair or stale counter moved without its event");
      end
      cfg_read(REG_IRQ_STATUS, data);
      if (data[2:0] != 3'b111 || data[6:3] != 4'b0000) begin
        fail($sformatf("IRQ_STATUS %h, expected bits 0 to 2", data));
      end
      if (port_irq !== 1'b1) begin
        fail("up_irq low with IRQ_ENABLE bit 0 and its event set");
      end
      cfg_write(REG_IRQ_ENABLE, 64'h78);
      tick(6);
      if (port_irq !== 1'b0) begin
        fail("up_irq high with no enabled event");
      end
      cfg_write(REG_IRQ_ENABLE, 64'h04);
      tick(6);
      if (port_irq !== 1'b1) begin
        fail("up_irq low with IRQ_ENABLE bit 2 and its event set");
      end
      cfg_write(REG_IRQ_STATUS, 64'h04);
      cfg_write(CNT_RETRY, 64'h5A5A);
      counter(CNT_RETRY, value);
      cfg_read(REG_IRQ_STATUS, data);
      if (value != 0 || data[2:0] != 3'b011) begin
        fail("a counter write or an IRQ_STATUS write of one did not clear");
      end
      tick(6);
      if (port_irq !== 1'b0) begin
        fail("up_irq high after its only enabled event was cleared");
      end
      cfg_write(REG_MAP_ADDR, 64'h3_0013);
      cfg_write(REG_MAP_DATA, 64'h1);
      cfg_read(REG_MAP_DATA, data);
      cfg_write(REG_IRQ_ENABLE, 64'h0);
      map_write(0, 19, 1'b0);
      map_write(1, 19, 1'b0);
      rest();
      end_case();
    endtask

    // Overlapping ranges, the last granule and register read-back
    static task automatic case_ranges();
      logic [63:0] value;
      begin_case("ranges_and_registers");
      ranges_off();
      range_write(2, 30, 40, 1'b1);
      range_write(3, 35, 45, 1'b1);
      range_write(4, 32767, 32768, 1'b1);
      write_line({1'b0, line_at(37, 1)}, random_line());
      write_line({1'b1, line_at(44, 2)}, random_line());
      write_line({1'b0, line_at(32767, 32767)}, random_line());
      write_line({1'b0, line_at(45, 3)}, random_line());
      range_write(2, 30, 40, 1'b0);
      write_line({1'b0, line_at(37, 5)}, random_line());
      write_line({1'b0, line_at(32, 6)}, random_line());
      read_line({1'b1, line_at(37, 1)}, STATUS_DECODE);
      read_line({1'b1, line_at(32, 6)}, STATUS_OK);
      for (int number = 0; number < 8'h22; number++) begin
        cfg_read(8'(number), value);
      end
      cfg_write(REG_PATROL_PTR, 64'hFFFF_FFFF_FFFF_FFFF);
      cfg_write(REG_RESILVER_PTR, 64'hFFFF_FFFF_FFFF_FFFF);
      cfg_write(REG_PACE, 64'hFFFF_FFFF_FFFF_FFFF);
      cfg_write(REG_MAP_ADDR, 64'hFFFF_FFFF_FFFF_FFFF);
      cfg_read(REG_PATROL_PTR, value);
      cfg_read(REG_RESILVER_PTR, value);
      cfg_read(REG_PACE, value);
      cfg_read(REG_MAP_ADDR, value);
      cfg_write(REG_PACE, 64'h0);
      ranges_off();
      wait_quiet();
      settle();
      end_case();
    endtask

    // Reads and writes of a few lines with many uncorrectable first copies:
    // retries meet held writes all the time
    static task automatic case_retry_collisions();
      begin_case("retry_collisions");
      ranges_off();
      range_write(0, 8, 9, 1'b1);
      hot_lines.delete();
      for (int index = 0; index < 12; index++) begin
        hot_lines.push_back(line_at(8, 500 + index));
        memory_write(0, hot_lines[index], random_line(), 1'b0);
        memory_write(1, hot_lines[index], location(key_of(0, hot_lines[index])).ref_data, 1'b0);
      end
      random_knobs();
      demand_latency = '{'{10, 120}, '{5, 60}};
      double_rate    = '{400, 0};
      single_rate    = '{50, 50};
      traffic_config = 1'b0;
      fork
        traffic(55, 45, 0);
      join_none
      tick(3000);
      stop_traffic();
      default_knobs();
      traffic_config = 1'b1;
      rest();
      end_case();
    endtask

    // Returns with idle cycles between their two beats, from the first lines
    // of each channel after the power-up reset
    static task automatic case_beat_gaps();
      logic [29:0] line;
      begin_case("return_beat_gaps");
      ranges_off();
      range_write(0, 9, 10, 1'b1);
      for (int index = 0; index < 24; index++) begin
        line = line_at(9, 200 + index);
        memory_write(0, line, random_line(), 1'b0);
        memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);
      end
      beat_gap_pct = '{100, 100};
      for (int copy = 1; copy >= 0; copy--) begin
        map_write(0, 9, copy == 1);
        for (int index = 0; index < 6; index++) begin
          read_line({1'b0, line_at(9, 200 + 12 * (1 - copy) + index)}, STATUS_OK);
          wait_upstream(2000);
        end
        for (int index = 6; index < 12; index++) begin
          read_line({1'b0, line_at(9, 200 + 12 * (1 - copy) + index)}, STATUS_OK);
        end
        wait_upstream(2000);
      end
      default_knobs();
      rest();
      end_case();
    endtask

    // Tags 32 to 63 are handed out while reads hold tags 0 to 31
    static task automatic case_upper_tags();
      int     reads_before;
      longint start;
      begin_case("read_tags_above_32");
      ranges_off();
      range_write(0, 9, 10, 1'b1);
      hold_demand[0] = 1'b1;
      reads_before   = channel_reads[0];
      for (int index = 0; index < 32; index++) begin
        read_line({1'b0, line_at(9, 300 + index)}, STATUS_OK);
      end
      start = cycle;
      while (channel_reads[0] < reads_before + 32 && cycle - start < 400) begin
        tick();
      end
      tick(20);
      for (int index = 32; index < 48; index++) begin
        read_line({1'b0, line_at(9, 300 + index)}, STATUS_OK);
      end
      start = cycle;
      while (channel_reads[0] < reads_before + 48 && cycle - start < 400) begin
        tick();
      end
      if (channel_reads[0] < reads_before + 48) begin
        fail($sformatf("%0d of 48 reads issued while 32 were held on channel 0",
                       channel_reads[0] - reads_before));
      end
      hold_demand[0] = 1'b0;
      rest();
      end_case();
    endtask

    // Demand lines of both channels that return at the same edges are
    // answered in turn, starting with the channel not answered last
    static task automatic case_channel_turns();
      int     lead;
      int     lead_id;
      int     pair_id [2];
      int     reads_before [2];
      longint start;
      begin_case("channel_turns");
      ranges_off();
      demand_latency = '{'{4, 4}, '{4, 4}};
      for (int round = 0; round < 6; round++) begin
        lead = (round < 2) ? round : int'($urandom_range(1, 0));
        send(OP_READ, {1'(lead), line_at(12, 40 + round)}, '0, '0, STATUS_OK, 1'b0, lead_id);
        wait_upstream();

        hold_demand    = '{1'b1, 1'b1};
        reads_before   = channel_reads;
        send(OP_READ, {1'b0, line_at(12, 100 + round)}, '0, '0, STATUS_OK, 1'b0, pair_id[0]);
        send(OP_READ, {1'b1, line_at(12, 200 + round)}, '0, '0, STATUS_OK, 1'b0, pair_id[1]);
        start = cycle;
        while ((channel_reads[0] == reads_before[0] || channel_reads[1] == reads_before[1]) &&
               cycle - start < 400) begin
          tick();
        end
        tick(8);
        response_log.delete();

        // Released between edges, so both channels see it at the same edge
        #(period_ns * 0.5);
        hold_demand = '{1'b0, 1'b0};
        wait_upstream();
        if (response_log.size() != 2) begin
          fail($sformatf("%0d responses to the two reads returned together", response_log.size()));
        end else if (response_log[0] != pair_id[1 - lead]) begin
          fail($sformatf("lines of both channels returned together: channel %0d answered first after a line of channel %0d",
                         lead, lead));
        end
      end
      default_knobs();
      rest();
      end_case();
    endtask

    // Edge of the first command of a line on a channel after a given edge,
    // from the port log; -1 if there is none
    static function automatic longint first_command(int channel, bit write, logic [29:0] line,
                                                    longint after);
      foreach (command_log[index]) begin
        if (command_log[index].at > after && command_log[index].channel == channel &&
            command_log[index].write == write && command_log[index].line == line) begin
          return command_log[index].at;
        end
      end
      return -1;
    endfunction

    // The read accepted right behind the request before it: its command must
    // be valid within the limit, and the probe must have measured it
    static function automatic void check_issue(string behind, int channel, logic [29:0] line,
                                               int id);
      longint seen;
      if (accept_log.size() < 2) begin
        fail($sformatf("behind %s: %0d requests logged", behind, accept_log.size()));
        return;
      end
      if (accept_log[1].at != accept_log[0].at + 1) begin
        fail($sformatf("behind %s: the read was accepted %0d cycles after the request ahead",
                       behind, accept_log[1].at - accept_log[0].at));
      end
      seen = first_command(channel, 1'b0, line, accept_log[1].at);
      if (seen < 0) begin
        fail($sformatf("behind %s: no command of the read on channel %0d", behind, channel));
      end else if (seen - accept_log[1].at > ISSUE_LIMIT) begin
        fail($sformatf("read right behind %s: command valid on channel %0d after %0d cycles, more than %0d",
                       behind, channel, seen - accept_log[1].at, ISSUE_LIMIT));
      end
      if (!probe_reason.exists(id) || probe_reason[id] >= 0) begin
        fail($sformatf("behind %s: the read issue probe left the read out (%s)", behind,
                       probe_reason.exists(id) ? wait_name(probe_reason[id]) : "not seen"));
      end
    endfunction

    // A read right behind a write, both channels ready and the block idle,
    // the write's beats taken ahead of its request: the write's commands and
    // the read's are valid 4 cycles after their acceptance
    static task automatic case_read_behind_write();
      logic [30:0]  written;
      logic [30:0]  read;
      logic [511:0] data;
      int           channel;
      int           id;
      longint       seen;
      string        variant [4] = '{"a write, another line", "a write of its line",
                                    "a write, window 1 read", "an unmirrored write"};
      begin_case("read_behind_write");
      ranges_off();
      range_write(0, 21, 22, 1'b1);
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      for (int round = 0; round < 8; round++) begin
        written = {1'b0, line_at(21, 40 + round)};
        read    = {1'b0, line_at(21, 80 + round)};
        channel = 0;
        case (round % 4)
          1: read = written;
          2: begin
            read    = {1'b1, line_at(23, round)};
            channel = 1;
          end
          3: written = {1'b0, line_at(22, 40 + round)};
          default: ;
        endcase
        data = random_line();
        wait_quiet();
        write_beats(data);
        while (beat_queue.size() > 0) begin
          tick();
        end
        tick(2);
        accept_log.delete();
        command_log.delete();
        port_log_on = 1'b1;
        write_request(written, data);
        send(OP_READ, read, '0, '0, STATUS_OK, 1'b0, id);
        wait_upstream();
        tick(8);
        port_log_on = 1'b0;
        check_issue(variant[round % 4], channel, read[29:0], id);
        for (int target = 0; target < 2; target++) begin
          if (target == 0 || round % 4 != 3) begin
            seen = first_command(target, 1'b1, written[29:0], accept_log[0].at);
            if (seen < 0 || seen - accept_log[0].at > ISSUE_LIMIT) begin
              fail($sformatf("write accepted at cycle %0d with its beats taken: command valid on channel %0d after %0d cycles, not %0d",
                             accept_log[0].at, target, seen - accept_log[0].at, ISSUE_LIMIT));
            end
          end
        end
      end
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      rest();
      end_case();
    endtask

    // A read right behind a MAP_DATA write or read, and for comparison behind
    // a PACE write and a configuration read of CTRL: within the limit, and
    // steered with the bit that the MAP_DATA write set
    static task automatic case_read_behind_map();
      logic [29:0] line;
      logic [63:0] value;
      int          id;
      int          cfg_id;
      int          channel;
      string       variant [6] = '{"a MAP_DATA write of 1", "a MAP_DATA write of 0",
                                   "a MAP_DATA read", "a MAP_DATA read after a write",
                                   "a PACE write", "a configuration read of CTRL"};
      begin_case("read_behind_map_data");
      ranges_off();
      range_write(0, 26, 27, 1'b1);
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      for (int round = 0; round < 12; round++) begin
        line = line_at(26, 10 + round);
        wait_quiet();
        cfg_write(REG_MAP_ADDR, {46'h0, 2'd0, 1'b0, 15'd26});
        if (round % 6 == 3) begin
          cfg_write(REG_MAP_DATA, 64'(round / 6));
        end
        wait_upstream();
        tick(4);
        accept_log.delete();
        command_log.delete();
        port_log_on = 1'b1;
        case (round % 6)
          0: cfg_write(REG_MAP_DATA, 64'h1);
          1: cfg_write(REG_MAP_DATA, 64'h0);
          2, 3: send(OP_CFG_READ, {23'h0, REG_MAP_DATA}, '0, '0, -1, 1'b0, cfg_id);
          4: cfg_write(REG_PACE, 64'h0);
          default: send(OP_CFG_READ, {23'h0, REG_CTRL}, '0, '0, -1, 1'b0, cfg_id);
        endcase
        send(OP_READ, {1'b0, line}, '0, '0, STATUS_OK, 1'b0, id);
        wait_upstream();
        channel = int'(map_bit[0][26]);
        tick(8);
        port_log_on = 1'b0;
        check_issue(variant[round % 6], channel, line, id);
      end
      map_write(0, 26, 1'b0);
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      rest();
      end_case();
    endtask

    // A write of a line behind a read of it that returns correctable, swept
    // over the read's return, with a read of another line right behind the
    // write. A held write's commands must be valid exactly ISSUE_DECIDE - 2
    // cycles before the first response beat of the read, and ISSUE_DECIDE
    // + 3 after its last return beat, with up_rsp free.
    static task automatic case_read_hold_end();
      logic [29:0]  line;
      logic [29:0]  other;
      logic [511:0] data;
      int           first_id;
      int           behind_id;
      int           status;
      longint       accepted;
      longint       written;
      longint       behind;
      longint       issued;
      longint       returned;
      longint       answered;
      longint       expected;
      longint       seen [2];
      longint       behind_seen;
      int           tag;
      int           held;
      int           free;
      int           edge_rounds;
      begin_case("read_hold_end");
      ranges_off();
      range_write(0, 28, 29, 1'b1);
      demand_latency[0] = '{12, 12};
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      held         = 0;
      free         = 0;
      edge_rounds  = 0;
      line = line_at(28, 500);
      memory_write(0, line, random_line(), 1'b0);
      memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);

      for (int round = 0; round < 16; round++) begin
        other  = line_at(28, 600 + round);
        status = (round % 2 == 1) ? STATUS_CORRECTED : STATUS_OK;
        if (status == STATUS_CORRECTED) begin
          inject(0, line, ERROR_SINGLE, round % 8);
        end
        data = random_line();
        wait_quiet();
        write_beats(data);
        while (beat_queue.size() > 0) begin
          tick();
        end
        tick(2);
        accept_log.delete();
        command_log.delete();
        return_log.delete();
        answer_log.delete();
        port_log_on = 1'b1;

        // Write and the read behind it placed 12 to 27 cycles after the read
        send(OP_READ, {1'b0, line}, '0, '0, status, 1'b0, first_id);
        while (accept_log.size() < 1) begin
          tick();
        end
        tick(11 + round);
        write_request({1'b0, line}, data);
        send(OP_READ, {1'b0, other}, '0, '0, STATUS_OK, 1'b0, behind_id);
        wait_upstream();
        tick(8);
        port_log_on = 1'b0;

        // Cycles of the read, its return and response, and of the write
        if (accept_log.size() != 3) begin
          fail($sformatf("round %0d: %0d requests logged, not 3", round, accept_log.size()));
          continue;
        end
        accepted = accept_log[0].at;
        written  = accept_log[1].at;
        behind   = accept_log[2].at;
        issued   = first_command(0, 1'b0, line, accepted);
        tag      = -1;
        foreach (command_log[index]) begin
          if (command_log[index].at == issued && command_log[index].channel == 0 &&
              !command_log[index].write) begin
            tag = command_log[index].tag;
          end
        end
        returned = -1;
        foreach (return_log[index]) begin
          if (returned < 0 && return_log[index].channel == 0 && return_log[index].id == tag) begin
            returned = return_log[index].at;
          end
        end
        answered = -1;
        foreach (answer_log[index]) begin
          if (answered < 0 && answer_log[index].id == first_id) begin
            answered = answer_log[index].at;
          end
        end
        if (issued < 0 || returned < 0 || answered < 0) begin
          fail($sformatf("round %0d: read of line %h not seen (command %0d, return %0d, response %0d)",
                         round, line, issued, returned, answered));
          continue;
        end
        if (behind != written + 1) begin
          fail($sformatf("round %0d: the read was accepted %0d cycles after the write",
                         round, behind - written));
        end
        if (answered != returned + ISSUE_DECIDE + 4) begin
          fail($sformatf("round %0d: first response beat %0d cycles after the last return beat, not %0d",
                         round, answered - returned, ISSUE_DECIDE + 4));
        end

        // The held write is granted in the cycle after the hold ends
        expected = written + ISSUE_LIMIT;
        if (answered - ISSUE_DECIDE + 2 > expected && written <= answered) begin
          expected = answered - ISSUE_DECIDE + 2;
        end
        for (int channel = 0; channel < 2; channel++) begin
          seen[channel] = first_command(channel, 1'b1, line, written);
          if (seen[channel] != expected) begin
            fail($sformatf("round %0d: write accepted %0d cycles after the read, whose last return beat and first response beat came %0d and %0d cycles after the write: command valid on channel %0d after %0d cycles, expected %0d",
                           round, written - accepted, returned - written, answered - written, channel,
                           seen[channel] - written, expected - written));
          end
        end
        if (expected > written + ISSUE_LIMIT) begin
          held++;
        end else begin
          free++;
        end
        if (expected == written + ISSUE_LIMIT + 1) begin
          edge_rounds++;
        end

        // The read behind: within the limit and measured, or held by the write
        behind_seen = first_command(0, 1'b0, other, behind);
        if (behind_seen < 0) begin
          fail($sformatf("round %0d: no command of the read behind the write", round));
        end else if (behind_seen - behind > ISSUE_LIMIT) begin
          if (!probe_reason.exists(behind_id) || probe_reason[behind_id] != WAIT_HELD) begin
            fail($sformatf("round %0d: read behind the write valid after %0d cycles, and the probe gives %s",
                           round, behind_seen - behind,
                           probe_reason.exists(behind_id) ? wait_name(probe_reason[behind_id]) : "no reason"));
          end
        end else if (!probe_reason.exists(behind_id) || probe_reason[behind_id] >= 0) begin
          fail($sformatf("round %0d: the probe left out the read behind the write", round));
        end
        note($sformatf("round %0d: write at +%0d, return's last beat at +%0d, first response beat at +%0d, write command at +%0d, read behind after %0d cycles",
                       round, written - accepted, returned - accepted, answered - accepted,
                       seen[0] - accepted, behind_seen - behind));
      end

      if (held < 2 || free < 2 || edge_rounds < 1) begin
        fail($sformatf("%0d rounds held, %0d free, %0d held by exactly one cycle", held, free,
                       edge_rounds));
      end
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      default_knobs();
      rest();
      end_case();
    endtask

    // A write answered with a decode error still takes the encoder for two
    // cycles. A write 1, 2 or 3 cycles behind it must have its command valid
    // at its own earliest cycle, or 2 cycles after the edge at which the
    // decode error's command would have been, whichever is later, and a read
    // right behind that write at its own earliest cycle or right behind the
    // write's command.
    static task automatic case_decode_error_write_encoder();
      logic [2:0]  ops [$];
      logic [29:0] lines [$];
      int          at [$];
      int          latency [$];
      int          reasons [$];
      longint      start;
      longint      write_out;
      int          expect_write;
      int          expect_read;
      begin_case("decode_error_write_encoder");
      offline_rate_setup(64'h0);
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      for (int gap = 1; gap <= 3; gap++) begin
        ops   = '{OP_WRITE, OP_WRITE, OP_READ};
        lines = '{line_at(1100, gap), line_at(1101, gap), line_at(1413, 16'h20 + gap)};
        at    = '{0, gap, gap + 1};
        stream_window = '{1'b1, 1'b0, 1'b0};
        timed_stream($sformatf("write %0d behind", gap), ops, lines, at, 0, 1'b1, latency, reasons);
        if (accept_log.size() != 3 || latency.size() != 1) begin
          fail($sformatf("write %0d behind: requests not logged", gap));
          continue;
        end
        start        = accept_log[0].at;
        write_out    = first_command(0, 1'b1, lines[1], start);
        expect_write = (gap + ISSUE_LIMIT > ISSUE_LIMIT + 2) ? gap + ISSUE_LIMIT : ISSUE_LIMIT + 2;
        expect_read  = (gap + 1 + ISSUE_LIMIT > expect_write + 1) ? gap + 1 + ISSUE_LIMIT : expect_write + 1;
        note($sformatf("write %0d behind a decode error: its command at %0d, the read behind it at %0d (%s cycles)",
                       gap, (write_out < 0) ? -1 : write_out - start, latency[0] + gap + 1,
                       latency_text(latency, reasons)));
        if (write_out < 0 || write_out - start != expect_write) begin
          fail($sformatf("write %0d behind a decode error: command valid at cycle %0d, not %0d", gap,
                         (write_out < 0) ? -1 : write_out - start, expect_write));
        end
        if (latency[0] + gap + 1 != expect_read) begin
          fail($sformatf("read behind a write %0d behind a decode error: command valid at cycle %0d, not %0d",
                         gap, latency[0] + gap + 1, expect_read));
        end
      end
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      rest();
      end_case();
    endtask

    // Channel 0's scheduler stops taking commands while 8, 9 or 10 mirrored
    // reads are sent to copy 0, one a cycle, and then a read of channel 1.
    // Channel 0's command queue and command register hold 9 commands, so only
    // the tenth read waits at the head of the order, and the read of channel
    // 1 with it. That read's command must be valid 4 cycles after its
    // acceptance behind 8 or 9 reads, and behind 10 it must wait and be left
    // out by the probe as held by a channel.
    static task automatic case_full_queue_read_issue();
      logic [29:0] line;
      int          id;
      int          reason;
      longint      seen;
      longint      start;
      string       text;
      begin_case("full_queue_read_issue");
      offline_rate_setup(64'h0);
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      for (int count = 8; count <= 10; count++) begin
        accept_log.delete();
        command_log.delete();
        port_log_on      = 1'b1;
        cmd_ready_pct[0] = 0;
        for (int index = 0; index < count; index++) begin
          send(OP_READ, {1'b0, line_at(1413, 16'h100 * count + index)}, '0, '0, STATUS_OK, 1'b0, id);
        end
        line = line_at(2000, count);
        send(OP_READ, {1'b1, line}, '0, '0, STATUS_OK, 1'b0, id);
        start = cycle;
        while (accept_log.size() < count + 1 && cycle - start < 200) begin
          tick();
        end
        tick(16);
        cmd_ready_pct[0] = 100;
        wait_upstream();
        tick(8);
        port_log_on = 1'b0;
        if (accept_log.size() != count + 1) begin
          fail($sformatf("%0d reads ahead: %0d requests logged", count, accept_log.size()));
          continue;
        end
        seen   = first_command(1, 1'b0, line, accept_log[count].at);
        reason = probe_reason.exists(id) ? probe_reason[id] : -2;
        text = "";
        if (reason >= 0) begin
          text = $sformatf(" (%s)", wait_name(reason));
        end
        note($sformatf("read of channel 1 behind %0d reads of a stopped channel 0: command valid after %0d cycles%s",
                       count, (seen < 0) ? -1 : seen - accept_log[count].at, text));
        if (seen < 0) begin
          fail($sformatf("read of channel 1 behind %0d reads of a stopped channel 0: no command", count));
        end else if (count < 10 && seen - accept_log[count].at != ISSUE_LIMIT) begin
          fail($sformatf("read of channel 1 behind %0d reads of a stopped channel 0: command valid after %0d cycles, not %0d",
                         count, seen - accept_log[count].at, ISSUE_LIMIT));
        end else if (count == 10 && (seen - accept_log[count].at <= ISSUE_LIMIT || reason != WAIT_CHANNEL)) begin
          fail($sformatf("read of channel 1 behind 10 reads of a stopped channel 0: command valid after %0d cycles, reason %0d",
                         seen - accept_log[count].at, reason));
        end
      end
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      default_knobs();
      rest();
      end_case();
    endtask

    // MAP_DATA writes of the resilver progress map (map 2). A write reads its
    // row of the progress macro in its intake cycle and writes the row in the
    // next, at the granule and with the bit of that write. The writes are sent
    // right behind their MAP_ADDR write, after idle cycles behind it (the
    // intake's other place then still holds an earlier request of the other
    // value), back to back to one bit and to two bits of one row. A read right
    // behind a write takes the written value from the forward path, so the
    // bits and their row neighbours are read back only after every write has
    // left the block, and again after the bits are cleared.
    static task automatic progress_check(string when, int granules [$]);
      bit bit_value;
      foreach (granules[index]) begin
        map_read(2, granules[index], bit_value);
        if (!map_unsure[2][granules[index]] && bit_value != map_bit[2][granules[index]]) begin
          fail($sformatf("progress bit of granule %0d read %0d %s, expected %0d",
                         granules[index], bit_value, when, map_bit[2][granules[index]]));
        end
      end
    endtask

    static task automatic case_progress_map_data();
      logic [63:0] value;
      int          ids [2];
      int          status;
      int          written [$] = '{2000, 2003, 2010, 2250, 3001, 3002};
      int          around  [$] = '{1999, 2001, 2002, 2004, 2009, 2011, 2249, 2251, 3000, 3003};
      begin_case("progress_map_data");
      // Right behind the MAP_ADDR write, a 1 at an even granule and a 0 at an
      // odd one
      map_write(2, 2000, 1'b1);
      map_write(2, 2003, 1'b0);
      // After idle cycles behind the MAP_ADDR write, behind a write of 0
      cfg_write(REG_MAP_DATA, 64'h0);
      cfg_write(REG_MAP_ADDR, {46'h0, 2'd2, 1'b0, 15'd2250});
      wait_upstream();
      tick(4);
      cfg_write(REG_MAP_DATA, 64'h1);
      // Back to back to one bit, then to a second bit of the same row
      cfg_write(REG_MAP_ADDR, {46'h0, 2'd2, 1'b0, 15'd3001});
      cfg_write(REG_MAP_DATA, 64'h1);
      cfg_write(REG_MAP_DATA, 64'h0);
      cfg_write(REG_MAP_DATA, 64'h1);
      map_write(2, 3002, 1'b1);
      // A read right behind a write of the same bit
      map_write(2, 2010, 1'b1);
      cfg_read(REG_MAP_DATA, value);
      if (value[0] !== 1'b1) begin
        fail($sformatf("progress bit of granule 2010 read %0d right behind a MAP_DATA write of 1", value[0]));
      end
      // Two reads of the set bit back to back
      send(OP_CFG_READ, {23'h0, REG_MAP_DATA}, '0, '0, -1, 1'b1, ids[0]);
      send(OP_CFG_READ, {23'h0, REG_MAP_DATA}, '0, '0, -1, 1'b1, ids[1]);
      for (int index = 0; index < 2; index++) begin
        wait_response(ids[index], value, status);
        if (value[0] !== 1'b1) begin
          fail($sformatf("progress bit of granule 2010 read %0d in read %0d of two back to back", value[0], index + 1));
        end
      end
      wait_upstream();
      tick(8);
      progress_check("after MAP_DATA writes", written);
      progress_check("beside MAP_DATA writes in its row", around);
      foreach (written[index]) begin
        map_write(2, written[index], 1'b0);
      end
      wait_upstream();
      tick(8);
      progress_check("after MAP_DATA writes of 0", written);
      progress_check("beside MAP_DATA writes of 0 in its row", around);
      rest();
      end_case();
    endtask

    static task automatic run_directed_order();
      watchdog_cycles = 60000;
      case_beat_gaps();
      case_upper_tags();
      case_dr01();
      case_m04();
      case_dr03();
      case_read_write();
      case_dr11();
      case_config_kill();
      case_cfg_order();
      case_counters();
      case_ranges();
      case_retry_collisions();
      case_channel_turns();
      case_read_behind_write();
      case_read_behind_map();
      case_read_hold_end();
      case_decode_error_write_encoder();
      case_full_queue_read_issue();
      case_progress_map_data();
      begin_case("order_memory_check");
      check_memory();
      end_case();
    endtask

    // ========================================================================
    // Directed: failover and resilver
    // ========================================================================

    static task automatic take_offline_and_swap(int channel);
      ctrl_write(ctrl_value | (64'h10 << channel));
      wait_upstream();
      tick(GRACE + 8);
      swap(channel);
    endtask

    // DR-4: a zeroed copy under a failed bit is never read or patrolled
    static task automatic case_dr04();
      logic [29:0] lines [8];
      int          repairs [2];
      begin_case("dr04_swap_failed_map");
      ranges_off();
      range_write(0, 8, 9, 1'b1);
      for (int index = 0; index < 8; index++) begin
        lines[index] = line_at(8, 32760 + index);
        write_line({1'b0, lines[index]}, random_line());
      end
      wait_quiet();
      settle();
      take_offline_and_swap(1);
      map_write(1, 8, 1'b1);
      ctrl_write(64'h0);
      inject(0, lines[0], ERROR_DOUBLE, 3);
      read_line({1'b0, lines[0]}, STATUS_POISONED);
      read_line({1'b0, lines[1]}, STATUS_OK);
      wait_quiet();
      repairs = '{location(key_of(0, lines[0])).repair_writes,
                  location(key_of(1, lines[0])).repair_writes};
      cfg_write(REG_PACE, 64'h0);
      cfg_write(REG_PATROL_PTR, 64'(line_at(8, 32700)));
      ctrl_write(64'h1);
      tick(400);
      rest();
      if (location(key_of(0, lines[0])).repair_writes != repairs[0] ||
          location(key_of(1, lines[0])).repair_writes != repairs[1]) begin
        fail("patrol wrote a line of a failed granule");
      end
      end_case();
    endtask

    // ------------------------------------------------------------------------
    // One resilver walk of granule 10, with copy 0 as the target, serves the
    // next three cases. The pointer names a line near the granule's end, and
    // the walk starts at the granule's first line, so a whole granule is
    // copied: about 150,000 cycles.
    // ------------------------------------------------------------------------

    localparam int WALK_LIMIT  = 400000;
    localparam int WALK_POISON = 5;

    static logic [29:0] walk_tail [24];
    static logic [29:0] walk_head [4];

    // The failed bit clears only after every line, returned out of order
    static task automatic case_resilver_clear();
      bit          bit_value;
      bit          seen;
      begin_case("resilver_clear_order");
      ranges_off();
      range_write(0, 10, 11, 1'b1);
      for (int index = 0; index < 24; index++) begin
        walk_tail[index] = line_at(10, 32768 - 24 + index);
        write_line({1'b0, walk_tail[index]}, random_line());
      end
      walk_head[0] = line_at(10, 0);
      walk_head[1] = line_at(10, 1);
      walk_head[2] = line_at(10, 100);
      walk_head[3] = line_at(10, 32768 - 25);
      foreach (walk_head[index]) begin
        write_line({1'b0, walk_head[index]}, random_line());
      end
      wait_quiet();
      settle();
      inject(1, walk_tail[WALK_POISON], ERROR_DOUBLE, 2);
      take_offline_and_swap(0);
      map_write(0, 10, 1'b1);
      ctrl_write(64'h0);
      back_latency[1]  = '{1, 150};
      hold_line[1]     = walk_tail[0];
      hold_line_on[1]  = 1'b1;
      cfg_write(REG_IRQ_STATUS, 64'h7F);
      cfg_write(REG_IRQ_ENABLE, 64'h20);
      cfg_write(REG_PACE, 64'h0);
      cfg_write(REG_RESILVER_PTR, 64'(walk_tail[0]));
      ctrl_write(64'h2);
      for (int index = 0; index < 24; index++) begin
        wait_back_read(1, walk_tail[index], 1, WALK_LIMIT);
      end
      for (int index = 0; index < 40; index++) begin
        read_line({1'b0, walk_tail[$urandom_range(23, 0)]});
        tick(4);
      end
      tick(300);
      for (int poll = 0; poll < 3; poll++) begin
        map_read(0, 10, bit_value);
        if (!bit_value) begin
          fail("failed bit cleared while a line of the granule was still outstanding");
        end
        if (port_irq === 1'b1) begin
          fail("granule reported finished while a line was still outstanding");
        end
        tick(30);
      end
      write_line({1'b0, walk_tail[0]}, random_line());
      tick(40);
      hold_line_on[1] = 1'b0;
      wait_irq(3000, seen);
      if (!seen) begin
        fail("resilver of the granule did not finish");
      end
      map_read(0, 10, bit_value);
      if (bit_value) begin
        fail("failed bit of copy 0 still set after the granule was resilvered");
      end
      map_unsure[0][10] = 1'b0;
      map_bit[0][10]    = 1'b0;
      map_unsure[2][10] = 1'b0;
      map_bit[2][10]    = 1'b1;
      for (int index = 0; index < 24; index++) begin
        if (index != WALK_POISON) begin
          read_line({1'b0, walk_tail[index]}, STATUS_OK);
        end
      end
      wait_upstream();
      tick(50);
      for (int index = 0; index < 24; index++) begin
        if (location(key_of(0, walk_tail[index])).demand_writes +
            location(key_of(0, walk_tail[index])).repair_writes == 0) begin
          fail($sformatf("line %h of the granule never written to copy 0", walk_tail[index]));
        end
      end
      default_knobs();
      end_case();
    endtask

    // DR-6: resilver from an uncorrectable source writes a poisoned codeword
    static task automatic case_dr06();
      logic [63:0] value;
      bit          bit_value;
      begin_case("dr06_resilver_poison");
      if (write_kind(stored(key_of(0, walk_tail[WALK_POISON]))) != 1) begin
        fail("copy 0 of the uncorrectable line was not written with a poisoned codeword");
      end
      for (int index = 1; index < 24; index++) begin
        if (index != WALK_POISON &&
            data_of(stored(key_of(0, walk_tail[index]))) != location(key_of(1, walk_tail[index])).ref_data) begin
          fail($sformatf("line %h not copied to copy 0", walk_tail[index]));
        end
      end
      map_read(2, 10, bit_value);
      if (!bit_value) begin
        fail("resilver progress bit not set after the granule was resilvered");
      end
      for (int poll = 0; poll < 20; poll++) begin
        cfg_read(REG_STATUS, value);
        if (value[2]) begin
          break;
        end
        tick(50);
      end
      if (!value[2]) begin
        fail("STATUS bit 2 (resilver done) not set");
      end
      cfg_read(REG_IRQ_STATUS, value);
      if (!value[5]) begin
        fail("IRQ_STATUS bit 5 (resilver granule finished) not set");
      end
      read_line({1'b0, walk_tail[WALK_POISON]}, STATUS_POISONED);
      wait_upstream();
      end_case();
    endtask

    // The lines below the pointer's line were copied too: the walk started
    // at the first line of the pointer's granule
    static task automatic case_resilver_start();
      begin_case("resilver_start_granule");
      foreach (walk_head[index]) begin
        if (data_of(stored(key_of(0, walk_head[index]))) != location(key_of(1, walk_head[index])).ref_data) begin
          fail($sformatf("line %h, below the pointer's line %h, was not copied to copy 0 before the failed bit cleared",
                         walk_head[index], walk_tail[0]));
        end
        read_line({1'b0, walk_head[index]}, STATUS_OK);
      end
      wait_upstream();
      cfg_write(REG_IRQ_ENABLE, 64'h0);
      rest();
      end_case();
    endtask

    // An offline channel blocks nothing and its reads are reissued
    static task automatic case_offline();
      logic [29:0] lines [24];
      int          reads_before;
      longint      start;
      begin_case("offline_good_copy");
      ranges_off();
      range_write(0, 16, 17, 1'b1);
      for (int index = 0; index < 24; index++) begin
        lines[index] = line_at(16, 10 + index);
        write_line({1'b0, lines[index]}, random_line());
      end
      wait_quiet();
      settle();

      // Reads held on channel 0, the first three lines written behind them
      hold_demand[0] = 1'b1;
      reads_before   = channel_reads[0];
      for (int index = 0; index < 24; index++) begin
        read_line({1'b0, lines[index]}, STATUS_OK);
      end
      for (int index = 0; index < 3; index++) begin
        write_line({1'b0, lines[index]}, random_line());
      end
      start = cycle;
      while (channel_reads[0] < reads_before + 24 && cycle - start < 800) begin
        tick();
      end
      ctrl_write(64'h10);
      wait_ctrl();
      cmd_ready_pct[0] = 0;
      wait_upstream(3000);
      for (int index = 0; index < 4; index++) begin
        write_line({1'b0, lines[index]}, random_line());
      end
      for (int index = 4; index < 8; index++) begin
        read_line({1'b0, lines[index]}, STATUS_OK);
      end
      read_line({1'b0, line_at(20, 5)}, STATUS_POISONED);
      write_line({1'b0, line_at(20, 6)}, random_line());
      wait_upstream(3000);
      hold_demand[0] = 1'b0;
      tick(200);
      cmd_ready_pct[0] = 100;
      ctrl_write(64'h0);
      wait_quiet();
      settle();
      for (int index = 0; index < 4; index++) begin
        write_line({1'b0, lines[index]}, random_line());
      end
      wait_quiet();

      // Copy 0 failed and channel 1 taken offline with reads held on it
      map_write(0, 16, 1'b1);
      hold_demand[1] = 1'b1;
      reads_before   = channel_reads[1];
      for (int index = 8; index < 16; index++) begin
        read_line({1'b0, lines[index]}, STATUS_POISONED);
      end
      write_line({1'b0, lines[8]}, random_line());
      start = cycle;
      while (channel_reads[1] < reads_before + 8 && cycle - start < 800) begin
        tick();
      end
      ctrl_write(64'h20);
      wait_ctrl();
      cmd_ready_pct[1] = 0;
      read_line({1'b0, lines[16]}, STATUS_POISONED);
      read_line({1'b1, line_at(20, 7)}, STATUS_POISONED);
      wait_upstream(3000);
      hold_demand[1] = 1'b0;
      tick(100);
      cmd_ready_pct[1] = 100;
      ctrl_write(64'h0);
      map_write(0, 16, 1'b0);
      wait_quiet();
      settle();
      for (int index = 0; index < 24; index++) begin
        write_line({1'b0, lines[index]}, random_line());
      end
      rest();
      end_case();
    endtask

    // Both failed bits set, answered poisoned without a channel access
    static task automatic case_both_failed();
      logic [29:0] line;
      begin_case("both_copies_failed");
      ranges_off();
      range_write(0, 17, 18, 1'b1);
      line = line_at(17, 44);
      write_line({1'b0, line}, random_line());
      wait_quiet();
      map_write(0, 17, 1'b1);
      map_write(1, 17, 1'b1);
      read_line({1'b0, line}, STATUS_POISONED);
      write_line({1'b0, line}, random_line());
      wait_quiet();
      map_write(0, 17, 1'b0);
      map_write(1, 17, 1'b0);
      read_line({1'b0, line}, STATUS_OK);
      rest();
      end_case();
    endtask

    // A read steered while channel 1 is offline and copy 0 failed, with the
    // CTRL write that brings channel 1 back right behind it
    static task automatic case_online_behind_read();
      logic [29:0] line;
      begin_case("online_behind_read");
      ranges_off();
      range_write(0, 19, 20, 1'b1);
      line = line_at(19, 60);
      write_line({1'b0, line}, random_line());
      wait_quiet();
      settle();
      map_write(0, 19, 1'b1);
      ctrl_write(64'h20);
      wait_ctrl();
      tick(GRACE + 8);
      for (int index = 0; index < 4; index++) begin
        read_line({1'b0, line}, STATUS_POISONED);
        ctrl_write(64'h0);
        wait_upstream();
        ctrl_write(64'h20);
        wait_ctrl();
        tick(GRACE + 8);
      end
      ctrl_write(64'h0);
      map_write(0, 19, 1'b0);
      rest();
      end_case();
    endtask

    // M-1: a window 1 write answered with a decode error kills no resilver
    // repair, so copy 1 of the line gets its poisoned codeword. The walk
    // starts at the granule's first line, where the lines are, and is stopped
    // once they are copied; the failed bit is then cleared by hand.
    static task automatic case_m01();
      logic [29:0] lines [4];
      int          granule;
      longint      start;
      begin_case("m01_decode_write_resilver");
      cfg_write(REG_PACE, 64'h0);
      back_latency[0] = '{4, 4};
      for (int offset = -1; offset < 20; offset++) begin
        granule = 41 + offset;
        ranges_off();
        range_write(0, granule, granule + 1, 1'b1);

        // Copy 1 of the granule is still zeros, and copy 0 of its first line
        // is uncorrectable
        for (int index = 0; index < 4; index++) begin
          lines[index] = line_at(granule, index);
          memory_write(0, lines[index], random_line(), 1'b0);
        end
        inject(0, lines[0], ERROR_DOUBLE, (offset + 1) % 8);
        map_write(1, granule, 1'b1);
        hold_line[0]    = lines[0];
        hold_line_on[0] = 1'b1;
        cfg_write(REG_RESILVER_PTR, 64'(lines[0]));
        ctrl_write(64'h6);
        wait_back_read(0, lines[0], 1 + back_reads_of(0, lines[0]), 2000);

        // Offset -1: the decode error while the source read is held in flight
        if (offset < 0) begin
          write_line({1'b1, lines[0]}, random_line());
          wait_upstream();
          tick(20);
          hold_line_on[0] = 1'b0;
        end else begin
          tick(20);
          hold_line_on[0] = 1'b0;
          tick(offset);
          write_line({1'b1, lines[0]}, random_line());
        end
        start = cycle;
        while ((write_kind(stored(key_of(1, lines[0]))) != 1 ||
                location(key_of(1, lines[3])).repair_writes == 0) && cycle - start < 2000) begin
          tick();
        end
        tick(20);
        if (write_kind(stored(key_of(1, lines[0]))) != 1) begin
          fail($sformatf("offset %0d: copy 1 of line %h holds no poisoned codeword", offset,
                         lines[0]));
        end
        rest();
        map_write(1, granule, 1'b0);
        read_line({1'b0, lines[0]}, STATUS_POISONED);
        read_line({1'b0, lines[1]}, STATUS_OK);
        rest();
      end
      default_knobs();
      rest();
      end_case();
    endtask

    // M-2: copy 1's failed bit set while a read of copy 0 is in flight; the
    // uncorrectable return is answered poisoned, never from the zeroed copy 1
    static task automatic case_m02();
      logic [29:0] line;
      int          reads_before;
      longint      start;
      begin_case("m02_failed_bit_in_flight");
      ranges_off();
      range_write(0, 62, 63, 1'b1);

      // Read held at the channel while the bit is set
      line = line_at(62, 10);
      memory_write(0, line, random_line(), 1'b0);
      inject(0, line, ERROR_DOUBLE, 2);
      hold_demand[0] = 1'b1;
      reads_before   = channel_reads[0];
      read_line({1'b0, line}, STATUS_POISONED);
      start = cycle;
      while (channel_reads[0] == reads_before && cycle - start < 400) begin
        tick();
      end
      map_write(1, 62, 1'b1);
      while (request_queue.size() > 0) begin
        tick();
      end
      tick(10);
      hold_demand[0] = 1'b0;
      wait_upstream();
      map_write(1, 62, 1'b0);
      rest();
      end_case();
    endtask

    // M-2 at the edge of steering: the MAP_DATA write right behind the read,
    // then 1 to 5 requests later, with MAP_ADDR written just before the read
    // or well ahead of it
    static task automatic case_m02_edge();
      logic [29:0] line;
      begin_case("m02_failed_bit_at_steering");
      ranges_off();
      range_write(0, 62, 63, 1'b1);
      for (int gap = 0; gap < 12; gap++) begin
        line = line_at(62, 100 + gap);
        memory_write(0, line, random_line(), 1'b0);
        inject(0, line, ERROR_DOUBLE, gap % 8);
        cfg_write(REG_MAP_ADDR, {46'h0, 2'd1, 1'b0, 15'd62});
        if (gap >= 6) begin
          wait_upstream();
        end
        read_line({1'b0, line}, STATUS_POISONED);
        for (int filler = 0; filler < gap % 6; filler++) begin
          cfg_write(REG_IRQ_ENABLE, 64'h0);
        end
        cfg_write(REG_MAP_DATA, 64'h1);
        wait_upstream();
        map_write(1, 62, 1'b0);
      end
      rest();
      end_case();
    endtask

    // M-5: a read still ahead of the channel queues when its channel goes
    // offline, with the reissue of an earlier read near the same slot; each
    // read is answered once, from copy 1
    static task automatic case_m05();
      logic [29:0]  first;
      logic [29:0]  second;
      logic [511:0] data;
      int           reads_before;
      longint       start;
      begin_case("m05_offline_unqueued_read");
      ranges_off();
      range_write(0, 63, 64, 1'b1);
      demand_latency[0] = '{6, 6};
      for (int stalled = 0; stalled < 2; stalled++) begin
        for (int offset = 0; offset < 24; offset++) begin
          first  = line_at(63, 1000 + 200 * stalled + 4 * offset);
          second = first + 30'd1;
          data   = random_line();
          memory_write(0, first, data, 1'b0);
          memory_write(1, first, data, 1'b0);
          data   = random_line();
          memory_write(0, second, data, 1'b0);
          memory_write(1, second, data, 1'b0);
          inject(0, first, ERROR_DOUBLE, offset % 8);
          reads_before = channel_reads[0];
          read_line({1'b0, first}, STATUS_OK);

          // Stalled: the primary command port stops behind the first read,
          // so later reads wait inside the block
          if (stalled == 1) begin
            start = cycle;
            while (channel_reads[0] == reads_before && cycle - start < 400) begin
              tick();
            end
            cmd_ready_pct[0] = 0;
            for (int index = 0; index < 12; index++) begin
              read_line({1'b0, line_at(63, 6000 + index)}, STATUS_OK);
            end
          end
          tick(offset);
          read_line({1'b0, second}, STATUS_OK);
          ctrl_write(64'h10);
          wait_upstream(3000);
          tick(GRACE + 8);
          cmd_ready_pct[0] = 100;
          ctrl_write(64'h0);
          wait_quiet();
          settle();
        end
      end
      default_knobs();
      rest();
      end_case();
    endtask

    // A read of copy 1, steered while channel 0 was offline, is not reissued
    // to copy 0 once channel 0 has gone offline again before the return; the
    // same for a read of copy 0 and channel 1
    static task automatic case_offline_pulse();
      logic [29:0] line;
      int          copy;
      int          reads_before;
      longint      start;
      begin_case("offline_pulse_other_copy");
      ranges_off();
      range_write(0, 63, 64, 1'b1);
      for (int round = 0; round < 2; round++) begin
        copy = 1 - round;
        line = line_at(63, 50 + round);
        memory_write(0, line, random_line(), 1'b0);
        memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);
        inject(copy, line, ERROR_DOUBLE, 3);
        if (copy == 1) begin
          ctrl_write(64'h10);
          wait_ctrl();
          tick(GRACE + 8);
        end
        hold_demand[copy] = 1'b1;
        reads_before      = channel_reads[copy];
        read_line({1'b0, line}, STATUS_POISONED);
        start = cycle;
        while (channel_reads[copy] == reads_before && cycle - start < 400) begin
          tick();
        end
        if (channel_reads[copy] == reads_before) begin
          fail($sformatf("the read of line %h did not reach channel %0d", line, copy));
        end
        if (copy == 1) begin
          ctrl_write(64'h0);
          wait_ctrl();
          tick(8);
        end
        ctrl_write(64'h10 << (1 - copy));
        wait_ctrl();
        tick(8);
        ctrl_write(64'h0);
        wait_ctrl();
        tick(8);
        hold_demand[copy] = 1'b0;
        wait_upstream();
      end
      rest();
      end_case();
    endtask

    // A read of copy 1 is never reissued to copy 0, whether it was steered
    // there while channel 0 was offline and returns once the channel is back,
    // or steered there with copy 0 failed while channel 0 goes offline at 32
    // offsets around its return, with the primary command port free or stalled
    static task automatic case_copy1_offline_edge();
      logic [29:0] line;
      int          reads_before;
      int          primary_before;
      int          offset;
      longint      start;
      begin_case("copy1_offline_edge");
      ranges_off();
      range_write(0, 61, 62, 1'b1);
      for (int round = 0; round < 65; round++) begin
        line = line_at(61, 10 + round);
        memory_write(0, line, random_line(), 1'b0);
        memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);
        inject(1, line, ERROR_DOUBLE, round % 8);
        if (round == 0) begin
          ctrl_write(64'h10);
          wait_ctrl();
          tick(GRACE + 8);
        end else if (round == 1) begin
          map_write(0, 61, 1'b1);
        end
        hold_demand[1] = 1'b1;
        reads_before   = channel_reads[1];
        primary_before = channel_reads[0];
        read_line({1'b0, line}, STATUS_POISONED);
        start = cycle;
        while (channel_reads[1] == reads_before && cycle - start < 400) begin
          tick();
        end
        if (channel_reads[1] == reads_before) begin
          fail($sformatf("the read of line %h did not reach channel 1", line));
        end

        // Channel 0 back online before the return
        if (round == 0) begin
          ctrl_write(64'h0);
          wait_ctrl();
          tick(8);
          hold_demand[1] = 1'b0;

        // Channel 0 offline around the return. The return is due within 30
        // cycles of its command, so the release alone sets its time.
        end else begin
          offset           = (round - 1) % 32 - 16;
          cmd_ready_pct[0] = (round > 32) ? 0 : 100;
          tick(32);
          if (offset < 0) begin
            ctrl_write(64'h10);
            tick(-offset);
            hold_demand[1] = 1'b0;
          end else begin
            hold_demand[1] = 1'b0;
            tick(offset);
            ctrl_write(64'h10);
          end
          wait_ctrl();
          tick(8);
          ctrl_write(64'h0);
          wait_ctrl();
          cmd_ready_pct[0] = 100;
        end

        wait_upstream();
        tick(8);
        if (channel_reads[0] != primary_before) begin
          fail($sformatf("the read of line %h was reissued to copy 0", line));
        end
      end
      map_write(0, 61, 1'b0);
      rest();
      end_case();
    endtask

    // A mirrored write that reaches copy 0 alone while channel 1 is offline
    // leaves copy 1's failed bit of its granule set once the channel is back,
    // so an uncorrectable copy 0 is not retried on copy 1
    static task automatic case_missed_reissue();
      logic [29:0] line;
      bit          bit_value;
      begin_case("offline_missed_reissue");
      ranges_off();
      range_write(0, 24, 25, 1'b1);
      line = line_at(24, 300);
      write_line({1'b0, line}, random_line());
      wait_quiet();
      ctrl_write(64'h20);
      write_line({1'b0, line}, random_line());
      wait_quiet();
      tick(GRACE + 8);
      ctrl_write(64'h0);
      map_read(1, 24, bit_value);
      if (!bit_value) begin
        fail("copy 1's failed bit is clear after channel 1 missed a write of the granule");
      end
      inject(0, line, ERROR_DOUBLE, 4);
      read_line({1'b0, line}, STATUS_POISONED);
      wait_upstream();
      rest();
      end_case();
    endtask

    // The same with channel 0 offline: patrol skips the granule, so the only
    // copy of the later write is never repaired with the earlier data
    static task automatic case_missed_patrol();
      logic [29:0]  line;
      logic [511:0] later;
      logic [63:0]  value;
      int           repairs;
      int           reads [2];
      int           id;
      int           status;
      begin_case("offline_missed_patrol");
      ranges_off();
      range_write(0, 25, 26, 1'b1);
      line  = line_at(25, 300);
      later = random_line();
      write_line({1'b0, line}, random_line());
      wait_quiet();
      ctrl_write(64'h10);
      write_line({1'b0, line}, later);
      wait_quiet();
      tick(GRACE + 8);
      ctrl_write(64'h0);
      wait_ctrl();
      tick(GRACE + 8);
      repairs  = location(key_of(1, line)).repair_writes;
      reads[0] = back_reads_of(0, line);
      reads[1] = back_reads_of(1, line);
      cfg_write(REG_PACE, 64'h1);
      cfg_write(REG_PATROL_PTR, 64'(line));
      ctrl_write(64'h1);
      tick(400);
      rest();
      if (back_reads_of(0, line) != reads[0] || back_reads_of(1, line) != reads[1]) begin
        fail("patrol read a line of a granule in which copy 0 missed a write");
      end
      if (location(key_of(1, line)).repair_writes != repairs) begin
        fail("copy 1, the only copy of the later write, was repaired");
      end
      send(OP_READ, {1'b0, line}, '0, '0, STATUS_OK, 1'b1, id);
      wait_response(id, value, status);
      if (value != later[63:0]) begin
        fail($sformatf("read of line %h returned %h, not the later write %h", line, value,
                       later[63:0]));
      end
      rest();
      end_case();
    endtask

    // Channel 1 taken offline while a mirrored write's command, or its write
    // data, waits at the mirror port, which is released at offsets around the
    // CTRL write's acceptance. The write reaches copy 1 only if its command and
    // both beats were taken by that edge; otherwise copy 1's failed bit of its
    // granule is set. The model decides each offset from the edges seen.
    static task automatic case_missed_queued();
      logic [29:0] line;
      int          granule;
      int          outcome [2][2];
      bit          failed;
      bit          bit_value;
      begin_case("offline_missed_queued");
      outcome = '{'{0, 0}, '{0, 0}};
      for (int stall = 0; stall < 2; stall++) begin
        for (int offset = -6; offset < 4; offset++) begin
          granule = 200 + 10 * stall + offset + 6;
          ranges_off();
          range_write(0, granule, granule + 1, 1'b1);
          line = line_at(granule, 7);
          write_line({1'b0, line}, random_line());
          wait_quiet();
          if (stall == 0) begin
            cmd_ready_pct[1] = 0;
          end else begin
            wdat_ready_pct[1] = 0;
          end
          write_line({1'b0, line}, random_line());
          wait_upstream();
          tick(12);

          // Port released, then the CTRL write, or the other way round
          if (offset < 0) begin
            cmd_ready_pct[1]  = 100;
            wdat_ready_pct[1] = 100;
            tick(-offset);
            ctrl_write(64'h20);
          end else begin
            ctrl_write(64'h20);
            tick(offset);
            cmd_ready_pct[1]  = 100;
            wdat_ready_pct[1] = 100;
          end
          wait_ctrl();
          wait_upstream();
          tick(GRACE + 8);
          ctrl_write(64'h0);
          wait_ctrl();
          failed = map_bit[1][granule];
          outcome[stall][failed]++;
          map_read(1, granule, bit_value);
          inject(0, line, ERROR_DOUBLE, (offset + 6) % 8);
          read_line({1'b0, line});
          wait_upstream();
          note($sformatf("%s stalled, port released %0d cycles %s the CTRL write: %s",
                         (stall == 0) ? "command" : "write data", (offset < 0) ? -offset : offset,
                         (offset < 0) ? "before" : "after",
                         failed ? "copy 1 failed" : "write reached copy 1"));
        end
        if (outcome[stall][0] == 0 || outcome[stall][1] == 0) begin
          fail($sformatf("%s stalled: the sweep never crossed the edge (%0d reached, %0d failed)",
                         (stall == 0) ? "command" : "write data", outcome[stall][0],
                         outcome[stall][1]));
        end
      end
      default_knobs();
      rest();
      end_case();
    endtask

    // A failed bit set for another granule stops no reissue: the read of a
    // line whose first copy returns uncorrectable is reissued to copy 1 and
    // answered with its data
    static task automatic case_failed_other_granule();
      logic [29:0]  line;
      logic [511:0] data;
      int           reads_before;
      longint       start;
      begin_case("failed_bit_other_granule");
      ranges_off();
      range_write(0, 28, 32, 1'b1);
      demand_latency[0] = '{40, 40};
      for (int offset = 5; offset <= 15; offset += 2) begin
        line = line_at(28, 600 + offset);
        data = random_line();
        memory_write(0, line, data, 1'b0);
        memory_write(1, line, data, 1'b0);
        inject(0, line, ERROR_DOUBLE, offset % 8);
        reads_before = channel_reads[0];
        read_line({1'b0, line}, STATUS_OK);
        start = cycle;
        while (channel_reads[0] == reads_before && cycle - start < 400) begin
          tick();
        end
        tick(offset - 5);
        map_write(1, 30, 1'b1);
        wait_upstream();
        map_write(1, 30, 1'b0);
      end
      default_knobs();
      rest();
      end_case();
    endtask

    // A read of copy 0, steered while channel 1 was offline, is not reissued
    // to copy 1 once the channel is back before the uncorrectable return
    static task automatic case_copy0_online_return();
      logic [29:0] line;
      int          reads_before;
      int          mirror_before;
      longint      start;
      begin_case("copy0_online_before_return");
      ranges_off();
      range_write(0, 66, 67, 1'b1);
      for (int round = 0; round < 4; round++) begin
        line = line_at(66, 10 + round);
        memory_write(0, line, random_line(), 1'b0);
        memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);
        inject(0, line, ERROR_DOUBLE, round);
        ctrl_write(64'h20);
        wait_ctrl();
        tick(GRACE + 8);
        hold_demand[0] = 1'b1;
        reads_before   = channel_reads[0];
        mirror_before  = channel_reads[1];
        read_line({1'b0, line}, STATUS_POISONED);
        start = cycle;
        while (channel_reads[0] == reads_before && cycle - start < 400) begin
          tick();
        end
        if (channel_reads[0] == reads_before) begin
          fail($sformatf("the read of line %h did not reach channel 0", line));
        end
        ctrl_write(64'h0);
        wait_ctrl();
        tick(1 + 6 * round);
        hold_demand[0] = 1'b0;
        wait_upstream();
        tick(8);
        if (channel_reads[1] != mirror_before) begin
          fail($sformatf("the read of line %h was reissued to copy 1", line));
        end
      end
      rest();
      end_case();
    endtask

    // Channel 1 taken offline while one mirrored write waits at its port. Each
    // round sends exactly one write to channel 1, so 16 rounds meet every
    // place that tracks writes not yet taken, and the second pass gives each
    // place the complement of the first pass's granule. Copy 1's failed bit
    // is set for exactly the write's granule.
    static task automatic case_missed_each_place();
      int granule;
      bit bit_value;
      begin_case("offline_missed_each_place");
      ranges_off();
      for (int pass = 0; pass < 2; pass++) begin
        for (int round = 0; round < 16; round++) begin
          granule = (16'h2A50 ^ round) ^ ((pass == 1) ? 16'h7FFF : 16'h0);
          range_write(0, granule, granule + 1, 1'b1);
          if (pass == 0) begin
            cmd_ready_pct[1] = 0;
          end else begin
            wdat_ready_pct[1] = 0;
          end
          write_line({1'b0, line_at(granule, 100 + round)}, random_line());
          wait_upstream();
          tick(12);
          ctrl_write(64'h20);
          wait_ctrl();
          tick(GRACE + 8);
          cmd_ready_pct[1]  = 100;
          wdat_ready_pct[1] = 100;
          ctrl_write(64'h0);
          wait_ctrl();
          map_read(1, granule, bit_value);
          if (!bit_value) begin
            fail($sformatf("pass %0d round %0d: copy 1's failed bit of granule %h is clear after channel 1 missed a write of it",
                           pass, round, granule));
          end
          map_write(1, granule, 1'b0);
        end
      end
      default_knobs();
      rest();
      end_case();
    endtask

    // The failed bit of a write that copy c misses, on its way to the map
    // port, meets a MAP_DATA write of the other copy's bit of the same
    // granule, at 12 offsets: both bits end as they were written
    static task automatic case_missed_meets_map_data();
      int granule;
      bit bit_value;
      begin_case("missed_bit_meets_map_data");
      ranges_off();
      for (int channel = 0; channel < 2; channel++) begin
        for (int offset = 0; offset < 12; offset++) begin
          granule = 80 + 12 * channel + offset;
          range_write(0, granule, granule + 1, 1'b1);
          cfg_write(REG_MAP_ADDR, {46'h0, 2'(1 - channel), 1'b0, 15'(granule)});
          ctrl_write(64'h10 << channel);
          wait_ctrl();
          wait_upstream();
          tick(GRACE + 8);
          write_line({1'b0, line_at(granule, 5)}, random_line());
          tick(offset);
          cfg_write(REG_MAP_DATA, 64'h0);
          wait_upstream();
          ctrl_write(64'h0);
          wait_ctrl();
          map_read(channel, granule, bit_value);
          if (!bit_value) begin
            fail($sformatf("offset %0d: copy %0d's failed bit of granule %0d is clear after a MAP_DATA write of copy %0d's bit",
                           offset, channel, granule, 1 - channel));
          end
          map_write(channel, granule, 1'b0);
        end
      end
      rest();
      end_case();
    endtask

    // ------------------------------------------------------------------------
    // Repairs dropped with the target queue
    // ------------------------------------------------------------------------

    // Resilver of granule g into the target copy, whose command port stalls
    // from the edge that takes the repair of line 32,763. The last four
    // repairs wait in its queue when the failed bit clears, and the CTRL
    // write that takes the target offline drops them. Back online, the
    // copy's failed bit of g reads 1 and reads of those lines stay off it.
    static task automatic case_missed_repair(int target);
      int          granule;
      int          source;
      logic [29:0] line;
      logic [63:0] value;
      logic [63:0] offline_ctrl;
      bit          bit_value;
      int          reads_before;
      longint      start;
      begin_case($sformatf("offline_missed_repair_copy%0d", target));
      source  = 1 - target;
      granule = 300 + 10 * target;
      ranges_off();
      range_write(0, granule, granule + 2, 1'b1);
      for (int offset = 32752; offset < 32768; offset++) begin
        write_line({1'b0, line_at(granule, offset)}, random_line());
      end
      wait_quiet();
      settle();

      // DIMM swap of the target copy
      map_write(target, granule, 1'b1);
      map_write(target, granule + 1, 1'b1);
      take_offline_and_swap(target);
      ctrl_write(64'h0);
      wait_ctrl();

      // Resilver until the target port stalls
      stall_after_line[target] = line_at(granule, 32763);
      stall_after_on[target]   = 1'b1;
      cfg_write(REG_IRQ_STATUS, 64'h7F);
      cfg_write(REG_PACE, 64'h0);
      cfg_write(REG_RESILVER_PTR, 64'(line_at(granule, 0)));
      ctrl_write(64'h2 | (64'(target) << 2));
      start = cycle;
      while (!stall_held[target] && cycle - start < WALK_LIMIT) begin
        tick();
      end
      stall_after_on[target] = 1'b0;
      if (!stall_held[target]) begin
        fail($sformatf("no repair of line %h reached channel %0d", line_at(granule, 32763), target));
      end
      tick(20);
      map_read(target, granule, bit_value);
      cfg_read(REG_IRQ_STATUS, value);
      if (bit_value || !value[5]) begin
        fail($sformatf("granule %0d not reported resilvered while its last repairs wait (failed bit %0d, IRQ_STATUS %h)",
                       granule, bit_value, value));
      end
      resilver_cleared(target, granule);

      // Target offline with the repairs queued, then back
      offline_ctrl = 64'h2 | (64'(target) << 2) | (64'h10 << target);
      ctrl_write(offline_ctrl);
      wait_ctrl();
      tick(120);
      ctrl_write(64'h0);
      wait_ctrl();
      map_read(target, granule, bit_value);
      if (!bit_value) begin
        fail($sformatf("copy %0d's failed bit of granule %0d is clear after channel %0d dropped repairs of it",
                       target, granule, target));
      end

      // Reads of the dropped lines: the source is uncorrectable, the target failed
      reads_before = channel_reads[target];
      for (int offset = 32764; offset < 32768; offset++) begin
        line = line_at(granule, offset);
        inject(source, line, ERROR_DOUBLE, offset % 8);
        read_line({1'b0, line}, STATUS_POISONED);
      end
      wait_upstream();
      tick(8);
      if (channel_reads[target] != reads_before) begin
        fail($sformatf("%0d reads of lines whose repairs were dropped reached copy %0d",
                       channel_reads[target] - reads_before, target));
      end
      default_knobs();
      rest();
      end_case();
    endtask

    // ------------------------------------------------------------------------
    // Reads behind writes that miss an offline copy
    // ------------------------------------------------------------------------

    // Issue of every read in the log, from its acceptance to its command
    // valid on channel 0; -1 for a read without a command
    static function automatic void reads_logged(output int latency [$], output logic [29:0] lines [$],
                                                output longint accepted [$]);
      longint seen;
      latency.delete();
      lines.delete();
      accepted.delete();
      foreach (accept_log[entry]) begin
        if (accept_log[entry].op == OP_READ) begin
          seen = first_command(0, 1'b0, accept_log[entry].addr[29:0], accept_log[entry].at);
          latency.push_back((seen < 0) ? -1 : int'(seen - accept_log[entry].at));
          lines.push_back(accept_log[entry].addr[29:0]);
          accepted.push_back(accept_log[entry].at);
        end
      end
    endfunction

    // Channel 1 offline, block idle: a mirrored write to a granule whose
    // copy 1 bit is still clear, its beats taken ahead, then 0 to 5
    // configuration reads and a read of another granule, back to back. The
    // read's command is valid within 4 cycles. Beats at the two edges before
    // the write and three reads between must come up at least once.
    static task automatic case_missed_read_issue();
      logic [511:0] data;
      logic [29:0]  line;
      int           latency [$];
      logic [29:0]  lines [$];
      longint       accepted [$];
      int           id;
      int           cfg_id;
      int           between;
      int           write_at;
      int           exact;
      string        where;
      begin_case("offline_missed_read_issue");
      ranges_off();
      range_write(0, 400, 440, 1'b1);
      ctrl_write(64'h20);
      wait_ctrl();
      tick(GRACE + 8);
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      exact        = 0;
      for (int round = 0; round < 24; round++) begin
        between = round / 4;
        line    = line_at(439, 10 + round);
        data    = random_line();
        wait_quiet();
        accept_log.delete();
        command_log.delete();
        beat_log.delete();
        port_log_on = 1'b1;
        write_beats(data);
        tick(round % 4);
        write_request({1'b0, line_at(400 + round, 20)}, data);
        for (int count = 0; count < between; count++) begin
          send(OP_CFG_READ, {23'h0, REG_PACE}, '0, '0, -1, 1'b0, cfg_id);
        end
        send(OP_READ, {1'b0, line}, '0, '0, STATUS_OK, 1'b0, id);
        wait_upstream();
        tick(8);
        port_log_on = 1'b0;
        where = $sformatf("round %0d, %0d configuration reads between", round, between);
        write_at = int'(accept_log[0].at);
        if (between == 3 && accept_log.size() == 5 && accept_log[4].at == write_at + 4 &&
            beat_log.size() == 2 && beat_log[0] == write_at - 2 && beat_log[1] == write_at - 1) begin
          exact++;
        end
        reads_logged(latency, lines, accepted);
        if (latency.size() != 1 || latency[0] < 0) begin
          fail($sformatf("%s: no command of the read on channel 0", where));
        end else if (latency[0] > ISSUE_LIMIT) begin
          fail($sformatf("%s: read accepted at cycle %0d has its command valid after %0d cycles, more than %0d",
                         where, accepted[0], latency[0], ISSUE_LIMIT));
        end
        if (!probe_reason.exists(id) || probe_reason[id] >= 0) begin
          fail($sformatf("%s: the read issue probe left the read out (%s)", where,
                         probe_reason.exists(id) ? wait_name(probe_reason[id]) : "not seen"));
        end
      end
      if (exact == 0) begin
        fail("no round had the beats at the two edges before the write and three reads between");
      end
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      ctrl_write(64'h0);
      wait_ctrl();
      rest();
      end_case();
    endtask

    // A MAP_DATA write of the pending row's bit must not overwrite the bits of
    // missed writes merged into that row while reads hold the map port
    static task automatic case_missed_merged_map_write();
      logic [511:0] data [2];
      bit           value;
      int           id;
      int           granule;
      begin_case("offline_missed_merged_map_write");
      ranges_off();
      range_write(0, 600, 660, 1'b1);
      ctrl_write(64'h20);
      wait_ctrl();
      tick(GRACE + 8);
      for (int round = 0; round < 12; round++) begin
        granule = 600 + 4 * round;
        wait_quiet();
        cfg_write(REG_MAP_ADDR, {46'h0, 2'd1, 1'b0, 15'(granule)});
        wait_upstream();
        tick(4);
        foreach (data[index]) begin
          data[index] = random_line();
          write_beats(data[index]);
        end
        tick(4);
        write_request({1'b0, line_at(granule, 5)}, data[0]);
        for (int count = 0; count < 1 + round % 3; count++) begin
          send(OP_READ, {1'b0, line_at(650, 16 * round + count)}, '0, '0, STATUS_OK, 1'b0, id);
        end
        write_request({1'b0, line_at(granule + 1, 5)}, data[1]);
        for (int count = 0; count < 2 + round / 3; count++) begin
          send(OP_READ, {1'b0, line_at(650, 16 * round + 8 + count)}, '0, '0, STATUS_OK, 1'b0, id);
        end
        cfg_write(REG_MAP_DATA, 64'h1);
        wait_upstream();
        tick(16);
      end
      ctrl_write(64'h0);
      wait_ctrl();
      for (int round = 0; round < 12; round++) begin
        granule = 600 + 4 * round;
        for (int offset = 0; offset < 2; offset++) begin
          map_read(1, granule + offset, value);
          if (value != 1'b1) begin
            fail($sformatf("round %0d: copy 1's failed bit of granule %0d reads 0 after a write missed it",
                           round, granule + offset));
          end
        end
      end
      for (int round = 0; round < 12; round++) begin
        map_write(1, 600 + 4 * round, 1'b0);
        map_write(1, 601 + 4 * round, 1'b0);
      end
      rest();
      end_case();
    endtask

    // Channel 1 offline: mirrored writes to granules stride apart alternate
    // with reads of another granule, the beats of the writes sent ahead of
    // them. Every read's command is valid within limit cycles.
    static task automatic case_missed_alternating(string name, int stride, int limit);
      logic [511:0] data [32];
      int           latency [$];
      logic [29:0]  lines [$];
      longint       accepted [$];
      int           ids [$];
      int           id;
      int           late;
      int           first;
      int           largest;
      int           left_out [WAITS];
      string        reasons;
      begin_case(name);
      ranges_off();
      range_write(0, 450, 490 + 32 * stride, 1'b1);
      ctrl_write(64'h20);
      wait_ctrl();
      tick(GRACE + 8);
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      wait_quiet();
      accept_log.delete();
      command_log.delete();
      port_log_on = 1'b1;
      foreach (data[round]) begin
        data[round] = random_line();
        write_beats(data[round]);
      end
      tick(8);
      foreach (data[round]) begin
        write_request({1'b0, line_at(450 + stride * round, 30)}, data[round]);
        send(OP_READ, {1'b0, line_at(489, round)}, '0, '0, STATUS_OK, 1'b0, id);
        ids.push_back(id);
      end
      wait_upstream();
      tick(8);
      port_log_on = 1'b0;
      // One error for the whole stream, so the run goes on to its memory check
      reads_logged(latency, lines, accepted);
      late    = 0;
      first   = -1;
      largest = 0;
      foreach (latency[index]) begin
        if (latency[index] < 0 || latency[index] > limit) begin
          late++;
          if (first < 0) begin
            first = index;
          end
        end
        if (latency[index] > largest) begin
          largest = latency[index];
        end
      end
      left_out = '{default: 0};
      foreach (ids[index]) begin
        if (probe_reason.exists(ids[index]) && probe_reason[ids[index]] >= 0) begin
          left_out[probe_reason[ids[index]]]++;
        end
      end
      reasons = "";
      foreach (left_out[reason]) begin
        if (left_out[reason] > 0) begin
          reasons = {reasons, $sformatf(" %s %0d", wait_name(reason), left_out[reason])};
        end
      end
      note($sformatf("%0d reads between writes that miss copy 1: largest issue %0d cycles; left out by the probe:%s",
                     latency.size(), largest, (reasons == "") ? " none" : reasons));
      if (latency.size() != 32) begin
        fail($sformatf("%0d of the 32 reads logged", latency.size()));
      end else if (late > 0) begin
        fail($sformatf("%0d of 32 reads between writes that miss copy 1 over %0d cycles, largest %0d (first: line %h accepted at cycle %0d)",
                       late, limit, largest, lines[first], accepted[first]));
      end
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      ctrl_write(64'h0);
      wait_ctrl();
      rest();
      end_case();
    endtask

    // ========================================================================
    // Directed: read issue and rate with a channel offline
    // ========================================================================

    // Granules 1024 to 1535 (map rows 8 to 11) mirrored, both schedulers and
    // up_rsp always ready, the given CTRL value taken and the block idle
    static task automatic offline_rate_setup(logic [63:0] control);
      default_knobs();
      ranges_off();
      range_write(0, 1024, 1536, 1'b1);
      ctrl_write(control);
      wait_ctrl();
      tick(GRACE + 8);
      wait_quiet();
    endtask

    // Requests at given cycles from the first one's acceptance, each write's
    // beats taken ahead of it: the command latency of every read (-1 for
    // none) on its channel and the probe's reason for it. With exact set,
    // every request must be accepted at its cycle. A configuration write
    // takes its register from line bits 7:0 and its value from bits 29:8.
    static task automatic timed_stream(string where, logic [2:0] ops [$], logic [29:0] lines [$],
                                       int at [$], int channel, bit exact,
                                       output int latency [$], output int reasons [$]);
      logic [511:0] data [$];
      int           ids [$];
      int           id;
      longint       start;
      longint       seen;
      latency.delete();
      reasons.delete();
      foreach (ops[index]) begin
        data.push_back(random_line());
        if (ops[index] == OP_WRITE) begin
          write_beats(data[index]);
        end
      end
      while (beat_queue.size() > 0) begin
        tick();
      end
      tick(2);
      accept_log.delete();
      command_log.delete();
      port_log_on = 1'b1;
      foreach (ops[index]) begin
        request_gap = (index == 0) ? 0 : at[index] - at[index - 1] - 1;
        if (ops[index] == OP_WRITE) begin
          write_request({(index < stream_window.size()) && stream_window[index], lines[index]},
                        data[index]);
          ids.push_back(-1);
        end else if (ops[index] == OP_READ) begin
          send(OP_READ, {1'b0, lines[index]}, '0, '0, STATUS_OK, 1'b0, id);
          ids.push_back(id);
        end else if (ops[index] == OP_CFG_WRITE) begin
          send(OP_CFG_WRITE, {23'h0, lines[index][7:0]}, 64'(lines[index][29:8]), '0, -1, 1'b0, id);
          ids.push_back(-1);
        end else begin
          send(OP_CFG_READ, {23'h0, lines[index][7:0]}, '0, '0, -1, 1'b0, id);
          ids.push_back(-1);
        end
      end
      stream_window.delete();
      wait_upstream();
      tick(8);
      port_log_on = 1'b0;

      if (accept_log.size() != ops.size()) begin
        fail($sformatf("%s: %0d of %0d requests logged", where, accept_log.size(), ops.size()));
        return;
      end
      start = accept_log[0].at;
      foreach (ops[index]) begin
        if (exact && accept_log[index].at - start != at[index]) begin
          fail($sformatf("%s: request %0d accepted at cycle %0d, not %0d", where, index,
                         accept_log[index].at - start, at[index]));
        end
        if (ops[index] == OP_READ) begin
          seen = first_command(channel, 1'b0, lines[index], accept_log[index].at);
          latency.push_back((seen < 0) ? -1 : int'(seen - accept_log[index].at));
          reasons.push_back(probe_reason.exists(ids[index]) ? probe_reason[ids[index]] : -2);
        end
      end
    endtask

    static function automatic string latency_text(int latency [$], int reasons [$]);
      string text;
      text = "";
      foreach (latency[index]) begin
        text = {text, (index == 0) ? "" : ", ", $sformatf("%0d", latency[index])};
        if (reasons[index] >= 0) begin
          text = {text, $sformatf(" (%s)", wait_name(reasons[index]))};
        end
      end
      return text;
    endfunction

    // Writes of rows 8, 9 and 10 two cycles apart, then three reads of row 11
    // back to back, channel 1 offline: every read within the limit
    static task automatic case_offline_row_writes();
      logic [2:0]  ops [$];
      logic [29:0] lines [$];
      int          at [$];
      int          latency [$];
      int          reasons [$];
      begin_case("offline_row_writes_read_issue");
      offline_rate_setup(64'h20);
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      ops   = '{OP_WRITE, OP_WRITE, OP_WRITE, OP_READ, OP_READ, OP_READ};
      lines = '{30'h02000064, 30'h02400065, 30'h02800066, 30'h02C28003, 30'h02C28004, 30'h02C28005};
      at    = '{0, 2, 4, 5, 6, 7};
      timed_stream("rows 8 to 10", ops, lines, at, 0, 1'b1, latency, reasons);
      note($sformatf("reads behind writes of rows 8, 9 and 10: %s cycles", latency_text(latency, reasons)));
      foreach (latency[index]) begin
        if (latency[index] < 0 || latency[index] > ISSUE_LIMIT) begin
          fail($sformatf("read %0d behind writes that miss copy 1 in rows 8 to 10: command valid after %0d cycles, more than %0d",
                         index, latency[index], ISSUE_LIMIT));
        end
      end
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      ctrl_write(64'h0);
      wait_ctrl();
      rest();
      end_case();
    endtask

    // One request a cycle, writes of rows 8, 9, 10 and 8 among reads, first
    // with both channels online and then with channel 1 offline: offline, no
    // read may be later than online, and the probe holds both runs
    static task automatic case_offline_mixed_rows();
      logic [2:0]  ops [$];
      logic [29:0] lines [$];
      int          at [$];
      int          online [$];
      int          online_reasons [$];
      int          latency [$];
      int          reasons [$];
      begin_case("offline_mixed_rows_read_issue");
      ops   = '{OP_WRITE, OP_READ, OP_READ, OP_WRITE, OP_WRITE, OP_READ, OP_WRITE, OP_READ, OP_READ};
      lines = '{line_at(1025, 16'h70), line_at(1413, 16'h10), line_at(1413, 16'h11),
                line_at(1153, 16'h71), line_at(1281, 16'h72), line_at(1413, 16'h12),
                line_at(1026, 16'h73), line_at(1413, 16'h13), line_at(1413, 16'h14)};
      at    = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      offline_rate_setup(64'h0);
      timed_stream("online", ops, lines, at, 0, 1'b1, online, online_reasons);
      offline_rate_setup(64'h20);
      timed_stream("channel 1 offline", ops, lines, at, 0, 1'b1, latency, reasons);
      note($sformatf("online: %s cycles", latency_text(online, online_reasons)));
      note($sformatf("channel 1 offline: %s cycles", latency_text(latency, reasons)));
      foreach (latency[index]) begin
        if (latency[index] < 0 || online[index] < 0) begin
          fail($sformatf("read %0d has no command (online %0d, offline %0d)", index, online[index],
                         latency[index]));
        end else if (latency[index] > online[index]) begin
          fail($sformatf("read %0d: command valid after %0d cycles with channel 1 offline, %0d online",
                         index, latency[index], online[index]));
        end
      end
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      ctrl_write(64'h0);
      wait_ctrl();
      rest();
      end_case();
    endtask

    // Random streams of mirrored writes in rows 8 to 11, reads,
    // configuration reads and MAP_DATA reads and writes with one channel
    // offline, the writes' beats taken ahead (at most four writes a burst,
    // which the intake's eight beat places hold): the probe holds every read
    // to the limit. The missed copy's granules (offsets 0-49 of a row for
    // copy 1, 70-119 for copy 0) are kept apart, so that reads always find
    // the online copy healthy. Offset 66 is left out, since
    // offline_missed_alternating_rows failed copy 1 there. Each burst opens
    // with a MAP_ADDR write that selects a bit of the offline copy among its
    // missed granules, and MAP_DATA writes only set that bit.
    static task automatic case_offline_random_rows(int channel);
      logic [2:0]  ops [$];
      logic [29:0] lines [$];
      int          at [$];
      int          latency [$];
      int          reasons [$];
      int          choice;
      int          base;
      int          late;
      int          count;
      int          measured;
      int          writes;
      begin_case($sformatf("offline_random_rows_channel%0d", channel));
      offline_rate_setup(64'h10 << channel);
      probe_clear();
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      base         = (channel == 1) ? 0 : 70;
      late         = 0;
      count        = 0;
      for (int burst = 0; burst < 60; burst++) begin
        ops.delete();
        lines.delete();
        at.delete();
        writes = 0;
        ops.push_back(OP_CFG_WRITE);
        lines.push_back({4'h0, 2'(channel), 1'b0,
                         15'(128 * int'($urandom_range(11, 8)) + base + int'($urandom_range(49, 0))),
                         REG_MAP_ADDR});
        at.push_back(0);
        for (int index = 1; index < 13; index++) begin
          choice = int'($urandom_range(99, 0));
          if (choice < 35 && writes < 4) begin
            writes++;
            ops.push_back(OP_WRITE);
            lines.push_back(line_at(128 * int'($urandom_range(11, 8)) + base + int'($urandom_range(49, 0)),
                                    int'($urandom_range(32767, 0))));
          end else if (choice < 85 || choice < 35) begin
            ops.push_back(OP_READ);
            lines.push_back(line_at(128 * int'($urandom_range(11, 8)) + ((choice < 60) ? base : 120) +
                                    int'($urandom_range(((choice < 60) ? 49 : 7), 0)),
                                    int'($urandom_range(32767, 0))));
          end else if (choice < 90) begin
            ops.push_back(OP_CFG_READ);
            lines.push_back(30'((choice < 87) ? REG_CTRL : (choice < 89) ? REG_PACE : REG_ID));
          end else if (choice < 95) begin
            ops.push_back(OP_CFG_READ);
            lines.push_back(30'(REG_MAP_DATA));
          end else begin
            ops.push_back(OP_CFG_WRITE);
            lines.push_back({22'h1, REG_MAP_DATA});
          end
          at.push_back(at[index - 1] + 1 + ((int'($urandom_range(3, 0)) == 0) ? int'($urandom_range(3, 1)) : 0));
        end
        timed_stream($sformatf("burst %0d", burst), ops, lines, at, 1 - channel, 1'b0, latency,
                     reasons);
        foreach (latency[index]) begin
          count++;
          if (latency[index] < 0 || (latency[index] > ISSUE_LIMIT && reasons[index] < 0)) begin
            late++;
          end
        end
      end
      measured = probe_count;
      note(probe_summary());
      note($sformatf("%0d reads, %0d over %0d cycles without a reason", count, late, ISSUE_LIMIT));
      if (measured < count / 2) begin
        fail($sformatf("read issue: only %0d of %0d reads measured", measured, count));
      end
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      ctrl_write(64'h0);
      wait_ctrl();
      rest();
      end_case();
    endtask

    // Mirrored writes and reads alternating as fast as the block takes them,
    // each write in another map row than the one before, one channel
    // offline: a write and a read every 2 cycles, and each path at one line
    // every 2 cycles, over pairs 200 to 1,200 of 1,500
    static task automatic case_offline_pair_rate(int channel);
      logic [511:0] data [$];
      logic [29:0]  line;
      longint       pairs [$];
      longint       writes [$];
      longint       reads [$];
      int           base;
      int           id;
      real          pair_rate;
      real          write_rate;
      real          read_rate;
      real          answer_rate;
      begin_case($sformatf("offline_pair_rate_channel%0d", channel));
      offline_rate_setup(64'h10 << channel);
      base = (channel == 1) ? 0 : 70;

      // A fixed return latency, so that the response rate is the block's own
      demand_latency[1 - channel] = '{24, 24};
      probe_clear();
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      for (int pair = 0; pair < 1500; pair++) begin
        data.push_back(random_line());
        write_beats(data[pair]);
      end
      accept_log.delete();
      command_log.delete();
      read_times.delete();
      port_log_on = 1'b1;
      rate_on     = 1'b1;
      for (int pair = 0; pair < 1500; pair++) begin
        line = line_at(128 * (8 + pair % 4) + base + int'($urandom_range(49, 0)),
                       int'($urandom_range(32767, 0)));
        write_request({1'b0, line}, data[pair]);
        line = line_at(128 * int'($urandom_range(11, 8)) + 120 + int'($urandom_range(7, 0)),
                       int'($urandom_range(32767, 0)));
        send(OP_READ, {1'b0, line}, '0, '0, STATUS_OK, 1'b0, id);
      end
      wait_upstream(40000);
      tick(8);
      port_log_on = 1'b0;
      rate_on     = 1'b0;

      // Pairs by their read's acceptance, paths at the online channel's command port
      foreach (accept_log[index]) begin
        if (accept_log[index].op == OP_READ) begin
          pairs.push_back(accept_log[index].at);
        end
      end
      foreach (command_log[index]) begin
        if (command_log[index].channel == 1 - channel && command_log[index].tag < 64) begin
          if (command_log[index].write) begin
            writes.push_back(command_log[index].at);
          end else begin
            reads.push_back(command_log[index].at);
          end
        end
      end
      if (pairs.size() != 1500 || writes.size() < 1500 || reads.size() < 1500 || read_times.size() < 1500) begin
        fail($sformatf("%0d pairs, %0d write and %0d read commands, %0d responses logged, not 1500",
                       pairs.size(), writes.size(), reads.size(), read_times.size()));
      end else begin
        pair_rate   = real'(pairs[1199] - pairs[199]) / 1000.0;
        write_rate  = real'(writes[1199] - writes[199]) / 1000.0;
        read_rate   = real'(reads[1199] - reads[199]) / 1000.0;
        answer_rate = real'(read_times[1199] - read_times[199]) / 1000.0;
        note($sformatf("channel %0d offline: %0.3f cycles a write and read pair; write commands %0.3f, read commands %0.3f, read responses %0.3f cycles a line",
                       channel, pair_rate, write_rate, read_rate, answer_rate));
        if (pair_rate > 2.0) begin
          fail($sformatf("channel %0d offline: %0.3f cycles a write and read pair, more than 2.0",
                         channel, pair_rate));
        end
        if (write_rate > 2.0 || read_rate > 2.0 || answer_rate > 2.0) begin
          fail($sformatf("channel %0d offline: a path slower than a line every 2 cycles (writes %0.3f, reads %0.3f, responses %0.3f)",
                         channel, write_rate, read_rate, answer_rate));
        end
      end
      note(probe_summary());
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      default_knobs();
      ctrl_write(64'h0);
      wait_ctrl();
      rest();
      end_case();
    endtask

    // Channel 1 offline: a mirrored write that misses copy 1, a MAP_DATA
    // read or write accepted 1 to 7 cycles after it, and a read right behind
    // the access. The access waits in the intake while the write's bit is to
    // be set, and the read behind it with it. Each read's command must be
    // valid at exactly the cycle in the table, and the probe must pass it.
    static task automatic case_offline_map_data_wait();
      logic [2:0]  ops [$];
      logic [29:0] lines [$];
      int          at [$];
      int          latency [$];
      int          reasons [$];
      int          expected [2][7];
      string       text;
      string       kind;
      string       separator;
      begin_case("offline_map_data_read_issue");
      offline_rate_setup(64'h20);
      cfg_write(REG_MAP_ADDR, {46'h0, 2'd1, 1'b0, 15'(1530)});
      wait_upstream();
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      expected = '{'{4, 4, 4, 5, 4, 4, 4}, '{4, 4, 4, 6, 5, 4, 4}};
      for (int access = 0; access < 2; access++) begin
        text = "";
        kind = "read";
        if (access == 1) begin
          kind = "write";
        end
        for (int delay = 1; delay <= 7; delay++) begin
          tick(ISSUE_WINDOW);
          ops   = '{OP_WRITE, (access == 0) ? OP_CFG_READ : OP_CFG_WRITE, OP_READ};
          lines = '{line_at(128 * (8 + (delay + access) % 3) + delay, 16'h40 + delay),
                    {22'h1, REG_MAP_DATA}, line_at(1413, 16'h30 + delay)};
          at    = '{0, delay, delay + 1};
          timed_stream($sformatf("MAP_DATA %0d behind", delay), ops, lines, at, 0, 1'b1, latency,
                       reasons);
          if (latency.size() != 1) begin
            fail($sformatf("MAP_DATA %0d behind: read not logged", delay));
            continue;
          end
          separator = ", ";
          if (delay == 1) begin
            separator = "";
          end
          text = {text, separator, $sformatf("%0d: %s", delay, latency_text(latency, reasons))};
          if (latency[0] != expected[access][delay - 1]) begin
            fail($sformatf("read behind a MAP_DATA %s %0d cycles after a missed write: command valid after %0d cycles, not %0d",
                           kind, delay, latency[0], expected[access][delay - 1]));
          end
        end
        note($sformatf("read behind a MAP_DATA %s accepted 1 to 7 cycles after a missed write: %s",
                       kind, text));
      end
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      ctrl_write(64'h0);
      wait_ctrl();
      rest();
      end_case();
    endtask

    // Channel 1 offline: a mirrored write that misses copy 1, a MAP_DATA
    // write of a copy 0 bit 1 to 3 cycles behind it, and 2 to 6 reads of a
    // healthy copy 0 granule right behind that, one a cycle. The reads' copy
    // 0 lookups hold the MAP_DATA write back as the pending map write, and
    // the missed write's bit, which arrives while it is held, must wait for
    // a cycle without a read rather than take the lookup's cycle. Every read
    // must be accepted at its cycle and have its command valid exactly 4
    // cycles later, and both bits must be set afterwards.
    static task automatic case_offline_mark_behind_held_map_write();
      logic [2:0]  ops [$];
      logic [29:0] lines [$];
      int          at [$];
      int          latency [$];
      int          reasons [$];
      int          missed;
      int          marked;
      bit          value;
      string       text;
      begin_case("offline_mark_behind_held_map_write");
      offline_rate_setup(64'h20);
      marked = 1340;
      cfg_write(REG_MAP_ADDR, {46'h0, 2'd0, 1'b0, 15'(marked)});
      wait_upstream();
      probe_on     = 1'b1;
      probe_strict = 1'b1;
      for (int place = 1; place <= 3; place++) begin
        text = "";
        for (int count = 2; count <= 6; count++) begin
          tick(ISSUE_WINDOW);
          missed = 128 * (8 + count % 2) + 50 + 3 * place + count / 2;
          ops    = '{OP_WRITE, OP_CFG_WRITE};
          lines  = '{line_at(missed, 16'h50 + 8 * place + count), {22'h1, REG_MAP_DATA}};
          at     = '{0, place};
          for (int read = 0; read < count; read++) begin
            ops.push_back(OP_READ);
            lines.push_back(line_at(1413, 16'h200 + 16 * (8 * place + count) + read));
            at.push_back(place + 1 + read);
          end
          timed_stream($sformatf("MAP_DATA write at cycle %0d, %0d reads", place, count), ops, lines, at,
                       0, 1'b1, latency, reasons);
          text = {text, (count == 2) ? "" : "; ", latency_text(latency, reasons)};
          foreach (latency[index]) begin
            if (latency[index] != 4) begin
              fail($sformatf("read %0d of %0d, MAP_DATA write at cycle %0d behind a missed write: command valid after %0d cycles, not 4",
                             index, count, place, latency[index]));
            end
          end

          // Both bits set, then the copy 0 bit cleared for the next stream
          map_read(1, missed, value);
          if (value !== 1'b1) begin
            fail($sformatf("copy 1 bit of granule %0d, missed by the write, not set", missed));
          end
          map_read(0, marked, value);
          if (value !== 1'b1) begin
            fail($sformatf("copy 0 bit of granule %0d, set by the MAP_DATA write, not set", marked));
          end
          map_write(0, marked, 1'b0);
          wait_upstream();
        end
        note($sformatf("MAP_DATA write at cycle %0d behind a missed write, 2 to 6 reads: %s cycles",
                       place, text));
      end
      probe_on     = 1'b0;
      probe_strict = 1'b0;
      ctrl_write(64'h0);
      wait_ctrl();
      rest();
      end_case();
    endtask

    // The end of a resilver walk under a stream of MAP_DATA accesses of the
    // progress map. The walk sets its granule's progress bit by a
    // read-modify-write of the bit's row: the read needs a cycle without a
    // progress access in the intake and without a MAP_DATA write of the
    // progress map in the cycle before, and the write the cycle after the
    // read, or the read is done again. The streamed bits lie in another row,
    // at indices whose bits in the walk's row are clear. The reads come in runs
    // of ten with one idle cycle between runs and four after every fourth run;
    // a background write issues only in a cycle with no request in the intake,
    // decode or steering stage, so the repair of the walk's last line, whose
    // source return is held until the stream runs, waits for four idle cycles.
    // Once that repair is seen on channel 0, the last request ahead of the
    // next four idle cycles is a MAP_DATA write of 1 to the streamed bit. At
    // seed 1 the walk's mark step starts inside a run, its read takes a
    // one-cycle gap twice and meets a read with its write both times, and the
    // write's cycle ahead of the four idle cycles holds the read back once
    // more before it completes. The ports do not show this timing; the broken
    // copies bench_progress_mark_read.patch, bench_progress_mark_write.patch
    // and bench_progress_pending.patch of tests/cases/, which the case
    // must catch, show that it still holds.
    static task automatic case_progress_mark_collision();
      logic [29:0] last;
      bit          seen;
      bit          bit_value;
      int          id;
      int          sent;
      int          inject_at;
      longint      start;
      int          marked      = 14;
      int          streamed    = 200;
      int          around [$]  = '{13, 15, 72, 73};
      begin_case("progress_mark_behind_map_data");
      ranges_off();
      range_write(0, marked, marked + 1, 1'b1);
      map_write(2, streamed, 1'b1);
      map_write(2, streamed + 1, 1'b1);
      map_write(0, marked, 1'b1);
      last            = line_at(marked, 32767);
      hold_line[1]    = last;
      hold_line_on[1] = 1'b1;
      cfg_write(REG_IRQ_STATUS, 64'h7F);
      cfg_write(REG_IRQ_ENABLE, 64'h20);
      cfg_write(REG_PACE, 64'h0);
      cfg_write(REG_MAP_ADDR, {46'h0, 2'd2, 1'b0, 15'(streamed)});
      cfg_write(REG_RESILVER_PTR, 64'(line_at(marked, 0)));
      ctrl_write(64'h2);
      wait_back_read(1, last, 1, WALK_LIMIT);
      wait_upstream();
      hold_line_on[1] = 1'b0;
      sent      = 0;
      seen      = 1'b0;
      inject_at = -1;
      start     = cycle;
      while (!seen && cycle - start < 3000) begin
        if (request_queue.size() < 2) begin
          request_gap = (sent % 40 == 0) ? 4 : ((sent % 10 == 0) ? 1 : 0);
          if (sent == inject_at) begin
            send(OP_CFG_WRITE, {23'h0, REG_MAP_DATA}, 64'h1, '0, -1, 1'b0, id);
          end else begin
            send(OP_CFG_READ, {23'h0, REG_MAP_DATA}, '0, '0, -1, 1'b0, id);
          end
          sent++;
        end
        tick();
        seen = (port_irq === 1'b1);
        if (inject_at < 0 && location(key_of(0, last)).repair_writes > 0) begin
          inject_at = 40 * (sent / 40) + 39;
        end
      end
      wait_upstream();
      note($sformatf("%0d MAP_DATA requests of the progress map sent while the walk ended, the write as request %0d",
                     sent, inject_at));
      if (!seen) begin
        fail($sformatf("resilver of granule %0d did not finish under a stream of MAP_DATA reads", marked));
      end
      if (inject_at < 0) begin
        fail("the repair write of the walk's last line was not seen on channel 0");
      end else if (inject_at >= sent) begin
        fail($sformatf("the walk ended before request %0d, the MAP_DATA write planned behind its last repair",
                       inject_at));
      end
      map_unsure[0][marked] = 1'b0;
      map_bit[0][marked]    = 1'b0;
      map_unsure[2][marked] = 1'b0;
      map_bit[2][marked]    = 1'b1;
      cfg_write(REG_IRQ_STATUS, 64'h7F);
      cfg_write(REG_IRQ_ENABLE, 64'h0);
      rest();
      map_read(2, marked, bit_value);
      if (bit_value !== 1'b1) begin
        fail($sformatf("progress bit of granule %0d not set after its walk ended under MAP_DATA reads", marked));
      end
      foreach (around[index]) begin
        map_read(2, around[index], bit_value);
        if (bit_value !== 1'b0) begin
          fail($sformatf("progress bit of granule %0d, in the row of the walk's granule %0d, set by the walk",
                         around[index], marked));
        end
      end
      for (int offset = 0; offset < 2; offset++) begin
        map_read(2, streamed + offset, bit_value);
        if (bit_value !== 1'b1) begin
          fail($sformatf("progress bit of granule %0d, written 1 before the walk, read 0", streamed + offset));
        end
        map_write(2, streamed + offset, 1'b0);
      end
      map_write(2, marked, 1'b0);
      ranges_off();
      wait_quiet();
      end_case();
    endtask

    static task automatic run_directed_failover();
      watchdog_cycles = 900000;
      case_dr04();
      case_resilver_clear();
      case_dr06();
      case_resilver_start();
      case_offline();
      case_both_failed();
      case_online_behind_read();
      case_m01();
      case_m02();
      case_m02_edge();
      case_m05();
      case_offline_pulse();
      case_copy1_offline_edge();
      case_missed_reissue();
      case_missed_patrol();
      case_missed_queued();
      case_failed_other_granule();
      case_copy0_online_return();
      case_missed_each_place();
      case_missed_meets_map_data();
      case_missed_repair(1);
      case_missed_repair(0);
      case_missed_read_issue();
      case_missed_alternating("offline_missed_alternating", 1, ISSUE_LIMIT);
      case_missed_alternating("offline_missed_alternating_rows", 128, ISSUE_LIMIT);
      case_missed_merged_map_write();
      case_offline_row_writes();
      case_offline_mixed_rows();
      case_offline_random_rows(1);
      case_offline_random_rows(0);
      case_offline_pair_rate(1);
      case_offline_pair_rate(0);
      case_offline_map_data_wait();
      case_offline_mark_behind_held_map_write();
      case_progress_mark_collision();
      begin_case("failover_memory_check");
      check_memory();
      end_case();
    endtask

    // ========================================================================
    // Directed: patrol outcomes
    // ========================================================================

    static int patrol_row_index = 0;

    static function automatic void corrupt(int channel, logic [29:0] line, int kind);
      if (kind != 0) begin
        inject(channel, line, kind, int'($urandom_range(7, 0)));
      end
    endfunction

    // One row of the patrol outcome table: kinds 0 clean, then ERROR_* codes
    static task automatic patrol_row(string name, int kind0, int kind1, bit differ, bit write0,
                              bit write1, int source, bit report);
      logic [29:0]  line;
      logic [511:0] data [2];
      logic [511:0] expect_data;
      int           repairs [2];
      longint       mismatch_before;
      longint       mismatch_after;
      longint       patrol_before;
      longint       patrol_after;
      longint       repair_before;
      longint       repair_after;
      logic [63:0]  value;
      begin_case(name);
      line    = line_at(12, 500 + 200 * patrol_row_index);
      patrol_row_index++;
      data[0] = random_line();
      data[1] = differ ? random_line() : data[0];
      memory_write(0, line, data[0], 1'b0);
      memory_write(1, line, data[1], 1'b0);
      corrupt(0, line, kind0);
      corrupt(1, line, kind1);
      repairs = '{location(key_of(0, line)).repair_writes,
                  location(key_of(1, line)).repair_writes};
      cfg_write(REG_IRQ_STATUS, 64'h7F);
      cfg_write(REG_IRQ_ENABLE, 64'h10);
      counter(CNT_MISMATCH, mismatch_before);
      counter(CNT_PATROL, patrol_before);
      counter(CNT_REPAIR, repair_before);
      if (kind0 == ERROR_MISCORRECT) begin
        read_line({1'b0, line}, STATUS_CORRECTED);
        wait_upstream();
      end
      cfg_write(REG_PACE, 64'h1);
      cfg_write(REG_PATROL_PTR, 64'(line));
      ctrl_write(64'h1);
      wait_back_read(0, line, 1 + back_reads_of(0, line), 600);
      tick(100);
      rest();
      expect_data = data[source];
      // A second pair of the same line may repair again with the same data
      if (((location(key_of(0, line)).repair_writes - repairs[0] > 0) != write0) ||
          ((location(key_of(1, line)).repair_writes - repairs[1] > 0) != write1)) begin
        fail($sformatf("repairs %0d to copy 0 and %0d to copy 1, expected %0d and %0d",
                       location(key_of(0, line)).repair_writes - repairs[0],
                       location(key_of(1, line)).repair_writes - repairs[1], write0, write1));
      end
      if (write0 && stored(key_of(0, line)) != encode_line(expect_data)) begin
        fail("copy 0 not repaired with the expected data");
      end
      if (write1 && stored(key_of(1, line)) != encode_line(expect_data)) begin
        fail("copy 1 not repaired with the expected data");
      end
      counter(CNT_MISMATCH, mismatch_after);
      counter(CNT_PATROL, patrol_after);
      counter(CNT_REPAIR, repair_after);
      if ((repair_after > repair_before) != (write0 || write1)) begin
        fail($sformatf("CNT_REPAIR rose by %0d", repair_after - repair_before));
      end
      if (mismatch_after - mismatch_before != longint'(report)) begin
        fail($sformatf("CNT_MISMATCH rose by %0d, expected %0d", mismatch_after - mismatch_before,
                       report));
      end
      if (patrol_after == patrol_before) begin
        fail("CNT_PATROL did not count the pair");
      end
      cfg_read(REG_IRQ_STATUS, value);
      if (value[4] != report || port_irq !== report) begin
        fail($sformatf("IRQ_STATUS bit 4 %b and up_irq %b, expected %b", value[4], port_irq, report));
      end
      cfg_write(REG_IRQ_ENABLE, 64'h0);
      settle();
      end_case();
    endtask

    // Demand read errors queue a patrol of their line, four entries deep
    static task automatic case_patrol_queue();
      logic [29:0] line;
      logic [29:0] lines [10];
      logic [63:0] value;
      longint      start;
      begin_case("patrol_demand_queue");
      line = line_at(12, 20000);
      memory_write(0, line, random_line(), 1'b0);
      memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);
      inject(0, line, ERROR_SINGLE, 6);
      cfg_write(REG_PACE, 64'h1);
      cfg_write(REG_PATROL_PTR, 64'(line_at(12, 30000)));
      ctrl_write(64'h1);
      read_line({1'b0, line}, STATUS_CORRECTED);
      start = cycle;
      while (has_error(0, line) && cycle - start < 600) begin
        tick();
      end
      if (has_error(0, line)) begin
        fail("a corrected demand read did not lead to a patrol repair of its line");
      end
      rest();
      end_case();

      begin_case("patrol_queue_full");
      // Held resilver reads take every repair entry, so queued lines wait
      range_write(1, 13, 14, 1'b1);
      map_write(1, 13, 1'b1);
      cfg_write(REG_RESILVER_PTR, 64'(line_at(13, 0)));
      cfg_write(REG_IRQ_STATUS, 64'h7F);
      for (int index = 0; index < 10; index++) begin
        lines[index] = line_at(12, 21000 + 50 * index);
        memory_write(0, lines[index], random_line(), 1'b0);
        memory_write(1, lines[index], location(key_of(0, lines[index])).ref_data, 1'b0);
        inject(0, lines[index], ERROR_SINGLE, index % 8);
      end
      hold_back = '{1'b1, 1'b1};
      ctrl_write(64'h7);
      tick(300);
      for (int index = 0; index < 10; index++) begin
        read_line({1'b0, lines[index]}, STATUS_CORRECTED);
      end
      wait_upstream();
      cfg_read(REG_IRQ_STATUS, value);
      if (!value[6]) begin
        fail("IRQ_STATUS bit 6 not set after ten demand errors with every repair entry taken");
      end
      hold_back = '{1'b0, 1'b0};
      tick(200);
      rest();
      map_write(1, 13, 1'b0);
      range_write(1, 13, 14, 1'b0);
      end_case();
    endtask

    // The walker wraps from the end of the highest range to the lowest base
    static task automatic case_patrol_wrap();
      logic [29:0] first;
      begin_case("patrol_wrap");
      ranges_off();
      range_write(0, 23, 24, 1'b1);
      range_write(1, 21, 22, 1'b1);
      first = line_at(21, 0);
      cfg_write(REG_PACE, 64'h1);
      cfg_write(REG_PATROL_PTR, 64'(line_at(23, 32766)));
      ctrl_write(64'h1);
      wait_back_read(0, first, 1, 400);
      if (back_reads_of(0, line_at(23, 32767)) == 0 || back_reads_of(1, line_at(23, 32767)) == 0) begin
        fail("last line of the highest range not patrolled before the wrap");
      end
      if (back_reads_of(0, line_at(22, 0)) != 0 || back_reads_of(0, line_at(24, 0)) != 0) begin
        fail("patrol read a line outside every range");
      end
      rest();

      // The same wrap with the lowest base held by the lower range number
      ranges_off();
      range_write(0, 21, 22, 1'b1);
      range_write(1, 23, 24, 1'b1);
      cfg_write(REG_PATROL_PTR, 64'(line_at(23, 32766)));
      ctrl_write(64'h1);
      wait_back_read(0, first, 1 + back_reads_of(0, first), 400);
      rest();
      ranges_off();
      range_write(0, 12, 14, 1'b1);
      end_case();
    endtask

    // A long patrol run: every line of a degrading copy is repaired, with the
    // repair entries reused many times over
    static task automatic case_patrol_many();
      logic [29:0] line;
      longint      start;
      int          left;
      begin_case("patrol_many_lines");
      for (int index = 0; index < 120; index++) begin
        line = line_at(12, 25000 + index);
        memory_write(0, line, random_line(), 1'b0);
        memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);
        inject(int'(index % 3 == 0), line, (index % 5 == 0) ? ERROR_DOUBLE : ERROR_SINGLE,
               index % 8);
      end
      back_latency = '{'{5, 120}, '{5, 120}};
      cfg_write(REG_PACE, 64'h0);
      cfg_write(REG_PATROL_PTR, 64'(line_at(12, 25000)));
      ctrl_write(64'h1);
      start = cycle;
      left  = 120;
      while (left > 0 && cycle - start < 4000) begin
        tick(50);
        left = 0;
        for (int index = 0; index < 120; index++) begin
          left += int'(has_error(0, line_at(12, 25000 + index)) ||
                       has_error(1, line_at(12, 25000 + index)));
        end
      end
      if (left > 0) begin
        fail($sformatf("%0d of 120 patrolled lines still hold an error", left));
      end
      default_knobs();
      rest();
      end_case();
    endtask

    static task automatic run_directed_patrol();
      watchdog_cycles = 60000;
      ranges_off();
      range_write(0, 12, 13, 1'b1);
      patrol_row("patrol_clean_clean_equal",       0,                0,                0, 0, 0, 0, 0);
      patrol_row("patrol_clean_clean_differ",      0,                0,                1, 0, 1, 0, 1);
      patrol_row("patrol_corrected_clean",         ERROR_SINGLE,     0,                0, 1, 0, 1, 0);
      patrol_row("patrol_uncorrectable_clean",     ERROR_DOUBLE,     0,                0, 1, 0, 1, 0);
      patrol_row("patrol_clean_corrected",         0,                ERROR_SINGLE,     0, 0, 1, 0, 0);
      patrol_row("patrol_clean_uncorrectable",     0,                ERROR_DOUBLE,     0, 0, 1, 0, 0);
      patrol_row("patrol_corrected_corrected_equal", ERROR_SINGLE,   ERROR_SINGLE,     0, 1, 1, 0, 0);
      patrol_row("patrol_corrected_corrected_differ", ERROR_SINGLE,  ERROR_SINGLE,     1, 1, 1, 0, 1);
      patrol_row("patrol_uncorrectable_corrected", ERROR_DOUBLE,     ERROR_SINGLE,     1, 1, 1, 1, 0);
      patrol_row("patrol_corrected_uncorrectable", ERROR_SINGLE,     ERROR_DOUBLE,     1, 1, 1, 0, 0);
      patrol_row("patrol_uncorrectable_uncorrectable", ERROR_DOUBLE, ERROR_DOUBLE,     0, 0, 0, 0, 1);
      patrol_row("dr05_triple_miscorrect",         ERROR_MISCORRECT, 0,                0, 1, 0, 1, 0);
      case_patrol_queue();
      case_patrol_many();
      case_patrol_wrap();
      begin_case("patrol_memory_check");
      check_memory();
      end_case();
    endtask

    // ========================================================================
    // Directed: full repair queue (DR-10)
    // ========================================================================

    // Patrol pairs in flight when a channel goes offline: the reads it held
    // are lost and their entries freed, so every entry is used again
    static task automatic case_offline_entries();
      int     reads_before;
      longint start;
      begin_case("offline_frees_entries");
      ranges_off();
      range_write(0, 68, 70, 1'b1);
      back_latency = '{'{5, 10}, '{5, 10}};
      hold_back    = '{1'b1, 1'b1};
      cfg_write(REG_PACE, 64'h0);
      for (int channel = 0; channel < 2; channel++) begin
        cfg_write(REG_PATROL_PTR, 64'(line_at(68 + channel, 0)));
        reads_before = back_reads[0];
        ctrl_write(64'h1);
        start = cycle;
        while (back_reads[0] - reads_before < entry_limit && cycle - start < 3000) begin
          tick();
        end
        note($sformatf("%0d patrol pairs held when channel %0d goes offline",
                       back_reads[0] - reads_before, channel));
        if (back_reads[0] - reads_before < entry_limit) begin
          fail($sformatf("only %0d of %0d repair entries filled by held patrol pairs",
                         back_reads[0] - reads_before, entry_limit));
        end

        // The other channel returns its reads while this one is offline
        ctrl_write(64'h1 | (64'h10 << channel));
        wait_ctrl();
        tick(GRACE + 8);
        hold_back[1 - channel] = 1'b0;
        tick(300);
        hold_back[1 - channel] = 1'b1;
        reads_before = back_reads[1 - channel];
        ctrl_write(64'h1);
        start = cycle;
        while (back_reads[1 - channel] - reads_before < entry_limit && cycle - start < 3000) begin
          tick();
        end
        if (back_reads[1 - channel] - reads_before < entry_limit) begin
          fail($sformatf("only %0d patrol pairs after channel %0d came back online, of %0d entries",
                         back_reads[1 - channel] - reads_before, channel, entry_limit));
        end
        hold_back = '{1'b0, 1'b0};
        rest();
        hold_back = '{1'b1, 1'b1};
      end
      default_knobs();
      rest();
      end_case();
    endtask

    // Held patrol pairs own every repair entry, copy 1 of each line with a
    // single-bit error. A demand write to each line then waits at the head of
    // the order for its beats, 3 to 10 cycles, before it enters the queues:
    // it still kills its line's entry, so no repair lands over it.
    static task automatic case_held_write_kill();
      logic [29:0]  lines [$];
      logic [29:0]  line;
      logic [511:0] data [$];
      int           repairs [$];
      longint       start;
      begin_case("held_write_kills_entry");
      ranges_off();
      range_write(0, 72, 73, 1'b1);
      for (int index = 0; index < entry_limit; index++) begin
        line = line_at(72, 400 + index);
        memory_write(0, line, random_line(), 1'b0);
        memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);
        inject(1, line, ERROR_SINGLE, index % 8);
        lines.push_back(line);
      end
      hold_back = '{1'b1, 1'b1};
      cfg_write(REG_PACE, 64'h0);
      cfg_write(REG_PATROL_PTR, 64'(lines[0]));
      ctrl_write(64'h1);
      start = cycle;
      while (back_reads_of(1, lines[entry_limit - 1]) == 0 && cycle - start < 3000) begin
        tick();
      end
      tick(40);
      foreach (lines[index]) begin
        if (back_reads_of(0, lines[index]) == 0 || back_reads_of(1, lines[index]) == 0) begin
          fail($sformatf("line %h has no patrol pair held", lines[index]));
        end
      end

      // Patrol stays enabled, since a CTRL write would kill the entries itself
      foreach (lines[index]) begin
        data.push_back(random_line());
        repairs.push_back(location(key_of(1, lines[index])).repair_writes);
        write_request({1'b0, lines[index]}, data[index]);
        tick(3 + index % 8);
        write_beats(data[index]);
        wait_upstream();
      end
      tick(20);
      hold_back = '{1'b0, 1'b0};
      tick(300);
      rest();
      foreach (lines[index]) begin
        if (location(key_of(1, lines[index])).repair_writes != repairs[index]) begin
          fail($sformatf("line %h: copy 1 repaired after a demand write that waited at the head",
                         lines[index]));
        end
        if (stored(key_of(0, lines[index])) != encode_line(data[index]) ||
            stored(key_of(1, lines[index])) != encode_line(data[index])) begin
          fail($sformatf("line %h: a copy does not hold the demand write", lines[index]));
        end
      end
      default_knobs();
      end_case();
    endtask

    static task automatic run_directed_repair_queue();
      logic [63:0] value;
      longint      cutoff;
      logic [29:0] line;
      int          checked;
      watchdog_cycles = 60000;
      begin_case("dr10_full_repair_queue");
      cfg_read(REG_ID, value);
      entry_limit = int'(value[7:0]);
      note($sformatf("REPAIR_DEPTH %0d from the ID register", entry_limit));
      ranges_off();
      range_write(0, 14, 16, 1'b1);
      // Copy 1 degrades under granule 14 and is swapped under granule 15
      for (int index = 0; index < 200; index++) begin
        memory_write(0, line_at(14, 100 + index), random_line(), 1'b0);
      end
      for (int index = 0; index < 400; index++) begin
        line = line_at(15, index);
        memory_write(0, line, random_line(), 1'b0);
      end
      swap(1);
      for (int index = 0; index < 200; index++) begin
        line = line_at(14, 100 + index);
        memory_write(1, line, location(key_of(0, line)).ref_data, 1'b0);
        inject(1, line, ERROR_SINGLE, index % 8);
      end
      map_write(1, 15, 1'b1);
      cfg_write(REG_PACE, 64'h0);
      cfg_write(REG_PATROL_PTR, 64'(line_at(14, 100)));
      cfg_write(REG_RESILVER_PTR, 64'(line_at(15, 0)));

      // Held background returns fill every repair entry first
      back_latency[0] = '{300, 600};
      back_latency[1] = '{300, 600};
      hold_back       = '{1'b1, 1'b1};
      ctrl_write(64'h7);
      tick(400);
      note($sformatf("%0d background reads in flight before the demand traffic", entry_peak));
      if (entry_peak != entry_limit) begin
        fail($sformatf("only %0d of %0d repair entries filled", entry_peak, entry_limit));
      end
      hot_lines.delete();
      for (int index = 0; index < 32; index++) begin
        hot_lines.push_back(line_at(14, 1000 + index));
      end
      traffic_config = 1'b0;
      fork
        traffic(55, 45, 0);
      join_none
      tick(1000);
      hold_back = '{1'b0, 1'b0};
      tick(2000);
      stop_traffic();
      wait_upstream();
      back_latency[0] = '{5, 20};
      back_latency[1] = '{5, 20};
      tick(1000);
      cutoff = cycle;
      tick(400);
      ctrl_write(64'h0);
      wait_quiet();
      settle();
      checked = 0;
      for (int index = 0; index < 400; index++) begin
        line = line_at(15, index);
        if (back_reads_of(0, line) > 0 && back_last[key_of(0, line)] < cutoff) begin
          checked++;
          if (location(key_of(1, line)).repair_writes + location(key_of(1, line)).demand_writes == 0) begin
            fail($sformatf("resilver read of line %h never produced its repair", line));
          end
        end
      end
      for (int index = 0; index < 200; index++) begin
        line = line_at(14, 100 + index);
        if (back_reads_of(1, line) > 0 && back_last[key_of(1, line)] < cutoff) begin
          checked++;
          if (has_error(1, line)) begin
            fail($sformatf("patrolled line %h still holds its error in copy 1", line));
          end
        end
      end
      note($sformatf("%0d background reads checked for their repair", checked));
      if (checked < 3 * entry_limit) begin
        fail($sformatf("only %0d background reads, so repair entries were not reused", checked));
      end
      check_memory();
      end_case();
      case_offline_entries();
      case_held_write_kill();
    endtask

    // ========================================================================
    // Reset tests
    // ========================================================================

    // Registers back to zero and maps cleared after rst_mc_n
    static task automatic check_after_reset(int map_granule);
      logic [63:0] value;
      bit          bit_value;
      cfg_read(REG_ID, value);
      cfg_read(REG_CTRL, value);
      cfg_read(REG_PACE, value);
      cfg_read(REG_RANGE0, value);
      cfg_read(REG_STATUS, value);
      map_read(0, map_granule, bit_value);
      map_read(1, map_granule, bit_value);
      map_read(2, map_granule, bit_value);
    endtask

    static task automatic traffic_setup();
      random_layout();
      map_write(0, 1, 1'b1);
      map_write(1, 1, 1'b0);
      map_write(2, 1, 1'b1);
      cfg_write(REG_PACE, 64'h1);
      cfg_write(REG_PATROL_PTR, 64'(line_at(0, 96)));
      ctrl_write(64'h1);
    endtask

    // A read presented in the first cycle after the release
    static task automatic first_access();
      read_line({1'b0, pick_hot()});
      read_line({1'b0, pick_hot()});
    endtask

    static task automatic reset_in_traffic(int edges, real before_ns);
      fork
        traffic(50, 40, 0);
      join_none
      tick(int'($urandom_range(300, 100)));
      stop_traffic();
      fall_mc(before_ns);
      hold_mc(edges);
      first_access();
      wait_map_clear();
      wait_upstream();
      check_after_reset(1);
    endtask

    // rst_mc_n between the two beats of a return, on either channel and at
    // the third and fourth return of the reset; gapped returns after it
    static task automatic case_reset_between_beats();
      int     opened;
      longint start;
      begin_case("reset_between_beats");
      for (int channel = 0; channel < 2; channel++) begin
        for (int held = 2; held < 4; held++) begin
          reset_mc(8, 0.3);
          wait_map_clear();
          default_knobs();
          demand_latency[channel] = '{6, 6};
          for (int index = 0; index < held; index++) begin
            read_line({1'(channel), line_at(70, 8 * index)}, STATUS_OK);
            wait_upstream(2000);
          end
          beat_gap_fixed[channel] = 40;
          opened = gaps_opened[channel];
          read_line({1'(channel), line_at(70, 100)});
          start = cycle;
          while (gaps_opened[channel] == opened && cycle - start < 400) begin
            tick();
          end
          if (gaps_opened[channel] == opened) begin
            fail($sformatf("no return beat on channel %0d before the reset", channel));
          end
          tick(6);
          reset_mc(8, 0.3);
          wait_map_clear();
          beat_gap_fixed[channel] = 4;
          for (int index = 0; index < 4; index++) begin
            read_line({1'(channel), line_at(70, 200 + index)}, STATUS_OK);
            wait_upstream(2000);
          end
        end
      end
      default_knobs();
      rest();
      end_case();
    endtask

    static task automatic run_reset_mc();
      watchdog_cycles = 80000;
      begin_case("dr07_reset_midtraffic");
      traffic_setup();
      for (int round = 0; round < 3; round++) begin
        random_knobs();
        demand_latency = '{'{40, 150}, '{40, 150}};
        back_latency   = '{'{40, 150}, '{40, 150}};
        wdat_ready_pct = '{30, 30};
        up_rsp_pct     = 50;
        reset_in_traffic(8 + int'($urandom_range(12, 0)), period_ns * 0.5);
        default_knobs();
        traffic_setup();
        run_traffic(300, 50, 40, 0);
      end
      rest();
      check_memory();
      end_case();

      begin_case("dr08_reset_phase");
      for (int phase = 0; phase < 5; phase++) begin
        traffic_setup();
        random_knobs();
        reset_in_traffic(8, period_ns * (0.05 + 0.2 * phase));
      end
      default_knobs();
      traffic_setup();
      run_traffic(300, 50, 40, 0);
      rest();
      check_memory();
      end_case();

      begin_case("reset_port_order");
      traffic_setup();
      cmd_ready_pct  = '{0, 0};
      up_rsp_pct     = 0;
      demand_latency = '{'{2, 4}, '{2, 4}};
      for (int index = 0; index < 8; index++) begin
        read_line({1'b0, pick_hot()});
        write_line({1'b0, pick_hot()}, random_line());
      end
      tick(40);
      cmd_ready_pct = '{100, 100};
      wait_active(200);
      fall_mc(0.2);
      hold_mc(8);
      default_knobs();
      first_access();
      wait_map_clear();
      wait_upstream();
      check_after_reset(1);
      end_case();

      begin_case("rst_mc_minimum");
      traffic_setup();
      random_knobs();
      reset_in_traffic(8, period_ns * 0.3);
      default_knobs();
      traffic_setup();
      run_traffic(600, 50, 40, 0);
      rest();
      check_memory();
      end_case();

      case_reset_between_beats();
    endtask

    // Patrol pairs counted on the primary channel over a number of ticks
    static task automatic count_pairs(int ticks, output int pairs);
      int prior;
      prior = back_reads[0];
      tick(int'(real'(ticks) * 20.0 / period_ns));
      pairs = back_reads[0] - prior;
    endtask

    static task automatic pacing_setup();
      ranges_off();
      range_write(0, 20, 21, 1'b1);
      cfg_write(REG_PACE, 64'h0);
      cfg_write(REG_PATROL_PTR, 64'(line_at(20, 0)));
      ctrl_write(64'h1);
      wait_upstream();
    endtask

    // A tick is seen at the first clk_mc edge after it, and a pair may wait
    // one cycle for its slot, so the gap is the interval's length in cycles,
    // rounded either way, give or take one. The walker's first line after a
    // start or a pointer write takes longer, so the first gap is left out.
    static function automatic void check_gaps(string where, int ticks, int first, int last);
      real    span;
      longint gap;
      span = real'(ticks) * 2.0 * ref_period_ns / period_ns;
      for (int index = first + 2; index <= last; index++) begin
        gap = pair_times[index] - pair_times[index - 1];
        if (real'(gap) < $floor(span) - 1.0 || real'(gap) > $ceil(span) + 1.0) begin
          fail($sformatf("%s: patrol pairs %0d cycles apart at PACE %0d, not %0.1f",
                         where, gap, ticks, span));
        end
      end
    endfunction

    static task automatic wait_pairs(int count, int ticks);
      longint start;
      start = cycle;
      while (pair_times.size() < count &&
             real'(cycle - start) < real'((count + 2) * ticks) * 2.0 * ref_period_ns / period_ns) begin
        tick();
      end
    endtask

    static task automatic check_pacing(string where);
      int pairs;
      wait_upstream();
      pair_times.delete();
      pair_log = 1'b1;
      count_pairs(8, pairs);
      pair_log = 1'b0;
      if (pairs < 6 || pairs > 10) begin
        fail($sformatf("%s: %0d patrol pairs in 8 ticks", where, pairs));
      end
      check_gaps(where, 1, 0, pair_times.size() - 1);
    endtask

    // Patrol at 1, 2, 3 and 5 ticks a line: the first pair within one
    // interval of the CTRL write, the next ones exactly an interval apart.
    // Then rst_ref_n at its minimum length in the middle of a walk.
    localparam int WALK_LATENCY = 16;

    static task automatic case_pacing_intervals();
      int     intervals [4] = '{1, 2, 3, 5};
      int     ticks;
      int     prior_pairs;
      real    span;
      longint first;
      begin_case("pacing_intervals");
      default_knobs();
      ranges_off();
      range_write(0, 20, 21, 1'b1);
      foreach (intervals[index]) begin
        ticks = intervals[index];
        span  = real'(ticks) * 2.0 * ref_period_ns / period_ns;
        cfg_write(REG_PACE, 64'(ticks));
        cfg_write(REG_PATROL_PTR, 64'(line_at(20, 0)));
        wait_upstream();
        pair_times.delete();
        pair_log = 1'b1;
        ctrl_write(64'h1);
        wait_ctrl();
        wait_pairs(6, ticks);
        pair_log = 1'b0;
        if (pair_times.size() < 6) begin
          fail($sformatf("%0d patrol pairs at PACE %0d", pair_times.size(), ticks));
        end else begin
          first = pair_times[0] - ctrl_change_cycle;
          note($sformatf("PACE %0d: first pair %0d cycles after the CTRL write", ticks, first));
          if (real'(first) < span * real'(ticks - 1) / real'(ticks) ||
              real'(first) > span + real'(WALK_LATENCY)) begin
            fail($sformatf("first patrol pair %0d cycles after the CTRL write at PACE %0d",
                           first, ticks));
          end
          check_gaps($sformatf("PACE %0d", ticks), ticks, 0, 5);
        end
        ctrl_write(64'h0);
        wait_ctrl();
        wait_quiet();
      end

      // Pacing stops while rst_ref_n is low, and the gaps are exact again after
      ticks = 3;
      cfg_write(REG_PACE, 64'(ticks));
      pair_times.delete();
      pair_log = 1'b1;
      ctrl_write(64'h1);
      wait_ctrl();
      wait_pairs(2, ticks);
      @(ref_edge);
      #(ref_period_ns * 0.3);
      prior_pairs = pair_times.size();
      reset_ref_level = 1'b0;
      repeat (4) @(ref_edge);
      #(ref_period_ns * 0.3);
      if (pair_times.size() - prior_pairs > 1) begin
        fail($sformatf("%0d patrol pairs while rst_ref_n was low", pair_times.size() - prior_pairs));
      end
      reset_ref_level = 1'b1;
      prior_pairs = pair_times.size();
      wait_pairs(prior_pairs + 5, ticks);
      pair_log = 1'b0;
      if (pair_times.size() < prior_pairs + 5) begin
        fail($sformatf("%0d patrol pairs after rst_ref_n", pair_times.size() - prior_pairs));
      end else begin
        check_gaps("after rst_ref_n", ticks, prior_pairs, prior_pairs + 4);
      end
      rest();
      end_case();
    endtask

    static task automatic run_reset_ref();
      int  pairs;
      watchdog_cycles = 80000;

      begin_case("rst_ref_midtraffic");
      traffic_setup();
      fork
        traffic(50, 40, 0);
      join_none
      tick(200);
      @(ref_edge);
      #(ref_period_ns * 0.3);
      reset_ref_level = 1'b0;
      repeat (4) @(ref_edge);
      tick(4);
      stop_traffic();
      pacing_setup();
      count_pairs(6, pairs);
      if (pairs > 1) begin
        fail($sformatf("%0d patrol pairs while rst_ref_n was low", pairs));
      end
      fork
        traffic(50, 40, 0);
      join_none
      tick(100);
      @(ref_edge);
      #(ref_period_ns * 0.3);
      reset_ref_level = 1'b1;
      first_access();
      tick(100);
      stop_traffic();
      wait_upstream();

      // The traffic may have written PACE
      pacing_setup();
      check_pacing("after rst_ref_n");
      rest();
      check_memory();
      end_case();

      begin_case("rst_ref_minimum");
      pacing_setup();
      reset_ref(4);
      first_access();
      check_pacing("after a minimum rst_ref_n");
      rest();
      end_case();

      case_pacing_intervals();

      begin_case("rst_tick_phase_ref");
      pacing_setup();
      for (int offset = 0; offset < 24; offset++) begin
        @(ref_edge);
        #(period_ns * offset + 0.2);
        reset_ref_level = 1'b0;
        repeat (4) @(ref_edge);
        #(period_ns * offset + 0.2);
        reset_ref_level = 1'b1;
        check_pacing($sformatf("rst_ref_n at offset %0d", offset));
      end
      rest();
      end_case();

      begin_case("rst_tick_phase_mc");
      for (int offset = 0; offset < 24; offset++) begin
        @(ref_edge);
        #(period_ns * offset + 0.2);
        reset_mc_level = 1'b0;
        repeat (8) @(clock_edge);
        @(ref_edge);
        #(period_ns * offset + 0.2);
        reset_mc_level = 1'b1;
        first_access();
        wait_map_clear();
        pacing_setup();
        check_pacing($sformatf("rst_mc_n at offset %0d", offset));
      end
      rest();
      end_case();
    endtask

    // Resets of random kind, length and phase from a random state
    static task automatic run_reset_random();
      int  kind;
      real prior;
      watchdog_cycles = 80000;
      begin_case("rst_random_start");
      for (int round = 0; round < 6; round++) begin
        traffic_setup();
        if ($urandom_range(1, 0)) begin
          map_write(1, 4, 1'b1);
          cfg_write(REG_RESILVER_PTR, 64'(line_at(4, 32768 - 300)));
          ctrl_write(64'h7);
        end
        random_knobs();
        random_errors_on();
        fork
          traffic(45, 40, 4);
        join_none
        tick(int'($urandom_range(1500, 200)));
        stop_traffic();
        kind   = int'($urandom_range(2, 0));
        prior = period_ns * real'($urandom_range(95, 5)) / 100.0;
        note($sformatf("reset kind %0d", kind));
        case (kind)
          0: begin
            fall_mc(prior);
            hold_mc(8 + int'($urandom_range(1, 0)) * int'($urandom_range(30, 0)));
            first_access();
            wait_map_clear();
          end
          1: begin
            reset_ref(4 + int'($urandom_range(1, 0)) * int'($urandom_range(6, 0)));
            first_access();
          end
          default: begin
            fork
              reset_mc(8, prior);
              reset_ref(4);
            join
            first_access();
            wait_map_clear();
          end
        endcase
        default_knobs();
        wait_upstream();
        if (kind != 1) begin
          check_after_reset(1);
        end
        traffic_setup();
        run_traffic(300, 50, 40, 0);
        rest();
        ctrl_write(64'h0);
      end
      check_memory();
      end_case();

      begin_case("rst_both_minimum");
      for (int order = 0; order < 3; order++) begin
        traffic_setup();
        fork
          traffic(50, 40, 0);
        join_none
        tick(300);
        stop_traffic();
        case (order)
          0: fork
               reset_mc(8, 0.3);
               reset_ref(4);
             join
          1: begin
            @(ref_edge);
            reset_ref_level = 1'b0;
            reset_mc(8, 0.5);
            repeat (4) @(ref_edge);
            reset_ref_level = 1'b1;
          end
          default: begin
            fall_mc(0.6);
            @(ref_edge);
            #(ref_period_ns * 0.3);
            reset_ref_level = 1'b0;
            hold_mc(8);
            repeat (4) @(ref_edge);
            #(ref_period_ns * 0.3);
            reset_ref_level = 1'b1;
          end
        endcase
        first_access();
        wait_map_clear();
        wait_upstream();
        check_after_reset(1);
        pacing_setup();
        check_pacing($sformatf("both resets, order %0d", order));
        rest();
      end
      traffic_setup();
      run_traffic(400, 50, 40, 0);
      rest();
      check_memory();
      end_case();
    endtask

    // Short four-state run: reset from an unknown state, then a little traffic
    static task automatic run_xcheck();
      watchdog_cycles = 20000;
      begin_case("dr09_four_state_reset");
      traffic_setup();
      run_traffic(300, 50, 40, 0);
      fall_mc(0.3);
      hold_mc(8);
      first_access();
      wait_map_clear();
      traffic_setup();
      run_traffic(300, 50, 40, 0);
      rest();
      check_memory();
      end_case();
    endtask

    // ========================================================================
    // Dispatch
    // ========================================================================

    static task automatic run_test(string name);
      case (name)
        "workload":                  run_workload();
        "random":                    run_random();
        "random_failover":           run_random_failover();
        "directed_order":            run_directed_order();
        "directed_failover":         run_directed_failover();
        "directed_patrol":           run_directed_patrol();
        "directed_repair_queue":     run_directed_repair_queue();
        "reset_mc":                  run_reset_mc();
        "reset_ref":                 run_reset_ref();
        "reset_random":              run_reset_random();
        "xcheck":                    run_xcheck();
        default: fail($sformatf("unknown test %s", name));
      endcase
      foreach (case_results[index]) begin
        $display("  %s", case_results[index]);
      end
    endtask

    // Power-up reset of both domains, then the selected test
    static task automatic run();
      default_knobs();
      ctrl_value = '0;
      #(period_ns * 0.1);
      reset_mc_level  = 1'b0;
      reset_ref_level = 1'b0;
      repeat (10) @(clock_edge);
      #(period_ns * 0.4);
      reset_mc_level = 1'b1;
      repeat (5) @(ref_edge);
      reset_ref_level = 1'b1;
      wait_map_clear();
      run_test(test_name);
      finish_run();
    endtask

  endclass

endpackage
