// ----------------------------------------------------------------------------
// ram_check.sv  -  RTL RAMs beside their synthesized netlist
// ----------------------------------------------------------------------------
module ram_check (
  input  logic        clk,
  input  logic        we,
  input  logic        re,
  input  logic [13:0] waddr,
  input  logic [13:0] raddr,
  input  logic [71:0] wdata,
  output logic [9:0]  mismatch
);

  logic [9:0][71:0] rtl_q, netlist_q;

  ram_bench u_rtl (
    .wclk (clk), .rclk (clk), .we, .re, .waddr, .raddr, .wdata, .q (rtl_q)
  );

  ram_bench_netlist u_netlist (
    .wclk (clk), .rclk (clk), .we, .re, .waddr, .raddr, .wdata, .q (netlist_q)
  );

  for (genvar i = 0; i < 10; i++) begin : g_compare
    assign mismatch[i] = rtl_q[i] != netlist_q[i];
  end

endmodule
