// ----------------------------------------------------------------------------
// tsn_recovery_ram.sv  -  recovery RAM without collision emulation
// ----------------------------------------------------------------------------
module tsn_recovery_ram #(
  parameter int ADDR_W = 9,
  parameter int DEPTH  = 1 << ADDR_W,
  parameter int DATA_W = 36
) (
  input  logic              clk,
  input  logic              we,
  input  logic [ADDR_W-1:0] waddr,
  input  logic [DATA_W-1:0] wdata,
  input  logic              re,
  input  logic [ADDR_W-1:0] raddr,
  output logic [DATA_W-1:0] rdata
);

  // Every user reads an address only when no write to it can meet the
  // read, or ignores that read, so Yosys need not add its read-first
  // bypass (one register and one multiplexer per data bit).
  (* no_rw_check *)
  logic [DATA_W-1:0] mem [0:DEPTH-1];

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
  end

`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (re) rdata <= mem[raddr];
  end
`else
  // simulation returns a corrupted word on a collision, so that a user
  // that depends on the EBR's undefined result fails its tests
  always_ff @(posedge clk) begin
    if (re) rdata <= (we && waddr == raddr) ? ~wdata : mem[raddr];
  end
`endif

endmodule
