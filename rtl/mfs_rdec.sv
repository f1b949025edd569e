// ============================================================================
// mfs_rdec.sv : SEC-DED check and correction of channel returns
// ============================================================================

module mfs_rdec
  import mfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_ready,
  input  logic                    rst_logic,
  input  logic                    test_mode,
  input  logic                    offline,

  // channel return
  input  logic                    ret_valid,
  output logic                    ret_ready,
  input  logic                    ret_last,
  input  logic [CODE_BITS-1:0]    ret_data,
  input  logic [TAG_BITS-1:0]     ret_tag,

  // corrected beat, shared by both outputs
  output logic [TAG_BITS-1:0]     beat_tag,
  output logic                    beat_last,
  output logic [BEAT_BITS-1:0]    beat_data,
  output logic [1:0]              beat_check,

  // demand tags 0 to 63
  output logic                    demand_valid,
  input  logic                    demand_ready,

  // background tags 64 to 127
  output logic                    background_valid,
  input  logic                    background_ready
);

  localparam int WORDS = BEAT_BITS / 64;
  localparam int DEPTH = 4;

  // ==========================================================================
  // Landing register
  // ==========================================================================

  logic                 input_clk;
  logic                 land_valid;
  logic                 land_ready;
  logic [TAG_BITS-1:0]  input_tag;
  logic                 input_last;
  logic [CODE_BITS-1:0] input_data;

  // Every return input lands in a flip-flop before any logic. The payload
  // is loaded whenever ret_ready is high, and the landed valid and ready
  // bits tell whether it was a transfer.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      land_valid <= 1'b0;
      land_ready <= 1'b0;
    end else begin
      land_valid <= ret_valid;
      land_ready <= ret_ready;
    end
  end

  mfs_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ret_ready | rst_logic),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_tag  <= ret_tag;
    input_last <= ret_last;
    input_data <= ret_data;
  end

  // ==========================================================================
  // Landed transfer and credit
  // ==========================================================================

  logic       transfer;
  logic       take;
  logic       drop;
  logic       drop_sure;
  logic       offline_last;
  logic       offline_landed;
  logic       in_return;
  logic       in_return_next;
  logic       return_dropped;
  logic       return_dropped_next;
  logic [2:0] committed;
  logic [2:0] committed_next;
  logic [2:0] owed;
  logic       pop;

  // An offline channel's returns are taken and dropped whole. The decision is
  // made at beat 0 with the offline bit that set ret_ready for it, two cycles
  // back, and it holds through the beat with ret_last, so no half line leaves
  // the unit.
  assign transfer = land_valid & land_ready;
  assign drop     = in_return ? return_dropped : offline_landed;
  assign take     = transfer & !drop;

  assign in_return_next      = transfer ? !input_last : in_return;
  assign return_dropped_next = transfer ? drop : return_dropped;

  // The beat on the port in this cycle is not known yet, so the ready for the
  // next cycle counts one beat for a high ret_ready, and it is held high
  // without a slot only when that beat and the next are dropped either way.
  assign drop_sure = (in_return_next ? return_dropped_next : offline_last) & offline;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      offline_last   <= 1'b0;
      offline_landed <= 1'b0;
      in_return      <= 1'b0;
      return_dropped <= 1'b0;
    end else begin
      offline_last   <= offline;
      offline_landed <= offline_last;
      in_return      <= in_return_next;
      return_dropped <= return_dropped_next;
    end
  end

  // Beats in the syndrome stage and the buffer, against the buffer depth
  assign committed_next = committed + 3'(take) - 3'(pop);
  assign owed           = committed_next + 3'(ret_ready);

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      committed <= '0;
    end else begin
      committed <= committed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= !rst_logic & (drop_sure | (owed < 3'(DEPTH)));
    end
  end

  // ==========================================================================
  // Stage 1, syndrome
  // ==========================================================================

  logic                   syndrome_clk;
  logic                   syndrome_valid;
  logic [TAG_BITS-1:0]    syndrome_tag;
  logic                   syndrome_last;
  logic [BEAT_BITS-1:0]   syndrome_data;
  logic [8*WORDS-1:0]     syndrome;
  logic [BEAT_BITS-1:0]   received_data;
  logic [8*WORDS-1:0]     syndrome_next;

  for (genvar word = 0; word < WORDS; word++) begin : g_syndrome
    logic [7:0] received_check;

    assign received_data[64*word +: 64] = input_data[72*word +: 64];
    assign received_check               = input_data[72*word+64 +: 8];

    for (genvar row = 0; row < 8; row++) begin : g_row
      assign syndrome_next[8*word+row] = received_check[row] ^ (^(received_data[64*word +: 64] & HSIAO_ROWS[row]));
    end
  end

  mfs_clock_gate u_syndrome_gate (
    .clk       (clk),
    .enable    (take | rst_logic),
    .test_mode (test_mode),
    .gated_clk (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_tag  <= input_tag;
    syndrome_last <= input_last;
    syndrome_data <= received_data;
    syndrome      <= syndrome_next;
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= take;
    end
  end

  // ==========================================================================
  // Stage 2, correction and status
  // ==========================================================================

  logic [BEAT_BITS-1:0] corrected_data;
  logic [WORDS-1:0]     word_corrected;
  logic [WORDS-1:0]     word_uncorrectable;
  logic [1:0]           check_next;

  for (genvar word = 0; word < WORDS; word++) begin : g_correct
    logic [7:0]  word_syndrome;
    logic [63:0] flip;
    logic        zero;
    logic        check_bit_error;

    assign word_syndrome = syndrome[8*word +: 8];

    for (genvar position = 0; position < 64; position++) begin : g_bit
      assign flip[position] = (word_syndrome == HSIAO_COLUMNS[position]);
    end

    assign corrected_data[64*word +: 64] = syndrome_data[64*word +: 64] ^ flip;

    // A single set bit is a check-bit error
    assign zero                     = (word_syndrome == 8'd0);
    assign check_bit_error          = !zero & ((word_syndrome & (word_syndrome - 8'd1)) == 8'd0);
    assign word_corrected[word]     = check_bit_error | (|flip);
    assign word_uncorrectable[word] = !zero & !word_corrected[word];
  end

  always_comb begin
    if (|word_uncorrectable) begin
      check_next = CHECK_UNCORR;
    end else if (|word_corrected) begin
      check_next = CHECK_CORRECTED;
    end else begin
      check_next = CHECK_CLEAN;
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           stored;
  logic [TAG_BITS-1:0]  entry_tag   [DEPTH];
  logic                 entry_last  [DEPTH];
  logic [BEAT_BITS-1:0] entry_data  [DEPTH];
  logic [1:0]           entry_check [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic [TAG_BITS-1:0]  tag;
    logic                 last;
    logic [BEAT_BITS-1:0] data;
    logic [1:0]           check;

    mfs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((syndrome_valid & (write_pointer == 2'(entry))) | rst_logic),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag   <= syndrome_tag;
      last  <= syndrome_last;
      data  <= corrected_data;
      check <= check_next;
    end

    assign entry_tag[entry]   = tag;
    assign entry_last[entry]  = last;
    assign entry_data[entry]  = data;
    assign entry_check[entry] = check;
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(syndrome_valid);
      read_pointer  <= read_pointer + 2'(pop);
      stored        <= stored + 3'(syndrome_valid) - 3'(pop);
    end
  end

  // Head of the buffer, split by tag range
  assign beat_tag         = entry_tag[read_pointer];
  assign beat_last        = entry_last[read_pointer];
  assign beat_data        = entry_data[read_pointer];
  assign beat_check       = entry_check[read_pointer];
  assign demand_valid     = (stored != 3'd0) & !beat_tag[TAG_BITS-1];
  assign background_valid = (stored != 3'd0) & beat_tag[TAG_BITS-1];
  assign pop              = (demand_valid & demand_ready) | (background_valid & background_ready);

endmodule
