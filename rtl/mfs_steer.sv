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
  input  logic                    st_ready,
  output logic                    stream_busy,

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

  logic       intake_cfg;
  logic       intake_map;
  logic       advance;
  logic [7:0] stream_row;

  assign intake_cfg = (intake_op == OP_CFG_WRITE) | (intake_op == OP_CFG_READ);
  assign intake_map = intake_cfg & (intake_addr[30:8] == '0) & (intake_addr[7:0] == REG_MAP_DATA);
  assign advance    = intake_valid & steer_ready;
  assign stream_row = intake_map ? map_addr_granule[14:7] : intake_addr[29:22];

  // ==========================================================================
  // Auxiliary map access: MAP_DATA and maintenance
  // ==========================================================================

  // One access at a time owns the cycle after its row read, for the bit
  // select of a lookup or MAP_DATA read or for the row write of a
  // read-modify-write. The maps are read whenever the intake holds a request,
  // advancing or not, and the macro address and enable never wait for
  // steer_ready. A row read for a request that does not advance is not used.
  logic                    aux_valid;
  logic                    aux_stream;
  logic                    aux_write;
  logic [1:0]              aux_map;
  logic [GRANULE_BITS-1:0] aux_granule;
  logic                    aux_value;
  logic                    aux_stall;
  logic                    mm_grant;
  logic                    rmw_now;

  assign rmw_now  = aux_valid & aux_write & ~aux_map[1];
  assign mm_grant = mm_valid & ~clear_active & ~rmw_now & ~intake_valid;
  assign mm_ready = mm_grant;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      aux_valid <= 1'b0;
      aux_stall <= 1'b0;
    end else begin
      aux_valid <= (advance & intake_map) | mm_grant;
      aux_stall <= aux_valid & aux_stream;
    end
  end

  logic aux_clk;

  mfs_clock_gate u_aux_gate (
    .clk       (clk),
    .enable    ((intake_valid & intake_map) | mm_grant | rst_logic),
    .test_mode (test_mode),
    .gated_clk (aux_clk)
  );

  always_ff @(posedge aux_clk) begin
    if (intake_valid) begin
      aux_stream  <= 1'b1;
      aux_write   <= intake_op == OP_CFG_WRITE;
      aux_map     <= map_addr_map;
      aux_granule <= map_addr_granule;
      aux_value   <= intake_bit;
    end else begin
      aux_stream  <= 1'b0;
      aux_write   <= mm_clear;
      aux_map     <= {1'b0, mm_copy};
      aux_granule <= mm_granule;
      aux_value   <= 1'b0;
    end
  end

  // ==========================================================================
  // Map macros
  // ==========================================================================

  logic [127:0] map_row0;
  logic [127:0] map_row1;
  logic [127:0] rmw_source;
  logic [127:0] map_wdata;
  logic [7:0]   map_addr;
  logic [1:0]   map_ce;
  logic [1:0]   map_we;

  assign rmw_source = aux_map[0] ? map_row1 : map_row0;

  always_comb begin
    map_wdata = rmw_source;
    map_wdata[aux_granule[6:0]] = aux_value;
    if (clear_active) begin
      map_wdata = '0;
    end
  end

  always_comb begin
    if (clear_active) begin
      map_addr = clear_row;
    end else if (rmw_now) begin
      map_addr = aux_granule[14:7];
    end else if (intake_valid) begin
      map_addr = stream_row;
    end else begin
      map_addr = mm_granule[14:7];
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_map_port
    assign map_ce[copy] = clear_active | intake_valid | mm_valid | (rmw_now & (aux_map[0] == 1'(copy)));
    assign map_we[copy] = clear_active | (rmw_now & (aux_map[0] == 1'(copy)));
  end

  mfs_map_ram u_fmap0 (
    .clk     (clk),
    .ce_in   (map_ce[0]),
    .we_in   (map_we[0]),
    .addr_in (map_addr),
    .wd_in   (map_wdata),
    .rd_out  (map_row0)
  );

  mfs_map_ram u_fmap1 (
    .clk     (clk),
    .ce_in   (map_ce[1]),
    .we_in   (map_we[1]),
    .addr_in (map_addr),
    .wd_in   (map_wdata),
    .rd_out  (map_row1)
  );

  // ==========================================================================
  // Copy choice, cycle 2
  // ==========================================================================

  // The bit index is decoded in the cycle of the row read, and only the
  // AND-OR of the map row is left behind the macro access. The index is taken
  // with every row read of the stream or of maintenance, and one bit select
  // serves both.
  logic [6:0]  index_next;
  logic [7:0]  index_low;
  logic [15:0] index_high;
  logic        index_clk;

  always_comb begin
    if (!intake_valid) begin
      index_next = mm_granule[6:0];
    end else if (intake_map) begin
      index_next = map_addr_granule[6:0];
    end else begin
      index_next = intake_addr[21:15];
    end
  end

  mfs_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (intake_valid | mm_grant | rst_logic),
    .test_mode (test_mode),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_low  <= 8'(1 << index_next[2:0]);
    index_high <= 16'(1 << index_next[6:3]);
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

  assign failed0  = select_bit(map_row0, index_low, index_high);
  assign failed1  = select_bit(map_row1, index_low, index_high);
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
  // Auxiliary bit select and responses
  // ==========================================================================

  logic [1:0]         aux_bits;
  logic               aux_read_bit;
  logic               map_read_pending;
  logic               map_read_progress;
  logic               map_read_bit;
  logic [ID_BITS-1:0] map_read_id;

  assign aux_bits     = {failed1, failed0};
  assign aux_read_bit = ~aux_map[1] & aux_bits[aux_map[0]];

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      map_read_pending <= 1'b0;
      mm_rsp_valid     <= 1'b0;
    end else begin
      map_read_pending <= aux_valid & aux_stream & ~aux_write;
      mm_rsp_valid     <= aux_valid & ~aux_stream & ~aux_write;
    end
  end

  always_ff @(posedge clk) begin
    if (aux_valid) begin
      map_read_progress <= aux_map == 2'd2;
      map_read_bit      <= aux_read_bit;
      map_read_id       <= dec_id;
      mm_rsp_failed     <= aux_bits;
    end
  end

  assign pm_valid   = aux_valid & aux_stream & (aux_map == 2'd2);
  assign pm_write   = aux_write;
  assign pm_granule = aux_granule;
  assign pm_bit     = aux_value;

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

  assign order_in.write  = dec_kind != KIND_READ;
  assign order_in.line   = dec_line;
  assign order_in.tag    = tag_next;
  assign order_in.target = dec_target;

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
  assign stream_busy = intake_valid | dec_valid | st_valid;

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
  logic       imm_head_clk;
  logic       imm_back_clk;
  logic       dec_map_read;

  assign dec_map_read  = aux_valid & aux_stream;
  assign imm_from_dec  = dec_valid & ((dec_kind == KIND_READ) | (dec_kind == KIND_ERR_READ) | (dec_kind == KIND_ERR_OTHER) | ((dec_kind == KIND_CFG_READ) & ~dec_map_read));
  assign imm_write     = imm_from_dec | map_read_pending;
  assign imm_push      = map_read_pending | (imm_from_dec & ~(dec_read & ~read_poisoned));
  assign imm_pop       = imm_valid & imm_ready;
  assign imm_head_load = ~imm_valid | imm_pop;
  assign imm_to_back   = imm_push & ~(imm_head_load & ~imm_back_held);
  assign imm_room      = ~imm_valid | (~imm_back_held & ~imm_from_dec);

  always_comb begin
    if (map_read_pending) begin
      imm_in.id        = map_read_id;
      imm_in.status    = STATUS_OK;
      imm_in.data      = {63'b0, map_read_progress ? pm_rbit : map_read_bit};
      imm_in.two_beats = 1'b0;
    end else begin
      imm_in.id        = dec_id;
      imm_in.data      = '0;
      imm_in.two_beats = 1'b1;
      case (dec_kind)
        KIND_READ: begin
          imm_in.status = STATUS_POISONED;
        end
        KIND_CFG_READ: begin
          imm_in.status    = cfg_rerror ? STATUS_DECODE : STATUS_OK;
          imm_in.data      = cfg_rdata;
          imm_in.two_beats = 1'b0;
        end
        KIND_ERR_OTHER: begin
          imm_in.status    = STATUS_DECODE;
          imm_in.two_beats = 1'b0;
        end
        default: begin
          imm_in.status = STATUS_DECODE;
        end
      endcase
    end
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
  assign steer_ready = ~clear_active & ~(aux_valid & (aux_stream | aux_write)) & ~aux_stall & order_room & imm_room & tag_room;

endmodule
