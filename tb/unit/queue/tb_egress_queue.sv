// ----------------------------------------------------------------------------
// tb_egress_queue.sv  -  self-checking testbench of the egress queue
// ----------------------------------------------------------------------------
module tb_egress_queue;
  import tsn_pkg::*;

  localparam int PAGES  = 640;
  localparam int FRAMES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  word_t                         wr_word;
  logic                          wr_valid;
  logic                          wr_done, wr_admitted;
  logic [CLASSES-1:0]            head_valid;
  logic [CLASSES-1:0][LEN_W-1:0] head_wire_len;
  logic                          deq_valid, deq_ready, drop_valid;
  logic [2:0]                    deq_tc, drop_tc;
  word_t                         tx_word;
  logic                          tx_valid, tx_ready;
  reg_req_t                      reg_req;
  reg_rsp_t                      reg_rsp;

  tsn_egress_queue #(.PORT_BIT(1)) dut (
    .clk_core (clk), .rst_core_n (rst_n),
    .wr_word, .wr_valid, .wr_done, .wr_admitted,
    .head_valid, .head_wire_len, .deq_valid, .deq_tc, .deq_ready,
    .drop_valid, .drop_tc, .tx_word, .tx_valid, .tx_ready, .tx_up (1'b1),
    .port_up (1'b1), .reg_req, .reg_rsp
  );

  // ==========================================================================
  // Frames and expectations
  // ==========================================================================
  typedef struct {
    int         id;
    int         length;
    logic [2:0] tc;
    logic       ts_req;
    logic [7:0] cookie;
  } frame_s;

  frame_s class_queue [CLASSES][$];
  frame_s on_wire [$];
  typedef struct {
    int     cycle;
    frame_s frame;
    logic   mine;
  } ending_s;

  int     errors = 0;
  int     dequeued = 0;
  int     cut_mine = 0;
  int     admitted = 0, refused = 0, received = 0, dropped = 0, skipped = 0;
  ending_s done_due [$];
  int     cycle = 0;
  int     deq_rate = 50, ready_rate = 80, drop_rate = 0, gap_rate = 25;
  int     race_tc = -1;

  function automatic logic [7:0] byte_of(int id, int index);
    return 8'((id * 37 + index * 11 + (index >> 8)) & 8'hFF);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Done reports
  // ==========================================================================
  // A frame queued into an empty class is its head two cycles after its
  // done report, three when the class's last frame is dequeued in that
  // cycle, and the next frame of a class within six cycles of a
  // dequeue, the span for which the scheduler counts it as backlogged. A
  // dropped frame leaves the expected queue before the queue discards it,
  // so heads are timed only until the first drop after a drain.
  logic drops_seen = 1'b0;
  localparam int QUEUE_CYCLES  = 2;
  localparam int REFILL_CYCLES = 6;
  int head_due [CLASSES];
  int refills = 0, first_heads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_done) begin
        ending_s ending;
        if (done_due.size() == 0 || done_due[0].cycle != cycle) begin
          fail("done without a frame end one cycle before");
        end else begin
          ending = done_due.pop_front();
          if (wr_admitted) begin
            if (!ending.mine) fail("admitted a frame whose mask bit is clear");
            if (class_queue[ending.frame.tc].size() == 0 && !drops_seen) begin
              head_due[ending.frame.tc] = cycle + QUEUE_CYCLES +
                                          int'(deq_valid && deq_ready && deq_tc == ending.frame.tc);
              first_heads++;
            end
            class_queue[ending.frame.tc].push_back(ending.frame);
            admitted++;
          end else if (ending.mine) refused++;
          else skipped++;
        end
      end else if (done_due.size() != 0 && done_due[0].cycle <= cycle) begin
        fail("missing done report");
        void'(done_due.pop_front());
      end
    end
  end

  // ==========================================================================
  // Cases on the shared list RAM
  // ==========================================================================
  // A record write takes the write port first. A page that the reader
  // returns, or the pages of a refused frame, wait a cycle for it.
  int single_waits = 0, chain_waits = 0, races = 0, held_fetches = 0;

  // Checked at the falling edge, ahead of the RAM model's own check, which
  // stops the simulation without a verdict.
  always @(negedge clk) begin
    if (rst_n && ((dut.u_pool.link_we && dut.u_pool.frame_we) ||
                  (dut.u_pool.link_re && dut.u_pool.frame_re) ||
                  ((dut.u_pool.link_we || dut.u_pool.frame_we) && (dut.u_pool.link_re || dut.u_pool.frame_re) &&
                   dut.u_pool.g_packed_list.list_waddr == dut.u_pool.g_packed_list.list_raddr))) begin
      fail("two accesses meet on a port of the list RAM");
      $display("FAIL tb_egress_queue: %0d errors", errors);
      $finish(1);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_pool.frame_we && dut.u_pool.single_pend && !dut.u_pool.chain_pend &&
          !dut.u_pool.take_page) single_waits++;
      if (dut.u_pool.frame_we && dut.u_pool.chain_pend) chain_waits++;
      if (dut.u_pool.late_load) races++;
      if (dut.u_pool.pop_read && !dut.u_pool.spare_full && !dut.u_pool.fetch_wait &&
          dut.u_pool.free_count > 3) held_fetches++;
    end
  end

  // ==========================================================================
  // Writer
  // ==========================================================================
  task automatic write_word(word_t word);
    int gap;
    gap = $urandom_range(0, 99) < gap_rate ? $urandom_range(1, 3) : 0;
    repeat (gap) @(posedge clk);
    wr_word  <= word;
    wr_valid <= 1'b1;
    @(posedge clk);
    wr_valid <= 1'b0;
  endtask

  task automatic send_frame(frame_s frame, logic [1:0] mask, int abort_after);
    eq_meta_t meta;
    word_t    word;
    int       words;
    meta = '{mask: mask, tc: frame.tc, ts_req: frame.ts_req, cookie: frame.cookie, reserved: '0};
    write_word('{sof: 1'b1, eof: 1'b0, cnt: 2'd0, data: meta});
    words = (frame.length + 3) / 4;
    for (int w = 0; w < words; w++) begin
      if (w == abort_after) begin
        write_word('{sof: 1'b1, eof: 1'b1, cnt: 2'd0, data: 32'h0});
        done_due.push_back('{cycle: cycle, frame: frame, mine: 1'b0});
        if (mask[1]) cut_mine++;
        return;
      end
      word.sof  = 1'b0;
      word.eof  = (w == words - 1);
      word.cnt  = 2'(frame.length % 4);
      for (int b = 0; b < 4; b++) word.data[31 - 8*b -: 8] = byte_of(frame.id, 4*w + b);
      write_word(word);
      if (word.eof) done_due.push_back('{cycle: cycle, frame: frame, mine: mask[1]});
    end
  endtask

  // The metadata word of the next frame closes the first one after a few of
  // its words, and the next frame, of one word, ends in the cycle after.
  task automatic send_cut_by_next(frame_s first, int words, frame_s next);
    eq_meta_t meta;
    word_t    word;
    meta = '{mask: 2'b10, tc: first.tc, ts_req: first.ts_req, cookie: first.cookie, reserved: '0};
    write_word('{sof: 1'b1, eof: 1'b0, cnt: 2'd0, data: meta});
    for (int w = 0; w < words; w++) begin
      for (int b = 0; b < 4; b++) word.data[31 - 8*b -: 8] = byte_of(first.id, 4*w + b);
      word.sof = 1'b0;
      word.eof = 1'b0;
      word.cnt = 2'd0;
      write_word(word);
    end
    meta = '{mask: 2'b10, tc: next.tc, ts_req: next.ts_req, cookie: next.cookie, reserved: '0};
    write_word('{sof: 1'b1, eof: 1'b0, cnt: 2'd0, data: meta});
    done_due.push_back('{cycle: cycle, frame: first, mine: 1'b0});
    cut_mine++;
    for (int b = 0; b < 4; b++) word.data[31 - 8*b -: 8] = byte_of(next.id, b);
    word.sof = 1'b0;
    word.eof = 1'b1;
    word.cnt = 2'(next.length % 4);
    write_word(word);
    done_due.push_back('{cycle: cycle, frame: next, mine: 1'b1});
  endtask

  // ==========================================================================
  // Scheduler stand-in
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (head_valid[c]) head_due[c] = 0;
        else if (head_due[c] != 0 && cycle >= head_due[c]) begin
          fail($sformatf("class %0d head later than due", c));
          head_due[c] = 0;
        end
      end
      if (deq_valid && deq_ready && class_queue[deq_tc].size() > 1 && !drops_seen) begin
        head_due[deq_tc] = cycle + REFILL_CYCLES;
        refills++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      deq_valid  <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      logic [2:0] taken_tc;
      logic       taken;
      taken      = deq_valid && deq_ready;
      taken_tc   = deq_tc;
      for (int c = 0; c < CLASSES; c++) begin
        if (head_valid[c] && !(drop_valid && drop_tc == 3'(c)) && 1'b1) begin
          if (class_queue[c].size() == 0) fail($sformatf("class %0d head valid with no frame", c));
          else if (head_wire_len[c] != wire_length(LEN_W'(class_queue[c][0].length)))
            fail($sformatf("class %0d head length %0d, expected frame %0d of %0d bytes",
                           c, head_wire_len[c], class_queue[c][0].id, class_queue[c][0].length));
        end
      end
      drop_valid <= 1'b0;
      if (deq_valid && deq_ready) begin
        if (class_queue[deq_tc].size() == 0) fail("dequeue of an empty class");
        else begin on_wire.push_back(class_queue[deq_tc].pop_front()); dequeued++; end
        deq_valid <= 1'b0;
      end else if (race_tc >= 0) begin
        // the head of the race class leaves in the cycle of the next frame's
        // done report, which follows its eof word by one cycle
        deq_valid <= wr_valid && !wr_word.sof && wr_word.eof && head_valid[race_tc];
        deq_tc    <= 3'(race_tc);
      end else if (!deq_valid && !drop_valid && head_valid != '0 && $urandom_range(0, 99) < deq_rate) begin
        int c;
        do c = $urandom_range(0, CLASSES - 1); while (!head_valid[c]);
        if ($urandom_range(0, 99) < drop_rate) begin
          drop_valid <= 1'b1;
          drop_tc    <= 3'(c);
          if (class_queue[c].size() == 0) fail("drop of an empty class");
          else void'(class_queue[c].pop_front());
          dropped++;
          drops_seen = 1'b1;
        end else begin
          deq_valid <= 1'b1;
          deq_tc    <= 3'(c);
        end
      end
    end
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================
  frame_s   current;
  tx_meta_t got_meta;
  int       got_words;
  logic     in_frame = 1'b0;

  // With the output always ready, the first data word of a frame leaves
  // six cycles after its handshake and its metadata word a cycle before
  // it. The sixteenth data word, which the start delay counts to, leaves
  // 26 cycles after the handshake.
  localparam int FIRST_WORD_CYCLES     = 6;
  localparam int SIXTEENTH_WORD_CYCLES = 26;
  int handshake_cycle = -1, meta_cycle = -1, starts_timed = 0, words_timed = 0;
  int data_words = 0;

  always @(posedge clk) begin
    if (rst_n && race_tc >= 0) begin
      if (deq_valid && deq_ready) begin
        handshake_cycle = cycle;
        data_words      = 0;
      end
      if (tx_valid && tx_word.sof) meta_cycle = cycle;
      if (tx_valid && tx_ready && !tx_word.sof && handshake_cycle >= 0) begin
        data_words++;
        if (data_words == 1) begin
          if (cycle != handshake_cycle + FIRST_WORD_CYCLES || meta_cycle != cycle - 1)
            fail($sformatf("first data word %0d and metadata word %0d cycles after the handshake, expected %0d and %0d",
                           cycle - handshake_cycle, meta_cycle - handshake_cycle,
                           FIRST_WORD_CYCLES, FIRST_WORD_CYCLES - 1));
          starts_timed++;
        end
        if (data_words == 16) begin
          if (cycle != handshake_cycle + SIXTEENTH_WORD_CYCLES)
            fail($sformatf("sixteenth data word %0d cycles after the handshake, expected %0d",
                           cycle - handshake_cycle, SIXTEENTH_WORD_CYCLES));
          words_timed++;
        end
        if (data_words == 16 || tx_word.eof) handshake_cycle = -1;
      end
    end
  end

  always @(posedge clk) begin
    tx_ready <= $urandom_range(0, 99) < ready_rate;
    if (rst_n && tx_valid && tx_ready) begin
      if (tx_word.sof) begin
        if (in_frame) fail("sof inside a frame");
        if (tx_word.eof || tx_word.cnt != 0) fail("metadata word with eof or a byte count");
        if (on_wire.size() == 0) begin
          fail("frame out without a dequeue");
        end else begin
          current  = on_wire.pop_front();
          got_meta = tx_meta_t'(tx_word.data);
          if (got_meta.length != LEN_W'(current.length) || got_meta.tc != current.tc ||
              got_meta.ts_req != current.ts_req || got_meta.cookie != current.cookie)
            fail($sformatf("metadata of frame %0d", current.id));
        end
        in_frame  = 1'b1;
        got_words = 0;
      end else begin
        if (!in_frame) fail("data outside a frame");
        for (int b = 0; b < 4; b++)
          if (4*got_words + b < current.length &&
              tx_word.data[31 - 8*b -: 8] != byte_of(current.id, 4*got_words + b))
            fail($sformatf("frame %0d byte %0d", current.id, 4*got_words + b));
        got_words++;
        if (tx_word.eof != (got_words == (current.length + 3) / 4))
          fail($sformatf("frame %0d eof at word %0d", current.id, got_words));
        if (tx_word.eof) begin
          if (tx_word.cnt != 2'(current.length % 4)) fail("eof byte count");
          in_frame = 1'b0;
          received++;
        end
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic reg_access(logic we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    reg_req <= '{req: 1'b1, we: we, addr: addr, wdata: wdata};
    do @(posedge clk); while (!reg_rsp.ack);
    rdata = reg_rsp.rdata;
    reg_req <= '0;
    @(posedge clk);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_access(1'b0, addr, 0, value);
    if (value != expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // Every access is answered within the bus time-out
  int wait_cycles = 0;
  always @(posedge clk) begin
    if (!reg_req.req || reg_rsp.ack) wait_cycles <= 0;
    else wait_cycles <= wait_cycles + 1;
    if (wait_cycles > REG_TIMEOUT) fail("register access not answered");
  end

  // Counters read under traffic never go backwards
  logic poll = 1'b0;
  initial begin
    logic [31:0] last [CLASSES];
    logic [31:0] value;
    int          polls = 0;
    foreach (last[c]) last[c] = 0;
    wait (poll);
    while (poll) begin
      for (int c = 0; c < CLASSES && poll; c++) begin
        reg_access(1'b0, 16'h0110 + 16'(c), 0, value);
        if (value < last[c]) fail($sformatf("class %0d admission counter went back", c));
        last[c] = value;
        polls++;
      end
    end
    $display("counter reads under traffic: %0d", polls);
  end

  function automatic frame_s random_frame(int id, int tc);
    frame_s frame;
    frame.id     = id;
    frame.tc     = (tc < 0) ? 3'($urandom_range(0, 7)) : 3'(tc);
    frame.ts_req = 1'($urandom_range(0, 1));
    frame.cookie = 8'($urandom);
    case ($urandom_range(0, 3))
      0:       frame.length = $urandom_range(60, 70);
      1:       frame.length = $urandom_range(1400, 1528);
      default: frame.length = $urandom_range(1, 1528);
    endcase
    return frame;
  endfunction

  task automatic drain();
    int idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      if (head_valid != '0 || tx_valid || deq_valid || on_wire.size() != 0) idle = 0;
      else idle++;
    end
    drops_seen = 1'b0;
  endtask

  task automatic check_empty(string phase);
    logic [31:0] value;
    reg_access(1'b0, 16'h0128, 0, value);
    if (value != PAGES) fail($sformatf("%s: %0d free pages, expected %0d", phase, value, PAGES));
    for (int c = 0; c < CLASSES; c++) begin
      reg_access(1'b0, 16'h0120 + 16'(c), 0, value);
      if (value != 0) fail($sformatf("%s: class %0d holds %0d pages", phase, c, value));
      if (class_queue[c].size() != 0) fail($sformatf("%s: class %0d frames left", phase, c));
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    int id = 0;
    int count;
    frame_s frame;
    wr_valid = 1'b0;
    wr_word  = '0;
    reg_req  = '0;
    tx_ready = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // accesses from the first cycle after reset, during link initialisation
    reg_write(16'h010B, 100);
    reg_expect(16'h010B, 100, "CAP[3] after a write");
    reg_expect(16'h010D, PAGES, "CAP[5] after reset");
    reg_expect(16'h0102, 0, "RESERVE[2] after reset");
    reg_write(16'h0104, 7);
    reg_expect(16'h0104, 7, "RESERVE[4] after a write");
    reg_write(16'h010B, PAGES);
    reg_write(16'h0104, 0);
    repeat (PAGES + 20) @(posedge clk);

    // random traffic with drops, aborts and masked frames
    drop_rate = 10;
    poll      = 1'b1;
    for (int n = 0; n < FRAMES; n++) begin
      frame = random_frame(id++, -1);
      ready_rate = (n % 500 < 250) ? 90 : 20;
      drop_rate  = (n % 1000 < 500) ? 0 : 10;
      send_frame(frame, 2'($urandom_range(0, 3)),
                 ($urandom_range(0, 19) == 0) ? $urandom_range(0, (frame.length + 3) / 4 - 1) : -1);
    end
    poll = 1'b0;
    repeat (REG_TIMEOUT) @(posedge clk);
    drain();
    check_empty("random traffic");
    $display("random: admitted %0d refused %0d masked %0d received %0d dropped %0d dequeued %0d wire %0d",
             admitted, refused, skipped, received, dropped, dequeued, on_wire.size());
    if (refused == 0) fail("random traffic never filled the pool");
    begin
      logic [31:0] value, total;
      total = 0;
      for (int c = 0; c < CLASSES; c++) begin
        reg_access(1'b0, 16'h0118 + 16'(c), 0, value);
        total += value;
      end
      if (1) begin
        logic [31:0] admitted_total;
        admitted_total = 0;
        for (int c = 0; c < CLASSES; c++) begin
          reg_access(1'b0, 16'h0110 + 16'(c), 0, value);
          admitted_total += value;
        end
        if (admitted_total != admitted)
          fail($sformatf("admission counters add up to %0d, expected %0d", admitted_total, admitted));
      end
      // a cut frame may have been refused a page before its abort
      if (total < refused || total > refused + cut_mine)
        fail($sformatf("drop counters add up to %0d, expected %0d to %0d", total, refused, refused + cut_mine));
    end
    if (received + dropped != admitted) fail("frames out and dropped do not add up to frames admitted");

    // cap of 10 pages on class 2 between frames of class 5, nothing
    // dequeued, one page a frame, back to back
    deq_rate  = 0;
    drop_rate = 0;
    gap_rate  = 0;
    reg_write(16'h010A, 10);
    admitted = 0;
    for (int n = 0; n < 40; n++) begin
      frame = random_frame(id++, n % 2 == 0 ? 2 : 5);
      frame.length = 32;
      send_frame(frame, 2'b10, -1);
    end
    repeat (10) @(posedge clk);
    if (admitted != 30) fail($sformatf("cap of 10 pages admitted %0d of 20 one-page frames", admitted - 20));
    deq_rate = 100;
    drain();
    reg_write(16'h010A, PAGES);

    // reserve of 24 pages on class 7 survives a flood of class 0
    deq_rate = 0;
    reg_write(16'h0107, 24);
    admitted = 0;
    for (int n = 0; n < PAGES + 40; n++) begin
      frame = random_frame(id++, 0);
      frame.length = 32;
      send_frame(frame, 2'b10, -1);
    end
    repeat (10) @(posedge clk);
    if (admitted != PAGES - 1 - 24)
      fail($sformatf("class 0 took %0d pages beside a reserve of 24", admitted));
    admitted = 0;
    for (int n = 0; n < 30; n++) begin
      frame = random_frame(id++, 7);
      frame.length = 32;
      send_frame(frame, 2'b10, -1);
    end
    repeat (10) @(posedge clk);
    if (admitted != 24) fail($sformatf("class 7 got %0d of its 24 reserved pages", admitted));
    deq_rate = 100;
    drain();
    check_empty("reserve");
    reg_write(16'h0107, 0);

    // a closed class overflows with maximum frames, then drains
    deq_rate = 0;
    admitted = 0;
    received = 0;
    for (int n = 0; n < 60; n++) begin
      frame = random_frame(id++, 6);
      frame.length = 1524;
      send_frame(frame, 2'b11, -1);
    end
    repeat (10) @(posedge clk);
    if (admitted != (PAGES - 1) / 48)
      fail($sformatf("%0d maximum frames admitted, expected %0d", admitted, (PAGES - 1) / 48));
    deq_rate = 100;
    drain();
    if (received != admitted) fail($sformatf("%0d of %0d maximum frames left", received, admitted));
    check_empty("overflow");

    // A one-word frame ends in the cycle after the frame before it is cut,
    // so its record write meets the return of the cut frame's pages. Class 3
    // holds a frame throughout, so every record is written behind a tail.
    deq_rate = 0;
    gap_rate = 0;
    begin
      frame_s held;
      held = random_frame(id++, 3);
      send_frame(held, 2'b10, -1);
    end
    for (int n = 0; n < 40; n++) begin
      frame_s first, next;
      first = random_frame(id++, n % 3 == 0 ? 3 : 1);
      next  = random_frame(id++, 3);
      next.length = 1 + n % 4;
      send_cut_by_next(first, 1 + n % 20, next);
      repeat (4) @(posedge clk);
    end
    repeat (10) @(posedge clk);
    deq_rate = 100;
    drain();
    check_empty("cut by the next frame");

    // The only frame of class 4 leaves in the cycle of the done report of
    // the next frame of class 4, which then becomes the head a cycle late.
    ready_rate = 100;
    race_tc    = 4;
    for (int n = 0; n < 40; n++) begin
      frame = random_frame(id++, 4);
      frame.length = 40 + 9 * n;
      send_frame(frame, 2'b10, -1);
      repeat (frame.length / 4 + 20) @(posedge clk);
    end
    repeat (200) @(posedge clk);
    race_tc = -1;
    drain();
    check_empty("pop race");
    ready_rate = 80;
    gap_rate   = 25;

    $display("list RAM: %0d returned pages and %0d refused chains waited for a record write, %0d pop races, %0d fetches held by a frame-list read",
             single_waits, chain_waits, races, held_fetches);
    if (single_waits == 0 || chain_waits == 0 || races < 30 || held_fetches == 0)
      fail("a case of the shared list RAM was not reached");
    if (starts_timed < 30) fail($sformatf("only %0d frame starts timed", starts_timed));
    if (words_timed < 30) fail($sformatf("only %0d sixteenth words timed", words_timed));

    $display("heads timed: %0d into an empty class, %0d after a dequeue", first_heads, refills);
    if (refills == 0 || first_heads == 0) fail("no head was timed");

    if (errors == 0) $display("PASS tb_egress_queue");
    else             $display("FAIL tb_egress_queue: %0d errors", errors);
    $finish(errors != 0);
  end

  initial begin
    #50ms;
    $display("FAIL tb_egress_queue: time-out");
    $finish(1);
  end

endmodule
