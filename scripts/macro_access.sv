// ============================================================================
// macro_access.sv : macro port access counts of a bench run
// ============================================================================

// A read counts as held when the port's output already holds that row: the
// previous read of the port was the same row, and no write has reached the
// row since. Such a read is not needed, since the macro keeps its output.
module macro_access_ram (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  longint edges;
  longint enabled;
  longint writes;
  longint reads;
  longint held;
  logic   last_valid;
  logic [7:0] last_row;

  initial begin
    edges      = 0;
    enabled    = 0;
    writes     = 0;
    reads      = 0;
    held       = 0;
    last_valid = 1'b0;
    last_row   = '0;
  end

  always @(posedge clk) begin
    edges++;
    if (ce_in === 1'b1) begin
      enabled++;
      if (we_in === 1'b1) begin
        writes++;
        last_valid = 1'b0;
      end else begin
        reads++;
        if (last_valid && last_row == addr_in) begin
          held++;
        end
        last_valid = 1'b1;
        last_row   = addr_in;
      end
    end
  end

  final begin
    $display("ACCESS %m port clk edges %0d enabled %0d writes %0d reads %0d held %0d", edges, enabled, writes, reads, held);
  end

endmodule

module macro_access_regfile (
  input logic       wclk,
  input logic       wen_in,
  input logic [5:0] waddr_in,
  input logic       rclk,
  input logic       ren_in,
  input logic [5:0] raddr_in
);

  longint write_edges;
  longint writes;
  longint read_edges;
  longint reads;
  longint held;
  longint row_writes [64];
  longint seen_writes;
  logic   last_valid;
  logic [5:0] last_row;
  logic       write_now;
  logic [5:0] write_row;

  initial begin
    write_edges = 0;
    writes      = 0;
    read_edges  = 0;
    reads       = 0;
    held        = 0;
    seen_writes = 0;
    last_valid  = 1'b0;
    last_row    = '0;
    write_now   = 1'b0;
    write_row   = '0;
    foreach (row_writes[row]) begin
      row_writes[row] = 0;
    end
  end

  // Write port
  always @(posedge wclk) begin
    write_edges++;
    if (wen_in === 1'b1) begin
      writes++;
      row_writes[waddr_in]++;
      write_now = 1'b1;
      write_row = waddr_in;
      #0.002;
      write_now = 1'b0;
    end
  end

  // Read port: a read returns the row as it stood before this edge's write,
  // so a read is held when no write reached its row between the last read's
  // edge and this one.
  always @(posedge rclk) begin
    longint     prior;
    logic       read_now;
    logic [5:0] read_row;
    read_now = ren_in === 1'b1;
    read_row = raddr_in;
    #0.001;
    read_edges++;
    if (read_now) begin
      reads++;
      prior = row_writes[read_row] - longint'(write_now && write_row == read_row);
      if (last_valid && last_row == read_row && prior == seen_writes) begin
        held++;
      end
      last_valid  = 1'b1;
      last_row    = read_row;
      seen_writes = prior;
    end
  end

  final begin
    $display("ACCESS %m port wclk edges %0d enabled %0d writes %0d reads 0 held 0", write_edges, writes, writes);
    $display("ACCESS %m port rclk edges %0d enabled %0d writes 0 reads %0d held %0d", read_edges, reads, reads, held);
  end

endmodule

bind fakeram_256x128 macro_access_ram u_access (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

bind fakeregfile_64x64 macro_access_regfile u_access (
  .wclk     (wclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in),
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in)
);
