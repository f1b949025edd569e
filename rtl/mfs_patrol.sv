// ============================================================================
// mfs_patrol.sv : patrol and resilver walkers, background reads, compare
// ============================================================================

module mfs_patrol
  import mfs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_logic,
  input  logic                       test_mode,

  // pacing tick toggle, synchronized to clk
  input  logic                       pace_toggle,

  // configuration
  input  range_t [RANGES-1:0]        ranges,
  input  logic                       patrol_enable,
  input  logic                       resilver_enable,
  input  logic                       resilver_target,
  input  logic [1:0]                 offline,
  input  logic [15:0]                patrol_interval,
  input  logic [15:0]                resilver_interval,
  input  logic                       patrol_ptr_write,
  input  logic                       resilver_ptr_write,
  input  logic [LINE_BITS-1:0]       ptr_write_value,
  input  logic                       bg_flush,

  // status
  output logic [LINE_BITS-1:0]       patrol_ptr,
  output logic [LINE_BITS-1:0]       resilver_ptr,
  output logic                       patrol_active,
  output logic                       resilver_active,
  output logic                       resilver_done,

  // patrol requests from demand read errors
  input  logic                       patrol_request_valid,
  input  logic [LINE_BITS-1:0]       patrol_request_line,

  // failed map maintenance port
  output logic                       mm_valid,
  output logic                       mm_clear,
  output logic                       mm_copy,
  output logic [GRANULE_BITS-1:0]    mm_granule,
  input  logic                       mm_ready,
  input  logic                       mm_rsp_valid,
  input  logic [1:0]                 mm_rsp_failed,

  // progress map access and clear
  input  logic                       pm_valid,
  input  logic                       pm_write,
  input  logic [GRANULE_BITS-1:0]    pm_granule,
  input  logic                       pm_bit,
  output logic                       pm_rbit,
  input  logic                       clear_active,
  input  logic [7:0]                 clear_row,

  // background read to order
  output logic                       bg_valid,
  output logic                       bg_pair,
  output logic                       bg_channel,
  output logic [LINE_BITS-1:0]       bg_line,
  output logic [TAG_BITS-1:0]        bg_tag,
  input  logic                       bg_ready,
  input  logic                       bg_dropped,

  // background return beats, index 0 primary and 1 mirror
  input  logic [1:0]                 ret_valid,
  output logic [1:0]                 ret_ready,
  input  logic [1:0][TAG_BITS-1:0]   ret_tag,
  input  logic [1:0]                 ret_last,
  input  logic [1:0][BEAT_BITS-1:0]  ret_data,
  input  logic [1:0][1:0]            ret_check,

  // repair queue
  input  logic                       reserve_ready,
  input  logic [ENTRY_BITS-1:0]      reserve_entry,
  output logic                       reserve_valid,
  output logic [LINE_BITS-1:0]       reserve_line,
  output logic                       reserve_resilver,
  output logic                       complete_valid,
  output logic [ENTRY_BITS-1:0]      complete_entry,
  output logic [1:0]                 complete_target,
  output logic                       complete_poison,
  input  logic [REPAIR_DEPTH-1:0]    entry_killed,
  input  logic                       resilver_busy,
  output logic                       row_write,
  output logic [ENTRY_BITS-1:0]      row_write_entry,
  output logic                       row_write_beat,
  output logic [BEAT_BITS-1:0]       row_write_data,
  output logic                       row_read,
  output logic [ENTRY_BITS-1:0]      row_read_entry,
  output logic                       row_read_beat,
  input  logic                       row_read_free,
  input  logic [BEAT_BITS-1:0]       row_read_data,
  output logic                       return_waiting,

  // events
  output logic                       evt_patrol,
  output logic                       evt_mismatch,
  output logic                       evt_resilvered,
  output logic                       evt_dropped
);

  localparam int OFFSET_BITS   = LINE_BITS - GRANULE_BITS;
  localparam int FIFO_DEPTH    = 4;
  localparam int WALK          = 0;
  localparam int RESILVER      = 1;

  typedef enum logic [2:0] {
    W_SEARCH,
    W_LOOKUP,
    W_WAIT,
    W_READY,
    W_EMPTY
  } walk_state_t;

  typedef enum logic [1:0] {
    F_IDLE,
    F_LOOKUP,
    F_WAIT,
    F_READY
  } fifo_state_t;

  typedef enum logic [3:0] {
    R_OFF,
    R_SEARCH,
    R_LOOKUP,
    R_WAIT,
    R_COPY,
    R_DRAIN,
    R_CLEAR,
    R_CLEAR_WAIT,
    R_MARK,
    R_MARK_WRITE
  } resilver_state_t;

  typedef enum logic [1:0] {
    USER_WALK,
    USER_FIFO,
    USER_RESILVER,
    USER_CLEAR
  } map_user_t;

  typedef enum logic [1:0] {
    OWNER_WALK,
    OWNER_FIFO,
    OWNER_RESILVER,
    OWNER_NONE
  } owner_t;

  typedef enum logic [1:0] {
    ROLE_DROP,
    ROLE_FIRST,
    ROLE_SECOND,
    ROLE_RESILVER
  } role_t;

  function automatic logic [LINE_BITS-1:0] granule_start(logic [GRANULE_BITS-1:0] granule);
    return {granule, {OFFSET_BITS{1'b0}}};
  endfunction

  function automatic logic [1:0] worse(logic [1:0] first, logic [1:0] second);
    return (first > second) ? first : second;
  endfunction

  logic offline_any;

  assign offline_any = |offline;

  // ==========================================================================
  // Pacing
  // ==========================================================================

  logic        pace_last;
  logic        pace_armed;
  logic        tick;
  logic [15:0] patrol_count;
  logic [15:0] resilver_count;
  logic        patrol_due;
  logic        resilver_due_q;
  logic        resilver_due;
  logic        patrol_reached;
  logic        resilver_reached;
  logic        patrol_visit;
  logic        resilver_visit;
  logic        patrol_count_clk;
  logic        resilver_count_clk;

  // The first change after reset only arms the detector, because the time
  // since the tick before it is unknown.
  always_ff @(posedge clk) begin
    pace_last <= pace_toggle;
    if (rst_logic) begin
      pace_armed <= 1'b0;
    end else if (pace_toggle != pace_last) begin
      pace_armed <= 1'b1;
    end
  end

  assign tick             = pace_armed & (pace_toggle != pace_last);
  assign patrol_reached   = (17'(patrol_count) + 17'd1) >= 17'(patrol_interval);
  assign resilver_reached = (17'(resilver_count) + 17'd1) >= 17'(resilver_interval);
  assign resilver_due     = (resilver_interval == 16'd0) | resilver_due_q;

  mfs_clock_gate u_patrol_count_gate (
    .clk       (clk),
    .enable    (tick | ~patrol_enable | rst_logic),
    .test_mode (test_mode),
    .gated_clk (patrol_count_clk)
  );

  always_ff @(posedge patrol_count_clk) begin
    if (rst_logic | ~patrol_enable | patrol_reached) begin
      patrol_count <= '0;
    end else begin
      patrol_count <= patrol_count + 16'd1;
    end
  end

  mfs_clock_gate u_resilver_count_gate (
    .clk       (clk),
    .enable    (tick | ~resilver_enable | rst_logic),
    .test_mode (test_mode),
    .gated_clk (resilver_count_clk)
  );

  always_ff @(posedge resilver_count_clk) begin
    if (rst_logic | ~resilver_enable | resilver_reached) begin
      resilver_count <= '0;
    end else begin
      resilver_count <= resilver_count + 16'd1;
    end
  end

  // At most one visit is kept due
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      patrol_due     <= 1'b0;
      resilver_due_q <= 1'b0;
    end else begin
      patrol_due     <= patrol_enable & ((patrol_due & ~patrol_visit) | (tick & patrol_reached));
      resilver_due_q <= resilver_enable & ((resilver_due_q & ~resilver_visit) | (tick & resilver_reached));
    end
  end

  // ==========================================================================
  // Range search
  // ==========================================================================

  // Lowest enabled granule at or above the start, and lowest of all for the
  // wrap, one range a cycle
  logic [1:0]                        search_start;
  logic [1:0][GRANULE_BITS:0]        search_from;
  logic [1:0]                        search_result;
  logic [1:0]                        search_found;
  logic [1:0][GRANULE_BITS-1:0]      search_above;
  logic [1:0]                        search_any;
  logic [1:0][GRANULE_BITS-1:0]      search_lowest;

  for (genvar walker = 0; walker < 2; walker++) begin : g_search
    logic                    busy;
    logic                    finished;
    logic [2:0]              index;
    logic [GRANULE_BITS:0]   from;
    logic                    found;
    logic [GRANULE_BITS-1:0] above;
    logic                    any;
    logic [GRANULE_BITS-1:0] lowest;
    range_t                  candidate_range;
    logic                    nonempty;
    logic                    covers;
    logic [GRANULE_BITS-1:0] candidate;

    assign candidate_range = ranges[index];
    assign nonempty        = candidate_range.enable & ({1'b0, candidate_range.base} < candidate_range.limit);
    assign covers          = nonempty & (candidate_range.limit > from);
    assign candidate       = ({1'b0, candidate_range.base} > from) ? candidate_range.base : from[GRANULE_BITS-1:0];

    always_ff @(posedge clk) begin
      if (rst_logic) begin
        busy     <= 1'b0;
        finished <= 1'b0;
        index    <= '0;
        from     <= '0;
        found    <= 1'b0;
        above    <= '0;
        any      <= 1'b0;
        lowest   <= '0;
      end else if (search_start[walker]) begin
        busy     <= 1'b1;
        finished <= 1'b0;
        index    <= '0;
        from     <= search_from[walker];
        found    <= 1'b0;
        any      <= 1'b0;
      end else begin
        finished <= busy & (index == 3'd7);
        if (busy) begin
          index <= index + 3'd1;
          busy  <= index != 3'd7;
          if (covers & (~found | (candidate < above))) begin
            found <= 1'b1;
            above <= candidate;
          end
          if (nonempty & (~any | (candidate_range.base < lowest))) begin
            any    <= 1'b1;
            lowest <= candidate_range.base;
          end
        end
      end
    end

    assign search_found[walker]  = found;
    assign search_above[walker]  = above;
    assign search_any[walker]    = any;
    assign search_lowest[walker] = lowest;

    // A result that finishes while a new search starts belongs to the old one
    assign search_result[walker] = finished & ~search_start[walker];
  end

  // ==========================================================================
  // Failed map port
  // ==========================================================================

  logic                    map_wait;
  logic                    map_discard;
  map_user_t               map_user;
  map_user_t               map_wait_user;
  logic                    map_free;
  logic                    map_fire;
  logic                    map_answer;
  logic                    clear_fire;
  logic [3:0]              map_want;
  map_user_t               map_pick;
  logic                    map_load;
  walk_state_t             walk_state;
  fifo_state_t             fifo_state;
  resilver_state_t         resilver_state;
  logic [LINE_BITS-1:0]    fifo_head;
  logic [GRANULE_BITS-1:0] resilver_granule;

  assign map_free   = ~mm_valid & ~map_wait;
  assign map_fire   = mm_valid & mm_ready;
  assign clear_fire = map_fire & mm_clear;
  assign map_answer = mm_rsp_valid & map_wait & ~map_discard & ~bg_flush;

  assign map_want[USER_WALK]     = (walk_state == W_LOOKUP) & patrol_due & ~offline_any;
  assign map_want[USER_FIFO]     = (fifo_state == F_LOOKUP) & ~offline_any;
  assign map_want[USER_RESILVER] = resilver_state == R_LOOKUP;
  assign map_want[USER_CLEAR]    = resilver_state == R_CLEAR;

  always_comb begin
    if (map_want[USER_CLEAR]) begin
      map_pick = USER_CLEAR;
    end else if (map_want[USER_RESILVER]) begin
      map_pick = USER_RESILVER;
    end else if (map_want[USER_FIFO]) begin
      map_pick = USER_FIFO;
    end else begin
      map_pick = USER_WALK;
    end
  end

  assign map_load = map_free & (|map_want) & ~bg_flush;

  // A flush withdraws a request not yet granted and discards the answer of
  // one granted, so no walker acts on a map read from before the flush.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      mm_valid      <= 1'b0;
      mm_clear      <= 1'b0;
      mm_copy       <= 1'b0;
      mm_granule    <= '0;
      map_user      <= USER_WALK;
      map_wait      <= 1'b0;
      map_wait_user <= USER_WALK;
      map_discard   <= 1'b0;
    end else begin
      if (map_load) begin
        mm_valid <= 1'b1;
        mm_clear <= map_pick == USER_CLEAR;
        mm_copy  <= resilver_target;
        map_user <= map_pick;
        case (map_pick)
          USER_WALK: begin
            mm_granule <= patrol_ptr[LINE_BITS-1 -: GRANULE_BITS];
          end
          USER_FIFO: begin
            mm_granule <= fifo_head[LINE_BITS-1 -: GRANULE_BITS];
          end
          default: begin
            mm_granule <= resilver_granule;
          end
        endcase
      end else if (map_fire | bg_flush) begin
        mm_valid <= 1'b0;
      end

      if (map_fire & ~mm_clear) begin
        map_wait      <= 1'b1;
        map_wait_user <= map_user;
      end else if (mm_rsp_valid) begin
        map_wait <= 1'b0;
      end

      if (bg_flush & ((map_wait & ~mm_rsp_valid) | (map_fire & ~mm_clear))) begin
        map_discard <= 1'b1;
      end else if (mm_rsp_valid) begin
        map_discard <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Background read request
  // ==========================================================================

  logic                    want_fifo;
  logic                    want_walk;
  logic                    want_resilver;
  logic                    pick_resilver;
  logic                    issue;
  logic                    bg_fire;
  logic                    bg_release;
  logic                    last_resilver;
  owner_t                  bg_owner;
  logic [ENTRY_BITS-1:0]   bg_entry;
  logic [1:0]              bg_targets;
  logic [2:0]              fifo_count;
  logic                    bg_clk;

  assign want_fifo     = (fifo_state == F_READY) & patrol_enable & ~offline_any;
  assign want_walk     = (walk_state == W_READY) & patrol_due & ~offline_any & (fifo_count == 3'd0);
  assign want_resilver = (resilver_state == R_COPY) & resilver_due & ~offline_any;
  assign pick_resilver = want_resilver & (~(want_fifo | want_walk) | ~last_resilver);
  assign issue         = ~bg_valid & reserve_ready & (want_fifo | want_walk | want_resilver) & ~bg_flush & ~patrol_ptr_write & ~resilver_ptr_write;
  assign bg_fire       = bg_valid & bg_ready;
  assign bg_release    = bg_valid & ~bg_ready & bg_flush;
  assign bg_entry      = bg_tag[ENTRY_BITS-1:0];
  assign bg_targets    = bg_pair ? 2'b11 : (bg_channel ? 2'b10 : 2'b01);

  assign reserve_valid    = issue;
  assign reserve_resilver = pick_resilver;

  always_comb begin
    if (pick_resilver) begin
      reserve_line = resilver_ptr;
    end else if (want_fifo) begin
      reserve_line = fifo_head;
    end else begin
      reserve_line = patrol_ptr;
    end
  end

  // Entry reserved with the request
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      bg_valid      <= 1'b0;
      bg_owner      <= OWNER_NONE;
      last_resilver <= 1'b0;
    end else begin
      if (issue) begin
        bg_valid      <= 1'b1;
        last_resilver <= pick_resilver;
        if (pick_resilver) begin
          bg_owner <= OWNER_RESILVER;
        end else if (want_fifo) begin
          bg_owner <= OWNER_FIFO;
        end else begin
          bg_owner <= OWNER_WALK;
        end
      end else if (bg_fire | bg_flush) begin
        bg_valid <= 1'b0;
      end

      // A pointer write detaches the walker from its read in flight
      if (patrol_ptr_write & (bg_owner == OWNER_WALK)) begin
        bg_owner <= OWNER_NONE;
      end
      if (resilver_ptr_write & (bg_owner == OWNER_RESILVER)) begin
        bg_owner <= OWNER_NONE;
      end
    end
  end

  mfs_clock_gate u_bg_gate (
    .clk       (clk),
    .enable    (issue | rst_logic),
    .test_mode (test_mode),
    .gated_clk (bg_clk)
  );

  always_ff @(posedge bg_clk) begin
    if (rst_logic) begin
      bg_pair    <= 1'b0;
      bg_channel <= 1'b0;
      bg_line    <= '0;
      bg_tag     <= '0;
    end else begin
      bg_pair    <= ~pick_resilver;
      bg_channel <= ~resilver_target;
      bg_line    <= reserve_line;
      bg_tag     <= {1'b1, (TAG_BITS - 1 - ENTRY_BITS)'(0), reserve_entry};
    end
  end

  // ==========================================================================
  // Patrol walker
  // ==========================================================================

  logic                    walk_start;
  logic [GRANULE_BITS:0]   walk_from;
  logic [GRANULE_BITS-1:0] walk_granule;
  logic [GRANULE_BITS-1:0] walk_next_granule;
  logic                    walk_last_line;
  logic                    walk_skip;
  logic                    walk_issued;
  logic                    walk_advance;
  logic                    walk_failed;
  logic                    walk_ptr_load;
  logic [LINE_BITS-1:0]    walk_ptr_next;
  logic [LINE_BITS-1:0]    walk_ptr_step;
  logic                    walk_ptr_clk;

  assign walk_granule      = patrol_ptr[LINE_BITS-1 -: GRANULE_BITS];
  assign walk_next_granule = search_found[WALK] ? search_above[WALK] : search_lowest[WALK];
  assign walk_last_line    = &patrol_ptr[OFFSET_BITS-1:0];
  assign walk_ptr_step     = patrol_ptr + 1'b1;
  assign walk_skip         = ((walk_state == W_LOOKUP) | (walk_state == W_READY)) & patrol_due & offline_any & ~bg_flush;
  assign walk_issued       = bg_fire & (bg_owner == OWNER_WALK);
  assign walk_advance      = walk_skip | walk_issued;
  assign walk_failed       = map_answer & (map_wait_user == USER_WALK) & (|mm_rsp_failed);

  // A visit is one line read or skipped while offline, or one failed
  // granule skipped, so a fully failed map does not spin the map port.
  assign patrol_visit = walk_advance | walk_failed;

  always_comb begin
    walk_ptr_load = 1'b0;
    walk_ptr_next = walk_ptr_step;
    if (patrol_ptr_write) begin
      walk_ptr_load = 1'b1;
      walk_ptr_next = ptr_write_value;
    end else if (bg_flush) begin
      walk_ptr_load = 1'b0;
    end else if ((walk_state == W_SEARCH) & search_result[WALK]) begin
      walk_ptr_load = (search_found[WALK] | search_any[WALK]) & (walk_next_granule != walk_granule);
      walk_ptr_next = granule_start(walk_next_granule);
    end else if (walk_advance) begin
      walk_ptr_load = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      walk_state <= W_SEARCH;
      walk_start <= 1'b1;
      walk_from  <= '0;
    end else begin
      walk_start <= 1'b0;
      if (patrol_ptr_write) begin
        walk_state <= W_SEARCH;
        walk_start <= 1'b1;
        walk_from  <= {1'b0, ptr_write_value[LINE_BITS-1 -: GRANULE_BITS]};
      end else if (bg_flush) begin
        walk_state <= W_SEARCH;
        walk_start <= 1'b1;
        walk_from  <= {1'b0, walk_granule};
      end else begin
        case (walk_state)
          W_SEARCH: begin
            if (search_result[WALK]) begin
              walk_state <= (search_found[WALK] | search_any[WALK]) ? W_LOOKUP : W_EMPTY;
            end
          end
          W_LOOKUP: begin
            if (walk_advance & walk_last_line) begin
              walk_state <= W_SEARCH;
              walk_start <= 1'b1;
              walk_from  <= {1'b0, walk_ptr_step[LINE_BITS-1 -: GRANULE_BITS]};
            end else if (map_load & (map_pick == USER_WALK)) begin
              walk_state <= W_WAIT;
            end
          end
          W_WAIT: begin
            if (map_answer & (map_wait_user == USER_WALK)) begin
              if (|mm_rsp_failed) begin
                walk_state <= W_SEARCH;
                walk_start <= 1'b1;
                walk_from  <= {1'b0, walk_granule} + 1'b1;
              end else begin
                walk_state <= W_READY;
              end
            end
          end
          W_READY: begin
            if (walk_advance & walk_last_line) begin
              walk_state <= W_SEARCH;
              walk_start <= 1'b1;
              walk_from  <= {1'b0, walk_ptr_step[LINE_BITS-1 -: GRANULE_BITS]};
            end
          end
          default: begin
            walk_state <= W_EMPTY;
          end
        endcase
      end
    end
  end

  mfs_clock_gate u_walk_ptr_gate (
    .clk       (clk),
    .enable    (walk_ptr_load | rst_logic),
    .test_mode (test_mode),
    .gated_clk (walk_ptr_clk)
  );

  always_ff @(posedge walk_ptr_clk) begin
    if (rst_logic) begin
      patrol_ptr <= '0;
    end else begin
      patrol_ptr <= walk_ptr_next;
    end
  end

  assign search_start[WALK] = walk_start;
  assign search_from[WALK]  = walk_from;

  // ==========================================================================
  // Patrol request queue
  // ==========================================================================

  // Lines with a demand read error are patrolled ahead of the walker and
  // without waiting for the pacing interval.
  logic [FIFO_DEPTH-1:0][LINE_BITS-1:0] fifo_line;
  logic [1:0]                           fifo_write_pointer;
  logic [1:0]                           fifo_read_pointer;
  logic                                 fifo_push;
  logic                                 fifo_pop;
  logic                                 fifo_full;
  logic                                 fifo_answer;

  assign fifo_full   = fifo_count == 3'(FIFO_DEPTH);
  assign fifo_push   = patrol_request_valid & patrol_enable & ~fifo_full;
  assign fifo_head   = fifo_line[fifo_read_pointer];
  assign fifo_answer = map_answer & (map_wait_user == USER_FIFO);

  always_comb begin
    fifo_pop = 1'b0;
    case (fifo_state)
      F_LOOKUP: begin
        fifo_pop = offline_any & ~bg_flush;
      end
      F_WAIT: begin
        fifo_pop = fifo_answer & (|mm_rsp_failed);
      end
      F_READY: begin
        fifo_pop = ((offline_any & ~(bg_valid & (bg_owner == OWNER_FIFO))) | (bg_fire & (bg_owner == OWNER_FIFO))) & ~bg_flush;
      end
      default: begin
        fifo_pop = 1'b0;
      end
    endcase
  end

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_fifo
    logic                 slot_clk;
    logic [LINE_BITS-1:0] slot_line;

    mfs_clock_gate u_gate (
      .clk       (clk),
      .enable    ((fifo_push & (fifo_write_pointer == 2'(slot))) | rst_logic),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_line <= patrol_request_line;
    end

    assign fifo_line[slot] = slot_line;
  end

  always_ff @(posedge clk) begin
    if (rst_logic | ~patrol_enable) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
      fifo_state         <= F_IDLE;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + 2'(fifo_push);
      fifo_read_pointer  <= fifo_read_pointer + 2'(fifo_pop);
      fifo_count         <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (bg_flush | fifo_pop) begin
        fifo_state <= F_IDLE;
      end else begin
        case (fifo_state)
          F_IDLE: begin
            if (fifo_count != 3'd0) begin
              fifo_state <= F_LOOKUP;
            end
          end
          F_LOOKUP: begin
            if (map_load & (map_pick == USER_FIFO)) begin
              fifo_state <= F_WAIT;
            end
          end
          F_WAIT: begin
            if (fifo_answer) begin
              fifo_state <= F_READY;
            end
          end
          default: begin
            fifo_state <= F_READY;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Resilver walker
  // ==========================================================================

  logic                    resilver_start;
  logic [GRANULE_BITS:0]   resilver_from;
  logic [GRANULE_BITS-1:0] resilver_start_granule;
  logic                    resilver_wrapped;
  logic                    resilver_enable_last;
  logic                    resilver_restart;
  logic [GRANULE_BITS-1:0] resilver_restart_granule;
  logic                    resilver_rewind;
  logic                    resilver_flush;
  logic                    resilver_wrap_now;
  logic [GRANULE_BITS-1:0] resilver_next_granule;
  logic                    resilver_finish;
  logic                    resilver_issued;
  logic                    resilver_last_line;
  logic                    resilver_copy_granule;
  logic                    resilver_ptr_load;
  logic [LINE_BITS-1:0]    resilver_ptr_next;
  logic [LINE_BITS-1:0]    resilver_ptr_step;
  logic                    resilver_ptr_clk;
  logic                    mark_read;
  logic                    mark_write;

  assign resilver_restart         = resilver_enable & (~resilver_enable_last | resilver_ptr_write);
  assign resilver_restart_granule = resilver_ptr_write ? ptr_write_value[LINE_BITS-1 -: GRANULE_BITS] : resilver_ptr[LINE_BITS-1 -: GRANULE_BITS];
  assign resilver_rewind          = (resilver_state == R_COPY) | (resilver_state == R_DRAIN) | (resilver_state == R_CLEAR) | ((resilver_state == R_CLEAR_WAIT) & ~clear_fire);
  assign resilver_flush           = bg_flush & (resilver_state != R_OFF) & (resilver_state != R_MARK) & (resilver_state != R_MARK_WRITE) & ~((resilver_state == R_CLEAR_WAIT) & clear_fire);
  assign resilver_wrap_now        = ~search_found[RESILVER];
  assign resilver_next_granule    = search_found[RESILVER] ? search_above[RESILVER] : search_lowest[RESILVER];
  assign resilver_finish          = ~search_any[RESILVER] | (resilver_wrap_now & resilver_wrapped) | ((resilver_wrap_now | resilver_wrapped) & (resilver_next_granule >= resilver_start_granule));
  assign resilver_issued          = bg_fire & (bg_owner == OWNER_RESILVER);
  assign resilver_last_line       = &resilver_ptr[OFFSET_BITS-1:0];
  assign resilver_ptr_step        = resilver_ptr + 1'b1;
  assign resilver_copy_granule    = mm_rsp_failed[resilver_target] & ~mm_rsp_failed[~resilver_target];
  assign resilver_visit           = resilver_issued;

  always_comb begin
    resilver_ptr_load = 1'b0;
    resilver_ptr_next = resilver_ptr_step;
    if (resilver_ptr_write) begin
      resilver_ptr_load = 1'b1;
      resilver_ptr_next = ptr_write_value;
    end else if (~resilver_enable | resilver_restart) begin
      resilver_ptr_load = 1'b0;
    end else if (resilver_flush) begin
      resilver_ptr_load = resilver_rewind;
      resilver_ptr_next = granule_start(resilver_granule);
    end else if ((resilver_state == R_SEARCH) & search_result[RESILVER]) begin
      resilver_ptr_load = ~resilver_finish & ((resilver_next_granule != resilver_ptr[LINE_BITS-1 -: GRANULE_BITS]) | (resilver_ptr[OFFSET_BITS-1:0] != '0));
      resilver_ptr_next = granule_start(resilver_next_granule);
    end else if ((resilver_state == R_COPY) & resilver_issued) begin
      resilver_ptr_load = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      resilver_state         <= R_OFF;
      resilver_start         <= 1'b0;
      resilver_from          <= '0;
      resilver_granule       <= '0;
      resilver_start_granule <= '0;
      resilver_wrapped       <= 1'b0;
      resilver_enable_last   <= 1'b0;
      resilver_done          <= 1'b0;
      evt_resilvered         <= 1'b0;
    end else begin
      resilver_start       <= 1'b0;
      resilver_enable_last <= resilver_enable;
      evt_resilvered       <= 1'b0;
      if (~resilver_enable) begin
        resilver_state <= R_OFF;
      end else if (resilver_restart) begin
        resilver_state         <= R_SEARCH;
        resilver_start         <= 1'b1;
        resilver_from          <= {1'b0, resilver_restart_granule};
        resilver_start_granule <= resilver_restart_granule;
        resilver_wrapped       <= 1'b0;
        resilver_done          <= 1'b0;
      end else if (resilver_flush) begin
        // Killed reads leave holes, so the granule is copied again from its
        // first line.
        resilver_state <= R_SEARCH;
        resilver_start <= 1'b1;
        if (resilver_rewind) begin
          resilver_from <= {1'b0, resilver_granule};
        end else begin
          resilver_from <= {1'b0, resilver_ptr[LINE_BITS-1 -: GRANULE_BITS]};
        end
      end else begin
        case (resilver_state)
          R_SEARCH: begin
            if (search_result[RESILVER]) begin
              if (resilver_finish) begin
                resilver_state <= R_OFF;
                resilver_done  <= 1'b1;
              end else begin
                resilver_state   <= R_LOOKUP;
                resilver_granule <= resilver_next_granule;
                resilver_wrapped <= resilver_wrapped | resilver_wrap_now;
              end
            end
          end
          R_LOOKUP: begin
            if (map_load & (map_pick == USER_RESILVER)) begin
              resilver_state <= R_WAIT;
            end
          end
          R_WAIT: begin
            if (map_answer & (map_wait_user == USER_RESILVER)) begin
              if (resilver_copy_granule) begin
                resilver_state <= R_COPY;
              end else begin
                resilver_state <= R_SEARCH;
                resilver_start <= 1'b1;
                resilver_from  <= {1'b0, resilver_granule} + 1'b1;
              end
            end
          end
          R_COPY: begin
            if (resilver_issued & resilver_last_line) begin
              resilver_state <= R_DRAIN;
            end
          end
          R_DRAIN: begin
            // Every line issued and no entry of the granule left
            if (~resilver_busy & ~offline_any) begin
              resilver_state <= R_CLEAR;
            end
          end
          R_CLEAR: begin
            if (map_load & (map_pick == USER_CLEAR)) begin
              resilver_state <= R_CLEAR_WAIT;
            end
          end
          R_CLEAR_WAIT: begin
            if (clear_fire) begin
              resilver_state <= R_MARK;
            end
          end
          R_MARK: begin
            if (mark_read) begin
              resilver_state <= R_MARK_WRITE;
            end
          end
          R_MARK_WRITE: begin
            if (mark_write) begin
              resilver_state <= R_SEARCH;
              resilver_start <= 1'b1;
              resilver_from  <= {1'b0, resilver_granule} + 1'b1;
              evt_resilvered <= 1'b1;
            end else begin
              resilver_state <= R_MARK;
            end
          end
          default: begin
            resilver_state <= R_OFF;
          end
        endcase
      end
    end
  end

  mfs_clock_gate u_resilver_ptr_gate (
    .clk       (clk),
    .enable    (resilver_ptr_load | rst_logic),
    .test_mode (test_mode),
    .gated_clk (resilver_ptr_clk)
  );

  always_ff @(posedge resilver_ptr_clk) begin
    if (rst_logic) begin
      resilver_ptr <= '0;
    end else begin
      resilver_ptr <= resilver_ptr_next;
    end
  end

  assign search_start[RESILVER] = resilver_start;
  assign search_from[RESILVER]  = resilver_from;

  // ==========================================================================
  // Resilver progress map
  // ==========================================================================

  // Configuration accesses take the macro first, and an own
  // read-modify-write that loses its write cycle reads the row again.
  logic [127:0] progress_rdata;
  logic [127:0] progress_wdata;
  logic [127:0] progress_mask;
  logic [7:0]   progress_address;
  logic         progress_enable;
  logic         progress_write;
  logic         progress_value;
  logic [6:0]   progress_index;
  logic         pm_write_pending;
  logic [7:0]   pm_row;
  logic [6:0]   pm_index;
  logic         pm_value;

  assign mark_read  = (resilver_state == R_MARK) & ~clear_active & ~pm_write_pending & ~pm_valid;
  assign mark_write = (resilver_state == R_MARK_WRITE) & ~pm_valid;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      pm_write_pending <= 1'b0;
    end else begin
      pm_write_pending <= pm_valid & pm_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pm_valid) begin
      pm_row   <= pm_granule[14:7];
      pm_index <= pm_granule[6:0];
      pm_value <= pm_bit;
    end
  end

  assign progress_index = pm_write_pending ? pm_index : resilver_granule[6:0];
  assign progress_value = pm_write_pending ? pm_value : 1'b1;

  always_comb begin
    progress_mask                 = '0;
    progress_mask[progress_index] = 1'b1;
    progress_wdata                = (progress_rdata & ~progress_mask) | ({128{progress_value}} & progress_mask);
    if (clear_active) begin
      progress_wdata = '0;
    end
  end

  always_comb begin
    progress_enable = 1'b1;
    progress_write  = 1'b0;
    if (clear_active) begin
      progress_address = clear_row;
      progress_write   = 1'b1;
    end else if (pm_write_pending) begin
      progress_address = pm_row;
      progress_write   = 1'b1;
    end else if (pm_valid) begin
      progress_address = pm_granule[14:7];
    end else begin
      progress_address = resilver_granule[14:7];
      progress_enable  = mark_read | mark_write;
      progress_write   = mark_write;
    end
  end

  mfs_map_ram u_rsv (
    .clk     (clk),
    .ce_in   (progress_enable),
    .we_in   (progress_write),
    .addr_in (progress_address),
    .wd_in   (progress_wdata),
    .rd_out  (progress_rdata)
  );

  assign pm_rbit = progress_rdata[pm_index];

  // ==========================================================================
  // Entry table
  // ==========================================================================

  logic [REPAIR_DEPTH-1:0][1:0] pending;
  logic [REPAIR_DEPTH-1:0]      issued;
  logic [REPAIR_DEPTH-1:0]      first_seen;
  logic [REPAIR_DEPTH-1:0]      first_copy;
  logic [REPAIR_DEPTH-1:0][1:0] first_status;
  logic [REPAIR_DEPTH-1:0]      kind_resilver;

  logic                    take;
  logic                    take_start;
  logic                    take_first_end;
  logic                    select;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [1:0]              head_check;
  logic                    lock_valid;
  logic                    lock_channel;
  logic [ENTRY_BITS-1:0]   lock_entry;
  logic [1:0]              lock_check;
  logic                    retire;
  logic [ENTRY_BITS-1:0]   retire_entry;

  // Reads outstanding on an offline channel are lost
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      pending       <= '0;
      issued        <= '0;
      first_seen    <= '0;
      first_copy    <= '0;
      first_status  <= '0;
      kind_resilver <= '0;
    end else begin
      for (int entry = 0; entry < REPAIR_DEPTH; entry++) begin
        if (issue & (reserve_entry == ENTRY_BITS'(entry))) begin
          pending[entry]       <= 2'b00;
          issued[entry]        <= 1'b0;
          first_seen[entry]    <= 1'b0;
          kind_resilver[entry] <= pick_resilver;
        end else begin
          if ((bg_fire | bg_release) & (bg_entry == ENTRY_BITS'(entry))) begin
            issued[entry]  <= 1'b1;
            pending[entry] <= (bg_fire & ~bg_dropped) ? bg_targets : 2'b00;
          end
          if (take_start & (head_entry == ENTRY_BITS'(entry))) begin
            pending[entry][select] <= 1'b0;
          end
          if (take_first_end & (lock_entry == ENTRY_BITS'(entry))) begin
            first_seen[entry]   <= 1'b1;
            first_copy[entry]   <= lock_channel;
            first_status[entry] <= worse(lock_check, head_check);
          end
          if (retire & (retire_entry == ENTRY_BITS'(entry))) begin
            issued[entry] <= 1'b0;
          end
          for (int channel = 0; channel < 2; channel++) begin
            if (offline[channel]) begin
              pending[entry][channel] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Return beat intake
  // ==========================================================================

  // The channel stays locked from beat 0 to beat 1 of a line. Each accepted
  // beat reads its entry's row, which is safe whenever repq does not own the
  // read port.
  role_t                 head_role;
  role_t                 lock_role;
  logic [1:0]            lock_first_status;
  logic                  lock_first_copy;
  logic                  round_robin;
  logic                  head_valid;
  logic                  head_last;
  logic [TAG_BITS-1:0]   head_tag;
  logic                  head_tag_ok;
  logic [BEAT_BITS-1:0]  head_data;
  logic                  can_take;
  logic                  bubble;
  logic                  in_valid;
  role_t                 in_role;
  logic [ENTRY_BITS-1:0] in_entry;
  logic                  in_beat;
  logic                  in_channel;
  logic [1:0]            in_check;
  logic [1:0]            in_first_check;
  logic [1:0]            in_first_status;
  logic                  in_first_copy;
  logic [BEAT_BITS-1:0]  in_data;
  logic                  in_clk;

  assign select     = lock_valid ? lock_channel : (ret_valid[round_robin] ? round_robin : ~round_robin);
  assign head_valid = ret_valid[select];
  assign head_tag   = ret_tag[select];
  assign head_last  = ret_last[select];
  assign head_check = ret_check[select];
  assign head_data  = ret_data[select];
  assign head_entry = head_tag[ENTRY_BITS-1:0];

  // Background tags are 64 + entry
  assign head_tag_ok = head_tag[TAG_BITS-1] & (head_tag[TAG_BITS-2:ENTRY_BITS] == '0);

  // A second copy's beat 1 leaves the next cycle's row write to beat 0
  assign bubble   = in_valid & (in_role == ROLE_SECOND) & in_beat;
  assign can_take = row_read_free & ~bubble;
  assign take     = head_valid & can_take;

  assign ret_ready[0]   = can_take & ~select;
  assign ret_ready[1]   = can_take & select;
  assign return_waiting = |ret_valid;

  always_comb begin
    if (lock_valid) begin
      head_role = lock_role;
    end else if (head_last | ~head_tag_ok | ~pending[head_entry][select]) begin
      head_role = ROLE_DROP;
    end else if (kind_resilver[head_entry]) begin
      head_role = ROLE_RESILVER;
    end else if (first_seen[head_entry]) begin
      head_role = ROLE_SECOND;
    end else begin
      head_role = ROLE_FIRST;
    end
  end

  assign take_start     = take & ~lock_valid & (head_role != ROLE_DROP);
  assign take_first_end = take & lock_valid & (lock_role == ROLE_FIRST);

  assign row_read       = take;
  assign row_read_entry = lock_valid ? lock_entry : head_entry;
  assign row_read_beat  = lock_valid;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      lock_valid        <= 1'b0;
      lock_channel      <= 1'b0;
      lock_role         <= ROLE_DROP;
      lock_entry        <= '0;
      lock_check        <= CHECK_CLEAN;
      lock_first_status <= CHECK_CLEAN;
      lock_first_copy   <= 1'b0;
      round_robin       <= 1'b0;
    end else begin
      if (take_start) begin
        lock_valid        <= 1'b1;
        lock_channel      <= select;
        lock_role         <= head_role;
        lock_entry        <= head_entry;
        lock_check        <= head_check;
        lock_first_status <= first_status[head_entry];
        lock_first_copy   <= first_copy[head_entry];
      end else if ((take & lock_valid) | (lock_valid & offline[lock_channel])) begin
        lock_valid <= 1'b0;
      end
      if (take & ~lock_valid) begin
        round_robin <= ~select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      in_valid        <= 1'b0;
      in_role         <= ROLE_DROP;
      in_entry        <= '0;
      in_beat         <= 1'b0;
      in_channel      <= 1'b0;
      in_check        <= CHECK_CLEAN;
      in_first_check  <= CHECK_CLEAN;
      in_first_status <= CHECK_CLEAN;
      in_first_copy   <= 1'b0;
    end else begin
      in_valid <= take & (head_role != ROLE_DROP);
      if (take) begin
        in_role         <= head_role;
        in_entry        <= row_read_entry;
        in_beat         <= lock_valid;
        in_channel      <= select;
        in_check        <= head_check;
        in_first_check  <= lock_check;
        in_first_status <= lock_first_status;
        in_first_copy   <= lock_first_copy;
      end
    end
  end

  mfs_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (take | rst_logic),
    .test_mode (test_mode),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= head_data;
  end

  // ==========================================================================
  // Compare and row write
  // ==========================================================================

  logic                  beat_differ;
  logic [3:0]            word_differ;
  logic [1:0]            in_line_status;
  logic [1:0]            status_copy0;
  logic [1:0]            status_copy1;
  logic                  source_copy1;
  logic                  both_uncorrectable;
  logic                  rewrite;
  logic                  first_differ;
  logic                  hold_write;
  logic [ENTRY_BITS-1:0] hold_entry;
  logic [BEAT_BITS-1:0]  hold_data;
  logic                  hold_load;
  logic                  hold_clk;

  for (genvar word = 0; word < 4; word++) begin : g_compare
    assign word_differ[word] = |(in_data[64*word +: 64] ^ row_read_data[64*word +: 64]);
  end

  assign beat_differ    = |word_differ;
  assign in_line_status = worse(in_first_check, in_check);
  assign status_copy0   = in_first_copy ? in_line_status : in_first_status;
  assign status_copy1   = in_first_copy ? in_first_status : in_line_status;

  // Copy 1 is the data source when only it is clean, or when it is corrected
  // against an uncorrectable copy 0
  assign source_copy1       = ((status_copy0 != CHECK_CLEAN) & (status_copy1 == CHECK_CLEAN)) | ((status_copy0 == CHECK_UNCORR) & (status_copy1 == CHECK_CORRECTED));
  assign both_uncorrectable = (status_copy0 == CHECK_UNCORR) & (status_copy1 == CHECK_UNCORR);
  assign rewrite            = (source_copy1 != in_first_copy) & ~both_uncorrectable;

  // The rows hold the first copy. When the second copy is the source, its
  // beat 1 is written now and its beat 0 from the hold register next cycle.
  assign hold_load = in_valid & (in_role == ROLE_SECOND) & ~in_beat;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      first_differ <= 1'b0;
      hold_write   <= 1'b0;
      hold_entry   <= '0;
    end else begin
      hold_write <= bubble & rewrite;
      if (hold_load) begin
        first_differ <= beat_differ;
      end
      if (bubble) begin
        hold_entry <= in_entry;
      end
    end
  end

  mfs_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load | rst_logic),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
  end

  assign row_write       = hold_write | (in_valid & ((in_role == ROLE_FIRST) | (in_role == ROLE_RESILVER) | (bubble & rewrite)));
  assign row_write_entry = hold_write ? hold_entry : in_entry;
  assign row_write_beat  = ~hold_write & in_beat;
  assign row_write_data  = hold_write ? hold_data : in_data;

  // ==========================================================================
  // Outcome
  // ==========================================================================

  logic                  line_end;
  logic                  first_alone;
  logic                  out_valid;
  role_t                 out_role;
  logic [ENTRY_BITS-1:0] out_entry;
  logic [1:0]            out_status0;
  logic [1:0]            out_status1;
  logic                  out_differ;
  logic                  out_channel;
  logic                  out_uncorrectable;
  logic [1:0]            out_target;
  logic                  out_report;
  logic                  out_live;
  logic                  out_clean0;
  logic                  out_clean1;

  assign line_end    = in_valid & in_beat;
  assign first_alone = ~pending[in_entry][~in_channel];

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= line_end & ((in_role != ROLE_FIRST) | first_alone);
    end
  end

  always_ff @(posedge clk) begin
    if (line_end) begin
      out_role          <= in_role;
      out_entry         <= in_entry;
      out_status0       <= status_copy0;
      out_status1       <= status_copy1;
      out_differ        <= first_differ | beat_differ;
      out_channel       <= in_channel;
      out_uncorrectable <= in_line_status == CHECK_UNCORR;
    end
  end

  assign out_clean0 = out_status0 == CHECK_CLEAN;
  assign out_clean1 = out_status1 == CHECK_CLEAN;

  // Patrol outcome table
  always_comb begin
    out_target = 2'b00;
    out_report = 1'b0;
    if (out_role == ROLE_RESILVER) begin
      out_target = out_channel ? 2'b01 : 2'b10;
    end else if (out_role == ROLE_SECOND) begin
      if (out_clean0 & out_clean1) begin
        out_target = out_differ ? 2'b10 : 2'b00;
        out_report = out_differ;
      end else if (out_clean1) begin
        out_target = 2'b01;
      end else if (out_clean0) begin
        out_target = 2'b10;
      end else if ((out_status0 == CHECK_UNCORR) & (out_status1 == CHECK_UNCORR)) begin
        out_report = 1'b1;
      end else begin
        out_target = 2'b11;
        out_report = (out_status0 == CHECK_CORRECTED) & (out_status1 == CHECK_CORRECTED) & out_differ;
      end
    end
  end

  assign out_live = out_valid & (out_role == ROLE_SECOND) & ~entry_killed[out_entry];

  // ==========================================================================
  // Entry release
  // ==========================================================================

  // The sweep frees entries whose reads ended without a line end, after a
  // drop, a withdrawal or an offline channel.
  logic [ENTRY_BITS-1:0] sweep_pointer;
  logic                  sweep_inflight;
  logic                  sweep_hit;
  logic                  sweep_release;

  assign sweep_inflight = (lock_valid & (lock_entry == sweep_pointer)) | (in_valid & (in_entry == sweep_pointer)) | (out_valid & (out_entry == sweep_pointer));
  assign sweep_hit      = issued[sweep_pointer] & (pending[sweep_pointer] == 2'b00) & ~sweep_inflight;
  assign sweep_release  = sweep_hit & ~out_valid;
  assign retire         = out_valid | sweep_release;
  assign retire_entry   = out_valid ? out_entry : sweep_pointer;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      sweep_pointer   <= '0;
      complete_valid  <= 1'b0;
      complete_entry  <= '0;
      complete_target <= 2'b00;
      complete_poison <= 1'b0;
    end else begin
      if (~sweep_hit | sweep_release) begin
        sweep_pointer <= (sweep_pointer == ENTRY_BITS'(REPAIR_DEPTH - 1)) ? '0 : sweep_pointer + 1'b1;
      end
      complete_valid  <= retire;
      complete_entry  <= retire_entry;
      complete_target <= out_valid ? out_target : 2'b00;
      complete_poison <= out_valid & (out_role == ROLE_RESILVER) & out_uncorrectable;
    end
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  assign patrol_active   = patrol_enable & (walk_state != W_EMPTY);
  assign resilver_active = resilver_state != R_OFF;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      evt_patrol   <= 1'b0;
      evt_mismatch <= 1'b0;
      evt_dropped  <= 1'b0;
    end else begin
      evt_patrol   <= out_live;
      evt_mismatch <= out_live & out_report;
      evt_dropped  <= patrol_request_valid & patrol_enable & fifo_full;
    end
  end

endmodule
