// ----------------------------------------------------------------------------
// tsn_queue_ram.sv  -  simple dual-port RAM of any depth
// ----------------------------------------------------------------------------
module tsn_queue_ram #(
  parameter int DEPTH  = 5120,
  parameter int DATA_W = 32,
  parameter int ADDR_W = $clog2(DEPTH)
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
  (* no_rw_check *) logic [DATA_W-1:0] mem [0:DEPTH-1];

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
  end

  always_ff @(posedge clk) begin
    if (re) rdata <= mem[raddr];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (we && re && waddr == raddr) $error("%m: read and write of address %0d in one cycle", waddr);
  end
`endif

endmodule
