-- ============================================================================
-- mfs_messages.m
-- Message model of mirrored ordering and replay rules
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and budgets
-- ----------------------------------------------------------------------------

const
  SCENARIO_DEMAND     : 1;
  SCENARIO_TWO_LINES  : 2;
  SCENARIO_FAILOVER   : 3;
  SCENARIO_RANGE      : 4;

  -- The build rewrites this line to select one scenario.
  SCENARIO            : SCENARIO_DEMAND;

  LINE_COUNT          : (SCENARIO = SCENARIO_TWO_LINES) ? 2 : 1;
  FRONT_DEPTH         : 1;
  QUEUE_DEPTH         : 2;
  DEMAND_TAGS         : 2;
  BACKGROUND_SLOTS    : 2;
  REPAIR_DEPTH        : 2;

  WRITE_BUDGET        : (SCENARIO = SCENARIO_DEMAND | SCENARIO = SCENARIO_RANGE) ? 2 : 1;
  CONFIG_BUDGET       : (SCENARIO = SCENARIO_FAILOVER) ? 2 : ((SCENARIO = SCENARIO_DEMAND) ? 0 : 1);
  FAULT_BUDGET        : (SCENARIO = SCENARIO_TWO_LINES) ? 0 : 1;
  SWAP_BUDGET         : (SCENARIO = SCENARIO_FAILOVER | SCENARIO = SCENARIO_TWO_LINES) ? 1 : 0;

  ALLOW_REMOVE_RANGE  : SCENARIO = SCENARIO_RANGE;
  ALLOW_SET_FAILED    : SCENARIO != SCENARIO_DEMAND;
  ALLOW_SET_OFFLINE   : SCENARIO = SCENARIO_FAILOVER;
  ALLOW_WINDOW_ONE    : SCENARIO = SCENARIO_RANGE;

  -- data values beyond the write versions
  ZEROS               : WRITE_BUDGET + 1;
  POISON              : WRITE_BUDGET + 2;

