-- ============================================================================
-- mfs_pipeline.m
-- Cycle model of the steering, order and repair pipelines
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and budgets
-- ----------------------------------------------------------------------------

const
  SCENARIO_DEMAND        : 1;
  SCENARIO_MAP           : 2;
  SCENARIO_RANGE         : 3;
  SCENARIO_OFFLINE       : 4;

  -- The build rewrites this line to select one scenario.
  SCENARIO               : SCENARIO_DEMAND;

  QUEUE_DEPTH            : 1;
  DEMAND_TAGS            : 2;
  BACKGROUND_SLOTS       : 2;
  REPAIR_DEPTH           : 2;
  RETURN_SLOTS           : (SCENARIO = SCENARIO_DEMAND | SCENARIO = SCENARIO_MAP) ? 2 : 1;

  WRITE_BUDGET           : (SCENARIO = SCENARIO_DEMAND) ? 2 : 1;
  CONFIG_BUDGET          : (SCENARIO = SCENARIO_DEMAND) ? 0 : 1;
  FAULT_BUDGET           : 1;
  SWAP_BUDGET            : (SCENARIO = SCENARIO_MAP) ? 1 : 0;

  ZEROS                  : WRITE_BUDGET + 1;
  POISON                 : WRITE_BUDGET + 2;

-- ----------------------------------------------------------------------------
-- Seeded bugs
-- ----------------------------------------------------------------------------

  BUG_NONE               : 0;
  BUG_MATCH_AT_ACCEPT    : 1;
  BUG_MATCH_MISSES_MOVE  : 2;
  BUG_OFFLINE_AT_ORDER   : 3;
  BUG_NO_RESERVATION     : 4;
  BUG_NO_WRITE_HOLD      : 5;
  BUG_RETRY_BIT_AT_ISSUE : 6;
  BUG_OFFLINE_QUEUED     : 7;
  BUG_OFFLINE_RETURNS    : 8;
  BUG_LOST_READ_DROPPED  : 9;
  BUG_SAME_EDGE_RETRY    : 10;

  -- The build rewrites this line to select one seeded bug.
  SEEDED_BUG             : BUG_NONE;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  copy_t            : 0..1;
  window_t          : 0..1;
  data_t            : 0..POISON;
  queue_index_t     : 0..QUEUE_DEPTH - 1;
  queue_count_t     : 0..QUEUE_DEPTH;
  tag_t             : 0..DEMAND_TAGS - 1;
  slot_t            : 0..BACKGROUND_SLOTS - 1;
  entry_t           : 0..REPAIR_DEPTH - 1;
  return_index_t    : 0..RETURN_SLOTS - 1;
  return_choice_t   : 0..2 * RETURN_SLOTS;
  in_use_t          : 0..BACKGROUND_SLOTS + REPAIR_DEPTH + 1;

  cell_error_t      : enum { CELL_CLEAN, CELL_SINGLE, CELL_DOUBLE };
  status_t          : enum { STATUS_CLEAN, STATUS_CORRECTED, STATUS_UNCORRECTABLE };
  request_choice_t  : enum { REQUEST_NONE, REQUEST_READ, REQUEST_WRITE, REQUEST_WRITE_WINDOW_ONE,
                             REQUEST_REMOVE_RANGE, REQUEST_SET_FAILED_0, REQUEST_SET_FAILED_1,
                             REQUEST_SET_OFFLINE_0, REQUEST_SET_OFFLINE_1 };
  background_choice_t : enum { BACKGROUND_NONE, BACKGROUND_PATROL, BACKGROUND_RESILVER };
  stage_kind_t      : enum { STAGE_READ, STAGE_WRITE, STAGE_CONFIG };
  command_kind_t    : enum { COMMAND_READ, COMMAND_WRITE };
  owner_kind_t      : enum { OWNER_DEMAND, OWNER_BACKGROUND };
  demand_state_t    : enum { DEMAND_FREE, DEMAND_ISSUED, DEMAND_REISSUE_PENDING, DEMAND_REISSUED };
  slot_user_t       : enum { SLOT_NONE, SLOT_REISSUE, SLOT_STEERED, SLOT_REPAIR, SLOT_BACKGROUND };

  cell_t : record
    data  : data_t;
    fault : cell_error_t;
  end;

  -- one request in the intake, steering or queue-entry register
  stage_t : record
    valid        : boolean;
    kind         : stage_kind_t;
    window       : window_t;
    data         : data_t;
    expected     : data_t;
    config       : request_choice_t;
    copy         : copy_t;
    mirrored     : boolean;
    decode_error : boolean;
    map          : array[copy_t] of boolean;
    offline_done : boolean;
    order_failed : array[copy_t] of boolean;
    skip         : boolean;
    channel      : copy_t;
    tag          : tag_t;
  end;

  command_t : record
    valid : boolean;
    kind  : command_kind_t;
    data  : data_t;
    owner : owner_kind_t;
    tag   : tag_t;
    slot  : slot_t;
  end;

  return_t : record
    valid  : boolean;
    owner  : owner_kind_t;
    tag    : tag_t;
    slot   : slot_t;
    data   : data_t;
    status : status_t;
  end;

  demand_row_t : record
    state     : demand_state_t;
    queued    : boolean;
    channel   : copy_t;
    mirrored  : boolean;
    no_retry  : boolean;
    overtaken : boolean;
    expected  : data_t;
  end;

  background_t : record
    busy     : boolean;
    resilver : boolean;
    source   : copy_t;
    stale    : boolean;
    basis    : data_t;
    issued   : array[copy_t] of boolean;
    returned : array[copy_t] of boolean;
    data     : array[copy_t] of data_t;
    status   : array[copy_t] of status_t;
  end;

  -- compare result on its way into the repair queue
  compare_t : record
    valid    : boolean;
    repair   : boolean;
    resilver : boolean;
    stale    : boolean;
    target   : array[copy_t] of boolean;
    data     : data_t;
    basis    : data_t;
  end;

  repair_t : record
    busy     : boolean;
    resilver : boolean;
    target   : array[copy_t] of boolean;
    data     : data_t;
    basis    : data_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- registers and the granule's bit in each failed-map macro
  range_enabled        : boolean;
  offline              : array[copy_t] of boolean;
  failed_map           : array[copy_t] of boolean;

  -- the line's copy in each channel, and channels that stopped taking commands
  memory               : array[copy_t] of cell_t;
  stopped              : array[copy_t] of boolean;
  offline_requested    : array[copy_t] of boolean;

  -- cycle 1, cycle 2 and cycle 3 registers
  intake               : stage_t;
  steering             : stage_t;
  steered              : stage_t;

  -- per-channel output register and queue, and reads the channel holds
  output               : array[copy_t] of command_t;
  queue                : array[copy_t] of array[queue_index_t] of command_t;
  queue_count          : array[copy_t] of queue_count_t;
  returns              : array[copy_t] of array[return_index_t] of return_t;

  -- retry table, background reads, compare register, repair queue
  demand               : array[tag_t] of demand_row_t;
  background           : array[slot_t] of background_t;
  compare              : compare_t;
  repair               : array[entry_t] of repair_t;

  -- resilver walker of the one-line granule
  resilver_issued      : boolean;
  resilver_outstanding : 0..BACKGROUND_SLOTS + REPAIR_DEPTH + 1;

  -- budgets and drain
  writes_accepted      : 0..WRITE_BUDGET;
  configs_accepted     : 0..CONFIG_BUDGET;
  faults_injected      : 0..FAULT_BUDGET;
  swaps_done           : 0..SWAP_BUDGET;
  draining             : boolean;

  -- ghost state for the checks
  accepted_data        : data_t;
  ordered_data         : array[copy_t] of data_t;
  order_failed         : array[copy_t] of boolean;
  software_misuse      : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function status_of(fault : cell_error_t) : status_t;
