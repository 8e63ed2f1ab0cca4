// ----------------------------------------------------------------------------
// tb_host_merge.sv  -  host-path merge and its output slice
// ----------------------------------------------------------------------------
module tb_host_merge;
  import tsn_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  word_t a_word, b_word, out_word;
  logic  a_valid, a_ready, b_valid, b_ready, out_valid, out_ready;

  tsn_host_merge u_merge (
    .clk_core (clk), .rst_core_n (rst_n),
    .a_word, .a_valid, .a_ready,
    .b_word, .b_valid, .b_ready,
    .out_word, .out_valid, .out_ready
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Sources
  // ==========================================================================
  // Each word carries its source in bit 31 and a serial number below it.
  // A record is one to six words, and a one-word record has sof and eof.
  typedef struct {
    word_t word;
    int    cycle;
  } taken_s;

  word_t  source_word [2];
  logic   source_valid [2];
  logic   source_ready [2];
  int     valid_rate = 100;
  int     serial [2];
  int     left [2];
  taken_s taken [$];

  assign a_word          = source_word[0];
  assign a_valid         = source_valid[0];
  assign b_word          = source_word[1];
  assign b_valid         = source_valid[1];
  assign source_ready[0] = a_ready;
  assign source_ready[1] = b_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (a_ready || b_ready) fail("a source is ready during reset");
      taken.delete();
      for (int s = 0; s < 2; s++) begin
        source_valid[s] <= 1'b0;
        serial[s] = 0;
        left[s]     = 0;
      end
    end else begin
      if (a_valid && a_ready && b_valid && b_ready) fail("both sources taken in one cycle");
      for (int s = 0; s < 2; s++) begin
        if (source_valid[s] && source_ready[s]) taken.push_back('{source_word[s], cycle});
        if (!source_valid[s] || source_ready[s]) begin
          if ($urandom_range(0, 99) < valid_rate) begin
            word_t word;
            word.sof = left[s] == 0;
            if (word.sof) left[s] = $urandom_range(1, 6);
            left[s]--;
            word.eof  = left[s] == 0;
            word.cnt  = 2'($urandom);
            word.data = {1'(s), 31'(serial[s])};
            serial[s]++;
            source_word[s]  <= word;
            source_valid[s] <= 1'b1;
          end else begin
            source_valid[s] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Host queue stand-in
  // ==========================================================================
  int    ready_rate = 100;
  int    delivered = 0;
  int    exact_latency = 0;
  logic  open = 1'b0;
  logic  open_source;
  logic  held = 1'b0;
  word_t held_word;

  always @(posedge clk) begin
    out_ready <= $urandom_range(0, 99) < ready_rate;
    if (!rst_n) begin
      if (out_valid) fail("output valid during reset");
      open = 1'b0;
      held = 1'b0;
    end else begin
      if (held && (!out_valid || out_word != held_word)) fail("output changed while stalled");
      held      = out_valid && !out_ready;
      held_word = out_word;
      if (out_valid && out_ready) begin
        delivered++;
        if (out_word.sof && open) fail("record starts inside another record");
        if (!out_word.sof && !open) fail("word outside a record");
        if (!out_word.sof && open && out_word.data[31] != open_source)
          fail("records of both sources interleaved");
        open        = !out_word.eof;
        open_source = out_word.data[31];
        if (taken.size() == 0) begin
          fail("word delivered that no source gave");
        end else begin
          taken_s want;
          want = taken.pop_front();
          if (out_word != want.word)
            fail($sformatf("delivered %h, expected %h", out_word, want.word));
          if (cycle - want.cycle < 1) fail("word delivered in the cycle it was taken");
          if (exact_latency != 0 && cycle - want.cycle != 1)
            fail($sformatf("word delivered %0d cycles after it was taken", cycle - want.cycle));
        end
      end
    end
  end

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Test serial
  // ==========================================================================
  initial begin
    int count;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // both sources backlogged, queue always ready: one word per cycle
    valid_rate    = 100;
    ready_rate    = 100;
    repeat (20) @(posedge clk);
    exact_latency = 1;
    count = delivered;
    repeat (500) @(posedge clk);
    if (delivered - count != 500)
      fail($sformatf("%0d words in 500 cycles at full rate", delivered - count));
    exact_latency = 0;

    // random gaps on both sides
    valid_rate = 70;
    ready_rate = 60;
    repeat (5000) @(posedge clk);
    valid_rate = 100;
    ready_rate = 30;
    repeat (5000) @(posedge clk);

    // reset in mid-traffic, traffic again from the first cycle after it
    core_reset();
    count = delivered;
    ready_rate = 80;
    repeat (5000) @(posedge clk);
    if (delivered == count) fail("nothing delivered after the reset");

    // drain
    valid_rate = 0;
    ready_rate = 100;
    repeat (50) @(posedge clk);
    if (taken.size() != 0) fail($sformatf("%0d words taken and never delivered", taken.size()));

    $display("delivered %0d words", delivered);
    if (errors == 0) $display("PASS tb_host_merge");
    else             $display("FAIL tb_host_merge: %0d errors", errors);
    $finish(errors != 0);
  end

  initial begin
    #10ms;
    $display("FAIL tb_host_merge: time-out");
    $finish(1);
  end

endmodule
