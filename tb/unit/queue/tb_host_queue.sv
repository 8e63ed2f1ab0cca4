// ----------------------------------------------------------------------------
// tb_host_queue.sv  -  random traffic through the host receive queue
// ----------------------------------------------------------------------------
module tb_host_queue;
  import tsn_pkg::*;

  localparam int PAGES  = 512;
  localparam int FRAMES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  word_t    wr_word, tx_word;
  logic     wr_valid, wr_ready, tx_valid, tx_ready;
  logic     port_up;
  reg_req_t reg_req;
  reg_rsp_t reg_rsp;

  tsn_host_queue dut (
    .clk_core (clk), .rst_core_n (rst_n),
    .wr_word, .wr_valid, .wr_ready,
    .tx_word, .tx_valid, .tx_ready,
    .port_up, .reg_req, .reg_rsp
  );

  // ==========================================================================
  // Frames and expectations
  // ==========================================================================
  // Every frame carries its id in its first bytes, so the receiver can tell
  // which frames of a class were dropped.
  typedef struct {
    int         id;
    int         length;
    logic [2:0] tc;
  } frame_s;

  frame_s sent [CLASSES][$];
  int     errors = 0;
  int     cycle = 0;
  int     received = 0, skipped = 0, complete = 0, cut = 0;
  int     ready_rate = 80, gap_rate = 25;

  function automatic logic [7:0] byte_of(int id, int index);
    if (index < 4) return 8'(id >> (24 - 8 * index));
    return 8'((id * 37 + index * 11 + (index >> 8)) & 8'hFF);
  endfunction

  // A broken queue soon reads pages in flux, which the RAM model stops on,
  // so the verdict is given at the first error.
  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 1) begin
      $display("FAIL tb_host_queue: %0d errors", errors);
      $finish(1);
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Writer
  // ==========================================================================
  task automatic write_word(word_t word);
    if ($urandom_range(0, 99) < gap_rate) repeat ($urandom_range(1, 3)) @(posedge clk);
    wr_word  <= word;
    wr_valid <= 1'b1;
    do @(posedge clk); while (!wr_ready);
    wr_valid <= 1'b0;
  endtask

  task automatic send_frame(frame_s frame, int abort_after);
    word_t    word;
    hq_meta_t meta;
    int       words;
    meta = '{tc: frame.tc, reserved: '0};
    write_word('{sof: 1'b1, eof: 1'b0, cnt: 2'd0, data: 32'(meta)});
    words = (frame.length + 3) / 4;
    for (int w = 0; w < words; w++) begin
      if (w == abort_after) begin
        write_word('{sof: 1'b1, eof: 1'b1, cnt: 2'd0, data: 32'h0});
        cut++;
        return;
      end
      word.sof = 1'b0;
      word.eof = (w == words - 1);
      word.cnt = 2'(frame.length % 4);
      for (int b = 0; b < 4; b++) word.data[31 - 8*b -: 8] = byte_of(frame.id, 4*w + b);
      if (word.eof) begin
        sent[frame.tc].push_back(frame);
        complete++;
      end
      write_word(word);
    end
  endtask

  // ==========================================================================
  // Receiver
  // ==========================================================================
  frame_s   current;
  tx_meta_t got_meta;
  int       got_words, got_id;
  logic     in_frame = 1'b0;
  logic     matched;

  always @(posedge clk) begin
    tx_ready <= $urandom_range(0, 99) < ready_rate;
    if (rst_n && tx_valid && tx_ready) begin
      if (tx_word.sof) begin
        if (in_frame) fail("sof inside a frame");
        if (tx_word.eof || tx_word.cnt != 0) fail("metadata word with eof or a byte count");
        got_meta  = tx_meta_t'(tx_word.data);
        in_frame  = 1'b1;
        got_words = 0;
        matched   = 1'b0;
        if (got_meta.ts_req || got_meta.cookie != 0) fail("timestamp request or cookie set");
      end else begin
        if (!in_frame) fail("data outside a frame");
        // the first word names the frame; frames of the class before it
        // were dropped
        if (got_words == 0 && in_frame) begin
          got_id = int'(tx_word.data);
          while (sent[got_meta.tc].size() != 0 && sent[got_meta.tc][0].id != got_id) begin
            void'(sent[got_meta.tc].pop_front());
            skipped++;
          end
          if (sent[got_meta.tc].size() == 0) begin
            fail($sformatf("class %0d frame %0d out, not sent or out of order", got_meta.tc, got_id));
          end else begin
            current = sent[got_meta.tc].pop_front();
            matched = 1'b1;
            if (got_meta.length != LEN_W'(current.length))
              fail($sformatf("frame %0d metadata length %0d, expected %0d", got_id, got_meta.length,
                             current.length));
          end
        end
        if (matched) begin
          for (int b = 0; b < 4; b++)
            if (4*got_words + b < current.length &&
                tx_word.data[31 - 8*b -: 8] != byte_of(current.id, 4*got_words + b))
              fail($sformatf("frame %0d byte %0d", current.id, 4*got_words + b));
        end
        got_words++;
        if (matched && tx_word.eof != (got_words == (current.length + 3) / 4))
          fail($sformatf("frame %0d eof at word %0d", current.id, got_words));
        if (tx_word.eof) begin
          if (matched && tx_word.cnt != 2'(current.length % 4)) fail("eof byte count");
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

  function automatic logic [31:0] sum_of(logic [31:0] values [CLASSES]);
    logic [31:0] total = 0;
    foreach (values[c]) total += values[c];
    return total;
  endfunction

  task automatic read_class(logic [15:0] base, output logic [31:0] values [CLASSES]);
    for (int c = 0; c < CLASSES; c++) reg_access(1'b0, base + 16'(c), 0, values[c]);
  endtask

  int wait_cycles = 0;
  always @(posedge clk) begin
    if (!reg_req.req || reg_rsp.ack) wait_cycles <= 0;
    else wait_cycles <= wait_cycles + 1;
    if (wait_cycles > REG_TIMEOUT) fail("register access not answered");
  end

  function automatic frame_s random_frame(int id);
    frame_s frame;
    frame.id = id;
    frame.tc = 3'($urandom_range(0, 7));
    case ($urandom_range(0, 3))
      0:       frame.length = $urandom_range(4, 70);
      1:       frame.length = $urandom_range(1400, 1536);
      default: frame.length = $urandom_range(4, 1536);
    endcase
    return frame;
  endfunction

  task automatic drain();
    int idle = 0;
    while (idle < 300) begin
      @(posedge clk);
      if (tx_valid || in_frame) idle = 0;
      else idle++;
    end
  endtask

  task automatic check_empty(string phase);
    logic [31:0] value;
    logic [31:0] used [CLASSES];
    reg_access(1'b0, 16'h0028, 0, value);
    if (value != PAGES) fail($sformatf("%s: %0d free pages, expected %0d", phase, value, PAGES));
    read_class(16'h0020, used);
    for (int c = 0; c < CLASSES; c++)
      if (used[c] != 0) fail($sformatf("%s: class %0d holds %0d pages", phase, c, used[c]));
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    int          id = 1;
    frame_s      frame;
    logic [31:0] admitted [CLASSES], dropped [CLASSES], discarded [CLASSES];
    logic [31:0] baseline;
    wr_valid = 1'b0;
    wr_word  = '0;
    reg_req  = '0;
    tx_ready = 1'b0;
    port_up  = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (PAGES + 20) @(posedge clk);

    // random traffic with aborts; slow phases of the host fill the pool
    for (int n = 0; n < FRAMES; n++) begin
      frame = random_frame(id++);
      ready_rate = (n % 600 < 300) ? 90 : 10;
      send_frame(frame, ($urandom_range(0, 19) == 0) ? $urandom_range(1, (frame.length + 3) / 4 - 1) : -1);
    end
    ready_rate = 90;
    drain();
    foreach (sent[c]) begin
      skipped += sent[c].size();
      sent[c].delete();
    end
    check_empty("random traffic");
    read_class(16'h0010, admitted);
    read_class(16'h0018, dropped);
    $display("random: complete %0d cut %0d received %0d dropped %0d", complete, cut, received, skipped);
    if (received + skipped != complete) fail("frames out and dropped do not add up to frames sent");
    if (sum_of(admitted) != received)
      fail($sformatf("admission counters add up to %0d, expected %0d", sum_of(admitted), received));
    // a cut frame may have been refused a page before its abort
    if (sum_of(dropped) < skipped || sum_of(dropped) > skipped + cut)
      fail($sformatf("drop counters add up to %0d, expected %0d to %0d", sum_of(dropped), skipped,
                     skipped + cut));
    if (skipped == 0) fail("random traffic never filled the pool");

    // link down: every frame admitted is discarded
    read_class(16'h0030, discarded);
    read_class(16'h0010, admitted);
    baseline = sum_of(discarded) - sum_of(admitted);
    port_up  = 1'b0;
    received = 0;
    for (int n = 0; n < 100; n++) begin
      frame = random_frame(id++);
      send_frame(frame, -1);
    end
    drain();
    repeat (100) @(posedge clk);
    read_class(16'h0030, discarded);
    read_class(16'h0010, admitted);
    if (received != 0) fail($sformatf("%0d frames out with the link down", received));
    if (sum_of(discarded) - sum_of(admitted) != baseline)
      fail("frames admitted with the link down and frames discarded differ");
    if (sum_of(discarded) == 0) fail("nothing discarded with the link down");
    foreach (sent[c]) sent[c].delete();
    check_empty("link down");

    if (errors == 0) $display("PASS tb_host_queue");
    else             $display("FAIL tb_host_queue: %0d errors", errors);
    $finish(errors != 0);
  end

  initial begin
    #50ms;
    $display("FAIL tb_host_queue: time-out");
    $finish(1);
  end

endmodule