-- ----------------------------------------------------------------------------
-- Seeded bugs
-- ----------------------------------------------------------------------------

  BUG_NONE                 : 0;
  BUG_MATCH_AT_ACCEPT      : 1;
  BUG_NO_RESERVATION       : 2;
  BUG_NO_WRITE_HOLD        : 3;
  BUG_RETRY_IGNORES_FAILED : 4;
  BUG_STALE_RETRY_BIT      : 5;
  BUG_PATROL_IN_FAILED     : 6;
  BUG_RESILVER_NO_POISON   : 7;
  BUG_EARLY_FAILED_CLEAR   : 8;
  BUG_NO_FLUSH             : 9;
  BUG_OFFLINE_QUEUED       : 10;
  BUG_READ_BOTH_FAILED     : 11;
  BUG_WINDOW_IN_HOLD_MATCH : 12;
  BUG_REISSUE_PASSES_WRITE : 13;
  BUG_PATROL_WRONG_SOURCE  : 14;
  BUG_OFFLINE_RETRY_BIT    : 15;

  -- The build rewrites this line to select one seeded bug.
  SEEDED_BUG               : BUG_NONE;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  line_t             : 0..LINE_COUNT - 1;
  copy_t             : 0..1;
  window_t           : 0..1;
  data_t             : 0..POISON;
  front_index_t      : 0..FRONT_DEPTH - 1;
  front_count_t      : 0..FRONT_DEPTH;
  queue_index_t      : 0..QUEUE_DEPTH - 1;
  queue_count_t      : 0..QUEUE_DEPTH;
  tag_t              : scalarset(DEMAND_TAGS);
  slot_t             : scalarset(BACKGROUND_SLOTS);
  entry_t            : scalarset(REPAIR_DEPTH);
  outstanding_t      : 0..BACKGROUND_SLOTS + REPAIR_DEPTH;
  cursor_t           : 0..LINE_COUNT;

  cell_error_t       : enum { CELL_CLEAN, CELL_SINGLE, CELL_DOUBLE };
  status_t           : enum { STATUS_CLEAN, STATUS_CORRECTED, STATUS_UNCORRECTABLE };
  request_kind_t     : enum { REQUEST_READ, REQUEST_WRITE, REQUEST_CONFIG };
  config_kind_t      : enum { CONFIG_REMOVE_RANGE, CONFIG_SET_FAILED, CONFIG_SET_OFFLINE };
  command_kind_t     : enum { COMMAND_READ, COMMAND_WRITE };
  owner_kind_t       : enum { OWNER_DEMAND, OWNER_BACKGROUND };
  demand_state_t     : enum { DEMAND_FREE, DEMAND_ISSUED, DEMAND_REISSUE_PENDING, DEMAND_REISSUED };
  background_kind_t  : enum { BACKGROUND_PATROL, BACKGROUND_RESILVER };

  cell_t : record
    data  : data_t;
    fault : cell_error_t;
  end;

  request_t : record
    kind     : request_kind_t;
    window   : window_t;
    line     : line_t;
    data     : data_t;
    expected : data_t;
    config   : config_kind_t;
    copy     : copy_t;
  end;

  command_t : record
    kind        : command_kind_t;
    line        : line_t;
    data        : data_t;
    owner       : owner_kind_t;
    owner_tag   : tag_t;
    owner_slot  : slot_t;
  end;

  demand_row_t : record
    state         : demand_state_t;
    line          : line_t;
    channel       : copy_t;
    mirrored      : boolean;
    no_retry      : boolean;
    overtaken     : boolean;
    expected      : data_t;
    executed      : boolean;
    sample_data   : data_t;
    sample_status : status_t;
  end;

  background_t : record
    busy     : boolean;
    kind     : background_kind_t;
    line     : line_t;
    source   : copy_t;
    stale    : boolean;
    basis    : data_t;
    issued   : array[copy_t] of boolean;
    executed : array[copy_t] of boolean;
    returned : array[copy_t] of boolean;
    data     : array[copy_t] of data_t;
    status   : array[copy_t] of status_t;
  end;

  repair_t : record
    busy     : boolean;
    resilver : boolean;
    line     : line_t;
    target   : array[copy_t] of boolean;
    data     : data_t;
    basis    : data_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- configuration
  range_enabled        : boolean;
  failed               : array[copy_t] of boolean;
  offline              : array[copy_t] of boolean;

  -- channel contents, copy c of line l at memory[c][l]
  memory               : array[copy_t] of array[line_t] of cell_t;

  -- requests accepted and not yet in the global order
  front                : array[front_index_t] of request_t;
  front_count          : front_count_t;

  -- per-channel command queues
  queue                : array[copy_t] of array[queue_index_t] of command_t;
  queue_count          : array[copy_t] of queue_count_t;

  -- retry table, patrol and resilver reads, repair queue
  demand               : array[tag_t] of demand_row_t;
  background           : array[slot_t] of background_t;
  repair               : array[entry_t] of repair_t;

  -- resilver walker of the one granule
  resilver_cursor      : cursor_t;
  resilver_outstanding : outstanding_t;

  -- environment has stopped and the block must drain
  draining             : boolean;

  -- budgets
  writes_accepted      : 0..WRITE_BUDGET;
  configs_accepted     : 0..CONFIG_BUDGET;
  faults_injected      : 0..FAULT_BUDGET;
  swaps_done           : 0..SWAP_BUDGET;

  -- ghost state for the checks
  software_misuse      : boolean;
  accepted_data        : array[line_t] of data_t;
  ordered_data         : array[copy_t] of array[line_t] of data_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function usable(copy : copy_t) : boolean;
begin
  return !failed[copy] & !offline[copy];
end;

function single_failed() : boolean;
begin
  return failed[0] != failed[1];
end;

function failed_copy() : copy_t;
begin
  if failed[0] then
    return 0;
  end;
  return 1;
end;

function queue_free(channel : copy_t) : boolean;
begin
  return queue_count[channel] < QUEUE_DEPTH;
end;

-- commands of an offline channel are discarded and never need room
function queue_accepts(channel : copy_t) : boolean;
begin
  if offline[channel] & SEEDED_BUG != BUG_OFFLINE_QUEUED then
    return true;
  end;
  return queue_free(channel);
end;

function entries_in_use() : 0..BACKGROUND_SLOTS + REPAIR_DEPTH;
var count : 0..BACKGROUND_SLOTS + REPAIR_DEPTH;
begin
  count := 0;
  for slot : slot_t do
    if background[slot].busy then
      count := count + 1;
    end;
  end;
  for entry : entry_t do
    if repair[entry].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function reservation_free() : boolean;
