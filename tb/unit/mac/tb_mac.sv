// ----------------------------------------------------------------------------
// tb_mac.sv  -  network and host MAC, RGMII to core and back
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_mac;
  import tsn_pkg::*;

  parameter bit NETWORK = 1'b1;

  localparam logic [1:0] PORT = NETWORK ? PORT_B : PORT_HOST;

  // ==========================================================================
  // Options
  // ==========================================================================
  string   test     = "basic";
  int      seed     = 1;
  int      frames   = 200;
  bit      fast     = 1'b1;
  int      broken   = 0;
  realtime rx_ppm   = 80.0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("fast=%d", fast));
    void'($value$plusargs("broken=%d", broken));
    void'($value$plusargs("ppm=%f", rx_ppm));
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The RX clock runs off by rx_ppm against the PLL clocks
  logic clk_ref  = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_txc  = 1'b0;
  logic clk_core = 1'b0;

  always #20.0 clk_ref = ~clk_ref;
  always #4.0  clk_tx  = ~clk_tx;
  always @(clk_tx) clk_txc <= #2.0 clk_tx;
  always #6.4  clk_core = ~clk_core;

  logic rst_ref_n  = 1'b0;
  logic rst_tx_n   = 1'b0;
  logic rst_core_n = 1'b0;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic              rgmii_rxc = 1'b0;
  logic              rgmii_rx_ctl = 1'b0;
  logic [3:0]        rgmii_rxd = '0;
  logic              rgmii_txc;
  logic              rgmii_tx_ctl;
  logic [3:0]        rgmii_txd;
  logic [TICK_W-1:0] tick = '0;
  logic [TICK_W-1:0] tick_gray;
  ptp_time_t         tx_time = '0;
  word_t             rx_word;
  logic              rx_valid;
  logic              rx_ready = 1'b0;
  word_t             tx_word = '0;
  logic              tx_valid = 1'b0;
  logic              tx_ready;
  logic              tx_done;
  logic              tx_check = 1'b0;
  logic              tx_go = 1'b0;
  logic              tx_drop = 1'b0;
  logic              tx_ask;
  tx_report_t        tx_report;
  logic              tx_report_valid;
  logic              tx_report_ready = 1'b1;
  logic              port_up;
  logic              tx_up;
  logic              speed_1g;
  logic              led;
  reg_req_t          reg_req = '0;
  reg_rsp_t          reg_rsp;

  assign tick_gray = tick ^ (tick >> 1);

  always @(posedge clk_tx) begin
    tick       <= tick + 1'b1;
    tx_time.ns <= tx_time.ns + 32'd8;
  end

  if (NETWORK) begin : g_net
    tsn_net_mac #(.PORT(PORT)) dut (.*);
  end else begin : g_host
    tsn_host_mac dut (
      .clk_ref, .rst_ref_n, .clk_tx, .rst_tx_n, .clk_txc, .clk_core, .rst_core_n,
      .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
      .rx_word, .rx_valid, .rx_ready, .tx_word, .tx_valid, .tx_ready,
      .port_up, .speed_1g, .led, .reg_req, .reg_rsp
    );
    assign tx_up           = dut.u_mac.tx_up;
    assign tx_done         = 1'b0;
    assign tx_ask          = 1'b0;
    assign tx_report       = '0;
    assign tx_report_valid = 1'b0;
  end

  // ==========================================================================
  // Checking
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) $display("ERROR %0t: %s", $realtime, message);
  endtask

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic reg_access(input bit write, input logic [7:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge clk_core);
    reg_req <= '{req: 1'b1, we: write, addr: {8'h00, offset}, wdata: wdata};
    do @(posedge clk_core); while (!reg_rsp.ack);
    rdata = reg_rsp.rdata;
    reg_req <= '0;
    @(posedge clk_core);
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, offset, wdata, ignored);
  endtask

  function automatic int unsigned counter_offset(input string name);
    case (name)
      "rx_frames":    return 8'h10;
      "rx_bytes":     return 8'h11;
      "rx_fcs":       return 8'h12;
      "rx_runts":     return 8'h13;
      "rx_oversize":  return 8'h14;
      "rx_overflow":  return 8'h15;
      "rx_truncated": return 8'h16;
      "tx_frames":    return 8'h17;
      "tx_bytes":     return 8'h18;
      "tx_underruns": return 8'h19;
      default:        return 8'h03;
    endcase
  endfunction

  task automatic read_counter(input string name, output int unsigned value);
    logic [31:0] data;
    reg_access(1'b0, 8'(counter_offset(name)), '0, data);
    value = data;
  endtask

  // ==========================================================================
  // RGMII receive driver
  // ==========================================================================
  typedef struct packed {
    logic        mark;
    logic        last;
    logic [15:0] id;
    logic        dv;
    logic        er;
    logic [7:0]  data;
  } symbol_t;

  symbol_t rx_symbols [$];
  bit      rx_stopped = 1'b0;
  int      sfd_tick [int];
  bit      on_wire [int];
  bit      wait_up = 1'b0;
  bit      port_was_down = 1'b0;

  bit      link_dropped = 1'b0;
  bit      tx_dropped = 1'b0;

  always @(negedge port_up) begin
    port_was_down = 1'b1;
    link_dropped  = 1'b1;
  end

  always @(negedge tx_up) tx_dropped = 1'b1;

  initial begin
    symbol_t s;
    realtime quarter;
    forever begin
      s = (rx_symbols.size() != 0) ? rx_symbols.pop_front() : symbol_t'(0);
      quarter = (fast ? 2.0 : 10.0) * (1.0 + rx_ppm * 1.0e-6);
      for (int half = 0; half < (fast ? 1 : 2); half++) begin
        rgmii_rxd    = (fast || half == 0) ? s.data[3:0] : s.data[7:4];
        rgmii_rx_ctl = s.dv;
        #(quarter);
        if (!rx_stopped) rgmii_rxc = 1'b1;
        if (s.mark && half == 0 && !rx_stopped) sfd_tick[int'(s.id)] = int'(tick);
        // A frame whose last byte left with the clock running and the port
        // up must reach the core
        if (s.last && half == (fast ? 0 : 1) && !rx_stopped && port_up) on_wire[int'(s.id)] = 1'b1;
        #(quarter);
        if (fast) rgmii_rxd = s.data[7:4];
        rgmii_rx_ctl = s.dv ^ s.er;
        #(quarter);
        rgmii_rxc = 1'b0;
        #(quarter);
      end
    end
  end

  // ==========================================================================
  // Frames into the MAC
  // ==========================================================================
  typedef enum int {F_GOOD, F_FCS, F_RUNT, F_OVERSIZE, F_LINE_ERROR} kind_e;

  typedef struct {
    int         id;
    kind_e      kind;
    logic [7:0] bytes [$];
  } rx_frame_t;

  rx_frame_t expected [$];
  bit        planted = 1'b0;
  int        sent_frames = 0;
  int        sent_good   = 0;
  longint    sent_bytes  = 0;

  task automatic send_frame(input kind_e kind, input int length);
    rx_frame_t   frame;
    logic [31:0] crc = '1;
    logic [7:0]  data;

    frame.id   = sent_frames;
    frame.kind = kind;
    for (int i = 0; i < length; i++) begin
      if (i < 6)       data = 8'h02 + 8'(i);
      else if (i < 12) data = 8'h10 + 8'(i);
      else if (i < 16) data = 8'(sent_frames >> (8 * (15 - i)));
      else             data = 8'($urandom);
      frame.bytes.push_back(data);
      crc = crc_byte(crc, data);
    end

    wait (!rx_stopped && (port_up || !wait_up));
    // Whatever was sent before the port went down is in by now or lost
    if (wait_up && port_was_down) begin
      port_was_down = 1'b0;
      while (expected.size() != 0) begin
        if (on_wire.exists(expected[0].id))
          fail($sformatf("frame %0d was whole on the wire and is lost", expected[0].id));
        lost_frames++;
        void'(expected.pop_front());
      end
    end
    for (int i = 0; i < 7; i++) rx_symbols.push_back('{mark: 1'b0, last: 1'b0, id: '0, dv: 1'b1, er: 1'b0, data: 8'h55});
    rx_symbols.push_back('{mark: 1'b1, last: 1'b0, id: 16'(frame.id), dv: 1'b1, er: 1'b0, data: 8'hD5});
    foreach (frame.bytes[i]) begin
      rx_symbols.push_back('{mark: 1'b0, last: 1'b0, id: '0, dv: 1'b1, er: kind == F_LINE_ERROR && i == length / 2,
                             data: frame.bytes[i]});
    end
    for (int i = 0; i < 4; i++) begin
      data = ~crc[8 * i +: 8];
      if (kind == F_FCS && i == 0) data ^= 8'h01;
      rx_symbols.push_back('{mark: 1'b0, last: i == 3, id: 16'(frame.id), dv: 1'b1, er: 1'b0, data: data});
    end
    for (int i = 0; i < 12; i++) rx_symbols.push_back('0);

    // Planted fault for the self-check: one expected byte is wrong
    if (broken == 1 && kind == F_GOOD && frame.id >= 5 && !planted) begin
      frame.bytes[20] ^= 8'h10;
      planted = 1'b1;
    end
    if ($test$plusargs("debug")) $display("%0t send %0d kind %0d length %0d queue %0d", $realtime, frame.id, kind, length, rx_symbols.size());
    expected.push_back(frame);
    sent_frames++;
    if (kind == F_GOOD) begin
      sent_good++;
      sent_bytes += length;
    end

    // Keep the queue short, so symbols follow the test's pace
    while (rx_symbols.size() > 64) @(posedge rgmii_rxc or posedge clk_ref);
  endtask

  function automatic rx_status_e status_of(input kind_e kind);
    case (kind)
      F_GOOD:     return RX_OK;
      F_RUNT:     return RX_RUNT;
      F_OVERSIZE: return RX_OVERSIZE;
      default:    return RX_FCS;
    endcase
  endfunction

  // ==========================================================================
  // Frames out of the MAC
  // ==========================================================================
  // Each record received is matched against the head of the expected list.
  // Where a test allows losses, unmatched heads are dropped and counted.
  bit        allow_loss   = 1'b0;
  int        lost_frames  = 0;
  int        good_frames  = 0;
  int        error_records = 0;
  int        trunc_records = 0;
  int        tick_min = 1 << 30;
  int        tick_max = -(1 << 30);
  int        rx_hold  = 0;

  word_t     got_words [$];
  bit        in_frame = 1'b0;

  function automatic bit frame_matches(input rx_frame_t frame, input word_t words [$]);
    int          length = frame.bytes.size();
    int          count  = (length + 3) / 4;
    logic [31:0] value;
    if (frame.kind != F_GOOD) return 1'b0;
    if (words.size() != count + 1) return 1'b0;
    for (int w = 0; w < count; w++) begin
      value = '0;
      for (int b = 0; b < 4; b++)
        if (4 * w + b < length) value[31 - 8 * b -: 8] = frame.bytes[4 * w + b];
      if (words[w + 1].data !== value) return 1'b0;
      if (words[w + 1].eof !== (w == count - 1)) return 1'b0;
      if (w == count - 1 && words[w + 1].cnt !== 2'(length % 4)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic take_frame(input word_t words [$]);
    rx_meta_t   meta   = words[0].data;
    rx_meta_t   last   = words[words.size() - 1].data;
    bit         record = words[0].eof || words[words.size() - 1].sof && words.size() > 1;
    rx_status_e status = record ? last.status : RX_OK;

    if ($test$plusargs("debug")) $display("%0t take %0d words record %b status %0d head %0d", $realtime, words.size(), record, status,
                                          expected.size() ? expected[0].id : -1);
    // A truncation record stands for the frame that was being received
    if (record && status == RX_TRUNC) begin
      trunc_records++;
      if (expected.size() != 0) begin
        lost_frames++;
        void'(expected.pop_front());
      end
      return;
    end
    if (record && status == RX_OVERFLOW) begin
      lost_frames++;
      if (expected.size() != 0) void'(expected.pop_front());
      return;
    end

    forever begin
      if (expected.size() == 0) begin
        fail($sformatf("record with status %0d and %0d words, nothing expected", status, words.size()));
        return;
      end
      if (record ? (expected[0].kind != F_GOOD && status == status_of(expected[0].kind))
                 : frame_matches(expected[0], words)) begin
        break;
      end
      if ($test$plusargs("debug"))
        $display("%0t skip expected %0d kind %0d for %0d words id %h status %0d", $realtime, expected[0].id,
                 expected[0].kind, words.size(), words.size() > 4 ? words[4].data : 0, status);
      if (!allow_loss) begin
        fail($sformatf("frame %0d (kind %0d, %0d bytes) does not match %0d words, status %0d",
                       expected[0].id, expected[0].kind, expected[0].bytes.size(), words.size(), status));
        void'(expected.pop_front());
        return;
      end
      if (wait_up && on_wire.exists(expected[0].id)) fail($sformatf("frame %0d was whole on the wire and is lost", expected[0].id));
      lost_frames++;
      void'(expected.pop_front());
    end

    if (!record) begin
      if (meta.port !== PORT) fail($sformatf("port %0d in metadata", meta.port));
      if (NETWORK && meta.length !== LEN_W'(expected[0].bytes.size()))
        fail($sformatf("length %0d in metadata, %0d sent", meta.length, expected[0].bytes.size()));
      if (!NETWORK && meta.length !== '0) fail("host metadata carries a length");
      if (NETWORK && sfd_tick.exists(expected[0].id)) begin
        int delta = int'(signed'(16'(meta.tick - 16'(sfd_tick[expected[0].id]))));
        tick_count++;
        if (delta < tick_min) tick_min = delta;
        if (delta > tick_max) tick_max = delta;
      end
      good_frames++;
    end else begin
      error_records++;
    end
    void'(expected.pop_front());
  endtask

  int tick_count = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && rx_valid && rx_ready) begin
      if (rx_word.sof && rx_word.eof && !in_frame) begin
        got_words = {rx_word};
        take_frame(got_words);
      end else if (rx_word.sof && rx_word.eof) begin
        got_words.push_back(rx_word);
        take_frame(got_words);
        in_frame = 1'b0;
      end else if (rx_word.sof) begin
        if (in_frame) fail("frame starts inside a frame");
        got_words = {rx_word};
        in_frame  = 1'b1;
      end else begin
        if (!in_frame) fail("data word outside a frame");
        got_words.push_back(rx_word);
        if (rx_word.eof) begin
          take_frame(got_words);
          in_frame = 1'b0;
        end
      end
    end
    if (!rst_core_n) in_frame = 1'b0;
    rx_ready <= (rx_hold > 0) ? 1'b0 : ($urandom_range(0, 7) != 0);
    if (rx_hold > 0) rx_hold--;
  end

  // ==========================================================================
  // Frames into the TX FIFO
  // ==========================================================================
  typedef struct {
    int         id;
    bit         ts_req;
    logic [7:0] cookie;
    logic [7:0] bytes [$];
  } tx_frame_t;

  tx_frame_t tx_expected [$];
  int        tx_sent = 0;
  int        tx_stall = 0;

  // Words go through a queue that a clocked process offers, one per cycle
  word_t tx_queue [$];
  int    tx_pause [$];

  task automatic push_word(input word_t word);
    tx_queue.push_back(word);
    tx_pause.push_back(0);
    while (tx_queue.size() > 8) @(posedge clk_core);
  endtask

  int pause_left = 0;

  // Start latency: metadata word accepted to first preamble nibble at the
  // pins, for frames whose metadata arrives on an idle line
  realtime meta_time [$];
  bit      meta_idle [$];
  realtime start_max = 0;
  realtime start_min = 1.0e9;

  always @(posedge clk_core) begin
    if (tx_valid && tx_ready && rst_core_n) begin
      if (tx_word.sof && !tx_word.eof) begin
        meta_time.push_back($realtime);
        meta_idle.push_back(line_bytes.size() == 0 && idle_bytes > 14 && tx_expected.size() == 1);
      end
      void'(tx_queue.pop_front());
      void'(tx_pause.pop_front());
    end
    if (tx_queue.size() != 0 && tx_pause[0] > 0) begin
      pause_left = tx_pause[0];
      tx_pause[0] = 0;
    end
    if (pause_left > 0) begin
      pause_left--;
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= tx_queue.size() != 0;
      if (tx_queue.size() != 0) tx_word <= tx_queue[0];
    end
  end

  task automatic write_tx_frame(input int length, input bit ts_req, input int stall_at);
    tx_frame_t   frame;
    tx_meta_t    meta;
    logic [31:0] value;
    int          count = (length + 3) / 4;

    frame.id     = tx_sent;
    frame.ts_req = ts_req;
    frame.cookie = 8'(tx_sent);
    for (int i = 0; i < length; i++) frame.bytes.push_back(i < 4 ? 8'(tx_sent >> (8 * (3 - i))) : 8'($urandom));
    tx_expected.push_back(frame);
    tx_sent++;

    meta = '{ts_req: ts_req, cookie: frame.cookie, length: LEN_W'(length), tc: 3'd5, reserved: '0};
    push_word('{sof: 1'b1, eof: 1'b0, cnt: 2'd0, data: meta});
    for (int w = 0; w < count; w++) begin
      value = '0;
      for (int b = 0; b < 4; b++) if (4 * w + b < length) value[31 - 8 * b -: 8] = frame.bytes[4 * w + b];
      push_word('{sof: 1'b0, eof: w == count - 1, cnt: 2'(length % 4), data: value});
      if (w == stall_at) tx_pause[tx_pause.size() - 1] = 400;
    end
    if (broken == 2 && frame.id == 5) tx_expected[tx_expected.size() - 1].bytes[length - 1] ^= 8'h01;
  endtask

  // ==========================================================================
  // RGMII transmit receiver
  // ==========================================================================
  // Rebuilds frames at the pins, checks preamble, FCS, padding, the gap and
  // the TXC edges against data changes.
  bit        tx_allow_loss = 1'b0;
  int        tx_good = 0;
  int        tx_errored = 0;
  int        tx_lost = 0;
  int        tx_ts_min = 1 << 30;
  int        tx_ts_max = -(1 << 30);
  realtime   last_data_change = 0;
  realtime   last_txc_rise = 0;
  realtime   min_setup = 1.0e9;
  realtime   min_hold = 1.0e9;
  realtime   txc_period_min = 1.0e9;
  realtime   txc_period_max = 0;
  int        txc_rises = 0;
  realtime   sfd_time [$];
  realtime   report_time [$];

  realtime last_txc_edge = 0;
  realtime frame_start = 0;
  bit      line_fast = 1'b1;

  always @(rgmii_txd or rgmii_tx_ctl) begin
    if (txc_rises > 2 && $realtime - last_txc_edge < min_hold) min_hold = $realtime - last_txc_edge;
    last_data_change = $realtime;
  end

  always @(rgmii_txc) begin
    if (rgmii_txc || line_fast) last_txc_edge = $realtime;
  end

  logic [7:0]  line_bytes [$];
  bit          line_error = 1'b0;
  int          idle_bytes = 100;
  logic [3:0]  low_nibble;
  logic        low_ctl;
  bit          have_low = 1'b0;

  task automatic line_byte(input logic en, input logic er, input logic [7:0] data);
    if (en && line_bytes.size() == 0) frame_started();
    if (en && line_bytes.size() == 0 && meta_time.size() != 0) begin
      realtime latency = frame_start - meta_time.pop_front();
      if (meta_idle.pop_front() && !asking) begin
        if (latency > start_max) start_max = latency;
        if (latency < start_min) start_min = latency;
      end
    end
    if (en) begin
      if (line_bytes.size() == 0 && idle_bytes < 12 && !tx_allow_loss) fail($sformatf("gap of %0d bytes", idle_bytes));
      line_bytes.push_back(data);
      if (er) line_error = 1'b1;
      idle_bytes = 0;
    end else begin
      if (line_bytes.size() != 0) line_frame();
      idle_bytes++;
    end
  endtask

  task automatic line_frame();
    logic [31:0] crc = '1;
    int          length;
    bit          matched;

    for (int i = 8; i < line_bytes.size(); i++) crc = crc_byte(crc, line_bytes[i]);
    if (line_bytes.size() < 12) line_error = 1'b1;
    if (line_error || crc != 32'hDEBB_20E3) begin
      tx_errored++;
      if (!tx_allow_loss) fail($sformatf("frame at the pins with %s", line_error ? "TX_ER" : "a bad FCS"));
      line_bytes.delete();
      line_error = 1'b0;
      return;
    end
    for (int i = 0; i < 7; i++) if (line_bytes[i] != 8'h55) fail("preamble byte");
    if (line_bytes[7] != 8'hD5) fail("SFD");
    length = line_bytes.size() - 12;
    if (length < MIN_FRAME) begin
      // Only a frame cut by a reset may be short, and then its FCS is bad
      fail($sformatf("%0d-byte frame at the pins with a good FCS: %p", length + 4, line_bytes));
      line_bytes.delete();
      return;
    end

    matched = 1'b0;
    while (tx_expected.size() != 0 && !matched) begin
      matched = 1'b1;
      if (length != ((tx_expected[0].bytes.size() < MIN_FRAME) ? MIN_FRAME : tx_expected[0].bytes.size()))
        matched = 1'b0;
      for (int i = 0; i < length && matched; i++) begin
        if (line_bytes[8 + i] != ((i < tx_expected[0].bytes.size()) ? tx_expected[0].bytes[i] : 8'h00))
          matched = 1'b0;
      end
      if (!matched) begin
        if (!tx_allow_loss) begin
          fail($sformatf("frame %0d differs at the pins: %0d bytes for %0d, first %h %h %h %h", tx_expected[0].id,
                         length, tx_expected[0].bytes.size(), line_bytes[8], line_bytes[9], line_bytes[10], line_bytes[11]));
          void'(tx_expected.pop_front());
          break;
        end
        if ($test$plusargs("debug")) $display("%0t tx skip %0d (%0d bytes) for %0d bytes id %h%h%h%h", $realtime,
          tx_expected[0].id, tx_expected[0].bytes.size(), length, line_bytes[8], line_bytes[9], line_bytes[10], line_bytes[11]);
        tx_lost++;
        void'(tx_expected.pop_front());
      end
    end
    if (matched) begin
      if (tx_expected[0].ts_req) begin
        if (report_time.size() != 0) stamp_delta(int'(report_time.pop_front()) - int'(sfd_stamp));
        else                         sfd_time.push_back(sfd_stamp);
      end
      tx_good++;
      void'(tx_expected.pop_front());
    end else if (tx_allow_loss) begin
      fail($sformatf("frame at the pins matches nothing sent: %0d bytes, first %h %h %h %h", length,
                     line_bytes[8], line_bytes[9], line_bytes[10], line_bytes[11]));
    end
    line_bytes.delete();
  endtask

  realtime sfd_stamp;
  realtime low_time;
  bit      slow_error = 1'b0;
  int      nibble_count = 0;

  always @(posedge rgmii_txc) begin
    realtime now;
    now = $realtime;
    if (txc_rises > 2) begin
      if (now - last_txc_rise < txc_period_min) txc_period_min = now - last_txc_rise;
      if (now - last_txc_rise > txc_period_max) txc_period_max = now - last_txc_rise;
      if (now - last_data_change < min_setup) min_setup = now - last_data_change;
    end
    line_fast = (now - last_txc_rise) < 20.0;
    if (rgmii_tx_ctl && line_bytes.size() == 0 && !have_low) frame_start = now;
    last_txc_rise = now;
    txc_rises++;
    if (line_fast) begin
      low_nibble = rgmii_txd;
      low_ctl    = rgmii_tx_ctl;
    end else if (!rgmii_tx_ctl) begin
      have_low = 1'b0;
      nibble_count++;
      if (nibble_count % 2 == 0 || line_bytes.size() != 0) line_byte(1'b0, 1'b0, 8'h00);
    end else if (!have_low) begin
      low_nibble   = rgmii_txd;
      low_time     = now;
      have_low     = 1'b1;
      nibble_count = 0;
    end else begin
      if (line_bytes.size() == 7 && {rgmii_txd, low_nibble} == 8'hD5) sfd_stamp = low_time;
      line_byte(1'b1, slow_error, {rgmii_txd, low_nibble});
      have_low   = 1'b0;
      slow_error = 1'b0;
    end
  end

  // TX_ER at 100 Mb/s shows as TX_CTL low at a falling TXC edge in a frame
  always @(negedge rgmii_txc) begin
    if (!line_fast && rgmii_tx_ctl == 1'b0 && (have_low || line_bytes.size() != 0)) slow_error = 1'b1;
    if (line_fast) begin
      if (txc_rises > 2 && $realtime - last_data_change < min_setup) min_setup = $realtime - last_data_change;
      if (line_bytes.size() == 7 && {rgmii_txd, low_nibble} == 8'hD5 && low_ctl) sfd_stamp = last_txc_rise;
      line_byte(low_ctl, low_ctl ^ rgmii_tx_ctl, {rgmii_txd, low_nibble});
    end
  end

  // Transmit timestamps against the SFD seen at the pins, in whichever
  // order the report and the frame's end arrive
  function automatic void stamp_delta(input int delta);
    if (delta < tx_ts_min) tx_ts_min = delta;
    if (delta > tx_ts_max) tx_ts_max = delta;
  endfunction

  always @(posedge clk_core) begin
    if (NETWORK && tx_report_valid && tx_report_ready) begin
      report_count++;
      if (check_cookies) begin
        if (report_cookies.size() == 0)
          fail($sformatf("report with cookie %0d and no frame started at the pins", tx_report.cookie));
        else if (tx_report.cookie != report_cookies.pop_front())
          fail($sformatf("report with cookie %0d out of order", tx_report.cookie));
      end
      if (sfd_time.size() != 0) stamp_delta(int'(tx_report.time_sfd.ns) - int'(sfd_time.pop_front()));
      else                      report_time.push_back(realtime'(tx_report.time_sfd.ns));
    end
  end

  // ==========================================================================
  // Scheduler questions and answers
  // ==========================================================================
  // The testbench plays the scheduler. A go counts only when it is given
  // with the port enabled, and the frame that it lets through must be the
  // next to start at the pins.
  bit         asking = 1'b0;
  bit         answer_hold = 1'b0;
  bit         port_enabled = 1'b1;
  bit         question_open = 1'b0;
  bit         go_given = 1'b0;
  bit         check_cookies = 1'b0;
  int         check_low_cycles = 1000;
  int         questions = 0;
  int         answers_go = 0;
  int         answers_drop = 0;
  int         void_goes = 0;
  int         dropped_reports = 0;
  int         done_pulses = 0;
  int         report_count = 0;
  int         question_frame = -1;
  logic [7:0] report_cookies [$];

  always @(posedge clk_core) begin
    check_low_cycles = tx_check ? 0 : check_low_cycles + 1;
    if (rst_core_n && tx_done) done_pulses++;
    if (rst_core_n && tx_ask) begin
      questions++;
      if (tx_done) fail("tx_done with a question");
      if (check_low_cycles > 40) fail("question with tx_check low");
      if (question_open) fail("second question before the answer");
      if (go_given) fail("question after a go, before the frame started");
      if (done_pulses != tx_good + tx_errored + answers_drop)
        fail($sformatf("question after %0d tx_done pulses, %0d frames at the pins and %0d dropped",
                       done_pulses, tx_good + tx_errored, answers_drop));
      if (tx_expected.size() == 0) fail("question with no frame in the TX path");
      question_frame = tx_expected.size() != 0 ? tx_expected[0].id : -1;
      question_open  = 1'b1;
    end
  end

  task automatic frame_started();
    if (asking) begin
      if (!port_enabled) fail("frame started while the port was disabled");
      if (question_open) fail("frame started before the answer to its question");
      else if (!go_given) fail("frame started without a go after the latest enable");
      go_given = 1'b0;
    end
    if (check_cookies && tx_expected.size() != 0 && tx_expected[0].ts_req)
      report_cookies.push_back(tx_expected[0].cookie);
  endtask

  // A dropped frame never reaches the pins, so it leaves the expected list
  // with the answer
  task automatic answer(input bit drop);
    if (tx_expected.size() == 0 || tx_expected[0].id != question_frame)
      fail($sformatf("question of frame %0d answered with frame %0d at the head", question_frame,
                     tx_expected.size() != 0 ? tx_expected[0].id : -1));
    if (drop) begin
      answers_drop++;
      if (tx_expected.size() != 0) begin
        if (tx_expected[0].ts_req) dropped_reports++;
        void'(tx_expected.pop_front());
      end
      tx_drop <= ~tx_drop;
    end else begin
      answers_go++;
      go_given = port_enabled;
      if (!port_enabled) void_goes++;
      tx_go <= ~tx_go;
    end
    question_open = 1'b0;
  endtask

  // Half the answers come in the next cycle, the rest up to 2 us late
  task automatic answer_questions();
    forever begin
      @(posedge clk_core);
      if (!question_open || answer_hold) continue;
      if ($urandom_range(0, 1)) repeat ($urandom_range(1, 150)) @(posedge clk_core);
      if (answer_hold) continue;
      answer($urandom_range(0, 2) == 0);
    end
  endtask

  // A frame may be dropped before the writer has given all its words, so
  // the next one is not yet written
  function automatic bit frames_left();
    return tx_expected.size() != 0 || tx_sent < frames;
  endfunction

  task automatic set_enable(input bit enable);
    if (!enable) port_enabled = 1'b0;
    reg_write(8'h00, {30'b0, fast, enable});
    if (enable) port_enabled = 1'b1;
  endtask

  // Disabled with a frame on the wire, so the frame behind it is held
  // before its question (kind 0), or with a question open that is answered
  // while the port is disabled, with a go (kind 1) or a drop (kind 2). A go
  // given then is void, and the frame must ask again after the enable.
  task automatic held_round(input int kind);
    int sent;

    if (kind == 0) begin
      while (line_bytes.size() < 8 && frames_left()) @(posedge clk_core);
      answer_hold = 1'b1;
    end else begin
      answer_hold = 1'b1;
      while (!question_open && frames_left()) @(posedge clk_core);
    end
    if (!frames_left()) fail($sformatf("held round %0d with no frame left", kind));
    repeat (4) @(posedge clk_core);
    set_enable(1'b0);
    while (line_bytes.size() != 0) @(posedge clk_core);
    sent = tx_good + tx_errored;
    #($urandom_range(1000, 5000) * 1.0);
    if (question_open) answer(kind == 2);
    #($urandom_range(4000, 15000) * 1.0);
    if (tx_good + tx_errored != sent || line_bytes.size() != 0) fail("frame sent while the port was disabled");
    set_enable(1'b1);
    answer_hold = 1'b0;
    #($urandom_range(2000, 8000) * 1.0);
  endtask

  // ==========================================================================
  // Interface rules around resets
  // ==========================================================================
  // Sampled mid-cycle, since a reset may start on a clock edge
  always @(negedge clk_core) begin
    #1;
    if (!rst_core_n && (rx_valid || tx_ready)) fail($sformatf("core interface live in core reset: rx_valid %b tx_ready %b", rx_valid, tx_ready));
  end

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic reset_all();
    rst_ref_n = 1'b0;
    rst_tx_n  = 1'b0;
    rst_core_n = 1'b0;
    #200;
    rst_ref_n = 1'b1;
    @(posedge clk_tx) rst_tx_n <= 1'b1;
    @(posedge clk_core) rst_core_n <= 1'b1;
  endtask

  // Stable time and speed are static settings: the port is disabled at its
  // reset speed, the settings are written and the port is enabled by a write
  // of its own, each step 20 core cycles after the last. settings_fault=1
  // leaves out the disable and settings_fault=2 the wait before the enable,
  // which the settings check must catch.
  task automatic configure_port();
    int fault = 0;
    void'($value$plusargs("settings_fault=%d", fault));
    if (fault != 1) begin
      reg_write(8'h00, 32'h2);
      repeat (20) @(posedge clk_core);
    end
    reg_write(8'h02, 32'd100);
    if (!fast) reg_write(8'h00, fault == 1 ? 32'h1 : 32'h0);
    if (fault != 2) repeat (20) @(posedge clk_core);
    reg_write(8'h00, {30'b0, fast, 1'b1});
    repeat (10) @(posedge clk_core);
    txc_rises      = 0;
    txc_period_min = 1.0e9;
    txc_period_max = 0;
  endtask

  task automatic wait_port_up();
    int unsigned timeout = 0;
    while (!port_up && timeout < 400000) begin
      @(posedge clk_core);
      timeout++;
    end
    if (!port_up) fail("port never came up");
  endtask

  task automatic random_rx_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int pick = $urandom_range(0, 19);
      if (pick == 0)      send_frame(F_FCS, $urandom_range(60, 300));
      else if (pick == 1) send_frame(F_RUNT, $urandom_range(20, 59));
      else if (pick == 2) send_frame(F_OVERSIZE, $urandom_range(1525, 1600));
      else if (pick == 3) send_frame(F_LINE_ERROR, $urandom_range(60, 200));
      else if (pick < 7)  send_frame(F_GOOD, $urandom_range(1400, 1524));
      else                send_frame(F_GOOD, $urandom_range(60, 200));
    end
  endtask

  task automatic random_tx_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int pick = $urandom_range(0, 9);
      write_tx_frame(pick < 2 ? $urandom_range(1000, 1530) : $urandom_range(20, 200),
                     NETWORK && $urandom_range(0, 3) == 0, -1);
    end
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic check_counters();
    int unsigned value;
    read_counter("rx_frames", value);
    if (value != good_frames) fail($sformatf("rx_frames %0d, %0d seen", value, good_frames));
    read_counter("tx_frames", value);
    if (value != tx_good) fail($sformatf("tx_frames %0d, %0d at the pins", value, tx_good));
  endtask

  // One domain reset in mid-traffic, with an access in the first cycle after
  task automatic reset_domain(input string which);
    // Off the clock grid, so that no check samples in the same time step
    #($urandom_range(0, 4000) * 1.0 + 0.37);
    case (which)
      "core": begin
        if ($test$plusargs("debug")) $display("%0t core reset", $realtime);
        rst_core_n = 1'b0;
        #($urandom_range(20, 300) * 1.0);
        @(posedge clk_core);
        rst_core_n <= 1'b1;
        rx_ready   <= 1'b1;
        @(posedge clk_core);
        if (rx_valid) fail("RX word offered in the first core cycle after reset");
        if (tx_ready) fail("TX FIFO ready in the first core cycle after reset");
        // A core reset returns the port settings to their defaults
        configure_port();
      end
      "tx": begin
        link_dropped = 1'b0;
        tx_dropped   = 1'b0;
        rst_tx_n = 1'b0;
        #($urandom_range(20, 300) * 1.0);
        @(posedge clk_tx);
        rst_tx_n <= 1'b1;
        @(posedge clk_core);
        if (tx_ready) fail("TX FIFO ready in the first cycle after a TX reset");
        // The link stays up, and only tx_up shows the TX path reset
        while (!tx_ready) @(posedge clk_core);
        if (link_dropped) fail("port_up fell in a TX reset");
        if (!tx_dropped) fail("tx_up stayed high through a TX reset");
        // The transmitter restarts at its 1000 Mb/s default until the speed
        // setting crosses again, so TXC is timed afresh
        txc_rises      = 0;
        txc_period_min = 1.0e9;
        txc_period_max = 0;
      end
      "rx": begin
        reg_write(8'h00, {29'b0, 1'b1, fast, 1'b1});
        #($urandom_range(20, 3000) * 1.0);
        reg_write(8'h00, {29'b0, 1'b0, fast, 1'b1});
      end
      default: ;
    endcase
  endtask

  // The port is disabled while a frame is on the wire and enabled again 5 to
  // 20 us later. The frame on the wire ends whole, nothing starts while the
  // port is disabled, and the frame queued behind waits for the enable.
  task automatic disable_round();
    int sent;
    while (line_bytes.size() < 8) @(posedge clk_core);
    #($urandom_range(0, 200) * 1.0 + 0.37);
    reg_write(8'h00, {30'b0, fast, 1'b0});
    while (line_bytes.size() != 0) @(posedge clk_core);
    sent = tx_good + tx_errored;
    #($urandom_range(5000, 20000) * 1.0);
    if (tx_good + tx_errored != sent || line_bytes.size() != 0) fail("frame sent while the port was disabled");
    reg_write(8'h00, {30'b0, fast, 1'b1});
    #($urandom_range(1000, 5000) * 1.0);
  endtask

  initial begin
    int unsigned value;
    int unsigned overflow;

    reset_all();
    configure_port();
    wait_port_up();

    case (test)
      "basic": begin
        fork
          random_rx_traffic(frames);
          random_tx_traffic(frames);
        join
        drain(20000);
        check_counters();
      end

      "overflow": begin
        allow_loss = 1'b1;
        rx_hold = fast ? 10000 : 80000;
        for (int i = 0; i < frames; i++) send_frame(F_GOOD, $urandom_range(60, 1000));
        drain(40000);
        lost_frames += expected.size();
        expected.delete();
        read_counter("rx_overflow", overflow);
        if (overflow == 0) fail("no overflow counted");
        if (lost_frames != overflow)
          fail($sformatf("%0d frames lost, %0d counted as overflow", lost_frames, overflow));
        if (good_frames + lost_frames != frames) fail("frames unaccounted for");
        check_counters();
      end

      "clock_loss": begin
        allow_loss = 1'b1;
        wait_up    = 1'b1;
        for (int round = 0; round < 4; round++) begin
          fork
            random_rx_traffic(frames / 4);
            begin
              #($urandom_range(2000, 20000) * 1.0);
              rx_stopped = 1'b1;
              #($urandom_range(5000, 20000) * 1.0);
              if (port_up) fail("port up with its RX clock stopped");
              rx_symbols.delete();
              rx_stopped = 1'b0;
            end
          join
          drain(2000);
          wait_port_up();
        end
        drain(20000);
        read_counter("rx_truncated", value);
        $display("clock loss: %0d frames lost, %0d truncated records, counter %0d",
                 lost_frames, trunc_records, value);
        if (lost_frames > 8) fail($sformatf("%0d frames lost to 4 clock stops", lost_frames));
        if (value != trunc_records) fail("truncated counter differs from records");
      end

      "resets": begin
        allow_loss    = 1'b1;
        tx_allow_loss = 1'b1;
        for (int round = 0; round < 6; round++) begin
          automatic string which = (round % 3 == 0) ? "core" : (round % 3 == 1) ? "tx" : "rx";
          fork
            random_rx_traffic(frames / 6);
            random_tx_traffic(frames / 6);
            reset_domain(which);
          join
          drain(4000);
          wait_port_up();
        end
        // Clean traffic after every reset must pass whole
        drain(20000);
        allow_loss    = 1'b0;
        tx_allow_loss = 1'b0;
        expected.delete();
        tx_expected.delete();
        sfd_time.delete();
        report_time.delete();
        tx_ts_min = 1 << 30;
        tx_ts_max = -(1 << 30);
        fork
          random_rx_traffic(40);
          random_tx_traffic(40);
        join
        drain(20000);
      end

      "disable": begin
        fork
          for (int i = 0; i < frames; i++)
            write_tx_frame($urandom_range(200, 600), NETWORK && $urandom_range(0, 3) == 0, -1);
          for (int round = 0; round < 8; round++) disable_round();
        join
        drain(20000);
        check_counters();
      end

      "held": begin
        int unsigned underruns;
        int          reported;

        tx_check <= 1'b1;
        repeat (10) @(posedge clk_core);
        asking        = 1'b1;
        check_cookies = 1'b1;
        fork
          answer_questions();
        join_none
        fork
          for (int i = 0; i < frames; i++) write_tx_frame($urandom_range(60, 600), $urandom_range(0, 2) == 0, -1);
          for (int round = 0; round < 6; round++) begin
            while (tx_good + answers_drop < (round + 1) * frames / 8) @(posedge clk_core);
            held_round(round % 3);
          end
        join
        while (tx_expected.size() != 0 || question_open) @(posedge clk_core);
        drain(2000);
        disable fork;

        if (questions != answers_go + answers_drop) fail($sformatf("%0d questions, %0d answers", questions, answers_go + answers_drop));
        if (questions != frames + void_goes)
          fail($sformatf("%0d questions for %0d frames and %0d goes given while disabled", questions, frames, void_goes));
        if (tx_good + answers_drop != frames) fail($sformatf("%0d frames at the pins and %0d dropped of %0d", tx_good, answers_drop, frames));
        if (dropped_reports == 0 || void_goes == 0) fail("no frame with a timestamp request dropped, or no go given while disabled");
        if (done_pulses != tx_good + answers_drop)
          fail($sformatf("%0d tx_done pulses for %0d frames at the pins and %0d dropped", done_pulses, tx_good,
                         answers_drop));
        if (report_cookies.size() != 0) fail($sformatf("%0d reports missing", report_cookies.size()));
        read_counter("tx_underruns", underruns);
        if (underruns != 0) fail($sformatf("%0d underruns counted", underruns));
        check_counters();
        reported = report_count;

        // Without tx_check frames start at once
        tx_check <= 1'b0;
        repeat (40) @(posedge clk_core);
        asking = 1'b0;
        for (int i = 0; i < 10; i++) write_tx_frame($urandom_range(60, 300), 1'b1, -1);
        drain(20000);
        if (report_count - reported != 10) fail($sformatf("%0d reports for 10 frames without a check", report_count - reported));
        $display("held: %0d questions, %0d goes (%0d void), %0d drops (%0d with a timestamp request), %0d reports",
                 questions, answers_go, void_goes, answers_drop, dropped_reports, report_count);
      end

      "underrun": begin
        tx_allow_loss = 1'b1;
        write_tx_frame(1200, 1'b0, 100);
        write_tx_frame(200, 1'b0, -1);
        drain(20000);
        read_counter("tx_underruns", value);
        if (value != 1) fail($sformatf("%0d underruns counted", value));
        if (tx_errored != 1 || tx_good != 1) fail("underrun frame not cut with TX_ER");
      end

      default: fail({"unknown test ", test});
    endcase

    if (expected.size() != 0 && !allow_loss) fail($sformatf("%0d frames never arrived", expected.size()));
    if (tx_expected.size() != 0 && !tx_allow_loss) fail($sformatf("%0d frames never sent", tx_expected.size()));
    if (NETWORK && tick_count > 0 && tick_max - tick_min > 1)
      fail($sformatf("RX tick spread %0d to %0d", tick_min, tick_max));
    if (NETWORK && tx_ts_max >= tx_ts_min && tx_ts_max - tx_ts_min > 0)
      fail($sformatf("TX timestamp spread %0d to %0d ns", tx_ts_min, tx_ts_max));
    if (!speed_1g && (txc_period_min < 39.9 || txc_period_max > 40.1))
      fail($sformatf("TXC period %0.2f to %0.2f ns at 100 Mb/s", txc_period_min, txc_period_max));
    if (min_setup < 1.5 || min_hold < 1.5)
      fail($sformatf("TXC to data setup %0.2f ns, hold %0.2f ns", min_setup, min_hold));

    if (start_max > 0) $display("TX start latency on an idle line: %0.1f to %0.1f ns", start_min, start_max);
    $display("%s %s: rx %0d good, %0d error records, %0d lost; tx %0d good, %0d errored, %0d lost; rx tick offset %0d..%0d, tx stamp offset %0d..%0d ns; txc setup %0.1f hold %0.1f",
             NETWORK ? "network" : "host", test, good_frames, error_records, lost_frames,
             tx_good, tx_errored, tx_lost, tick_min, tick_max, tx_ts_min, tx_ts_max, min_setup, min_hold);
    if (errors == 0) $display("PASS tb_mac %s", test);
    else             $fatal(1, "FAIL tb_mac %s: %0d errors", test, errors);
    $finish;
  end

  if (NETWORK) begin : g_trace
    always @(posedge clk_tx) if ($test$plusargs("trace") && !g_net.dut.u_mac.u_tx.in_idle || $test$plusargs("trace") && g_net.dut.u_mac.u_tx.r_ready)
      $display("%0t tx state %b r_valid %b r_ready %b sof %b eof %b level %0d meta_loaded %b sent %0d", $realtime,
        {g_net.dut.u_mac.u_tx.in_discard, g_net.dut.u_mac.u_tx.in_fcs, g_net.dut.u_mac.u_tx.in_data, g_net.dut.u_mac.u_tx.in_preamble, g_net.dut.u_mac.u_tx.in_idle},
        g_net.dut.u_mac.u_tx.r_valid, g_net.dut.u_mac.u_tx.r_ready, g_net.dut.u_mac.u_tx.r_data.sof, g_net.dut.u_mac.u_tx.r_data.eof, g_net.dut.u_mac.u_tx.r_level, g_net.dut.u_mac.u_tx.meta_loaded, g_net.dut.u_mac.u_tx.sent);
  end

  if (!NETWORK) begin : g_host_trace
    always @(rx_stopped or g_host.dut.u_mac.rst_rx_n or g_host.dut.u_mac.u_rx_fifo.rmode or port_up) if ($test$plusargs("debug"))
      $display("%0t stopped %b rst_rx_n %b fifo read state %0d up %b", $realtime, rx_stopped, g_host.dut.u_mac.rst_rx_n, g_host.dut.u_mac.u_rx_fifo.rmode, port_up);
    always @(posedge clk_core) if ($test$plusargs("debug") && rx_valid && rx_ready && rx_word.sof)
      $display("%0t host word sof eof %b data %h", $realtime, rx_word.eof, rx_word.data);
  end

  if (NETWORK) begin : g_rx_trace
    always @(posedge rgmii_rxc) if ($test$plusargs("debug") && g_net.dut.u_mac.u_rx.st_write)
      $display("%0t rx end action %0d status %0d count %0d rst %b line_error %b", $realtime, g_net.dut.u_mac.u_rx.end_action,
               g_net.dut.u_mac.u_rx.status, g_net.dut.u_mac.u_rx.count, g_net.dut.u_mac.rst_rx_n, g_net.dut.u_mac.u_rx.line_error);
    always @(rx_stopped or g_net.dut.u_mac.rst_rx_n or g_net.dut.u_mac.u_rx_fifo.rmode) if ($test$plusargs("debug"))
      $display("%0t stopped %b rst_rx_n %b fifo read state %0d", $realtime, rx_stopped, g_net.dut.u_mac.rst_rx_n, g_net.dut.u_mac.u_rx_fifo.rmode);
  end

  always @(rgmii_txc or rgmii_txd or rgmii_tx_ctl) if ($test$plusargs("pins")) $display("%0t pins txc %b ctl %b txd %h", $realtime, rgmii_txc, rgmii_tx_ctl, rgmii_txd);

  initial begin
    #50ms;
    $fatal(1, "FAIL tb_mac %s: time-out", test);
  end

endmodule