begin
  switch fault
    case CELL_CLEAN:  return STATUS_CLEAN;
    case CELL_SINGLE: return STATUS_CORRECTED;
  end;
  return STATUS_UNCORRECTABLE;
end;

function single_failed() : boolean;
begin
  return failed_map[0] != failed_map[1];
end;

function failed_copy() : copy_t;
begin
  if failed_map[0] then
    return 0;
  end;
  return 1;
end;

function occupancy(channel : copy_t) : 0..QUEUE_DEPTH + 1;
begin
  if output[channel].valid then
    return queue_count[channel] + 1;
  end;
  return queue_count[channel];
end;

-- commands of an offline channel are discarded and never need room
function room(channel : copy_t) : boolean;
begin
  if offline[channel] & SEEDED_BUG != BUG_OFFLINE_QUEUED then
    return true;
  end;
  return occupancy(channel) < QUEUE_DEPTH + 1;
end;

function entries_in_use() : in_use_t;
var count : in_use_t;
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
  if compare.valid then
    count := count + 1;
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

function free_tag_exists() : boolean;
begin
  return exists tag : tag_t do demand[tag].state = DEMAND_FREE end;
end;

function free_slot_exists() : boolean;
begin
  return exists slot : slot_t do !background[slot].busy end;
end;

function demand_in_channel(channel : copy_t) : boolean;
begin
  return (output[channel].valid & output[channel].owner = OWNER_DEMAND)
       | (exists index : queue_index_t do
            index < queue_count[channel] & queue[channel][index].owner = OWNER_DEMAND
          end);
end;

function reissue_pending() : boolean;
begin
  return exists tag : tag_t do demand[tag].state = DEMAND_REISSUE_PENDING end;
end;

-- background work only in slots no demand request waits for
function demand_waiting(channel : copy_t) : boolean;
begin
  return intake.valid | steering.valid | steered.valid | reissue_pending()
       | demand_in_channel(channel);
end;

-- write hold, one line so every read in flight matches
function write_held() : boolean;
begin
  if SEEDED_BUG = BUG_NO_WRITE_HOLD then
    return false;
  end;
  return exists tag : tag_t do
    demand[tag].state = DEMAND_ISSUED | demand[tag].state = DEMAND_REISSUE_PENDING
  end;
end;