begin
  if SEEDED_BUG = BUG_NO_RESERVATION then
    return true;
  end;
  return entries_in_use() < REPAIR_DEPTH;
end;

function free_slot_exists() : boolean;
begin
  return exists slot : slot_t do !background[slot].busy end;
end;

function status_of(fault : cell_error_t) : status_t;
begin
  switch fault
    case CELL_CLEAN:  return STATUS_CLEAN;
    case CELL_SINGLE: return STATUS_CORRECTED;
  end;
  return STATUS_UNCORRECTABLE;
end;

-- an uncorrectable codeword carries no usable data
function sampled_data(cell : cell_t) : data_t;
begin
  if cell.fault = CELL_DOUBLE then
    return POISON;
  end;
  return cell.data;
end;

function read_waits(tag : tag_t; line : line_t; window : window_t) : boolean;
begin
  if SEEDED_BUG = BUG_NO_WRITE_HOLD | SEEDED_BUG = BUG_REISSUE_PASSES_WRITE then
    return false;
  end;
  if SEEDED_BUG = BUG_WINDOW_IN_HOLD_MATCH & window = 1 then
    return false;
  end;
  return (demand[tag].state = DEMAND_ISSUED | demand[tag].state = DEMAND_REISSUE_PENDING)
       & demand[tag].line = line;
end;

-- write hold, matched on the channel line address without the window bit
function write_held(line : line_t; window : window_t) : boolean;
begin
  return exists tag : tag_t do read_waits(tag, line, window) end;
end;

-- ----------------------------------------------------------------------------
-- Queue operations
-- ----------------------------------------------------------------------------

procedure push_write(channel : copy_t; line : line_t; data : data_t; demand_write : boolean);
begin
  if offline[channel] & SEEDED_BUG != BUG_OFFLINE_QUEUED then
    return;
  end;
  assert queue_free(channel) "queue overflow";
  alias slot : queue[channel][queue_count[channel]] do
    slot.kind := COMMAND_WRITE;
    slot.line := line;
    slot.data := data;
    undefine slot.owner;
    undefine slot.owner_tag;
    undefine slot.owner_slot;
  end;
  queue_count[channel] := queue_count[channel] + 1;
  if demand_write then
    ordered_data[channel][line] := data;
  end;
end;

procedure push_read(channel : copy_t; line : line_t);
begin
  assert !offline[channel] "read queued to an offline channel";
  assert queue_free(channel) "queue overflow";
  alias slot : queue[channel][queue_count[channel]] do
    slot.kind := COMMAND_READ;
    slot.line := line;
    undefine slot.data;
    undefine slot.owner_tag;
    undefine slot.owner_slot;
  end;
  queue_count[channel] := queue_count[channel] + 1;
end;

procedure push_demand_read(channel : copy_t; line : line_t; tag : tag_t);
begin
  assert !(demand[tag].mirrored & failed[channel]) "read queued to a copy marked failed";
  push_read(channel, line);
  queue[channel][queue_count[channel] - 1].owner := OWNER_DEMAND;
  queue[channel][queue_count[channel] - 1].owner_tag := tag;
end;

procedure push_background_read(channel : copy_t; line : line_t; slot : slot_t);
begin
  push_read(channel, line);
  queue[channel][queue_count[channel] - 1].owner := OWNER_BACKGROUND;
  queue[channel][queue_count[channel] - 1].owner_slot := slot;
end;

procedure remove_command(channel : copy_t; position : queue_index_t);
begin
  for i : queue_index_t do
    if i >= position & i < QUEUE_DEPTH - 1 then
      queue[channel][i] := queue[channel][i + 1];
    end;
  end;
  undefine queue[channel][QUEUE_DEPTH - 1];
  queue_count[channel] := queue_count[channel] - 1;
end;

procedure pop_front();
begin
  for i : front_index_t do
    if i < FRONT_DEPTH - 1 then
      front[i] := front[i + 1];
    end;
  end;
  undefine front[FRONT_DEPTH - 1];
  front_count := front_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Demand read completion
-- ----------------------------------------------------------------------------

