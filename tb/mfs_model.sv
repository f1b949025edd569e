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
  int          probe_max    = -1;
  int          probe_count  = 0;
  bit          rate_on      = 1'b0;
  longint      write_times [$];
  longint      read_times  [$];
  int          entry_limit  = mfs_pkg::REPAIR_DEPTH;
  int          entry_peak   = 0;
  bit          pair_log     = 1'b0;
  longint      pair_times  [$];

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

  // Back online: the writes the channel discarded while offline are gone
  function automatic void drop_discarded(int channel);
    location_t record;
    foreach (pending[key]) begin
      if (int'(key >> 30) == channel) begin
        while (pending[key].size() > 0 && pending[key][0].may_drop) begin
          missed[key][pending[key][0].seq] = 1'b1;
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
          end
          if (!cfg_ctrl[4 + channel] && prior[4 + channel]) begin
            drop_discarded(channel);
          end
          if (cfg_ctrl[4 + channel] && !prior[4 + channel]) begin
            foreach (pending[key]) begin
              if (int'(key >> 30) == channel) begin
                for (int index = 0; index < pending[key].size(); index++) begin
                  pending[key][index].may_drop = 1'b1;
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
      if (!target[channel]) begin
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
    end
  endfunction

  // A background read of a copy that had seen demand writes up to one
  // sequence is current for a target that has landed writes up to another,
  // unless the copy was still to receive one of the writes in between. Writes
  // the copy never receives (offline) leave it behind without an ordering fault.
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
  // Reset and checks at rest
  // ==========================================================================

  // rst_mc_n: requests, returns and write beats in flight are lost
  function automatic void reset();
    location_t record;
    in_reset = 1'b1;
    reset_count++;
    request_queue.delete();
    beat_queue.delete();
    reads.delete();
    line_reads.delete();
    returns.delete();
    repairs.delete();
    background.delete();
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
        missed[key][pending[key][index].seq] = 1'b1;
      end
      record = location(key);
      record.ref_data   = record.commit_data;
      record.ref_poison = record.commit_poison;
      record.ref_valid  = record.commit_valid;
      locations[key]    = record;
    end
    pending.delete();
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