function steered_ready() : boolean;
begin
  if !steered.valid | steered.skip then
    return false;
  end;
  if steered.kind = STAGE_READ then
    return room(steered.channel);
  end;
  return !write_held() & room(0) & room(1);
end;

function patrol_allowed() : boolean;
begin
  return SCENARIO != SCENARIO_MAP & range_enabled & !failed_map[0] & !failed_map[1] & !offline[0] & !offline[1]
       & room(0) & room(1) & !demand_waiting(0) & !demand_waiting(1);
end;

function resilver_allowed() : boolean;
var source : copy_t;
begin
  if !single_failed() | offline[0] | offline[1] | resilver_issued | !range_enabled then
    return false;
  end;
  source := 1 - failed_copy();
  return room(source) & !demand_waiting(source);
end;

function background_allowed(choice : background_choice_t) : boolean;
begin
  if draining | !free_slot_exists() | !reservation_free() then
    return false;
  end;
  switch choice
    case BACKGROUND_PATROL:
      return patrol_allowed();
    case BACKGROUND_RESILVER:
      return resilver_allowed();
  end;
  return false;
end;

function repair_ready(entry : entry_t) : boolean;
begin
  return repair[entry].busy
       & (!repair[entry].target[0] | (room(0) & !demand_waiting(0)))
       & (!repair[entry].target[1] | (room(1) & !demand_waiting(1)));
end;

-- ----------------------------------------------------------------------------
-- Queue operations
-- ----------------------------------------------------------------------------

procedure push_command(channel : copy_t; command : command_t);
begin
  if offline[channel] & SEEDED_BUG != BUG_OFFLINE_QUEUED then
    return;
  end;
  if !output[channel].valid & queue_count[channel] = 0 then
    output[channel] := command;
  else
    assert queue_count[channel] < QUEUE_DEPTH "queue overflow";
    queue[channel][queue_count[channel]] := command;
    queue_count[channel] := queue_count[channel] + 1;
  end;
end;

procedure refill_output(channel : copy_t);
begin
  if !output[channel].valid & queue_count[channel] > 0 then
    output[channel] := queue[channel][0];
    for index : queue_index_t do
      if index < QUEUE_DEPTH - 1 then
        queue[channel][index] := queue[channel][index + 1];
      end;
    end;
    undefine queue[channel][QUEUE_DEPTH - 1];
    queue_count[channel] := queue_count[channel] - 1;
  end;
end;

procedure clear_output(channel : copy_t);
begin
  undefine output[channel];
  output[channel].valid := false;
end;

procedure push_write(channel : copy_t; data : data_t; demand_write : boolean);
var command : command_t;
begin
  undefine command;
  command.valid := true;
  command.kind := COMMAND_WRITE;
  command.data := data;
  if demand_write then
    command.owner := OWNER_DEMAND;
  else
    command.owner := OWNER_BACKGROUND;
  end;
  if demand_write & !offline[channel] then
    ordered_data[channel] := data;
  end;
  push_command(channel, command);
end;

procedure push_demand_read(channel : copy_t; tag : tag_t);
var command : command_t;
begin
  undefine command;
  command.valid := true;
  command.kind := COMMAND_READ;
  command.owner := OWNER_DEMAND;
  command.tag := tag;
  push_command(channel, command);
end;

procedure push_background_read(channel : copy_t; slot : slot_t);
var command : command_t;
begin
  assert !offline[channel] "read queued to an offline channel";
  undefine command;
  command.valid := true;
  command.kind := COMMAND_READ;
  command.owner := OWNER_BACKGROUND;
  command.slot := slot;
  push_command(channel, command);
end;

-- ----------------------------------------------------------------------------
-- Demand read completion
-- ----------------------------------------------------------------------------

procedure free_row(tag : tag_t);
begin
  undefine demand[tag];
  demand[tag].state := DEMAND_FREE;
end;

procedure answer_data(tag : tag_t; data : data_t);
begin
  assert data <= demand[tag].expected | data > WRITE_BUDGET "read returned a later write's data";
  assert data = demand[tag].expected "read answered ok with wrong data";
  free_row(tag);
end;

procedure first_attempt_failed(tag : tag_t);
begin
  alias row : demand[tag] do
    assert !row.overtaken "read overtaken by a later write";
    if row.mirrored & !row.no_retry then
      row.state := DEMAND_REISSUE_PENDING;
      row.channel := 1 - row.channel;
    else
      free_row(tag);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Background completion
-- ----------------------------------------------------------------------------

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

procedure clear_compare();
begin
  undefine compare;
  compare.valid := false;
end;

procedure resilver_item_done();
begin
  assert resilver_outstanding > 0 "resilver count underflow";
  resilver_outstanding := resilver_outstanding - 1;
end;

procedure kill_entry(entry : entry_t);
begin
  if repair[entry].resilver then
    resilver_item_done();
  end;
  free_entry(entry);
end;

function slot_complete(slot : slot_t) : boolean;
begin
  return background[slot].busy
       & (!background[slot].issued[0] | background[slot].returned[0])
       & (!background[slot].issued[1] | background[slot].returned[1]);
end;

procedure set_target(var result : compare_t; target0 : boolean; target1 : boolean; data : data_t);
begin
  result.repair := true;
  result.target[0] := target0;
  result.target[1] := target1;
  result.data := data;