procedure free_row(tag : tag_t);
begin
  undefine demand[tag];
  demand[tag].state := DEMAND_FREE;
end;

procedure answer_data(tag : tag_t);
begin
  alias row : demand[tag] do
    assert row.sample_data <= row.expected | row.sample_data > WRITE_BUDGET
      "read returned a later write's data";
    assert row.sample_data = row.expected "read answered ok with wrong data";
  end;
  free_row(tag);
end;

procedure answer_poisoned(tag : tag_t);
begin
  free_row(tag);
end;

procedure first_attempt_failed(tag : tag_t);
begin
  alias row : demand[tag] do
    assert !row.overtaken | SEEDED_BUG = BUG_REISSUE_PASSES_WRITE "read overtaken by a later write";
    if row.mirrored & !row.no_retry then
      row.state := DEMAND_REISSUE_PENDING;
      row.channel := 1 - row.channel;
      row.executed := false;
      undefine row.sample_data;
      undefine row.sample_status;
    else
      answer_poisoned(tag);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Repair queue and background reads
-- ----------------------------------------------------------------------------

procedure resilver_item_done();
begin
  assert resilver_outstanding > 0 "resilver count underflow";
  resilver_outstanding := resilver_outstanding - 1;
end;

procedure free_slot(slot : slot_t);
begin
  undefine background[slot];
  background[slot].busy := false;
end;

procedure free_entry(entry : entry_t);
begin
  undefine repair[entry];
  repair[entry].busy := false;
end;

procedure kill_entry(entry : entry_t);
begin
  if repair[entry].resilver then
    resilver_item_done();
  end;
  free_entry(entry);
end;

procedure queue_repair(slot : slot_t; target0 : boolean; target1 : boolean; data : data_t);
var placed : boolean;
begin
  placed := false;
  for entry : entry_t do
    if !placed & !repair[entry].busy then
      placed := true;
      repair[entry].busy := true;
      repair[entry].resilver := background[slot].kind = BACKGROUND_RESILVER;
      repair[entry].line := background[slot].line;
      repair[entry].target[0] := target0;
      repair[entry].target[1] := target1;
      repair[entry].data := data;
      repair[entry].basis := background[slot].basis;
    end;
  end;
  assert placed "return port blocked by a full repair queue";
end;

procedure patrol_outcome(slot : slot_t);
var status0 : status_t;
    status1 : status_t;
    data0   : data_t;
    data1   : data_t;
begin
  status0 := background[slot].status[0];
  status1 := background[slot].status[1];
  data0 := background[slot].data[0];
  data1 := background[slot].data[1];

  if status0 != STATUS_UNCORRECTABLE & status1 != STATUS_UNCORRECTABLE then
    assert data0 = data1 "copies of a mirrored line disagree";
  end;

  if status0 = STATUS_CLEAN & status1 = STATUS_CLEAN then
    if data0 != data1 then
      queue_repair(slot, false, true, data0);
    end;
  elsif status1 = STATUS_CLEAN & SEEDED_BUG = BUG_PATROL_WRONG_SOURCE then
    queue_repair(slot, false, true, data0);
  elsif status1 = STATUS_CLEAN then
    queue_repair(slot, true, false, data1);
  elsif status0 = STATUS_CLEAN then
    queue_repair(slot, false, true, data0);
  elsif status0 = STATUS_CORRECTED then
    queue_repair(slot, true, true, data0);
  elsif status1 = STATUS_CORRECTED then
    queue_repair(slot, true, true, data1);
  end;
end;

procedure resilver_outcome(slot : slot_t);
var source : copy_t;
begin
  source := background[slot].source;
  if background[slot].status[source] != STATUS_UNCORRECTABLE then
    queue_repair(slot, source = 1, source = 0, background[slot].data[source]);
  elsif SEEDED_BUG = BUG_RESILVER_NO_POISON then
    resilver_item_done();
  else
    queue_repair(slot, source = 1, source = 0, POISON);
  end;
end;

procedure finish_background(slot : slot_t);
begin
  alias item : background[slot] do
    if (item.issued[0] & !item.returned[0]) | (item.issued[1] & !item.returned[1]) then
      return;
    end;
    if item.stale then
      if item.kind = BACKGROUND_RESILVER then
        resilver_item_done();
      end;
    elsif item.kind = BACKGROUND_PATROL then
      patrol_outcome(slot);
    else
      resilver_outcome(slot);
    end;
  end;
  free_slot(slot);
