// ----------------------------------------------------------------------------
// tb_tune.sv  -  RTL, mapped and tuned netlists on random stimulus
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_tune;

  localparam int CYCLES = 150;

  logic          clk = 1'b0;
  logic          we_8, re_8, we_4, re_4, we_table;
  logic [2:0]    waddr_8, raddr_8;
  logic [1:0]    waddr_4, raddr_4, waddr_table, raddr_table;
  logic [3:0]    wdata_8, wdata_4, wdata_table;
  logic [127:0]  a, b;

  typedef struct packed {
    logic [3:0]    rdata_8;
    logic [3:0]    rdata_4;
    logic [3:0]    rdata_table;
    logic [1023:0] result;
  } outputs_t;

  outputs_t reference, mapped, tuned;

  tune_reference u_reference (
    .clk, .we_8, .waddr_8, .wdata_8, .re_8, .raddr_8, .rdata_8 (reference.rdata_8),
    .we_4, .waddr_4, .wdata_4, .re_4, .raddr_4, .rdata_4 (reference.rdata_4),
    .we_table, .waddr_table, .wdata_table, .raddr_table, .rdata_table (reference.rdata_table),
    .a, .b, .result (reference.result)
  );

  tune_mapped u_mapped (
    .clk, .we_8, .waddr_8, .wdata_8, .re_8, .raddr_8, .rdata_8 (mapped.rdata_8),
    .we_4, .waddr_4, .wdata_4, .re_4, .raddr_4, .rdata_4 (mapped.rdata_4),
    .we_table, .waddr_table, .wdata_table, .raddr_table, .rdata_table (mapped.rdata_table),
    .a, .b, .result (mapped.result)
  );

  tune_tuned u_tuned (
    .clk, .we_8, .waddr_8, .wdata_8, .re_8, .raddr_8, .rdata_8 (tuned.rdata_8),
    .we_4, .waddr_4, .wdata_4, .re_4, .raddr_4, .rdata_4 (tuned.rdata_4),
    .we_table, .waddr_table, .wdata_table, .raddr_table, .rdata_table (tuned.rdata_table),
    .a, .b, .result (tuned.result)
  );

  always #5 clk = ~clk;

  // Operands with long runs of ones and zeros, so that carries ripple far
  function automatic logic [127:0] operand();
    logic [127:0] value;
    for (int i = 0; i < 4; i++) value[32*i +: 32] = $urandom;
    case ($urandom % 4)
      0: value = value | {4{$urandom}};
      1: value = value & {4{$urandom}};
      2: value = ~value;
      default: ;
    endcase
    return value;
  endfunction

  int mismatches = 0;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    {we_8, re_8, we_4, re_4, we_table} = '0;
    {waddr_8, raddr_8, waddr_4, raddr_4, waddr_table, raddr_table} = '0;
    {wdata_8, wdata_4, wdata_table} = '0;
    a = '0;
    b = '0;

    // Table read in its initial state
    for (int i = 0; i < 4; i++) begin
      raddr_table = 2'(i);
      @(posedge clk);
      @(negedge clk);
      if (tuned.rdata_table !== reference.rdata_table || mapped.rdata_table !== reference.rdata_table) begin
        $display("MISMATCH initial table word %0d: reference %h mapped %h tuned %h", i,
                 reference.rdata_table, mapped.rdata_table, tuned.rdata_table);
        mismatches++;
      end
    end

    // Every word written once before the plain RAMs are read
    for (int i = 0; i < 8; i++) begin
      {we_8, waddr_8, wdata_8} = {1'b1, 3'(i), 4'($urandom)};
      {we_4, waddr_4, wdata_4} = {1'b1, 2'(i), 4'($urandom)};
      @(negedge clk);
    end
    {we_8, re_8, we_4, re_4} = 4'b0101;
    @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      {we_8, re_8, we_4, re_4, we_table} = 5'($urandom);
      {waddr_8, raddr_8, waddr_4, raddr_4, waddr_table, raddr_table} = 14'($urandom);
      {wdata_8, wdata_4, wdata_table} = 12'($urandom);
      a = operand();
      b = $urandom % 8 == 0 ? a : operand();
      #1;
      if (mapped !== reference || tuned !== reference) begin
        if (mismatches < 10)
          $display("MISMATCH cycle %0d: mapped ^ reference %h, tuned ^ reference %h", cycle,
                   mapped ^ reference, tuned ^ reference);
        mismatches++;
      end
      @(negedge clk);
    end

    if (mismatches == 0) $display("PASS tb_tune %0d cycles", CYCLES);
    else $display("FAIL tb_tune %0d mismatches", mismatches);
    $finish;
  end

endmodule
