// ----------------------------------------------------------------------------
// tb_egress_tx_reset.sv  -  egress queue across falls of tx_up
// ----------------------------------------------------------------------------
module tb_egress_tx_reset;
  import tsn_pkg::*;

  localparam int PAGES    = 640;
  localparam int FRAMES   = 1500;
  localparam int PORT_BIT = 0;

  // The reader passes three words in four cycles, also while it reads a
  // lost frame out, and is done at most five cycles after its last read
  // would be due: one cycle to register the loss, three for the read,
  // landing and output registers and one to release the reader. Its first
  // read comes three cycles after the dequeue handshake.
  localparam int HOLD_MARGIN  = 5;
  localparam int START_CYCLES = 2;
  // metadata word and the three output stages, already past the RAM
  localparam int PIPE_WORDS   = 4;

  // A lost frame is read out unseen, so each case waits for the longest
  // read-out with nothing offered before the next one starts.
  localparam int SETTLE_CYCLES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  word_t                         wr_word;
  logic                          wr_valid;
  logic                          wr_done, wr_admitted;
  logic [CLASSES-1:0]            head_valid;
  logic [CLASSES-1:0][LEN_W-1:0] head_wire_len;
  logic                          deq_valid, deq_ready;
  logic [2:0]                    deq_tc;
  word_t                         tx_word;
  logic                          tx_valid;
  logic                          tx_ready = 1'b0;
  logic                          tx_up = 1'b0;
  logic                          port_up = 1'b1;
  reg_req_t                      reg_req;
  reg_rsp_t                      reg_rsp;

  tsn_egress_queue #(.PORT_BIT(PORT_BIT)) dut (
    .clk_core (clk), .rst_core_n (rst_n),
    .wr_word, .wr_valid, .wr_done, .wr_admitted,
    .head_valid, .head_wire_len, .deq_valid, .deq_tc, .deq_ready,
    .drop_valid (1'b0), .drop_tc (3'd0),
    .tx_word, .tx_valid, .tx_ready, .tx_up,
    .port_up, .reg_req, .reg_rsp
  );

  // ==========================================================================
  // Frames and bookkeeping
  // ==========================================================================
  typedef struct {
    int         id;
    int         length;
    logic [2:0] tc;
    logic       ts_req;
    logic [7:0] cookie;
  } frame_s;

  typedef struct {
    int     cycle;
    frame_s frame;
  } ending_s;

  frame_s  class_queue [CLASSES][$];
  frame_s  sent [$];
  ending_s done_due [$];
  bit      lost_ids [int];
  int      deq_cycle_of [int];

  int    cycle = 0;
  int    errors = 0;
  int    admitted = 0, refused = 0, dequeued = 0, received = 0, lost = 0;
  int    check_errors [0:5] = '{default: 0};
  string check_names [0:5]  = '{"sequencing", "no word of a lost frame", "frames after the return whole",
                                "pages returned", "queued frames kept", "hold-up of the next dequeue"};

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(int check, string message);
    errors++;
    check_errors[check]++;
    if (check_errors[check] <= 10) $display("ERROR cycle %0d check %0d: %s", cycle, check, message);
  endtask

  function automatic int data_words(int length);
    return (length + 3) / 4;
  endfunction

  // frame id and word index
  function automatic logic [31:0] data_of(int id, int index);
    return {16'(id), 16'(index)};
  endfunction

  // ==========================================================================
  // TX FIFO write side
  // ==========================================================================
  // tx_ready is the FIFO's write ready and falls with its running flag.
  // tx_up is the registered copy of the running flag, a cycle later.
  typedef enum int {FALL_OFF, FALL_CYCLE, FALL_META, FALL_WORDS, FALL_EOF, FALL_AFTER} fall_e;

  logic  running = 1'b0;
  fall_e fall_mode = FALL_OFF;
  int    fall_cycle = 0, fall_param = 0, down_cycles = 20;
  int    stall_rate = 0;
  int    down_left = 0, meta_waited = 0, words_seen = 0, words_due = 0, after_left = -1;

  always @(posedge clk) begin
    logic     fall, next_running, hold_last;
    tx_meta_t meta;
    fall = 1'b0;
    meta = tx_meta_t'(tx_word.data);

    if (tx_valid && tx_word.sof && !tx_ready) meta_waited++;
    else if (!(tx_valid && tx_word.sof))      meta_waited = 0;
    if (tx_valid && tx_ready && tx_word.sof) begin
      words_seen = 0;
      words_due  = data_words(int'(meta.length));
    end
    if (tx_valid && tx_ready && !tx_word.sof) words_seen++;

    // a fall on the last word holds that word off
    hold_last = fall_mode == FALL_EOF && words_seen == words_due - 1;

    if (rst_n && running) begin
      case (fall_mode)
        FALL_CYCLE: fall = cycle == fall_cycle;
        FALL_META:  fall = meta_waited > fall_param;
        FALL_WORDS: fall = tx_valid && tx_ready && !tx_word.sof && words_seen == fall_param;
        FALL_EOF:   fall = tx_valid && tx_word.eof && !tx_ready;
        FALL_AFTER: begin
          if (after_left == 0) fall = 1'b1;
          else if (after_left > 0) after_left--;
          else if (tx_valid && tx_ready && tx_word.eof) begin
            fall       = fall_param == 0;
            after_left = fall_param - 1;
          end
        end
        default: ;
      endcase
    end

    next_running = running;
    if (fall) begin
      next_running = 1'b0;
      down_left    = down_cycles;
      fall_mode    = FALL_OFF;
      after_left   = -1;
      words_seen   = 0;
      words_due    = 0;
    end else if (!running && down_left > 0) begin
      down_left--;
      if (down_left == 0) next_running = 1'b1;
    end

    running  <= next_running;
    tx_ready <= next_running && !hold_last && $urandom_range(0, 99) >= stall_rate;
    tx_up    <= running;
  end

  task automatic start_session();
    @(posedge clk);
    down_left = 1;
  endtask

  // ==========================================================================
  // Scheduler stand-in
  // ==========================================================================
  // A class with a head may be picked while tx_up is low, but it is
  // offered only while tx_up and port_up are high.
  logic deq_request = 1'b0;
  logic sched_auto = 1'b0;
  int   sched_rate = 100;
  int   plan_cycle = -1, auto_from = 0;
  int   plan_tc = 0;

  assign deq_valid = deq_request & tx_up & port_up;

  always @(posedge clk) begin
    if (!rst_n) begin
      deq_request <= 1'b0;
      deq_tc      <= 3'd0;
    end else begin
      logic               taken;
      logic [CLASSES-1:0] choices;
      taken   = deq_valid && deq_ready;
      choices = head_valid;
      if (taken) choices[deq_tc] = 1'b0;

      if (taken) deq_request <= 1'b0;

      if (cycle == plan_cycle - 1) begin
        deq_request <= 1'b1;
        deq_tc      <= 3'(plan_tc);
      end else if (sched_auto && cycle >= auto_from && (!deq_request || taken) && choices != '0 &&
                   $urandom_range(0, 99) < sched_rate) begin
        int c;
        do c = $urandom_range(0, CLASSES - 1); while (!choices[c]);
        deq_request <= 1'b1;
        deq_tc      <= 3'(c);
      end
    end
  end

  // ==========================================================================
  // Done reports
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_done) begin
        if (done_due.size() == 0 || done_due[0].cycle != cycle) begin
          fail(0, "done without a frame end one cycle before");
        end else begin
          ending_s ending;
          ending = done_due.pop_front();
          if (wr_admitted) begin
            class_queue[ending.frame.tc].push_back(ending.frame);
            admitted++;
          end else refused++;
        end
      end else if (done_due.size() != 0 && done_due[0].cycle <= cycle) begin
        fail(0, "missing done report");
        void'(done_due.pop_front());
      end
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Every frame dequeued before a fall of tx_up that is not whole at the
  // receiver before the first cycle of tx_up low is lost. From the cycle
  // after the fall until the next dequeue no word may be offered, since
  // every frame that could own one is lost.
  typedef enum int {
    AT_IDLE, AT_AFTER_FRAME, AT_BEFORE_META, AT_META_WAIT, AT_MID_FRAME, AT_LAST_WORD
  } place_e;

  localparam int PLACES = 6;
  string place_names [PLACES] = '{"idle", "after the last word", "before the metadata word",
                                  "metadata word waiting", "mid-frame", "last word left"};
  int    place_count [PLACES] = '{default: 0};

  int   falls = 0, returns = 0;
  logic tx_up_last = 1'b0;
  logic quiet = 1'b0;
  int   fall_at = -1, last_deq = -1, last_eof = -1000;
  int   got_words = 0;
  int   held_frames = 0, double_losses = 0, cut_frames = 0;

  // hold-up of the next dequeue
  logic hold_active = 1'b0;
  int   hold_fall, hold_start, hold_words;
  int   holds_measured = 0, holds_unmeasured = 0;
  int   hold_excess_worst = -1000;
  int   long_words = 0, long_cycles = 0;
  int   last_held = -1, last_held_words = 0;

  function automatic int queued_frames();
    int n = 0;
    for (int c = 0; c < CLASSES; c++) n += class_queue[c].size();
    return n;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // offers while every frame is lost
      if (quiet && tx_valid) begin
        if (tx_word.sof)
          fail(1, $sformatf("metadata word offered after the fall of tx_up in cycle %0d, before a dequeue", fall_at));
        else
          fail(1, $sformatf("word %0d of frame %0d offered after the fall of tx_up in cycle %0d, before a dequeue",
                            tx_word.data[15:0], tx_word.data[31:16], fall_at));
      end

      // heads against the model
      for (int c = 0; c < CLASSES; c++) begin
        if (head_valid[c]) begin
          if (class_queue[c].size() == 0)
            fail(4, $sformatf("class %0d head valid with no frame queued", c));
          else if (head_wire_len[c] != wire_length(LEN_W'(class_queue[c][0].length)))
            fail(4, $sformatf("class %0d head length %0d, expected frame %0d of %0d bytes",
                              c, head_wire_len[c], class_queue[c][0].id, class_queue[c][0].length));
        end
      end

      // dequeue
      if (deq_valid && deq_ready) begin
        if (class_queue[deq_tc].size() == 0) begin
          fail(4, $sformatf("dequeue of class %0d with no frame queued", deq_tc));
        end else begin
          frame_s frame;
          frame = class_queue[deq_tc].pop_front();
          deq_cycle_of[frame.id] = cycle;
          sent.push_back(frame);
          dequeued++;
        end
        last_deq = cycle;
        quiet    = 1'b0;
      end

      // fall of tx_up
      if (tx_up_last && !tx_up) begin
        place_e place;
        int     remaining, frames;
        falls++;
        fall_at = cycle;
        quiet   = 1'b1;

        if (sent.size() == 0)          place = (cycle - last_eof <= 12) ? AT_AFTER_FRAME : AT_IDLE;
        else if (got_words == 0)       place = (tx_valid && tx_word.sof) ? AT_META_WAIT : AT_BEFORE_META;
        else if (got_words == data_words(sent[0].length)) place = AT_LAST_WORD;
        else                           place = AT_MID_FRAME;
        place_count[place]++;

        remaining = 0;
        frames    = 0;
        while (sent.size() != 0) begin
          frame_s frame;
          frame = sent.pop_front();
          remaining += 1 + data_words(frame.length) - (frames == 0 ? got_words : 0);
          if (frames == 0 && got_words != 0) cut_frames++;
          lost_ids[frame.id] = 1'b1;
          frames++;
          lost++;
        end
        got_words = 0;
        if (frames > 2) fail(1, $sformatf("%0d frames in the reader at the fall of tx_up", frames));
        if (frames == 2) double_losses++;
        held_frames += queued_frames();

        if (hold_active) begin
          hold_active = 1'b0;
          holds_unmeasured++;
        end
        if (frames != 0) begin
          hold_active = 1'b1;
          hold_fall   = cycle;
          hold_start  = (cycle > last_deq + START_CYCLES) ? cycle : last_deq + START_CYCLES;
          hold_words  = remaining;
        end
      end
      // receiver
      if (tx_valid && tx_ready) begin
        if (tx_word.sof) begin
          tx_meta_t meta;
          meta = tx_meta_t'(tx_word.data);
          if (got_words != 0) fail(2, $sformatf("metadata word inside frame %0d", sent[0].id));
          if (tx_word.eof || tx_word.cnt != 0) fail(2, "metadata word with eof or a byte count");
          if (sent.size() == 0) begin
            fail(1, "frame out without a dequeue since the last fall of tx_up");
          end else if (meta.length != LEN_W'(sent[0].length) || meta.tc != sent[0].tc ||
                       meta.ts_req != sent[0].ts_req || meta.cookie != sent[0].cookie ||
                       meta.reserved != '0) begin
            fail(2, $sformatf("metadata of frame %0d: length %0d tc %0d, expected %0d and %0d",
                              sent[0].id, meta.length, meta.tc, sent[0].length, sent[0].tc));
          end
          got_words = 1;
        end else if (sent.size() == 0 || got_words == 0) begin
          if (lost_ids.exists(int'(tx_word.data[31:16])))
            fail(1, $sformatf("word %0d of frame %0d, lost at a fall of tx_up, taken",
                              tx_word.data[15:0], tx_word.data[31:16]));
          else
            fail(2, "data word outside a frame");
        end else begin
          frame_s     frame;
          int         index;
          logic       last;
          logic [1:0] cnt;
          frame = sent[0];
          index = got_words - 1;
          last  = index == data_words(frame.length) - 1;
          cnt   = 2'(frame.length % 4);
          for (int b = 0; b < 4; b++) begin
            logic [31:0] expected;
            expected = data_of(frame.id, index);
            if (4*index + b < frame.length && tx_word.data[31 - 8*b -: 8] != expected[31 - 8*b -: 8]) begin
              fail(2, $sformatf("frame %0d word %0d reads %08h", frame.id, index, tx_word.data));
              break;
            end
          end
          if (tx_word.eof != last) fail(2, $sformatf("frame %0d eof at word %0d", frame.id, index));
          if (tx_word.eof && tx_word.cnt != cnt) fail(2, $sformatf("frame %0d eof byte count", frame.id));
          got_words++;
          if (last) begin
            void'(sent.pop_front());
            got_words = 0;
            received++;
            last_eof = cycle;
          end
        end
      end

      if (!tx_up_last && tx_up) returns++;
      tx_up_last = tx_up;

      // End of the hold-up, seen on deq_ready. It is measured only while the
      // scheduler asks for a class with a head throughout, as deq_ready
      // says nothing of the reader otherwise.
      if (hold_active && !(deq_request && head_valid[deq_tc])) begin
        hold_active = 1'b0;
        holds_unmeasured++;
      end
      if (hold_active && deq_ready) begin
        int held, due_late, due_early;
        held            = cycle - hold_fall;
        due_late        = hold_start + (4 * hold_words + 2) / 3 + HOLD_MARGIN;
        due_early       = hold_fall + hold_words - PIPE_WORDS;
        hold_active     = 1'b0;
        last_held       = held;
        last_held_words = hold_words;
        holds_measured++;

        if (cycle - due_late > hold_excess_worst) hold_excess_worst = cycle - due_late;
        if (hold_words > long_words) begin
          long_words  = hold_words;
          long_cycles = cycle - hold_start;
        end

        if (cycle > due_late)
          fail(5, $sformatf("next dequeue held %0d cycles after the fall for %0d words left, three words in four cycles allow %0d",
                            held, hold_words, due_late - hold_fall));
        if (cycle < due_early)
          fail(5, $sformatf("next dequeue free %0d cycles after the fall with %0d words left", held, hold_words));
      end
    end
  end

  // ==========================================================================
  // Writer
  // ==========================================================================
  int gap_rate = 0;
  int next_id = 1;

  task automatic write_word(word_t word);
    if (gap_rate > 0 && $urandom_range(0, 99) < gap_rate) repeat ($urandom_range(1, 3)) @(posedge clk);
    wr_word  <= word;
    wr_valid <= 1'b1;
    @(posedge clk);
    wr_valid <= 1'b0;
  endtask

  function automatic frame_s make_frame(int length, int tc);
    frame_s frame;
    frame.id        = next_id++;
    frame.length    = length;
    frame.tc        = 3'(tc);
    frame.ts_req    = 1'($urandom_range(0, 1));
    frame.cookie    = 8'($urandom);
    return frame;
  endfunction

  function automatic int random_length();
    case ($urandom_range(0, 3))
      0:       return $urandom_range(60, 70);
      1:       return $urandom_range(1400, 1518);
      default: return $urandom_range(60, 1518);
    endcase
  endfunction

  task automatic send_frame(frame_s frame);
    eq_meta_t meta;
    word_t    word;
    int       words;
    meta = '{mask: {1'($urandom_range(0, 1)), 1'b1}, tc: frame.tc, ts_req: frame.ts_req,
             cookie: frame.cookie, reserved: '0};
    write_word('{sof: 1'b1, eof: 1'b0, cnt: 2'd0, data: meta});
    words = data_words(frame.length);
    for (int w = 0; w < words; w++) begin
      word.sof  = 1'b0;
      word.eof  = w == words - 1;
      word.cnt  = 2'(frame.length % 4);
      word.data = data_of(frame.id, w);
      write_word(word);
      if (word.eof) done_due.push_back('{cycle: cycle, frame: frame});
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic reg_access(logic we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    reg_req <= '{req: 1'b1, we: we, addr: addr, wdata: wdata};
    do begin
      @(posedge clk);
      waited++;
    end while (!reg_rsp.ack && waited <= REG_TIMEOUT);
    if (!reg_rsp.ack) fail(0, $sformatf("register %h not answered", addr));
    rdata = reg_rsp.rdata;
    reg_req <= '0;
    @(posedge clk);
  endtask

  task automatic check_empty(string phase);
    logic [31:0] value;
    reg_access(1'b0, 16'h0128, 0, value);
    if (value != PAGES) fail(3, $sformatf("%s: FREE reads %0d, expected %0d", phase, value, PAGES));
    for (int c = 0; c < CLASSES; c++) begin
      reg_access(1'b0, 16'h0120 + 16'(c), 0, value);
      if (value != 0) fail(3, $sformatf("%s: USED[%0d] reads %0d", phase, c, value));
      if (class_queue[c].size() != 0)
        fail(4, $sformatf("%s: %0d frames of class %0d never dequeued", phase, class_queue[c].size(), c));
    end
    if (sent.size() != 0) fail(2, $sformatf("%s: %0d dequeued frames never arrived", phase, sent.size()));
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  // Frames that never arrive are reported and dropped from the model, so
  // the next case starts in step.
  task automatic wait_quiet(int cycles, int limit);
    int idle = 0, waited = 0;
    while (idle < cycles && waited < limit) begin
      @(posedge clk);
      waited++;
      if (head_valid != '0 || tx_valid || deq_request || sent.size() != 0 || !running ||
          !tx_up || done_due.size() != 0 || hold_active) idle = 0;
      else idle++;
    end
    if (waited < limit) return;

    if (sent.size() != 0) begin
      fail(2, $sformatf("frame %0d and %0d more, dequeued in cycle %0d and after, never arrived",
                        sent[0].id, sent.size() - 1, deq_cycle_of[sent[0].id]));
      while (sent.size() != 0) lost_ids[sent.pop_front().id] = 1'b1;
      got_words = 0;
    end else begin
      fail(0, $sformatf("traffic did not settle in %0d cycles", limit));
    end
  endtask

  task automatic wait_fall_and_return(int limit);
    int seen, waited;
    seen = returns;
    waited = 0;
    while (returns == seen && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (returns == seen) fail(0, "no fall and return of tx_up");
  endtask

  // frame A, then B in another class
  task automatic queue_pair(int length, output frame_s first, output frame_s second);
    int tc_first, tc_second;
    sched_auto = 1'b0;
    tc_first   = $urandom_range(0, CLASSES - 1);
    tc_second  = (tc_first + $urandom_range(1, CLASSES - 1)) % CLASSES;
    first      = make_frame(length, tc_first);
    second     = make_frame(random_length(), tc_second);
    send_frame(first);
    send_frame(second);
    repeat (8) @(posedge clk);
  endtask

  // B asked for from A's dequeue on, or after the return
  task automatic plan_dequeue(int tc, logic follow);
    plan_cycle = cycle + 2;
    plan_tc    = tc;
    auto_from  = plan_cycle;
    sched_auto = follow;
  endtask

  task automatic check_planned(frame_s frame);
    if (!deq_cycle_of.exists(frame.id) || deq_cycle_of[frame.id] != plan_cycle)
      fail(0, $sformatf("frame %0d not dequeued in its planned cycle %0d", frame.id, plan_cycle));
  endtask

  // fall k cycles after the dequeue of A
  task automatic offset_case(int length, int k, int down);
    frame_s first, second;
    queue_pair(length, first, second);
    stall_rate  = 0;
    down_cycles = down;
    plan_dequeue(first.tc, 1'b1);
    fall_cycle  = plan_cycle + k - 2;
    fall_mode   = FALL_CYCLE;
    wait_fall_and_return(4000);
    fall_mode   = FALL_OFF;
    check_planned(first);
    if (fall_at != plan_cycle + k)
      fail(0, $sformatf("fall of tx_up %0d cycles after the planned dequeue, expected %0d",
                        fall_at - plan_cycle, k));
    if (!lost_ids.exists(first.id))
      fail(1, $sformatf("frame %0d, dequeued %0d cycles before the fall of tx_up, not lost", first.id, k));
    wait_quiet(SETTLE_CYCLES, 5000);
    if (k == 1)
      $display("lost %0d-byte frame, fall %0d cycles after its dequeue, down %0d: next dequeue %0d cycles after the fall, %0d words",
               length, k, down, last_held, last_held_words);
  endtask

  // fall on an event of A's read-out
  task automatic event_case(int length, fall_e mode, int param, int down, int stall, logic follow);
    frame_s first, second;
    queue_pair(length, first, second);
    stall_rate  = stall;
    down_cycles = down;
    fall_param  = param;
    plan_dequeue(first.tc, follow);
    fall_mode   = mode;
    wait_fall_and_return(20000);
    fall_mode   = FALL_OFF;
    check_planned(first);
    if (mode != FALL_AFTER && !lost_ids.exists(first.id))
      fail(1, $sformatf("frame %0d, cut by a fall of tx_up, not lost", first.id));
    stall_rate  = 0;
    sched_auto  = 1'b1;
    auto_from   = 0;
    wait_quiet(SETTLE_CYCLES, 5000);
  endtask

  task automatic random_down();
    case ($urandom_range(0, 3))
      0:       down_cycles = $urandom_range(10, 20);
      1:       down_cycles = $urandom_range(90, 130);
      default: down_cycles = $urandom_range(10, 400);
    endcase
  endtask

  // random falls
  logic random_falls = 1'b0;
  initial begin
    wait (random_falls);
    while (random_falls) begin
      int pause, seen;
      pause = $urandom_range(100, 3000);
      while (pause > 0 && random_falls) begin
        @(posedge clk);
        pause--;
      end
      if (!random_falls) break;

      random_down();
      fall_param = 0;
      case ($urandom_range(0, 4))
        0: begin fall_cycle = cycle + 2; fall_mode = FALL_CYCLE; end
        1: begin fall_param = $urandom_range(0, 4); fall_mode = FALL_META; end
        2: begin fall_param = $urandom_range(1, 100); fall_mode = FALL_WORDS; end
        3: fall_mode = FALL_EOF;
        default: begin fall_param = $urandom_range(0, 3); fall_mode = FALL_AFTER; end
      endcase

      seen = returns;
      while (returns == seen && random_falls) @(posedge clk);
    end
    fall_mode = FALL_OFF;
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  int offsets_run = 0, events_run = 0;

  initial begin
    logic [31:0] value;
    int          lengths [5] = '{60, 61, 255, 1001, 1518};
    int          downs [3]   = '{12, 20, 100};
    int          points [4];

    wr_valid = 1'b0;
    wr_word  = '0;
    reg_req  = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (PAGES + 20) @(posedge clk);
    start_session();
    repeat (20) @(posedge clk);
    check_empty("after reset");

    // falls 1 to 12 cycles after a dequeue, no back-pressure
    foreach (lengths[l])
      foreach (downs[d])
        for (int k = 1; k <= 12; k++) begin
          offset_case(lengths[l], k, downs[d]);
          offsets_run++;
        end

    // falls on the metadata word, on data words and on the last word
    foreach (lengths[l])
      foreach (downs[d]) begin
        int words;
        words = data_words(lengths[l]);
        for (int j = 0; j < 4; j++) begin
          event_case(lengths[l], FALL_META, j, downs[d], 100, 1'b1);
          events_run++;
        end
        points = '{1, 2, words / 2, words - 1};
        foreach (points[p]) begin
          event_case(lengths[l], FALL_WORDS, points[p], downs[d], 30, 1'b1);
          events_run++;
        end
        for (int j = 0; j < 3; j++) begin
          event_case(lengths[l], FALL_EOF, 0, downs[d], 60, 1'b1);
          events_run++;
        end
        for (int j = 0; j < 4; j++) begin
          event_case(lengths[l], FALL_AFTER, j, downs[d], 0, 1'b1);
          event_case(lengths[l], FALL_AFTER, j, downs[d], 0, 1'b0);
          events_run += 2;
        end
      end
    sched_auto = 1'b0;
    check_empty("directed falls");

    // random traffic, back-pressure and falls
    gap_rate     = 20;
    sched_auto   = 1'b1;
    auto_from    = 0;
    random_falls = 1'b1;
    for (int n = 0; n < FRAMES; n++) begin
      if (n % 300 == 0) begin
        stall_rate = (n % 600 == 0) ? 10 : 50;
        sched_rate = (n % 900 == 0) ? 100 : 20;
      end
      send_frame(make_frame(random_length(), $urandom_range(0, CLASSES - 1)));
    end
    random_falls = 1'b0;
    sched_rate   = 100;
    stall_rate   = 0;
    fall_mode    = FALL_OFF;
    repeat (500) @(posedge clk);
    wait_quiet(SETTLE_CYCLES, 200000);
    sched_auto = 1'b0;
    gap_rate   = 0;
    check_empty("random traffic");

    // counters against the model
    begin
      logic [31:0] admitted_total, dropped_total;
      admitted_total = 0;
      dropped_total  = 0;
      for (int c = 0; c < CLASSES; c++) begin
        reg_access(1'b0, 16'h0110 + 16'(c), 0, value);
        admitted_total += value;
        reg_access(1'b0, 16'h0118 + 16'(c), 0, value);
        dropped_total += value;
      end
      if (admitted_total != admitted || dropped_total != refused)
        fail(3, $sformatf("ADMITTED and DROPPED add up to %0d and %0d, expected %0d and %0d",
                          admitted_total, dropped_total, admitted, refused));
    end

    // full load of 639 pages, drained across a fall
    begin
      int admitted_before, refused_before;
      admitted_before = admitted;
      refused_before  = refused;
      for (int n = 0; n < 13; n++) send_frame(make_frame(1518, n % CLASSES));
      for (int n = 0; n < 5; n++)  send_frame(make_frame(96, n));
      repeat (10) @(posedge clk);
      if (admitted - admitted_before != 18)
        fail(3, $sformatf("full load: %0d of 18 frames (639 pages) admitted", admitted - admitted_before));
      send_frame(make_frame(60, 7));
      repeat (10) @(posedge clk);
      if (refused - refused_before != 1) fail(3, "a frame beyond the full load was not refused");
      reg_access(1'b0, 16'h0128, 0, value);
      if (value != 1) fail(3, $sformatf("full load leaves FREE at %0d, expected 1", value));
      sched_auto  = 1'b1;
      auto_from   = 0;
      down_cycles = 15;
      fall_param  = 40;
      fall_mode   = FALL_WORDS;
      wait_fall_and_return(20000);
      wait_quiet(SETTLE_CYCLES, 100000);
      sched_auto = 1'b0;
      check_empty("full load");
    end

    // ========================================================================
    // Summary
    // ========================================================================
    $display("frames: admitted %0d refused %0d dequeued %0d received %0d lost %0d (%0d cut after their first word, %0d falls with two)",
             admitted, refused, dequeued, received, lost, cut_frames, double_losses);
    $display("falls of tx_up: %0d, %0d offset cases, %0d event cases", falls, offsets_run, events_run);
    for (int p = 0; p < PLACES; p++) $display("  fall %-26s %0d", place_names[p], place_count[p]);
    $display("frames queued across a fall: %0d", held_frames);
    $display("hold-ups measured %0d, unmeasured %0d, worst %0d cycles past three words in four cycles",
             holds_measured, holds_unmeasured, hold_excess_worst);
    $display("longest lost read-out: %0d words, next dequeue %0d cycles after its first read was due",
             long_words, long_cycles);
    if (admitted + refused != next_id - 1) fail(0, "frames written and done reports do not add up");
    if (received + lost != admitted) fail(4, $sformatf("received %0d and lost %0d of %0d admitted",
                                                       received, lost, admitted));
    for (int p = AT_AFTER_FRAME; p < PLACES; p++)
      if (place_count[p] < 5) fail(1, $sformatf("fall %s reached %0d times", place_names[p], place_count[p]));
    if (holds_measured < 100) fail(5, $sformatf("only %0d hold-ups measured", holds_measured));
    if (held_frames < 100) fail(4, $sformatf("only %0d frames queued across a fall", held_frames));
    for (int c = 0; c <= 5; c++) $display("check %0d %-30s %0d errors", c, check_names[c], check_errors[c]);

    if (errors == 0) $display("PASS tb_egress_tx_reset");
    else             $display("FAIL tb_egress_tx_reset: %0d errors", errors);
    $finish(errors != 0);
  end

  initial begin
    repeat (4_000_000) @(posedge clk);
    $display("FAIL tb_egress_tx_reset: time-out");
    $finish(1);
  end

endmodule