end;

-- ----------------------------------------------------------------------------
-- Kill and flush
-- ----------------------------------------------------------------------------

-- kill and stale match
procedure match_background(line : line_t);
begin
  for entry : entry_t do
    if repair[entry].busy & repair[entry].line = line then
      kill_entry(entry);
    end;
  end;
  for slot : slot_t do
    if background[slot].busy & background[slot].line = line then
      background[slot].stale := true;
    end;
  end;
end;

-- overtaken mark
procedure mark_overtaken(line : line_t);
begin
  for tag : tag_t do
    if demand[tag].state != DEMAND_FREE & demand[tag].line = line then
      demand[tag].overtaken := true;
    end;
  end;
end;

-- background flush of a configuration write
procedure flush_background();
begin
  if SEEDED_BUG = BUG_NO_FLUSH then
    return;
  end;
  for entry : entry_t do
    if repair[entry].busy then
      kill_entry(entry);
    end;
  end;
  for slot : slot_t do
    if background[slot].busy then
      background[slot].stale := true;
    end;
  end;
  resilver_cursor := 0;
end;

-- reads whose reissue would go to a copy that has just become unusable
procedure block_retry_to(copy : copy_t);
begin
  if SEEDED_BUG = BUG_STALE_RETRY_BIT then
    return;
  end;
  for tag : tag_t do
    alias row : demand[tag] do
      if row.state = DEMAND_ISSUED & row.channel != copy then
        row.no_retry := true;
      end;
      if row.state = DEMAND_REISSUE_PENDING & row.channel = copy then
        row.no_retry := true;
      end;
    end;
  end;
end;

-- outstanding work of a channel that goes offline
procedure take_offline(channel : copy_t);
begin
  offline[channel] := true;
  for i : queue_index_t do
    undefine queue[channel][i];
  end;
  queue_count[channel] := 0;

  for tag : tag_t do
    if demand[tag].state = DEMAND_ISSUED & demand[tag].channel = channel then
      first_attempt_failed(tag);
    elsif demand[tag].state = DEMAND_REISSUED & demand[tag].channel = channel then
      answer_poisoned(tag);
    end;
  end;

  for slot : slot_t do
    alias item : background[slot] do
      if item.busy & item.issued[channel] & !item.returned[channel] then
        item.stale := true;
        item.returned[channel] := true;
        item.executed[channel] := true;
        item.status[channel] := STATUS_UNCORRECTABLE;
        item.data[channel] := POISON;
        finish_background(slot);
      end;
    end;
  end;
end;

procedure apply_config(config : config_kind_t; copy : copy_t);
begin
  flush_background();
  switch config
    case CONFIG_REMOVE_RANGE:
      if failed[0] then
        software_misuse := true;
      end;
      range_enabled := false;
    case CONFIG_SET_FAILED:
      failed[copy] := true;
      block_retry_to(copy);
    case CONFIG_SET_OFFLINE:
      if SEEDED_BUG != BUG_OFFLINE_RETRY_BIT then
        block_retry_to(copy);
      end;
      take_offline(copy);
  end;
end;

-- ----------------------------------------------------------------------------
-- Global order: the head request enters the queues
-- ----------------------------------------------------------------------------

function read_can_enter() : boolean;
begin
  return exists tag : tag_t do demand[tag].state = DEMAND_FREE end
       & queue_free(0) & queue_free(1);
end;

procedure enter_read(request : request_t);
var channel : copy_t;
    placed  : boolean;
    both    : boolean;
