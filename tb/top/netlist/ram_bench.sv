// ----------------------------------------------------------------------------
// ram_bench.sv  -  RAM shapes for the netlist cell model check
// ----------------------------------------------------------------------------
module ram_bench (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        we,
  input  logic        re,
  input  logic [13:0] waddr,
  input  logic [13:0] raddr,
  input  logic [71:0] wdata,
  output logic [9:0][71:0] q
);

  // block RAM, every port width
  tsn_ram_sdp #(.ADDR_W(9),  .DATA_W(36)) u_w36 (.wclk, .we, .waddr(waddr[8:0]),  .wdata(wdata[35:0]),
                                                 .rclk, .re, .raddr(raddr[8:0]),  .rdata(q[0][35:0]));
  tsn_ram_sdp #(.ADDR_W(9),  .DATA_W(10)) u_w10 (.wclk, .we, .waddr(waddr[8:0]),  .wdata(wdata[9:0]),
                                                 .rclk, .re, .raddr(raddr[8:0]),  .rdata(q[1][9:0]));
  tsn_ram_sdp #(.ADDR_W(10), .DATA_W(18)) u_w18 (.wclk, .we, .waddr(waddr[9:0]),  .wdata(wdata[17:0]),
                                                 .rclk, .re, .raddr(raddr[9:0]),  .rdata(q[2][17:0]));
  tsn_ram_sdp #(.ADDR_W(11), .DATA_W(9))  u_w9  (.wclk, .we, .waddr(waddr[10:0]), .wdata(wdata[8:0]),
                                                 .rclk, .re, .raddr(raddr[10:0]), .rdata(q[3][8:0]));
  tsn_ram_sdp #(.ADDR_W(10), .DATA_W(69)) u_w69 (.wclk, .we, .waddr(waddr[9:0]),  .wdata(wdata[68:0]),
                                                 .rclk, .re, .raddr(raddr[9:0]),  .rdata(q[4][68:0]));
  tsn_ram_sdp #(.ADDR_W(12), .DATA_W(4))  u_w4  (.wclk, .we, .waddr(waddr[11:0]), .wdata(wdata[3:0]),
                                                 .rclk, .re, .raddr(raddr[11:0]), .rdata(q[5][3:0]));
  tsn_ram_sdp #(.ADDR_W(13), .DATA_W(2))  u_w2  (.wclk, .we, .waddr(waddr[12:0]), .wdata(wdata[1:0]),
                                                 .rclk, .re, .raddr(raddr[12:0]), .rdata(q[6][1:0]));
  tsn_ram_sdp #(.ADDR_W(14), .DATA_W(1))  u_w1  (.wclk, .we, .waddr(waddr[13:0]), .wdata(wdata[0:0]),
                                                 .rclk, .re, .raddr(raddr[13:0]), .rdata(q[7][0:0]));

  // distributed RAM with asynchronous read, as the register and counter files
  logic [7:0]  small_mem [16];
  logic [31:0] wide_mem  [32];

  always_ff @(posedge wclk) begin
    if (we) small_mem[waddr[3:0]] <= wdata[7:0];
    if (we) wide_mem[waddr[4:0]]  <= wdata[31:0];
  end

  assign q[8][7:0]  = small_mem[raddr[3:0]];
  assign q[9][31:0] = wide_mem[raddr[4:0]];

  assign q[0][71:36] = '0;
  assign q[1][71:10] = '0;
  assign q[2][71:18] = '0;
  assign q[3][71:9]  = '0;
  assign q[4][71:69] = '0;
  assign q[5][71:4]  = '0;
  assign q[6][71:2]  = '0;
  assign q[7][71:1]  = '0;
  assign q[8][71:8]  = '0;
  assign q[9][71:32] = '0;

endmodule
