// ----------------------------------------------------------------------------
// tb_sched.sv  -  unit testbench of the port scheduler
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_sched;
  import tsn_pkg::*;

  localparam longint PERIOD_PS = 12_800;
  localparam int     MAX_ENTRIES = 16;
  localparam longint DECISION_LOOP = 7;    // cycles from any change to a fresh decision
  localparam longint DECISION_LAG = 6;     // cycles from a gate open to a dequeue

  // ==========================================================================
  // Clock, time and reset
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(PERIOD_PS / 2) clk = ~clk;

  longint     now_ps = 64'd1_000_000_000_000;   // 1 s
  longint     step_ps = 0;
  logic       step_due = 1'b0;
  core_time_t now;
  logic       time_valid = 1'b0;
  logic       time_restart = 1'b0;

  always @(negedge clk) begin
    time_restart <= 1'b0;
    if (step_due) begin
      now_ps       = now_ps + step_ps;
      step_due     = 1'b0;
      time_restart <= 1'b1;
    end
    now_ps   = now_ps + PERIOD_PS;
    now.ns   <= 64'(now_ps / 1000);
    now.frac <= 16'((now_ps % 1000) * 65536 / 1000);
  end

  function automatic longint now_ns();
    return now_ps / 1000;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                          port_up = 1'b1;
  logic                          tx_up = 1'b1;
  logic                          speed_1g = 1'b1;
  logic [CLASSES-1:0]            head_valid;
  logic [CLASSES-1:0][LEN_W-1:0] head_wire_len;
  logic                          deq_valid, deq_ready;
  logic [2:0]                    deq_tc;
  logic                          drop_valid;
  logic [2:0]                    drop_tc;
  logic                          tx_done = 1'b0;
  logic                          tx_ask = 1'b0;
  logic                          tx_check;
  logic                          tx_go;
  logic                          tx_drop;
  logic [CLASSES-1:0]            gate_open;
  reg_req_t                      reg_req = '0;
  reg_rsp_t                      reg_rsp;

  tsn_sched dut (
    .clk_core      (clk),
    .rst_core_n    (rst_n),
    .now           (now),
    .time_valid    (time_valid),
    .time_restart  (time_restart),
    .port_up       (port_up),
    .tx_up         (tx_up),
    .speed_1g      (speed_1g),
    .head_valid    (head_valid),
    .head_wire_len (head_wire_len),
    .deq_valid     (deq_valid),
    .deq_tc        (deq_tc),
    .deq_ready     (deq_ready),
    .drop_valid    (drop_valid),
    .drop_tc       (drop_tc),
    .tx_done       (tx_done),
    .tx_ask        (tx_ask),
    .tx_check      (tx_check),
    .tx_go         (tx_go),
    .tx_drop       (tx_drop),
    .gate_open     (gate_open),
    .reg_req       (reg_req),
    .reg_rsp       (reg_rsp)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================
  localparam logic [15:0] SCHED = 16'h2200;
  localparam logic [15:0] ADMIN = 16'h2400;
  localparam logic [15:0] OPER  = 16'h2600;

  localparam logic [15:0] R_CONTROL  = 16'h000, R_STATUS = 16'h001;
  localparam logic [15:0] R_BASE_NS  = 16'h002, R_SEC_LO = 16'h003, R_SEC_HI = 16'h004;
  localparam logic [15:0] R_CYCLE    = 16'h005, R_EXT = 16'h006, R_LEN = 16'h007;
  localparam logic [15:0] R_OPER_CYCLE = 16'h00B;
  localparam logic [15:0] R_CHANGE_LO = 16'h00E, R_CHANGE_HI = 16'h00F;
  localparam logic [15:0] R_DELAY_1G = 16'h010, R_DELAY_100M = 16'h011;
  localparam logic [15:0] R_GUARD_1G = 16'h012, R_GUARD_100M = 16'h013;
  localparam logic [15:0] R_MODE     = 16'h016;
  localparam logic [15:0] R_SLOPE    = 16'h020, R_CREDIT = 16'h028, R_WINDOW = 16'h030;
  localparam logic [15:0] R_DEQUEUED = 16'h040, R_DROPS = 16'h048, R_RESTARTS = 16'h050;

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    @(negedge clk);
    reg_req <= '{req: 1'b1, we: 1'b1, addr: addr, wdata: data};
    do @(posedge clk); while (!reg_rsp.ack);
    @(negedge clk);
    reg_req.req <= 1'b0;
  endtask

  longint cycle_count = 0;
  longint ack_cycle;
  always @(posedge clk) cycle_count++;

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    @(negedge clk);
    reg_req <= '{req: 1'b1, we: 1'b0, addr: addr, wdata: 32'h0};
    do @(posedge clk); while (!reg_rsp.ack);
    data      = reg_rsp.rdata;
    ack_cycle = cycle_count;
    if (addr[15:3] == (SCHED[15:3] | R_CREDIT[15:3])) check_credit_read(int'(addr[2:0]), data);
    @(negedge clk);
    reg_req.req <= 1'b0;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ns: %s", now_ns(), message);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  task automatic expect_eq(input string what, input longint got, input longint want);
    if (got != want) fail($sformatf("%s: got %0d, expected %0d", what, got, want));
  endtask

  // ==========================================================================
  // Reference model (tsnref GateTimeline) through DPI
  // ==========================================================================
  import "DPI-C" function void model_admin_entry(input int index, input int gates,
                                                 input longint interval);
  import "DPI-C" function void model_admin_params(input longint base, input longint cycle,
                                                  input longint extension, input int length,
                                                  input longint now);
  import "DPI-C" function longint model_request(input longint now);
  import "DPI-C" function void model_advance(input longint t);
  import "DPI-C" function void model_restart(input longint t);
  import "DPI-C" function int model_gates(input longint t);
  import "DPI-C" function longint model_window(input int tc);

  bit model_on = 0;

  // ==========================================================================
  // Reference gate schedule: list A, optionally switching to list B
  // ==========================================================================
  typedef struct {
    longint   base;
    longint   cycle;
    longint   ext;
    int       len;
    bit [7:0] gates [MAX_ENTRIES];
    longint   interval [MAX_ENTRIES];
  } list_t;

  list_t  list_a, list_b;
  bit     ref_active = 0;
  bit     ref_switch = 0;
  longint ref_change;

  function automatic bit [7:0] list_gates(input list_t l, input longint start,
                                          input longint cycle_len, input longint t);
    longint offset = 0, seg;
    bit [7:0] g = 8'h00;
    for (int e = 0; e < l.len; e++) begin
      if (offset >= cycle_len) break;
      seg = (e == l.len - 1) ? cycle_len - offset
                             : ((l.interval[e] < cycle_len - offset) ? l.interval[e] : cycle_len - offset);
      if (seg == 0) continue;
      if (t - start >= offset) g = l.gates[e];
      offset += seg;
    end
    return g;
  endfunction

  // gates of list l at t, for cycles starting at base + k * cycle; the cycle
  // that would run past limit (given stretch rule) ends at limit
  function automatic bit [7:0] ref_gates(input longint t);
    longint start, k, cycle_len;
    list_t l;
    if (!ref_active) return 8'hFF;
    if (ref_switch && t >= ref_change) begin
      l = list_b;
      if (t < l.base) return 8'h00;
      k = (t - l.base) / l.cycle;
      return list_gates(l, l.base + k * l.cycle, l.cycle, t);
    end
    l = list_a;
    if (t < l.base) return 8'h00;
    k = (t - l.base) / l.cycle;
    start = l.base + k * l.cycle;
    cycle_len = l.cycle;
    if (ref_switch) begin
      // first cycle start S with S + cycle + ext > change ends at change
      longint first = l.base + ((ref_change - l.cycle - l.ext - l.base) / l.cycle + 1) * l.cycle;
      if (ref_change - l.cycle - l.ext - l.base < 0) first = l.base;
      if (start >= first) begin
        start = first;
        cycle_len = ref_change - first;
      end
    end
    return list_gates(l, start, cycle_len, t);
  endfunction

  // the class gate is open over [from, to] at 10 ns steps
  function automatic bit ref_open_over(input int tc, input longint from, input longint to);
    for (longint t = from; t <= to; t += 10)
      if (!ref_gates(t)[tc]) return 0;
    return ref_gates(to)[tc];
  endfunction

  // ==========================================================================
  // Egress queue and transmitter models
  // ==========================================================================
  // The egress queue shows the next head of a class in the fifth cycle
  // after its dequeue, as its own testbench checks.
  localparam int QUEUE_REFILL = 4;

  int     queue_len [CLASSES][$];
  int     refill [CLASSES];
  int     reader_busy = 0;
  longint tx_end [$];
  longint last_end = 0;
  longint start_latency = 400;       // ns from dequeue to first preamble bit
  int     sent [CLASSES];
  longint sent_bytes [CLASSES];
  int     drops_seen [CLASSES];
  int     order [$];
  longint deq_cycle [$];
  bit     check_gates = 1;
  longint frame_start [$];
  int     frame_tc [$];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      head_valid[c]    = (queue_len[c].size() != 0) && refill[c] == 0;
      head_wire_len[c] = (queue_len[c].size() != 0) ? LEN_W'(queue_len[c][0]) : '0;
    end
  end

  // A hold keeps deq_ready low so that the offer can be watched, and a
  // permit lets one dequeue through it.
  bit deq_hold = 0;
  bit deq_permit = 0;

  assign deq_ready = (!deq_hold || deq_permit) && (reader_busy == 0) && head_valid[deq_tc];

  function automatic longint byte_ns();
    return speed_1g ? 8 : 80;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      int tc;
      longint start, stop;
      for (int c = 0; c < CLASSES; c++) if (refill[c] != 0) refill[c]--;
      if (reader_busy != 0) reader_busy--;
      tx_done <= 1'b0;

      if (deq_valid && deq_ready) begin
        int len;
        tc  = deq_tc;
        len = queue_len[tc].pop_front();
        refill[tc]  = QUEUE_REFILL;
        reader_busy = 4;
        deq_permit  = 0;
        start = now_ns() + start_latency;
        if (start < last_end + 12 * byte_ns()) start = last_end + 12 * byte_ns();
        stop = start + (len + 8) * byte_ns();
        last_end = stop;
        tx_end.push_back(stop);
        sent[tc]++;
        sent_bytes[tc] += len;
        order.push_back(tc);
        deq_cycle.push_back(cycle_count);
        frame_start.push_back(start);
        frame_tc.push_back(tc);
        if ($test$plusargs("trace"))
          $display("deq %0d tc=%0d len=%0d lim=%0d known=%b wo=%b la=%0d cu=%0d hold=%0d g=%02h ls=%0d",
                   now_ns(), tc, len, dut.u_gcl.limit_q[tc], dut.u_gcl.known, dut.u_gcl.walk_open,
                   dut.u_gcl.look_active, dut.u_gcl.catchup, dut.u_gcl.hold, dut.u_gcl.gate_state,
                   dut.u_select.latest_start);
        if (check_gates && ref_active && !ref_open_over(tc, start, stop))
          fail($sformatf("class %0d frame of %0d bytes over [%0d, %0d] crosses a gate close",
                         tc, len, start, stop));
      end

      if (drop_valid) begin
        tc = drop_tc;
        void'(queue_len[tc].pop_front());
        refill[tc] = QUEUE_REFILL;
        drops_seen[tc]++;
      end

      if (tx_end.size() != 0 && now_ns() >= tx_end[0]) begin
        void'(tx_end.pop_front());
        tx_done <= 1'b1;
      end
    end
  end

  task automatic push_frames(input int tc, input int count, input int wire_len);
    repeat (count) queue_len[tc].push_back(wire_len);
  endtask

  task automatic clear_stats();
    for (int c = 0; c < CLASSES; c++) begin
      sent[c] = 0;
      sent_bytes[c] = 0;
      drops_seen[c] = 0;
      held_drops[c] = 0;
    end
    order.delete();
    deq_cycle.delete();
    frame_start.delete();
    frame_tc.delete();
  endtask

  // ==========================================================================
  // Questions of the transmitter model
  // ==========================================================================
  // A question is held for one cycle, as the MAC's tx_ask register holds
  // it, and driven between edges like every other input. Each must be
  // answered by a flip of exactly one toggle two cycles later, and no frame
  // is dequeued while tx_check is high.
  int     questions = 0;
  int     answers_go = 0;
  int     answers_drop = 0;
  int     held_drops [CLASSES];
  longint question_cycle = 0;
  bit     answer_due = 0;
  string  last_answer = "";
  logic   go_seen = 1'b0;
  logic   drop_seen = 1'b0;

  always @(negedge clk) begin
    #1;
    if (rst_n) begin
      bit go_flip, drop_flip;

      go_flip   = tx_go != go_seen;
      drop_flip = tx_drop != drop_seen;
      if (go_flip || drop_flip) begin
        if (go_flip && drop_flip) fail("tx_go and tx_drop flipped together");
        if (!answer_due) fail("answer toggle flipped without a question");
        else if (cycle_count - question_cycle != 2)
          fail($sformatf("answer %0d cycles after the question, expected 2", cycle_count - question_cycle));
        answer_due  = 0;
        last_answer = go_flip ? "go" : "drop";
        if (go_flip) answers_go++;
        else         answers_drop++;
      end
      if (tx_ask) begin
        if (answer_due) fail("question before the answer to the previous one");
        answer_due     = 1;
        question_cycle = cycle_count;
        questions++;
      end
      if (deq_valid && deq_ready && tx_check) fail($sformatf("class %0d dequeued while tx_check is high", deq_tc));
    end
    go_seen   = tx_go;
    drop_seen = tx_drop;
  end

  // A dropped frame is read out of the TX FIFO and then reports a tx_done
  task automatic ask(input string want, input string what);
    int answered = answers_go + answers_drop;

    @(negedge clk);
    tx_ask <= 1'b1;
    @(negedge clk);
    tx_ask <= 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    #2;
    if (answers_go + answers_drop == answered) begin
      fail($sformatf("%s: question never answered", what));
    end else begin
      if (last_answer != want) fail($sformatf("%s: answered with %s, expected %s", what, last_answer, want));
      if (last_answer == "drop" && tx_end.size() != 0) tx_end[0] = now_ns() + 500;
    end
  endtask

  task automatic expect_check_high(input longint span, input string what);
    longint deadline = now_ns() + span;
    while (now_ns() < deadline) begin
      @(negedge clk);
      if (!tx_check) begin
        fail($sformatf("%s: tx_check low", what));
        return;
      end
    end
  endtask

  task automatic expect_check_falls(input string what);
    repeat (6) begin
      @(negedge clk);
      if (!tx_check) return;
    end
    fail($sformatf("%s: tx_check still high 6 cycles later", what));
  endtask

  // ==========================================================================
  // Shaper model in step with the device
  // ==========================================================================
  // The model takes each cycle's gates, heads and dequeue as the device
  // sees them, half a cycle ahead of the edge, and the settings as the bus
  // writes them. A slope is in use from the cycle of its write, a class
  // mode from the cycle after.
  import "DPI-C" function void    shaper_reset();
  import "DPI-C" function void    shaper_mode(input int cbs);
  import "DPI-C" function void    shaper_slope(input int tc, input int slope);
  import "DPI-C" function void    shaper_cycle(input int gates, input int heads,
                                               input int select_tc, input int wire_len);
  import "DPI-C" function longint shaper_credit(input int tc);
  import "DPI-C" function longint model_next_close(input int tc, input longint t);

  localparam int     CREDIT_HISTORY = 16;
  localparam longint CREDIT_LIMIT   = 64'sd8_796_093_022_207;      // 2^43 - 1
  localparam longint CHARGE_MOST    = longint'(1542 + 8 + 12) * 8 * 1_048_576;

  logic [CLASSES-1:0] class_mode = '0;
  logic [31:0]        idle_slope [CLASSES];
  bit                 gates_enabled = 0;

  longint credit_history [CLASSES][CREDIT_HISTORY];
  longint credit_before [CLASSES];
  longint charge_pending [CLASSES];
  int     charge_age [CLASSES];
  int     credit_reads = 0;

  function automatic longint frame_charge(input int wire_len);
    return longint'(wire_len + 8 + 12) * 8 * 1_048_576;
  endfunction

  // A read returns the stored credit of a cycle shortly before its answer
  task automatic check_credit_read(input int tc, input logic [31:0] data);
    bit found = 0;
    for (int i = 0; i < CREDIT_HISTORY; i++)
      if (32'(credit_history[tc][i] >>> 12) == data) found = 1;
    credit_reads++;
    if (!found)
      fail($sformatf("class %0d credit read %0d, model %0d", tc, $signed(data),
                     credit_history[tc][(cycle_count + CREDIT_HISTORY - 1) % CREDIT_HISTORY] >>> 12));
  endtask

  // ==========================================================================
  // Ideal ranker
  // ==========================================================================
  // The offer that an instant ranking of this cycle's inputs gives: the
  // highest class with a head, its gate open, a credit of zero or more when
  // shaped, and a frame that ends before its close. The credit is the exact
  // one, one idle slope for every earning cycle (section 9.1). A class
  // counts as waiting for 13 cycles after its own dequeue.
  longint credit_exact [CLASSES];
  int     recent_left = 0;
  int     recent_tc = 0;
  bit     rank_on = 0;
  bit     close_error = 0;
  int     cur_ideal = -1;
  int     cur_offer = -1;

  int     trace_ideal [$];
  int     trace_offer [$];
  bit     trace_deq [$];
  bit     trace_write [$];
  longint trace_credit [$];
  int     trace_class = 0;

  function automatic int ideal_offer();
    longint t     = (now_ps - PERIOD_PS) / 1000;
    longint delay = speed_1g ? 512 : 1_600;
    longint guard = speed_1g ? 64 : 160;
    if (!port_up) return -1;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      longint close;
      if (!head_valid[c] || !gate_open[c]) continue;
      if (class_mode[c] && credit_exact[c] < 0) continue;
      if (gates_enabled) begin
        close = model_next_close(c, t);
        if (close == -2) close_error = 1;
        if (close >= 0 && t + delay + longint'(head_wire_len[c] + 8) * byte_ns() + guard > close)
          continue;
      end
      return c;
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    #1;
    if (!rst_n) begin
      shaper_reset();
      class_mode    = '0;
      gates_enabled = 0;
      recent_left   = 0;
      for (int c = 0; c < CLASSES; c++) begin
        idle_slope[c]     = '0;
        credit_exact[c]   = 0;
        charge_pending[c] = 0;
        for (int i = 0; i < CREDIT_HISTORY; i++) credit_history[c][i] = 0;
      end
    end else begin
      bit         handshake, wrote, waiting;
      logic [8:0] offset;
      int         deq_len;
      longint     credit;

      handshake = deq_valid && deq_ready;
      deq_len   = handshake ? int'(head_wire_len[deq_tc]) : 0;
      wrote     = reg_rsp.ack && reg_req.we && reg_req.addr[15:9] == SCHED[15:9];
      offset    = reg_req.addr[8:0];

      // settings written at the last edge
      if (wrote && offset[8:3] == R_SLOPE[8:3]) begin
        idle_slope[offset[2:0]] = reg_req.wdata;
        shaper_slope(int'(offset[2:0]), int'(reg_req.wdata));
      end
      if (wrote && offset == R_MODE[8:0]) class_mode = reg_req.wdata[CLASSES-1:0];
      if (wrote && offset == R_CONTROL[8:0]) gates_enabled = reg_req.wdata[0];

      if (rank_on) begin
        cur_offer = deq_valid ? int'(deq_tc) : -1;
        cur_ideal = ideal_offer();
        if (close_error) begin
          fail("gate model cannot give the close times for this cycle");
          close_error = 0;
        end
      end

      // A shaped class is dequeued only at a credit of zero or more
      // (section 9.2), so its charge always starts from there.
      if (handshake && class_mode[deq_tc] &&
          shaper_credit(int'(deq_tc)) - charge_pending[deq_tc] < 0)
        fail($sformatf("class %0d dequeued at a credit of %0d (model, with %0d still to charge)",
                       deq_tc, shaper_credit(int'(deq_tc)), charge_pending[deq_tc]));

      for (int c = 0; c < CLASSES; c++) credit_before[c] = shaper_credit(c);
      shaper_cycle(int'(gate_open), int'(head_valid), handshake ? int'(deq_tc) : -1, deq_len);

      // A charge lands as the first fall of the credit after its dequeue.
      // Charged from zero or more, no credit goes below one largest
      // frame's charge, far from the negative limit.
      for (int c = 0; c < CLASSES; c++) begin
        credit = shaper_credit(c);
        credit_history[c][cycle_count % CREDIT_HISTORY] = credit;
        if (charge_pending[c] != 0) begin
          charge_age[c]++;
          if (credit < credit_before[c] || charge_age[c] > 16) charge_pending[c] = 0;
        end
        if (credit < -CHARGE_MOST || credit > CREDIT_LIMIT)
          fail($sformatf("class %0d credit %0d outside -%0d to %0d", c, credit, CHARGE_MOST,
                         CREDIT_LIMIT));
      end
      if (handshake) begin
        charge_pending[deq_tc] += frame_charge(deq_len);
        charge_age[deq_tc] = 0;
      end

      // exact credit, then the class modes for the model's next cycle
      for (int c = 0; c < CLASSES; c++) begin
        waiting = head_valid[c] || (recent_left != 0 && recent_tc == c);
        if (!class_mode[c])
          credit_exact[c] = 0;
        else if (gate_open[c] && (waiting || credit_exact[c] < 0))
          credit_exact[c] += longint'(idle_slope[c]);
        else if (!waiting && credit_exact[c] >= 0)
          credit_exact[c] = 0;
      end
      if (recent_left != 0) recent_left--;
      if (handshake) begin
        if (class_mode[deq_tc]) credit_exact[deq_tc] -= frame_charge(deq_len);
        recent_left = 13;
        recent_tc   = deq_tc;
      end
      if (wrote && offset == R_MODE[8:0]) shaper_mode(int'(reg_req.wdata[CLASSES-1:0]));

      if (rank_on) begin
        trace_ideal.push_back(cur_ideal);
        trace_offer.push_back(cur_offer);
        trace_deq.push_back(handshake);
        trace_write.push_back(wrote);
        trace_credit.push_back(shaper_credit(trace_class));
      end
    end
  end

  // ==========================================================================
  // List programming
  // ==========================================================================
  task automatic load_admin(input list_t l);
    for (int e = 0; e < l.len; e++) begin
      reg_write(ADMIN + 16'(2 * e),     32'(l.gates[e]));
      reg_write(ADMIN + 16'(2 * e + 1), 32'(l.interval[e]));
    end
    reg_write(SCHED + R_BASE_NS, 32'(l.base % 1_000_000_000));
    reg_write(SCHED + R_SEC_LO,  32'(l.base / 1_000_000_000));
    reg_write(SCHED + R_SEC_HI,  32'h0);
    reg_write(SCHED + R_CYCLE,   32'(l.cycle));
    reg_write(SCHED + R_EXT,     32'(l.ext));
    reg_write(SCHED + R_LEN,     32'(l.len));
    for (int e = 0; e < l.len; e++) model_admin_entry(e, int'(l.gates[e]), l.interval[e]);
    model_admin_params(l.base, l.cycle, l.ext, l.len, now_ns() - 100);
  endtask

  // config change: the model takes the request at the time the device
  // sampled for its own computation
  task automatic request_change(input logic [31:0] control = 32'h3);
    longint device_change, model_change;
    reg_write(SCHED + R_CONTROL, control);
    while (dut.u_gcl.ctl != 0 || dut.u_gcl.config_wait) @(posedge clk);
    model_change = model_request(longint'(dut.u_gcl.u_arith.t0));
    read_change_into(device_change);
    model_on = 1;
    expect_eq("change time against the model", device_change, model_change);
  endtask

  task automatic wait_ns(input longint span);
    longint deadline = now_ns() + span;
    while (now_ns() < deadline) @(posedge clk);
  endtask

  task automatic wait_until(input longint t);
    while (now_ns() < t) @(posedge clk);
  endtask

  task automatic read_change_into(output longint when_ns);
    logic [31:0] low, high;
    reg_read(SCHED + R_CHANGE_LO, low);
    reg_read(SCHED + R_CHANGE_HI, high);
    when_ns = longint'({high, low});
  endtask

  // gate_open against the reference at every cycle over a span, allowing
  // a lag of three cycles after each transition, and gates held closed for
  // up to 40 cycles after a list switch
  localparam longint SWITCH_LAG = 40 * 13;

  task automatic check_timeline(input longint span);
    longint deadline = now_ns() + span;
    longint t, since_switch;
    bit [7:0] want, lagged;
    while (now_ns() < deadline) begin
      @(posedge clk);
      #1;
      t      = now_ns() - 1;
      want   = ref_gates(t);
      lagged = ref_gates(t - 3 * 13);
      since_switch = ref_switch ? t - ref_change : t - list_a.base;
      if (gate_open != want && gate_open != lagged &&
          !(gate_open == 8'h00 && since_switch >= 0 && since_switch < SWITCH_LAG))
        fail($sformatf("gate_open %02h, reference %02h (or %02h shortly before)",
                       gate_open, want, lagged));
      if (model_on) begin
        model_advance(t - 3 * 13);
        if (want != 8'(model_gates(t)) || lagged != 8'(model_gates(t - 3 * 13)))
          fail($sformatf("testbench reference %02h, model %02h", want, model_gates(t)));
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  logic [31:0] value;

  function automatic list_t three_entry_list(input longint base);
    list_t l;
    l.base = base;
    l.cycle = 10_000;
    l.ext = 0;
    l.len = 3;
    l.gates[0] = 8'h81; l.interval[0] = 4_000;
    l.gates[1] = 8'h02; l.interval[1] = 3_000;
    l.gates[2] = 8'hFC; l.interval[2] = 2_000;   // held to the cycle end
    return l;
  endfunction

  task automatic start_list(input list_t l);
    load_admin(l);
    request_change();
    list_a     = l;
    ref_active = 1;
    ref_switch = 0;
  endtask

  task automatic test_gcl_timeline();
    list_t l = three_entry_list(now_ns() + 50_000);
    start_list(l);
    wait_ns(2_000);
    reg_read(SCHED + R_STATUS, value);
    expect_eq("config pending", value[1], 1);
    wait_ns(5_000);
    expect_eq("gates before the base time", gate_open, 0);
    wait_until(l.base - 2_000);
    check_timeline(45_000);
    reg_read(SCHED + R_STATUS, value);
    expect_eq("oper valid", value[0], 1);
    reg_read(OPER + 16'd2, value);
    expect_eq("oper list entry 1 gates", value, 32'h02);
    reg_read(OPER + 16'd5, value);
    expect_eq("oper list entry 2 interval", value, 2_000);
  endtask

  // list A with 10 us cycle and 3 us extension, then list B configured with
  // a base in the past and a 7 us cycle: change time = next B cycle start
  task automatic test_list_switch_ext();
    list_t a = three_entry_list(now_ns() + 30_000);
    list_t b;
    longint want_change;
    a.ext = 3_000;
    start_list(a);
    wait_until(a.base + 25_000);
    check_timeline(10_000);

    b.base = a.base + 1_500;
    b.cycle = 7_000;
    b.ext = 0;
    b.len = 2;
    b.gates[0] = 8'h10; b.interval[0] = 5_000;
    b.gates[1] = 8'h20; b.interval[1] = 2_000;
    load_admin(b);
    request_change();
    wait_ns(3_000);
    read_change_into(ref_change);
    // first B cycle start after the request
    want_change = b.base + ((now_ns() - 3_000 - 60 * 13 - b.base) / b.cycle + 1) * b.cycle;
    if (ref_change < want_change - b.cycle || ref_change > want_change)
      fail($sformatf("change time %0d, expected about %0d", ref_change, want_change));
    if ((ref_change - b.base) % b.cycle != 0)
      fail($sformatf("change time %0d is not on the B cycle grid", ref_change));
    list_b     = b;
    ref_switch = 1;
    check_timeline(ref_change + 25_000 - now_ns());
    reg_read(SCHED + R_OPER_CYCLE, value);
    expect_eq("oper cycle after the switch", value, 7_000);
  endtask

  // list B with a base 11.5 us into an A cycle: the 3 us extension
  // stretches that A cycle to 11.5 us
  task automatic test_list_switch_stretch();
    list_t a = three_entry_list(now_ns() + 30_000);
    list_t b;
    a.ext = 3_000;
    start_list(a);
    wait_until(a.base + 25_000);
    check_timeline(8_000);

    b.base = a.base + 41_500;
    b.cycle = 7_000;
    b.ext = 0;
    b.len = 2;
    b.gates[0] = 8'h10; b.interval[0] = 5_000;
    b.gates[1] = 8'h20; b.interval[1] = 2_000;
    load_admin(b);
    request_change();
    wait_ns(3_000);
    read_change_into(ref_change);
    expect_eq("change time at a future base", ref_change, b.base);

    // an admin list write while the switch is pending changes the list
    // that will run
    b.gates[1] = 8'h40;
    reg_write(ADMIN + 16'd2, 32'h40);
    model_admin_entry(1, 32'h40, b.interval[1]);
    model_admin_params(b.base, b.cycle, b.ext, b.len, now_ns() - 100);
    list_b     = b;
    ref_switch = 1;

    // class 4 traffic across the stretched cycle and the switch
    push_frames(4, 60, 300);
    clear_stats();
    check_timeline(ref_change + 25_000 - now_ns());
    if (sent[4] < 4) fail($sformatf("only %0d class 4 frames sent around the switch", sent[4]));
  endtask

  task automatic test_restart_step();
    list_t l = three_entry_list(now_ns() + 20_000);
    logic [31:0] restarts;
    start_list(l);
    wait_until(l.base + 12_000);
    check_timeline(5_000);
    reg_read(SCHED + R_RESTARTS, restarts);

    // forward one second
    step_ps  = 64'd1_000_000_000_000;
    step_due = 1;
    @(posedge clk);
    model_restart(now_ns());
    repeat (3) @(posedge clk);
    #1;
    expect_eq("gates held closed during restart", gate_open, 0);
    begin
      longint t_step = now_ns();
      while (dut.u_gcl.restarting) @(posedge clk);
      $display("restart after a step took %0d ns", now_ns() - t_step);
    end
    wait_ns(20_000);
    check_timeline(30_000);

    // back 600 us plus 3.5 us, off the cycle grid
    step_ps  = -64'd603_500_000;
    step_due = 1;
    @(posedge clk);
    model_restart(now_ns());
    wait_ns(20_000);
    check_timeline(30_000);
    reg_read(SCHED + R_RESTARTS, value);
    expect_eq("restart count", value - restarts, 2);
  endtask

  // class 3 shaped at 100 Mb/s on a 1 Gb/s port, gates disabled
  task automatic test_cbs_credit();
    longint slope, t_start, span, bits, want;
    logic [31:0] credit;
    ref_active = 0;
    reg_write(SCHED + R_CONTROL, 32'h0);
    slope = longint'(100.0e6 * 12.8e-9 * 1048576.0);
    reg_write(SCHED + R_MODE, 32'h08);
    reg_write(SCHED + R_SLOPE + 16'd3, 32'(slope));
    push_frames(3, 400, 1000);
    push_frames(1, 400, 1000);
    clear_stats();
    t_start = now_ns();
    span    = 2_000_000;
    wait_ns(span);
    bits = 0;
    for (int i = 0; i < frame_tc.size(); i++)
      if (frame_tc[i] == 3 && frame_start[i] >= t_start + 100_000 && frame_start[i] < t_start + span)
        bits += 8 * (1000 + 20);
    want = longint'(100.0e6 * (span - 100_000) * 1.0e-9);
    if (bits < want * 98 / 100 || bits > want * 102 / 100)
      fail($sformatf("shaped class sent %0d bits in %0d ns, idle slope gives %0d", bits,
                     span - 100_000, want));
    if (sent[1] == 0) fail("the strict class below the shaped class starved");
    reg_read(SCHED + R_CREDIT + 16'd3, credit);
    // credit stays within one frame charge below and one slope step above zero
    if ($signed(credit) < -(8 * 1020 * 256) || $signed(credit) > 40 * 256)
      fail($sformatf("credit %0d out of range", $signed(credit)));
    queue_len[1].delete();
    queue_len[3].delete();
    wait_ns(100_000);
    reg_read(SCHED + R_CREDIT + 16'd3, credit);
    expect_eq("credit of an emptied class", credit, 0);

    // one bit per cycle: a 1000-byte frame is charged 8160 bits, then the
    // credit climbs by exactly 256 (one bit) per cycle until it reaches zero
    reg_write(SCHED + R_SLOPE + 16'd3, 32'h0010_0000);
    push_frames(3, 1, 1000);
    wait_ns(1_000);
    begin
      logic [31:0] first, second;
      longint first_cycle;
      reg_read(SCHED + R_CREDIT + 16'd3, first);
      first_cycle = ack_cycle;
      if ($signed(first) % 256 != 0 || $signed(first) < -8160 * 256 || $signed(first) > -8000 * 256)
        fail($sformatf("credit %0d after the charge", $signed(first)));
      wait_ns(5_000);
      reg_read(SCHED + R_CREDIT + 16'd3, second);
      expect_eq("credit gained between two reads", $signed(second) - $signed(first),
                256 * (ack_cycle - first_cycle));
      wait_ns(110_000);
      reg_read(SCHED + R_CREDIT + 16'd3, second);
      expect_eq("credit after recovery with an empty queue", second, 0);
    end
    reg_write(SCHED + R_MODE, 32'h00);
  endtask

  task automatic test_selection_order();
    ref_active = 0;
    reg_write(SCHED + R_CONTROL, 32'h0);
    port_up = 1'b0;
    push_frames(2, 2, 100);
    push_frames(5, 2, 200);
    push_frames(7, 2, 64);
    push_frames(0, 1, 64);
    wait_ns(1_000);
    clear_stats();
    port_up = 1'b1;
    wait_ns(30_000);
    expect_eq("frames sent", order.size(), 7);
    // the second frame goes within one decision loop of the first
    if (deq_cycle.size() >= 2 && deq_cycle[1] - deq_cycle[0] > DECISION_LOOP)
      fail($sformatf("%0d cycles between the first two dequeues, at most %0d",
                     deq_cycle[1] - deq_cycle[0], DECISION_LOOP));
    for (int i = 0; i < order.size(); i++) begin
      int want = (i < 2) ? 7 : (i < 4) ? 5 : (i < 6) ? 2 : 0;
      expect_eq($sformatf("class of frame %0d", i), order[i], want);
    end

    // a shaped class with negative credit yields to lower strict classes
    reg_write(SCHED + R_MODE, 32'h80);
    reg_write(SCHED + R_SLOPE + 16'd7, 32'd1);
    push_frames(7, 3, 64);
    push_frames(4, 3, 64);
    clear_stats();
    wait_ns(30_000);
    expect_eq("first frame from the shaped class", order[0], 7);
    expect_eq("second frame from the strict class", order[1], 4);
    queue_len[7].delete();
    reg_write(SCHED + R_MODE, 32'h00);
    wait_ns(100_000);
  endtask

  // class 0 open 4 us per 10 us; 1 Gb/s, start delay 512, guard 64, and
  // 80 ns for the age of a ranking: with no frame ahead a frame fits when
  // decision + 592 + (wire + 8) * 8 + 64 <= close. The decision comes at
  // most DECISION_LAG cycles after the open.
  task automatic test_fit_limit();
    list_t l;
    longint close_time, open_time;
    l.base = now_ns() + 40_000;
    l.cycle = 10_000;
    l.ext = 0;
    l.len = 2;
    l.gates[0] = 8'h01; l.interval[0] = 4_000;
    l.gates[1] = 8'h00; l.interval[1] = 6_000;
    start_list(l);
    wait_until(l.base + 5_000);

    // 4000 - 592 - 64 = 3344 ns = 418 byte times: wire 411 never fits, and
    // wire 395 fits when decided within 120 ns of the open. The window rule
    // drops a frame above 406 bytes: 512 + 64 + 64 + 91 + 16 + 406 * 8 =
    // 3995 ns.
    open_time  = l.base + 10_000;
    close_time = open_time + 4_000;
    push_frames(0, 1, 411);
    clear_stats();
    wait_ns(20_000);
    expect_eq("frame of 411 bytes against a 4 us window", sent[0], 0);
    expect_eq("frame of 411 bytes that never fits dropped", drops_seen[0], 1);
    reg_read(SCHED + R_DROPS, value);
    expect_eq("window drop counter", value, 1);
    queue_len[0].delete();
    @(posedge clk);

    // the longest frame that the rule keeps fits at the open
    wait_until(l.base + 25_000);
    push_frames(0, 1, 406);
    clear_stats();
    wait_until(l.base + 35_000);
    expect_eq("frame of 406 bytes dropped", drops_seen[0], 0);
    expect_eq("frame of 406 bytes sent", sent[0], 1);
    queue_len[0].delete();
    @(posedge clk);
    push_frames(0, 1, 395);
    clear_stats();
    wait_until(l.base + 45_000);
    expect_eq("frame of 395 bytes against a 4 us window", sent[0], 1);
    if (sent[0] == 1 && frame_start[0] - start_latency > l.base + 40_000 + DECISION_LAG * 13)
      fail($sformatf("fitting frame decided late, %0d ns after the open",
                     frame_start[0] - start_latency - l.base - 40_000));

    // a frame queued late in the window waits for the next window
    wait_until(l.base + 52_000);
    push_frames(0, 1, 200);
    clear_stats();
    wait_until(l.base + 54_500);
    expect_eq("late frame held in its window", sent[0], 0);
    wait_until(l.base + 61_000);
    expect_eq("late frame sent in the next window", sent[0], 1);
  endtask

  // 100 Mb/s: class 0 open 40 us per 100 us, start delay 1600 + 80 and
  // guard 160: (wire + 8) * 80 <= 40000 - 1840 gives wire 469 at the open,
  // so 470 never fits and 460 fits when decided within 720 ns. The window
  // rule keeps up to 467 bytes: 1600 + 160 + 640 + 91 + 128 + 467 * 80 =
  // 39979 ns.
  task automatic test_fit_limit_100m();
    list_t l;
    speed_1g = 1'b0;
    l.base = now_ns() + 40_000;
    l.cycle = 100_000;
    l.ext = 0;
    l.len = 2;
    l.gates[0] = 8'h01; l.interval[0] = 40_000;
    l.gates[1] = 8'h00; l.interval[1] = 60_000;
    start_list(l);
    wait_until(l.base + 50_000);
    push_frames(0, 1, 470);
    clear_stats();
    wait_until(l.base + 150_000);
    expect_eq("frame of 470 bytes against a 40 us window", sent[0], 0);
    expect_eq("frame of 470 bytes that never fits dropped", drops_seen[0], 1);
    queue_len[0].delete();
    @(posedge clk);
    push_frames(0, 1, 467);
    clear_stats();
    wait_until(l.base + 250_000);
    expect_eq("frame of 467 bytes dropped", drops_seen[0], 0);
    expect_eq("frame of 467 bytes sent", sent[0], 1);
    queue_len[0].delete();
    @(posedge clk);
    wait_until(l.base + 260_000);
    push_frames(0, 1, 460);
    clear_stats();
    wait_until(l.base + 350_000);
    expect_eq("frame of 460 bytes against a 40 us window", sent[0], 1);
    if (sent[0] == 1 && frame_start[0] - start_latency > l.base + 300_000 + DECISION_LAG * 13)
      fail($sformatf("fitting frame decided late, %0d ns after the open",
                     frame_start[0] - start_latency - l.base - 300_000));
  endtask

  // class 2 open 2 us per cycle: at 1 Gb/s with the defaults a 1000-byte
  // frame needs 512 + 64 + 64 + 91 + 16 + 1000 * 8 = 8747 ns from the open
  // and can never be sent
  task automatic test_drop_rule();
    list_t l;
    l.base = now_ns() + 30_000;
    l.cycle = 10_000;
    l.ext = 0;
    l.len = 2;
    l.gates[0] = 8'h04; l.interval[0] = 2_000;
    l.gates[1] = 8'h00; l.interval[1] = 8_000;
    start_list(l);
    wait_until(l.base + 20_000);
    reg_read(SCHED + R_WINDOW + 16'd2, value);
    expect_eq("longest window of class 2", value, 2_000);
    model_advance(now_ns());
    expect_eq("longest window of class 2, model", model_window(2), 2_000);
    reg_read(SCHED + R_WINDOW + 16'd0, value);
    expect_eq("longest window of a class never opened", value, 0);
    clear_stats();
    push_frames(2, 1, 1000);
    push_frames(2, 2, 100);
    wait_ns(40_000);
    expect_eq("frames dropped", drops_seen[2], 1);
    expect_eq("frames sent behind the dropped one", sent[2], 2);
    reg_read(SCHED + R_DROPS + 16'd2, value);
    expect_eq("window drop counter", value, 1);
    reg_read(SCHED + R_DEQUEUED + 16'd2, value);
    expect_eq("dequeue counter", value, 2);

    // the rule's boundary: 747 + 157 * 8 = 2003 ns exceeds the window,
    // 747 + 156 * 8 = 1995 ns does not, and that frame is sent. A frame of
    // 234 bytes, whose (wire + 8) byte times and guard band fill the window
    // exactly, never fits and is dropped.
    clear_stats();
    push_frames(2, 1, 157);
    wait_ns(30_000);
    expect_eq("frame 3 ns longer than the window allows dropped", drops_seen[2], 1);
    push_frames(2, 1, 156);
    wait_ns(30_000);
    expect_eq("longest frame that the window allows kept", drops_seen[2], 1);
    expect_eq("longest frame that the window allows sent", sent[2], 1);
    push_frames(2, 1, 234);
    wait_ns(30_000);
    expect_eq("frame as long as the window with its guard band dropped", drops_seen[2], 2);
    expect_eq("frames sent", sent[2], 1);
    queue_len[2].delete();
    @(posedge clk);

    // wrap-around window: open at the end and the start of the cycle
    l.base = now_ns() + 30_000;
    l.len = 3;
    l.gates[0] = 8'h08; l.interval[0] = 3_000;
    l.gates[1] = 8'h00; l.interval[1] = 5_000;
    l.gates[2] = 8'h08; l.interval[2] = 2_000;
    load_admin(l);
    request_change();
    list_b     = l;
    ref_switch = 1;
    wait_ns(4_000);
    read_change_into(ref_change);
    wait_until(l.base + 30_000);
    reg_read(SCHED + R_WINDOW + 16'd3, value);
    expect_eq("wrap-around window of class 3", value, 5_000);
    model_advance(now_ns());
    expect_eq("wrap-around window of class 3, model", model_window(3), 5_000);
    reg_read(SCHED + R_WINDOW + 16'd7, value);
    expect_eq("class 7 window", value, 0);
  endtask

  // core reset in mid-traffic, then a register access in the first cycle
  // after the release: the access waits for the counter clear and reads
  // reset values, and frames flow again with the gate function off
  task automatic test_reset_access();
    list_t l = three_entry_list(now_ns() + 20_000);
    longint release_cycle;
    start_list(l);
    reg_write(SCHED + R_CYCLE, 32'd5_000);
    push_frames(7, 200, 200);
    wait_until(l.base + 30_000);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) begin
      @(posedge clk);
      #1;
      if (deq_valid || drop_valid || reg_rsp.ack) fail("output active in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle_count;
    ref_active = 0;
    model_on   = 0;
    reg_read(SCHED + R_CYCLE, value);
    expect_eq("admin cycle time after reset", value, 1_000_000);
    if (ack_cycle - release_cycle < 32)
      fail($sformatf("access acknowledged %0d cycles after reset, during the counter clear",
                     ack_cycle - release_cycle));
    reg_read(SCHED + R_DEQUEUED, value);
    expect_eq("dequeue counter of an idle class after reset", value, 0);
    reg_read(SCHED + R_RESTARTS, value);
    expect_eq("restart counter after reset", value, 0);
    reg_read(SCHED + R_STATUS, value);
    expect_eq("status after reset", value, 32'h0000_FF00);
    clear_stats();
    wait_ns(20_000);
    if (sent[7] == 0) fail("no frame sent after the reset");
    queue_len[7].delete();
  endtask

  // A time set of 3 s moves the low 32 bits of the time by more than 2^31,
  // then two gated classes are kept backlogged under a four-entry list
  task automatic test_gated_backlog();
    list_t l;
    step_ps  = 64'd3_000_000_000_000;
    step_due = 1;
    wait_ns(5_000);
    l.base = now_ns() + 150_000;
    l.cycle = 50_000;
    l.ext = 0;
    l.len = 4;
    l.gates[0] = 8'h01; l.interval[0] = 20_000;
    l.gates[1] = 8'h02; l.interval[1] = 15_000;
    l.gates[2] = 8'h00; l.interval[2] = 5_000;
    l.gates[3] = 8'h03; l.interval[3] = 10_000;
    start_list(l);
    for (int i = 0; i < 200; i++) begin
      push_frames(0, 1, 64 + (i * 337) % 1459);
      push_frames(1, 1, 64 + (i * 211) % 1459);
    end
    clear_stats();
    wait_until(l.base + 5_000);
    check_timeline(300_000);
    $display("sent class 0: %0d, class 1: %0d", sent[0], sent[1]);
    if (sent[0] < 20 || sent[1] < 20)
      fail($sformatf("gated classes sent %0d and %0d frames in 300 us", sent[0], sent[1]));
  endtask

  // A frame dequeued just before the port goes down waits in the TX path and
  // leaves when the port comes back, 45 us into a 60 us window of class 0.
  // The next frame fits the rest of that window only if the held frame is
  // left out, and the transmitter model, which sends it after the held
  // one, flags the close that it would cross. Then a TX path reset loses
  // two outstanding frames, and dequeues must go on without their tx_done.
  task automatic test_resume_held();
    list_t  l;
    longint open_time;
    l.base = now_ns() + 40_000;
    l.cycle = 100_000;
    l.ext = 0;
    l.len = 2;
    l.gates[0] = 8'h01; l.interval[0] = 60_000;
    l.gates[1] = 8'h00; l.interval[1] = 40_000;
    start_list(l);
    open_time = l.base + 100_000;

    // held across the port down
    wait_until(open_time + 1_000);
    clear_stats();
    push_frames(0, 1, 1500);
    while (sent[0] == 0) @(posedge clk);
    port_up   = 1'b0;
    tx_end[0] = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_until(open_time + 45_000);
    port_up   = 1'b1;
    tx_end[0] = now_ns() + 30 + (1500 + 8) * byte_ns();
    last_end  = tx_end[0];
    push_frames(0, 1, 1000);
    wait_until(open_time + 60_000);
    expect_eq("frames dequeued in the window of the held frame", sent[0], 1);
    wait_until(open_time + 120_000);
    expect_eq("frames dequeued by the next window", sent[0], 2);

    // lost in a TX reset
    wait_until(open_time + 201_000);
    clear_stats();
    push_frames(0, 2, 1500);
    while (sent[0] < 2) @(posedge clk);
    tx_up = 1'b0;
    tx_end.delete();
    wait_ns(2_000);
    tx_up    = 1'b1;
    last_end = now_ns();
    push_frames(0, 2, 200);
    wait_ns(10_000);
    expect_eq("frames dequeued after a TX reset", sent[0], 4);
  endtask

  // A fault that leaves tx_check high would otherwise hang these waits
  task automatic wait_held_dequeue(input int tc, input int count, input string what);
    longint deadline = now_ns() + 20_000;
    while (sent[tc] == count && now_ns() < deadline) @(posedge clk);
    if (sent[tc] == count) fail($sformatf("%s: class %0d frame not dequeued in 20 us", what, tc));
  endtask

  task automatic wait_tx_done(input string what);
    longint deadline = now_ns() + 20_000;
    while (tx_end.size() != 0 && now_ns() < deadline) @(posedge clk);
    if (tx_end.size() != 0) begin
      fail($sformatf("%s: %0d frames still outstanding 20 us later", what, tx_end.size()));
      tx_end.delete();
    end
  endtask

  task automatic hold_frame(input int tc, input int wire_len);
    int count = sent[tc];

    push_frames(tc, 1, wire_len);
    wait_held_dequeue(tc, count, "frame to hold");
    @(negedge clk);
    port_up = 1'b0;
    foreach (tx_end[i]) tx_end[i] = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (3) @(negedge clk);
    if (!tx_check) fail("tx_check low 3 cycles after port_up fell");
  endtask

  task automatic send_held(input int wire_len);
    tx_end[0] = now_ns() + 30 + (wire_len + 8) * byte_ns();
    last_end  = tx_end[0];
  endtask

  task automatic expect_drops(input int tc, input string what);
    reg_read(SCHED + R_DROPS + 16'(tc), value);
    expect_eq($sformatf("%s: WINDOW_DROPS[%0d]", what, tc), value, drops_seen[tc] + held_drops[tc]);
  endtask

  // Class 0 open for 60 us of every 100 us cycle and class 1 always. A
  // class 0 frame of 1500 bytes, dequeued 1 us into a window and held while
  // port_up is low, asks after port_up returns. From now + start delay it
  // needs 512 + 64 + 64 + 91 + 16 + 1500 * 8 = 12747 ns before the close,
  // so it is dropped in the closed window and 12.5 us before the close, and
  // sent 13 us before the close. With two frames held, the question
  // concerns the older one. With the gate function off a frame held into
  // the closed window is sent. Class 1 frames wait while tx_check is high,
  // which a TX path reset also raises.
  task automatic test_held_question();
    list_t  l;
    longint open_time;

    l.base = now_ns() + 40_000;
    l.cycle = 100_000;
    l.ext = 0;
    l.len = 2;
    l.gates[0] = 8'h03; l.interval[0] = 60_000;
    l.gates[1] = 8'h02; l.interval[1] = 40_000;
    start_list(l);
    open_time = l.base + 100_000;
    clear_stats();
    if (tx_check) fail("tx_check high with no frame outstanding");

    // asked in the closed window
    wait_until(open_time + 1_000);
    hold_frame(0, 1_500);
    push_frames(1, 3, 200);
    wait_until(open_time + 62_000);
    port_up = 1'b1;
    expect_check_high(2_000, "held frame after port_up returned");
    expect_eq("class 1 frames dequeued while the frame is held", sent[1], 0);
    ask("drop", "closed window");
    held_drops[0]++;
    expect_check_high(400, "dropped held frame while it is read out");
    expect_eq("class 1 frames dequeued while the dropped frame is read out", sent[1], 0);
    wait_tx_done("dropped held frame");
    expect_check_falls("dropped held frame");
    wait_ns(5_000);
    expect_eq("class 1 frames dequeued after the drop", sent[1], 3);
    expect_drops(0, "closed window");

    // asked 12.5 us before the close
    open_time += 100_000;
    wait_until(open_time + 1_000);
    hold_frame(0, 1_500);
    wait_until(open_time + 46_500);
    port_up = 1'b1;
    push_frames(1, 2, 200);
    expect_check_high(1_000, "held frame near the close");
    ask("drop", "near the close");
    held_drops[0]++;
    expect_check_high(400, "held frame dropped near the close while it is read out");
    wait_tx_done("held frame dropped near the close");
    expect_check_falls("held frame dropped near the close");
    wait_ns(5_000);
    expect_eq("class 1 frames dequeued after the drop near the close", sent[1], 5);
    expect_drops(0, "near the close");

    // asked 13 us before the close: sent, and outstanding until its tx_done
    open_time += 100_000;
    wait_until(open_time + 1_000);
    hold_frame(0, 1_500);
    wait_until(open_time + 46_000);
    port_up = 1'b1;
    push_frames(1, 2, 200);
    expect_check_high(1_000, "held frame that fits");
    ask("go", "13 us before the close");
    expect_check_high(5_000, "frame answered with a go");
    expect_eq("class 1 frames dequeued before the tx_done of a sent frame", sent[1], 5);
    send_held(1_500);
    wait_tx_done("sent frame");
    expect_check_falls("tx_done of the sent frame");
    wait_ns(5_000);
    expect_eq("class 1 frames dequeued after the tx_done", sent[1], 7);
    expect_drops(0, "open window");

    // two frames held, the class 0 frame older
    open_time += 100_000;
    wait_until(open_time + 1_000);
    push_frames(0, 1, 1_500);
    wait_held_dequeue(0, 3, "older of two frames");
    hold_frame(1, 300);
    if (tx_end.size() != 2) fail($sformatf("%0d frames outstanding, expected 2", tx_end.size()));
    wait_until(open_time + 70_000);
    port_up = 1'b1;
    push_frames(1, 1, 200);
    ask("drop", "older of two held frames in the closed window");
    held_drops[0]++;
    expect_check_high(2_000, "one of two held frames left");
    ask("go", "class 1 frame behind it");
    expect_check_high(2_000, "class 1 frame answered with a go");
    send_held(300);
    wait_tx_done("class 1 frame");
    expect_check_falls("tx_done of the class 1 frame");
    wait_ns(5_000);
    expect_eq("class 1 frames dequeued after the two held frames", sent[1], 9);
    expect_drops(0, "two held frames");
    expect_drops(1, "two held frames");

    // gate function off, asked where class 0 would be closed
    open_time += 100_000;
    wait_until(open_time + 1_000);
    reg_write(SCHED + R_CONTROL, 32'h0);
    ref_active = 0;
    hold_frame(0, 1_500);
    wait_until(open_time + 70_000);
    port_up = 1'b1;
    ask("go", "gate function off");
    send_held(1_500);
    wait_tx_done("gate function off");
    expect_check_falls("tx_done with the gate function off");
    expect_drops(0, "gate function off");

    // a TX path reset loses the frame, so tx_check falls at the return
    wait_ns(2_000);
    push_frames(1, 1, 200);
    wait_held_dequeue(1, 9, "frame lost in a TX path reset");
    @(negedge clk);
    tx_up = 1'b0;
    tx_end.delete();
    repeat (3) @(negedge clk);
    if (!tx_check) fail("tx_check low 3 cycles after tx_up fell");
    expect_check_high(2_000, "TX path in reset");
    tx_up    = 1'b1;
    last_end = now_ns();
    expect_check_falls("return of tx_up with the frame lost");
    push_frames(1, 1, 200);
    wait_ns(5_000);
    expect_eq("class 1 frames dequeued after the TX path reset", sent[1], 11);

    // with tx_check low a question is answered with a go
    wait_ns(2_000);
    if (tx_check) fail("tx_check high with nothing outstanding");
    ask("go", "question with tx_check low");

    expect_eq("questions", questions, 7);
    expect_eq("answers", answers_go + answers_drop, questions);
    expect_eq("drops", answers_drop, 3);
  endtask

  // only the current speed's start delay, guard band and lookahead sit in
  // registers, the first two in the selection unit; they follow writes and
  // speed changes
  function automatic longint start_delay();
    return longint'(dut.u_select.start_delay);
  endfunction

  function automatic longint guard_band();
    return longint'(dut.u_select.guard_band);
  endfunction

  task automatic test_speed_settings();
    reg_write(SCHED + R_DELAY_1G, 32'd700);
    reg_write(SCHED + R_DELAY_100M, 32'd1_700);
    repeat (2) @(posedge clk);
    expect_eq("start delay at 1000 Mb/s", start_delay(), 700);
    speed_1g = 1'b0;
    repeat (8) @(posedge clk);
    expect_eq("start delay at 100 Mb/s", start_delay(), 1_700);
    expect_eq("guard band at 100 Mb/s", guard_band(), 160);
    expect_eq("lookahead at 100 Mb/s", dut.lookahead, 262_144);
    reg_write(SCHED + R_GUARD_100M, 32'd200);
    reg_write(SCHED + R_GUARD_1G, 32'd90);
    repeat (2) @(posedge clk);
    expect_eq("guard band after writes at 100 Mb/s", guard_band(), 200);
    speed_1g = 1'b1;
    repeat (8) @(posedge clk);
    expect_eq("guard band back at 1000 Mb/s", guard_band(), 90);
    expect_eq("start delay back at 1000 Mb/s", start_delay(), 700);
    expect_eq("lookahead back at 1000 Mb/s", dut.lookahead, 32_768);
    reg_read(SCHED + R_DELAY_100M, value);
    expect_eq("start delay register at 100 Mb/s", value, 1_700);
    reg_read(SCHED + R_GUARD_100M, value);
    expect_eq("guard band register at 100 Mb/s", value, 200);

    // unimplemented bits read as zero
    reg_write(SCHED + R_SEC_HI, 32'hFFFF_FFFF);
    reg_write(SCHED + R_LEN, 32'hFFFF_FFFF);
    reg_write(SCHED + R_MODE, 32'hFFFF_FF00);
    reg_write(SCHED + R_CONTROL, 32'hFFFF_FFFC);
    reg_read(SCHED + R_SEC_HI, value);
    expect_eq("admin seconds 47:32 read back", value, 32'h0000_FFFF);
    reg_read(SCHED + R_LEN, value);
    expect_eq("admin list length read back", value, 32'h0000_01FF);
    reg_read(SCHED + R_MODE, value);
    expect_eq("class mode read back", value, 32'h0000_0000);
    reg_read(SCHED + R_CONTROL, value);
    expect_eq("control read back", value, 32'h0000_0000);
    reg_read(SCHED + R_CYCLE, value);
    expect_eq("admin cycle time next to them", value, 1_000_000);
  endtask

  int held_windows = 0;
  int held_writes = 0;
  always @(posedge clk) begin
    if (dut.u_gcl.pstate == dut.u_gcl.P_END && dut.window_hold) held_windows++;
    if (dut.window_store && dut.reg_req.req && dut.reg_req.we && !dut.reg_rsp.ack) held_writes++;
  end

  // window read-back: classes 0 to 6 never close, class 7 is open 6 us;
  // bus writes at varied spacing run through the window pass to meet its
  // read-back writes in both orders
  task automatic test_window_readback();
    list_t l;
    l.base = now_ns() + 20_000;
    l.cycle = 10_000;
    l.ext = 0;
    l.len = 2;
    l.gates[0] = 8'hFF; l.interval[0] = 6_000;
    l.gates[1] = 8'h7F; l.interval[1] = 4_000;
    start_list(l);
    wait_until(l.base - 500);
    held_windows = 0;
    held_writes  = 0;
    for (int i = 0; i < 200; i++) begin
      reg_write(SCHED + R_SLOPE + 16'(i % 8), 32'(1000 + i));
      repeat ((i * 7) % 11) @(posedge clk);
    end
    wait_until(l.base + 10_000);
    $display("window writes held by a bus write: %0d, bus writes held by a window store: %0d",
             held_windows, held_writes);
    if (held_windows == 0) fail("no window write met a bus write");
    if (held_writes == 0) fail("no bus write met a window store");
    reg_read(SCHED + R_STATUS, value);
    expect_eq("windows valid", value[3], 1);
    for (int c = 0; c < 7; c++) begin
      reg_read(SCHED + R_WINDOW + 16'(c), value);
      expect_eq($sformatf("window of always open class %0d", c), value, 32'hFFFF_FFFF);
    end
    reg_read(SCHED + R_WINDOW + 16'd7, value);
    expect_eq("window of class 7", value, 6_000);
    for (int c = 0; c < 8; c++) begin
      reg_read(SCHED + R_SLOPE + 16'(c), value);
      expect_eq($sformatf("idle slope %0d written during the pass", c), value, 1192 + c);
    end
  endtask

  // ==========================================================================
  // Selection loop
  // ==========================================================================
  // Each case holds deq_ready low, changes one input while the offer is
  // settled, and counts the cycles from the change to the first cycle from
  // which the offer (deq_valid, deq_tc) matches the ideal ranker and keeps
  // matching. A dequeue and a credit count from the cycle in which the
  // device sees them, one before their result. Sixteen phases of the change
  // are taken at each speed.
  localparam int LOOP_PHASES  = 16;
  localparam int LOOP_WINDOW  = 64;    // cycles the new ideal must hold
  localparam int LOOP_SETTLED = 16;    // cycles of a settled offer

  int loop_cycles [$];
  int loop_cycles_back [$];

  task automatic trace_clear();
    trace_ideal.delete();
    trace_offer.delete();
    trace_deq.delete();
    trace_write.delete();
    trace_credit.delete();
  endtask

  task automatic wait_tx_idle();
    while (tx_end.size() != 0) @(posedge clk);
  endtask

  // Inputs change at the falling edge, so that the device and the queue
  // model take them at the same rising edge.
  task automatic permit_one();
    @(negedge clk);
    deq_permit = 1;
  endtask

  task automatic push_at_negedge(input int tc, input int count, input int wire_len);
    @(negedge clk);
    push_frames(tc, count, wire_len);
  endtask

  task automatic settle_on(input int want, input int timeout);
    int run = 0;
    for (int i = 0; i < timeout && run < LOOP_SETTLED; i++) begin
      @(posedge clk);
      run = (cur_ideal == want && cur_offer == want) ? run + 1 : 0;
    end
    if (run < LOOP_SETTLED)
      fail($sformatf("no settled offer of class %0d: offer %0d, ideal %0d", want, cur_offer,
                     cur_ideal));
  endtask

  // first trace entry from index from whose ideal differs from the one
  // before
  function automatic int trace_change(input int from);
    for (int i = (from > 0) ? from : 1; i < trace_ideal.size(); i++)
      if (trace_ideal[i] != trace_ideal[i - 1]) return i;
    return -1;
  endfunction

  // first trace entry from index from in which a register write landed
  function automatic int trace_write_at(input int from);
    for (int i = from; i < trace_write.size(); i++)
      if (trace_write[i]) return i;
    return -1;
  endfunction

  task automatic loop_measure(input string kind, input int change, input int lead,
                              output int cycles);
    int want, stop, right;
    cycles = -1;
    if (change < LOOP_SETTLED) begin
      fail($sformatf("%s: no change of the ideal offer after a settled one", kind));
      return;
    end
    for (int i = change - LOOP_SETTLED; i < change; i++)
      if (trace_offer[i] != trace_ideal[i]) begin
        fail($sformatf("%s: offer %0d against %0d before the change", kind, trace_offer[i],
                       trace_ideal[i]));
        return;
      end
    want = trace_ideal[change];
    stop = change;
    while (stop < trace_ideal.size() && trace_ideal[stop] == want) stop++;
    if (stop - change < LOOP_WINDOW) begin
      fail($sformatf("%s: ideal offer held only %0d cycles", kind, stop - change));
      return;
    end
    right = stop;
    while (right > change && trace_offer[right - 1] == want) right--;
    if (stop - right < LOOP_SETTLED) begin
      fail($sformatf("%s: offer %0d never settled on %0d", kind, trace_offer[stop - 1], want));
      cycles = stop - change + lead;
      return;
    end
    cycles = right - change + lead;
  endtask

  task automatic loop_report(input string kind, input int cycles [$]);
    string line = "";
    int most = -1;
    foreach (cycles[i]) begin
      line = {line, $sformatf(" %0d", cycles[i])};
      if (cycles[i] > most) most = cycles[i];
    end
    $display("loop %s at %0d Mb/s: cycles%s, at most %0d", kind, speed_1g ? 1000 : 100, line,
             most);
    if (cycles.size() != LOOP_PHASES)
      fail($sformatf("%s: %0d of %0d phases measured", kind, cycles.size(), LOOP_PHASES));
    if (most > DECISION_LOOP)
      fail($sformatf("%s at %0d Mb/s: %0d cycles to a fresh decision, at most %0d", kind,
                     speed_1g ? 1000 : 100, most, DECISION_LOOP));
  endtask

  task automatic loop_start(input bit fast);
    for (int c = 0; c < CLASSES; c++) queue_len[c].delete();
    ref_active = 0;
    deq_hold   = 1;
    deq_permit = 0;
    speed_1g   = fast;
    reg_write(SCHED + R_CONTROL, 32'h0);
    reg_write(SCHED + R_MODE, 32'h0);
    wait_tx_idle();
    wait_ns(2_000);
    loop_cycles.delete();
    loop_cycles_back.delete();
    trace_clear();
    rank_on = 1;
  endtask

  task automatic loop_end();
    rank_on  = 0;
    deq_hold = 0;
    for (int c = 0; c < CLASSES; c++) queue_len[c].delete();
    reg_write(SCHED + R_CONTROL, 32'h0);
    reg_write(SCHED + R_MODE, 32'h0);
    trace_clear();
  endtask

  // class 2 always open, class 5 open in the second half of each cycle.
  // The cycle is not a multiple of the 102.4 ns rotation, so every cycle
  // meets it at another phase.
  function automatic list_t loop_list(input longint base, input bit fast);
    list_t l;
    l.base = base;
    l.cycle = fast ? 20_003 : 200_003;
    l.ext = 0;
    l.len = 2;
    l.gates[0] = 8'h04; l.interval[0] = fast ? 10_000 : 100_000;
    l.gates[1] = 8'h24; l.interval[1] = l.cycle - l.interval[0];
    return l;
  endfunction

  // the last frame of class 7 leaves, class 3 is next
  task automatic test_loop_dequeue();
    int mark, change, cycles;
    for (int speed = 0; speed < 2; speed++) begin
      loop_start(speed == 0);
      push_frames(3, 64, 200);
      for (int i = 0; i < LOOP_PHASES; i++) begin
        wait_tx_idle();
        trace_clear();
        push_frames(7, 1, 100);
        settle_on(7, 400);
        repeat (i) @(posedge clk);
        mark = trace_ideal.size();
        permit_one();
        repeat (LOOP_WINDOW + 32) @(posedge clk);
        change = trace_change(mark);
        if (change < 1 || !trace_deq[change - 1]) begin
          fail("no dequeue in the cycle before the change");
        end else begin
          loop_measure("dequeue", change, 1, cycles);
          if (cycles >= 0) loop_cycles.push_back(cycles);
        end
      end
      loop_report("dequeue", loop_cycles);
      loop_end();
    end
  endtask

  // a head arrives in class 4 while class 2 is offered
  task automatic test_loop_head();
    int mark, cycles;
    for (int speed = 0; speed < 2; speed++) begin
      loop_start(speed == 0);
      push_frames(2, 64, 200);
      for (int i = 0; i < LOOP_PHASES; i++) begin
        trace_clear();
        settle_on(2, 400);
        repeat (i) @(posedge clk);
        mark = trace_ideal.size();
        push_at_negedge(4, 1, 100);
        repeat (LOOP_WINDOW + 32) @(posedge clk);
        loop_measure("head arrival", trace_change(mark), 0, cycles);
        if (cycles >= 0) loop_cycles.push_back(cycles);
        queue_len[4].delete();
      end
      loop_report("head arrival", loop_cycles);
      loop_end();
    end
  endtask

  // class 5 waits behind its closed gate while class 2 is offered. Its
  // frame is queued once the list is in force, since at 100 Mb/s it cannot
  // fit class 5's window in the list of the 1000 Mb/s pass and would be
  // dropped.
  task automatic test_loop_gate_open();
    list_t  l;
    longint open;
    int     mark, cycles;
    for (int speed = 0; speed < 2; speed++) begin
      loop_start(speed == 0);
      l = loop_list(now_ns() + 40_000, speed == 0);
      start_list(l);
      push_frames(2, 64, 200);
      wait_until(l.base + 2_000);
      push_frames(5, 1, 100);
      for (int i = 0; i < LOOP_PHASES; i++) begin
        open = l.base + longint'(i + 1) * l.cycle + l.interval[0];
        wait_until(open - 2_000);
        trace_clear();
        settle_on(2, 150);
        mark = trace_ideal.size();
        wait_until(open);
        repeat (LOOP_WINDOW + 32) @(posedge clk);
        loop_measure("gate opening", trace_change(mark), 0, cycles);
        if (cycles >= 0) loop_cycles.push_back(cycles);
      end
      loop_report("gate opening", loop_cycles);
      loop_end();
    end
  endtask

  // A close in a running list always comes after the offered class has
  // stopped fitting, so the gate is closed here by enabling the gate
  // function while the list holds class 5 closed.
  task automatic test_loop_gate_close();
    list_t  l;
    longint closed;
    int     mark, cycles;
    for (int speed = 0; speed < 2; speed++) begin
      loop_start(speed == 0);
      l = loop_list(now_ns() + 40_000, speed == 0);
      load_admin(l);
      request_change(32'h2);
      push_frames(2, 64, 200);
      push_frames(5, 1, 100);
      for (int i = 0; i < LOOP_PHASES; i++) begin
        closed = l.base + longint'(i + 1) * l.cycle;
        wait_until(closed + 500);
        trace_clear();
        settle_on(5, 400);
        repeat (i) @(posedge clk);
        mark = trace_ideal.size();
        reg_write(SCHED + R_CONTROL, 32'h1);
        repeat (LOOP_WINDOW + 32) @(posedge clk);
        loop_measure("gate closing", trace_change(mark), 0, cycles);
        if (cycles >= 0) loop_cycles.push_back(cycles);
        reg_write(SCHED + R_CONTROL, 32'h0);
      end
      loop_report("gate closing", loop_cycles);
      loop_end();
    end
  endtask

  // Class 6 shaped at 1.25 bits per cycle over a strict class 1. One
  // dequeue of class 6 takes its credit below zero, and its second frame
  // waits until the exact credit is back at zero. The model's stored
  // credit, which takes eight slopes at a time, must get there within two
  // rotations of the exact one. Each phase uses another frame length.
  task automatic test_loop_credit();
    int mark, change, stored, cycles;
    for (int speed = 0; speed < 2; speed++) begin
      loop_start(speed == 0);
      reg_write(SCHED + R_MODE, 32'h40);
      reg_write(SCHED + R_SLOPE + 16'd6, 32'h0014_0000);
      push_frames(1, 64, 200);
      trace_class = 6;
      for (int i = 0; i < LOOP_PHASES; i++) begin
        wait_tx_idle();
        trace_clear();
        push_frames(6, 2, 100 + i);
        settle_on(6, 400);
        permit_one();
        settle_on(1, 400);
        mark = trace_ideal.size();
        for (int wait_cycles = 0; wait_cycles < 2_000 && cur_ideal != 6; wait_cycles++)
          @(posedge clk);
        repeat (LOOP_WINDOW + 32) @(posedge clk);
        change = trace_change(mark);
        loop_measure("credit at zero", change, 1, cycles);
        if (cycles >= 0) loop_cycles.push_back(cycles);
        stored = -1;
        for (int j = mark; j < trace_credit.size() && stored < 0; j++)
          if (trace_credit[j] >= 0) stored = j;
        if (change < 0 || stored < change || stored > change + 17)
          fail($sformatf("stored credit at zero in trace entry %0d, exact credit in %0d", stored,
                         change - 1));
        queue_len[6].delete();
        wait_ns(1_000);
      end
      loop_report("credit at zero", loop_cycles);
      loop_end();
    end
  endtask

  // Class 6, shaped and far below zero after a dequeue, is made strict
  // while class 1 is offered. Back in CBS mode its credit restarts from
  // zero (section 9.1), so the offer of class 6 must stand.
  task automatic test_loop_mode();
    int mark, cycles;
    for (int speed = 0; speed < 2; speed++) begin
      loop_start(speed == 0);
      reg_write(SCHED + R_MODE, 32'h40);
      reg_write(SCHED + R_SLOPE + 16'd6, 32'h100);
      push_frames(1, 64, 200);
      push_frames(6, 64, 100);
      for (int i = 0; i < LOOP_PHASES; i++) begin
        wait_tx_idle();
        trace_clear();
        settle_on(6, 400);
        permit_one();
        settle_on(1, 400);
        repeat (i) @(posedge clk);
        mark = trace_ideal.size();
        reg_write(SCHED + R_MODE, 32'h00);
        repeat (LOOP_WINDOW + 32) @(posedge clk);
        loop_measure("CBS to strict", trace_change(mark), 0, cycles);
        if (cycles >= 0) loop_cycles.push_back(cycles);

        repeat (i) @(posedge clk);
        mark = trace_ideal.size();
        reg_write(SCHED + R_MODE, 32'h40);
        repeat (LOOP_WINDOW + 32) @(posedge clk);
        loop_measure("strict to CBS", trace_write_at(mark), 0, cycles);
        if (cycles >= 0) loop_cycles_back.push_back(cycles);
      end
      loop_report("CBS to strict", loop_cycles);
      loop_report("strict to CBS", loop_cycles_back);
      loop_end();
    end
  endtask

  // ==========================================================================
  // Class mode switch in mid-backlog
  // ==========================================================================
  task automatic wait_dequeue(input int tc);
    int seen = order.size();
    for (int i = 0; i < 100_000; i++) begin
      @(posedge clk);
      for (int j = seen; j < order.size(); j++) if (order[j] == tc) return;
      seen = order.size();
    end
    fail($sformatf("no dequeue of class %0d", tc));
  endtask

  // Class 6 shaped at 200 Mb/s over a strict class 1, both backlogged with
  // 300-byte frames, is switched to strict and back four times, each time
  // 0 to 9 cycles after one of its dequeues and so on either side of that
  // frame's charge. Its credit is read in the rotation after each switch
  // and compared with the model (the read check), and a strict class reads
  // zero once its update has passed. Both sides of the charge must be met.
  task automatic test_cbs_mode_credit();
    localparam longint SLOPE = 2_684_355;          // 200 Mb/s
    localparam longint FRAME_BITS = (300 + 8 + 12) * 8;
    logic [31:0] credit;
    longint      t_start, want;
    int          shaped;
    int          landed = 0;
    ref_active = 0;
    reg_write(SCHED + R_CONTROL, 32'h0);
    reg_write(SCHED + R_SLOPE + 16'd6, 32'(SLOPE));
    reg_write(SCHED + R_MODE, 32'h40);
    push_frames(1, 4_000, 300);
    push_frames(6, 4_000, 300);
    for (int round = 0; round < 4; round++) begin
      // shaped: frames of class 6 started over 180 us against the slope
      clear_stats();
      t_start = now_ns();
      wait_ns(200_000);
      shaped = 0;
      for (int i = 0; i < frame_tc.size(); i++)
        if (frame_tc[i] == 6 && frame_start[i] >= t_start + 20_000) shaped++;
      want = 200 * 180 / FRAME_BITS;         // Mb/s times us
      $display("round %0d: %0d frames of the shaped class in 180 us, %0d at the idle slope",
               round, shaped, want);
      if (shaped < want - 2 || shaped > want + 2)
        fail($sformatf("shaped class sent %0d frames in 180 us, idle slope gives %0d", shaped,
                       want));

      // to strict shortly after a dequeue of class 6
      wait_dequeue(6);
      repeat (3 * round) @(posedge clk);
      reg_write(SCHED + R_MODE, 32'h00);
      reg_read(SCHED + R_CREDIT + 16'd6, credit);
      $display("round %0d: credit %0d in the rotation after the switch to strict", round,
               $signed(credit));
      reg_read(SCHED + R_CREDIT + 16'd6, credit);
      expect_eq("credit of a strict class", credit, 0);

      // strict: class 6 takes every dequeue
      clear_stats();
      wait_ns(50_000);
      if (sent[6] < 10 || sent[1] != 0)
        fail($sformatf("strict class 6 sent %0d frames and class 1 %0d in 50 us", sent[6],
                       sent[1]));

      // back to CBS shortly after a dequeue made as strict
      wait_dequeue(6);
      repeat (3 * round) @(posedge clk);
      reg_write(SCHED + R_MODE, 32'h40);
      reg_read(SCHED + R_CREDIT + 16'd6, credit);
      reg_read(SCHED + R_CREDIT + 16'd6, credit);
      $display("round %0d: credit %0d in the rotations after the switch back to CBS", round,
               $signed(credit));
      if ($signed(credit) < 0) landed++;
    end
    $display("charge of a frame dequeued as strict landed in CBS mode in %0d of 4 rounds", landed);
    if (landed == 0 || landed == 4) fail("the switch back to CBS met only one side of the charge");
    reg_write(SCHED + R_MODE, 32'h00);
    for (int c = 0; c < CLASSES; c++) queue_len[c].delete();
  endtask

  // ==========================================================================
  // Speed change
  // ==========================================================================
  // Class 0 is open for 100 us of every 200 us. A 1000-byte frame, held
  // back by deq_ready, fits the last 30 us of a window at 1000 Mb/s
  // (8.1 us) but not at 100 Mb/s (80.6 us). The port drops to 100 Mb/s
  // there and the dequeue is let through in the same cycle: the frame
  // must wait for the next window, which it fits from its start.
  task automatic test_speed_change();
    list_t l;
    longint open_time;
    l.base = now_ns() + 40_000;
    l.cycle = 200_000;
    l.ext = 0;
    l.len = 2;
    l.gates[0] = 8'h01; l.interval[0] = 100_000;
    l.gates[1] = 8'h00; l.interval[1] = 100_000;
    start_list(l);
    open_time = l.base + 200_000;
    wait_until(open_time + 70_000);
    deq_hold = 1;
    push_frames(0, 1, 1_000);
    clear_stats();
    repeat (40) @(posedge clk);
    if (!deq_valid || deq_tc != 3'd0) fail("frame of class 0 not offered at 1000 Mb/s");
    @(negedge clk);
    speed_1g = 1'b0;
    deq_hold = 0;
    wait_until(open_time + 100_000);
    expect_eq("frames sent after the change in the window they no longer fit", sent[0], 0);
    wait_until(open_time + 300_000);
    expect_eq("frames sent in the next window", sent[0], 1);
    if (sent[0] == 1 && frame_start[0] - start_latency > open_time + 200_000 + DECISION_LAG * 13)
      fail($sformatf("frame decided %0d ns after the open of the next window",
                     frame_start[0] - start_latency - open_time - 200_000));
    speed_1g = 1'b1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  string test_name;

  initial if ($test$plusargs("trace")) forever begin
    #1000000;
    $display("%0d ctl=%0d ov=%0d pend=%0d nv=%0d nsw=%0d seg_end=%0d cu=%0d hold=%0d g=%02h w=%0d ph=%0d idx=%0d pos=%0d cend=%0d",
      now_ns(), dut.u_gcl.ctl, dut.u_gcl.oper_valid, dut.u_gcl.pending, dut.u_gcl.nxt_valid,
      dut.u_gcl.nxt_switch, dut.u_gcl.seg_end, dut.u_gcl.catchup, dut.u_gcl.hold, dut.u_gcl.gate_state,
      dut.u_gcl.wstate, dut.u_gcl.phase, dut.u_gcl.look.index, dut.u_gcl.look.pos, dut.u_gcl.look.cend);
    $display("   cct=%0d pbase=%0d near=%0d", dut.u_gcl.change_time, dut.u_gcl.pend_base, dut.u_gcl.change_near);
  end

  initial begin
    for (int c = 0; c < CLASSES; c++) refill[c] = 0;
    clear_stats();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    // release between edges, so that the first edge out of reset is the
    // fifth for the device and the shaper model alike
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    time_valid = 1'b1;
    repeat (40) @(posedge clk);

    case (test_name)
      "gcl_timeline":     test_gcl_timeline();
      "list_switch_ext":  test_list_switch_ext();
      "list_switch_stretch": test_list_switch_stretch();
      "restart_step":     test_restart_step();
      "cbs_credit":       test_cbs_credit();
      "selection_order":  test_selection_order();
      "fit_limit":        test_fit_limit();
      "fit_limit_100m":   test_fit_limit_100m();
      "drop_rule":        test_drop_rule();
      "reset_access":     test_reset_access();
      "gated_backlog":    test_gated_backlog();
      "speed_settings":   test_speed_settings();
      "window_readback":  test_window_readback();
      "loop_dequeue":     test_loop_dequeue();
      "loop_head":        test_loop_head();
      "loop_gate_open":   test_loop_gate_open();
      "loop_gate_close":  test_loop_gate_close();
      "loop_credit":      test_loop_credit();
      "loop_mode":        test_loop_mode();
      "cbs_mode_credit":  test_cbs_mode_credit();
      "speed_change":     test_speed_change();
      "resume_held":      test_resume_held();
      "held_question":    test_held_question();
      default: begin
        $display("FAIL: unknown test '%s'", test_name);
        $finish;
      end
    endcase

    // every credit against the model once more
    for (int c = 0; c < CLASSES; c++) reg_read(SCHED + R_CREDIT + 16'(c), value);
    $display("%0d credit reads compared with the model", credit_reads);
    if (credit_reads < CLASSES) fail("credit reads not compared with the model");

    if (errors == 0) $display("PASS %s", test_name);
    else             $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
