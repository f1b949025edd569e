// ============================================================================
// mfs_retry.sv : retry table, lines in flight, reissue
// ============================================================================

module mfs_retry
  import mfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_logic,
  input  logic                     test_mode,

  // configuration
  input  logic [1:0]               offline,
  input  logic                     fail_set_valid,
  input  logic                     fail_set_copy,
  input  logic [GRANULE_BITS-1:0]  fail_set_granule,

  // retry row write from steer
  input  logic                     alloc_valid,
  input  logic [5:0]               alloc_tag,
  input  logic [LINE_BITS-1:0]     alloc_line,
  input  logic [ID_BITS-1:0]       alloc_id,
  input  logic                     alloc_copy,
  input  logic                     alloc_other_failed,
  input  logic                     alloc_mirrored,
  output logic [DEMAND_TAGS-1:0]   tag_release,

  // demand read issue and reissue
  input  logic                     rd_issue_valid,
  input  logic [5:0]               rd_issue_tag,
  output logic                     ri_valid,
  output logic                     ri_channel,
  output logic [LINE_BITS-1:0]     ri_line,
  output logic [5:0]               ri_tag,
  input  logic                     ri_ready,

  // demand write hold
  input  logic [LINE_BITS-1:0]     match_line,
  input  logic [LINE_BITS-1:0]     match_next_line,
  input  logic                     match_head_load,
  output logic                     line_hold,

  // demand beats, index 0 primary and 1 mirror
  input  logic [1:0]               rb_valid,
  input  logic [1:0]               rb_ready,
  input  logic [1:0]               rb_last,
  input  logic [1:0][5:0]          rb_tag,
  input  logic [1:0][1:0]          rb_check,

  // line decisions to rsp
  output logic [1:0]               decision_valid,
  output logic [1:0]               decision_respond,
  output logic [1:0][1:0]          decision_status,
  output logic [1:0][ID_BITS-1:0]  decision_id,

  // poisoned responses without a line
  output logic                     poison_valid,
  input  logic                     poison_ready,
  output logic [ID_BITS-1:0]       poison_id,

  // patrol requests from demand read errors
  output logic                     patrol_request_valid,
  output logic [LINE_BITS-1:0]     patrol_request_line,

  // events
  output logic                     count_corrected,
  output logic                     count_uncorrectable,
  output logic                     count_retry
);

  localparam int TAGS       = DEMAND_TAGS;
  localparam int LINE_DEPTH = 4;

  typedef struct packed {
    logic [22:0]          spare;
    logic [LINE_BITS-1:0] line;
    logic [ID_BITS-1:0]   id;
    logic                 copy;
    logic                 other_failed;
    logic                 mirrored;
  } row_t;

  // Lowest set bit as a balanced tree, with the any flag on top
  function automatic logic [6:0] lowest_set(input logic [TAGS-1:0] vector);
    logic [TAGS-1:0]      any_level;
    logic [TAGS-1:0][5:0] index_level;
    any_level   = vector;
    index_level = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (TAGS >> (level + 1)); node++) begin
        index_level[node] = any_level[2*node] ? index_level[2*node] : (index_level[2*node+1] | 6'(1 << level));
        any_level[node]   = any_level[2*node] | any_level[2*node+1];
      end
    end
    return {any_level[0], index_level[0]};
  endfunction

  // ==========================================================================
  // Tag events
  // ==========================================================================

  logic [TAGS-1:0] alloc_hit;
  logic [TAGS-1:0] issue_hit;
  logic [TAGS-1:0] accept_hit;
  logic [TAGS-1:0] decide_hit;
  logic [TAGS-1:0] cancel_hit;
  logic [5:0]      decide_tag;
  logic            ri_accept;
  logic            ri_cancel;

  assign ri_accept = ri_valid & ri_ready;

  always_comb begin
    alloc_hit               = '0;
    issue_hit               = '0;
    accept_hit              = '0;
    decide_hit              = '0;
    cancel_hit              = '0;
    alloc_hit[alloc_tag]    = alloc_valid;
    issue_hit[rd_issue_tag] = rd_issue_valid;
    accept_hit[ri_tag]      = ri_accept;
    decide_hit[decide_tag]  = 1'b1;
    cancel_hit[ri_tag]      = ri_cancel;
  end

  // ==========================================================================
  // Retry table
  // ==========================================================================

  row_t       row_in;
  logic       read_valid;
  logic [5:0] read_tag;

  assign row_in.spare        = '0;
  assign row_in.line         = alloc_line;
  assign row_in.id           = alloc_id;
  assign row_in.copy         = alloc_copy;
  assign row_in.other_failed = alloc_other_failed;
  assign row_in.mirrored     = alloc_mirrored;

  // The spare row bits are written as zero and never used
  /* verilator lint_off UNUSEDSIGNAL */
  row_t row;
  /* verilator lint_on UNUSEDSIGNAL */

  mfs_tp_ram u_rtry (
    .clk       (clk),
    .wen_in    (alloc_valid),
    .waddr_in  (alloc_tag),
    .wdata_in  (row_in),
    .wmask_in  ('1),
    .ren_in    (read_valid),
    .raddr_in  (read_tag),
    .rdata_out (row)
  );

  // ==========================================================================
  // Line addresses in flight
  // ==========================================================================

  // Each equality bit is registered against the line that the head of the
  // order holds after this edge, and against the next line of its tag, so a
  // write may enter in its first cycle at the head. A row written in this
  // cycle compares through the two alloc comparators.
  logic [TAGS-1:0] line_equal;
  logic [TAGS-1:0] line_equal_q;
  logic [TAGS-1:0] in_first;
  logic [TAGS-1:0] pending;
  logic            alloc_equal;
  logic            alloc_equal_next;

  logic [TAGS-1:0] granule_hit;
  logic            alloc_granule_hit;

  assign alloc_equal       = match_head_load ? alloc_equal_next : (alloc_line == match_line);
  assign alloc_equal_next  = alloc_line == match_next_line;
  assign alloc_granule_hit = alloc_line[LINE_BITS-1 -: GRANULE_BITS] == fail_set_granule;

  for (genvar tag = 0; tag < TAGS; tag++) begin : g_cam
    logic                 line_clk;
    logic [LINE_BITS-1:0] line;

    mfs_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc_hit[tag] | rst_logic),
      .test_mode (test_mode),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= alloc_line;
    end

    assign line_equal[tag]  = alloc_hit[tag] ? alloc_equal : (match_head_load ? (line == match_next_line) : line_equal_q[tag]);
    assign granule_hit[tag] = alloc_hit[tag] ? alloc_granule_hit : (line[LINE_BITS-1 -: GRANULE_BITS] == fail_set_granule);
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      line_equal_q <= '0;
    end else begin
      line_equal_q <= line_equal;
    end
  end

  // A read issued in the cycle before counts from its issue report, because
  // a write behind it may reach the head in the next cycle.
  assign line_hold = |(line_equal_q & (in_first | pending | issue_hit));

  // ==========================================================================
  // Tag state
  // ==========================================================================

  logic [TAGS-1:0] in_second;
  logic [TAGS-1:0] queued;
  logic [TAGS-1:0] lost;
  logic [TAGS-1:0] blocked;
  logic [TAGS-1:0] copy;
  logic [TAGS-1:0] copy_next;
  logic [TAGS-1:0] offline_of_copy;
  logic [TAGS-1:0] offline_of_other;
  logic [TAGS-1:0] offline_last_of_copy;
  logic [TAGS-1:0] lost_set;
  logic [TAGS-1:0] block_set;
  logic [1:0]      offline_last;
  logic [1:0]      offline_rise;
  logic [1:0]      offline_rise_last;
  logic [1:0]      fail_now;
  logic [1:0]      fail_last;
  logic [GRANULE_BITS-1:0] fail_granule_last;
  logic            alloc_block;
  logic            alloc_other;
  logic            attempt_end;
  logic            reissue;
  logic            reissue_wait;
  logic            fetch_done;
  logic            fetch_poisoned;
  logic            ri_free;

  // A channel taken offline forbids any later reissue to its copy, and a
  // failed bit set forbids it for reads of that granule, also for a read
  // steered before it.
  assign offline_rise = offline & ~offline_last;
  assign fail_now[0]  = fail_set_valid & ~fail_set_copy;
  assign fail_now[1]  = fail_set_valid & fail_set_copy;

  // A set that acts while the read is in cycle 2 comes after its map row was
  // read and before its retry row is written, so it is kept one cycle for
  // the row written at the next edge.
  assign alloc_other = ~alloc_copy;
  assign alloc_block = offline_rise_last[alloc_other] | (fail_last[alloc_other] & (alloc_line[LINE_BITS-1 -: GRANULE_BITS] == fail_granule_last));

  assign copy_next            = (alloc_hit & {TAGS{alloc_copy}}) | (copy & ~alloc_hit);
  assign block_set            = (copy_next & ({TAGS{offline_rise[0]}} | ({TAGS{fail_now[0]}} & granule_hit))) |
                                (~copy_next & ({TAGS{offline_rise[1]}} | ({TAGS{fail_now[1]}} & granule_hit))) |
                                (alloc_hit & {TAGS{alloc_block}});
  assign offline_of_copy      = (copy & {TAGS{offline[1]}}) | (~copy & {TAGS{offline[0]}});
  assign offline_of_other     = (copy & {TAGS{offline[0]}}) | (~copy & {TAGS{offline[1]}});
  assign offline_last_of_copy = (copy & {TAGS{offline_last[1]}}) | (~copy & {TAGS{offline_last[0]}});

  // Order reports an issue one cycle after the grant, so a read is lost if
  // its channel was offline in the grant cycle or is offline now, even if
  // the bit falls again before the attempt's state is set.
  assign lost_set = (in_first & offline_of_copy) | (in_second & offline_of_other) | (issue_hit & (offline_of_copy | offline_last_of_copy)) | (accept_hit & offline_of_other);

  assign reissue_wait = reissue & ~ri_free;

  // Once a reissue is in its queue, only a set at that same edge marks the
  // tag, and the reissue is then answered poisoned.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      in_first     <= '0;
      in_second    <= '0;
      pending      <= '0;
      queued       <= '0;
      lost         <= '0;
      blocked      <= '0;
      copy         <= '0;
      offline_last      <= '0;
      offline_rise_last <= '0;
      fail_last         <= '0;
    end else begin
      in_first     <= (in_first | issue_hit) & ~(decide_hit & {TAGS{attempt_end}});
      in_second    <= (in_second | accept_hit) & ~(decide_hit & {TAGS{attempt_end}});
      pending      <= (pending | (decide_hit & {TAGS{reissue}})) & ~accept_hit & ~(decide_hit & {TAGS{fetch_poisoned}});
      queued       <= (queued | (decide_hit & {TAGS{reissue_wait}}) | cancel_hit) & ~(decide_hit & {TAGS{fetch_done}});
      lost         <= (lost | lost_set) & ~(decide_hit & {TAGS{attempt_end}});
      blocked      <= (block_set & ~in_second) | (blocked & ~alloc_hit);
      copy         <= copy_next;
      offline_last      <= offline;
      offline_rise_last <= offline_rise;
      fail_last         <= fail_now;
    end
  end

  always_ff @(posedge clk) begin
    if (fail_set_valid) begin
      fail_granule_last <= fail_set_granule;
    end
  end

  // ==========================================================================
  // Demand lines per channel
  // ==========================================================================

  logic [1:0]      head_done;
  logic [1:0]      head_corrected;
  logic [1:0]      head_uncorrectable;
  logic [1:0][5:0] pick_tag;
  logic [1:0]      line_eligible;
  logic [1:0]      line_select;
  logic [1:0]      line_pop;
  logic            decide_line;
  logic            decide_channel;

  for (genvar channel = 0; channel < 2; channel++) begin : g_line
    logic [LINE_DEPTH-1:0][5:0] entry_tag;
    logic [LINE_DEPTH-1:0]      entry_corrected;
    logic [LINE_DEPTH-1:0]      entry_uncorrectable;
    logic [LINE_DEPTH-1:0]      entry_done;
    logic [LINE_DEPTH-1:0]      entry_tried;
    logic [1:0]                 write_pointer;
    logic [1:0]                 read_pointer;
    logic [1:0]                 youngest;
    logic [1:0]                 candidate;
    logic [2:0]                 count;
    logic                       in_decide;
    logic                       candidate_valid;
    logic                       beat_first;
    logic                       beat_last;
    logic                       beat_corrected;
    logic                       beat_uncorrectable;

    assign beat_first         = rb_valid[channel] & rb_ready[channel] & ~rb_last[channel];
    assign beat_last          = rb_valid[channel] & rb_ready[channel] & rb_last[channel];
    assign beat_corrected     = rb_check[channel] == CHECK_CORRECTED;
    assign beat_uncorrectable = rb_check[channel] == CHECK_UNCORR;
    assign youngest           = write_pointer - 2'd1;

    // Beat 0 opens an entry and beat 1 completes the youngest one
    for (genvar entry = 0; entry < LINE_DEPTH; entry++) begin : g_entry
      logic       open;
      logic [5:0] tag;
      logic       corrected;
      logic       uncorrectable;
      logic       done;
      logic       tried;

      assign open = beat_first & (write_pointer == 2'(entry));

      // Tag and done choose the table's read address and enable, so they
      // are reset, while the status bits are data.
      always_ff @(posedge clk) begin
        if (rst_logic) begin
          tag  <= '0;
          done <= 1'b0;
        end else if (open) begin
          tag  <= rb_tag[channel];
          done <= 1'b0;
        end else if (beat_last & (youngest == 2'(entry))) begin
          done <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (open) begin
          corrected     <= beat_corrected;
          uncorrectable <= beat_uncorrectable;
        end else if (beat_last & (youngest == 2'(entry))) begin
          corrected     <= corrected | beat_corrected;
          uncorrectable <= uncorrectable | beat_uncorrectable;
        end
      end

      always_ff @(posedge clk) begin
        if (rst_logic) begin
          tried <= 1'b0;
        end else begin
          tried <= ~open & (tried | (line_select[channel] & (candidate == 2'(entry))));
        end
      end

      assign entry_tag[entry]           = tag;
      assign entry_corrected[entry]     = corrected;
      assign entry_uncorrectable[entry] = uncorrectable;
      assign entry_done[entry]          = done;
      assign entry_tried[entry]         = tried;
    end

    always_ff @(posedge clk) begin
      if (rst_logic) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        write_pointer <= write_pointer + 2'(beat_first);
        read_pointer  <= read_pointer + 2'(line_pop[channel]);
        count         <= count + 3'(beat_first) - 3'(line_pop[channel]);
      end
    end

    // While the head is being decided, the entry behind it may be read if
    // the head leaves in this cycle, so a channel can be served every cycle.
    // An entry is read once as soon as beat 0 is in, so a line whose beat 1
    // follows at once is decided in the next cycle. After a miss it waits
    // for beat 1, so a stalled line does not hold the table's read port.
    assign in_decide       = decide_line & (decide_channel == 1'(channel));
    assign candidate       = line_pop[channel] ? (read_pointer + 2'd1) : read_pointer;
    assign candidate_valid = in_decide ? (line_pop[channel] & (count >= 3'd2)) : (count != 3'd0);

    assign head_done[channel]          = entry_done[read_pointer];
    assign head_corrected[channel]     = entry_corrected[read_pointer];
    assign head_uncorrectable[channel] = entry_uncorrectable[read_pointer];
    assign pick_tag[channel]           = entry_tag[candidate];
    assign line_eligible[channel]      = candidate_valid & (entry_done[candidate] | ~entry_tried[candidate]);
  end

  // ==========================================================================
  // Table read arbitration
  // ==========================================================================

  logic       line_pick;
  logic       line_channel;
  logic       last_channel;
  logic       side_ok;
  logic       fetch_go;
  logic       sweep_go;
  logic       decide_sweep;
  logic       decide_fetch;
  logic       queued_any;
  logic       lost_any;
  logic [5:0] queued_tag;
  logic [5:0] lost_tag;

  assign {queued_any, queued_tag} = lowest_set(queued);
  assign {lost_any, lost_tag}     = lowest_set(lost);

  // Lines first, alternating when both channels wait. A sweep or fetch may
  // end in a poisoned response, so one at a time, with the poison port free.
  assign line_pick      = |line_eligible;
  assign line_channel   = (&line_eligible) ? ~last_channel : line_eligible[1];
  assign line_select[0] = line_pick & ~line_channel;
  assign line_select[1] = line_pick & line_channel;
  assign side_ok        = ~line_pick & ~poison_valid & ~decide_sweep & ~decide_fetch;
  assign fetch_go       = side_ok & queued_any & ~ri_valid;
  assign sweep_go       = side_ok & lost_any & ~fetch_go;
  assign read_valid     = line_pick | fetch_go | sweep_go;

  always_comb begin
    if (line_pick) begin
      read_tag = pick_tag[line_channel];
    end else if (fetch_go) begin
      read_tag = queued_tag;
    end else begin
      read_tag = lost_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      decide_line    <= 1'b0;
      decide_sweep   <= 1'b0;
      decide_fetch   <= 1'b0;
      decide_channel <= 1'b0;
      last_channel   <= 1'b0;
    end else begin
      decide_line    <= line_pick;
      decide_sweep   <= sweep_go;
      decide_fetch   <= fetch_go;
      decide_channel <= line_channel;
      if (line_pick) begin
        last_channel <= line_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    decide_tag <= read_tag;
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic       tag_first;
  logic       tag_second;
  logic       tag_queued;
  logic       tag_lost;
  logic       tag_blocked;
  logic       other_blocked;
  logic       tag_copy;
  logic       line_done;
  logic       line_corrected;
  logic       line_uncorrectable;
  logic       line_poisoned;
  logic       line_ready;
  logic       line_live;
  logic       sweep_live;
  logic       fetch_live;
  logic       fetch_allowed;
  logic       attempt_failed;
  logic       other_online;
  logic       retry_allowed;
  logic       ri_load;
  logic       tag_free;
  logic       poison_load;
  logic       respond;
  logic [1:0] status;

  assign tag_first          = in_first[decide_tag];
  assign tag_second         = in_second[decide_tag];
  assign tag_queued         = queued[decide_tag];
  assign tag_lost           = lost[decide_tag];
  assign tag_blocked        = blocked[decide_tag];
  assign tag_copy           = copy[decide_tag];
  assign line_done          = head_done[decide_channel];
  assign line_corrected     = head_corrected[decide_channel];
  assign line_uncorrectable = head_uncorrectable[decide_channel];

  // A line counts only for the tag's current attempt on that channel
  assign line_ready  = decide_line & line_done;
  assign line_live   = line_ready & (tag_first | tag_second) & ((tag_copy ^ tag_second) == decide_channel);
  assign sweep_live  = decide_sweep & tag_lost;
  assign fetch_live  = decide_fetch & tag_queued;
  assign line_pop[0] = line_ready & ~decide_channel;
  assign line_pop[1] = line_ready & decide_channel;

  assign attempt_end    = line_live | sweep_live;
  assign attempt_failed = (line_live & line_uncorrectable) | sweep_live;
  assign other_online   = ~offline[~tag_copy];
  assign other_blocked  = tag_blocked | offline_rise[~tag_copy] | (fail_now[~tag_copy] & (row.line[LINE_BITS-1 -: GRANULE_BITS] == fail_set_granule));
  assign retry_allowed  = tag_first & ~other_blocked & row.mirrored & ~row.other_failed & other_online;
  assign reissue        = attempt_failed & retry_allowed;
  assign fetch_allowed  = fetch_live & ~other_blocked & other_online;
  assign fetch_poisoned = fetch_live & ~fetch_allowed;
  assign ri_free        = ~ri_valid | ri_ready;
  assign ri_load        = (reissue | fetch_allowed) & ri_free;
  assign fetch_done     = fetch_live & ~(fetch_allowed & ~ri_free);
  assign tag_free       = (attempt_end & ~reissue) | fetch_poisoned;
  assign poison_load    = (sweep_live & ~reissue) | fetch_poisoned;
  assign respond        = line_live & ~reissue;

  assign line_poisoned = line_uncorrectable | (tag_second & tag_blocked);

  always_comb begin
    if (line_poisoned) begin
      status = STATUS_POISONED;
    end else if (line_corrected) begin
      status = STATUS_CORRECTED;
    end else begin
      status = STATUS_OK;
    end
  end

  // ==========================================================================
  // Reissue request
  // ==========================================================================

  logic ri_clk;

  // The payload follows every decision while the register is free, so the
  // gate enable does not wait for the table data.
  mfs_clock_gate u_ri_gate (
    .clk       (clk),
    .enable    (((decide_line | decide_sweep | decide_fetch) & ri_free) | rst_logic),
    .test_mode (test_mode),
    .gated_clk (ri_clk)
  );

  always_ff @(posedge ri_clk) begin
    ri_tag     <= decide_tag;
    ri_line    <= row.line;
    ri_channel <= ~row.copy;
  end

  // A set of the target copy's failed bit while the reissue waits for its
  // slot takes it back, and the fetch then answers the read poisoned.
  assign ri_cancel = ri_valid & ~ri_ready & (offline_rise[ri_channel] | (fail_now[ri_channel] & (ri_line[LINE_BITS-1 -: GRANULE_BITS] == fail_set_granule)));

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      ri_valid <= 1'b0;
    end else begin
      ri_valid <= ri_load | (ri_valid & ~ri_ready & ~ri_cancel);
    end
  end

  // ==========================================================================
  // Responses and tag release
  // ==========================================================================

  logic               release_valid;
  logic [5:0]         release_tag;
  logic               respond_q;
  logic [1:0]         status_q;
  logic [ID_BITS-1:0] id_q;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      decision_valid <= '0;
      poison_valid   <= 1'b0;
      release_valid  <= 1'b0;
    end else begin
      decision_valid <= line_pop;
      poison_valid   <= poison_load | (poison_valid & ~poison_ready);
      release_valid  <= tag_free;
    end
  end

  always_ff @(posedge clk) begin
    release_tag <= decide_tag;
    if (line_ready) begin
      respond_q <= respond;
      status_q  <= status;
      id_q      <= row.id;
    end
    if (poison_load) begin
      poison_id <= row.id;
    end
  end

  assign decision_respond = {respond_q, respond_q};
  assign decision_status  = {status_q, status_q};
  assign decision_id      = {id_q, id_q};

  always_comb begin
    tag_release              = '0;
    tag_release[release_tag] = release_valid;
  end

  // ==========================================================================
  // Patrol requests and events
  // ==========================================================================

  logic request_clk;

  mfs_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (line_ready | rst_logic),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    patrol_request_line <= row.line;
  end

  // Only a mirrored line can be patrolled
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      patrol_request_valid <= 1'b0;
      count_corrected      <= 1'b0;
      count_uncorrectable  <= 1'b0;
      count_retry          <= 1'b0;
    end else begin
      patrol_request_valid <= line_live & row.mirrored & (line_corrected | line_uncorrectable);
      count_corrected      <= line_live & line_corrected & ~line_uncorrectable;
      count_uncorrectable  <= line_live & line_uncorrectable;
      count_retry          <= ri_accept;
    end
  end

endmodule
