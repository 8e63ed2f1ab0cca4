// ----------------------------------------------------------------------------
// tune_top.sv  -  small distributed RAMs around tune_arith
// ----------------------------------------------------------------------------
module tune_top (
  input  logic          clk,
  input  logic          we_8,
  input  logic [2:0]    waddr_8,
  input  logic [3:0]    wdata_8,
  input  logic          re_8,
  input  logic [2:0]    raddr_8,
  output logic [3:0]    rdata_8,
  input  logic          we_4,
  input  logic [1:0]    waddr_4,
  input  logic [3:0]    wdata_4,
  input  logic          re_4,
  input  logic [1:0]    raddr_4,
  output logic [3:0]    rdata_4,
  input  logic          we_table,
  input  logic [1:0]    waddr_table,
  input  logic [3:0]    wdata_table,
  input  logic [1:0]    raddr_table,
  output logic [3:0]    rdata_table,
  input  logic [127:0]  a,
  input  logic [127:0]  b,
  output logic [1023:0] result
);

  // RAMs of 8 and of 4 words
  tsn_ram_sdp #(.ADDR_W(3), .DATA_W(4)) ram_8 (
    .wclk (clk), .we (we_8), .waddr (waddr_8), .wdata (wdata_8),
    .rclk (clk), .re (re_8), .raddr (raddr_8), .rdata (rdata_8)
  );

  tsn_ram_sdp #(.ADDR_W(2), .DATA_W(4)) ram_4 (
    .wclk (clk), .we (we_4), .waddr (waddr_4), .wdata (wdata_4),
    .rclk (clk), .re (re_4), .raddr (raddr_4), .rdata (rdata_4)
  );

  // RAM of 4 words with initial contents
  logic [3:0] table_mem [0:3];

  initial begin
    table_mem[0] = 4'h9;
    table_mem[1] = 4'h3;
    table_mem[2] = 4'hc;
    table_mem[3] = 4'h6;
  end

  always_ff @(posedge clk) begin
    if (we_table) table_mem[waddr_table] <= wdata_table;
    rdata_table <= table_mem[raddr_table];
  end

  tune_arith arith (.a (a), .b (b), .result (result));

endmodule