end;

-- patrol outcome table and resilver copy, loaded into the compare register
procedure load_compare(slot : slot_t);
var status0 : status_t;
    status1 : status_t;
    data0   : data_t;
    data1   : data_t;
    source  : copy_t;
begin
  clear_compare();
  compare.valid := true;
  compare.repair := false;
  compare.resilver := background[slot].resilver;
  compare.stale := background[slot].stale;
  compare.basis := background[slot].basis;

  if background[slot].resilver then
    source := background[slot].source;
    if background[slot].status[source] != STATUS_UNCORRECTABLE then
      set_target(compare, source = 1, source = 0, background[slot].data[source]);
    else
      set_target(compare, source = 1, source = 0, POISON);
    end;
  else
    status0 := background[slot].status[0];
    status1 := background[slot].status[1];
    data0 := background[slot].data[0];
    data1 := background[slot].data[1];
    if status0 != STATUS_UNCORRECTABLE & status1 != STATUS_UNCORRECTABLE then
      assert data0 = data1 "copies of a mirrored line disagree";
    end;
    if status0 = STATUS_CLEAN & status1 = STATUS_CLEAN then
      if data0 != data1 then
        set_target(compare, false, true, data0);
      end;
    elsif status1 = STATUS_CLEAN then
      set_target(compare, true, false, data1);
    elsif status0 = STATUS_CLEAN then
      set_target(compare, false, true, data0);
    elsif status0 = STATUS_CORRECTED then
      set_target(compare, true, true, data0);
    elsif status1 = STATUS_CORRECTED then
      set_target(compare, true, true, data1);
    end;
  end;
  free_slot(slot);
end;

-- compare register into the repair queue
procedure retire_compare(stale : boolean);
var placed : boolean;
begin
  if !compare.valid then
    return;
  end;
  if compare.repair & !stale then
    placed := false;
    for entry : entry_t do
      if !placed & !repair[entry].busy then
        placed := true;
        repair[entry].busy := true;
        repair[entry].resilver := compare.resilver;
        repair[entry].target := compare.target;
        repair[entry].data := compare.data;
        repair[entry].basis := compare.basis;
      end;
    end;
    assert placed "return port blocked by a full repair queue";
  elsif compare.resilver then
    resilver_item_done();
  end;
  clear_compare();
end;

-- ----------------------------------------------------------------------------
-- Match and flush
-- ----------------------------------------------------------------------------

-- kill and stale match, one line so every entry matches
procedure match_background();
begin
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
  if compare.valid then
    compare.stale := true;
  end;
end;

procedure mark_overtaken();
begin
  for tag : tag_t do
    if demand[tag].state != DEMAND_FREE then
      demand[tag].overtaken := true;
    end;
  end;
end;

-- reads whose reissue would go to a copy that has just become unusable
procedure block_retry_to(copy : copy_t);
begin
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
  clear_output(channel);
  for index : queue_index_t do
    undefine queue[channel][index];
  end;
  queue_count[channel] := 0;
  if SEEDED_BUG != BUG_OFFLINE_RETURNS then
    for index : return_index_t do
      undefine returns[channel][index];
      returns[channel][index].valid := false;
    end;
  end;

  -- a read still in the cycle 3 register is lost when it enters the queues
  for tag : tag_t do
    if demand[tag].state = DEMAND_ISSUED & demand[tag].queued & demand[tag].channel = channel then
      first_attempt_failed(tag);
    elsif demand[tag].state = DEMAND_REISSUED & demand[tag].channel = channel then
      free_row(tag);
    end;
  end;

  for slot : slot_t do
    alias item : background[slot] do
      if item.busy & item.issued[channel] & !item.returned[channel] then
        item.stale := true;
        item.returned[channel] := true;
        item.status[channel] := STATUS_UNCORRECTABLE;
        item.data[channel] := POISON;
      end;
    end;
  end;
end;

procedure take_offline_early(copy : copy_t);
begin
  if SEEDED_BUG != BUG_RETRY_BIT_AT_ISSUE then
    block_retry_to(copy);
  end;
  take_offline(copy);
end;

-- every effect but an early offline bit, at the edge the write leaves the intake
procedure apply_config(config : request_choice_t; copy : copy_t; offline_done : boolean);
begin
  resilver_issued := false;
  switch config
    case REQUEST_REMOVE_RANGE:
      if failed_map[0] then
        software_misuse := true;
      end;
      range_enabled := false;
    case REQUEST_SET_FAILED_0, REQUEST_SET_FAILED_1:
      failed_map[copy] := true;
      if SEEDED_BUG != BUG_RETRY_BIT_AT_ISSUE then
        block_retry_to(copy);
      end;
    case REQUEST_SET_OFFLINE_0, REQUEST_SET_OFFLINE_1:
      if !offline_done then
        take_offline_early(copy);
      end;
  end;
end;

function sets_offline(stage : stage_t) : boolean;
begin
  return stage.valid & stage.kind = STAGE_CONFIG
       & (stage.config = REQUEST_SET_OFFLINE_0 | stage.config = REQUEST_SET_OFFLINE_1);
