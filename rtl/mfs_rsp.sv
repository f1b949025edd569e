// ============================================================================
// mfs_rsp.sv : response merge and upstream response queue
// ============================================================================

module mfs_rsp
  import mfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_logic,
  input  logic                    test_mode,

  // upstream response
  output logic                    up_rsp_valid,
  input  logic                    up_rsp_ready,
  output logic                    up_rsp_last,
  output logic [BEAT_BITS-1:0]    up_rsp_data,
  output logic [ID_BITS-1:0]      up_rsp_id,
  output logic [1:0]              up_rsp_status,

  // demand beats of the primary channel
  input  logic                    pri_beat_valid,
  output logic                    pri_beat_ready,
  input  logic                    pri_beat_last,
  input  logic [BEAT_BITS-1:0]    pri_beat_data,

  // demand beats of the mirror channel
  input  logic                    mir_beat_valid,
  output logic                    mir_beat_ready,
  input  logic                    mir_beat_last,
  input  logic [BEAT_BITS-1:0]    mir_beat_data,

  // line decisions, index 0 primary and 1 mirror, in line arrival order
  input  logic [1:0]              decision_valid,
  input  logic [1:0]              decision_respond,
  input  logic [1:0][1:0]         decision_status,
  input  logic [1:0][ID_BITS-1:0] decision_id,

  // immediate responses from steer
  input  logic                    imm_valid,
  output logic                    imm_ready,
  input  logic [ID_BITS-1:0]      imm_id,
  input  logic [1:0]              imm_status,
  input  logic [63:0]             imm_data,
  input  logic                    imm_two_beats,

  // poisoned responses without a line
  input  logic                    poison_valid,
  output logic                    poison_ready,
  input  logic [ID_BITS-1:0]      poison_id,

  // events
  output logic                    evt_poisoned
);

  localparam int SLOTS     = 4;
  localparam int IMMEDIATE = 4;

  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [1:0]         status;
    logic               two_beats;
    logic [63:0]        data;
  } immediate_t;

  function automatic logic [1:0] lowest(input logic [SLOTS-1:0] vector);
    logic [1:0] index;
    index = 2'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (vector[slot]) begin
        index = 2'(slot);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] highest(input logic [SLOTS-1:0] vector);
    logic [1:0] index;
    index = 2'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (vector[slot]) begin
        index = 2'(slot);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  // The primary channel takes the lowest free slot and the mirror channel the
  // highest. Only with one slot free do they compete, and then they take turns.
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] free;
  logic             one_free;
  logic             primary_wants;
  logic             mirror_wants;
  logic             primary_grant;
  logic             mirror_grant;
  logic             favor_mirror;
  logic [1:0]       primary_slot;
  logic [1:0]       mirror_slot;
  logic [1:0]       primary_open;
  logic [1:0]       mirror_open;
  logic             primary_second;
  logic             mirror_second;

  assign free          = ~slot_busy;
  assign one_free      = (free != '0) & ((free & (free - 4'd1)) == '0);
  assign primary_wants = pri_beat_valid & !pri_beat_last;
  assign mirror_wants  = mir_beat_valid & !mir_beat_last;
  assign primary_slot  = lowest(free);
  assign mirror_slot   = highest(free);
  assign primary_grant = primary_wants & (free != '0) & !(one_free & mirror_wants & favor_mirror);
  assign mirror_grant  = mirror_wants & (free != '0) & !(one_free & primary_wants & !favor_mirror);

  // The second beat of a line always follows the first into its open slot
  assign primary_second = pri_beat_valid & pri_beat_last;
  assign mirror_second  = mir_beat_valid & mir_beat_last;
  assign pri_beat_ready = pri_beat_last | primary_grant;
  assign mir_beat_ready = mir_beat_last | mirror_grant;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      favor_mirror <= 1'b0;
      primary_open <= '0;
      mirror_open  <= '0;
    end else begin
      favor_mirror <= (one_free & primary_wants & mirror_wants) ? !favor_mirror : favor_mirror;
      primary_open <= primary_grant ? primary_slot : primary_open;
      mirror_open  <= mirror_grant ? mirror_slot : mirror_open;
    end
  end

  // ==========================================================================
  // Lines awaiting a decision, per channel
  // ==========================================================================

  logic [1:0][1:0] decide_slot;

  for (genvar channel = 0; channel < 2; channel++) begin : g_pending
    logic [SLOTS-1:0][1:0] pending;
    logic [1:0]            write_pointer;
    logic [1:0]            read_pointer;
    logic                  push;
    logic [1:0]            slot;

    assign push = (channel == 0) ? primary_grant : mirror_grant;
    assign slot = (channel == 0) ? primary_slot : mirror_slot;

    always_ff @(posedge clk) begin
      if (push) begin
        pending[write_pointer] <= slot;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_logic) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        write_pointer <= write_pointer + 2'(push);
        read_pointer  <= read_pointer + 2'(decision_valid[channel]);
      end
    end

    assign decide_slot[channel] = pending[read_pointer];
  end

  // ==========================================================================
  // Line slots
  // ==========================================================================

  logic [SLOTS-1:0]              slot_eligible;
  logic [SLOTS-1:0]              slot_free_now;
  logic [SLOTS-1:0]              slot_start;
  logic [SLOTS-1:0]              slot_done;
  logic [SLOTS-1:0][1:0]         slot_status;
  logic [SLOTS-1:0][ID_BITS-1:0] slot_id;
  logic [BEAT_BITS-1:0]          slot_first  [SLOTS];
  logic [BEAT_BITS-1:0]          slot_second [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                 first_write;
    logic                 second_write;
    logic                 from_mirror;
    logic [BEAT_BITS-1:0] data_in;
    logic                 first_clk;
    logic                 second_clk;
    logic [BEAT_BITS-1:0] first;
    logic [BEAT_BITS-1:0] second;
    logic                 full;
    logic                 decided;
    logic                 respond;
    logic                 started;
    logic [1:0]           decide_hit;
    logic [1:0]           status;
    logic [ID_BITS-1:0]   id;

    assign first_write  = (primary_grant & (primary_slot == 2'(slot))) | (mirror_grant & (mirror_slot == 2'(slot)));
    assign second_write = (primary_second & (primary_open == 2'(slot))) | (mirror_second & (mirror_open == 2'(slot)));
    assign from_mirror  = (mirror_grant & (mirror_slot == 2'(slot))) | (mirror_second & (mirror_open == 2'(slot)));
    assign data_in      = from_mirror ? mir_beat_data : pri_beat_data;

    mfs_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (first_write | rst_logic),
      .test_mode (test_mode),
      .gated_clk (first_clk)
    );

    mfs_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_write | rst_logic),
      .test_mode (test_mode),
      .gated_clk (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= data_in;
    end

    always_ff @(posedge second_clk) begin
      second <= data_in;
    end

    assign slot_first[slot]  = first;
    assign slot_second[slot] = second;

    assign decide_hit[0] = decision_valid[0] & (decide_slot[0] == 2'(slot));
    assign decide_hit[1] = decision_valid[1] & (decide_slot[1] == 2'(slot));

    // A discarded line leaves once complete, an answered one after its last beat
    assign slot_free_now[slot] = slot_busy[slot] & full & decided & !respond;
    assign slot_eligible[slot] = slot_busy[slot] & full & decided & respond & !started;

    always_ff @(posedge clk) begin
      if (rst_logic) begin
        slot_busy[slot] <= 1'b0;
        full            <= 1'b0;
        decided         <= 1'b0;
        respond         <= 1'b0;
        started         <= 1'b0;
      end else if (first_write) begin
        slot_busy[slot] <= 1'b1;
        full            <= 1'b0;
        decided         <= 1'b0;
        respond         <= 1'b0;
        started         <= 1'b0;
      end else if (slot_free_now[slot] | slot_done[slot]) begin
        slot_busy[slot] <= 1'b0;
        full            <= 1'b0;
        decided         <= 1'b0;
        respond         <= 1'b0;
        started         <= 1'b0;
      end else begin
        full            <= full | second_write;
        decided         <= decided | (|decide_hit);
        respond         <= (|decide_hit) ? (decide_hit[0] ? decision_respond[0] : decision_respond[1]) : respond;
        started         <= started | slot_start[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (|decide_hit) begin
        status <= decide_hit[0] ? decision_status[0] : decision_status[1];
        id     <= decide_hit[0] ? decision_id[0] : decision_id[1];
      end
    end

    assign slot_status[slot] = status;
    assign slot_id[slot]     = id;
  end

  // ==========================================================================
  // Immediate responses
  // ==========================================================================

  logic       imm_push;
  logic       poison_push;
  logic       imm_pop;
  logic [1:0] imm_write_pointer;
  logic [1:0] imm_read_pointer;
  logic [2:0] imm_count;
  logic [2:0] imm_count_next;
  immediate_t from_steer;
  immediate_t from_retry;
  immediate_t imm_head;
  immediate_t imm_entry [IMMEDIATE];

  assign imm_push    = imm_valid & imm_ready;
  assign poison_push = poison_valid & poison_ready;
  assign from_steer  = immediate_t'{id: imm_id, status: imm_status, two_beats: imm_two_beats, data: imm_data};
  assign from_retry  = immediate_t'{id: poison_id, status: STATUS_POISONED, two_beats: 1'b1, data: 64'd0};

  // With both pushing, steer's entry goes first
  for (genvar entry = 0; entry < IMMEDIATE; entry++) begin : g_immediate
    logic       entry_clk;
    logic       write_steer;
    logic       write_retry;
    immediate_t value;

    assign write_steer = imm_push & (imm_write_pointer == 2'(entry));
    assign write_retry = poison_push & ((imm_write_pointer + 2'(imm_push)) == 2'(entry));

    mfs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_steer | write_retry | rst_logic),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_steer ? from_steer : from_retry;
    end

    assign imm_entry[entry] = value;
  end

  assign imm_head       = imm_entry[imm_read_pointer];
  assign imm_count_next = imm_count + 3'(imm_push) + 3'(poison_push) - 3'(imm_pop);

  // Room for one entry from each source
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      imm_write_pointer <= '0;
      imm_read_pointer  <= '0;
      imm_count         <= '0;
      imm_ready         <= 1'b0;
      poison_ready      <= 1'b0;
    end else begin
      imm_write_pointer <= imm_write_pointer + 2'(imm_push) + 2'(poison_push);
      imm_read_pointer  <= imm_read_pointer + 2'(imm_pop);
      imm_count         <= imm_count_next;
      imm_ready         <= (imm_count_next <= 3'(IMMEDIATE - 2));
      poison_ready      <= (imm_count_next <= 3'(IMMEDIATE - 2));
    end
  end

  // ==========================================================================
  // Output selection
  // ==========================================================================

  logic             load;
  logic             sending_second;
  logic             second_immediate;
  logic [1:0]       second_slot;
  logic             slot_available;
  logic             imm_available;
  logic             pick_immediate;
  logic             favor_immediate;
  logic [1:0]       round_robin;
  logic [1:0]       pick_slot;
  logic             start;
  logic [SLOTS-1:0] rotated;

  assign load           = !up_rsp_valid | up_rsp_ready;
  assign slot_available = |slot_eligible;
  assign imm_available  = (imm_count != 3'd0);
  assign pick_immediate = imm_available & (favor_immediate | !slot_available);
  assign start          = load & !sending_second & (slot_available | imm_available);

  // Eligible slots in turn from the round-robin pointer
  assign rotated   = SLOTS'({slot_eligible, slot_eligible} >> round_robin);
  assign pick_slot = lowest(rotated) + round_robin;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_done
    assign slot_start[slot] = start & !pick_immediate & (pick_slot == 2'(slot));
    assign slot_done[slot]  = load & sending_second & !second_immediate & (second_slot == 2'(slot));
  end

  assign imm_pop = (start & pick_immediate & !imm_head.two_beats) | (load & sending_second & second_immediate);

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      sending_second   <= 1'b0;
      second_immediate <= 1'b0;
      second_slot      <= '0;
      favor_immediate  <= 1'b0;
      round_robin      <= '0;
    end else if (load & sending_second) begin
      sending_second   <= 1'b0;
    end else if (start) begin
      sending_second   <= !pick_immediate | imm_head.two_beats;
      second_immediate <= pick_immediate;
      second_slot      <= pick_slot;
      favor_immediate  <= (slot_available & imm_available) ? !favor_immediate : favor_immediate;
      round_robin      <= pick_immediate ? round_robin : pick_slot + 2'd1;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_clk;

  mfs_clock_gate u_output_gate (
    .clk       (clk),
    .enable    ((load & (sending_second | start)) | rst_logic),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (sending_second) begin
      up_rsp_last <= 1'b1;
      up_rsp_data <= second_immediate ? '0 : slot_second[second_slot];
    end else if (pick_immediate) begin
      up_rsp_last   <= !imm_head.two_beats;
      up_rsp_data   <= BEAT_BITS'(imm_head.data);
      up_rsp_id     <= imm_head.id;
      up_rsp_status <= imm_head.status;
    end else begin
      up_rsp_last   <= 1'b0;
      up_rsp_data   <= slot_first[pick_slot];
      up_rsp_id     <= slot_id[pick_slot];
      up_rsp_status <= slot_status[pick_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      up_rsp_valid <= 1'b0;
      evt_poisoned <= 1'b0;
    end else begin
      up_rsp_valid <= load ? (sending_second | start) : up_rsp_valid;
      evt_poisoned <= start & ((pick_immediate ? imm_head.status : slot_status[pick_slot]) == STATUS_POISONED);
    end
  end

endmodule
