// ----------------------------------------------------------------------------
// tb_async_fifo.sv  -  async FIFO order, commit and reset unit
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_async_fifo;

  parameter int ADDR_W = 4;
  parameter bit DRAIN  = 1'b0;
  parameter bit FRAMES = 1'b0;

  localparam int DATA_W = 36;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  realtime wperiod = 8.0;
  realtime rperiod = 12.8;
  int      resets  = 40;
  int      seed    = 1;
  int      broken  = 0;

  logic wclk = 1'b0;
  logic rclk = 1'b0;
  logic wrst_n = 1'b0;
  logic rrst_n = 1'b0;

  initial begin
    void'($value$plusargs("wperiod=%f", wperiod));
    void'($value$plusargs("rperiod=%f", rperiod));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("broken=%d", broken));
    void'($urandom(seed));
  end

  always #(wperiod / 2) wclk = ~wclk;
  always #(rperiod / 2) rclk = ~rclk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic              w_valid = 1'b0;
  logic [DATA_W-1:0] w_data = '0;
  logic              w_ready;
  logic              w_commit = 1'b1;
  logic              w_rewind = 1'b0;
  logic              w_patch = 1'b0;
  logic              w_early = 1'b0;
  logic [ADDR_W-1:0] w_patch_addr = '0;
  logic [ADDR_W-1:0] w_addr;
  logic [ADDR_W:0]   w_free;
  logic              w_room;
  logic              w_running;
  logic              r_valid;
  logic [DATA_W-1:0] r_data;
  logic              r_ready = 1'b0;
  logic              r_hold = 1'b0;
  logic [ADDR_W:0]   r_level;
  logic              r_running;
  logic              r_flush;
  logic              r_open;

  tsn_async_fifo #(.DATA_W(DATA_W), .ADDR_W(ADDR_W), .DRAIN(DRAIN)) dut (.*);

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  logic [DATA_W-1:0] expected [$];
  logic [DATA_W-1:0] pending  [$];
  int                sequence_number = 1;
  int                delivered = 0;
  int                errors = 0;
  int                placeholder_addr = 0;
  bit                frame_open = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors < 10) $display("ERROR %0t: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Writer
  // ==========================================================================
  always @(posedge wclk) begin
    if (wrst_n && w_running) begin
      if (w_rewind) pending.delete();
      if (w_patch) pending[0] = w_data;
      if (w_valid && w_ready) pending.push_back(w_data);
      if (w_commit) begin
        if ($test$plusargs("debug")) $display("%0t commit %0d words from %h", $realtime, pending.size(), pending.size() ? pending[0] : 0);
        foreach (pending[i]) expected.push_back(pending[i]);
        pending.delete();
      end
    end
    if (!wrst_n || FRAMES && !w_running) begin
      // A frame open across a FIFO reset is abandoned, as the MAC does
      pending.delete();
      w_valid      <= 1'b0;
      w_rewind     <= 1'b0;
      w_patch      <= 1'b0;
      frame_open   = 1'b0;
    end else if (!FRAMES) begin
      w_valid <= ($urandom_range(0, 3) != 0);
      if (w_valid && w_ready || !w_valid) begin
        w_data <= DATA_W'(sequence_number);
        sequence_number++;
      end
    end else begin
      // Frames: placeholder slot, words, then a patch and a commit or a rewind
      w_commit <= 1'b0;
      w_rewind <= 1'b0;
      w_patch  <= 1'b0;
      w_valid  <= 1'b0;
      if (w_valid && !w_ready) begin
        w_valid <= 1'b1;
      end else if (!frame_open) begin
        if (w_free > 1 && w_running && !w_rewind && !w_patch && !w_valid) begin
          placeholder_addr = int'(w_addr);
          w_valid    <= 1'b1;
          w_data     <= '1;
          frame_open = 1'b1;
        end
      end else begin
        case ($urandom_range(0, 15))
          0: begin
            w_rewind   <= 1'b1;
            frame_open = 1'b0;
          end
          1, 2: begin
            w_patch      <= 1'b1;
            w_patch_addr <= ADDR_W'(placeholder_addr);
            w_data       <= DATA_W'(sequence_number) | (DATA_W'(1) << 35);
            w_commit     <= 1'b1;
            sequence_number++;
            frame_open = 1'b0;
          end
          default: begin
            w_valid <= ($urandom_range(0, 2) != 0);
            w_data  <= DATA_W'(sequence_number);
            sequence_number++;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Reader
  // ==========================================================================
  always @(posedge rclk) begin
    if (rrst_n && r_valid && r_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("word %h read with nothing expected", r_data));
      end else begin
        if (r_data !== expected[0]) fail($sformatf("read %h, expected %h", r_data, expected[0]));
        void'(expected.pop_front());
        delivered++;
        // Planted fault: forget one expected word, which the check must catch
        if (broken != 0 && delivered == 500 && expected.size() > 0) void'(expected.pop_front());
      end
    end
    if (rrst_n && r_flush && $test$plusargs("debug")) $display("%0t flush, %0d expected", $realtime, expected.size());
    if (rrst_n && r_flush) begin
      if (expected.size() != 0) fail($sformatf("flush with %0d committed words undelivered", expected.size()));
      expected.delete();
    end
    r_ready <= ($urandom_range(0, 3) != 0);
  end

  // ==========================================================================
  // Incoherent pointer samples
  // ==========================================================================
  // With +skew, a Gray commit pointer that moves in more than one bit is
  // first sampled as a mix of old and new bits, as a sample taken while the
  // bits arrive can be, and the new value follows a cycle later
  logic [ADDR_W:0] gray_old;
  logic [ADDR_W:0] gray_new;
  logic [ADDR_W:0] gray_mix;
  int              mixes = 0;

  always @(posedge rclk) begin
    gray_old = dut.u_wptr_sync.q;
    gray_new = dut.u_wptr_sync.meta;
    if ($test$plusargs("skew") && rrst_n && $countones(gray_old ^ gray_new) > 1) begin
      do gray_mix = gray_old ^ ((gray_old ^ gray_new) & (ADDR_W+1)'($urandom));
      while (gray_mix == gray_old || gray_mix == gray_new);
      #0.1;
      force dut.u_wptr_sync.q = gray_mix;
      mixes++;
      // Released just before the next edge, which samples the mix once and
      // reloads the synchronizer
      @(negedge rclk);
      #(rperiod / 2 - 0.2);
      release dut.u_wptr_sync.q;
    end
  end

  // ==========================================================================
  // Reset rules
  // ==========================================================================
  // Sampled mid-cycle, since a reset may start on a clock edge
  always @(negedge wclk) if (!wrst_n && w_ready) fail("write side ready in its domain reset");
  always @(negedge rclk) if (!rrst_n && r_valid) fail("read side valid in its domain reset");

  task automatic reset_write_side();
    // Off the clock grid, so that no model step shares a time step with it
    #($urandom_range(0, 1000) * 0.01 + 0.003);
    wrst_n = 1'b0;
    if ($test$plusargs("debug")) $display("%0t write reset, %0d expected, %0d pending", $realtime, expected.size(), pending.size());
    // A write reset without drain is a FIFO reset; with drain only the
    // uncommitted words go
    if (!DRAIN) expected.delete();
    pending.delete();
    #($urandom_range(1, 400) * 1.0);
    @(posedge wclk);
    wrst_n <= 1'b1;
    @(posedge wclk);
    if (w_ready) fail("write side ready in the first cycle after its reset");
  endtask

  task automatic reset_read_side();
    // Off the clock grid, so that no model step shares a time step with it
    #($urandom_range(0, 1000) * 0.01 + 0.003);
    rrst_n = 1'b0;
    if ($test$plusargs("debug")) $display("%0t read reset", $realtime);
    expected.delete();
    pending.delete();
    #($urandom_range(1, 400) * 1.0);
    @(posedge rclk);
    rrst_n <= 1'b1;
    @(posedge rclk);
    if (r_valid) fail("read side valid in the first cycle after its reset");
  endtask

  initial begin
    #100;
    @(posedge wclk) wrst_n <= 1'b1;
    @(posedge rclk) rrst_n <= 1'b1;
    for (int i = 0; i < resets; i++) begin
      #($urandom_range(200, 3000) * 1.0);
      if ($urandom_range(0, 1) != 0) reset_write_side();
      else                           reset_read_side();
    end
    #5000;
    $display("end: rstate %0d w_running %b r_far %b w_up %b lost %b flush_hold %b wrst %b rrst %b level %0d free %0d", dut.rstate, w_running, dut.r_far, dut.w_up, dut.lost_sync, dut.flush_hold, wrst_n, rrst_n, r_level, w_free);
    if (delivered < 1000) fail($sformatf("only %0d words delivered", delivered));
    if ($test$plusargs("skew") && mixes == 0) fail("no multi-bit commit to mix");
    if (errors == 0) $display("PASS tb_async_fifo ADDR_W=%0d DRAIN=%0d FRAMES=%0d: %0d words, %0d resets, %0d mixed samples", ADDR_W, DRAIN, FRAMES, delivered, resets, mixes);
    else             $fatal(1, "FAIL tb_async_fifo: %0d errors", errors);
    $finish;
  end

endmodule