end;

-- ----------------------------------------------------------------------------
-- Channel side of one clock edge
-- ----------------------------------------------------------------------------

function channel_takes(channel : copy_t) : boolean;
begin
  if offline[channel] | stopped[channel] | !output[channel].valid then
    return false;
  end;
  if output[channel].kind = COMMAND_WRITE then
    return true;
  end;
  return exists index : return_index_t do !returns[channel][index].valid end;
end;

procedure channel_runs(channel : copy_t);
var placed : boolean;
begin
  alias command : output[channel] do
    if command.kind = COMMAND_WRITE then
      memory[channel].data := command.data;
      if command.data = POISON then
        memory[channel].fault := CELL_DOUBLE;
      else
        memory[channel].fault := CELL_CLEAN;
      end;
    else
      placed := false;
      for index : return_index_t do
        if !placed & !returns[channel][index].valid then
          placed := true;
          alias slot : returns[channel][index] do
            undefine slot;
            slot.valid := true;
            slot.owner := command.owner;
            if command.owner = OWNER_DEMAND then
              slot.tag := command.tag;
            else
              slot.slot := command.slot;
            end;
            slot.data := memory[channel].data;
            if memory[channel].fault = CELL_DOUBLE then
              slot.data := POISON;
            end;
            slot.status := status_of(memory[channel].fault);
          end;
        end;
      end;
      assert placed "channel return list overflow";
    end;
  end;
  clear_output(channel);
end;

procedure take_return(channel : copy_t; item : return_t);
begin
  if item.owner = OWNER_DEMAND then
    alias row : demand[item.tag] do
      assert (row.state = DEMAND_ISSUED | row.state = DEMAND_REISSUED) & row.channel = channel
        "unexpected demand return";
      if item.status != STATUS_UNCORRECTABLE then
        answer_data(item.tag, item.data);
      elsif row.state = DEMAND_ISSUED then
        first_attempt_failed(item.tag);
      else
        free_row(item.tag);
      end;
    end;
  else
    alias entry : background[item.slot] do
      assert entry.busy & entry.issued[channel] & !entry.returned[channel]
        "unexpected background return";
      entry.returned[channel] := true;
      entry.data[channel] := item.data;
      entry.status[channel] := item.status;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Global order slot
-- ----------------------------------------------------------------------------

procedure enter_steered();
begin
  switch steered.kind
    case STAGE_READ:
      assert !(steered.mirrored & steered.order_failed[steered.channel] & failed_map[steered.channel])
        "read queued to a copy marked failed";
      demand[steered.tag].queued := true;
      if offline[steered.channel] & SEEDED_BUG != BUG_LOST_READ_DROPPED then
        -- a read steered before its channel went offline is lost at once
        first_attempt_failed(steered.tag);
      else
        push_demand_read(steered.channel, steered.tag);
      end;
    case STAGE_WRITE:
      if steered.window = 0 then
        push_write(0, steered.data, true);
        if steered.mirrored then
          push_write(1, steered.data, true);
        end;
      else
        push_write(1, steered.data, true);
      end;
  end;
end;

procedure enter_repair(entry : entry_t);
begin
  alias item : repair[entry] do
    assert range_enabled "repair written outside every range";
    for copy : copy_t do
      if item.target[copy] then
        assert !offline[copy] "repair queued to an offline channel";
        assert item.basis = ordered_data[copy] "repair landed over newer data";
        assert item.data = ordered_data[copy] | (item.resilver & item.data = POISON)
          "repair wrote a worse copy";
        push_write(copy, item.data, false);
      end;
    end;
    if item.resilver then
      resilver_item_done();
    end;
  end;
  free_entry(entry);
end;

procedure enter_background(choice : background_choice_t);
var placed : boolean;
    source : copy_t;
begin
  if choice = BACKGROUND_RESILVER then
    source := 1 - failed_copy();
  else
    source := 0;
  end;
  placed := false;
  for slot : slot_t do
    if !placed & !background[slot].busy then
      placed := true;
      alias item : background[slot] do
        undefine item;
        item.busy := true;
        item.resilver := choice = BACKGROUND_RESILVER;
        item.source := source;
        item.stale := false;
        item.basis := ordered_data[source];
        for copy : copy_t do
          item.issued[copy] := choice = BACKGROUND_PATROL | copy = source;
          item.returned[copy] := false;
        end;
        for copy : copy_t do
          if item.issued[copy] then
            push_background_read(copy, slot);
          end;
        end;
      end;
    end;
  end;
  if choice = BACKGROUND_RESILVER then
    resilver_issued := true;
    resilver_outstanding := resilver_outstanding + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Stage updates
-- ----------------------------------------------------------------------------

