// ----------------------------------------------------------------------------
// tb_split.sv  -  netlists before and after the reset split
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_split;

  localparam int RESETS = 300;

  logic         clk = 1'b0;
  logic         arst_n = 1'b0;
  logic         clear_request = 1'b0;
  logic         enable = 1'b0;
  logic [15:0]  data = '0;
  logic [128:0] invert = '0;
  logic [128:0] reference, mapped, tuned;

  split_reference u_reference (.clk, .arst_n, .clear_request, .enable, .data, .invert, .view (reference));
  split_mapped    u_mapped    (.clk, .arst_n, .clear_request, .enable, .data, .invert, .view (mapped));
  split_tuned     u_tuned     (.clk, .arst_n, .clear_request, .enable, .data, .invert, .view (tuned));

  always #5 clk = ~clk;

  // ==========================================================================
  // Reset values
  // ==========================================================================
  function automatic logic [19:0] unit_reset(logic [7:0] seed);
    return {4'hA, seed, 8'h00};
  endfunction

  localparam logic [128:0] RESET_STATE = {
    unit_reset(8'hC3), unit_reset(8'h5A), unit_reset(8'h3C), unit_reset(8'h81),
    unit_reset(8'hFF), unit_reset(8'h01), 2'b01, 1'b0, 4'h0, 2'b11
  };

  // ==========================================================================
  // Comparison
  // ==========================================================================
  logic started = 1'b0;
  logic done = 1'b0;
  logic quiet = 1'b0;
  int mismatches = 0;
  int compares = 0;
  logic [128:0] seen_low = '0;
  logic [128:0] seen_high = '0;

  task automatic compare(string where);
    compares++;
    if (mapped !== reference || tuned !== mapped) begin
      if (mismatches < 10)
        $display("MISMATCH %s at %0t: mapped ^ reference %h, tuned ^ mapped %h", where, $time,
                 mapped ^ reference, tuned ^ mapped);
      mismatches++;
    end
    seen_low  |= ~(reference ^ invert);
    seen_high |= reference ^ invert;
  endtask

  always @(posedge clk) begin
    #1;
    if (started) compare("after the clock edge");
  end

  // ==========================================================================
  // Asynchronous reset
  // ==========================================================================
  // Reset edges fall 50 ps past a multiple of 100 ps, never on a clock edge
  // or a compare point, so that no result depends on event order.
  int resets = 0;
  int short_pulses = 0;
  int not_reset = 0;

  // Long runs go without clears, so that every counter bit is reached
  initial begin
    int unsigned run;
    int unsigned hold;
    longint unsigned phase;
    #30.05;
    arst_n = 1'b1;
    started = 1'b1;
    while (resets < RESETS) begin
      case ($urandom % 8)
        0:       run = 20000 + $urandom % 20000;
        1, 2:    run = 1 + $urandom % 300;
        default: run = 300 + $urandom % 2700;
      endcase
      quiet = run >= 20000;
      #(run * 0.1);

      arst_n = 1'b0;
      resets++;
      #0.02;
      compare("after reset assertion");
      if ((mapped ^ invert) !== RESET_STATE) begin
        if (not_reset < 10) $display("NOT RESET at %0t: %h", $time, (mapped ^ invert) ^ RESET_STATE);
        not_reset++;
      end

      // a pulse is short when it ends before the next rising edge
      hold = $urandom % 4 == 0 ? 1 + $urandom % 60 : 1 + $urandom % 600;
      phase = (longint'($realtime * 1000.0) - 20 - 5000) % 10000;
      if (phase + hold * 100 < 10000) short_pulses++;
      #(hold * 0.1 - 0.02);
      arst_n = 1'b1;
    end
    done = 1'b1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int cycles = 0;
  int clears = 0;

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    while (!done) begin
      @(negedge clk);
      if (started) compare("before the clock edge");
      if (reference[6] ^ invert[6]) clears++;
      cycles++;
      clear_request = !quiet && $urandom % 16 == 0;
      enable        = 1'($urandom % 2);
      data          = 16'($urandom);
      invert        = {$urandom, $urandom, $urandom, $urandom, $urandom};
    end

    if (seen_low !== '1 || seen_high !== '1)
      $display("FAIL tb_split: registers never at 0 %h, never at 1 %h", ~seen_low, ~seen_high);
    else if (short_pulses < 10 || clears < 50)
      $display("FAIL tb_split: %0d short reset pulses, %0d clear cycles", short_pulses, clears);
    else if (mismatches != 0 || not_reset != 0)
      $display("FAIL tb_split: %0d mismatches, %0d assertions without full reset", mismatches, not_reset);
    else
      $display("PASS tb_split: %0d cycles, %0d resets (%0d within one cycle), %0d clear cycles, %0d compares",
               cycles, resets, short_pulses, clears, compares);
    $finish;
  end

endmodule