begin
  if range_enabled then
    both := !usable(0) & !usable(1);
    if SEEDED_BUG = BUG_READ_BOTH_FAILED then
      both := offline[0] & offline[1];
    end;
    if both then
      -- no usable copy, answered poisoned without a channel access
      return;
    end;
    if usable(0) then
      channel := 0;
    else
      channel := 1;
    end;
    if SEEDED_BUG = BUG_READ_BOTH_FAILED & offline[channel] then
      channel := 1 - channel;
    end;
  else
    channel := 0;
    if offline[0] then
      return;
    end;
  end;

  placed := false;
  for tag : tag_t do
    if !placed & demand[tag].state = DEMAND_FREE then
      placed := true;
      alias row : demand[tag] do
        row.state := DEMAND_ISSUED;
        row.line := request.line;
        row.channel := channel;
        row.mirrored := range_enabled;
        row.no_retry := !usable(1 - channel);
        if SEEDED_BUG = BUG_RETRY_IGNORES_FAILED then
          row.no_retry := offline[1 - channel];
        end;
        row.overtaken := false;
        row.expected := request.expected;
        row.executed := false;
        undefine row.sample_data;
        undefine row.sample_status;
      end;
      push_demand_read(channel, request.line, tag);
    end;
  end;
end;

-- a write dropped with a decode error matches nothing
procedure enter_write(request : request_t);
begin
  if request.window = 1 & range_enabled then
    return;
  end;
  if SEEDED_BUG != BUG_MATCH_AT_ACCEPT then
    match_background(request.line);
  end;
  mark_overtaken(request.line);
  if request.window = 0 then
    push_write(0, request.line, request.data, true);
    if range_enabled then
      push_write(1, request.line, request.data, true);
    end;
  else
    push_write(1, request.line, request.data, true);
  end;
end;

function head_can_enter() : boolean;
begin
  switch front[0].kind
    case REQUEST_READ:
      return read_can_enter();
    case REQUEST_WRITE:
      return !write_held(front[0].line, front[0].window) & queue_accepts(0) & queue_accepts(1);
  end;
  return true;
end;

rule "request enters the queues"
  front_count > 0 & head_can_enter()
==>
begin
  alias request : front[0] do
    switch request.kind
      case REQUEST_READ:
        enter_read(request);
      case REQUEST_WRITE:
        enter_write(request);
      case REQUEST_CONFIG:
        apply_config(request.config, request.copy);
    end;
  end;
  pop_front();
end;

-- ----------------------------------------------------------------------------
-- Upstream requests
-- ----------------------------------------------------------------------------

ruleset line : line_t do
  rule "accept demand read"
    !draining & front_count < FRONT_DEPTH
  ==>
  begin
    alias request : front[front_count] do
      request.kind := REQUEST_READ;
      request.window := 0;
      request.line := line;
      request.expected := accepted_data[line];
    end;
    front_count := front_count + 1;
  end;

  ruleset window : window_t do
    rule "accept demand write"
      !draining & front_count < FRONT_DEPTH & writes_accepted < WRITE_BUDGET
      & (window = 0 | ALLOW_WINDOW_ONE)
    ==>
    begin
      writes_accepted := writes_accepted + 1;
      alias request : front[front_count] do
        request.kind := REQUEST_WRITE;
        request.window := window;
        request.line := line;
        request.data := writes_accepted;
      end;
      front_count := front_count + 1;
      if window = 0 then
        accepted_data[line] := writes_accepted;
      end;
      if SEEDED_BUG = BUG_MATCH_AT_ACCEPT then
        match_background(line);
      end;
    end;
  end;
end;

ruleset config : config_kind_t; copy : copy_t do
  rule "accept configuration write"
    !draining & front_count < FRONT_DEPTH & configs_accepted < CONFIG_BUDGET
    & (config != CONFIG_REMOVE_RANGE | copy = 0)
    & (config != CONFIG_REMOVE_RANGE | ALLOW_REMOVE_RANGE)
    & (config != CONFIG_SET_FAILED | ALLOW_SET_FAILED)
    & (config != CONFIG_SET_OFFLINE | ALLOW_SET_OFFLINE)
  ==>
  begin
    configs_accepted := configs_accepted + 1;
    alias request : front[front_count] do
      request.kind := REQUEST_CONFIG;
      request.config := config;
      request.copy := copy;
    end;
    front_count := front_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Retry
-- ----------------------------------------------------------------------------

