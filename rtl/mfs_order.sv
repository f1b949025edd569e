// ============================================================================
// mfs_order.sv : global command order and channel queues
// ============================================================================

module mfs_order
  import mfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_logic,
  input  logic                    test_mode,

  // configuration
  input  logic [1:0]              offline,
  input  range_t [RANGES-1:0]     ranges,
  input  logic                    bg_flush,

  // demand stream from steer
  input  logic                    st_valid,
  input  logic                    st_write,
  input  logic [LINE_BITS-1:0]    st_line,
  input  logic [5:0]              st_tag,
  input  logic [1:0]              st_target,
  input  logic                    st_mirrored,
  output logic                    st_ready,
  input  logic                    stream_busy,

  // demand write data from req
  input  logic                    wq_line_valid,
  input  logic [BEAT_BITS-1:0]    wq_data,
  output logic                    wq_pop,

  // encoder
  output logic                    enc_valid,
  output logic [BEAT_BITS-1:0]    enc_beat,
  output logic                    enc_poison,
  input  logic [CODE_BITS-1:0]    enc_code,

  // demand write match
  output logic [LINE_BITS-1:0]    match_line,
  output logic                    wr_match_valid,
  input  logic                    line_hold,

  // demand read issue, to retry
  output logic                    rd_issue_valid,
  output logic [5:0]              rd_issue_tag,

  // reissue from retry
  input  logic                    ri_valid,
  input  logic                    ri_channel,
  input  logic [LINE_BITS-1:0]    ri_line,
  input  logic [5:0]              ri_tag,
  output logic                    ri_ready,

  // repair write from repq
  input  logic                    rp_valid,
  input  logic [LINE_BITS-1:0]    rp_line,
  input  logic [1:0]              rp_target,
  input  logic                    rp_poison,
  output logic                    rp_ready,
  input  logic [BEAT_BITS-1:0]    rp_beat,

  // background read from patrol
  input  logic                    bg_valid,
  input  logic                    bg_pair,
  input  logic                    bg_channel,
  input  logic [LINE_BITS-1:0]    bg_line,
  input  logic [TAG_BITS-1:0]     bg_tag,
  output logic                    bg_ready,
  output logic                    bg_dropped,

  // failed bits of missed writes
  output logic                    mk_valid,
  output logic                    mk_copy,
  output logic [GRANULE_BITS-1:0] mk_granule,
  input  logic                    mk_ready,
  output logic                    mk_urgent,
  output logic                    mark_busy,

  // events
  output logic                    evt_repair,

  // primary channel
  output logic                    pri_cmd_valid,
  input  logic                    pri_cmd_ready,
  output logic                    pri_cmd_write,
  output logic [LINE_BITS-1:0]    pri_cmd_addr,
  output logic [TAG_BITS-1:0]     pri_cmd_tag,
  output logic                    pri_wdat_valid,
  input  logic                    pri_wdat_ready,
  output logic                    pri_wdat_last,
  output logic [CODE_BITS-1:0]    pri_wdat_data,

  // mirror channel
  output logic                    mir_cmd_valid,
  input  logic                    mir_cmd_ready,
  output logic                    mir_cmd_write,
  output logic [LINE_BITS-1:0]    mir_cmd_addr,
  output logic [TAG_BITS-1:0]     mir_cmd_tag,
  output logic                    mir_wdat_valid,
  input  logic                    mir_wdat_ready,
  output logic                    mir_wdat_last,
  output logic [CODE_BITS-1:0]    mir_wdat_data
);

  localparam int CMD_DEPTH   = 8;
  localparam int WDAT_DEPTH  = 4;
  localparam int TRACK_DEPTH = 16;

  // The beats reserved per channel count the queue, the output register and
  // the beats of entered writes still in the encoder pipeline. A write needs
  // two places and may enter while this bit of the thermometer is clear.
  localparam int WDAT_ROOM_LIMIT = WDAT_DEPTH + 1 - 2;

  typedef struct packed {
    logic                 write;
    logic [LINE_BITS-1:0] line;
    logic [TAG_BITS-1:0]  tag;
  } command_t;

  typedef struct packed {
    logic                 last;
    logic [CODE_BITS-1:0] code;
  } beat_t;

  logic [1:0] cmd_room;
  logic [1:0] cmd_empty;
  logic [1:0] wdat_room;
  logic [1:0] cmd_ready_in;
  logic [1:0] wdat_ready_in;

  assign cmd_ready_in  = {mir_cmd_ready, pri_cmd_ready};
  assign wdat_ready_in = {mir_wdat_ready, pri_wdat_ready};

  // ==========================================================================
  // Demand slot state
  // ==========================================================================

  logic flush_last;
  logic flush_block;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      flush_last <= 1'b0;
    end else begin
      flush_last <= bg_flush;
    end
  end

  // In the cycle of bg_flush the configuration write still sits in the intake
  // and stream_busy holds background work back. The cycle after needs the
  // registered copy.
  assign flush_block = flush_last;
  assign match_line  = st_line;

  // ==========================================================================
  // Background range check, one cycle ahead
  // ==========================================================================

  logic [RANGES-1:0]       bg_in_range;
  logic [GRANULE_BITS-1:0] bg_granule;
  logic                    bg_range_ok;
  logic                    bg_checked;

  assign bg_granule = bg_line[LINE_BITS-1 -: GRANULE_BITS];

  for (genvar range = 0; range < RANGES; range++) begin : g_range
    assign bg_in_range[range] = ranges[range].enable & (bg_granule >= ranges[range].base) & ({1'b0, bg_granule} < ranges[range].limit);
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      bg_range_ok <= 1'b0;
      bg_checked  <= 1'b0;
    end else begin
      bg_range_ok <= |bg_in_range;
      bg_checked  <= bg_valid & ~bg_ready & ~bg_flush;
    end
  end

  // ==========================================================================
  // Slot arbitration
  // ==========================================================================

  logic       write_busy;
  logic       idle;
  logic       ri_go;
  logic       st_read_go;
  logic       st_write_go;
  logic       rp_go;
  logic       bg_go;
  logic       bg_drop;
  logic [1:0] bg_target;
  logic [1:0] ri_target;
  logic       grant_ri;
  logic       grant_st;
  logic       grant_rp;
  logic       grant_bg;

  assign ri_target = ri_channel ? 2'b10 : 2'b01;
  assign bg_target = bg_pair ? 2'b11 : (bg_channel ? 2'b10 : 2'b01);
  assign bg_drop   = ~bg_range_ok | ((bg_target & offline) != 2'b00);
  assign idle      = ~stream_busy & ~ri_valid & ~flush_block;

  assign ri_go       = ri_valid & ((ri_target & ~cmd_room) == 2'b00);
  assign st_read_go  = st_valid & ~st_write & ((st_target & ~cmd_room) == 2'b00);
  assign st_write_go = st_valid & st_write & ~write_busy & ~miss_held & wq_line_valid & ((st_target & ~(cmd_room & wdat_room)) == 2'b00) & (~line_hold | (st_target == 2'b00));
  assign rp_go       = rp_valid & ~write_busy & ((rp_target & ~(cmd_room & wdat_room)) == 2'b00);
  assign bg_go       = bg_valid & bg_checked & (bg_drop | ((bg_target & ~cmd_empty) == 2'b00));

  // A waiting reissue or repair keeps the slot even while its queue is full.
  // The payload select below then needs no grant.
  assign grant_ri = ri_go;
  assign grant_st = ~ri_valid & (st_read_go | st_write_go);
  assign grant_rp = idle & rp_go;
  assign grant_bg = idle & ~rp_valid & bg_go;

  assign ri_ready       = grant_ri;
  assign st_ready       = grant_st;
  assign rp_ready       = grant_rp;
  assign bg_ready       = grant_bg;
  assign bg_dropped     = grant_bg & bg_drop;
  assign wr_match_valid = grant_st & st_write & (st_target != 2'b00);

  // ==========================================================================
  // Command entering the queues
  // ==========================================================================

  // The payload is selected by the candidates' valid flops, not by the
  // grants. Only the per-channel valid waits for the grant.
  command_t   in_command;
  logic [1:0] in_valid;
  logic       in_any;

  always_comb begin
    if (ri_valid) begin
      in_command.write = 1'b0;
      in_command.line  = ri_line;
      in_command.tag   = {1'b0, ri_tag};
    end else if (st_valid) begin
      in_command.write = st_write;
      in_command.line  = st_line;
      in_command.tag   = st_write ? '0 : {1'b0, st_tag};
    end else if (rp_valid) begin
      in_command.write = 1'b1;
      in_command.line  = rp_line;
      in_command.tag   = '0;
    end else begin
      in_command.write = 1'b0;
      in_command.line  = bg_line;
      in_command.tag   = bg_tag;
    end
  end

  // Channel valids, grants exclusive
  assign in_valid = (({2{grant_ri}} & ri_target) | ({2{grant_st}} & st_target) | ({2{grant_rp}} & rp_target) | ({2{grant_bg & ~bg_drop}} & bg_target)) & ~offline;

  assign in_any = ri_valid | st_valid | rp_valid | bg_valid;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      rd_issue_valid <= 1'b0;
      evt_repair     <= 1'b0;
    end else begin
      rd_issue_valid <= grant_st & ~st_write;
      evt_repair     <= grant_rp & ((rp_target & ~offline) != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_st) begin
      rd_issue_tag <= st_tag;
    end
  end

  // ==========================================================================
  // Write data sequence
  // ==========================================================================

  // Beat 0 of a write goes to the encoder in the cycle after the write
  // entered and beat 1 in the cycle after that. The code follows one cycle
  // later.
  logic       write_grant;
  logic [1:0] write_target;
  logic       seq_first;
  logic       seq_second;
  logic       seq_demand;
  logic       seq_poison;
  logic [1:0] seq_target;
  logic       code_valid;
  logic       code_last;
  logic [1:0] code_target;

  assign write_grant  = (grant_st & st_write) | grant_rp;
  assign write_target = (grant_st ? st_target : rp_target) & ~offline;
  assign write_busy   = seq_first;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      seq_first   <= 1'b0;
      seq_second  <= 1'b0;
      seq_demand  <= 1'b0;
      seq_poison  <= 1'b0;
      seq_target  <= 2'b00;
      code_valid  <= 1'b0;
      code_last   <= 1'b0;
      code_target <= 2'b00;
    end else begin
      seq_first   <= write_grant;
      seq_second  <= seq_first;
      code_valid  <= seq_first | seq_second;
      code_last   <= seq_second;
      code_target <= seq_target & ~offline;
      if (write_grant) begin
        seq_demand <= grant_st;
        seq_poison <= grant_rp & rp_poison;
        seq_target <= write_target;
      end else begin
        seq_target <= seq_target & ~offline;
      end
    end
  end

  assign enc_valid  = seq_first | seq_second;
  assign enc_beat   = seq_demand ? wq_data : rp_beat;
  assign enc_poison = seq_poison;
  assign wq_pop     = (seq_first | seq_second) & seq_demand;

  // ==========================================================================
  // Missed writes
  // ==========================================================================

  // A mirrored demand write that leaves a copy out, because that channel is
  // offline, sets the copy's failed bit of its granule, and so does every
  // demand or repair write that the queue drops as its channel goes offline.
  // Mirrored writes wait while the bit of a missed write is still to be set.
  logic [1:0]              grant_miss;
  logic [1:0]              miss_valid;
  logic [1:0]              miss_take;
  logic [GRANULE_BITS-1:0] miss_granule;
  logic                    miss_held;
  logic [1:0]              drain_valid;
  logic [1:0]              drain_take;
  logic [1:0]              drain_busy;
  logic [1:0][GRANULE_BITS-1:0] drain_granule;
  logic [1:0]              offline_last;
  logic [1:0]              offline_rise;

  assign grant_miss   = {2{grant_st & st_write & st_mirrored}} & ~(st_target & ~offline);
  assign miss_held    = st_mirrored & (miss_valid != 2'b00);
  assign offline_rise = offline & ~offline_last;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      miss_valid   <= '0;
      offline_last <= '0;
    end else begin
      miss_valid   <= (miss_valid & ~miss_take) | grant_miss;
      offline_last <= offline;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_miss != 2'b00) begin
      miss_granule <= st_line[LINE_BITS-1 -: GRANULE_BITS];
    end
  end

  // One bit a cycle to the map port, the drains of the queues first
  logic                    mark_load;
  logic                    mark_next_copy;
  logic [GRANULE_BITS-1:0] mark_next_granule;
  logic                    mark_any;

  assign mark_any  = (drain_valid != 2'b00) | (miss_valid != 2'b00);
  assign mark_load = ~mk_valid | mk_ready;

  always_comb begin
    drain_take = '0;
    miss_take  = '0;
    if (drain_valid[0]) begin
      drain_take[0]     = mark_load;
      mark_next_copy    = 1'b0;
      mark_next_granule = drain_granule[0];
    end else if (drain_valid[1]) begin
      drain_take[1]     = mark_load;
      mark_next_copy    = 1'b1;
      mark_next_granule = drain_granule[1];
    end else if (miss_valid[0]) begin
      miss_take[0]      = mark_load;
      mark_next_copy    = 1'b0;
      mark_next_granule = miss_granule;
    end else begin
      miss_take[1]      = mark_load & miss_valid[1];
      mark_next_copy    = 1'b1;
      mark_next_granule = miss_granule;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      mk_valid <= 1'b0;
    end else if (mark_load) begin
      mk_valid <= mark_any;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_load) begin
      mk_copy    <= mark_next_copy;
      mk_granule <= mark_next_granule;
    end
  end

  // A missed write's bit behind the mark register holds the mirrored writes,
  // so the mark may then take the map port from a read.
  assign mk_urgent = miss_valid != 2'b00;

  assign mark_busy = mk_valid | mark_any | (grant_miss != 2'b00) | (drain_busy != 2'b00) | (offline_rise != 2'b00);

  // ==========================================================================
  // Channel queues
  // ==========================================================================

  command_t [1:0] cmd_out;
  logic     [1:0] cmd_out_valid;
  beat_t    [1:0] wdat_out;
  logic     [1:0] wdat_out_valid;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    // ------------------------------------------------------------------------
    // Command queue
    // ------------------------------------------------------------------------

    command_t [CMD_DEPTH-1:0] cmd_entry;
    logic [2:0]               cmd_wptr;
    logic [2:0]               cmd_rptr;
    logic [CMD_DEPTH-1:0]     cmd_fill;
    logic                     cmd_room_q;
    logic                     cmd_nonempty;
    logic                     cmd_load;
    logic                     cmd_pull;
    logic                     cmd_push;
    logic                     cmd_grow;
    logic                     cmd_shrink;
    logic                     cmd_spec;
    logic                     cmd_out_clk;
    logic                     cmd_out_valid_q;
    command_t                 cmd_out_q;

    // Every arriving entry is written and advances the write pointer; one that
    // bypasses an empty queue advances the read pointer with it. The queue
    // therefore grows only when the output register holds, and shrinks only
    // when it loads from the queue with nothing arriving.
    assign cmd_load   = ~cmd_out_valid_q | cmd_ready_in[channel];
    assign cmd_pull   = cmd_load & (cmd_nonempty | in_valid[channel]);
    assign cmd_push   = in_valid[channel];
    assign cmd_grow   = in_valid[channel] & ~cmd_load;
    assign cmd_shrink = cmd_load & cmd_nonempty & ~in_valid[channel];
    assign cmd_spec   = in_any & cmd_room_q;

    assign cmd_nonempty       = cmd_fill[0];
    assign cmd_room_q         = ~cmd_fill[CMD_DEPTH-1];
    assign cmd_room[channel]  = offline[channel] | cmd_room_q;
    assign cmd_empty[channel] = ~cmd_nonempty;

    // The free entry at the write pointer takes every candidate payload, and
    // its clock enable never waits for the grant.
    for (genvar slot = 0; slot < CMD_DEPTH; slot++) begin : g_cmd_entry
      logic     entry_clk;
      command_t entry_q;

      mfs_clock_gate u_gate (
        .clk       (clk),
        .enable    ((cmd_spec & (cmd_wptr == 3'(slot))) | rst_logic),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= in_command;
      end

      assign cmd_entry[slot] = entry_q;
    end

    // The fill level is a thermometer code. The late grow and shrink only
    // select a shift.
    always_ff @(posedge clk) begin
      if (rst_logic | offline[channel]) begin
        cmd_wptr        <= '0;
        cmd_rptr        <= '0;
        cmd_fill        <= '0;
        cmd_out_valid_q <= 1'b0;
      end else begin
        if (cmd_push) begin
          cmd_wptr <= cmd_wptr + 3'd1;
        end
        if (cmd_pull) begin
          cmd_rptr <= cmd_rptr + 3'd1;
        end
        if (cmd_grow) begin
          cmd_fill <= {cmd_fill[CMD_DEPTH-2:0], 1'b1};
        end else if (cmd_shrink) begin
          cmd_fill <= {1'b0, cmd_fill[CMD_DEPTH-1:1]};
        end
        if (cmd_load) begin
          cmd_out_valid_q <= cmd_nonempty | in_valid[channel];
        end
      end
    end

    mfs_clock_gate u_cmd_out_gate (
      .clk       (clk),
      .enable    (cmd_load | rst_logic),
      .test_mode (test_mode),
      .gated_clk (cmd_out_clk)
    );

    // The command register is reset so that no command field is unknown
    always_ff @(posedge cmd_out_clk) begin
      if (rst_logic) begin
        cmd_out_q <= '0;
      end else begin
        cmd_out_q <= cmd_nonempty ? cmd_entry[cmd_rptr] : in_command;
      end
    end

    assign cmd_out[channel]       = cmd_out_q;
    assign cmd_out_valid[channel] = cmd_out_valid_q;

    // ------------------------------------------------------------------------
    // Write data queue
    // ------------------------------------------------------------------------

    beat_t [WDAT_DEPTH-1:0] wdat_entry;
    beat_t                  wdat_in;
    logic [1:0]             wdat_wptr;
    logic [1:0]             wdat_rptr;
    logic [WDAT_DEPTH-1:0]  wdat_fill;
    logic                   wdat_nonempty;
    logic [WDAT_DEPTH:0]    wdat_reserved;
    logic                   wdat_in_valid;
    logic                   wdat_load;
    logic                   wdat_pull;
    logic                   wdat_push;
    logic                   wdat_grow;
    logic                   wdat_shrink;
    logic                   wdat_sent;
    logic                   wdat_reserve;
    logic                   wdat_out_clk;
    logic                   wdat_out_valid_q;
    beat_t                  wdat_out_q;
    beat_t                  wdat_next;

    assign wdat_in.last  = code_last;
    assign wdat_in.code  = enc_code;
    assign wdat_in_valid = code_valid & code_target[channel] & ~offline[channel];
    assign wdat_load     = ~wdat_out_valid_q | wdat_ready_in[channel];
    assign wdat_pull     = wdat_load & (wdat_nonempty | wdat_in_valid);
    assign wdat_push     = wdat_in_valid;
    assign wdat_grow     = wdat_in_valid & ~wdat_load;
    assign wdat_shrink   = wdat_load & wdat_nonempty & ~wdat_in_valid;
    assign wdat_sent     = wdat_out_valid_q & wdat_ready_in[channel];
    assign wdat_reserve  = write_grant & write_target[channel];

    assign wdat_nonempty      = wdat_fill[0];
    assign wdat_room[channel] = offline[channel] | ~wdat_reserved[WDAT_ROOM_LIMIT];

    for (genvar slot = 0; slot < WDAT_DEPTH; slot++) begin : g_wdat_entry
      logic  entry_clk;
      beat_t entry_q;

      mfs_clock_gate u_gate (
        .clk       (clk),
        .enable    ((wdat_in_valid & (wdat_wptr == 2'(slot))) | rst_logic),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= wdat_in;
      end

      assign wdat_entry[slot] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (rst_logic | offline[channel]) begin
        wdat_wptr        <= '0;
        wdat_rptr        <= '0;
        wdat_fill        <= '0;
        wdat_reserved    <= '0;
        wdat_out_valid_q <= 1'b0;
      end else begin
        if (wdat_push) begin
          wdat_wptr <= wdat_wptr + 2'd1;
        end
        if (wdat_pull) begin
          wdat_rptr <= wdat_rptr + 2'd1;
        end
        if (wdat_grow) begin
          wdat_fill <= {wdat_fill[WDAT_DEPTH-2:0], 1'b1};
        end else if (wdat_shrink) begin
          wdat_fill <= {1'b0, wdat_fill[WDAT_DEPTH-1:1]};
        end
        case ({wdat_reserve, wdat_sent})
          2'b10:   wdat_reserved <= {wdat_reserved[WDAT_DEPTH-2:0], 2'b11};
          2'b11:   wdat_reserved <= {wdat_reserved[WDAT_DEPTH-1:0], 1'b1};
          2'b01:   wdat_reserved <= {1'b0, wdat_reserved[WDAT_DEPTH:1]};
          default: wdat_reserved <= wdat_reserved;
        endcase
        if (wdat_load) begin
          wdat_out_valid_q <= wdat_nonempty | wdat_in_valid;
        end
      end
    end

    mfs_clock_gate u_wdat_out_gate (
      .clk       (clk),
      .enable    (wdat_load | rst_logic),
      .test_mode (test_mode),
      .gated_clk (wdat_out_clk)
    );

    assign wdat_next = wdat_nonempty ? wdat_entry[wdat_rptr] : wdat_in;

    always_ff @(posedge wdat_out_clk) begin
      wdat_out_q.code <= wdat_next.code;
    end

    always_ff @(posedge wdat_out_clk) begin
      if (rst_logic) begin
        wdat_out_q.last <= 1'b0;
      end else begin
        wdat_out_q.last <= wdat_next.last;
      end
    end

    assign wdat_out[channel]       = wdat_out_q;
    assign wdat_out_valid[channel] = wdat_out_valid_q;

    // ------------------------------------------------------------------------
    // Writes not yet taken
    // ------------------------------------------------------------------------

    // Each write that enters the queue is tracked until its command and last
    // beat have been taken, and one cycle longer, because a transfer at
    // either edge after the offline bit's acceptance is dropped by the
    // scheduler. When the channel is taken offline, every mirrored demand
    // write and every repair write still tracked sets the copy's failed bit.
    logic [TRACK_DEPTH-1:0][GRANULE_BITS-1:0] track_granule;
    logic [TRACK_DEPTH-1:0]                   track_mark;
    logic [3:0]                               track_wptr;
    logic [3:0]                               track_cptr;
    logic [3:0]                               track_dptr;
    logic [3:0]                               track_oldest;
    logic [3:0]                               track_oldest_q;
    logic [3:0]                               track_commands;
    logic [3:0]                               track_beats;
    logic                                     track_push;
    logic                                     track_command;
    logic                                     track_last;
    logic                                     drain_active;
    logic [3:0]                               drain_ptr;
    logic                                     drain_end;

    assign track_push     = in_valid[channel] & in_command.write;
    assign track_command  = cmd_out_valid_q & cmd_ready_in[channel] & cmd_out_q.write;
    assign track_last     = wdat_sent & wdat_out_q.last;
    assign track_commands = track_wptr - track_cptr;
    assign track_beats    = track_wptr - track_dptr;
    assign track_oldest   = (track_commands > track_beats) ? track_cptr : track_dptr;

    always_ff @(posedge clk) begin
      if (track_push) begin
        track_granule[track_wptr] <= in_command.line[LINE_BITS-1 -: GRANULE_BITS];
        track_mark[track_wptr]    <= (grant_st & st_mirrored) | grant_rp;
      end
    end

    assign drain_end              = drain_ptr == track_wptr;
    assign drain_valid[channel]   = drain_active & ~drain_end & track_mark[drain_ptr];
    assign drain_granule[channel] = track_granule[drain_ptr];
    assign drain_busy[channel]    = drain_active;

    always_ff @(posedge clk) begin
      if (rst_logic) begin
        track_wptr     <= '0;
        track_cptr     <= '0;
        track_dptr     <= '0;
        track_oldest_q <= '0;
        drain_active   <= 1'b0;
        drain_ptr      <= '0;
      end else if (drain_active) begin
        if (drain_end) begin
          drain_active <= 1'b0;
          track_cptr   <= track_wptr;
          track_dptr   <= track_wptr;
          track_oldest_q <= track_wptr;
        end else if (drain_take[channel] | ~track_mark[drain_ptr]) begin
          drain_ptr <= drain_ptr + 4'd1;
        end
      end else if (offline_rise[channel]) begin
        drain_active <= 1'b1;
        drain_ptr    <= track_oldest_q;
      end else if (~offline[channel]) begin
        track_wptr     <= track_wptr + 4'(track_push);
        track_cptr     <= track_cptr + 4'(track_command);
        track_dptr     <= track_dptr + 4'(track_last);
        track_oldest_q <= track_oldest;
      end
    end
  end

  // ==========================================================================
  // Channel ports
  // ==========================================================================

  assign pri_cmd_valid  = cmd_out_valid[0];
  assign pri_cmd_write  = cmd_out[0].write;
  assign pri_cmd_addr   = cmd_out[0].line;
  assign pri_cmd_tag    = cmd_out[0].tag;
  assign pri_wdat_valid = wdat_out_valid[0];
  assign pri_wdat_last  = wdat_out[0].last;
  assign pri_wdat_data  = wdat_out[0].code;

  assign mir_cmd_valid  = cmd_out_valid[1];
  assign mir_cmd_write  = cmd_out[1].write;
  assign mir_cmd_addr   = cmd_out[1].line;
  assign mir_cmd_tag    = cmd_out[1].tag;
  assign mir_wdat_valid = wdat_out_valid[1];
  assign mir_wdat_last  = wdat_out[1].last;
  assign mir_wdat_data  = wdat_out[1].code;

endmodule
