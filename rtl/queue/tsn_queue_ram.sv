// ----------------------------------------------------------------------------
// tsn_queue_ram.sv  -  simple dual-port RAM of any depth
// ----------------------------------------------------------------------------
module tsn_queue_ram #(
  parameter int DEPTH     = 5120,
  parameter int DATA_W    = 32,
  parameter int ADDR_W    = $clog2(DEPTH),
  parameter int LOW_DEPTH = 0
) (
  input  logic              clk,
  input  logic              we,
  input  logic [ADDR_W-1:0] waddr,
  input  logic [DATA_W-1:0] wdata,
  input  logic              re,
  input  logic [ADDR_W-1:0] raddr,
  output logic [DATA_W-1:0] rdata
);

  // The pool never reads a page, link or frame entry in the cycle that it
  // writes it, so no bypass is built for a collision. The testbenches check
  // that it never happens.

  // With LOW_DEPTH set, the RAM is built from a power-of-two part and the
  // rest above it, so the block RAMs take two shapes (4096 x 4 and 1024 x 18
  // for the egress data) and the output needs a two-way select instead of
  // one as deep as the whole RAM. LOW_DEPTH must be a multiple of the rest.
  if (LOW_DEPTH == 0) begin : g_one
    (* no_rw_check *) logic [DATA_W-1:0] mem [0:DEPTH-1];

    always_ff @(posedge clk) begin
      if (we) mem[waddr] <= wdata;
    end

    always_ff @(posedge clk) begin
      if (re) rdata <= mem[raddr];
    end
  end else begin : g_split
    localparam int LOW_W  = $clog2(LOW_DEPTH);
    localparam int HIGH_W = $clog2(DEPTH - LOW_DEPTH);

    (* no_rw_check *) logic [DATA_W-1:0] low_mem  [0:LOW_DEPTH-1];
    (* no_rw_check *) logic [DATA_W-1:0] high_mem [0:DEPTH-LOW_DEPTH-1];
    logic [DATA_W-1:0] low_rdata, high_rdata;
    logic              high_write, high_read, high_q;

    assign high_write = waddr >= ADDR_W'(LOW_DEPTH);
    assign high_read  = raddr >= ADDR_W'(LOW_DEPTH);

    always_ff @(posedge clk) begin
      if (we && !high_write) low_mem[LOW_W'(waddr)] <= wdata;
      if (we && high_write)  high_mem[HIGH_W'(waddr)] <= wdata;
    end

    always_ff @(posedge clk) begin
      if (re) begin
        low_rdata  <= low_mem[LOW_W'(raddr)];
        high_rdata <= high_mem[HIGH_W'(raddr)];
        high_q     <= high_read;
      end
    end

    assign rdata = high_q ? high_rdata : low_rdata;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (we && re && waddr == raddr) $error("%m: read and write of address %0d in one cycle", waddr);
  end
`endif

endmodule
