// ============================================================================
// mfs_steer.sv : failed-map lookup, copy choice, tag allocation
// ============================================================================

module mfs_steer
  import mfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_logic,
  input  logic                    test_mode,

  // intake register
  input  logic                    intake_valid,
  input  logic [2:0]              intake_op,
  input  logic [30:0]             intake_addr,
  input  logic                    intake_bit,
  output logic                    steer_ready,

  // decode register
  input  logic                    dec_valid,
  input  kind_t                   dec_kind,
  input  logic [LINE_BITS-1:0]    dec_line,
  input  logic                    dec_mirrored,
  input  logic                    dec_channel,
  input  logic [ID_BITS-1:0]      dec_id,

  // configuration
  input  logic [1:0]              offline,
  input  logic [GRANULE_BITS-1:0] map_addr_granule,
  input  logic [1:0]              map_addr_map,
  input  logic [63:0]             cfg_rdata,
  input  logic                    cfg_rerror,
  input  logic                    ctrl_online,

  // map clear after reset
  output logic                    map_ready,
  output logic                    clear_active,
  output logic [7:0]              clear_row,

  // stream to order
  output logic                    st_valid,
  output logic                    st_write,
  output logic [LINE_BITS-1:0]    st_line,
  output logic [5:0]              st_tag,
  output logic [1:0]              st_target,
  output logic                    st_mirrored,
  input  logic                    st_ready,
  output logic                    stream_busy,
  output logic [LINE_BITS-1:0]    st_next_line,
  output logic                    st_head_load,

  // retry row write
  output logic                    alloc_valid,
  output logic [5:0]              alloc_tag,
  output logic [LINE_BITS-1:0]    alloc_line,
  output logic [ID_BITS-1:0]      alloc_id,
  output logic                    alloc_copy,
  output logic                    alloc_other_failed,
  output logic                    alloc_mirrored,

  // tag release
  input  logic [DEMAND_TAGS-1:0]  tag_release,

  // immediate responses
  output logic                    imm_valid,
  output logic [ID_BITS-1:0]      imm_id,
  output logic [1:0]              imm_status,
  output logic [63:0]             imm_data,
  output logic                    imm_two_beats,
  input  logic                    imm_ready,

  // map maintenance port
  input  logic                    mm_valid,
  input  logic                    mm_clear,
  input  logic                    mm_copy,
  input  logic [GRANULE_BITS-1:0] mm_granule,
  output logic                    mm_ready,
  output logic                    mm_rsp_valid,
  output logic [1:0]              mm_rsp_failed,

  // failed bits of missed writes
  input  logic                    mk_valid,
  input  logic                    mk_copy,
  input  logic [GRANULE_BITS-1:0] mk_granule,
  output logic                    mk_ready,
  input  logic                    mk_urgent,
  input  logic                    mark_busy,

  // progress map access
  output logic                    pm_valid,
  output logic                    pm_write,
  output logic [GRANULE_BITS-1:0] pm_granule,
  output logic                    pm_bit,
  input  logic                    pm_rbit
);

  localparam int ORDER_DEPTH = 3;
  localparam int IMM_DEPTH   = 2;

  typedef struct packed {
    logic                 write;
    logic [LINE_BITS-1:0] line;
    logic [5:0]           tag;
    logic [1:0]           target;
    logic                 mirrored;
  } order_entry_t;

  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [1:0]         status;
    logic [63:0]        data;
    logic               two_beats;
  } imm_entry_t;

  // ==========================================================================
  // Map clear after reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      clear_active <= 1'b1;
      clear_row    <= '0;
      map_ready    <= 1'b0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF) begin
        clear_active <= 1'b0;
        map_ready    <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Intake view, cycle 1
  // ==========================================================================

  logic                    intake_cfg;
  logic                    intake_map;
  logic                    intake_map_write;
  logic                    map_write_wait;
  logic                    online_wait;
  logic                    mark_take;
  logic                    intake_read;
  logic                    stream_lookup;
  logic                    advance;
  logic [7:0]              stream_row;
  logic [GRANULE_BITS-1:0] stream_granule;

  assign intake_cfg       = (intake_op == OP_CFG_WRITE) | (intake_op == OP_CFG_READ);
  assign intake_map       = intake_cfg & (intake_addr[30:8] == '0) & (intake_addr[7:0] == REG_MAP_DATA);
  assign intake_map_write = intake_map & (intake_op == OP_CFG_WRITE) & ~map_addr_map[1];
  assign advance          = intake_valid & steer_ready;
  assign stream_granule   = intake_map ? map_addr_granule : intake_addr[29:15];
  assign stream_row       = stream_granule[14:7];

  // Only reads and MAP_DATA accesses look up the maps. A read is looked up
  // in every cycle that it sits in the intake, so the macro address never
  // waits for steer_ready. A MAP_DATA access waits while a failed bit of a
  // missed write is to be set. A read leaves out the map of a copy whose
  // channel is offline, since its choice never reads that copy's bit: only a
  // CTRL write behind the read can bring the channel back, after the read's
  // cycle 2.
  logic       lookup_want;
  logic [1:0] lookup_copy;
  logic [1:0] lookup_ce;

  assign intake_read   = intake_valid & (intake_op == OP_READ);
  assign lookup_want   = intake_read | (intake_valid & intake_map & ~map_write_wait & ~mark_wait);
  assign lookup_copy   = {2{lookup_want}} & ~({2{intake_read}} & offline);
  assign stream_lookup = lookup_want & ~(mark_take & mark_clash);
  assign lookup_ce     = {2{stream_lookup}} & lookup_copy;

  // ==========================================================================
  // Map port
  // ==========================================================================

  // The two macros have one port each. Stream lookups take a port first.
  // The failed bit of a missed write belongs to a copy whose channel is
  // offline, since the CTRL write that brings the channel back waits for it,
  // so reads leave that copy's port to it and no read's choice depends on
  // it. Should a lookup want that port, the bit takes a cycle in which no
  // read waits for it, or any cycle while a further missed write, and with
  // it the mirrored writes, waits behind it.
  // A bit in the row of the pending write, or of the row last written from
  // it, is merged into that row without a read, so that a stream of missed
  // writes to one row costs one port cycle for each write back.
  // A map write reads its row and writes it back in the next cycle if the
  // port is free, or else holds it as the pending write until a free cycle.
  // Lookups see the held write through the forward below. One write is in
  // flight at a time. A MAP_DATA write may follow one of the same bit,
  // because it rewrites that bit.
  logic                    aux_valid;
  logic                    aux_stream;
  logic                    aux_write;
  logic [1:0]              aux_map;
  logic [GRANULE_BITS-1:0] aux_granule;
  logic                    aux_value;
  logic                    aux_rmw;
  logic                    aux_clk;
  logic [1:0]              port_free;
  logic                    mark_clash;
  logic                    write_now;
  logic                    hold_now;
  logic                    drain_now;
  logic                    mm_grant;
  logic                    mk_grant;
  logic                    mark_skip;
  logic                    marked_valid;
  logic                    marked_copy;
  logic [GRANULE_BITS-1:0] marked_granule;
  logic                    pend_valid;
  logic                    pend_copy;
  logic [GRANULE_BITS-1:0] pend_granule;
  logic                    pend_value;
  logic [127:0]            pend_row;
  logic                    pend_clk;
  logic                    pend_row_clk;
  logic                    pend_same;
  logic                    pend_merged;
  logic                    row_known;
  logic                    known_valid;
  logic                    mark_merge;
  logic                    mark_wait;
  logic                    aux_same;

  assign aux_rmw   = aux_valid & aux_write & ~aux_map[1];
  assign port_free = {2{~clear_active}} & ~lookup_ce;
  assign write_now = aux_rmw & port_free[aux_map[0]];
  assign hold_now  = aux_rmw & ~port_free[aux_map[0]];
  assign drain_now = pend_valid & port_free[pend_copy] & ~aux_rmw;

  assign pend_same      = (pend_granule == map_addr_granule) & (pend_copy == map_addr_map[0]);
  assign aux_same       = (aux_granule == map_addr_granule) & (aux_map[0] == map_addr_map[0]);
  assign map_write_wait = intake_map_write & ((pend_valid & ~pend_same) | (aux_rmw & ~aux_same));

  // A CTRL write that brings a channel back waits until every request ahead
  // has entered the queues and every failed bit of a missed write is set.
  assign online_wait = ctrl_online & (dec_valid | st_valid | mark_busy | pend_merged);

  // Merged bits are not forwarded, so MAP_DATA accesses wait for them
  assign mark_wait  = mk_valid | pend_merged;
  assign mark_merge = mk_valid & ~mark_skip & ~clear_active & ~aux_rmw & row_known & (pend_copy == mk_copy) & (pend_granule[14:7] == mk_granule[14:7]);

  assign mark_clash = lookup_copy[mk_copy] | (pend_valid & lookup_copy[pend_copy]);
  assign mark_take  = mk_valid & ~mark_skip & ~mark_merge & ~clear_active & ~aux_rmw & (~mark_clash | mk_urgent);
  assign mk_grant   = mark_take & ~pend_valid;
  assign mm_grant   = mm_valid & ~mk_valid & (&port_free) & ~aux_rmw & ~pend_valid;
  assign mk_ready = mk_grant | mark_skip | mark_merge;
  assign mm_ready = mm_grant;

  // A bit just set by the last mark needs no second write, until another
  // write of the failed maps may have cleared it.
  assign mark_skip = mk_valid & marked_valid & (marked_copy == mk_copy) & (marked_granule == mk_granule);

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      marked_valid <= 1'b0;
    end else if (mk_grant) begin
      marked_valid <= 1'b1;
    end else if ((advance & intake_map_write) | (mm_grant & mm_clear)) begin
      marked_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mk_grant) begin
      marked_copy    <= mk_copy;
      marked_granule <= mk_granule;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      aux_valid <= 1'b0;
    end else begin
      aux_valid <= (advance & intake_map) | mk_grant | mm_grant;
    end
  end

  mfs_clock_gate u_aux_gate (
    .clk       (clk),
    .enable    ((intake_valid & intake_map) | mk_grant | mm_grant | rst_logic),
    .test_mode (test_mode),
    .gated_clk (aux_clk)
  );

  always_ff @(posedge aux_clk) begin
    if (mk_grant) begin
      aux_stream  <= 1'b0;
      aux_write   <= 1'b1;
      aux_map     <= {1'b0, mk_copy};
      aux_granule <= mk_granule;
      aux_value   <= 1'b1;
    end else if (mm_grant) begin
      aux_stream  <= 1'b0;
      aux_write   <= mm_clear;
      aux_map     <= {1'b0, mm_copy};
      aux_granule <= mm_granule;
      aux_value   <= 1'b0;
    end else begin
      aux_stream  <= 1'b1;
      aux_write   <= intake_op == OP_CFG_WRITE;
      aux_map     <= map_addr_map;
      aux_granule <= map_addr_granule;
      aux_value   <= intake_bit;
    end
  end

  // ==========================================================================
  // Map macros
  // ==========================================================================

  logic [127:0] map_row0;
  logic [127:0] map_row1;
  logic [127:0] aux_row;
  logic [127:0] map_wdata;
  logic [1:0][7:0] map_addr;
  logic [1:0]   map_ce;
  logic [1:0]   map_we;

  // The row read in the cycle before, with the written bit
  always_comb begin
    aux_row                   = aux_map[0] ? map_row1 : map_row0;
    aux_row[aux_granule[6:0]] = aux_value;
  end

  always_comb begin
    if (clear_active) begin
      map_wdata = '0;
    end else if (aux_rmw) begin
      map_wdata = aux_row;
    end else begin
      map_wdata = pend_row;
    end
  end

  // A write, a bit's row read and a maintenance read never share a cycle, so
  // each port takes the one that is active when no lookup has it.
  for (genvar copy = 0; copy < 2; copy++) begin : g_map_port
    logic row_write;

    always_comb begin
      if (clear_active) begin
        map_addr[copy] = clear_row;
      end else if (lookup_ce[copy]) begin
        map_addr[copy] = stream_row;
      end else if (aux_rmw) begin
        map_addr[copy] = aux_granule[14:7];
      end else if (pend_valid) begin
        map_addr[copy] = pend_granule[14:7];
      end else if (mk_valid) begin
        map_addr[copy] = mk_granule[14:7];
      end else begin
        map_addr[copy] = mm_granule[14:7];
      end
    end

    assign row_write    = (write_now & (aux_map[0] == 1'(copy))) | (drain_now & (pend_copy == 1'(copy)));
    assign map_ce[copy] = clear_active | lookup_ce[copy] | (mk_grant & (mk_copy == 1'(copy))) | mm_grant | row_write;
    assign map_we[copy] = clear_active | row_write;
  end

  mfs_map_ram u_fmap0 (
    .clk     (clk),
    .ce_in   (map_ce[0]),
    .we_in   (map_we[0]),
    .addr_in (map_addr[0]),
    .wd_in   (map_wdata),
    .rd_out  (map_row0)
  );

  mfs_map_ram u_fmap1 (
    .clk     (clk),
    .ce_in   (map_ce[1]),
    .we_in   (map_we[1]),
    .addr_in (map_addr[1]),
    .wd_in   (map_wdata),
    .rd_out  (map_row1)
  );

  // ==========================================================================
  // Pending map write
  // ==========================================================================

  // The pending row, or the row last written from it until another write,
  // holds the macro's newest contents of that row
  assign row_known = pend_valid | known_valid;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      pend_valid  <= 1'b0;
      pend_merged <= 1'b0;
      known_valid <= 1'b0;
    end else begin
      pend_valid  <= hold_now | mark_merge | (pend_valid & ~drain_now & ~aux_rmw);
      pend_merged <= mark_merge | (pend_merged & ~drain_now);
      known_valid <= drain_now | (known_valid & ~write_now & ~clear_active);
    end
  end

  mfs_clock_gate u_pend_gate (
    .clk       (clk),
    .enable    (hold_now | rst_logic),
    .test_mode (test_mode),
    .gated_clk (pend_clk)
  );

  mfs_clock_gate u_pend_row_gate (
    .clk       (clk),
    .enable    (hold_now | mark_merge | rst_logic),
    .test_mode (test_mode),
    .gated_clk (pend_row_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_copy    <= aux_map[0];
    pend_granule <= aux_granule;
    pend_value   <= aux_value;
  end

  always_ff @(posedge pend_row_clk) begin
    if (hold_now) begin
      pend_row <= aux_row;
    end else begin
      pend_row <= pend_row | (128'd1 << mk_granule[6:0]);
    end
  end

  // ==========================================================================
  // Copy choice, cycle 2
  // ==========================================================================

  // The bit index is decoded in the cycle of the row read, and only the
  // AND-OR of the map row is left behind the macro access. The index is taken
  // with every row read of the stream or of maintenance, and one bit select
  // serves both. A write not yet in the macro is forwarded by a compare in
  // the same cycle.
  logic [6:0]              lookup_index;
  logic [7:0]              index_low;
  logic [15:0]             index_high;
  logic                    index_clk;
  logic                    forward_source;
  logic                    forward_copy;
  logic [GRANULE_BITS-1:0] forward_granule;
  logic [1:0]              forward_hit;
  logic                    forward_value;

  always_comb begin
    if (stream_lookup) begin
      lookup_index = stream_granule[6:0];
    end else if (mk_valid) begin
      lookup_index = mk_granule[6:0];
    end else begin
      lookup_index = mm_granule[6:0];
    end
  end

  mfs_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (stream_lookup | mk_grant | mm_grant | rst_logic),
    .test_mode (test_mode),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_low  <= 8'(1 << lookup_index[2:0]);
    index_high <= 16'(1 << lookup_index[6:3]);
  end

  // The write held after this cycle: the one taken now, else the pending one
  assign forward_source  = hold_now | (pend_valid & ~aux_rmw);
  assign forward_copy    = hold_now ? aux_map[0] : pend_copy;
  assign forward_granule = hold_now ? aux_granule : pend_granule;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      forward_hit <= '0;
    end else begin
      forward_hit[0] <= stream_lookup & forward_source & ~forward_copy & (forward_granule == stream_granule);
      forward_hit[1] <= stream_lookup & forward_source & forward_copy & (forward_granule == stream_granule);
    end
  end

  always_ff @(posedge clk) begin
    forward_value <= hold_now ? aux_value : pend_value;
  end

  function automatic logic select_bit(input logic [127:0] row, input logic [7:0] low, input logic [15:0] high);
    logic [15:0] group;
    for (int index = 0; index < 16; index++) begin
      group[index] = |(row[8*index +: 8] & low);
    end
    return |(group & high);
  endfunction

  logic       failed0;
  logic       failed1;
  logic       copy0_ok;
  logic       copy1_ok;
  logic       dec_read;
  logic       read_copy;
  logic       read_poisoned;
  logic       read_other_failed;
  logic [1:0] dec_target;
  logic       read_dropped;

  assign failed0  = forward_hit[0] ? forward_value : select_bit(map_row0, index_low, index_high);
  assign failed1  = forward_hit[1] ? forward_value : select_bit(map_row1, index_low, index_high);
  assign copy0_ok = ~failed0 & ~offline[0];
  assign copy1_ok = ~failed1 & ~offline[1];
  assign dec_read = dec_valid & (dec_kind == KIND_READ);

  assign read_dropped = dec_read & read_poisoned;

  always_comb begin
    if (dec_mirrored) begin
      read_copy         = ~copy0_ok;
      read_poisoned     = ~copy0_ok & ~copy1_ok;
      read_other_failed = ~copy0_ok | ~copy1_ok;
    end else begin
      read_copy         = dec_channel;
      read_poisoned     = offline[dec_channel];
      read_other_failed = 1'b1;
    end
  end

  // A write takes the offline bits of its own place in the order. A channel
  // that comes back online before the write enters the queues must not get it.
  always_comb begin
    if (dec_kind == KIND_READ) begin
      dec_target = read_copy ? 2'b10 : 2'b01;
    end else if (dec_kind == KIND_ERR_WRITE) begin
      dec_target = 2'b00;
    end else if (dec_mirrored) begin
      dec_target = ~offline;
    end else begin
      dec_target = (dec_channel ? 2'b10 : 2'b01) & ~offline;
    end
  end

  // ==========================================================================
  // MAP_DATA reads and maintenance answers
  // ==========================================================================

  // The resilver progress map is read in the intake cycle. A progress read
  // right behind a progress write of the same bit takes the written value,
  // because that write holds the macro in the read's cycle.
  logic dec_map_read;
  logic map_bit;
  logic progress_wrote;
  logic progress_value;
  logic progress_forward;
  logic progress_forward_value;

  assign dec_map_read = aux_valid & aux_stream & ~aux_write;
  assign pm_valid     = intake_valid & intake_map & (map_addr_map == 2'd2);
  assign pm_write     = advance & (intake_op == OP_CFG_WRITE);
  assign pm_granule   = map_addr_granule;
  assign pm_bit       = intake_bit;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      progress_wrote   <= 1'b0;
      progress_forward <= 1'b0;
      mm_rsp_valid     <= 1'b0;
    end else begin
      progress_wrote   <= pm_valid & pm_write;
      progress_forward <= progress_wrote;
      mm_rsp_valid     <= aux_valid & ~aux_stream & ~aux_write;
    end
  end

  always_ff @(posedge clk) begin
    progress_value         <= intake_bit;
    progress_forward_value <= progress_value;
    if (aux_valid) begin
      mm_rsp_failed <= {failed1, failed0};
    end
  end

  always_comb begin
    if (aux_map == 2'd2) begin
      map_bit = progress_forward ? progress_forward_value : pm_rbit;
    end else if (aux_map == 2'd3) begin
      map_bit = 1'b0;
    end else begin
      map_bit = aux_map[0] ? failed1 : failed0;
    end
  end

  // ==========================================================================
  // Demand tags
  // ==========================================================================

  // The next tag and the free counts are scanned ahead for both outcomes of
  // cycle 2. An allocation only selects between the two finished scans.
  typedef struct packed {
    logic       any;
    logic       two;
    logic [5:0] index;
  } free_scan_t;

  function automatic free_scan_t scan_free(input logic [DEMAND_TAGS-1:0] free);
    logic [DEMAND_TAGS-1:0]      any_level;
    logic [DEMAND_TAGS-1:0]      two_level;
    logic [DEMAND_TAGS-1:0][5:0] index_level;
    free_scan_t                  result;
    any_level   = free;
    two_level   = '0;
    index_level = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (DEMAND_TAGS >> (level + 1)); node++) begin
        two_level[node]   = two_level[2*node] | two_level[2*node+1] | (any_level[2*node] & any_level[2*node+1]);
        index_level[node] = any_level[2*node] ? index_level[2*node] : (index_level[2*node+1] | 6'(1 << level));
        any_level[node]   = any_level[2*node] | any_level[2*node+1];
      end
    end
    result.any   = any_level[0];
    result.two   = two_level[0];
    result.index = index_level[0];
    return result;
  endfunction

  logic [DEMAND_TAGS-1:0] tag_free;
  logic [DEMAND_TAGS-1:0] free_keep;
  logic [DEMAND_TAGS-1:0] free_taken;
  logic [DEMAND_TAGS-1:0] free_back;
  logic [5:0]             tag_next;
  logic                   tag_one_free;
  logic                   tag_two_free;
  logic                   tag_room;
  logic                   tag_taken;
  logic                   poison_release;
  logic [5:0]             poison_tag;
  free_scan_t             scan_keep;
  free_scan_t             scan_taken;

  // Every read takes its tag in cycle 2, and a read answered poisoned puts it
  // back one cycle later. The late map bit never selects the free mask.
  assign tag_taken  = dec_read & ~read_poisoned;
  assign free_keep  = tag_free | tag_release;
  assign free_taken = (tag_free & ~(DEMAND_TAGS'(1) << tag_next)) | tag_release;
  assign free_back  = DEMAND_TAGS'(poison_release) << poison_tag;
  assign scan_keep  = scan_free(free_keep);
  assign scan_taken = scan_free(free_taken);

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      tag_free       <= '1;
      tag_next       <= '0;
      tag_one_free   <= 1'b1;
      tag_two_free   <= 1'b1;
      poison_release <= 1'b0;
      poison_tag     <= '0;
    end else begin
      tag_free       <= (dec_read ? free_taken : free_keep) | free_back;
      tag_next       <= dec_read ? scan_taken.index : scan_keep.index;
      tag_one_free   <= dec_read ? scan_taken.any : scan_keep.any;
      tag_two_free   <= dec_read ? scan_taken.two : scan_keep.two;
      poison_release <= read_dropped;
      poison_tag     <= tag_next;
    end
  end

  assign tag_room = dec_read ? tag_two_free : tag_one_free;

  // ==========================================================================
  // Retry row write
  // ==========================================================================

  logic alloc_clk;

  mfs_clock_gate u_alloc_gate (
    .clk       (clk),
    .enable    (dec_read | rst_logic),
    .test_mode (test_mode),
    .gated_clk (alloc_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= tag_taken;
    end
  end

  // The tag is the retry table's write address, so it is reset like the
  // write enable and the macro never sees an unknown address after reset.
  always_ff @(posedge alloc_clk) begin
    if (rst_logic) begin
      alloc_tag <= '0;
    end else begin
      alloc_tag <= tag_next;
    end
  end

  always_ff @(posedge alloc_clk) begin
    alloc_line         <= dec_line;
    alloc_id           <= dec_id;
    alloc_copy         <= read_copy;
    alloc_other_failed <= read_other_failed;
    alloc_mirrored     <= dec_mirrored;
  end

  // ==========================================================================
  // Stream queue to order
  // ==========================================================================

  // The head is a register of its own, so order sees flip-flops. Requests are
  // written from cycle 2 with early enables and only their held flags wait for
  // the map bit, because a poisoned read is dropped. Behind the head stand two
  // entries, and the head is never empty while they hold a request.
  order_entry_t       order_in;
  order_entry_t       order_head;
  order_entry_t [1:0] order_back;
  logic [1:0]         order_back_held;
  logic               order_back_wptr;
  logic               order_back_rptr;
  logic               order_back_any;
  logic               order_write;
  logic               order_push;
  logic               order_pop;
  logic               order_head_load;
  logic               order_to_head;
  logic               order_to_back;
  logic               order_room;
  logic               order_head_clk;

  assign order_write     = dec_valid & ((dec_kind == KIND_READ) | (dec_kind == KIND_WRITE) | (dec_kind == KIND_ERR_WRITE));
  assign order_push      = order_write & ~read_dropped;
  assign order_pop       = st_valid & st_ready;
  assign order_back_any  = order_back_held != 2'b00;
  assign order_head_load = ~st_valid | order_pop;
  assign order_to_head   = order_head_load & ~order_back_any;
  assign order_to_back   = order_push & ~order_to_head;

  // Room for the request now in decode and the one that may follow it
  always_comb begin
    case ({st_valid, order_back_held})
      3'b000:  order_room = 1'b1;
      3'b100:  order_room = 1'b1;
      3'b111:  order_room = 1'b0;
      default: order_room = ~order_write;
    endcase
  end

  assign order_in.write    = dec_kind != KIND_READ;
  assign order_in.line     = dec_line;
  assign order_in.tag      = tag_next;
  assign order_in.target   = dec_target;
  assign order_in.mirrored = dec_mirrored & (dec_kind == KIND_WRITE);

  mfs_clock_gate u_order_head_gate (
    .clk       (clk),
    .enable    (order_head_load | rst_logic),
    .test_mode (test_mode),
    .gated_clk (order_head_clk)
  );

  always_ff @(posedge order_head_clk) begin
    order_head <= order_back_any ? order_back[order_back_rptr] : order_in;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_order_back
    logic         entry_clk;
    order_entry_t entry_q;

    mfs_clock_gate u_gate (
      .clk       (clk),
      .enable    ((order_write & (order_back_wptr == slot[0])) | rst_logic),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= order_in;
    end

    always_ff @(posedge clk) begin
      if (rst_logic) begin
        order_back_held[slot] <= 1'b0;
      end else if (order_to_back & (order_back_wptr == slot[0])) begin
        order_back_held[slot] <= 1'b1;
      end else if (order_head_load & (order_back_rptr == slot[0])) begin
        order_back_held[slot] <= 1'b0;
      end
    end

    assign order_back[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      st_valid        <= 1'b0;
      order_back_wptr <= 1'b0;
      order_back_rptr <= 1'b0;
    end else begin
      if (order_head_load) begin
        st_valid <= order_back_any | order_push;
      end
      order_back_wptr <= order_back_wptr ^ order_to_back;
      order_back_rptr <= order_back_rptr ^ (order_head_load & order_back_any);
    end
  end

  assign st_write    = order_head.write;
  assign st_line     = order_head.line;
  assign st_tag      = order_head.tag;
  assign st_target   = order_head.target;
  assign st_mirrored = order_head.mirrored;
  assign stream_busy = intake_valid | dec_valid | st_valid;

  // The line at the head after this edge, for the write matches
  assign st_next_line = order_back_any ? order_back[order_back_rptr].line : dec_line;
  assign st_head_load = order_head_load;

  // ==========================================================================
  // Immediate response queue to rsp
  // ==========================================================================

  // A head register and one entry behind it, written like the stream queue
  imm_entry_t imm_in;
  imm_entry_t imm_head;
  imm_entry_t imm_back;
  logic       imm_back_held;
  logic       imm_from_dec;
  logic       imm_write;
  logic       imm_push;
  logic       imm_pop;
  logic       imm_head_load;
  logic       imm_to_back;
  logic       imm_room;
  logic [1:0] imm_after;
  logic       imm_head_clk;
  logic       imm_back_clk;

  assign imm_from_dec  = dec_valid & ((dec_kind == KIND_READ) | (dec_kind == KIND_ERR_READ) | (dec_kind == KIND_ERR_OTHER) | (dec_kind == KIND_CFG_READ));
  assign imm_write     = imm_from_dec;
  assign imm_push      = imm_from_dec & ~(dec_read & ~read_poisoned);
  assign imm_pop       = imm_valid & imm_ready;
  assign imm_head_load = ~imm_valid | imm_pop;
  assign imm_to_back   = imm_push & ~(imm_head_load & ~imm_back_held);
  assign imm_after     = 2'(imm_valid) + 2'(imm_back_held) + 2'(imm_from_dec) - 2'(imm_pop);
  assign imm_room      = imm_after <= 2'd1;

  always_comb begin
    imm_in.id        = dec_id;
    imm_in.status    = STATUS_DECODE;
    imm_in.data      = '0;
    imm_in.two_beats = 1'b1;
    case (dec_kind)
      KIND_READ: begin
        imm_in.status = STATUS_POISONED;
      end
      KIND_CFG_READ: begin
        imm_in.status    = (cfg_rerror & ~dec_map_read) ? STATUS_DECODE : STATUS_OK;
        imm_in.data      = dec_map_read ? {63'b0, map_bit} : cfg_rdata;
        imm_in.two_beats = 1'b0;
      end
      KIND_ERR_OTHER: begin
        imm_in.two_beats = 1'b0;
      end
      default: begin
      end
    endcase
  end

  mfs_clock_gate u_imm_head_gate (
    .clk       (clk),
    .enable    (imm_head_load | rst_logic),
    .test_mode (test_mode),
    .gated_clk (imm_head_clk)
  );

  mfs_clock_gate u_imm_back_gate (
    .clk       (clk),
    .enable    (imm_write | rst_logic),
    .test_mode (test_mode),
    .gated_clk (imm_back_clk)
  );

  always_ff @(posedge imm_head_clk) begin
    imm_head <= imm_back_held ? imm_back : imm_in;
  end

  always_ff @(posedge imm_back_clk) begin
    imm_back <= imm_in;
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      imm_valid     <= 1'b0;
      imm_back_held <= 1'b0;
    end else begin
      if (imm_head_load) begin
        imm_valid <= imm_back_held | imm_push;
      end
      imm_back_held <= imm_to_back | (imm_back_held & ~imm_head_load);
    end
  end

  assign imm_id        = imm_head.id;
  assign imm_status    = imm_head.status;
  assign imm_data      = imm_head.data;
  assign imm_two_beats = imm_head.two_beats;

  // ==========================================================================
  // Stream ready
  // ==========================================================================

  // A request may enter decode only if cycle 2 can take it whatever its kind:
  // room in both queues, a tag, and a map port that no map access holds.
  assign steer_ready = ~clear_active & ~(intake_read & ~stream_lookup) & ~(intake_map & mark_wait) & ~map_write_wait & ~online_wait & order_room & imm_room & tag_room;

endmodule
