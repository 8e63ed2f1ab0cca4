// ----------------------------------------------------------------------------
// tb_recovery_state.sv  -  recovery pipeline against the algorithm
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_recovery_state;
  import tsn_pkg::*;

  localparam int INFO_W = 16;
  localparam int SLOTS  = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.4 clk = !clk;

  logic                frame_valid = 1'b0, frame_ready;
  logic [1:0]          frame_kind = '0;
  logic [HANDLE_W-1:0] frame_handle = '0;
  logic [SEQ_W-1:0]    frame_seq = '0;
  logic [INFO_W-1:0]   frame_info = '0;
  logic                result_valid, result_pass, result_strip, result_discard;
  logic [INFO_W-1:0]   result_info;
  logic                mcu_valid = 1'b0, mcu_ready, mcu_reset = 1'b0, mcu_done;
  logic [HANDLE_W-1:0] mcu_handle = '0;
  logic [1:0]          mcu_select = '0;
  logic                mcu_page = 1'b0;
  logic [31:0]         mcu_rdata;
  logic [14:0]         timeout_ms = '0;
  logic                init_done;

  tsn_recovery_state #(.INFO_W(INFO_W)) dut (.clk(clk), .rst_n(rst_n), .*);

  // ==========================================================================
  // Reference, applied in issue order
  // ==========================================================================
  typedef struct {
    bit              take_any;
    bit [15:0]       recov_seq;
    bit [SLOTS-1:0]  history;
    int unsigned     counter [6];   // passed, discarded, out of order, rogue, tagless, resets
  } state_t;

  typedef struct {
    bit pass;
    bit strip;
    bit discard;
  } verdict_t;

  // An MCU request must complete well inside the register bus time-out of
  // REG_TIMEOUT cycles, the unit's own answer adding a few cycles.
  localparam int MCU_LIMIT = 40;

  state_t   reference [0:1];
  verdict_t expected [int];
  int       mcu_expect [$];      // -1 for a reset, else the read value
  int       mcu_asked [$];       // cycle of each request
  int       errors, decisions, reads, mcu_worst;
  int       cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic verdict_t apply_frame(int handle, bit [15:0] seq);
    verdict_t  v;
    bit [15:0] d;
    state_t    s = reference[handle];
    d = seq - s.recov_seq;
    v = '{pass: 1, strip: 1, discard: 0};
    if (s.take_any) begin
      s.history = '0;
      s.history[seq[7:0]] = 1'b1;
      s.recov_seq = seq;
      s.take_any = 0;
      s.counter[0]++;
    end else if ($signed(d) >= 256 || $signed(d) <= -256) begin
      v = '{pass: 0, strip: 0, discard: 1};
      s.counter[3]++;
    end else if ($signed(d) > 0) begin
      for (int k = 1; k < 256; k++) if (k < int'($signed(d))) s.history[8'(s.recov_seq + 16'(k))] = 1'b0;
      s.history[seq[7:0]] = 1'b1;
      s.recov_seq = seq;
      s.counter[0]++;
      if (d != 16'd1) s.counter[2]++;
    end else if (s.history[seq[7:0]]) begin
      v = '{pass: 0, strip: 0, discard: 1};
      s.counter[1]++;
    end else begin
      s.history[seq[7:0]] = 1'b1;
      s.counter[0]++;
      s.counter[2]++;
    end
    reference[handle] = s;
    return v;
  endfunction

  function automatic int read_word(int handle, int select, bit page);
    state_t s = reference[handle];
    if (select == 0) return {s.take_any, 15'd0, s.recov_seq};
    return int'(s.counter[(page ? 3 : 0) + select - 1]);
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      int id = int'(result_info);
      decisions++;
      if (!expected.exists(id)) begin
        $display("FAIL: decision for unknown operation %0d", id);
        errors++;
      end else begin
        if (result_pass != expected[id].pass || result_strip != expected[id].strip
            || result_discard != expected[id].discard) begin
          $display("FAIL: operation %0d decided pass %0b strip %0b discard %0b, expected %0b %0b %0b",
                   id, result_pass, result_strip, result_discard,
                   expected[id].pass, expected[id].strip, expected[id].discard);
          errors++;
        end
        expected.delete(id);
      end
    end
    if (rst_n && mcu_done) begin
      if (mcu_expect.size() == 0) begin
        $display("FAIL: MCU completion without a request");
        errors++;
      end else begin
        automatic int value = mcu_expect.pop_front();
        automatic int waited = cycle - mcu_asked.pop_front();
        if (waited > mcu_worst) mcu_worst = waited;
        if (waited > MCU_LIMIT) begin
          $display("FAIL: MCU request completed after %0d cycles", waited);
          errors++;
        end
        if (value != -1) begin
          reads++;
          if (mcu_rdata != value) begin
            $display("FAIL: MCU read returned %08x, expected %08x", mcu_rdata, value);
            errors++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int serial = 0;
  bit [15:0] skip_sequence [6] = '{16'd500, 16'd501, 16'd502, 16'd505, 16'd504, 16'd506};

  task automatic send_frame(int handle, bit [15:0] seq, bit tagless);
    @(negedge clk);
    frame_valid  = 1'b1;
    frame_kind   = tagless ? 2'd2 : 2'd1;
    frame_handle = HANDLE_W'(handle);
    frame_seq    = seq;
    frame_info   = INFO_W'(serial);
    #1;
    while (!frame_ready) begin @(negedge clk); #1; end
    @(posedge clk);
    if (tagless) begin
      reference[handle].counter[4]++;
      expected[serial] = '{pass: 1, strip: 0, discard: 0};
    end else begin
      expected[serial] = apply_frame(handle, seq);
    end
    serial++;
    @(negedge clk);
    frame_valid = 1'b0;
  endtask

  task automatic send_mcu(int handle, bit reset, int select, bit page);
    @(negedge clk);
    mcu_valid  = 1'b1;
    mcu_reset  = reset;
    mcu_handle = HANDLE_W'(handle);
    mcu_select = 2'(select);
    mcu_page   = page;
    mcu_asked.push_back(cycle);
    #1;
    while (!mcu_ready) begin @(negedge clk); #1; end
    @(posedge clk);
    if (reset) begin
      reference[handle].take_any = 1;
      reference[handle].history = '0;
      reference[handle].counter[5]++;
      mcu_expect.push_back(-1);
    end else begin
      mcu_expect.push_back(read_word(handle, select, page));
    end
    @(negedge clk);
    mcu_valid = 1'b0;
  endtask

  task automatic gap(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Operations on one handle back to back and with gaps of up to three
  // cycles, the cases of the earlier pipeline's counterexamples
  task automatic directed();
    for (int distance = 0; distance < 4; distance++) begin
      send_frame(0, 16'd100 + 16'(distance * 8), 0);
      gap(distance);
      send_frame(0, 16'd100 + 16'(distance * 8), 0);
      gap(distance);
      send_mcu(0, 1, 0, 0);
      gap(distance);
      send_frame(0, 16'd900, 0);
      gap(distance);
      send_mcu(0, 0, 1, 0);
      gap(6);
    end
  endtask

  // s, s+1, s+2, s+5, s+4, s+6 after a handle reset: the skip to s+5 and
  // the late s+4 both count as out of order
  task automatic skip_ahead();
    automatic int unsigned counted;
    send_mcu(0, 1, 0, 0);
    counted = reference[0].counter[2];
    foreach (skip_sequence[n]) send_frame(0, skip_sequence[n], 0);
    send_mcu(0, 0, 3, 0);
    if (reference[0].counter[2] - counted != 2) begin
      $display("FAIL: reference counted %0d out-of-order passes, expected 2", reference[0].counter[2] - counted);
      errors++;
    end
    gap(6);
  endtask

  // MCU requests while frames wait back to back, so the engine is never
  // idle without a frame to take
  task automatic mcu_under_load();
    fork
      for (int n = 0; n < 300; n++) send_frame(0, reference[0].recov_seq + 16'd1, 0);
      for (int n = 0; n < 30; n++) begin
        gap($urandom_range(0, 40));
        send_mcu(1, n % 3 == 0, n % 4, 1'(n % 2));
      end
    join
    gap(40);
  endtask

  // A stream with a frame every 0.5 ms stays; after 5 ms of silence the
  // sweep has set TakeAny, since the timeout is 3 ms, the stamp counts whole
  // ms and a sweep pass takes 0.84 ms.
  task automatic expiry();
    timeout_ms = 15'd3;
    for (int n = 0; n < 12; n++) begin
      send_frame(1, reference[1].recov_seq + 16'd1, 0);
      gap(39_062);
    end
    send_mcu(1, 0, 0, 0);
    gap(6);
    gap(5 * 78_125);
    // the idle handle 0 expires as well
    for (int h = 0; h < 2; h++) begin
      if (!reference[h].take_any) reference[h].counter[5]++;
      reference[h].take_any = 1;
    end
    send_mcu(1, 0, 0, 0);
    send_mcu(1, 0, 3, 1);
    send_frame(1, reference[1].recov_seq + 16'd20000, 0);
    timeout_ms = 15'd0;
    gap(6);
  endtask

  initial begin
    automatic int seed  = 1;
    automatic int count = 20000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("count=%d", count));
    void'($urandom(seed));
    for (int h = 0; h < 2; h++) begin
      reference[h].take_any  = 1;
      reference[h].recov_seq = 0;
      reference[h].history   = '0;
      foreach (reference[h].counter[i]) reference[h].counter[i] = 0;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    while (!init_done) @(posedge clk);

    directed();
    skip_ahead();
    mcu_under_load();

    for (int n = 0; n < count; n++) begin
      automatic int        handle = $urandom_range(0, 1);
      automatic int        choice = $urandom_range(0, 99);
      automatic bit [15:0] near   = reference[handle].recov_seq + 16'($urandom_range(0, 40)) - 16'd20;
      automatic bit [15:0] far    = reference[handle].recov_seq + 16'($urandom_range(200, 320));
      automatic bit [15:0] deep   = reference[handle].recov_seq - 16'($urandom_range(21, 260));
      if (choice < 50)      send_frame(handle, near, 0);
      else if (choice < 60) send_frame(handle, deep, 0);
      else if (choice < 65) send_frame(handle, far, 0);
      else if (choice < 70) send_frame(handle, 16'($urandom), 0);
      else if (choice < 75) send_frame(handle, near, 1);
      else if (choice < 78) send_mcu(handle, 1, 0, 0);
      else                  send_mcu(handle, 0, $urandom_range(0, 3), 1'($urandom_range(0, 1)));
      gap($urandom_range(0, 3));
    end

    expiry();

    gap(10);
    for (int h = 0; h < 2; h++)
      for (int page = 0; page < 2; page++)
        for (int select = 0; select < 4; select++) begin
          send_mcu(h, 0, select, 1'(page));
          gap(6);
        end

    // drain the last requests
    for (int cycles = 0; cycles < 20 && (mcu_expect.size() != 0 || expected.size() != 0); cycles++)
      @(posedge clk);
    if (mcu_expect.size() != 0) begin
      $display("FAIL: %0d MCU requests never completed", mcu_expect.size());
      errors++;
    end
    if (expected.size() != 0) begin
      $display("FAIL: %0d decisions never arrived", expected.size());
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL: %0d mismatches", errors);
    $display("PASS: %0d decisions and %0d reads match the algorithm, MCU requests done within %0d cycles",
             decisions, reads, mcu_worst);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