-- cycle 2 work: map data, bit select, copy choice, tag
procedure steer(var stage : stage_t; tag : tag_t; offline_now : array[copy_t] of boolean);
var usable : array[copy_t] of boolean;
begin
  stage.skip := stage.decode_error;
  if stage.kind != STAGE_READ | stage.skip then
    return;
  end;
  for copy : copy_t do
    usable[copy] := !stage.map[copy] & !offline_now[copy];
  end;
  if stage.mirrored then
    if !usable[0] & !usable[1] then
      -- no usable copy, answered poisoned without a channel access
      stage.skip := true;
      return;
    end;
    if usable[0] then
      stage.channel := 0;
    else
      stage.channel := 1;
    end;
  else
    stage.channel := 0;
    if offline_now[0] then
      stage.skip := true;
      return;
    end;
  end;
  stage.tag := tag;
  alias row : demand[tag] do
    row.state := DEMAND_ISSUED;
    row.queued := false;
    row.channel := stage.channel;
    row.mirrored := stage.mirrored;
    row.no_retry := !stage.mirrored | !usable[1 - stage.channel];
    row.overtaken := false;
    row.expected := stage.expected;
  end;
end;

function first_free_tag() : tag_t;
begin
  for tag : tag_t do
    if demand[tag].state = DEMAND_FREE then
      return tag;
    end;
  end;
  return 0;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

function request_allowed(request : request_choice_t) : boolean;
begin
  switch request
    case REQUEST_NONE:
      return true;
    case REQUEST_READ:
      return !draining;
    case REQUEST_WRITE:
      return !draining & writes_accepted < WRITE_BUDGET;
    case REQUEST_WRITE_WINDOW_ONE:
      return !draining & writes_accepted < WRITE_BUDGET & SCENARIO = SCENARIO_RANGE;
    case REQUEST_SET_FAILED_0, REQUEST_SET_FAILED_1:
      return !draining & configs_accepted < CONFIG_BUDGET & SCENARIO = SCENARIO_MAP;
    case REQUEST_REMOVE_RANGE:
      return !draining & configs_accepted < CONFIG_BUDGET & SCENARIO = SCENARIO_RANGE;
  end;
  return !draining & configs_accepted < CONFIG_BUDGET & SCENARIO = SCENARIO_OFFLINE;
end;

-- One return a cycle, from either channel: two returns of one edge touch
-- different rows, so taking them in two cycles covers the case.
function return_allowed(choice : return_choice_t) : boolean;
var first : return_choice_t;
begin
  if choice < 2 * RETURN_SLOTS then
    if (offline[choice / RETURN_SLOTS] & SEEDED_BUG != BUG_OFFLINE_RETURNS)
       | !returns[choice / RETURN_SLOTS][choice % RETURN_SLOTS].valid then
      return false;
    end;
  end;
  if !draining then
    return true;
  end;

  -- while draining, the channels return reads in list order
  first := 2 * RETURN_SLOTS;
  for channel : copy_t do
    for index : return_index_t do
      if first = 2 * RETURN_SLOTS & returns[channel][index].valid & !offline[channel] then
        first := channel * RETURN_SLOTS + index;
      end;
    end;
  end;
  return choice = first;
end;

function slot_decision(background_choice : background_choice_t) : slot_user_t;
begin
  if exists tag : tag_t do
       demand[tag].state = DEMAND_REISSUE_PENDING & (demand[tag].no_retry | room(demand[tag].channel))
     end then
    return SLOT_REISSUE;
  end;
  if steered_ready() then
    return SLOT_STEERED;
  end;
  if exists entry : entry_t do repair_ready(entry) end then
    return SLOT_REPAIR;
  end;
  if background_choice != BACKGROUND_NONE then
    return SLOT_BACKGROUND;
  end;
  return SLOT_NONE;
end;

function steered_leaves(slot_user : slot_user_t) : boolean;
begin
  return steered.valid & (steered.skip | slot_user = SLOT_STEERED);
end;

function steering_moves(slot_user : slot_user_t) : boolean;
begin
  return steering.valid & (!steered.valid | steered_leaves(slot_user))
       & (steering.kind != STAGE_READ | steering.decode_error | free_tag_exists());
end;

function intake_moves(slot_user : slot_user_t) : boolean;
begin
  return intake.valid & (!steering.valid | steering_moves(slot_user));
end;

-- A request that cannot be taken waits on the port, which the choice of no
-- request covers.
function request_taken(request : request_choice_t; slot_user : slot_user_t) : boolean;
begin
  if request = REQUEST_NONE then
    return true;
  end;
  return !intake.valid | intake_moves(slot_user);
end;

