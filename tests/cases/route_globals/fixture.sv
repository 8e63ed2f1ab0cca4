// ----------------------------------------------------------------------------
// fixture.sv  -  ten clocks that each clock an EBR, a reset on a DCC
// ----------------------------------------------------------------------------
module fixture (
  input  logic [9:0] clk,
  input  logic       rst,
  input  logic [9:0] din,
  output logic [9:0] dout
);

  // a reset that reaches LSR pins only, which networks 8 to 15 cannot drive
  logic [1:0] rst_sync;
  logic       rst_global;

  always_ff @(posedge clk[0]) rst_sync <= {rst_sync[0], rst};

  DCCA u_dcca (.CLKI(rst_sync[1]), .CE(1'b1), .CLKO(rst_global));

  for (genvar d = 0; d < 10; d++) begin : g_domain
    logic [8:0]  addr;
    logic [35:0] word;
    logic [35:0] mem [0:511];

    always_ff @(posedge clk[d] or posedge rst_global) begin
      if (rst_global) addr <= '0;
      else            addr <= addr + 9'd1;
    end

    always_ff @(posedge clk[d]) begin
      mem[addr] <= {36{din[d]}} ^ {4{addr}};
      word <= mem[~addr];
      dout[d] <= ^word;
    end
  end

endmodule