ruleset tag : tag_t do
  rule "reissue enters the other queue"
    demand[tag].state = DEMAND_REISSUE_PENDING
    & (demand[tag].no_retry | queue_free(demand[tag].channel))
  ==>
  begin
    if demand[tag].no_retry then
      answer_poisoned(tag);
    else
      demand[tag].state := DEMAND_REISSUED;
      push_demand_read(demand[tag].channel, demand[tag].line, tag);
    end;
  end;

  rule "demand read returns"
    (demand[tag].state = DEMAND_ISSUED | demand[tag].state = DEMAND_REISSUED)
    & demand[tag].executed
  ==>
  begin
    alias row : demand[tag] do
      if row.sample_status != STATUS_UNCORRECTABLE then
        answer_data(tag);
      elsif row.state = DEMAND_ISSUED then
        first_attempt_failed(tag);
      else
        answer_poisoned(tag);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Patrol and resilver
-- ----------------------------------------------------------------------------

function patrol_allowed() : boolean;
begin
  if SEEDED_BUG = BUG_PATROL_IN_FAILED then
    return !offline[0] & !offline[1];
  end;
  return !failed[0] & !failed[1] & !offline[0] & !offline[1];
end;

procedure open_slot(kind : background_kind_t; line : line_t; source : copy_t);
var placed : boolean;
begin
  placed := false;
  for slot : slot_t do
    if !placed & !background[slot].busy then
      placed := true;
      alias item : background[slot] do
        item.busy := true;
        item.kind := kind;
        item.line := line;
        item.source := source;
        item.stale := false;
        item.basis := ordered_data[source][line];
        for copy : copy_t do
          item.issued[copy] := kind = BACKGROUND_PATROL | copy = source;
          item.executed[copy] := false;
          item.returned[copy] := false;
          undefine item.data[copy];
          undefine item.status[copy];
        end;
        for copy : copy_t do
          if item.issued[copy] then
            push_background_read(copy, line, slot);
          end;
        end;
      end;
    end;
  end;
end;

ruleset line : line_t do
  rule "patrol pair enters both queues"
    !draining & range_enabled & patrol_allowed() & free_slot_exists() & reservation_free()
    & queue_free(0) & queue_free(1)
  ==>
  begin
    open_slot(BACKGROUND_PATROL, line, 0);
  end;
end;

rule "resilver read enters the source queue"
  single_failed() & !offline[0] & !offline[1] & resilver_cursor < LINE_COUNT
  & free_slot_exists() & reservation_free() & queue_free(1 - failed_copy())
==>
begin
  if range_enabled then
    open_slot(BACKGROUND_RESILVER, resilver_cursor, 1 - failed_copy());
    resilver_outstanding := resilver_outstanding + 1;
  end;
  resilver_cursor := resilver_cursor + 1;
end;

-- the failed bit clears once every line of the granule is in the target queue
rule "resilver clears the failed bit"
  single_failed() & !offline[0] & !offline[1] & resilver_cursor = LINE_COUNT
  & (resilver_outstanding = 0 | SEEDED_BUG = BUG_EARLY_FAILED_CLEAR)
==>
begin
  failed[failed_copy()] := false;
  resilver_cursor := 0;
end;

ruleset slot : slot_t; copy : copy_t do
  rule "background read returns"
    background[slot].busy & background[slot].executed[copy] & !background[slot].returned[copy]
  ==>
  begin
    background[slot].returned[copy] := true;
    finish_background(slot);
  end;
end;

ruleset entry : entry_t do
  rule "repair enters the target queues"
    repair[entry].busy
    & (!repair[entry].target[0] | queue_free(0))
    & (!repair[entry].target[1] | queue_free(1))
  ==>
  begin
    alias item : repair[entry] do
      assert range_enabled "repair written outside every range";
      for copy : copy_t do
        if item.target[copy] then
          assert !offline[copy] "repair queued to an offline channel";
          assert item.basis = ordered_data[copy][item.line] "repair landed over newer data";
          assert item.data = ordered_data[copy][item.line] | (item.resilver & item.data = POISON)
            "repair wrote a worse copy";
          push_write(copy, item.line, item.data, false);
        end;
      end;
      if item.resilver then
        resilver_item_done();
      end;
    end;
    free_entry(entry);
  end;
end;

-- ----------------------------------------------------------------------------
-- Channels
-- ----------------------------------------------------------------------------

function line_blocked(channel : copy_t; position : queue_index_t) : boolean;
begin
  return exists earlier : queue_index_t do
    earlier < position & queue[channel][earlier].line = queue[channel][position].line
  end;
end;