ruleset request : request_choice_t; background_choice : background_choice_t;
        present : return_choice_t do
  rule "clock edge"
    request_allowed(request)
    & return_allowed(present)
    & (background_choice = BACKGROUND_NONE | background_allowed(background_choice))
    & (request = REQUEST_NONE | request_taken(request, slot_decision(background_choice)))
  ==>
  var slot_user         : slot_user_t;
      reissue_tag       : tag_t;
      repair_entry      : entry_t;
      leaves            : boolean;
      steering_advance  : boolean;
      intake_advance    : boolean;
      captured_map      : array[copy_t] of boolean;
      captured_range    : boolean;
      tag_for_steering  : tag_t;
      complete_slot     : slot_t;
      compare_pending   : boolean;
      compare_stale     : boolean;
      presented         : array[copy_t] of return_t;
      placed            : boolean;
      map_port_busy     : boolean;
      next_stage        : stage_t;
      config_advances   : boolean;
      offline_early     : boolean;
      offline_before    : array[copy_t] of boolean;
  begin
    -- decisions from registered state
    captured_map := failed_map;
    captured_range := range_enabled;
    tag_for_steering := first_free_tag();
    slot_user := slot_decision(background_choice);
    leaves := steered_leaves(slot_user);
    steering_advance := steering_moves(slot_user);
    intake_advance := intake_moves(slot_user);
    config_advances := intake_advance & intake.kind = STAGE_CONFIG;
    offline_early := sets_offline(intake) & !intake.offline_done & SEEDED_BUG != BUG_OFFLINE_AT_ORDER;
    offline_before := offline;

    placed := false;
    for tag : tag_t do
      if !placed & demand[tag].state = DEMAND_REISSUE_PENDING
         & (demand[tag].no_retry | room(demand[tag].channel)) then
        placed := true;
        reissue_tag := tag;
      end;
    end;
    placed := false;
    for entry : entry_t do
      if !placed & repair_ready(entry) then
        placed := true;
        repair_entry := entry;
      end;
    end;
    compare_pending := false;
    for slot : slot_t do
      if !compare_pending & slot_complete(slot) then
        compare_pending := true;
        complete_slot := slot;
      end;
    end;

    -- write match and configuration flush against registered tables
    compare_stale := false;
    if compare.valid then
      compare_stale := compare.stale;
    end;
    if slot_user = SLOT_STEERED & steered.kind = STAGE_WRITE & !steered.skip then
      if SEEDED_BUG != BUG_MATCH_AT_ACCEPT then
        match_background();
      end;
      mark_overtaken();
    end;
    if config_advances then
      match_background();
    end;
    if SEEDED_BUG = BUG_MATCH_AT_ACCEPT & (request = REQUEST_WRITE | request = REQUEST_WRITE_WINDOW_ONE)
       & slot_user != SLOT_REPAIR then
      match_background();
    end;
    if SEEDED_BUG != BUG_MATCH_MISSES_MOVE & compare.valid then
      compare_stale := compare.stale;
    end;

    -- returns presented and commands taken by the channels
    for channel : copy_t do
      undefine presented[channel];
      presented[channel].valid := false;
    end;
    if present < 2 * RETURN_SLOTS then
      alias item : returns[present / RETURN_SLOTS][present % RETURN_SLOTS] do
        presented[present / RETURN_SLOTS] := item;
        undefine item;
        item.valid := false;
      end;
    end;
    for channel : copy_t do
      if channel_takes(channel) then
        channel_runs(channel);
      end;
      refill_output(channel);
    end;

    -- compare register and compare stage
    retire_compare(compare_stale);
    if compare_pending then
      load_compare(complete_slot);
    end;

    -- global order
    switch slot_user
      case SLOT_REISSUE:
        if demand[reissue_tag].no_retry then
          free_row(reissue_tag);
        else
          assert !failed_map[demand[reissue_tag].channel] "read queued to a copy marked failed";
          demand[reissue_tag].state := DEMAND_REISSUED;
          if offline[demand[reissue_tag].channel] & SEEDED_BUG != BUG_LOST_READ_DROPPED then
            -- lost at once, as if returned uncorrectable
            free_row(reissue_tag);
          else
            push_demand_read(demand[reissue_tag].channel, reissue_tag);
          end;
        end;
      case SLOT_STEERED:
        enter_steered();
      case SLOT_REPAIR:
        enter_repair(repair_entry);
        if SEEDED_BUG = BUG_MATCH_AT_ACCEPT & (request = REQUEST_WRITE | request = REQUEST_WRITE_WINDOW_ONE) then
          match_background();
        end;
      case SLOT_BACKGROUND:
        enter_background(background_choice);
    end;

    -- returns taken this cycle
    for channel : copy_t do
      if presented[channel].valid & (!offline[channel] | SEEDED_BUG = BUG_OFFLINE_RETURNS) then
        take_return(channel, presented[channel]);
      end;
    end;

    -- configuration effects, after this edge's commands and returns
    if offline_early then
      take_offline_early(intake.copy);
      intake.offline_done := true;
    end;
    if config_advances then
      apply_config(intake.config, intake.copy, intake.offline_done);
    end;

    -- stage registers
    if leaves then
      clear_stage(steered);
    end;
    if steering_advance then
      next_stage := steering;
      steer(next_stage, tag_for_steering, offline_before);
      steered := next_stage;
      clear_stage(steering);
    end;
    map_port_busy := false;
    if SEEDED_BUG != BUG_SAME_EDGE_RETRY & SEEDED_BUG != BUG_RETRY_BIT_AT_ISSUE then
      -- the row written at this edge takes a failed or offline bit set at the same edge
      if config_advances & (intake.config = REQUEST_SET_FAILED_0 | intake.config = REQUEST_SET_FAILED_1) then
        block_retry_to(intake.copy);
      end;
      if offline_early then
        block_retry_to(intake.copy);
      end;
    end;
    if intake_advance & !config_advances then
      next_stage := intake;
      next_stage.mirrored := captured_range & next_stage.window = 0;
      next_stage.decode_error := captured_range & next_stage.window = 1;
      next_stage.map := captured_map;
      steering := next_stage;
      map_port_busy := true;
    end;
    if intake_advance then
      clear_stage(intake);
    end;
    if request != REQUEST_NONE then
      undefine intake;
      intake.valid := true;
      switch request
        case REQUEST_READ:
          intake.kind := STAGE_READ;
          intake.window := 0;
          intake.expected := accepted_data;
          intake.order_failed := order_failed;
        case REQUEST_WRITE:
          writes_accepted := writes_accepted + 1;
          intake.kind := STAGE_WRITE;
          intake.window := 0;
          intake.data := writes_accepted;
          accepted_data := writes_accepted;
        case REQUEST_WRITE_WINDOW_ONE:
          writes_accepted := writes_accepted + 1;
          intake.kind := STAGE_WRITE;
          intake.window := 1;
          intake.data := writes_accepted;
        else
          configs_accepted := configs_accepted + 1;
          intake.kind := STAGE_CONFIG;
          intake.config := request;
          intake.offline_done := false;
          intake.copy := 0;
          if request = REQUEST_SET_FAILED_1 | request = REQUEST_SET_OFFLINE_1 then
            intake.copy := 1;
          end;
          if sets_offline(intake) then
            offline_requested[intake.copy] := true;
          end;
          if request = REQUEST_SET_FAILED_0 | request = REQUEST_SET_FAILED_1 then
            order_failed[intake.copy] := true;
          end;
      end;
    end;

    -- resilver clears the failed bit in a cycle the map port is idle
    if single_failed() & !offline[0] & !offline[1] & resilver_issued & resilver_outstanding = 0
       & !map_port_busy & !config_advances then
      order_failed[failed_copy()] := false;
      failed_map[failed_copy()] := false;
      resilver_issued := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Faults and copy replacement
