// ============================================================================
// mfs_req.sv : request intake, range decode, write data intake
// ============================================================================

module mfs_req
  import mfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_ready,
  input  logic                    rst_logic,
  input  logic                    test_mode,

  // upstream request
  input  logic                    up_req_valid,
  output logic                    up_req_ready,
  input  logic [2:0]              up_req_op,
  input  logic [30:0]             up_req_addr,
  input  logic [ID_BITS-1:0]      up_req_id,
  input  logic [63:0]             up_req_data,

  // upstream write data
  input  logic                    up_wdat_valid,
  output logic                    up_wdat_ready,
  input  logic                    up_wdat_last,
  input  logic [BEAT_BITS-1:0]    up_wdat_data,

  // configuration
  input  range_t [RANGES-1:0]     ranges,
  input  logic                    map_ready,

  // intake register, moves into the decode register when steer_ready
  output logic                    intake_valid,
  output logic [2:0]              intake_op,
  output logic [30:0]             intake_addr,
  output logic [CFG_DATA_BITS-1:0] intake_data,
  input  logic                    steer_ready,

  // decode register, one cycle after the intake moves
  output logic                    dec_valid,
  output kind_t                   dec_kind,
  output logic [LINE_BITS-1:0]    dec_line,
  output logic                    dec_mirrored,
  output logic                    dec_channel,
  output logic [ID_BITS-1:0]      dec_id,

  // write data queue, one beat popped at a time, line_valid for an unstarted line
  output logic                    wq_line_valid,
  output logic [BEAT_BITS-1:0]    wq_data,
  input  logic                    wq_pop,

  // offline bits of CTRL writes still in the intake
  output logic [1:0]              offline_early,

  // events
  output logic                    evt_decode
);

  localparam int BEATS = 8;

  typedef struct packed {
    logic [2:0]               op;
    logic [30:0]              addr;
    logic [ID_BITS-1:0]       id;
    logic [CFG_DATA_BITS-1:0] data;
  } request_t;

  // ==========================================================================
  // Intake buffer
  // ==========================================================================

  logic       request_valid_landed;
  logic       request_ready_landed;
  logic       take;
  logic       advance;
  logic       fill_pointer;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] held;
  logic [1:0] count_next;
  logic [1:0] owed;
  request_t   arriving;
  request_t   entry [2];
  request_t   head;

  assign arriving = request_t'{op: up_req_op, addr: up_req_addr, id: up_req_id, data: up_req_data[CFG_DATA_BITS-1:0]};

  // No register holds more than 33 bits, so the upper data bits are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:CFG_DATA_BITS] unused_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_data = up_req_data[63:CFG_DATA_BITS];

  // Requests land in one of two entries before any logic. The entry that
  // the next transfer would fill is loaded whenever up_req_ready is high,
  // and the landed valid and ready bits tell one cycle later whether it
  // took a request, which decode then reads in that same cycle.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      request_valid_landed <= 1'b0;
      request_ready_landed <= 1'b0;
    end else begin
      request_valid_landed <= up_req_valid;
      request_ready_landed <= up_req_ready;
    end
  end

  assign take         = request_valid_landed & request_ready_landed;
  assign fill_pointer = write_pointer ^ take;

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic     entry_clk;
    request_t value;

    mfs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((up_req_ready & (fill_pointer == 1'(slot))) | rst_logic),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= arriving;
    end

    assign entry[slot] = value;
  end

  assign held         = count + 2'(take);
  assign intake_valid = held != 2'd0;
  assign advance      = intake_valid & steer_ready;
  assign count_next   = held - 2'(advance);
  assign head         = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
    end else begin
      write_pointer <= fill_pointer;
      read_pointer  <= read_pointer ^ advance;
      count         <= count_next;
    end
  end

  // The request on the port in this cycle is not known yet, so the ready
  // for the next cycle keeps an entry for it while up_req_ready is high.
  assign owed = count_next + 2'(up_req_ready);

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      up_req_ready <= 1'b0;
    end else begin
      up_req_ready <= !rst_logic & map_ready & (owed < 2'd2);
    end
  end

  assign intake_op   = head.op;
  assign intake_addr = head.addr;
  assign intake_data = head.data;

  // ==========================================================================
  // Offline bits ahead of the order
  // ==========================================================================

  // A CTRL write that takes a channel offline acts in the cycle after its
  // acceptance, even while a stalled request holds it in the intake. The
  // stall may itself wait for that channel, whose scheduler stops once it
  // is told to go offline. Bits that bring a channel back wait for the order.
  logic [1:0] head_offline;
  logic [1:0] second_offline;
  logic       second_read;

  function automatic logic [1:0] offline_set(input logic [2:0] op, input logic [30:0] addr, input logic [1:0] bits);
    logic ctrl_write;
    ctrl_write = (op == OP_CFG_WRITE) & (addr == 31'(REG_CTRL));
    return ctrl_write ? bits : 2'b00;
  endfunction

  assign second_read    = !read_pointer;
  assign head_offline   = intake_valid ? offline_set(head.op, head.addr, head.data[5:4]) : 2'b00;
  assign second_offline = (held == 2'd2) ? offline_set(entry[second_read].op, entry[second_read].addr, entry[second_read].data[5:4]) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      offline_early <= 2'b00;
    end else begin
      offline_early <= head_offline | second_offline;
    end
  end

  // ==========================================================================
  // Range decode
  // ==========================================================================

  logic                    window;
  logic [GRANULE_BITS-1:0] granule;
  logic [RANGES-1:0]       range_hit;
  logic                    in_range;
  logic                    mirrored;
  kind_t                   kind;

  assign window  = head.addr[30];
  assign granule = head.addr[LINE_BITS-1 -: GRANULE_BITS];

  for (genvar range = 0; range < RANGES; range++) begin : g_range
    assign range_hit[range] = ranges[range].enable & (granule >= ranges[range].base) & ({1'b0, granule} < ranges[range].limit);
  end

  assign in_range = |range_hit;
  assign mirrored = !window & in_range;

  always_comb begin
    case (head.op)
      OP_READ:      kind = (window & in_range) ? KIND_ERR_READ : KIND_READ;
      OP_WRITE:     kind = (window & in_range) ? KIND_ERR_WRITE : KIND_WRITE;
      OP_CFG_WRITE: kind = KIND_CFG_WRITE;
      OP_CFG_READ:  kind = KIND_CFG_READ;
      default:      kind = KIND_ERR_OTHER;
    endcase
  end

  // ==========================================================================
  // Decode register
  // ==========================================================================

  logic decode_clk;

  mfs_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (advance | rst_logic),
    .test_mode (test_mode),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    dec_kind     <= kind;
    dec_line     <= head.addr[LINE_BITS-1:0];
    dec_mirrored <= mirrored;
    dec_channel  <= window;
    dec_id       <= head.id;
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= advance;
    end
  end

  assign evt_decode = dec_valid & ((dec_kind == KIND_ERR_READ) | (dec_kind == KIND_ERR_WRITE) | (dec_kind == KIND_ERR_OTHER));

  // ==========================================================================
  // Write data queue
  // ==========================================================================

  logic                 push;
  logic                 beat_valid_landed;
  logic                 beat_ready_landed;
  logic                 beat_last_landed;
  logic                 line_done;
  logic                 head_beat_last;
  logic [2:0]           beat_write_pointer;
  logic [2:0]           beat_fill_pointer;
  logic [2:0]           beat_read_pointer;
  logic [3:0]           beat_count;
  logic [3:0]           beat_count_next;
  logic [3:0]           beat_owed;
  logic [2:0]           complete_lines;
  logic [BEAT_BITS-1:0] beat_data [BEATS];
  logic [BEATS-1:0]     beat_last;

  // Write beats land in their entry before any logic. An entry is loaded
  // whenever up_wdat_ready is high, and the landed valid and ready bits tell
  // one cycle later whether it took a beat.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      beat_valid_landed <= 1'b0;
      beat_ready_landed <= 1'b0;
      beat_last_landed  <= 1'b0;
    end else begin
      beat_valid_landed <= up_wdat_valid;
      beat_ready_landed <= up_wdat_ready;
      beat_last_landed  <= up_wdat_last;
    end
  end

  assign push              = beat_valid_landed & beat_ready_landed;
  assign beat_fill_pointer = beat_write_pointer + 3'(push);

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic                 beat_clk;
    logic [BEAT_BITS-1:0] data;
    logic                 last;

    mfs_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    ((up_wdat_ready & (beat_fill_pointer == 3'(beat))) | rst_logic),
      .test_mode (test_mode),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= up_wdat_data;
      last <= up_wdat_last;
    end

    assign beat_data[beat] = data;
    assign beat_last[beat] = last;
  end

  // Valid when a line not yet started is complete, so the next write can be
  // granted while the second beat of the one before is popped. Every write,
  // also one with a decode error or to an offline channel, pops its own line.
  assign head_beat_last = beat_last[beat_read_pointer];
  assign wq_line_valid  = head_beat_last ? (complete_lines >= 3'd2) : (complete_lines != 3'd0);
  assign line_done      = wq_pop & head_beat_last;
  assign wq_data        = beat_data[beat_read_pointer];

  // The beat on the port in this cycle is not known yet, so the ready for the
  // next cycle keeps a slot for it while up_wdat_ready is high.
  assign beat_count_next = beat_count + 4'(push) - 4'(wq_pop);
  assign beat_owed       = beat_count_next + 4'(up_wdat_ready);

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      beat_write_pointer <= '0;
      beat_read_pointer  <= '0;
      beat_count         <= '0;
      complete_lines     <= '0;
    end else begin
      beat_write_pointer <= beat_fill_pointer;
      beat_read_pointer  <= beat_read_pointer + 3'(wq_pop);
      beat_count         <= beat_count_next;
      complete_lines     <= complete_lines + 3'(push & beat_last_landed) - 3'(line_done);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      up_wdat_ready <= 1'b0;
    end else begin
      up_wdat_ready <= !rst_logic & (beat_owed < 4'(BEATS));
    end
  end

endmodule
