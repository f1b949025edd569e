// ============================================================================
// mfs_pkg.sv : shared sizes, codes and unit interface types
// ============================================================================

package mfs_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int REPAIR_DEPTH   = 32;
  localparam int ENTRY_BITS     = $clog2(REPAIR_DEPTH);
  localparam int SCAN_CHAINS    = 36;
  localparam int RANGES         = 8;
  localparam int LINE_BITS      = 30;
  localparam int GRANULE_BITS   = 15;
  localparam int LINES_PER_GRAN = 1 << (LINE_BITS - GRANULE_BITS);
  localparam int DEMAND_TAGS    = 64;
  localparam int BEAT_BITS      = 256;
  localparam int CODE_BITS      = 288;
  localparam int ID_BITS        = 8;
  localparam int TAG_BITS       = 7;
  localparam int CFG_DATA_BITS  = 33;

  // ==========================================================================
  // Upstream codes
  // ==========================================================================

  localparam logic [2:0] OP_READ      = 3'd0;
  localparam logic [2:0] OP_WRITE     = 3'd1;
  localparam logic [2:0] OP_CFG_WRITE = 3'd2;
  localparam logic [2:0] OP_CFG_READ  = 3'd3;

  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_POISONED  = 2'd2;
  localparam logic [1:0] STATUS_DECODE    = 2'd3;

  // ==========================================================================
  // Codeword check result
  // ==========================================================================

  localparam logic [1:0] CHECK_CLEAN     = 2'd0;
  localparam logic [1:0] CHECK_CORRECTED = 2'd1;
  localparam logic [1:0] CHECK_UNCORR    = 2'd2;

  // ==========================================================================
  // Configuration register numbers
  // ==========================================================================

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_PACE         = 8'h02;
  localparam logic [7:0] REG_PATROL_PTR   = 8'h03;
  localparam logic [7:0] REG_RESILVER_PTR = 8'h04;
  localparam logic [7:0] REG_STATUS       = 8'h05;
  localparam logic [7:0] REG_IRQ_STATUS   = 8'h06;
  localparam logic [7:0] REG_IRQ_ENABLE   = 8'h07;
  localparam logic [7:0] REG_RANGE0       = 8'h08;
  localparam logic [7:0] REG_MAP_ADDR     = 8'h10;
  localparam logic [7:0] REG_MAP_DATA     = 8'h11;
  localparam logic [7:0] REG_CNT_FIRST    = 8'h18;
  localparam logic [7:0] REG_CNT_LAST     = 8'h20;

  // ==========================================================================
  // Interrupt event bits
  // ==========================================================================

  localparam int EVT_CORRECTED  = 0;
  localparam int EVT_UNCORR     = 1;
  localparam int EVT_POISONED   = 2;
  localparam int EVT_DECODE     = 3;
  localparam int EVT_MISMATCH   = 4;
  localparam int EVT_RESILVERED = 5;
  localparam int EVT_DROPPED    = 6;
  localparam int EVENTS         = 7;

  // ==========================================================================
  // Decoded request kinds
  // ==========================================================================

  typedef enum logic [2:0] {
    KIND_READ      = 3'd0,
    KIND_WRITE     = 3'd1,
    KIND_CFG_WRITE = 3'd2,
    KIND_CFG_READ  = 3'd3,
    KIND_ERR_READ  = 3'd4,
    KIND_ERR_WRITE = 3'd5,
    KIND_ERR_OTHER = 3'd6
  } kind_t;

  // ==========================================================================
  // Range registers as seen by decode and patrol
  // ==========================================================================

  typedef struct packed {
    logic                    enable;
    logic [GRANULE_BITS:0]   limit;
    logic [GRANULE_BITS-1:0] base;
  } range_t;

  // ==========================================================================
  // Hsiao (72,64) check matrix
  // ==========================================================================

  // Data columns are the 56 weight-3 bytes in ascending order, then the 8
  // smallest weight-5 bytes.
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    int               found;
    int               weight;
    columns = '0;
    found   = 0;
    for (int target = 3; target <= 5; target += 2) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == target && found < 64) begin
          columns[found] = 8'(value);
          found++;
        end
      end
    end
    return columns;
  endfunction

  // Row j holds the data bits that check bit j covers
  function automatic logic [7:0][63:0] hsiao_rows();
    logic [63:0][7:0] columns;
    logic [7:0][63:0] rows;
    columns = hsiao_columns();
    for (int check = 0; check < 8; check++) begin
      for (int data = 0; data < 64; data++) begin
        rows[check][data] = columns[data][check];
      end
    end
    return rows;
  endfunction

  localparam logic [63:0][7:0] HSIAO_COLUMNS = hsiao_columns();
  localparam logic [7:0][63:0] HSIAO_ROWS    = hsiao_rows();

endpackage
