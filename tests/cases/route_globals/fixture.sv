// ----------------------------------------------------------------------------
// fixture.sv  -  ten clocks that each clock an EBR
// ----------------------------------------------------------------------------
module fixture (
  input  logic [9:0] clk,
  input  logic [9:0] din,
  output logic [9:0] dout
);

  for (genvar d = 0; d < 10; d++) begin : g_domain
    logic [8:0]  addr;
    logic [35:0] word;
    logic [35:0] mem [0:511];

    always_ff @(posedge clk[d]) begin
      addr <= addr + 9'd1;
      mem[addr] <= {36{din[d]}} ^ {4{addr}};
      word <= mem[~addr];
      dout[d] <= ^word;
    end
  end

endmodule
