// ============================================================================
// mfs_model.sv : reference model, memories and scoreboard of the bench
// ============================================================================

package mfs_model;

  import mfs_ecc::*;

  // ==========================================================================
  // Codes of the interface
  // ==========================================================================

  localparam logic [2:0] OP_READ       = 3'd0;
  localparam logic [2:0] OP_WRITE      = 3'd1;
  localparam logic [2:0] OP_CFG_WRITE  = 3'd2;
  localparam logic [2:0] OP_CFG_READ   = 3'd3;

  localparam int STATUS_OK        = 0;
  localparam int STATUS_CORRECTED = 1;
  localparam int STATUS_POISONED  = 2;
  localparam int STATUS_DECODE    = 3;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_PACE         = 8'h02;
  localparam logic [7:0] REG_PATROL_PTR   = 8'h03;
  localparam logic [7:0] REG_RESILVER_PTR = 8'h04;
  localparam logic [7:0] REG_STATUS       = 8'h05;
  localparam logic [7:0] REG_IRQ_STATUS   = 8'h06;
  localparam logic [7:0] REG_IRQ_ENABLE   = 8'h07;
  localparam logic [7:0] REG_RANGE0       = 8'h08;
  localparam logic [7:0] REG_MAP_ADDR     = 8'h10;
  localparam logic [7:0] REG_MAP_DATA     = 8'h11;
  localparam logic [7:0] REG_CNT_FIRST    = 8'h18;
  localparam logic [7:0] REG_CNT_LAST     = 8'h20;

  localparam logic [7:0] CNT_CORRECTED     = 8'h18;
  localparam logic [7:0] CNT_UNCORRECTABLE = 8'h19;
  localparam logic [7:0] CNT_RETRY         = 8'h1A;
  localparam logic [7:0] CNT_POISONED      = 8'h1B;
  localparam logic [7:0] CNT_DECODE        = 8'h1C;
  localparam logic [7:0] CNT_PATROL        = 8'h1D;
  localparam logic [7:0] CNT_MISMATCH      = 8'h1E;
  localparam logic [7:0] CNT_REPAIR        = 8'h1F;
  localparam logic [7:0] CNT_STALE         = 8'h20;

  localparam logic [63:0] ID_VALUE = {32'h4D465300, 16'h0000, 8'h01,
                                      8'(mfs_pkg::REPAIR_DEPTH)};

  localparam logic [63:0] MASK_CTRL     = 64'h37;
  localparam logic [63:0] MASK_PACE     = 64'hFFFF_FFFF;
  localparam logic [63:0] MASK_POINTER  = 64'h3FFF_FFFF;
  localparam logic [63:0] MASK_IRQ      = 64'h7F;
  localparam logic [63:0] MASK_RANGE    = 64'h1_FFFF_7FFF;
  localparam logic [63:0] MASK_MAP_ADDR = 64'h3_7FFF;

  localparam int  GRANULES    = 32768;
  localparam int  GRACE       = 64;
  localparam int  MAX_ERRORS  = 20;

  // ==========================================================================
  // Run state
  // ==========================================================================

  longint cycle          = 0;
  int     errors         = 0;
  bit     in_reset       = 1'b1;
  string  case_name      = "setup";
  string  test_name      = "workload";
  int     seed           = 1;
  real    period_ns      = 0.909;
  real    ref_period_ns  = 10.0;
  longint watchdog_cycles = 200000;
  int     max_errors      = MAX_ERRORS;

  // Clock edges and port levels as the cases see them
  event   clock_edge;
  event   ref_edge;
  logic   reset_mc_level  = 1'b1;
  logic   reset_ref_level = 1'b1;
  logic   port_req_ready  = 1'b0;
  logic   port_irq        = 1'b0;
  bit     port_active     = 1'b0;

  // Observers: read issue, throughput and repair entries in flight
  bit          probe_on     = 1'b0;
  bit          probe_strict = 1'b0;
  int          probe_max    = -1;
  int          probe_count  = 0;
  bit          rate_on      = 1'b0;
  longint      write_times [$];
  longint      read_times  [$];
  int          entry_limit  = mfs_pkg::REPAIR_DEPTH;
  int          entry_peak   = 0;
  bit          pair_log     = 1'b0;
  longint      pair_times  [$];

  // Requests taken and commands presented, logged for the cases that time them
  typedef struct {
    longint      at;
    logic [2:0]  op;
    logic [30:0] addr;
    int          id;
  } accept_event_t;

  typedef struct {
    longint      at;
    int          channel;
    bit          write;
    logic [29:0] line;
    int          tag;
  } command_event_t;

  // Last return beats (tag in id) and first response beats valid (read id)
  typedef struct {
    longint      at;
    int          channel;
    int          id;
  } port_event_t;

  bit             port_log_on = 1'b0;
  accept_event_t  accept_log  [$];
  longint         beat_log    [$];
  command_event_t command_log [$];
  port_event_t    return_log  [$];
  port_event_t    answer_log  [$];

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d [%s] %s", cycle, case_name, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d [%s] %s", cycle, case_name, message);
  endfunction

  int responses_by_status [4] = '{0, 0, 0, 0};

  // Events of one line printed when +trace_line=HEX is given
  bit          trace_on   = 1'b0;
  bit          trace_all  = 1'b0;
  logic [29:0] trace_line = '0;

  function automatic void trace(logic [29:0] line, string message);
    if (trace_all || (trace_on && line == trace_line)) begin
      note($sformatf("trace %h: %s", line, message));
    end
  endfunction

  function automatic void finish_run();
    $display("run %s seed %0d: %0d cycles, %0d errors, responses ok %0d corrected %0d poisoned %0d decode %0d",
             test_name, seed, cycle, errors, responses_by_status[0], responses_by_status[1],
             responses_by_status[2], responses_by_status[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Upstream requests
  // ==========================================================================

  typedef struct {
    logic [2:0]   op;
    logic [30:0]  addr;
    logic [7:0]   id;
    logic [63:0]  data;
    logic [511:0] line;
    int           expect_status;
    int           gap;
  } request_t;

  typedef struct {
    logic [255:0] data;
    bit           last;
  } beat_t;

  request_t request_queue [$];
  beat_t    beat_queue    [$];
  bit       id_busy       [256];
  bit       id_waited     [256];
  int       outstanding   = 0;
  int       reset_count   = 0;

  // Results of configuration reads, by identifier
  bit          cfg_done   [256];
  logic [63:0] cfg_result [256];
  int          cfg_status [256];

  function automatic int free_id();
    int start;
    start = int'($urandom_range(255, 0));
    for (int step = 0; step < 256; step++) begin
      if (!id_busy[(start + step) % 256]) begin
        return (start + step) % 256;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Channel knobs
  // ==========================================================================

  int  cmd_ready_pct   [2] = '{100, 100};
  int  wdat_ready_pct  [2] = '{100, 100};
  int  demand_latency  [2][2] = '{'{20, 40}, '{20, 40}};
  int  back_latency    [2][2] = '{'{20, 40}, '{20, 40}};
  bit  hold_back       [2] = '{1'b0, 1'b0};
  bit  hold_demand     [2] = '{1'b0, 1'b0};
  int  beat_gap_pct    [2] = '{0, 0};
  int  beat_gap_fixed  [2] = '{0, 0};
  int  gaps_opened     [2] = '{0, 0};
  int  single_rate     [2] = '{0, 0};
  int  double_rate     [2] = '{0, 0};
  int  triple_rate     [2] = '{0, 0};
  int  busy_returns    [2] = '{0, 0};
  int  busy_writes     [2] = '{0, 0};
  int  channel_reads   [2] = '{0, 0};
  int  channel_writes  [2] = '{0, 0};
  int  back_reads      [2] = '{0, 0};
  bit  hold_line_on    [2] = '{1'b0, 1'b0};
  logic [29:0] hold_line [2] = '{30'h0, 30'h0};

  // Command port held not ready from the edge that takes a write of one line
  // until the channel is taken offline
  bit  stall_after_on   [2] = '{1'b0, 1'b0};
  logic [29:0] stall_after_line [2] = '{30'h0, 30'h0};
  bit  stall_held       [2] = '{1'b0, 1'b0};
  int  up_valid_pct    = 100;
  int  up_wdat_pct     = 100;
  int  up_rsp_pct      = 100;

  // ==========================================================================
  // Configuration mirror
  // ==========================================================================

  logic [63:0] cfg_ctrl;
  logic [63:0] cfg_pace;
  logic [63:0] cfg_patrol_ptr;
  logic [63:0] cfg_resilver_ptr;
  logic [63:0] cfg_irq_enable;
  logic [63:0] cfg_map_addr;
  logic [63:0] cfg_range [8];
  bit          patrol_moved;
  bit          resilver_moved;
  longint      range_change_cycle;
  longint      ctrl_change_cycle;
  longint      offline_cycle [2];
  int          decode_count;

  // Offline bits set (channel) and cleared (channel + 2), for the read issue probe
  longint      issue_ctrl_cycle   [$];
  int          issue_ctrl_channel [$];

  // Failed maps (copy 0, copy 1) and resilver progress (index 2)
  bit map_bit    [3][GRANULES];
  bit map_unsure [3][GRANULES];

  function automatic bit offline(int channel);
    return cfg_ctrl[4 + channel];
  endfunction

  // Offline for long enough that the block must have let go of the port
  function automatic bit settled_offline(int channel);
    return offline(channel) && (cycle - offline_cycle[channel] > GRACE);
  endfunction

  // The scheduler drops what it takes from the edge after the acceptance of
  // the CTRL write that takes its channel offline
  function automatic bit dropping(int channel);
    return offline(channel) && (cycle > offline_cycle[channel]);
  endfunction

  // Command and write data valid of an offline channel are low from the third
  // edge after that acceptance
  function automatic bit valids_low(int channel);
    return offline(channel) && (cycle - offline_cycle[channel] >= 3);
  endfunction

  function automatic int granule_of(logic [29:0] line);
    return int'(line[29:15]);
  endfunction

  function automatic bit in_range(logic [29:0] line);
    int granule;
    granule = granule_of(line);
    for (int index = 0; index < 8; index++) begin
      if (cfg_range[index][32] &&
          granule >= int'(cfg_range[index][14:0]) &&
          granule <  int'(cfg_range[index][31:16])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Memories and reference
  // ==========================================================================

  // One record per channel location, keyed by channel * 2^30 + line
  typedef struct {
    logic [511:0] ref_data;
    bit           ref_poison;
    bit           ref_valid;
    logic [511:0] commit_data;
    bit           commit_poison;
    bit           commit_valid;
    longint       epoch;
    int           demand_writes;
    int           repair_writes;
    logic [511:0] last_write;
    bit           last_poison;
  } location_t;

  typedef struct {
    longint       seq;
    logic [511:0] data;
    bit           may_drop;
    bit           mirrored;
  } pending_t;

  typedef struct {
    longint       seq;
    logic [511:0] data;
    int           result;
  } background_t;

  typedef struct {
    longint       at;
    int           channel;
    int           result;
    logic [511:0] data;
    bit           miscorrect;
  } return_event_t;

  typedef struct {
    longint       at;
    int           channel;
    logic [511:0] data;
  } repair_event_t;

  typedef struct {
    longint       seq;
    bit           queued;
    bit           cut;
  } repair_open_t;

  logic [575:0]  store       [longint];
  logic [575:0]  persistent  [longint];
  location_t     locations   [longint];
  pending_t      pending     [longint][$];
  background_t   background  [longint][$];
  return_event_t returns     [longint][$];
  repair_event_t repairs     [longint][$];
  longint        write_seq   [longint];
  bit            missed      [longint][longint];
  int            line_reads  [longint];
  int            back_count  [longint];
  longint        back_last   [longint];
  longint        offline_events [2][$];
  longint        failed_events  [2][int];

  // Repair writes expected at a copy, from the background read of their
  // source until a write of the line lands there. A repair known to be in
  // the channel queue (queued) when the channel goes offline (cut) fails the
  // copy's granule; any other only may.
  repair_open_t  repair_open    [longint];

  // Failed bits of granules whose mirrored writes a copy missed while its
  // channel was offline: set at the latest when the channel is back
  bit            fail_pending  [2][int];
  bit            fail_maybe    [2][int];
  bit            fail_raced    [2][int];
  longint        map_set_cycle [2][int];

  function automatic longint key_of(int channel, logic [29:0] line);
    return (longint'(channel) << 30) | longint'(line);
  endfunction

  function automatic location_t location(longint key);
    location_t fresh;
    if (locations.exists(key)) begin
      return locations[key];
    end
    fresh.ref_data      = '0;
    fresh.ref_poison    = 1'b0;
    fresh.ref_valid     = 1'b1;
    fresh.commit_data   = '0;
    fresh.commit_poison = 1'b0;
    fresh.commit_valid  = 1'b1;
    fresh.epoch         = 0;
    fresh.demand_writes = 0;
    fresh.repair_writes = 0;
    fresh.last_write    = '0;
    fresh.last_poison   = 1'b0;
    return fresh;
  endfunction

  function automatic logic [575:0] stored(longint key);
    if (store.exists(key)) begin
      return store[key];
    end
    return '0;
  endfunction

  // Bench's own access to a channel's memory, for set-up and checks
  function automatic void memory_write(int channel, logic [29:0] line,
                                       logic [511:0] data, bit poison);
    longint    key;
    location_t record;
    key             = key_of(channel, line);
    store[key]      = poison ? poison_line(data) : encode_line(data);
    persistent.delete(key);
    record          = location(key);
    record.ref_data      = data;
    record.ref_poison    = poison;
    record.ref_valid     = 1'b1;
    record.commit_data   = data;
    record.commit_poison = poison;
    record.commit_valid  = 1'b1;
    locations[key]  = record;
  endfunction

  function automatic void inject(int channel, logic [29:0] line, int kind, int word);
    longint key;
    key = key_of(channel, line);
    if (!persistent.exists(key)) begin
      persistent[key] = '0;
    end
    persistent[key] = persistent[key] ^ line_pattern(kind, word);
    void'(location(key));
    locations[key] = location(key);
  endfunction

  function automatic bit has_error(int channel, logic [29:0] line);
    longint key;
    key = key_of(channel, line);
    // An array entry is read only once it is known to exist: some simulators
    // create a missing entry, with a random start value, on a read.
    if (!persistent.exists(key)) return 1'b0;
    return persistent[key] != '0;
  endfunction

  // A DIMM swap: the copy now reads zeros with zero check bits
  function automatic void swap(int channel);
    longint    keys [$];
    longint    other;
    location_t record;
    foreach (locations[key]) begin
      if (int'(key >> 30) == channel) begin
        keys.push_back(key);
      end else begin
        keys.push_back(key_of(channel, key[29:0]));
      end
    end
    foreach (keys[index]) begin
      other  = keys[index];
      record = location(other);
      record.ref_data      = '0;
      record.ref_poison    = 1'b0;
      record.ref_valid     = 1'b0;
      record.commit_data   = '0;
      record.commit_poison = 1'b0;
      record.commit_valid  = 1'b0;
      locations[other] = record;
      store.delete(other);
      persistent.delete(other);
      pending.delete(other);
    end
    note($sformatf("copy %0d swapped", channel));
  endfunction

  // ==========================================================================
  // Read records
  // ==========================================================================

  typedef struct {
    longint       accepted;
    logic [29:0]  line;
    bit           window;
    bit           is_config;
    bit           single;
    bit           decode;
    bit           mirrored;
    bit           candidate [2];
    bit           maybe_none;
    bit           none;
    logic [511:0] allowed [2];
    bit           allowed_valid [2];
    logic [511:0] alternate [2];
    bit           alternate_valid [2];
    bit           maybe_failed [2];
    logic [63:0]  cfg_value;
    logic [63:0]  cfg_mask;
    int           expect_status;
  } read_t;

  read_t reads [int];

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  function automatic bit register_exists(logic [7:0] number);
    return number <= REG_MAP_DATA || (number >= REG_CNT_FIRST && number <= REG_CNT_LAST);
  endfunction

  function automatic void mark_resilver_unsure();
    int target;
    int source;
    if (!cfg_ctrl[1]) begin
      return;
    end
    target = int'(cfg_ctrl[2]);
    source = 1 - target;
    for (int granule = 0; granule < GRANULES; granule++) begin
      if (map_bit[target][granule] && !map_bit[source][granule]) begin
        map_unsure[target][granule] = 1'b1;
        map_unsure[2][granule]      = 1'b1;
      end
    end
  endfunction

  // A write that a copy never receives: a mirrored one fails the copy's
  // granule, any other only leaves the copy behind
  function automatic void discard(longint key, pending_t entry);
    if (entry.mirrored) begin
      fail_pending[int'(key >> 30)][granule_of(key[29:0])] = 1'b1;
    end else begin
      missed[key][entry.seq] = 1'b1;
    end
  endfunction

  // Failed bits of the missed writes, as the channel comes back online
  function automatic void apply_missed(int channel);
    foreach (fail_pending[channel][granule]) begin
      if (!map_bit[channel][granule] || map_unsure[channel][granule]) begin
        map_set_cycle[channel][granule] = cycle;
      end
      map_bit[channel][granule]    = 1'b1;
      map_unsure[channel][granule] = fail_raced[channel].exists(granule);
      if (trace_on || trace_all) begin
        note($sformatf("copy %0d failed in granule %0d by missed writes", channel, granule));
      end
    end
    fail_pending[channel].delete();
    fail_maybe[channel].delete();
    fail_raced[channel].delete();
  endfunction

  // A failed bit that a missed write is still to set, while its channel is offline
  function automatic bit fail_coming(int map, int granule);
    return map < 2 && offline(map) &&
           (fail_pending[map].exists(granule) || fail_maybe[map].exists(granule));
  endfunction

  // A repair write that a copy can expect from a background read
  function automatic void expect_repair(int channel, logic [29:0] line);
    longint       key;
    repair_open_t entry;
    key = key_of(channel, line);
    if (repair_open.exists(key)) begin
      return;
    end
    entry.seq    = write_seq.exists(longint'(line)) ? write_seq[longint'(line)] : 0;
    entry.queued = 1'b0;
    entry.cut    = 1'b0;
    repair_open[key] = entry;
  endfunction

  // The target bit of a resilvered granule was seen clear, so every repair
  // of the granule has entered the target queue or was killed by a demand
  // write, which then fails the copy itself if it is dropped
  function automatic void resilver_cleared(int copy, int granule);
    map_bit[copy][granule]    = 1'b0;
    map_unsure[copy][granule] = 1'b0;
    map_bit[2][granule]       = 1'b1;
    map_unsure[2][granule]    = 1'b0;
    foreach (repair_open[key]) begin
      if (int'(key >> 30) == copy && granule_of(key[29:0]) == granule) begin
        repair_open[key].queued = 1'b1;
      end
    end
  endfunction

  // Repairs still open when the channel went offline were dropped with its
  // queue, or never issued
  function automatic void drop_repairs(int channel);
    longint keys  [$];
    int     maybe [int];
    int     granule;
    foreach (repair_open[key]) begin
      if (int'(key >> 30) == channel && repair_open[key].cut) begin
        keys.push_back(key);
      end
    end
    foreach (keys[index]) begin
      granule = granule_of(keys[index][29:0]);
      if (repair_open[keys[index]].queued) begin
        fail_pending[channel][granule] = 1'b1;
      end else begin
        maybe[granule] = 1;
      end
      repair_open.delete(keys[index]);
    end
    foreach (maybe[granule]) begin
      if (!fail_pending[channel].exists(granule) &&
          (!map_bit[channel][granule] || map_unsure[channel][granule])) begin
        map_bit[channel][granule]    = 1'b1;
        map_unsure[channel][granule] = 1'b1;
      end
    end
  endfunction

  // Back online: the writes the channel discarded while offline are gone
  function automatic void drop_discarded(int channel);
    location_t record;
    foreach (pending[key]) begin
      if (int'(key >> 30) == channel) begin
        while (pending[key].size() > 0 && pending[key][0].may_drop) begin
          discard(key, pending[key][0]);
          void'(pending[key].pop_front());
        end
        if (pending[key].size() == 0) begin
          record = location(key);
          record.ref_data   = record.commit_data;
          record.ref_poison = record.commit_poison;
          record.ref_valid  = record.commit_valid;
          locations[key]    = record;
        end
      end
    end
    drop_repairs(channel);
    apply_missed(channel);
  endfunction

  function automatic void cfg_write(logic [30:0] addr, logic [63:0] data);
    logic [7:0] number;
    int         map;
    int         granule;
    logic [63:0] prior;
    number = addr[7:0];
    if (addr[30:8] != '0 || !register_exists(number) ||
        number == REG_ID || number == REG_STATUS) begin
      decode_count++;
      return;
    end
    case (number)
      REG_CTRL: begin
        prior    = cfg_ctrl;
        cfg_ctrl = data & MASK_CTRL;
        if (trace_on || trace_all) begin
          note($sformatf("CTRL written %h", cfg_ctrl));
        end
        ctrl_change_cycle = cycle;
        for (int channel = 0; channel < 2; channel++) begin
          if (cfg_ctrl[4 + channel] != prior[4 + channel]) begin
            offline_cycle[channel] = cycle;
            offline_events[channel].push_back(cycle);
            issue_ctrl_cycle.push_back(cycle);
            issue_ctrl_channel.push_back(cfg_ctrl[4 + channel] ? channel : channel + 2);
          end
          if (!cfg_ctrl[4 + channel] && prior[4 + channel]) begin
            drop_discarded(channel);
          end
          if (cfg_ctrl[4 + channel] && !prior[4 + channel]) begin
            foreach (repair_open[key]) begin
              if (int'(key >> 30) == channel) begin
                repair_open[key].cut = 1'b1;
                fail_maybe[channel][granule_of(key[29:0])] = 1'b1;
              end
            end
            foreach (pending[key]) begin
              if (int'(key >> 30) == channel) begin
                for (int index = 0; index < pending[key].size(); index++) begin
                  pending[key][index].may_drop = 1'b1;
                  if (pending[key][index].mirrored) begin
                    fail_maybe[channel][granule_of(key[29:0])] = 1'b1;
                  end
                end
              end
            end
          end
        end
        if (cfg_ctrl[0]) begin
          patrol_moved = 1'b1;
        end
        if (cfg_ctrl[1]) begin
          resilver_moved = 1'b1;
        end
        mark_resilver_unsure();
      end
      REG_PACE:         cfg_pace = data & MASK_PACE;
      REG_PATROL_PTR: begin
        cfg_patrol_ptr = data & MASK_POINTER;
        patrol_moved   = cfg_ctrl[0];
      end
      REG_RESILVER_PTR: begin
        cfg_resilver_ptr = data & MASK_POINTER;
        resilver_moved   = cfg_ctrl[1];
      end
      REG_IRQ_ENABLE:   cfg_irq_enable = data & MASK_IRQ;
      REG_MAP_ADDR:     cfg_map_addr   = data & MASK_MAP_ADDR;
      REG_MAP_DATA: begin
        map     = int'(cfg_map_addr[17:16]);
        granule = int'(cfg_map_addr[14:0]);
        if (fail_coming(map, granule)) begin
          if (data[0]) begin
            fail_raced[map].delete(granule);
          end else begin
            fail_raced[map][granule] = 1'b1;
          end
        end
        if (map < 2 && data[0] && (!map_bit[map][granule] || map_unsure[map][granule])) begin
          map_set_cycle[map][granule] = cycle;
        end
        if (map < 3) begin
          map_bit[map][granule]    = data[0];
          map_unsure[map][granule] = 1'b0;
        end
        if (map < 2 && data[0]) begin
          failed_events[map][granule] = cycle;
        end
        range_change_cycle = cycle;
        mark_resilver_unsure();
      end
      default: begin
        if (number >= REG_RANGE0 && number < REG_RANGE0 + 8) begin
          cfg_range[number - REG_RANGE0] = data & MASK_RANGE;
          range_change_cycle = cycle;
          mark_resilver_unsure();
        end
      end
    endcase
  endfunction

  // Expected value and checked bits of a register read at its acceptance
  function automatic void cfg_expect(logic [7:0] number, output logic [63:0] value,
                                     output logic [63:0] mask);
    int map;
    int granule;
    value = '0;
    mask  = '1;
    case (number)
      REG_ID:           value = ID_VALUE;
      REG_CTRL:         value = cfg_ctrl;
      REG_PACE:         value = cfg_pace;
      REG_PATROL_PTR: begin
        value = cfg_patrol_ptr;
        if (patrol_moved) begin
          mask = ~MASK_POINTER;
        end
      end
      REG_RESILVER_PTR: begin
        value = cfg_resilver_ptr;
        if (resilver_moved) begin
          mask = ~MASK_POINTER;
        end
      end
      REG_STATUS: begin
        value = 64'h8;
        mask  = ~64'h7;
      end
      REG_IRQ_STATUS:   mask = ~MASK_IRQ;
      REG_IRQ_ENABLE:   value = cfg_irq_enable;
      REG_MAP_ADDR:     value = cfg_map_addr;
      REG_MAP_DATA: begin
        map     = int'(cfg_map_addr[17:16]);
        granule = int'(cfg_map_addr[14:0]);
        if (map == 3) begin
          value = '0;
        end else if (fail_coming(map, granule) &&
                     !(map_bit[map][granule] && !map_unsure[map][granule])) begin
          mask = ~64'h1;
        end else if (!map_unsure[map][granule]) begin
          value = 64'(map_bit[map][granule]);
        end else begin
          mask = ~64'h1;
        end
      end
      default: begin
        if (number >= REG_RANGE0 && number < REG_RANGE0 + 8) begin
          value = cfg_range[number - REG_RANGE0];
        end else begin
          mask = 64'hFFFF_FFFF_0000_0000;
        end
      end
    endcase
  endfunction

  // ==========================================================================
  // Request acceptance
  // ==========================================================================

  function automatic void record_write(logic [30:0] addr, logic [511:0] data);
    logic [29:0] line;
    bit          window;
    bit          target [2];
    longint      key;
    location_t   record;
    pending_t    entry;
    line   = addr[29:0];
    window = addr[30];
    target = '{1'b0, 1'b0};
    if (window == 1'b0 && in_range(line)) begin
      target[0] = !offline(0);
      target[1] = !offline(1);
    end else if (window == 1'b1 && in_range(line)) begin
      decode_count++;
      return;
    end else begin
      target[window] = !offline(window);
    end
    if (!write_seq.exists(longint'(line))) begin
      write_seq[longint'(line)] = 0;
    end
    write_seq[longint'(line)]++;
    trace(line, $sformatf("write to copies %b%b, sequence %0d", target[1], target[0],
                          write_seq[longint'(line)]));
    for (int channel = 0; channel < 2; channel++) begin
      if (!target[channel] && window == 1'b0 && in_range(line)) begin
        fail_pending[channel][granule_of(line)] = 1'b1;
      end else if (!target[channel]) begin
        missed[key_of(channel, line)][write_seq[longint'(line)]] = 1'b1;
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (target[channel]) begin
        key               = key_of(channel, line);
        record            = location(key);
        record.ref_data   = data;
        record.ref_poison = 1'b0;
        record.ref_valid  = 1'b1;
        locations[key]    = record;
        entry.seq         = write_seq[longint'(line)];
        entry.data        = data;
        entry.may_drop    = 1'b0;
        entry.mirrored    = (window == 1'b0) && in_range(line);
        pending[key].push_back(entry);
      end
    end
  endfunction

  function automatic void record_read(request_t request);
    read_t       record;
    logic [29:0] line;
    int          granule;
    bit          readable [2];
    bit          certain  [2];
    longint      key;
    location_t   copy;
    line                 = request.addr[29:0];
    granule              = granule_of(line);
    record.accepted      = cycle;
    record.line          = line;
    record.window        = request.addr[30];
    record.is_config        = 1'b0;
    record.single        = 1'b0;
    record.decode        = 1'b0;
    record.mirrored      = 1'b0;
    record.candidate     = '{1'b0, 1'b0};
    record.maybe_none    = 1'b0;
    record.none          = 1'b0;
    record.allowed_valid = '{1'b0, 1'b0};
    record.allowed       = '{'0, '0};
    record.alternate       = '{'0, '0};
    record.alternate_valid = '{1'b0, 1'b0};
    record.maybe_failed    = '{1'b0, 1'b0};
    record.cfg_value     = '0;
    record.cfg_mask      = '0;
    record.expect_status = request.expect_status;
    if (record.window == 1'b1 && in_range(line)) begin
      record.decode = 1'b1;
      decode_count++;
    end else if (record.window == 1'b0 && in_range(line)) begin
      record.mirrored = 1'b1;
      for (int channel = 0; channel < 2; channel++) begin
        readable[channel] = !offline(channel) &&
                            (!map_bit[channel][granule] || map_unsure[channel][granule]);
        certain[channel]  = !offline(channel) &&
                            !map_bit[channel][granule] && !map_unsure[channel][granule];
        record.candidate[channel]    = readable[channel];
        record.maybe_failed[channel] = map_unsure[channel][granule];
      end
      record.none       = !readable[0] && !readable[1];
      record.maybe_none = !certain[0] && !certain[1];
    end else begin
      record.candidate[record.window] = !offline(record.window);
      record.none       = offline(record.window);
      record.maybe_none = record.none;
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (record.candidate[channel]) begin
        key  = key_of(channel, line);
        copy = location(key);
        if ((copy.ref_valid || !record.mirrored) && !copy.ref_poison) begin
          record.allowed[channel]       = copy.ref_data;
          record.allowed_valid[channel] = 1'b1;
        end

        // Writes that an offline channel may have dropped leave the old line
        if (pending.exists(key)) begin
          if (pending[key].size() > 0 && pending[key][0].may_drop &&
              (copy.commit_valid || !record.mirrored) && !copy.commit_poison) begin
            record.alternate[channel]       = copy.commit_data;
            record.alternate_valid[channel] = 1'b1;
          end
        end
        if (!line_reads.exists(key)) begin
          line_reads[key] = 0;
        end
        line_reads[key]++;
      end
    end
    reads[int'(request.id)] = record;
  endfunction

  function automatic void record_cfg_read(request_t request, bit reserved);
    read_t record;
    record.accepted      = cycle;
    record.line          = '0;
    record.window        = 1'b0;
    record.is_config        = 1'b1;
    record.single        = 1'b1;
    record.mirrored      = 1'b0;
    record.candidate     = '{1'b0, 1'b0};
    record.maybe_none    = 1'b0;
    record.none          = 1'b0;
    record.allowed       = '{'0, '0};
    record.allowed_valid = '{1'b0, 1'b0};
    record.expect_status = request.expect_status;
    record.decode        = reserved || request.addr[30:8] != '0 ||
                           !register_exists(request.addr[7:0]);
    if (record.decode) begin
      decode_count++;
      record.cfg_value = '0;
      record.cfg_mask  = '1;
    end else begin
      cfg_expect(request.addr[7:0], record.cfg_value, record.cfg_mask);
    end
    reads[int'(request.id)] = record;
  endfunction

  // Called by the upstream monitor in the cycle a request is taken
  function automatic void accept(request_t request);
    trace(request.addr[29:0], $sformatf("request op %0d window %0d id %0d data %h",
                                        request.op, request.addr[30], request.id,
                                        request.line[31:0]));
    case (request.op)
      OP_READ:      record_read(request);
      OP_WRITE:     record_write(request.addr, request.line);
      OP_CFG_WRITE: cfg_write(request.addr, request.data);
      OP_CFG_READ:  record_cfg_read(request, 1'b0);
      default:      record_cfg_read(request, 1'b1);
    endcase
  endfunction

  // ==========================================================================
  // Channel events
  // ==========================================================================

  function automatic void push_return(longint line_key, return_event_t item);
    returns[line_key].push_back(item);
    if (returns[line_key].size() > 32) begin
      void'(returns[line_key].pop_front());
    end
  endfunction

  // A read taken by a channel, with the line as it will be returned
  function automatic void channel_read(int channel, logic [29:0] line, logic [6:0] tag,
                                       logic [575:0] sent);
    longint        key;
    int            result;
    logic [511:0]  data;
    logic [511:0]  truth;
    return_event_t item;
    background_t   value;
    location_t     record;
    int            granule;
    key     = key_of(channel, line);
    granule = granule_of(line);
    decode_line(sent, data, result);
    truth = data_of(stored(key));
    trace(line, $sformatf("channel %0d read tag %0d returns %h result %0d", channel, tag,
                          data[31:0], result));
    channel_reads[channel]++;
    if (tag < 7'd64) begin
      if (!line_reads.exists(key)) begin
        fail($sformatf("channel %0d read of line %h tag %0d has no demand read steered there",
                       channel, line, tag));
      end else if (line_reads[key] == 0) begin
        fail($sformatf("channel %0d read of line %h tag %0d has no demand read steered there",
                       channel, line, tag));
      end
      item.at         = cycle;
      item.channel    = channel;
      item.result     = result;
      item.data       = data;
      item.miscorrect = (result == CLASS_CORRECTED) && (data != truth);
      push_return(longint'(line), item);
    end else begin
      back_reads[channel]++;
      if (!back_count.exists(key)) begin
        back_count[key] = 0;
      end
      back_count[key]++;
      back_last[key] = cycle;
      record      = location(key);
      value.seq   = record.epoch;
      value.data  = data;
      value.result = result;
      background[key].push_back(value);
      if (background[key].size() > 8) begin
        void'(background[key].pop_front());
      end

      // Resilver reads the source and repairs the target. Patrol repairs a
      // copy that returned an error, and copy 1 when two clean copies differ.
      if (cfg_ctrl[1] && channel != int'(cfg_ctrl[2]) && map_bit[cfg_ctrl[2]][granule]) begin
        expect_repair(int'(cfg_ctrl[2]), line);
      end else if (result != CLASS_CLEAN) begin
        expect_repair(channel, line);
      end else if (background.exists(key_of(1 - channel, line)) &&
                   cycle - back_last[key_of(1 - channel, line)] <= GRACE) begin
        if (background[key_of(1 - channel, line)][$].result == CLASS_CLEAN &&
            background[key_of(1 - channel, line)][$].data != data) begin
          expect_repair(1, line);
        end
      end
      if (cycle - ctrl_change_cycle > GRACE && !cfg_ctrl[0] && !cfg_ctrl[1]) begin
        fail($sformatf("channel %0d background read of line %h with patrol and resilver off",
                       channel, line));
      end
      if (cycle - range_change_cycle > GRACE && !in_range(line)) begin
        fail($sformatf("channel %0d background read of line %h outside every range",
                       channel, line));
      end
      if (cycle - range_change_cycle > GRACE && cycle - ctrl_change_cycle > GRACE) begin
        if (map_bit[channel][granule] && !map_unsure[channel][granule]) begin
          fail($sformatf("channel %0d background read of line %h in a granule failed on that copy",
                         channel, line));
        end
        if (map_bit[1 - channel][granule] && !map_unsure[1 - channel][granule] &&
            !(cfg_ctrl[1] && int'(cfg_ctrl[2]) == 1 - channel)) begin
          fail($sformatf("channel %0d background read of line %h in a failed granule",
                         channel, line));
        end
      end
      if (settled_offline(0) || settled_offline(1)) begin
        fail($sformatf("channel %0d background read of line %h while a channel is offline",
                       channel, line));
      end
      if (map_bit[channel][granule] && !map_unsure[channel][granule] &&
          map_set_cycle[channel].exists(granule)) begin
        if (cycle - map_set_cycle[channel][granule] > GRACE) begin
          fail($sformatf("channel %0d background read of line %h, whose copy is failed since cycle %0d",
                         channel, line, map_set_cycle[channel][granule]));
        end
      end
    end
  endfunction

  // A background read of a copy that had seen demand writes up to one
  // sequence is current for a target that has landed writes up to another,
  // unless the copy was still to receive one of the writes in between. Writes
  // lost to a reset, and unmirrored writes, leave the copy behind without an
  // ordering fault; a mirrored write that an offline copy missed does not.
  function automatic bit current(int copy, logic [29:0] line, longint seen, longint landed);
    for (longint seq = seen + 1; seq <= landed; seq++) begin
      if (!missed.exists(key_of(copy, line))) begin
        return 1'b0;
      end
      if (!missed[key_of(copy, line)].exists(seq)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A write whose two beats a channel has taken
  function automatic void channel_write(int channel, logic [29:0] line, logic [575:0] beats);
    longint       key;
    int           kind;
    logic [511:0] data;
    location_t    record;
    bit           legal;
    bit           live;
    int           found;
    repair_event_t item;
    key    = key_of(channel, line);
    kind   = write_kind(beats);
    data   = data_of(beats);
    record = location(key);
    trace(line, $sformatf("channel %0d write %h kind %0d, %0d pending", channel, data[31:0], kind,
                          pending.exists(key) ? pending[key].size() : -1));
    channel_writes[channel]++;
    if (kind == 2) begin
      fail($sformatf("channel %0d write of line %h carries a codeword that is neither clean nor poisoned",
                     channel, line));
    end
    store[key] = beats;
    persistent.delete(key);

    // Demand write: the oldest pending one, later ones only past droppable entries
    found = -1;
    if (kind == 0 && pending.exists(key)) begin
      for (int index = 0; index < pending[key].size(); index++) begin
        if (found < 0 && pending[key][index].data == data) begin
          found = index;
        end
      end
      for (int index = 0; index < found; index++) begin
        if (!pending[key][index].may_drop) begin
          fail($sformatf("channel %0d demand writes of line %h out of order", channel, line));
        end
      end
    end
    if (found >= 0) begin
      if (repair_open.exists(key)) begin
        if (repair_open[key].seq < pending[key][found].seq) begin
          repair_open.delete(key);
        end
      end
      record.epoch         = pending[key][found].seq;
      record.commit_data   = data;
      record.commit_poison = 1'b0;
      record.commit_valid  = 1'b1;
      record.demand_writes++;
      record.last_write    = data;
      record.last_poison   = 1'b0;
      for (int index = 0; index <= found; index++) begin
        void'(pending[key].pop_front());
      end
      if (pending[key].size() == 0) begin
        pending.delete(key);
      end
      locations[key] = record;
      return;
    end

    // Repair: carries the last written data, or data read after the last demand write
    legal = (kind == 0) && record.commit_valid && !record.commit_poison &&
            (data == record.commit_data);
    for (int copy = 0; copy < 2; copy++) begin
      if (background.exists(key_of(copy, line))) begin
        for (int index = 0; index < background[key_of(copy, line)].size(); index++) begin
          if (current(copy, line, background[key_of(copy, line)][index].seq, record.epoch)) begin
            if (kind == 0 && background[key_of(copy, line)][index].result != CLASS_UNCORR &&
                background[key_of(copy, line)][index].data == data) begin
              legal = 1'b1;
            end
            if (kind == 1 && background[key_of(copy, line)][index].result == CLASS_UNCORR) begin
              legal = 1'b1;
            end
          end
        end
      end
    end
    if (!legal) begin
      fail($sformatf("channel %0d write of line %h (%h) is neither a demand write nor a repair from current data (last %h, epoch %0d)",
                     channel, line, data[31:0], record.commit_data[31:0], record.epoch));
      if (pending.exists(key)) begin
        for (int index = 0; index < pending[key].size(); index++) begin
          note($sformatf("  pending demand write %h, words differing %b", pending[key][index].data[31:0],
                         {pending[key][index].data[511:448] != data[511:448],
                          pending[key][index].data[447:384] != data[447:384],
                          pending[key][index].data[383:320] != data[383:320],
                          pending[key][index].data[319:256] != data[319:256],
                          pending[key][index].data[255:192] != data[255:192],
                          pending[key][index].data[191:128] != data[191:128],
                          pending[key][index].data[127:64] != data[127:64],
                          pending[key][index].data[63:0] != data[63:0]}));
        end
      end
      for (int copy = 0; copy < 2; copy++) begin
        if (background.exists(key_of(copy, line))) begin
          for (int index = 0; index < background[key_of(copy, line)].size(); index++) begin
            note($sformatf("  background read of copy %0d: %h seq %0d result %0d", copy,
                           background[key_of(copy, line)][index].data[31:0],
                           background[key_of(copy, line)][index].seq,
                           background[key_of(copy, line)][index].result));
          end
        end
      end
    end
    if (cycle - range_change_cycle > GRACE && !in_range(line)) begin
      fail($sformatf("channel %0d repair of line %h outside every range", channel, line));
    end
    repair_open.delete(key);
    record.commit_data   = data;
    record.commit_poison = (kind == 1);
    record.commit_valid  = 1'b1;
    record.repair_writes++;
    record.last_write    = data;
    record.last_poison   = (kind == 1);
    live = 1'b0;
    if (pending.exists(key)) begin
      for (int index = 0; index < pending[key].size(); index++) begin
        live |= !pending[key][index].may_drop;
      end
    end
    if (!live) begin
      record.ref_data   = data;
      record.ref_poison = (kind == 1);
      record.ref_valid  = 1'b1;
      item.at      = cycle;
      item.channel = channel;
      item.data    = data;
      repairs[longint'(line)].push_back(item);
      if (repairs[longint'(line)].size() > 8) begin
        void'(repairs[longint'(line)].pop_front());
      end
    end
    locations[key] = record;
  endfunction

  // ==========================================================================
  // Responses
  // ==========================================================================

  function automatic string status_name(int status);
    case (status)
      STATUS_OK:        return "ok";
      STATUS_CORRECTED: return "corrected";
      STATUS_POISONED:  return "poisoned";
      default:          return "decode error";
    endcase
  endfunction

  function automatic void release_read(int id, read_t record);
    longint key;
    for (int channel = 0; channel < 2; channel++) begin
      if (!record.is_config && record.candidate[channel]) begin
        key = key_of(channel, record.line);
        line_reads[key]--;
      end
    end
    reads.delete(id);
    id_busy[id] = id_waited[id];
    outstanding--;
  endfunction

  function automatic void check_read_response(int id, read_t record, int status,
                                              logic [511:0] data);
    bit  clean     [2];
    bit  corrected [2];
    bit  uncorr    [2];
    bit  dropped   [2];
    bit  data_ok;
    bit  allowed;
    int  other;
    logic [511:0] extra [$];
    clean     = '{1'b0, 1'b0};
    corrected = '{1'b0, 1'b0};
    uncorr    = '{1'b0, 1'b0};
    dropped   = '{1'b0, 1'b0};
    if (returns.exists(longint'(record.line))) begin
      for (int index = 0; index < returns[longint'(record.line)].size(); index++) begin
        return_event_t item;
        item = returns[longint'(record.line)][index];
        if (item.at >= record.accepted && record.candidate[item.channel]) begin
          case (item.result)
            CLASS_CLEAN:     clean[item.channel]     = 1'b1;
            CLASS_CORRECTED: corrected[item.channel] = 1'b1;
            default:         uncorr[item.channel]    = 1'b1;
          endcase
          if (item.miscorrect) begin
            extra.push_back(item.data);
          end
        end
      end
    end
    if (repairs.exists(longint'(record.line))) begin
      for (int index = 0; index < repairs[longint'(record.line)].size(); index++) begin
        if (repairs[longint'(record.line)][index].at >= record.accepted &&
            record.candidate[repairs[longint'(record.line)][index].channel]) begin
          extra.push_back(repairs[longint'(record.line)][index].data);
        end
      end
    end
    // A copy taken offline, or marked failed, after steering is not retried
    for (int channel = 0; channel < 2; channel++) begin
      for (int index = 0; index < offline_events[channel].size(); index++) begin
        if (offline_events[channel][index] >= record.accepted) begin
          dropped[channel] = 1'b1;
        end
      end
      if (record.mirrored && failed_events[channel].exists(granule_of(record.line))) begin
        if (failed_events[channel][granule_of(record.line)] >= record.accepted) begin
          dropped[channel] = 1'b1;
        end
      end
      dropped[channel] |= record.maybe_failed[channel];
    end

    case (status)
      STATUS_OK:        allowed = clean[0] || clean[1];
      STATUS_CORRECTED: allowed = corrected[0] || corrected[1];
      STATUS_POISONED: begin
        allowed = record.maybe_none;
        for (int channel = 0; channel < 2; channel++) begin
          other = 1 - channel;
          if (record.candidate[channel] && (uncorr[channel] || dropped[channel]) &&
              (!record.candidate[other] || uncorr[other] || dropped[other])) begin
            allowed = 1'b1;
          end
        end
      end
      default:          allowed = 1'b0;
    endcase
    if (record.none && status != STATUS_POISONED) begin
      allowed = 1'b0;
    end
    if (!allowed) begin
      fail($sformatf("read id %0d of line %h: status %s not explained by the copies (clean %b%b corrected %b%b uncorrectable %b%b none %b)",
                     id, record.line, status_name(status), clean[1], clean[0],
                     corrected[1], corrected[0], uncorr[1], uncorr[0], record.maybe_none));
    end
    if (status == STATUS_OK || status == STATUS_CORRECTED) begin
      data_ok = 1'b0;
      for (int channel = 0; channel < 2; channel++) begin
        if (record.allowed_valid[channel] && record.allowed[channel] == data) begin
          data_ok = 1'b1;
        end
        if (record.alternate_valid[channel] && record.alternate[channel] == data) begin
          data_ok = 1'b1;
        end
      end
      foreach (extra[index]) begin
        if (extra[index] == data) begin
          data_ok = 1'b1;
        end
      end
      if (!data_ok) begin
        fail($sformatf("read id %0d of line %h: data %h differs from the line at acceptance %h",
                       id, record.line, data[63:0], record.allowed[0][63:0]));
      end
    end
  endfunction

  // Identifiers in the order their responses ended
  int response_log [$];

  // Called by the upstream monitor with a whole response
  function automatic void response(int id, int status, logic [511:0] data, int beats);
    read_t record;
    response_log.push_back(id);
    if (!reads.exists(id)) begin
      fail($sformatf("response with identifier %0d that has no request outstanding", id));
      return;
    end
    record = reads[id];
    responses_by_status[status]++;
    if (!record.is_config) begin
      trace(record.line, $sformatf("response id %0d status %0d data %h", id, status, data[31:0]));
    end
    if (beats != (record.single ? 1 : 2)) begin
      fail($sformatf("response id %0d has %0d beats", id, beats));
    end
    if (record.expect_status >= 0 && status != record.expect_status) begin
      fail($sformatf("response id %0d line %h: status %s, expected %s", id, record.line,
                     status_name(status), status_name(record.expect_status)));
    end
    if (record.decode) begin
      if (status != STATUS_DECODE) begin
        fail($sformatf("response id %0d: status %s, expected decode error", id,
                       status_name(status)));
      end else if (data != '0) begin
        fail($sformatf("response id %0d: decode error with nonzero data", id));
      end
    end else if (status == STATUS_DECODE) begin
      fail($sformatf("response id %0d: unexpected decode error", id));
    end else if (record.is_config) begin
      if (status != STATUS_OK) begin
        fail($sformatf("configuration read id %0d: status %s", id, status_name(status)));
      end
      if (((data[63:0] ^ record.cfg_value) & record.cfg_mask) != '0) begin
        fail($sformatf("configuration read id %0d: %h, expected %h under mask %h", id,
                       data[63:0], record.cfg_value, record.cfg_mask));
      end
    end else begin
      check_read_response(id, record, status, data);
    end
    cfg_done[id]   = 1'b1;
    cfg_result[id] = data[63:0];
    cfg_status[id] = status;
    release_read(id, record);
  endfunction

  // State printed when a run stalls
  function automatic void dump_state();
    note($sformatf("state: %0d requests queued, %0d beats queued, %0d responses outstanding, CTRL %h",
                   request_queue.size(), beat_queue.size(), outstanding, cfg_ctrl));
    if (request_queue.size() > 0) begin
      note($sformatf("state: next request op %0d address %h", request_queue[0].op,
                     request_queue[0].addr));
    end
    note($sformatf("state: channel returns held %0d and %0d, writes waiting for data %0d and %0d",
                   busy_returns[0], busy_returns[1], busy_writes[0], busy_writes[1]));
    foreach (reads[id]) begin
      note($sformatf("state: read id %0d line %h accepted at %0d", id, reads[id].line,
                     reads[id].accepted));
    end
  endfunction

  // ==========================================================================
  // Read issue probe
  // ==========================================================================

  // Every demand read is followed from its acceptance to the first edge at
  // which its command is valid on a channel, and every demand write to the
  // first edge at which one of its commands is. A request that takes longer
  // than the limit is left out only for a reason that the specification
  // gives for a longer issue, found from the ports. A request that waits
  // for such a reason passes it on to the requests behind it that it holds
  // up. Each read left out is counted under its reason.
  localparam int ISSUE_LIMIT  = 4;
  localparam int ISSUE_WINDOW = 256;
  // Cycles from a write's acceptance to its check against the hold of
  // specification 3.1, and from a hold's end to the first response beat
  localparam int ISSUE_HOLD   = 3;
  localparam int ISSUE_DECIDE = 3;
  // Cycles of map port history replayed for a MAP_DATA access ahead
  localparam int ISSUE_MARK   = 48;

  localparam int WAIT_TAGS    = 0;
  localparam int WAIT_CHANNEL = 1;
  localparam int WAIT_HELD    = 2;
  localparam int WAIT_DATA    = 3;
  localparam int WAIT_ROOM    = 4;
  localparam int WAIT_REISSUE = 5;
  localparam int WAIT_ONLINE  = 6;
  localparam int WAIT_RESET   = 7;
  localparam int WAIT_RESPOND = 8;
  localparam int WAIT_ENCODER = 9;
  localparam int WAIT_MARK    = 10;
  localparam int WAIT_NONE    = 11;
  localparam int WAITS        = 12;

  function automatic string wait_name(int reason);
    case (reason)
      WAIT_TAGS:    return "no demand tag free";
      WAIT_CHANNEL: return "channel not ready or offline";
      WAIT_HELD:    return "write held for a read of its line";
      WAIT_DATA:    return "write waiting for its beats";
      WAIT_ROOM:    return "write waiting for write data room";
      WAIT_REISSUE: return "reissue ahead";
      WAIT_ONLINE:  return "offline bit cleared ahead";
      WAIT_RESET:   return "reset";
      WAIT_RESPOND: return "response port busy";
      WAIT_ENCODER: return "write waiting for the encoder";
      WAIT_MARK:    return "MAP_DATA access waiting for a missed write's bit";
      default:      return "answered without a channel access";
    endcase
  endfunction

  typedef struct {
    int          id;
    longint      accepted;
    logic [29:0] line;
    bit          first_ok [2];
    bit          tags_full;
    bit          counted;
    int          channel;
    int          tag;
    longint      presented;
    int          excuse;
    longint      hold_end;
    bit          returned;
    bit          deciding;
    bit          done;
    longint      done_at;
  } issue_read_t;

  // A MAP_DATA access taken with a channel offline, and the map bit that
  // MAP_ADDR selected then
  typedef struct {
    longint      at;
    bit          write;
    int          map;
    int          granule;
  } issue_map_t;

  typedef struct {
    longint      accepted;
    logic [29:0] line;
    bit          targets [2];
    bit          unsent [2];
    longint      sent_at [2];
    bit          blind;
    bit          missed;
    longint      presented;
    int          excuse;
  } issue_write_t;

  // Reads and writes in acceptance order, with their acceptance edges: reads
  // by serial, writes by number (negative, less one)
  longint       issue_order      [$];
  longint       issue_order_at   [$];

  issue_read_t  issue_reads      [longint];
  longint       issue_waiting    [longint][$];
  longint       issue_line_open  [longint][$];
  longint       issue_by_tag     [int];
  longint       issue_by_id      [int];
  issue_write_t issue_writes     [longint];
  longint       issue_unsent     [longint][$];
  longint       issue_holders    [longint][$];
  longint       issue_data       [longint];
  longint       issue_reissue    [longint];
  issue_map_t   issue_maps       [$];
  longint       issue_spans_from [$];
  longint       issue_spans_to   [$];
  longint       issue_serial      = 0;
  longint       issue_write_count = 0;
  longint       issue_beat_count  = 0;
  int           issue_open        = 0;
  int           issue_ctrl_seen   = 0;
  longint       issue_rsp_stall    = -1000;
  longint       issue_rsp_idle     = 0;
  longint       issue_cmd_idle     [2] = '{0, 0};
  longint       issue_cmd_stall    [2] = '{-1000, -1000};
  longint       issue_cmd_backlog  [2] = '{-1000, -1000};
  longint       issue_wdat_backlog [2] = '{-1000, -1000};
  bit           issue_cmd_stalled  [2] = '{1'b0, 1'b0};
  bit           issue_wdat_stalled [2] = '{1'b0, 1'b0};
  logic [287:0] issue_first_beat   [2];
  longint       issue_recent_at  [$];
  logic [7:0]   issue_recent_reg [$];
  logic [2:0]   issue_recent_op  [$];
  int           probe_excluded [WAITS];
  int           probe_latency  [int];
  int           probe_reason   [int];

  function automatic void probe_clear();
    probe_count = 0;
    probe_max   = -1;
    for (int reason = 0; reason < WAITS; reason++) begin
      probe_excluded[reason] = 0;
    end
  endfunction

  function automatic string probe_summary();
    string text;
    text = $sformatf("read issue: %0d reads measured, largest %0d cycles; left out:",
                     probe_count, probe_max);
    for (int reason = 0; reason < WAITS; reason++) begin
      text = {text, $sformatf(" %s %0d%s", wait_name(reason), probe_excluded[reason],
                              (reason < WAITS - 1) ? "," : "")};
    end
    return text;
  endfunction

  // The requests accepted just before one, for the message of a slow read
  function automatic string issue_ahead(longint start);
    string text;
    text = "";
    foreach (issue_recent_at[index]) begin
      if (issue_recent_at[index] < start && issue_recent_at[index] >= start - 8) begin
        text = {text, $sformatf(" %s at -%0d",
                                (issue_recent_op[index] == OP_READ)      ? "read" :
                                (issue_recent_op[index] == OP_WRITE)     ? "write" :
                                (issue_recent_op[index] == OP_CFG_WRITE) ?
                                  $sformatf("configuration write of %h", issue_recent_reg[index]) :
                                (issue_recent_op[index] == OP_CFG_READ)  ?
                                  $sformatf("configuration read of %h", issue_recent_reg[index]) :
                                "reserved operation",
                                start - issue_recent_at[index])};
      end
    end
    return (text == "") ? " none" : text;
  endfunction

  // The reads and writes ahead of a slow read, with the edge at which each
  // was accepted and came out and its own reason, relative to the read
  function automatic string issue_explain(longint start);
    string  text;
    longint entry;
    longint number;
    text = "";
    foreach (issue_order[index]) begin
      entry = issue_order[index];
      if (entry >= 0 && issue_reads.exists(entry)) begin
        if (issue_reads[entry].accepted >= start) break;
        if (issue_reads[entry].accepted >= start - 24) begin
          text = {text, $sformatf(" read %0d/%0d ch%0d %0d;", issue_reads[entry].accepted - start,
                                  issue_reads[entry].presented - start, issue_reads[entry].channel,
                                  issue_reads[entry].excuse)};
        end
      end else if (entry < 0 && issue_writes.exists(-1 - entry)) begin
        number = -1 - entry;
        if (issue_writes[number].accepted >= start) break;
        if (issue_writes[number].accepted >= start - 24) begin
          text = {text, $sformatf(" write %0d/%0d data %0d %0d;", issue_writes[number].accepted - start,
                                  issue_writes[number].presented - start,
                                  issue_data.exists(number) ? issue_data[number] - start : 999,
                                  issue_writes[number].excuse)};
        end
      end
    end
    return text;
  endfunction

  // The copies that steering can choose first, from the decode at acceptance
  function automatic void issue_targets(logic [30:0] addr, bit write, output bit targets [2]);
    logic [29:0] line;
    int          granule;
    bit          readable [2];
    bit          certain;
    line    = addr[29:0];
    granule = granule_of(line);
    targets = '{1'b0, 1'b0};
    if (addr[30] == 1'b0 && in_range(line)) begin
      for (int channel = 0; channel < 2; channel++) begin
        readable[channel] = !offline(channel) &&
                            (write || !map_bit[channel][granule] || map_unsure[channel][granule]);
      end
      certain    = !offline(0) && !map_bit[0][granule] && !map_unsure[0][granule];
      targets[0] = readable[0];
      targets[1] = readable[1] && (write || !certain);
    end else if (!(addr[30] == 1'b1 && in_range(line))) begin
      targets[addr[30]] = !offline(int'(addr[30]));
    end
  endfunction

  function automatic void issue_request(logic [2:0] op, logic [30:0] addr, logic [7:0] id);
    issue_read_t  read;
    issue_write_t write;
    issue_recent_at.push_back(cycle);
    issue_recent_op.push_back(op);
    issue_recent_reg.push_back(addr[7:0]);
    if (issue_recent_at.size() > 8) begin
      void'(issue_recent_at.pop_front());
      void'(issue_recent_op.pop_front());
      void'(issue_recent_reg.pop_front());
    end
    if (op == OP_WRITE) begin
      write.accepted  = cycle;
      write.line      = addr[29:0];
      write.presented = -1;
      write.excuse    = -1;
      issue_targets(addr, 1'b1, write.targets);
      write.unsent = write.targets;
      write.sent_at = '{-1, -1};
      write.blind  = !write.targets[0] && !write.targets[1];
      write.missed = addr[30] == 1'b0 && in_range(addr[29:0]) && (offline(0) || offline(1));
      issue_writes[issue_write_count] = write;
      if (issue_line_open.exists(longint'(write.line))) begin
        issue_holders[issue_write_count] = issue_line_open[longint'(write.line)];
      end
      if (write.targets[0] || write.targets[1]) begin
        issue_unsent[longint'(write.line)].push_back(issue_write_count);
      end
      issue_order.push_back(-1 - issue_write_count);
      issue_order_at.push_back(cycle);
      issue_write_count++;
      return;
    end
    if ((op == OP_CFG_READ || op == OP_CFG_WRITE) && addr[30:8] == '0 &&
        addr[7:0] == REG_MAP_DATA && (offline(0) || offline(1))) begin
      issue_maps.push_back('{at: cycle, write: op == OP_CFG_WRITE, map: int'(cfg_map_addr[17:16]),
                             granule: int'(cfg_map_addr[14:0])});
    end
    if (op != OP_READ) begin
      return;
    end
    read.id        = int'(id);
    read.accepted  = cycle;
    read.line      = addr[29:0];
    issue_targets(addr, 1'b0, read.first_ok);
    read.tags_full = (issue_open >= 64);
    read.counted   = probe_on;
    read.channel   = -1;
    read.tag       = -1;
    read.presented = -1;
    read.excuse    = -1;
    read.hold_end  = -1;
    read.returned  = 1'b0;
    read.deciding  = 1'b0;
    read.done      = 1'b0;
    read.done_at   = 0;
    issue_reads[issue_serial] = read;
    issue_waiting[longint'(read.line)].push_back(issue_serial);
    issue_line_open[longint'(read.line)].push_back(issue_serial);
    issue_by_id[int'(id)] = issue_serial;
    issue_order.push_back(issue_serial);
    issue_order_at.push_back(cycle);
    issue_serial++;
    issue_open++;
  endfunction

  function automatic void issue_beat(logic last);
    if (last) begin
      issue_data[issue_beat_count] = cycle;
      issue_beat_count++;
    end
  endfunction

  // Its channel presented other commands at every edge from the request's
  // fourth cycle on, and stalled since it was last idle
  function automatic bit issue_port_busy(int channel, longint start);
    return issue_cmd_idle[channel] < start + ISSUE_LIMIT &&
           issue_cmd_stall[channel] > issue_cmd_idle[channel];
  endfunction

  // The edge at which a write's first command was valid, or -1. A write
  // without a command (a decode error, or all its channels offline) still
  // takes the encoder for two cycles: its edge is the one at which a
  // command would have been valid, at the earliest ISSUE_LIMIT cycles
  // after its acceptance and two cycles after the write before it.
  function automatic longint issue_write_out(longint number);
    longint first;
    longint out;
    first = number;
    while (first > 0 && number - first < 64 && issue_writes.exists(first) &&
           issue_writes[first].presented < 0 && issue_writes[first].blind) begin
      first--;
    end
    if (!issue_writes.exists(first)) begin
      first++;
    end
    if (issue_writes[first].presented >= 0) begin
      out = issue_writes[first].presented;
    end else if (issue_writes[first].blind) begin
      out = issue_writes[first].accepted + ISSUE_LIMIT;
    end else begin
      out = -1;
    end
    for (longint index = first + 1; index <= number; index++) begin
      if (out < 0 || issue_writes[index].accepted + ISSUE_LIMIT > out + 2) begin
        out = issue_writes[index].accepted + ISSUE_LIMIT;
      end else begin
        out = out + 2;
      end
    end
    return out;
  endfunction

  // The wait of a write ahead of a request accepted at an edge: its beats,
  // if that wait went on until two cycles before the acceptance or later,
  // or the reads it is held for. A write reaches the hold in its fourth
  // cycle (ISSUE_HOLD after acceptance) and is granted the cycle after the
  // hold ends, so a hold delays it, and the request right behind it, only
  // if it ends ISSUE_HOLD or more cycles after the write's acceptance and
  // ISSUE_HOLD - 1 or more after the request's. Requests further behind
  // inherit the reason from the late request in front of them.
  function automatic int issue_write_ahead(longint number, longint start);
    longint accepted;
    longint ended;
    longint out;
    longint previous;
    accepted = issue_writes[number].accepted;
    if (!issue_data.exists(number)) begin
      return WAIT_DATA;
    end
    if (issue_data[number] >= accepted && issue_data[number] >= start - 2) begin
      return WAIT_DATA;
    end
    if (issue_holders.exists(number)) begin
      for (int index = 0; index < issue_holders[number].size(); index++) begin
        if (issue_reads.exists(issue_holders[number][index])) begin
          ended = issue_reads[issue_holders[number][index]].hold_end;
          if (ended < 0 || (ended >= accepted + ISSUE_HOLD && ended >= start + ISSUE_HOLD - 1)) begin
            return WAIT_HELD;
          end
        end
      end
    end
    // Out only after the acceptance, later than its own earliest cycle and
    // two cycles behind the write before it: the encoder takes one write
    // every two cycles, one without a command too
    out = issue_write_out(number);
    if (number > 0 && issue_writes.exists(number - 1) && out >= start &&
        out > accepted + ISSUE_LIMIT) begin
      previous = issue_write_out(number - 1);
      if (previous >= 0 && out == previous + 2) begin
        return WAIT_ENCODER;
      end
    end

    // Still in the order, or only just out, with a channel that it needs
    // not ready
    if (issue_writes[number].presented < 0 || issue_writes[number].presented >= start) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (issue_writes[number].targets[channel] &&
            (issue_wdat_backlog[channel] >= start - 2 || issue_cmd_backlog[channel] >= start - 2)) begin
          return WAIT_ROOM;
        end
      end
    end
    return -1;
  endfunction

  // A read ahead that waited at an edge from two cycles before the
  // request's acceptance to its fourth cycle, for a channel whose command
  // queue (8 entries) was full then: 8 earlier reads and writes of that
  // channel had not yet reached its command register, which another command
  // held. The read then waits at the head of the order and holds up the
  // requests behind it, whatever their channel.
  function automatic bit issue_queue_full(longint serial, longint start);
    int channel;
    int count;
    channel = issue_reads[serial].channel;
    if (channel < 0) begin
      if (issue_reads[serial].first_ok[0] == issue_reads[serial].first_ok[1]) begin
        return 1'b0;
      end
      channel = issue_reads[serial].first_ok[0] ? 0 : 1;
    end
    for (longint at = start - 2; at < start + ISSUE_LIMIT; at++) begin
      if (issue_reads[serial].presented >= 0 && issue_reads[serial].presented <= at) break;
      count = 0;
      foreach (issue_reads[earlier]) begin
        if (earlier >= serial) break;
        if (issue_reads[earlier].accepted < at - ISSUE_WINDOW) continue;
        if (issue_reads[earlier].presented >= 0 && issue_reads[earlier].presented <= at) continue;
        if (issue_reads[earlier].done && issue_reads[earlier].channel < 0) continue;
        if (issue_reads[earlier].channel == channel ||
            (issue_reads[earlier].channel < 0 && issue_reads[earlier].first_ok[channel] &&
             !issue_reads[earlier].first_ok[1 - channel])) begin
          count++;
        end
      end
      foreach (issue_writes[number]) begin
        if (issue_writes[number].accepted >= issue_reads[serial].accepted) break;
        if (issue_writes[number].accepted < at - ISSUE_WINDOW || !issue_writes[number].targets[channel]) continue;
        if (issue_writes[number].sent_at[channel] >= 0 && issue_writes[number].sent_at[channel] <= at) continue;
        if (issue_writes[number].sent_at[channel] < 0 && !issue_writes[number].unsent[channel]) continue;
        count++;
      end
      if (count >= 8) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Waits that hold up every request: a busy response port, offline bits,
  // reissues taking their slots, the waits of writes ahead, and a request
  // ahead that was late for a reason of its own and came out only after
  // this one was accepted. A read ahead that waits in the queue of another
  // channel holds up nothing here.
  function automatic int issue_stream_wait(longint start);
    longint entry;
    longint number;
    int     reason;
    if (issue_response_busy(start)) begin
      return WAIT_RESPOND;
    end
    foreach (issue_ctrl_cycle[index]) begin
      if (issue_ctrl_channel[index] < 2 && issue_ctrl_cycle[index] >= start - ISSUE_WINDOW / 8) begin
        return WAIT_CHANNEL;
      end
      if (issue_ctrl_channel[index] >= 2 && issue_ctrl_cycle[index] >= start - ISSUE_WINDOW / 4) begin
        return WAIT_ONLINE;
      end
    end
    foreach (issue_reissue[serial]) begin
      return WAIT_REISSUE;
    end
    foreach (issue_spans_to[index]) begin
      if (issue_spans_to[index] >= start - 2) begin
        return WAIT_REISSUE;
      end
    end
    if (issue_mark_wait(start)) begin
      return WAIT_MARK;
    end
    for (int index = issue_order.size() - 1; index >= 0; index--) begin
      if (issue_order_at[index] >= start) continue;
      if (issue_order_at[index] < start - ISSUE_WINDOW) break;
      entry = issue_order[index];
      if (entry >= 0) begin
        if (!issue_reads.exists(entry)) continue;
        if (issue_queue_full(entry, start)) begin
          return WAIT_CHANNEL;
        end
        if (issue_reads[entry].presented >= start && issue_reads[entry].excuse >= 0 &&
            issue_reads[entry].excuse != WAIT_CHANNEL) begin
          return issue_reads[entry].excuse;
        end
      end else begin
        number = -1 - entry;
        if (!issue_writes.exists(number)) continue;
        reason = issue_write_ahead(number, start);
        if (reason >= 0) begin
          return reason;
        end
        if (issue_writes[number].presented >= start && issue_writes[number].excuse >= 0 &&
            issue_writes[number].excuse != WAIT_CHANNEL) begin
          return issue_writes[number].excuse;
        end
      end
    end
    return -1;
  endfunction

  // A MAP_DATA access accepted ahead of the request, with a channel
  // offline, kept in the intake by the failed bits of missed writes. The
  // offline copy's map port is replayed cycle by cycle from the ports over
  // the last ISSUE_MARK cycles: each missed write's bit reaches the mark
  // register in the cycle after its command, and is then written (a row
  // read, and the row write in the next cycle), or merged into a held row
  // of the same map row. A row write meeting a MAP_DATA lookup is held and
  // written back in the next free cycle. A MAP_DATA access has its turn in
  // the cycle after its acceptance or after the access before it left. It
  // waits while a bit is in the mark register or merged into a held row,
  // and a MAP_DATA write also while a row write or a held row of another
  // bit is open. The request behind it leaves at the earliest in the cycle
  // after, so an access that waited explains the request's command up to
  // ISSUE_LIMIT cycles after the cycle in which it left.
  function automatic bit issue_mark_wait(longint start);
    longint bit_out  [$];
    int     bit_row  [$];
    int     bit_copy [$];
    longint leave    [$];
    longint turn;
    longint out;
    longint number;
    int     next_bit;
    int     next_map;
    int     first_map;
    bit     mark_valid;
    bit     lookup;
    bit     blocked;
    bit     merge;
    bit     rmw;
    bit     rmw_next;
    int     rmw_row;
    int     rmw_copy;
    int     rmw_granule;
    int     rmw_granule_next;
    int     rmw_row_next;
    int     rmw_copy_next;
    bit     held;
    bit     merged;
    int     held_row;
    int     held_copy;
    int     held_granule;
    bit     known;

    // Accesses and missed bits in the replayed cycles
    first_map = issue_maps.size();
    for (int index = issue_maps.size() - 1; index >= 0; index--) begin
      if (issue_maps[index].at < start - ISSUE_MARK / 2) break;
      first_map = index;
    end
    if (first_map >= issue_maps.size() || issue_maps[first_map].at >= start) begin
      return 1'b0;
    end
    number = issue_write_count - 1;
    while (number >= 0 && issue_writes.exists(number) && issue_writes[number].accepted >= start - ISSUE_MARK) begin
      number--;
    end
    for (number = number + 1; number < issue_write_count; number++) begin
      if (!issue_writes.exists(number) || !issue_writes[number].missed) continue;
      out = issue_write_out(number);
      if (out < 0 || out >= cycle) continue;
      bit_out.push_back(out);
      bit_row.push_back(granule_of(issue_writes[number].line) >> 7);
      bit_copy.push_back(issue_writes[number].targets[0] ? 1 : 0);
    end

    // Map port, cycle by cycle
    next_bit    = 0;
    next_map    = first_map;
    rmw         = 1'b0;
    rmw_row     = -1;
    rmw_copy    = -1;
    rmw_granule = -1;
    held        = 1'b0;
    merged      = 1'b0;
    known       = 1'b0;
    held_row    = -1;
    held_copy   = -1;
    held_granule = -1;
    for (longint now = start - ISSUE_MARK; now < cycle; now++) begin
      mark_valid = next_bit < bit_out.size() && bit_out[next_bit] + 1 <= now;

      // MAP_DATA access at the head of the intake
      lookup = 1'b0;
      if (next_map < issue_maps.size() && issue_maps[next_map].at < start) begin
        turn = issue_maps[next_map].at + 1;
        if (leave.size() > 0 && leave[$] + 1 > turn) begin
          turn = leave[$] + 1;
        end
        if (turn <= now) begin
          blocked = mark_valid || (held && merged);
          if (issue_maps[next_map].write && issue_maps[next_map].map < 2) begin
            blocked = blocked ||
                      (held && (held_copy != issue_maps[next_map].map ||
                                held_granule != issue_maps[next_map].granule)) ||
                      (rmw && (rmw_copy != issue_maps[next_map].map ||
                               rmw_granule != issue_maps[next_map].granule));
          end
          if (!blocked) begin
            lookup = 1'b1;
            leave.push_back(now);
            if (now > turn && cycle <= now + ISSUE_LIMIT) begin
              return 1'b1;
            end
            next_map++;
          end
        end
      end

      // Mark register: merge into a known row, else a row read
      rmw_next = 1'b0;
      merge    = 1'b0;
      if (mark_valid && !rmw) begin
        if ((held || known) && held_copy == bit_copy[next_bit] && held_row == bit_row[next_bit]) begin
          merge = 1'b1;
          next_bit++;
        end else if (!held) begin
          rmw_next         = 1'b1;
          rmw_row_next     = bit_row[next_bit];
          rmw_copy_next    = bit_copy[next_bit];
          rmw_granule_next = -1;
          next_bit++;
        end
      end
      if (lookup && issue_maps[next_map - 1].write && issue_maps[next_map - 1].map < 2) begin
        rmw_next         = 1'b1;
        rmw_row_next     = issue_maps[next_map - 1].granule >> 7;
        rmw_copy_next    = issue_maps[next_map - 1].map;
        rmw_granule_next = issue_maps[next_map - 1].granule;
      end

      // Row write, held if a lookup takes the port; a held row drains in a
      // free cycle, and stays held if a bit merges into it then
      if (rmw && lookup) begin
        held         = 1'b1;
        held_row     = rmw_row;
        held_copy    = rmw_copy;
        held_granule = rmw_granule;
      end else if (rmw) begin
        known = 1'b0;
      end else if (held && !lookup) begin
        held   = 1'b0;
        merged = 1'b0;
        known  = 1'b1;
      end
      if (merge) begin
        held   = 1'b1;
        merged = 1'b1;
      end
      rmw         = rmw_next;
      rmw_row     = rmw_row_next;
      rmw_copy    = rmw_copy_next;
      rmw_granule = rmw_granule_next;
    end
    return 1'b0;
  endfunction

  // The reason for which a late write waited, if any
  function automatic int issue_write_wait(longint number);
    issue_write_t write;
    int           reason;
    write  = issue_writes[number];
    reason = issue_write_ahead(number, write.accepted);
    if (reason >= 0) begin
      return reason;
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (write.targets[channel] && issue_wdat_backlog[channel] >= write.accepted) begin
        return WAIT_ROOM;
      end
      if (write.targets[channel] && issue_port_busy(channel, write.accepted)) begin
        return WAIT_CHANNEL;
      end
    end
    return issue_stream_wait(write.accepted);
  endfunction

  // The reason for which a late read waited, if any
  function automatic int issue_read_wait(issue_read_t read, int channel);
    if (read.tags_full) begin
      return WAIT_TAGS;
    end
    if (issue_port_busy(channel, read.accepted)) begin
      return WAIT_CHANNEL;
    end
    return issue_stream_wait(read.accepted);
  endfunction

  function automatic void issue_judge(longint serial, int channel);
    issue_read_t read;
    int          latency;
    int          reason;
    string       text;
    read    = issue_reads[serial];
    latency = int'(cycle - read.accepted);
    reason  = (latency > ISSUE_LIMIT) ? issue_read_wait(read, channel) : -1;
    issue_reads[serial].excuse = reason;
    probe_latency[read.id] = latency;
    probe_reason[read.id]  = reason;
    if (!read.counted) begin
      return;
    end
    if (reason >= 0) begin
      probe_excluded[reason]++;
      return;
    end
    probe_count++;
    if (latency > probe_max) begin
      probe_max = latency;
    end
    if (latency > ISSUE_LIMIT) begin
      text = $sformatf("read issue: read id %0d of line %h accepted at cycle %0d has its command valid on channel %0d after %0d cycles, more than %0d (requests ahead:%s; up_rsp last stalled at %0d)",
                       read.id, read.line, read.accepted, channel, latency, ISSUE_LIMIT,
                       issue_ahead(read.accepted), issue_rsp_stall - read.accepted);
      if (probe_strict) begin
        fail(text);
      end else begin
        note(text);
      end
      note($sformatf("read issue: ahead (accepted/out relative, reason):%s idle %0d stall %0d",
                     issue_explain(read.accepted), issue_cmd_idle[channel] - read.accepted,
                     issue_cmd_stall[channel] - read.accepted));
    end
  endfunction

  function automatic void issue_reissue_close(longint serial, longint from);
    issue_spans_from.push_back(from);
    issue_spans_to.push_back(cycle);
    issue_reissue.delete(serial);
  endfunction

  // A write command whose valid rose at this edge: the oldest write of its
  // line still to come on that channel; older ones were dropped offline
  function automatic void issue_write_command(int channel, logic [29:0] line);
    longint key;
    longint number;
    int     pick;
    key  = longint'(line);
    pick = -1;
    if (!issue_unsent.exists(key)) begin
      return;
    end
    for (int index = 0; index < issue_unsent[key].size(); index++) begin
      if (pick < 0 && issue_writes.exists(issue_unsent[key][index])) begin
        if (issue_writes[issue_unsent[key][index]].unsent[channel]) begin
          pick = index;
        end
      end
    end
    if (pick < 0) begin
      return;
    end
    number = issue_unsent[key][pick];
    for (int index = pick - 1; index >= 0; index--) begin
      if (issue_writes.exists(issue_unsent[key][index])) begin
        issue_writes[issue_unsent[key][index]].unsent[channel] = 1'b0;
      end
    end
    issue_writes[number].unsent[channel] = 1'b0;
    issue_writes[number].sent_at[channel] = cycle;
    if (issue_writes[number].presented < 0) begin
      issue_writes[number].presented = cycle;
      if (cycle - issue_writes[number].accepted > ISSUE_LIMIT) begin
        issue_writes[number].excuse = issue_write_wait(number);
      end
    end
    for (int index = issue_unsent[key].size() - 1; index >= 0; index--) begin
      if (!issue_writes.exists(issue_unsent[key][index])) begin
        issue_unsent[key].delete(index);
      end else if (!issue_writes[issue_unsent[key][index]].unsent[0] &&
                   !issue_writes[issue_unsent[key][index]].unsent[1]) begin
        issue_unsent[key].delete(index);
      end
    end
    if (issue_unsent[key].size() == 0) begin
      issue_unsent.delete(key);
    end
  endfunction

  // A command whose valid rose at this edge
  function automatic void issue_command(int channel, logic write, logic [29:0] line,
                                        logic [6:0] tag);
    longint serial;
    longint key;
    int     pick;
    if (write) begin
      issue_write_command(channel, line);
      return;
    end
    if (tag >= 7'd64) begin
      return;
    end
    if (issue_by_tag.exists(int'(tag))) begin
      serial = issue_by_tag[int'(tag)];
      if (issue_reads.exists(serial)) begin
        if (!issue_reads[serial].done && issue_reads[serial].channel == 1 - channel &&
            issue_reads[serial].line == line) begin
          if (issue_reads[serial].hold_end < 0) begin
            issue_reads[serial].hold_end = cycle;
          end
          issue_reissue_close(serial, issue_reissue.exists(serial) ? issue_reissue[serial] : cycle - 8);
          return;
        end
      end
    end
    key  = longint'(line);
    pick = -1;
    if (issue_waiting.exists(key)) begin
      for (int index = 0; index < issue_waiting[key].size(); index++) begin
        if (pick < 0 && issue_reads[issue_waiting[key][index]].first_ok[channel]) begin
          pick = index;
        end
      end
      if (pick < 0 && issue_waiting[key].size() > 0) begin
        pick = 0;
      end
    end
    if (pick < 0) begin
      return;
    end
    serial = issue_waiting[key][pick];
    issue_waiting[key].delete(pick);
    if (issue_waiting[key].size() == 0) begin
      issue_waiting.delete(key);
    end
    issue_reads[serial].channel   = channel;
    issue_reads[serial].tag       = int'(tag);
    issue_reads[serial].presented = cycle;
    issue_by_tag[int'(tag)]       = serial;
    issue_judge(serial, channel);
  endfunction

  // A return beat taken. A first attempt that returns correctable releases
  // the writes held for it only when the retry table decides the line, which
  // waits for both beats to be checked and for a response slot. The ports
  // show that decision ISSUE_DECIDE cycles before the read's first response
  // beat is valid, so the hold stays open until then.
  function automatic void issue_return(int channel, logic last, logic [287:0] data,
                                       logic [6:0] tag);
    longint       serial;
    logic [511:0] value;
    int           result;
    if (!last) begin
      issue_first_beat[channel] = data;
      return;
    end
    if (tag >= 7'd64 || !issue_by_tag.exists(int'(tag))) begin
      return;
    end
    serial = issue_by_tag[int'(tag)];
    if (!issue_reads.exists(serial)) begin
      return;
    end
    if (issue_reads[serial].channel != channel || issue_reads[serial].returned) begin
      return;
    end
    issue_reads[serial].returned = 1'b1;
    decode_line({data, issue_first_beat[channel]}, value, result);
    if (result != CLASS_UNCORR) begin
      issue_reads[serial].deciding = 1'b1;
    end else if (!issue_reads[serial].done) begin
      issue_reissue[serial] = cycle;
    end
  endfunction

  // First response beat of a read valid on up_rsp: a correctable first
  // attempt ended its hold ISSUE_DECIDE cycles earlier
  function automatic void issue_answer(logic [7:0] id);
    longint serial;
    if (!issue_by_id.exists(int'(id))) begin
      return;
    end
    serial = issue_by_id[int'(id)];
    if (!issue_reads.exists(serial)) begin
      return;
    end
    if (issue_reads[serial].deciding && issue_reads[serial].hold_end < 0) begin
      issue_reads[serial].hold_end = cycle - ISSUE_DECIDE;
    end
  endfunction

  function automatic void issue_response_port(logic valid, logic ready);
    if (valid && !ready) begin
      issue_rsp_stall = cycle;
    end
    if (!valid) begin
      issue_rsp_idle = cycle;
    end
  endfunction

  // Immediate responses (configuration reads, reads answered without a
  // channel access, decode errors) share up_rsp with read data, and a full
  // immediate queue holds the stream: up_rsp stalled around the request, or
  // busy in every cycle from two cycles before it on
  function automatic bit issue_response_busy(longint start);
    return issue_rsp_stall >= start - ISSUE_LIMIT || issue_rsp_idle < start - 2;
  endfunction

  function automatic void issue_response(logic [7:0] id);
    longint serial;
    longint key;
    if (!issue_by_id.exists(int'(id))) begin
      return;
    end
    serial = issue_by_id[int'(id)];
    issue_by_id.delete(int'(id));
    if (!issue_reads.exists(serial)) begin
      return;
    end
    issue_reads[serial].done    = 1'b1;
    issue_reads[serial].done_at = cycle;
    issue_open--;
    key = longint'(issue_reads[serial].line);
    if (issue_line_open.exists(key)) begin
      for (int index = 0; index < issue_line_open[key].size(); index++) begin
        if (issue_line_open[key][index] == serial) begin
          issue_line_open[key].delete(index);
          break;
        end
      end
      if (issue_line_open[key].size() == 0) begin
        issue_line_open.delete(key);
      end
    end
    if (issue_reads[serial].hold_end < 0) begin
      issue_reads[serial].hold_end = cycle;
    end
    if (issue_reissue.exists(serial)) begin
      issue_reissue_close(serial, issue_reissue[serial]);
    end
    if (issue_reads[serial].channel < 0) begin
      if (issue_reads[serial].counted) begin
        probe_excluded[WAIT_NONE]++;
      end
      key = longint'(issue_reads[serial].line);
      if (issue_waiting.exists(key)) begin
        for (int index = 0; index < issue_waiting[key].size(); index++) begin
          if (issue_waiting[key][index] == serial) begin
            issue_waiting[key].delete(index);
            break;
          end
        end
      end
    end
  endfunction

  // Reads on a channel taken offline are handled as returned uncorrectable
  function automatic void issue_offline();
    int channel;
    while (issue_ctrl_seen < issue_ctrl_channel.size()) begin
      channel = issue_ctrl_channel[issue_ctrl_seen];
      if (channel < 2) begin
        foreach (issue_reads[serial]) begin
          if (issue_reads[serial].channel == channel && !issue_reads[serial].returned &&
              !issue_reads[serial].done && !issue_reissue.exists(serial)) begin
            issue_reissue[serial] = issue_ctrl_cycle[issue_ctrl_seen];
          end
        end
      end
      issue_ctrl_seen++;
    end
  endfunction

  // Port state after this edge: a port that stalled stays backlogged until
  // its valid is low
  function automatic void issue_ports(int channel, logic cmd_valid, logic cmd_ready,
                                      logic wdat_valid, logic wdat_ready);
    if (cmd_valid && !cmd_ready) begin
      issue_cmd_stalled[channel] = 1'b1;
      issue_cmd_stall[channel]   = cycle;
    end else if (!cmd_valid) begin
      issue_cmd_stalled[channel] = 1'b0;
      issue_cmd_idle[channel]    = cycle;
    end
    if (issue_cmd_stalled[channel]) begin
      issue_cmd_backlog[channel] = cycle;
    end
    if (wdat_valid && !wdat_ready) begin
      issue_wdat_stalled[channel] = 1'b1;
    end else if (!wdat_valid) begin
      issue_wdat_stalled[channel] = 1'b0;
    end
    if (issue_wdat_stalled[channel]) begin
      issue_wdat_backlog[channel] = cycle;
    end
  endfunction

  // Old records are dropped once nothing can refer to them
  function automatic void issue_prune();
    longint oldest;
    longint entry;
    oldest = cycle - 4 * ISSUE_WINDOW;
    foreach (issue_reads[serial]) begin
      if (issue_reads[serial].done && issue_reads[serial].done_at < oldest) begin
        issue_reads.delete(serial);
      end
    end
    foreach (issue_writes[number]) begin
      if (issue_writes[number].accepted < oldest) begin
        issue_writes.delete(number);
        issue_holders.delete(number);
        issue_data.delete(number);
      end
    end
    while (issue_order.size() > 0) begin
      entry = issue_order[0];
      if (entry >= 0 && issue_reads.exists(entry)) break;
      if (entry < 0 && issue_writes.exists(-1 - entry)) break;
      void'(issue_order.pop_front());
      void'(issue_order_at.pop_front());
    end
    while (issue_maps.size() > 0 && issue_maps[0].at < oldest) begin
      void'(issue_maps.pop_front());
    end
    while (issue_spans_to.size() > 0 && issue_spans_to[0] < oldest) begin
      void'(issue_spans_from.pop_front());
      void'(issue_spans_to.pop_front());
    end
    while (issue_ctrl_cycle.size() > 0 && issue_ctrl_cycle[0] < oldest && issue_ctrl_seen > 0) begin
      void'(issue_ctrl_cycle.pop_front());
      void'(issue_ctrl_channel.pop_front());
      issue_ctrl_seen--;
    end
  endfunction

  // rst_mc_n: reads not yet presented are lost
  function automatic void issue_reset();
    foreach (issue_reads[serial]) begin
      if (!issue_reads[serial].done && issue_reads[serial].channel < 0 &&
          issue_reads[serial].counted) begin
        probe_excluded[WAIT_RESET]++;
      end
    end
    issue_order.delete();
    issue_order_at.delete();
    issue_reads.delete();
    issue_waiting.delete();
    issue_line_open.delete();
    issue_by_tag.delete();
    issue_by_id.delete();
    issue_writes.delete();
    issue_unsent.delete();
    issue_holders.delete();
    issue_data.delete();
    issue_reissue.delete();
    issue_spans_from.delete();
    issue_spans_to.delete();
    issue_maps.delete();
    issue_ctrl_cycle.delete();
    issue_ctrl_channel.delete();
    issue_ctrl_seen    = 0;
    issue_write_count  = 0;
    issue_beat_count   = 0;
    issue_open         = 0;
    issue_cmd_stalled  = '{1'b0, 1'b0};
    issue_wdat_stalled = '{1'b0, 1'b0};
  endfunction

  // ==========================================================================
  // Reset and checks at rest
  // ==========================================================================

  // rst_mc_n: requests, returns and write beats in flight are lost
  function automatic void reset();
    location_t record;
    issue_reset();
    in_reset = 1'b1;
    reset_count++;
    request_queue.delete();
    beat_queue.delete();
    reads.delete();
    line_reads.delete();
    returns.delete();
    repairs.delete();
    background.delete();
    repair_open.delete();
    for (int id = 0; id < 256; id++) begin
      id_busy[id]   = 1'b0;
      id_waited[id] = 1'b0;
    end
    outstanding = 0;
    foreach (pending[key]) begin
      for (int index = 0; index < pending[key].size(); index++) begin
        missed[key][pending[key][index].seq] = 1'b1;
      end
      record = location(key);
      record.ref_data   = record.commit_data;
      record.ref_poison = record.commit_poison;
      record.ref_valid  = record.commit_valid;
      locations[key]    = record;
    end
    pending.delete();
    cfg_ctrl         = '0;
    cfg_pace         = '0;
    cfg_patrol_ptr   = '0;
    cfg_resilver_ptr = '0;
    cfg_irq_enable   = '0;
    cfg_map_addr     = '0;
    for (int index = 0; index < 8; index++) begin
      cfg_range[index] = '0;
    end
    for (int map = 0; map < 3; map++) begin
      for (int granule = 0; granule < GRANULES; granule++) begin
        map_bit[map][granule]    = 1'b0;
        map_unsure[map][granule] = 1'b0;
      end
    end
    patrol_moved       = 1'b0;
    resilver_moved     = 1'b0;
    range_change_cycle = cycle;
    ctrl_change_cycle  = cycle;
    offline_cycle      = '{cycle, cycle};
    offline_events[0].delete();
    offline_events[1].delete();
    failed_events[0].delete();
    failed_events[1].delete();
    for (int channel = 0; channel < 2; channel++) begin
      fail_pending[channel].delete();
      fail_maybe[channel].delete();
      fail_raced[channel].delete();
      map_set_cycle[channel].delete();
    end
    decode_count       = 0;
  endfunction

  // At rest: drop writes that an offline channel was allowed to discard
  function automatic void settle();
    location_t record;
    foreach (pending[key]) begin
      for (int index = 0; index < pending[key].size(); index++) begin
        if (!pending[key][index].may_drop) begin
          fail($sformatf("demand write of line %h never reached channel %0d",
                         key[29:0], int'(key >> 30)));
        end
      end
      for (int index = 0; index < pending[key].size(); index++) begin
        if (pending[key][index].may_drop) begin
          discard(key, pending[key][index]);
        end else begin
          missed[key][pending[key][index].seq] = 1'b1;
        end
      end
      record = location(key);
      record.ref_data   = record.commit_data;
      record.ref_poison = record.commit_poison;
      record.ref_valid  = record.commit_valid;
      locations[key]    = record;
    end
    pending.delete();
    for (int channel = 0; channel < 2; channel++) begin
      if (!offline(channel)) begin
        apply_missed(channel);
      end
    end
  endfunction

  // Every copy holds its reference line as a clean or poisoned codeword
  function automatic void check_memory();
    logic [575:0] expect_line;
    int           checked;
    checked = 0;
    foreach (locations[key]) begin
      expect_line = locations[key].ref_poison ? poison_line(locations[key].ref_data)
                                              : encode_line(locations[key].ref_data);
      if (stored(key) != expect_line) begin
        if (locations[key].ref_poison && data_of(stored(key)) == locations[key].ref_data &&
            write_kind(stored(key)) == 1) begin
          continue;
        end
        fail($sformatf("channel %0d line %h holds %h, expected %h", int'(key >> 30),
                       key[29:0], data_of(stored(key)) & 64'hFFFF_FFFF_FFFF_FFFF,
                       locations[key].ref_data[63:0]));
      end
      checked++;
    end
    foreach (store[key]) begin
      if (!locations.exists(key)) begin
        fail($sformatf("channel %0d line %h written without a record", int'(key >> 30),
                       key[29:0]));
      end
    end
    note($sformatf("memory check of %0d locations", checked));
  endfunction

endpackage
