// ============================================================================
// mfs_channel.sv : channel scheduler model with memory and errors
// ============================================================================

module mfs_channel
  import mfs_ecc::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [29:0]  cmd_addr,
  input  logic [6:0]   cmd_tag,

  input  logic         wdat_valid,
  output logic         wdat_ready,
  input  logic         wdat_last,
  input  logic [287:0] wdat_data,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic         ret_last,
  output logic [287:0] ret_data,
  output logic [6:0]   ret_tag
);

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    logic [6:0]   tag;
    logic [29:0]  line;
    logic [575:0] beats;
    longint       due;
    bit           background;
  } return_t;

  return_t      waiting  [$];
  return_t      deferred [$];
  int           ahead    [$];
  logic [29:0]  write_lines [$];
  logic [575:0] lines_ahead [$];
  logic [287:0] first_beat;
  bit           have_first;
  bit           tag_busy [128];

  // Return in progress
  bit           sending;
  int           send_beat;
  int           gap_left;
  return_t      current;

  // Port values of the previous edge, for the transfer rules
  logic         last_cmd_valid;
  logic         last_cmd_ready;
  logic [37:0]  last_cmd_payload;
  logic         last_wdat_valid;
  logic         last_wdat_ready;
  logic [288:0] last_wdat_payload;

  initial begin
    cmd_ready       = 1'b0;
    wdat_ready      = 1'b0;
    ret_valid       = 1'b0;
    ret_last        = 1'b0;
    ret_data        = '0;
    ret_tag         = '0;
    sending         = 1'b0;
    send_beat       = 0;
    gap_left        = 0;
    have_first      = 1'b0;
    last_cmd_valid  = 1'b0;
    last_cmd_ready  = 1'b0;
    last_wdat_valid = 1'b0;
    last_wdat_ready = 1'b0;
    for (int tag = 0; tag < 128; tag++) begin
      tag_busy[tag] = 1'b0;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return int'($urandom_range(high, low));
  endfunction

  // A transient error on the way back, at the rates per thousand returns
  function automatic logic [575:0] transient();
    int word;
    word = pick(0, 7);
    if (pick(0, 999) < mfs_model::single_rate[CHANNEL]) begin
      return line_pattern(ERROR_SINGLE, word);
    end
    if (pick(0, 999) < mfs_model::double_rate[CHANNEL]) begin
      return line_pattern(ERROR_DOUBLE, word);
    end
    if (pick(0, 999) < mfs_model::triple_rate[CHANNEL]) begin
      return line_pattern(ERROR_TRIPLE, word);
    end
    return '0;
  endfunction

  // The line is read when the command is taken, or, behind writes to the
  // same line still waiting for their data, when the last of them lands.
  function automatic void snapshot(return_t item);
    longint       key;
    logic [575:0] line;
    key  = mfs_model::key_of(CHANNEL, item.line);
    line = mfs_model::stored(key);
    if (mfs_model::persistent.exists(key)) begin
      line = line ^ mfs_model::persistent[key];
    end
    line = line ^ transient();
    mfs_model::channel_read(CHANNEL, item.line, item.tag, line);
    item.beats = line;
    if (item.background) begin
      item.due = mfs_model::cycle + pick(mfs_model::back_latency[CHANNEL][0],
                                         mfs_model::back_latency[CHANNEL][1]);
    end else begin
      item.due = mfs_model::cycle + pick(mfs_model::demand_latency[CHANNEL][0],
                                         mfs_model::demand_latency[CHANNEL][1]);
    end
    waiting.push_back(item);
  endfunction

  function automatic void take_command();
    return_t item;
    int      writes;
    if (mfs_model::settled_offline(CHANNEL)) begin
      mfs_model::fail($sformatf("channel %0d took a command while offline", CHANNEL));
    end
    if (cmd_write) begin
      if (cmd_tag != '0) begin
        mfs_model::fail($sformatf("channel %0d write command with tag %0d", CHANNEL, cmd_tag));
      end
      if (mfs_model::stall_after_on[CHANNEL] && cmd_addr == mfs_model::stall_after_line[CHANNEL]) begin
        mfs_model::stall_held[CHANNEL] = 1'b1;
      end
      if (lines_ahead.size() > 0) begin
        mfs_model::channel_write(CHANNEL, cmd_addr, lines_ahead.pop_front());
        return;
      end
      write_lines.push_back(cmd_addr);
      return;
    end
    if (tag_busy[cmd_tag]) begin
      mfs_model::fail($sformatf("channel %0d read tag %0d reused while outstanding",
                                CHANNEL, cmd_tag));
    end
    tag_busy[cmd_tag] = 1'b1;
    item.tag        = cmd_tag;
    item.line       = cmd_addr;
    item.beats      = '0;
    item.due        = 0;
    item.background = (cmd_tag >= 7'd64);
    writes = 0;
    foreach (write_lines[index]) begin
      writes += int'(write_lines[index] == cmd_addr);
    end
    if (writes > 0) begin
      deferred.push_back(item);
      ahead.push_back(writes);
    end else begin
      snapshot(item);
    end
  endfunction

  function automatic void landed(logic [29:0] line);
    int index;
    index = 0;
    while (index < deferred.size()) begin
      if (deferred[index].line == line) begin
        ahead[index]--;
        if (ahead[index] == 0) begin
          snapshot(deferred[index]);
          deferred.delete(index);
          ahead.delete(index);
          continue;
        end
      end
      index++;
    end
  endfunction

  // Beats ahead of their command are taken only while the command port is
  // held, up to the nine lines that the interface allows
  function automatic void take_beat();
    if (write_lines.size() == 0 && !mfs_model::stall_held[CHANNEL]) begin
      mfs_model::fail($sformatf("channel %0d write beat with no write command", CHANNEL));
      return;
    end
    if (wdat_last != have_first) begin
      mfs_model::fail($sformatf("channel %0d write beat with last %b out of place",
                                CHANNEL, wdat_last));
    end
    if (!have_first) begin
      first_beat = wdat_data;
      have_first = 1'b1;
    end else if (write_lines.size() == 0) begin
      lines_ahead.push_back({wdat_data, first_beat});
      have_first = 1'b0;
    end else begin
      mfs_model::channel_write(CHANNEL, write_lines[0], {wdat_data, first_beat});
      landed(write_lines.pop_front());
      have_first = 1'b0;
    end
  endfunction

  // While its channel is offline the scheduler drops the reads it holds and
  // every write, so nothing of them comes back when the channel returns.
  function automatic void drain();
    write_lines.delete();
    lines_ahead.delete();
    have_first = 1'b0;
    foreach (waiting[position]) begin
      tag_busy[waiting[position].tag] = 1'b0;
    end
    foreach (deferred[position]) begin
      tag_busy[deferred[position].tag] = 1'b0;
    end
    waiting.delete();
    deferred.delete();
    ahead.delete();
  endfunction

  // Pick a due return at random, so tags come back out of order
  function automatic bit choose_return();
    int choices [$];
    int index;
    foreach (waiting[position]) begin
      if (waiting[position].due <= mfs_model::cycle &&
          !(waiting[position].background && mfs_model::hold_back[CHANNEL]) &&
          !(!waiting[position].background && mfs_model::hold_demand[CHANNEL]) &&
          !(mfs_model::hold_line_on[CHANNEL] &&
            waiting[position].line == mfs_model::hold_line[CHANNEL])) begin
        choices.push_back(position);
      end
    end
    if (choices.size() == 0) begin
      return 1'b0;
    end
    index   = choices[pick(0, choices.size() - 1)];
    current = waiting[index];
    waiting.delete(index);
    return 1'b1;
  endfunction

  function automatic void check_transfer_rules();
    if (mfs_model::offline(CHANNEL)) begin
      return;
    end
    if (last_cmd_valid && !last_cmd_ready) begin
      if (!cmd_valid) begin
        mfs_model::fail($sformatf("channel %0d command valid dropped before it was taken", CHANNEL));
      end else if ({cmd_write, cmd_addr, cmd_tag} != last_cmd_payload) begin
        mfs_model::fail($sformatf("channel %0d command changed before it was taken (%h to %h)",
                                  CHANNEL, last_cmd_payload, {cmd_write, cmd_addr, cmd_tag}));
      end
    end
    if (last_wdat_valid && !last_wdat_ready) begin
      if (!wdat_valid) begin
        mfs_model::fail($sformatf("channel %0d write data valid dropped before it was taken", CHANNEL));
      end else if ({wdat_last, wdat_data} != last_wdat_payload) begin
        mfs_model::fail($sformatf("channel %0d write data changed before it was taken", CHANNEL));
      end
    end
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  // The scheduler is in the clk_mc reset domain, so a reset drops its
  // outstanding returns and the write beats it has not yet taken.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready  <= 1'b0;
      wdat_ready <= 1'b0;
      ret_valid  <= 1'b0;
      ret_last   <= 1'b0;
      waiting.delete();
      deferred.delete();
      ahead.delete();
      write_lines.delete();
      lines_ahead.delete();
      have_first = 1'b0;
      sending    = 1'b0;
      gap_left   = 0;
      for (int tag = 0; tag < 128; tag++) begin
        tag_busy[tag] = 1'b0;
      end
      last_cmd_valid  <= 1'b0;
      last_wdat_valid <= 1'b0;
    end else begin
      check_transfer_rules();
      if (mfs_model::valids_low(CHANNEL) && (cmd_valid || wdat_valid)) begin
        mfs_model::fail($sformatf("channel %0d presents a command (%b, write %b line %h tag %0d) or write data (%b) %0d edges after going offline",
                                  CHANNEL, cmd_valid, cmd_write, cmd_addr, cmd_tag, wdat_valid,
                                  mfs_model::cycle - mfs_model::offline_cycle[CHANNEL]));
      end
      if (mfs_model::settled_offline(CHANNEL) && !ret_ready) begin
        mfs_model::fail($sformatf("channel %0d return port not held ready while offline", CHANNEL));
      end
      if (mfs_model::offline(CHANNEL)) begin
        mfs_model::stall_held[CHANNEL] = 1'b0;
      end
      if (cmd_valid && cmd_ready && !mfs_model::dropping(CHANNEL)) begin
        take_command();
      end
      if (wdat_valid && wdat_ready && !mfs_model::dropping(CHANNEL)) begin
        take_beat();
      end

      if (mfs_model::offline(CHANNEL)) begin
        drain();
      end

      // Return beats
      if (ret_valid && ret_ready) begin
        if (send_beat == 1) begin
          tag_busy[current.tag] = 1'b0;
          sending = 1'b0;
        end else begin
          send_beat = 1;
          // Idle cycles between the two beats of a return
          if (mfs_model::beat_gap_fixed[CHANNEL] > 0) begin
            gap_left = mfs_model::beat_gap_fixed[CHANNEL];
            mfs_model::gaps_opened[CHANNEL]++;
          end else if (mfs_model::beat_gap_pct[CHANNEL] > 0 && chance(mfs_model::beat_gap_pct[CHANNEL])) begin
            gap_left = pick(1, 4);
          end
        end
      end
      if (!sending) begin
        if (choose_return()) begin
          sending   = 1'b1;
          send_beat = 0;
        end
      end
      if (sending && gap_left > 0) begin
        gap_left--;
        ret_valid <= 1'b0;
        ret_last  <= 1'b0;
      end else if (sending) begin
        ret_valid <= 1'b1;
        ret_last  <= (send_beat == 1);
        ret_tag   <= current.tag;
        ret_data  <= (send_beat == 1) ? current.beats[575:288] : current.beats[287:0];
      end else begin
        ret_valid <= 1'b0;
        ret_last  <= 1'b0;
        ret_data  <= '0;
        ret_tag   <= '0;
      end

      cmd_ready  <= chance(mfs_model::cmd_ready_pct[CHANNEL]) && !mfs_model::stall_held[CHANNEL];
      wdat_ready <= chance(mfs_model::wdat_ready_pct[CHANNEL]) &&
                    (write_lines.size() > 0 ||
                     (mfs_model::stall_held[CHANNEL] && lines_ahead.size() < 9));
      last_cmd_valid    <= cmd_valid;
      last_cmd_ready    <= cmd_ready;
      last_cmd_payload  <= {cmd_write, cmd_addr, cmd_tag};
      last_wdat_valid   <= wdat_valid;
      last_wdat_ready   <= wdat_ready;
      last_wdat_payload <= {wdat_last, wdat_data};
      mfs_model::busy_returns[CHANNEL] = waiting.size() + deferred.size() + int'(sending);
      mfs_model::busy_writes[CHANNEL]  = write_lines.size() + lines_ahead.size();
    end
  end

endmodule
