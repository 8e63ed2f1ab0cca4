// ----------------------------------------------------------------------------
// tune_arith.sv  -  adders, subtractors and compares of several widths
// ----------------------------------------------------------------------------
module tune_alu #(
  parameter int W = 8
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  output logic [W-1:0] sum,
  output logic [W:0]   sum_carry,
  output logic [W-1:0] diff,
  output logic [W-1:0] count_up,
  output logic [W-1:0] count_down,
  output logic [W:0]   signed_sum,
  output logic [9:0]   flags
);

  logic signed [W-1:0] sa, sb;

  assign sa = a;
  assign sb = b;

  // Sums
  assign sum        = a + b;
  assign sum_carry  = a + b;
  assign diff       = a - b;
  assign count_up   = a + 1'b1;
  assign count_down = a - 1'b1;
  assign signed_sum = sa + sb;

  // Compares
  assign flags[0] = a < b;
  assign flags[1] = a <= b;
  assign flags[2] = a > b;
  assign flags[3] = a >= b;
  assign flags[4] = sa < sb;
  assign flags[5] = sa <= sb;
  assign flags[6] = sa > sb;
  assign flags[7] = sa >= sb;
  assign flags[8] = a < W'(2 ** (W - 1) + 3);
  assign flags[9] = sa > W'(-5);

endmodule

module tune_arith (
  input  logic [127:0]  a,
  input  logic [127:0]  b,
  output logic [1023:0] result
);

  localparam int COUNT = 8;
  localparam int WIDTH [COUNT] = '{5, 6, 7, 8, 9, 12, 13, 16};

  for (genvar i = 0; i < COUNT; i++) begin : unit
    localparam int W = WIDTH[i];

    logic [W-1:0] sum, diff, count_up, count_down;
    logic [W:0]   sum_carry, signed_sum;
    logic [9:0]   flags;

    tune_alu #(.W(W)) alu (
      .a          (a[16*i +: W]),
      .b          (b[16*i +: W]),
      .sum        (sum),
      .sum_carry  (sum_carry),
      .diff       (diff),
      .count_up   (count_up),
      .count_down (count_down),
      .signed_sum (signed_sum),
      .flags      (flags)
    );

    assign result[128*i +: 128] = {20'b0, flags, 17'(signed_sum), 16'(count_down), 16'(count_up),
                                   16'(diff), 17'(sum_carry), 16'(sum)};
  end

endmodule

module tune_wide (
  input  logic [63:0]  a,
  input  logic [63:0]  b,
  output logic [767:0] result
);

  localparam int COUNT = 3;
  localparam int WIDTH [COUNT] = '{24, 32, 33};

  for (genvar i = 0; i < COUNT; i++) begin : unit
    localparam int W = WIDTH[i];

    logic [W-1:0] sum, diff, count_up, count_down;
    logic [W:0]   sum_carry, signed_sum;
    logic [9:0]   flags;

    tune_alu #(.W(W)) alu (
      .a          (a[W-1:0]),
      .b          (b[63-:W]),
      .sum        (sum),
      .sum_carry  (sum_carry),
      .diff       (diff),
      .count_up   (count_up),
      .count_down (count_down),
      .signed_sum (signed_sum),
      .flags      (flags)
    );

    assign result[256*i +: 256] = {42'b0, flags, 34'(signed_sum), 34'(count_down), 34'(count_up),
                                   34'(diff), 34'(sum_carry), 34'(sum)};
  end

endmodule
