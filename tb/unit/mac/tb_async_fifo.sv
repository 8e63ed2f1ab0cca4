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
  bit      phase   = 1'b0;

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
    phase = $test$plusargs("phase");
    void'($urandom(seed));
  end

  // Each rising edge is time-stamped before the clock moves, so every change
  // it causes comes after the stamp in the same time step
  realtime w_edge   = 0.0;
  realtime r_edge   = 0.0;
  realtime w_toggle = 0.0;
  realtime r_toggle = 0.0;

  always #(wperiod / 2) begin
    w_toggle = $realtime;
    if (!wclk) w_edge = $realtime;
    wclk = ~wclk;
  end

  always #(rperiod / 2) begin
    r_toggle = $realtime;
    if (!rclk) r_edge = $realtime;
    rclk = ~rclk;
  end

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
  logic [DATA_W-1:0] doomed   [$];
  bit                discard = 1'b0;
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
        if (!discard) foreach (pending[i]) expected.push_back(pending[i]);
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
  // With +phase the reader captures as its flops would. A bit that moved
  // off the clock edge since the last one reaches them along its own path,
  // so each such bit is taken either as launched or as it is now.
  logic              r_valid_launched;
  logic [DATA_W-1:0] r_data_launched;
  bit                r_moved = 1'b0;
  bit                r_quiet = 1'b0;
  logic              valid_taken;
  logic [DATA_W-1:0] data_taken;
  logic [DATA_W-1:0] bit_old;
  int                doomed_taken = 0;
  int                mixed_takes = 0;
  int                torn_takes = 0;
  int                errors_before;

  always @(posedge rclk) begin
    valid_taken = r_valid;
    data_taken  = r_data;
    if (phase && r_moved) begin
      valid_taken = $urandom_range(0, 1) ? r_valid_launched : r_valid;
      bit_old     = {$urandom, $urandom};
      data_taken  = (r_data_launched & bit_old) | (r_data & ~bit_old);
    end
    r_valid_launched = r_valid;
    r_data_launched  = r_data;

    // The reader takes nothing at the edge that releases its own reset
    if (rrst_n && !r_quiet && valid_taken && r_ready) begin
      errors_before = errors;
      if (doomed.size() != 0) begin
        if (data_taken !== doomed[0]) fail($sformatf("read %h, expected %h committed before the FIFO reset", data_taken, doomed[0]));
        void'(doomed.pop_front());
        doomed_taken++;
      end else if (expected.size() == 0) begin
        fail($sformatf("word %h read with nothing expected", data_taken));
      end else begin
        if (data_taken !== expected[0]) fail($sformatf("read %h, expected %h", data_taken, expected[0]));
        void'(expected.pop_front());
        delivered++;
        // Planted fault: forget one expected word, which the check must catch
        if (broken == 1 && delivered == 500 && expected.size() > 0) void'(expected.pop_front());
      end
      if (r_moved) mixed_takes++;
      if (r_moved && errors != errors_before) torn_takes++;
    end

    // Words committed before a write reset are lost once the read side has
    // stopped for the FIFO reset. Words pushed after a read reset are lost
    // until the read side runs again, because the write side must have been
    // reset by then and cannot run before it.
    if (!r_running) doomed.delete();
    if (rrst_n && r_running) discard = 1'b0;
    if (rrst_n) r_quiet = 1'b0;
    r_moved = 1'b0;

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
  // Own-edge rule
  // ==========================================================================
  // With +phase every output that a domain reads may change only at a rising
  // edge of that domain's clock, or while that domain's own reset is
  // asserted. A change in the time step of the edge counts as at the edge.
  // r_data matters only under r_valid, since distributed RAM is read straight
  // at the read pointer and shows a word written to an empty FIFO's head.
  int                off_edge [string];
  logic              w_ready_seen;
  logic              w_running_seen;
  logic              w_room_seen;
  logic [ADDR_W:0]   w_free_seen;
  logic [ADDR_W-1:0] w_addr_seen;
  logic              r_valid_seen;
  logic [DATA_W-1:0] r_data_seen;
  logic [ADDR_W:0]   r_level_seen;
  logic              r_running_seen;
  logic              r_flush_seen;
  logic              r_open_seen;

  task automatic moved_off_edge(input string name, input string clock, input realtime since);
    off_edge[name] = off_edge.exists(name) ? off_edge[name] + 1 : 1;
    fail($sformatf("%s changed off its %s edge, %0.3f ns after it, own reset released (wrst_n %b, rrst_n %b)",
                   name, clock, since, wrst_n, rrst_n));
  endtask

  // Planted fault: edges stamped 0.5 ns early, which the rule must catch
  function automatic realtime stamp(input realtime at);
    return broken == 2 ? at - 0.5 : at;
  endfunction

  always @(w_ready, w_running, w_room, w_free, w_addr) begin
    if (phase && wrst_n && $realtime != stamp(w_edge)) begin
      if (w_ready   !== w_ready_seen)   moved_off_edge("w_ready",   "wclk", $realtime - w_edge);
      if (w_running !== w_running_seen) moved_off_edge("w_running", "wclk", $realtime - w_edge);
      if (w_room    !== w_room_seen)    moved_off_edge("w_room",    "wclk", $realtime - w_edge);
      if (w_free    !== w_free_seen)    moved_off_edge("w_free",    "wclk", $realtime - w_edge);
      if (w_addr    !== w_addr_seen)    moved_off_edge("w_addr",    "wclk", $realtime - w_edge);
    end
    w_ready_seen   = w_ready;
    w_running_seen = w_running;
    w_room_seen    = w_room;
    w_free_seen    = w_free;
    w_addr_seen    = w_addr;
  end

  always @(r_valid, r_data, r_level, r_running, r_flush, r_open) begin
    if ($realtime == r_edge) begin
      r_valid_launched = r_valid;
      r_data_launched  = r_data;
    end else if (r_valid !== r_valid_seen || r_data !== r_data_seen) begin
      r_moved = 1'b1;
    end
    if (phase && rrst_n && $realtime != stamp(r_edge)) begin
      if (r_valid   !== r_valid_seen)   moved_off_edge("r_valid",   "rclk", $realtime - r_edge);
      if (r_data    !== r_data_seen && (r_valid_launched || r_valid))
                                        moved_off_edge("r_data",    "rclk", $realtime - r_edge);
      if (r_level   !== r_level_seen)   moved_off_edge("r_level",   "rclk", $realtime - r_edge);
      if (r_running !== r_running_seen) moved_off_edge("r_running", "rclk", $realtime - r_edge);
      if (r_flush   !== r_flush_seen)   moved_off_edge("r_flush",   "rclk", $realtime - r_edge);
      if (r_open    !== r_open_seen)    moved_off_edge("r_open",    "rclk", $realtime - r_edge);
    end
    r_valid_seen   = r_valid;
    r_data_seen    = r_data;
    r_level_seen   = r_level;
    r_running_seen = r_running;
    r_flush_seen   = r_flush;
    r_open_seen    = r_open;
  end

  // ==========================================================================
  // Reset rules
  // ==========================================================================
  // Sampled mid-cycle, since a reset may start on a clock edge
  always @(negedge wclk) if (!wrst_n && w_ready) fail("write side ready in its domain reset");
  always @(negedge rclk) if (!rrst_n && r_valid) fail("read side valid in its domain reset");

  // With +phase a reset waits for traffic both ways, then asserts at a
  // random phase of the far clock that is clear of every edge of either clock
  int far_resets = 0;
  int busy_resets = 0;

  function automatic bit near_toggle();
    realtime w_since = $realtime - w_toggle;
    realtime r_since = $realtime - r_toggle;
    return w_since < 0.002 || wperiod / 2 - w_since < 0.002 ||
           r_since < 0.002 || rperiod / 2 - r_since < 0.002;
  endfunction

  task automatic far_phase(input bit far_read);
    int cycles = 0;
    while (!(r_valid && r_running && w_ready) && cycles < 4000) begin
      @(posedge rclk);
      cycles++;
    end
    if (r_valid && r_running && w_ready) busy_resets++;
    if (far_read) begin
      @(posedge rclk);
      #(rperiod * $urandom_range(10, 990) / 1000.0);
    end else begin
      @(posedge wclk);
      #(wperiod * $urandom_range(10, 990) / 1000.0);
    end
    while (near_toggle()) #0.005;
    far_resets++;
  endtask

  task automatic reset_write_side();
    // Off the clock grid, so that no model step shares a time step with it
    if (phase) far_phase(1'b1);
    else       #($urandom_range(0, 1000) * 0.01 + 0.003);
    wrst_n = 1'b0;
    if ($test$plusargs("debug")) $display("%0t write reset, %0d expected, %0d pending", $realtime, expected.size(), pending.size());
    // A write reset without drain is a FIFO reset, and the committed words
    // may still be read until the read side stops. With drain only the
    // uncommitted words go.
    if (!DRAIN) begin
      foreach (expected[i]) doomed.push_back(expected[i]);
      expected.delete();
    end
    pending.delete();
    #($urandom_range(1, 400) * 1.0);
    @(posedge wclk);
    wrst_n <= 1'b1;
    @(posedge wclk);
    if (w_ready) fail("write side ready in the first cycle after its reset");
  endtask

  task automatic reset_read_side();
    // Off the clock grid, so that no model step shares a time step with it
    if (phase) far_phase(1'b0);
    else       #($urandom_range(0, 1000) * 0.01 + 0.003);
    rrst_n = 1'b0;
    r_quiet = 1'b1;
    if ($test$plusargs("debug")) $display("%0t read reset", $realtime);
    expected.delete();
    doomed.delete();
    pending.delete();
    discard = 1'b1;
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
    $display("end: w_link %0d r_link %0d rmode %0d w_running %b wrst %b rrst %b level %0d free %0d", dut.w_link, dut.r_link, dut.rmode, w_running, wrst_n, rrst_n, r_level, w_free);
    if (delivered < 1000) fail($sformatf("only %0d words delivered", delivered));
    if ($test$plusargs("skew") && mixes == 0) fail("no multi-bit commit to mix");
    if (phase && busy_resets < resets * 3 / 4) fail($sformatf("only %0d of %0d resets in traffic both ways", busy_resets, resets));
    if (phase) begin
      $display("phase: %0d resets at a far-clock phase, %0d in traffic both ways, %0d words taken after a write reset, %0d takes of a moved word, %0d of them wrong",
               far_resets, busy_resets, doomed_taken, mixed_takes, torn_takes);
      if (off_edge.num() != 0) begin
        string moved = "";
        foreach (off_edge[name]) moved = {moved, $sformatf(" %s %0d", name, off_edge[name])};
        $display("changes off their own clock edge:%s", moved);
      end
    end
    if (errors == 0) $display("PASS tb_async_fifo ADDR_W=%0d DRAIN=%0d FRAMES=%0d: %0d words, %0d resets, %0d mixed samples", ADDR_W, DRAIN, FRAMES, delivered, resets, mixes);
    else             $fatal(1, "FAIL tb_async_fifo: %0d errors", errors);
    $finish;
  end

endmodule
