// ============================================================================
// mfs_repq.sv : repair queue, kill match and repair data
// ============================================================================

module mfs_repq
  import mfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_logic,
  input  logic                    test_mode,

  // configuration
  input  logic                    bg_flush,

  // demand write match
  input  logic [LINE_BITS-1:0]    match_line,
  input  logic [LINE_BITS-1:0]    match_next_line,
  input  logic                    match_head_load,
  input  logic                    wr_match_valid,

  // entry reservation from patrol
  output logic                    reserve_ready,
  output logic [ENTRY_BITS-1:0]   reserve_entry,
  input  logic                    reserve_valid,
  input  logic [LINE_BITS-1:0]    reserve_line,
  input  logic                    reserve_resilver,

  // entry completion from patrol
  input  logic                    complete_valid,
  input  logic [ENTRY_BITS-1:0]   complete_entry,
  input  logic [1:0]              complete_target,
  input  logic                    complete_poison,

  // entry status to patrol
  output logic [REPAIR_DEPTH-1:0] entry_killed,
  output logic                    resilver_busy,

  // repair data rows, written and compared by patrol
  input  logic                    row_write,
  input  logic [ENTRY_BITS-1:0]   row_write_entry,
  input  logic                    row_write_beat,
  input  logic [BEAT_BITS-1:0]    row_write_data,
  input  logic                    row_read,
  input  logic [ENTRY_BITS-1:0]   row_read_entry,
  input  logic                    row_read_beat,
  output logic                    row_read_free,
  output logic [BEAT_BITS-1:0]    row_read_data,
  input  logic                    return_waiting,

  // repair write to order
  output logic                    rp_valid,
  output logic [LINE_BITS-1:0]    rp_line,
  output logic [1:0]              rp_target,
  output logic                    rp_poison,
  input  logic                    rp_ready,
  output logic [BEAT_BITS-1:0]    rp_beat,

  // events
  output logic                    evt_stale
);

  localparam int ROW_BITS = 6;

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [REPAIR_DEPTH-1:0]                busy;
  logic [REPAIR_DEPTH-1:0]                ready;
  logic [REPAIR_DEPTH-1:0]                killed;
  logic [REPAIR_DEPTH-1:0]                resilver;
  logic [REPAIR_DEPTH-1:0]                poison;
  logic [REPAIR_DEPTH-1:0][1:0]           target;
  logic [REPAIR_DEPTH-1:0]                line_equal;
  logic [REPAIR_DEPTH-1:0][LINE_BITS-1:0] entry_line;

  logic [REPAIR_DEPTH-1:0] reserve_select;
  logic [REPAIR_DEPTH-1:0] complete_select;
  logic [REPAIR_DEPTH-1:0] fire_select;
  logic [REPAIR_DEPTH-1:0] kill_write;
  logic [REPAIR_DEPTH-1:0] kill;
  logic [REPAIR_DEPTH-1:0] killed_now;
  logic [REPAIR_DEPTH-1:0] make_ready;
  logic [REPAIR_DEPTH-1:0] release_entry;
  logic                    reserve_fire;
  logic                    rp_fire;
  logic                    complete_repair;
  logic                    reserve_equal;

  assign reserve_fire    = reserve_valid & reserve_ready;
  assign rp_fire         = rp_valid & rp_ready;
  assign complete_repair = complete_target != 2'b00;
  assign reserve_equal   = match_head_load ? (reserve_line == match_next_line) : (reserve_line == match_line);

  always_comb begin
    reserve_select                  = '0;
    reserve_select[reserve_entry]   = reserve_fire;
    complete_select                 = '0;
    complete_select[complete_entry] = complete_valid;
  end

  // A demand write or a configuration flush kills every entry not yet in a
  // channel queue, whether its reads are in flight or it is ready.
  assign kill_write    = wr_match_valid ? (line_equal & busy) : '0;
  assign kill          = kill_write | (bg_flush ? busy : '0);
  assign killed_now    = killed | kill;
  assign make_ready    = complete_select & busy & ~killed_now & {REPAIR_DEPTH{complete_repair}};
  assign release_entry = (complete_select & (killed_now | {REPAIR_DEPTH{~complete_repair}})) | (ready & kill) | fire_select;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      busy     <= '0;
      ready    <= '0;
      killed   <= '0;
      resilver <= '0;
      target   <= '0;
      poison   <= '0;
    end else begin
      busy   <= (busy & ~release_entry) | reserve_select;
      ready  <= (ready | make_ready) & ~release_entry;
      killed <= killed_now & busy & ~release_entry;
      for (int entry = 0; entry < REPAIR_DEPTH; entry++) begin
        if (reserve_select[entry]) begin
          resilver[entry] <= reserve_resilver;
        end
        if (make_ready[entry]) begin
          target[entry] <= complete_target;
          poison[entry] <= complete_poison;
        end
      end
    end
  end

  assign entry_killed = killed;

  // ==========================================================================
  // Entry lines and write match
  // ==========================================================================

  // The equality bit is computed against the value each line takes at this
  // edge and against the line at the head of the order after it, so an entry
  // reserved in the cycle before a write is matched too.
  for (genvar entry = 0; entry < REPAIR_DEPTH; entry++) begin : g_line
    logic                 line_clk;
    logic [LINE_BITS-1:0] line_q;

    mfs_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (reserve_select[entry] | rst_logic),
      .test_mode (test_mode),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= reserve_line;
    end

    assign entry_line[entry] = line_q;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REPAIR_DEPTH; entry++) begin
      if (reserve_select[entry]) begin
        line_equal[entry] <= reserve_equal;
      end else begin
        line_equal[entry] <= match_head_load ? (entry_line[entry] == match_next_line) : line_equal[entry];
      end
    end
  end

  // ==========================================================================
  // Reservation
  // ==========================================================================

  // The lowest free entry comes from the current state, so the cycle after a
  // reservation offers none.
  logic [ENTRY_BITS-1:0] lowest_free;

  always_comb begin
    lowest_free = '0;
    for (int entry = REPAIR_DEPTH - 1; entry >= 0; entry--) begin
      if (!busy[entry]) begin
        lowest_free = ENTRY_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      reserve_ready <= 1'b0;
      reserve_entry <= '0;
      resilver_busy <= 1'b0;
    end else begin
      reserve_ready <= ~reserve_fire & ~(&busy);
      reserve_entry <= lowest_free;
      resilver_busy <= |(busy & resilver);
    end
  end

  // ==========================================================================
  // Repair issue
  // ==========================================================================

  // Scan for a ready entry, one entry a cycle
  logic                    head_valid;
  logic                    head_valid_next;
  logic [REPAIR_DEPTH-1:0] head_select;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [ENTRY_BITS-1:0]   scan_pointer;
  logic                    head_load;
  logic                    head_drop;
  logic                    issue_second;
  logic [ENTRY_BITS-1:0]   issue_entry;
  logic                    head_clk;

  assign head_load       = ~head_valid & ready[scan_pointer] & ~kill[scan_pointer];
  assign head_drop       = |(head_select & kill);
  assign head_valid_next = (head_valid & ~rp_fire & ~head_drop) | head_load;
  assign fire_select     = rp_fire ? head_select : '0;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      head_valid   <= 1'b0;
      head_select  <= '0;
      head_entry   <= '0;
      scan_pointer <= '0;
      rp_valid     <= 1'b0;
      issue_second <= 1'b0;
      issue_entry  <= '0;
    end else begin
      head_valid   <= head_valid_next;
      rp_valid     <= head_valid_next & ~rp_fire & ~return_waiting;
      issue_second <= rp_fire;
      if (~head_valid) begin
        scan_pointer <= (scan_pointer == ENTRY_BITS'(REPAIR_DEPTH - 1)) ? '0 : scan_pointer + 1'b1;
      end
      if (head_load) begin
        head_entry                <= scan_pointer;
        head_select               <= '0;
        head_select[scan_pointer] <= 1'b1;
      end
      if (rp_fire) begin
        issue_entry <= head_entry;
      end
    end
  end

  mfs_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load | rst_logic),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rp_line   <= entry_line[scan_pointer];
    rp_target <= target[scan_pointer];
    rp_poison <= poison[scan_pointer];
  end

  // ==========================================================================
  // Repair data macros
  // ==========================================================================

  // The read port goes to the second row of an accepted repair, then to the
  // first row of the offered repair, and otherwise to patrol. Patrol reads
  // only when row_read_free, so all three selects are flip-flops.
  logic [ROW_BITS-1:0]  read_row;
  logic [ROW_BITS-1:0]  write_row;
  logic                 read_enable;
  logic [BEAT_BITS-1:0] read_data;

  always_comb begin
    if (issue_second) begin
      read_row = ROW_BITS'({issue_entry, 1'b1});
    end else if (rp_valid) begin
      read_row = ROW_BITS'({head_entry, 1'b0});
    end else begin
      read_row = ROW_BITS'({row_read_entry, row_read_beat});
    end
  end

  assign read_enable   = issue_second | rp_valid | row_read;
  assign write_row     = ROW_BITS'({row_write_entry, row_write_beat});
  assign row_read_free = ~issue_second & ~rp_valid;
  assign row_read_data = read_data;
  assign rp_beat       = read_data;

  mfs_tp_ram u_rdat0 (
    .clk       (clk),
    .wen_in    (row_write),
    .waddr_in  (write_row),
    .wdata_in  (row_write_data[63:0]),
    .wmask_in  ('1),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data[63:0])
  );

  mfs_tp_ram u_rdat1 (
    .clk       (clk),
    .wen_in    (row_write),
    .waddr_in  (write_row),
    .wdata_in  (row_write_data[127:64]),
    .wmask_in  ('1),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data[127:64])
  );

  mfs_tp_ram u_rdat2 (
    .clk       (clk),
    .wen_in    (row_write),
    .waddr_in  (write_row),
    .wdata_in  (row_write_data[191:128]),
    .wmask_in  ('1),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data[191:128])
  );

  mfs_tp_ram u_rdat3 (
    .clk       (clk),
    .wen_in    (row_write),
    .waddr_in  (write_row),
    .wdata_in  (row_write_data[255:192]),
    .wmask_in  ('1),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data[255:192])
  );

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      evt_stale <= 1'b0;
    end else begin
      evt_stale <= |kill_write;
    end
  end

endmodule