-- commands of one line run in order, other lines may pass
ruleset channel : copy_t; position : queue_index_t do
  rule "channel runs a command"
    !offline[channel] & position < queue_count[channel] & !line_blocked(channel, position)
  ==>
  begin
    alias command : queue[channel][position] do
      alias cell : memory[channel][command.line] do
        if command.kind = COMMAND_WRITE then
          cell.data := command.data;
          if command.data = POISON then
            cell.fault := CELL_DOUBLE;
          else
            cell.fault := CELL_CLEAN;
          end;
        elsif command.owner = OWNER_DEMAND then
          alias row : demand[command.owner_tag] do
            assert (row.state = DEMAND_ISSUED | row.state = DEMAND_REISSUED)
                   & row.channel = channel & !row.executed & row.line = command.line
              "unexpected demand read at a channel";
            row.executed := true;
            row.sample_data := sampled_data(cell);
            row.sample_status := status_of(cell.fault);
          end;
        else
          alias item : background[command.owner_slot] do
            assert item.busy & item.issued[channel] & !item.executed[channel] & item.line = command.line
              "unexpected background read at a channel";
            item.executed[channel] := true;
            item.data[channel] := sampled_data(cell);
            item.status[channel] := status_of(cell.fault);
          end;
        end;
      end;
    end;
    remove_command(channel, position);
  end;
end;

-- ----------------------------------------------------------------------------
-- Faults and copy replacement
-- ----------------------------------------------------------------------------

ruleset copy : copy_t; line : line_t; fault : cell_error_t do
  rule "stored copy degrades"
    !draining & faults_injected < FAULT_BUDGET & fault != CELL_CLEAN & memory[copy][line].fault = CELL_CLEAN
  ==>
  begin
    faults_injected := faults_injected + 1;
    memory[copy][line].fault := fault;
  end;
end;

-- software replaces a copy after setting its failed bit and before resilver starts
ruleset copy : copy_t do
  rule "copy replaced with zeros"
    !draining & swaps_done < SWAP_BUDGET & range_enabled & failed[copy] & resilver_cursor = 0 & resilver_outstanding = 0
    & !(exists tag : tag_t do demand[tag].state != DEMAND_FREE & demand[tag].channel = copy end)
    & !(exists slot : slot_t do background[slot].busy & background[slot].issued[copy] end)
  ==>
  begin
    swaps_done := swaps_done + 1;
    for line : line_t do
      memory[copy][line].data := ZEROS;
      memory[copy][line].fault := CELL_CLEAN;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  range_enabled := true;
  for copy : copy_t do
    failed[copy] := false;
    offline[copy] := false;
    queue_count[copy] := 0;
    undefine queue[copy];
    for line : line_t do
      memory[copy][line].data := 0;
      memory[copy][line].fault := CELL_CLEAN;
      ordered_data[copy][line] := 0;
    end;
  end;
  undefine front;
  front_count := 0;
  for tag : tag_t do
    free_row(tag);
  end;
  for slot : slot_t do
    free_slot(slot);
  end;
  for entry : entry_t do
    free_entry(entry);
  end;
  resilver_cursor := 0;
  resilver_outstanding := 0;
  writes_accepted := 0;
  configs_accepted := 0;
  faults_injected := 0;
  swaps_done := 0;
  draining := false;
  software_misuse := false;
  for line : line_t do
    accepted_data[line] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Software rules
-- ----------------------------------------------------------------------------

-- Window 0 of a removed range reads copy 0 alone, which may be a replaced copy.
assume "no range removed while copy 0 is failed"
  !software_misuse;

-- ----------------------------------------------------------------------------
-- Drain check
-- ----------------------------------------------------------------------------

function drained() : boolean;
begin
  return front_count = 0
       & queue_count[0] = 0 & queue_count[1] = 0
       & (forall tag : tag_t do demand[tag].state = DEMAND_FREE end)
       & (forall slot : slot_t do !background[slot].busy end)
       & (forall entry : entry_t do !repair[entry].busy end);
end;

rule "environment stops"
  !draining
==>
begin
  draining := true;
end;

-- Once the environment stops, a state with no enabled rule that is not drained
-- is a deadlock, which the checker reports as such.
rule "block is drained"
  draining & drained()
==>
begin
end;
