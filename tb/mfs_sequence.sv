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
      probe_on = 1'b1;
      for (int index = 0; index < 40; index++) begin
        read_line({1'b0, line_at(int'($urandom_range(3, 0)), int'($urandom_range(32767, 0)))});
        wait_upstream();
        tick(int'($urandom_range(12, 4)));
      end
      probe_on = 1'b0;
      if (probe_count < 10) begin
        fail($sformatf("only %0d reads met an empty primary queue", probe_count));
      end
      note($sformatf("read issue: %0d reads measured, largest %0d cycles", probe_count, probe_max));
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
      fork
        traffic(50, 45, 0);
      join_none
      tick(2000);
      stop_traffic();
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
      for (int phase = 0; phase < 6; phase++) begin
        random_knobs();
        random_errors_on();
        run_traffic(2500, 45, 40, 6);
      end
      default_knobs();
      rest();
      check_memory();
      end_case();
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

      // Swap copy 1, mark its granules failed, then resilver from the tail of granule 4
      ctrl_write(ctrl_value | 64'h20);
      wait_upstream();
      tick(GRACE + 8);
      swap(1);
      map_write(1, 0, 1'b1);
      map_write(1, 1, 1'b1);
      map_write(1, 4, 1'b1);
      cfg_write(REG_RESILVER_PTR, 64'(line_at(4, 32768 - 200)));
      ctrl_write(64'h7);
      random_knobs();
      run_traffic(4000, 45, 40, 2);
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
      for (int offset = 0; offset < 16; offset++) begin
        line     = line_at(3, 32768 - 4);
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

    // DR-6: resilver from an uncorrectable source writes a poisoned codeword
    static task automatic case_dr06();
      logic [29:0] lines [8];
      logic [63:0] value;
      bit          seen;
      bit          bit_value;
      begin_case("dr06_resilver_poison");
      for (int index = 0; index < 8; index++) begin
        lines[index] = line_at(8, 32760 + index);
      end
      cfg_write(REG_IRQ_STATUS, 64'h7F);
      cfg_write(REG_IRQ_ENABLE, 64'h20);
      cfg_write(REG_PACE, 64'h0);
      cfg_write(REG_RESILVER_PTR, 64'(lines[0]));
      ctrl_write(64'h6);
      wait_irq(3000, seen);
      if (!seen) begin
        fail("resilver of the granule did not finish");
      end
      tick(20);
      if (write_kind(stored(key_of(1, lines[0]))) != 1) begin
        fail("copy 1 of the uncorrectable line was not written with a poisoned codeword");
      end
      for (int index = 1; index < 8; index++) begin
        if (data_of(stored(key_of(1, lines[index]))) != location(key_of(0, lines[index])).ref_data) begin
          fail($sformatf("line %h not copied to copy 1", lines[index]));
        end
      end
      map_read(1, 8, bit_value);
      if (bit_value) begin
        fail("failed bit of copy 1 still set after the granule was resilvered");
      end
      map_read(2, 8, bit_value);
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
      map_unsure[1][8] = 1'b0;
      map_bit[1][8]    = 1'b0;
      map_unsure[2][8] = 1'b0;
      map_bit[2][8]    = 1'b1;
      read_line({1'b0, lines[0]}, STATUS_POISONED);
      read_line({1'b0, lines[3]}, STATUS_OK);
      cfg_write(REG_IRQ_ENABLE, 64'h0);
      rest();
      end_case();
    endtask

    // The failed bit clears only after every line, returned out of order
    static task automatic case_resilver_clear();
      logic [29:0] lines [24];
      bit          bit_value;
      bit          seen;
      logic [63:0] value;
      int          status;
      begin_case("resilver_clear_order");
      ranges_off();
      range_write(0, 10, 11, 1'b1);
      for (int index = 0; index < 24; index++) begin
        lines[index] = line_at(10, 32768 - 24 + index);
        write_line({1'b0, lines[index]}, random_line());
      end
      wait_quiet();
      settle();
      take_offline_and_swap(0);
      map_write(0, 10, 1'b1);
      ctrl_write(64'h0);
      back_latency[1]  = '{1, 150};
      hold_line[1]     = lines[0];
      hold_line_on[1]  = 1'b1;
      cfg_write(REG_IRQ_STATUS, 64'h7F);
      cfg_write(REG_IRQ_ENABLE, 64'h20);
      cfg_write(REG_PACE, 64'h0);
      cfg_write(REG_RESILVER_PTR, 64'(lines[0]));
      ctrl_write(64'h2);
      for (int index = 0; index < 24; index++) begin
        wait_back_read(1, lines[index], 1, 2000);
      end
      for (int index = 0; index < 40; index++) begin
        read_line({1'b0, lines[$urandom_range(23, 0)]});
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
      write_line({1'b0, lines[0]}, random_line());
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
      for (int index = 0; index < 24; index++) begin
        read_line({1'b0, lines[index]}, STATUS_OK);
      end
      wait_upstream();
      tick(50);
      for (int index = 0; index < 24; index++) begin
        if (location(key_of(0, lines[index])).demand_writes +
            location(key_of(0, lines[index])).repair_writes == 0) begin
          fail($sformatf("line %h of the granule never written to copy 0", lines[index]));
        end
      end
      cfg_write(REG_IRQ_ENABLE, 64'h0);
      default_knobs();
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
    // repair, so the failed bit never clears over a zeroed line
    static task automatic case_m01();
      logic [29:0] lines [4];
      int          granule;
      bit          seen;
      begin_case("m01_decode_write_resilver");
      cfg_write(REG_IRQ_ENABLE, 64'h20);
      cfg_write(REG_PACE, 64'h0);
      back_latency[0] = '{4, 4};
      for (int offset = -1; offset < 20; offset++) begin
        granule = 41 + offset;
        ranges_off();
        range_write(0, granule, granule + 1, 1'b1);

        // Copy 1 of the granule is still zeros, and copy 0 of its first line
        // is uncorrectable
        for (int index = 0; index < 4; index++) begin
          lines[index] = line_at(granule, 32768 - 4 + index);
          memory_write(0, lines[index], random_line(), 1'b0);
        end
        inject(0, lines[0], ERROR_DOUBLE, (offset + 1) % 8);
        map_write(1, granule, 1'b1);
        cfg_write(REG_IRQ_STATUS, 64'h7F);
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
        wait_irq(3000, seen);
        if (!seen) begin
          fail($sformatf("offset %0d: resilver of granule %0d did not finish", offset, granule));
        end
        tick(20);
        if (write_kind(stored(key_of(1, lines[0]))) != 1) begin
          fail($sformatf("offset %0d: copy 1 of line %h holds no poisoned codeword", offset,
                         lines[0]));
        end
        map_unsure[1][granule] = 1'b0;
        map_bit[1][granule]    = 1'b0;
        map_unsure[2][granule] = 1'b0;
        map_bit[2][granule]    = 1'b1;
        read_line({1'b0, lines[0]}, STATUS_POISONED);
        read_line({1'b0, lines[1]}, STATUS_OK);
        rest();
      end
      cfg_write(REG_IRQ_ENABLE, 64'h0);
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

    static task automatic run_directed_failover();
      watchdog_cycles = 60000;
      case_dr04();
      case_dr06();
      case_resilver_clear();
      case_offline();
      case_both_failed();
      case_online_behind_read();
      case_m01();
      case_m02();
      case_m02_edge();
      case_m05();
      case_offline_pulse();
      case_copy1_offline_edge();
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
        line = line_at(15, 32768 - 400 + index);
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
      cfg_write(REG_RESILVER_PTR, 64'(line_at(15, 32768 - 400)));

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
        line = line_at(15, 32768 - 400 + index);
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
