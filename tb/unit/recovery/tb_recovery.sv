// ----------------------------------------------------------------------------
// tb_recovery.sv  -  recovery unit against a frame-level reference
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_recovery;
  import tsn_pkg::*;

  typedef byte unsigned bytes_t [$];

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.4 clk = !clk;

  word_t             a_word = '0, b_word = '0, out_word;
  logic              a_valid = 1'b0, b_valid = 1'b0, a_ready, b_ready;
  logic              out_valid, out_ready = 1'b0;
  logic              cvt_req, cvt_ack = 1'b0;
  logic [TICK_W-1:0] cvt_tick;
  ptp_time_t         cvt_time = '0;
  core_time_t        now = '0;
  reg_req_t          reg_req = '0;
  reg_rsp_t          reg_rsp;
  logic [15:0]       mgmt_ethertype = ETH_MGMT_DEF;

  tsn_recovery dut (.clk_core(clk), .rst_core_n(rst_n), .*);

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Register bus
  // ==========================================================================
  localparam logic [15:0] RECOVERY = 16'h4000 | L_RECOVERY;
  localparam logic [15:0] RX_TABLE = 16'h4000 | L_RX_TABLE;
  localparam logic [15:0] RX_STATE = 16'h4000 | L_RX_STATE;

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles = 0;
    @(negedge clk);
    reg_req = '{req: 1'b1, we: write, addr: addr, wdata: wdata};
    do begin
      @(posedge clk);
      #1;
      cycles++;
    end while (!reg_rsp.ack && cycles < 200);
    if (cycles > REG_TIMEOUT) begin
      $display("FAIL: register %04x answered after %0d cycles", addr, cycles);
      errors++;
    end
    rdata = reg_rsp.rdata;
    @(negedge clk);
    reg_req.req = 1'b0;
    @(negedge clk);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  // ==========================================================================
  // Streams and reference recovery
  // ==========================================================================
  localparam int STREAMS_USED = 6;
  localparam int SLOTS        = 256;

  typedef struct {
    bit [47:0] da;
    bit [11:0] vid;
    int        handle;
    bit        ctag;
    bit [2:0]  pcp;
    bit [15:0] next_seq;
  } stream_t;

  typedef struct {
    bit              take_any;
    bit [15:0]       recov_seq;
    bit [SLOTS-1:0]  history;
    int unsigned     counter [6];
  } state_t;

  stream_t streams [STREAMS_USED];
  state_t  state [int];
  bit      tag_all = 0;

  function automatic int find_stream(bit [47:0] da, bit [11:0] vid);
    foreach (streams[i]) if (streams[i].da == da && streams[i].vid == vid) return i;
    return -1;
  endfunction

  // returns 1 if the frame passes, and sets strip for a recovered frame
  function automatic bit recover(int handle, bit [15:0] seq);
    state_t    s = state[handle];
    bit [15:0] d = seq - s.recov_seq;
    bit        pass = 1;
    if (s.take_any) begin
      s.history = '0;
      s.history[seq[7:0]] = 1'b1;
      s.recov_seq = seq;
      s.take_any = 0;
      s.counter[0]++;
    end else if ($signed(d) >= 256 || $signed(d) <= -256) begin
      pass = 0;
      s.counter[3]++;
    end else if ($signed(d) > 0) begin
      for (int k = 1; k < 256; k++) if (k < int'($signed(d))) s.history[8'(s.recov_seq + 16'(k))] = 1'b0;
      s.history[seq[7:0]] = 1'b1;
      s.recov_seq = seq;
      s.counter[0]++;
      if (d != 16'd1) s.counter[2]++;
    end else if (s.history[seq[7:0]]) begin
      pass = 0;
      s.counter[1]++;
    end else begin
      s.history[seq[7:0]] = 1'b1;
      s.counter[0]++;
      s.counter[2]++;
    end
    state[handle] = s;
    return pass;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  bytes_t    frame_bytes [int];
  bit [15:0] frame_tick [int];
  int        next_id = 0;
  int        port_queue [2][$];

  // expected frames, flattened because queues inside structs are not copied
  byte unsigned expected_bytes [$];
  int           expected [$];      // length of each expected frame
  bit [2:0]     expected_tc [$];
  int      delivered = 0, dropped = 0, ptp_seen = 0;

  function automatic ptp_time_t convert(bit [15:0] tick);
    return '{sec: 48'(tick) + 48'd1000, ns: 32'(tick) * 32'd8 + 32'd5};
  endfunction

  function automatic bytes_t make_frame(bit [47:0] da, bit ctag, bit [2:0] pcp, bit [11:0] vid,
                                        bit rtag, bit [15:0] seq, bit [15:0] ethertype, int length);
    bytes_t f;
    for (int i = 5; i >= 0; i--) f.push_back(da[8*i +: 8]);
    for (int i = 0; i < 6; i++) f.push_back(8'($urandom));
    if (ctag) begin
      f.push_back(8'h81); f.push_back(8'h00);
      f.push_back({pcp, 1'b0, vid[11:8]}); f.push_back(vid[7:0]);
    end
    if (rtag) begin
      f.push_back(8'hF1); f.push_back(8'hC1); f.push_back(8'h00); f.push_back(8'h00);
      f.push_back(seq[15:8]); f.push_back(seq[7:0]);
    end
    f.push_back(ethertype[15:8]); f.push_back(ethertype[7:0]);
    while (f.size() < length) f.push_back(8'($urandom));
    return f;
  endfunction

  // the reference decision for a frame at the moment its last word is taken
  function automatic void process(int id, int port);
    bytes_t    f = frame_bytes[id];
    bit [15:0] type12 = {f[12], f[13]};
    bit        ctag = type12 == ETH_VLAN;
    bit [15:0] inner = ctag ? {f[16], f[17]} : type12;
    bit        rtag = inner == ETH_RTAG;
    bit        ptp = inner == ETH_PTP;
    bit [11:0] vid = ctag ? {f[14][3:0], f[15]} : 12'd0;
    bit [2:0]  pcp = ctag ? f[14][7:5] : 3'd0;
    bit [47:0] da = {f[0], f[1], f[2], f[3], f[4], f[5]};
    int        index = ptp ? -1 : find_stream(da, vid);
    bit        pass = 1, strip = 0, insert;
    int        length = 0;

    if (index >= 0) begin
      if (rtag) begin
        bit [15:0] seq = ctag ? {f[20], f[21]} : {f[16], f[17]};
        pass  = recover(streams[index].handle, seq);
        strip = pass;
      end else begin
        state[streams[index].handle].counter[4]++;
      end
    end
    if (!pass) begin
      dropped++;
      return;
    end

    insert = ptp || tag_all;
    if (ptp) ptp_seen++;
    for (int i = 0; i < 12; i++) expected_bytes.push_back(f[i]);
    length = 12;
    if (insert) begin
      ptp_time_t t = convert(frame_tick[id]);
      expected_bytes.push_back(mgmt_ethertype[15:8]); expected_bytes.push_back(mgmt_ethertype[7:0]);
      expected_bytes.push_back(port == 1 ? 8'h80 : 8'h40); expected_bytes.push_back(8'h00);
      for (int i = 5; i >= 0; i--) expected_bytes.push_back(t.sec[8*i +: 8]);
      for (int i = 3; i >= 0; i--) expected_bytes.push_back(t.ns[8*i +: 8]);
      length += 14;
    end
    for (int i = 12; i < f.size(); i++) begin
      int rtag_at = ctag ? 16 : 12;
      if (!(strip && i >= rtag_at && i < rtag_at + 6)) begin
        expected_bytes.push_back(f[i]);
        length++;
      end
    end
    expected.push_back(length);
    expected_tc.push_back(ptp ? 3'd7 : pcp);
  endfunction

  // ==========================================================================
  // Port drivers
  // ==========================================================================
  int stall_percent = 20;
  int accepted_frames [2] = '{0, 0};

  task automatic drive_port(int port);
    forever begin
      if (port_queue[port].size() == 0) begin
        @(negedge clk);
        if (port == 0) a_valid = 1'b0; else b_valid = 1'b0;
      end else begin
        int        id = port_queue[port][0];
        bytes_t    f = frame_bytes[id];
        int        words = (f.size() + 3) / 4;
        int        index = 0;
        while (index <= words) begin
          word_t w;
          bit    ready;
          @(negedge clk);
          if (index == 0) begin
            rx_meta_t m;
            m = '{tick: frame_tick[id], length: LEN_W'(f.size()), port: port == 0 ? PORT_A : PORT_B,
                  status: RX_OK};
            w = '{sof: 1'b1, eof: 1'b0, cnt: 2'd0, data: 32'(m)};
          end else begin
            w = '0;
            for (int b = 0; b < 4; b++) begin
              int at = 4 * (index - 1) + b;
              w.data[31 - 8*b -: 8] = at < f.size() ? f[at] : 8'h00;
            end
            w.eof = index == words;
            w.cnt = index == words ? 2'(f.size() % 4) : 2'd0;
          end
          if ($urandom_range(0, 99) < stall_percent) begin
            if (port == 0) a_valid = 1'b0; else b_valid = 1'b0;
            continue;
          end
          if (port == 0) begin a_word = w; a_valid = 1'b1; ready = a_ready; end
          else           begin b_word = w; b_valid = 1'b1; ready = b_ready; end
          @(posedge clk);
          if (ready) begin
            index++;
            if (w.eof) begin
              process(id, port);
              accepted_frames[port]++;
            end
          end
        end
        void'(port_queue[port].pop_front());
      end
    end
  endtask

  // ==========================================================================
  // Tick conversion and output
  // ==========================================================================
  initial begin
    forever begin
      @(negedge clk);
      if (cvt_req) begin
        repeat ($urandom_range(2, 9)) @(negedge clk);
        cvt_time = convert(cvt_tick);
        cvt_ack  = 1'b1;
        @(negedge clk);
        cvt_ack  = 1'b0;
      end
    end
  end

  int     ready_percent = 80;
  bytes_t received;
  bit [2:0] received_tc;
  bit     in_frame = 0;

  always @(negedge clk) out_ready <= $urandom_range(0, 99) < ready_percent;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (out_word.sof) begin
        if (in_frame) begin
          $display("FAIL: output frame started inside a frame");
          errors++;
        end
        in_frame    = 1;
        received    = {};
        received_tc = out_word.data[31:29];
      end else begin
        int bytes = out_word.eof ? (out_word.cnt == 2'd0 ? 4 : int'(out_word.cnt)) : 4;
        if (!in_frame) begin
          $display("FAIL: output word outside a frame");
          errors++;
        end
        for (int b = 0; b < bytes; b++) received.push_back(out_word.data[31 - 8*b -: 8]);
        if (out_word.eof) begin
          in_frame = 0;
          delivered++;
          if (expected.size() == 0) begin
            $display("FAIL: unexpected output frame of %0d bytes", received.size());
            errors++;
          end else begin
            automatic int       length = expected.pop_front();
            automatic bit [2:0] tc = expected_tc.pop_front();
            automatic int       first = -1;
            for (int i = 0; i < length; i++) begin
              automatic byte unsigned want = expected_bytes.pop_front();
              if (first < 0 && (i >= received.size() || received[i] != want)) first = i;
            end
            if (first >= 0 || length != received.size() || tc != received_tc) begin
              $display("FAIL: output frame %0d differs: %0d bytes tc %0d, expected %0d bytes tc %0d, first difference at byte %0d",
                       delivered, received.size(), received_tc, length, tc, first);
              errors++;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================
  function automatic int add_frame(bytes_t f, int port);
    int id = next_id++;
    frame_bytes[id] = f;
    frame_tick[id]  = 16'($urandom);
    port_queue[port].push_back(id);
    return id;
  endfunction

  task automatic wait_room();
    while (port_queue[0].size() > 12 || port_queue[1].size() > 12) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (port_queue[0].size() != 0 || port_queue[1].size() != 0 || expected.size() != 0
           || in_frame)
      @(posedge clk);
    repeat (50) @(posedge clk);
  endtask

  task automatic talker(int frames);
    for (int n = 0; n < frames; n++) begin
      int      choice = $urandom_range(0, 99);
      int      length = $urandom_range(0, 9) == 0 ? $urandom_range(1000, 1522) : $urandom_range(60, 160);
      wait_room();
      if (choice < 80) begin
        int        s = $urandom_range(0, STREAMS_USED - 1);
        bit [15:0] seq = streams[s].next_seq;
        bytes_t    f;
        if ($urandom_range(0, 99) < 3) seq = seq + 16'd1000;
        else streams[s].next_seq++;
        f = make_frame(streams[s].da, streams[s].ctag, streams[s].pcp, streams[s].vid, 1, seq,
                       16'h0800, length);
        if ($urandom_range(0, 99) < 90) void'(add_frame(f, 0));
        if ($urandom_range(0, 99) < 90) void'(add_frame(f, 1));
        if ($urandom_range(0, 99) < 3)  void'(add_frame(f, $urandom_range(0, 1)));
      end else if (choice < 87) begin
        int s = $urandom_range(0, STREAMS_USED - 1);
        void'(add_frame(make_frame(streams[s].da, streams[s].ctag, streams[s].pcp, streams[s].vid,
                                   0, 0, 16'h0800, length), $urandom_range(0, 1)));
      end else if (choice < 94) begin
        void'(add_frame(make_frame(48'h0A0000000001, 0, 0, 0, 1, 16'($urandom), 16'h0800, length),
                        $urandom_range(0, 1)));
      end else begin
        bit ctag = $urandom_range(0, 1);
        void'(add_frame(make_frame(48'h0180C200000E, ctag, 3'd5, 12'd9, 0, 0, ETH_PTP, 64),
                        $urandom_range(0, 1)));
      end
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  task automatic load_table();
    logic [31:0] value;
    // keys ascending in {DA, VID}
    for (int i = 0; i < STREAMS_USED; i++) begin
      streams[i].da       = 48'h020000000000 + 48'(i * 16);
      streams[i].ctag     = i % 2;
      streams[i].vid      = streams[i].ctag ? 12'(100 + i) : 12'd0;
      streams[i].pcp      = streams[i].ctag ? 3'(i) : 3'd0;
      streams[i].handle   = (i * 97 + 5) % 512;
      streams[i].next_seq = 16'(65530 + i * 300);
      reg_write(RX_TABLE + 16'(4 * i),     streams[i].da[47:16]);
      reg_write(RX_TABLE + 16'(4 * i + 1), {streams[i].da[15:0], 4'h0, streams[i].vid});
      reg_write(RX_TABLE + 16'(4 * i + 2), 32'(streams[i].handle));
      reg_read(RX_TABLE + 16'(4 * i + 1), value);
      if (value != {streams[i].da[15:0], 4'h0, streams[i].vid}) begin
        $display("FAIL: table entry %0d word 1 reads %08x", i, value);
        errors++;
      end
      state[streams[i].handle].take_any = 1;
      state[streams[i].handle].recov_seq = 0;
      state[streams[i].handle].history = '0;
      foreach (state[streams[i].handle].counter[c]) state[streams[i].handle].counter[c] = 0;
    end
    reg_write(RECOVERY + 16'h02, STREAMS_USED);
    reg_write(RECOVERY + 16'h03, 32'h1);
    do reg_read(RECOVERY + 16'h03, value); while (value[0]);
    if (value[25:16] != 10'(STREAMS_USED)) begin
      $display("FAIL: active count %0d after the swap", value[25:16]);
      errors++;
    end
  endtask

  // Full table in the other bank, then back-to-back minimum tagged frames
  // from both ports. Two ports at 1 Gb/s bring one 66-byte frame per
  // 28.1 core cycles on average.
  task automatic line_rate(int frames);
    logic [31:0] value;
    int          first_cycle = -1, last_cycle = 0, start_a, start_b;
    for (int i = 0; i < 512; i++) begin
      reg_write(RX_TABLE + 16'(4 * i),     32'h0300_0000);
      reg_write(RX_TABLE + 16'(4 * i + 1), {16'(i), 16'h0000});
      reg_write(RX_TABLE + 16'(4 * i + 2), 32'(i));
    end
    reg_write(RECOVERY + 16'h02, 512);
    reg_write(RECOVERY + 16'h03, 32'h1);
    do reg_read(RECOVERY + 16'h03, value); while (value[0]);

    streams[0].da       = 48'h030000000000 + 48'd300;
    streams[0].vid      = 12'd0;
    streams[0].ctag     = 0;
    streams[0].pcp      = 3'd0;
    streams[0].handle   = 300;
    streams[0].next_seq = 16'd40000;
    state[300].take_any = 1;
    state[300].recov_seq = 0;
    state[300].history = '0;
    foreach (state[300].counter[c]) state[300].counter[c] = 0;
    for (int i = 1; i < STREAMS_USED; i++) streams[i].da = 48'hFFFF_FFFF_FFF0 + 48'(i);

    stall_percent = 0;
    ready_percent = 100;
    start_a = accepted_frames[0];
    start_b = accepted_frames[1];
    for (int n = 0; n < frames; n++) begin
      bytes_t f = make_frame(streams[0].da, 0, 0, 0, 1, streams[0].next_seq, 16'h0800, 66);
      streams[0].next_seq++;
      void'(add_frame(f, 0));
      void'(add_frame(f, 1));
    end
    while (accepted_frames[0] - start_a < frames || accepted_frames[1] - start_b < frames) begin
      @(posedge clk);
      if (first_cycle < 0 && accepted_frames[0] + accepted_frames[1] > start_a + start_b) first_cycle = cycle;
    end
    last_cycle = cycle;
    wait_idle();
    if (real'(last_cycle - first_cycle) / real'(2 * frames) > 28.1) begin
      $display("FAIL: %0d cycles for %0d minimum frames, %.1f per frame", last_cycle - first_cycle,
               2 * frames, real'(last_cycle - first_cycle) / real'(2 * frames));
      errors++;
    end else begin
      $display("line rate: %.1f core cycles per minimum frame, 28.1 needed",
               real'(last_cycle - first_cycle) / real'(2 * frames));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int i = 0; i < STREAMS_USED; i++) begin
      int h = streams[i].handle;
      for (int page = 0; page < 2; page++) begin
        reg_write(RECOVERY + 16'h04, page);
        for (int k = 0; k < 4; k++) begin
          int want;
          if (k == 0) want = {state[h].take_any, 15'd0, state[h].recov_seq};
          else        want = int'(state[h].counter[3 * page + k - 1]);
          reg_read(RX_STATE + 16'(4 * h + k), value);
          if (value != want) begin
            $display("FAIL: handle %0d word %0d page %0d reads %08x, expected %08x", h, k, page, value, want);
            errors++;
          end
        end
      end
    end
    reg_write(RECOVERY + 16'h04, 0);
  endtask

  initial begin
    automatic int seed = 1;
    automatic int frames = 3000;
    logic [31:0] value;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($urandom(seed));

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    // an access in the first cycle after reset, while the table is cleared
    reg_read(RX_STATE, value);
    if (value != 32'h8000_0000) begin
      $display("FAIL: handle 0 reads %08x during initialization", value);
      errors++;
    end
    reg_read(RECOVERY + 16'h00, value);
    if (value != 32'h70) begin
      $display("FAIL: control register reset value %08x", value);
      errors++;
    end
    do reg_read(RECOVERY + 16'h05, value); while (!value[0]);

    load_table();

    fork
      drive_port(0);
      drive_port(1);
    join_none

    talker(frames / 2);
    wait_idle();
    check_counters();

    // handle reset of a live stream, then every frame gets the receive tag
    reg_write(RX_STATE + 16'(4 * streams[0].handle), 32'h8000_0000);
    state[streams[0].handle].take_any = 1;
    state[streams[0].handle].history = '0;
    state[streams[0].handle].counter[5]++;
    streams[0].next_seq += 16'd5000;
    tag_all = 1;
    reg_write(RECOVERY + 16'h00, 32'h71);
    stall_percent = 5;
    ready_percent = 95;
    talker(frames / 2);
    wait_idle();
    check_counters();

    line_rate(200);
    check_counters();

    reg_read(RECOVERY + 16'h0A, value);
    if (int'(value) != delivered) begin
      $display("FAIL: frame counter %0d, %0d frames delivered", value, delivered);
      errors++;
    end
    reg_read(RECOVERY + 16'h08, value);
    if (int'(value) != accepted_frames[0]) begin
      $display("FAIL: port A counter %0d, %0d frames sent", value, accepted_frames[0]);
      errors++;
    end
    reg_read(RECOVERY + 16'h09, value);
    if (int'(value) != accepted_frames[1]) begin
      $display("FAIL: port B counter %0d, %0d frames sent", value, accepted_frames[1]);
      errors++;
    end
    reg_read(RECOVERY + 16'h0B, value);
    if (int'(value) != dropped) begin
      $display("FAIL: discard counter %0d, %0d frames discarded", value, dropped);
      errors++;
    end
    reg_read(RECOVERY + 16'h0C, value);
    if (int'(value) != ptp_seen) begin
      $display("FAIL: gPTP counter %0d, %0d gPTP frames sent", value, ptp_seen);
      errors++;
    end
    reg_read(RECOVERY + 16'h0D, value);
    if (value != 32'd0) begin
      $display("FAIL: error counter %0d, no bad frames sent", value);
      errors++;
    end

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d frames delivered, %0d discarded, %0d gPTP, %0d from A, %0d from B",
             delivered, dropped, ptp_seen, accepted_frames[0], accepted_frames[1]);
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL: time-out with %0d frames delivered, %0d expected pending", delivered, expected.size());
  end

endmodule