-- ----------------------------------------------------------------------------

ruleset copy : copy_t; fault : cell_error_t do
  rule "stored copy degrades"
    !draining & faults_injected < FAULT_BUDGET & fault != CELL_CLEAN & memory[copy].fault = CELL_CLEAN
    & (fault = CELL_DOUBLE | SCENARIO = SCENARIO_DEMAND | SCENARIO = SCENARIO_MAP)
  ==>
  begin
    faults_injected := faults_injected + 1;
    memory[copy].fault := fault;
  end;
end;

-- A scheduler told to go offline may stop taking commands once the offline
-- write has been accepted.
ruleset channel : copy_t do
  rule "channel stops taking commands"
    !draining & offline_requested[channel] & !stopped[channel]
  ==>
  begin
    stopped[channel] := true;
  end;
end;

-- software replaces a copy after setting its failed bit and before resilver starts
ruleset copy : copy_t do
  rule "copy replaced with zeros"
    !draining & swaps_done < SWAP_BUDGET & range_enabled & failed_map[copy]
    & !resilver_issued & resilver_outstanding = 0
    & !(exists tag : tag_t do demand[tag].state != DEMAND_FREE & demand[tag].channel = copy end)
    & !(exists slot : slot_t do background[slot].busy & background[slot].issued[copy] end)
    & !(steered.valid & steered.kind = STAGE_READ & !steered.skip & steered.channel = copy)
  ==>
  begin
    swaps_done := swaps_done + 1;
    memory[copy].data := ZEROS;
    memory[copy].fault := CELL_CLEAN;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  range_enabled := true;
  for copy : copy_t do
    offline[copy] := false;
    failed_map[copy] := false;
    stopped[copy] := false;
    offline_requested[copy] := false;
    order_failed[copy] := false;
    memory[copy].data := 0;
    memory[copy].fault := CELL_CLEAN;
    clear_output(copy);
    undefine queue[copy];
    queue_count[copy] := 0;
    for index : return_index_t do
      undefine returns[copy][index];
      returns[copy][index].valid := false;
    end;
    ordered_data[copy] := 0;
  end;
  clear_stage(intake);
  clear_stage(steering);
  clear_stage(steered);
  for tag : tag_t do
    free_row(tag);
  end;
  for slot : slot_t do
    free_slot(slot);
  end;
  clear_compare();
  for entry : entry_t do
    free_entry(entry);
  end;
  resilver_issued := false;
  resilver_outstanding := 0;
  writes_accepted := 0;
  configs_accepted := 0;
  faults_injected := 0;
  swaps_done := 0;
  draining := false;
  accepted_data := 0;
  software_misuse := false;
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
  return !intake.valid & !steering.valid & !steered.valid
       & !output[0].valid & !output[1].valid
       & queue_count[0] = 0 & queue_count[1] = 0
       & (forall tag : tag_t do demand[tag].state = DEMAND_FREE end)
       & (forall slot : slot_t do !background[slot].busy end)
       & !compare.valid
       & (forall entry : entry_t do !repair[entry].busy end);
end;

rule "environment stops"
  !draining
==>
begin
  draining := true;
end;

-- While draining only the clock runs, with one choice of inputs, so a state
-- that cannot drain repeats itself and the checker reports it as a deadlock.
rule "block is drained"
  draining & drained()
==>
begin
  draining := false;
end;
