// ============================================================================
// mfs_cfg.sv : configuration registers, counters and interrupt
// ============================================================================

module mfs_cfg
  import mfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_logic,
  input  logic                    test_mode,

  // intake register
  input  logic                    intake_valid,
  input  logic [2:0]              intake_op,
  input  logic [30:0]             intake_addr,
  input  logic [CFG_DATA_BITS-1:0] intake_data,
  input  logic                    steer_ready,
  input  logic [1:0]              offline_early,

  // read data, aligned with the decode register
  output logic [63:0]             cfg_rdata,
  output logic                    cfg_rerror,

  // control
  output range_t [RANGES-1:0]     ranges,
  output logic                    patrol_enable,
  output logic                    resilver_enable,
  output logic                    resilver_target,
  output logic [1:0]              offline,
  output logic [15:0]             patrol_interval,
  output logic [15:0]             resilver_interval,
  output logic [GRANULE_BITS-1:0] map_addr_granule,
  output logic [1:0]              map_addr_map,
  output logic                    patrol_ptr_write,
  output logic                    resilver_ptr_write,
  output logic [LINE_BITS-1:0]    ptr_write_value,
  output logic                    bg_flush,
  output logic                    fail_set_valid,
  output logic                    fail_set_copy,
  output logic [GRANULE_BITS-1:0] fail_set_granule,
  output logic                    ctrl_online,

  // status
  input  logic [LINE_BITS-1:0]    patrol_ptr,
  input  logic [LINE_BITS-1:0]    resilver_ptr,
  input  logic                    patrol_active,
  input  logic                    resilver_active,
  input  logic                    resilver_done,
  input  logic                    map_ready,

  // counter pulses
  input  logic                    count_corrected,
  input  logic                    count_uncorrectable,
  input  logic                    count_retry,
  input  logic                    count_poisoned,
  input  logic                    count_decode,
  input  logic                    count_patrol,
  input  logic                    count_mismatch,
  input  logic                    count_repair,
  input  logic                    count_stale,

  // interrupt only events
  input  logic                    evt_resilvered,
  input  logic                    evt_dropped,

  // interrupt
  output logic                    up_irq
);

  localparam int         COUNTERS = 9;
  localparam logic [7:0] VERSION  = 8'd1;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic       access;
  logic       write;
  logic       read;
  logic [7:0] number;
  logic       address_ok;
  logic       is_range;
  logic       is_counter;
  logic       readable;
  logic       writable;
  logic       write_error;
  logic [2:0] range_index;
  logic [3:0] counter_index;

  assign access     = intake_valid & steer_ready & ((intake_op == OP_CFG_WRITE) | (intake_op == OP_CFG_READ));
  assign write      = access & (intake_op == OP_CFG_WRITE);
  assign read       = access & (intake_op == OP_CFG_READ);
  assign number     = intake_addr[7:0];
  assign address_ok = (intake_addr[30:8] == 23'd0);

  assign is_range      = (number[7:3] == REG_RANGE0[7:3]);
  assign is_counter    = (number >= REG_CNT_FIRST) & (number <= REG_CNT_LAST);
  assign range_index   = number[2:0];
  assign counter_index = 4'(number - REG_CNT_FIRST);

  // ID and STATUS are read only, a counter write clears it
  assign readable    = address_ok & ((number <= REG_MAP_DATA) | is_counter);
  assign writable    = readable & (number != REG_ID) & (number != REG_STATUS);
  assign write_error = write & !writable;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic       write_ctrl;
  logic       write_pace;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_map_addr;
  logic       write_map_data;
  logic       write_range;
  logic       pace_clk;
  logic       map_addr_clk;
  logic [1:0] offline_written;

  assign write_ctrl       = write & address_ok & (number == REG_CTRL);
  assign write_pace       = write & address_ok & (number == REG_PACE);
  assign write_irq_status = write & address_ok & (number == REG_IRQ_STATUS);
  assign write_irq_enable = write & address_ok & (number == REG_IRQ_ENABLE);
  assign write_map_addr   = write & address_ok & (number == REG_MAP_ADDR);
  assign write_map_data   = write & address_ok & (number == REG_MAP_DATA);
  assign write_range      = write & address_ok & is_range;

  // Pointer writes and the flush act at the edge that performs the write
  assign patrol_ptr_write   = write & address_ok & (number == REG_PATROL_PTR);
  assign resilver_ptr_write = write & address_ok & (number == REG_RESILVER_PTR);
  assign ptr_write_value    = intake_data[LINE_BITS-1:0];
  assign bg_flush           = write_ctrl | write_range | write_map_data;

  // A failed bit set through MAP_DATA, for retry
  assign fail_set_valid   = write_map_data & intake_data[0] & !map_addr_map[1];
  assign fail_set_copy    = map_addr_map[0];
  assign fail_set_granule = map_addr_granule;

  // A CTRL write that takes a channel offline acts from the intake already
  assign offline = offline_written | offline_early;

  // A CTRL write in the intake that brings a channel back
  assign ctrl_online = intake_valid & (intake_op == OP_CFG_WRITE) & (intake_addr == 31'(REG_CTRL)) & ((offline_written & ~intake_data[5:4]) != 2'b00);

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      patrol_enable   <= 1'b0;
      resilver_enable <= 1'b0;
      resilver_target <= 1'b0;
      offline_written <= 2'b00;
    end else if (write_ctrl) begin
      patrol_enable   <= intake_data[0];
      resilver_enable <= intake_data[1];
      resilver_target <= intake_data[2];
      offline_written <= intake_data[5:4];
    end
  end

  mfs_clock_gate u_pace_gate (
    .clk       (clk),
    .enable    (write_pace | rst_logic),
    .test_mode (test_mode),
    .gated_clk (pace_clk)
  );

  always_ff @(posedge pace_clk) begin
    if (rst_logic) begin
      patrol_interval   <= '0;
      resilver_interval <= '0;
    end else begin
      patrol_interval   <= intake_data[15:0];
      resilver_interval <= intake_data[31:16];
    end
  end

  mfs_clock_gate u_map_addr_gate (
    .clk       (clk),
    .enable    (write_map_addr | rst_logic),
    .test_mode (test_mode),
    .gated_clk (map_addr_clk)
  );

  always_ff @(posedge map_addr_clk) begin
    if (rst_logic) begin
      map_addr_granule <= '0;
      map_addr_map     <= '0;
    end else begin
      map_addr_granule <= intake_data[GRANULE_BITS-1:0];
      map_addr_map     <= intake_data[17:16];
    end
  end

  // ==========================================================================
  // Range registers
  // ==========================================================================

  for (genvar range = 0; range < RANGES; range++) begin : g_range
    logic   range_clk;
    range_t value;

    mfs_clock_gate u_range_gate (
      .clk       (clk),
      .enable    ((write_range & (range_index == 3'(range))) | rst_logic),
      .test_mode (test_mode),
      .gated_clk (range_clk)
    );

    always_ff @(posedge range_clk) begin
      if (rst_logic) begin
        value <= '0;
      end else begin
        value.enable <= intake_data[32];
        value.limit  <= intake_data[31:16];
        value.base   <= intake_data[GRANULE_BITS-1:0];
      end
    end

    assign ranges[range] = value;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  // A register decode error can meet a request decode error of the request
  // ahead, so the decode counter may take two in one cycle.
  assign increment[0] = 2'(count_corrected);
  assign increment[1] = 2'(count_uncorrectable);
  assign increment[2] = 2'(count_retry);
  assign increment[3] = 2'(count_poisoned);
  assign increment[4] = 2'(count_decode) + 2'(write_error) + 2'(read & !readable);
  assign increment[5] = 2'(count_patrol);
  assign increment[6] = 2'(count_mismatch);
  assign increment[7] = 2'(count_repair);
  assign increment[8] = 2'(count_stale);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic        clear;
    logic [32:0] sum;
    logic [31:0] value;

    assign clear = write & address_ok & is_counter & (counter_index == 4'(index));
    assign sum   = {1'b0, value} + 33'(increment[index]);

    mfs_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (clear | (increment[index] != 2'd0) | rst_logic),
      .test_mode (test_mode),
      .gated_clk (counter_clk)
    );

    // Saturate at all ones
    always_ff @(posedge counter_clk) begin
      if (rst_logic | clear) begin
        value <= '0;
      end else if (sum[32]) begin
        value <= '1;
      end else begin
        value <= sum[31:0];
      end
    end

    assign counter[index] = value;
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  logic [EVENTS-1:0] irq_status;
  logic [EVENTS-1:0] irq_enable;
  logic [EVENTS-1:0] irq_events;
  logic [EVENTS-1:0] irq_clear;

  assign irq_events[EVT_CORRECTED]  = (increment[0] != 2'd0);
  assign irq_events[EVT_UNCORR]     = (increment[1] != 2'd0);
  assign irq_events[EVT_POISONED]   = (increment[3] != 2'd0);
  assign irq_events[EVT_DECODE]     = (increment[4] != 2'd0);
  assign irq_events[EVT_MISMATCH]   = (increment[6] != 2'd0);
  assign irq_events[EVT_RESILVERED] = evt_resilvered;
  assign irq_events[EVT_DROPPED]    = evt_dropped;

  assign irq_clear = write_irq_status ? intake_data[EVENTS-1:0] : '0;

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      irq_status <= '0;
      irq_enable <= '0;
      up_irq     <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_enable <= write_irq_enable ? intake_data[EVENTS-1:0] : irq_enable;
      up_irq     <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        read_clk;
  logic [63:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_range) begin
      read_value = 64'(ranges[range_index].enable) << 32 | 64'(ranges[range_index].limit) << 16 | 64'(ranges[range_index].base);
    end else if (is_counter) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (counter_index == 4'(index)) begin
          read_value = 64'(counter[index]);
        end
      end
    end else begin
      case (number)
        REG_ID:           read_value = {32'h4D465300, 16'd0, VERSION, 8'(REPAIR_DEPTH)};
        REG_CTRL:         read_value = 64'({offline_written, 1'b0, resilver_target, resilver_enable, patrol_enable});
        REG_PACE:         read_value = 64'({resilver_interval, patrol_interval});
        REG_PATROL_PTR:   read_value = 64'(patrol_ptr);
        REG_RESILVER_PTR: read_value = 64'(resilver_ptr);
        REG_STATUS:       read_value = 64'({map_ready, resilver_done, resilver_active, patrol_active});
        REG_IRQ_STATUS:   read_value = 64'(irq_status);
        REG_IRQ_ENABLE:   read_value = 64'(irq_enable);
        REG_MAP_ADDR:     read_value = 64'({map_addr_map, 1'b0, map_addr_granule});
        default:          read_value = '0;
      endcase
    end
  end

  mfs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read | rst_logic),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  // MAP_DATA reads as zero here, steer supplies the map bit
  always_ff @(posedge read_clk) begin
    if (rst_logic) begin
      cfg_rdata  <= '0;
      cfg_rerror <= 1'b0;
    end else begin
      cfg_rdata  <= readable ? read_value : '0;
      cfg_rerror <= !readable;
    end
  end

endmodule
