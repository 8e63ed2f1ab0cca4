// ----------------------------------------------------------------------------
// tsn_async_fifo.sv  -  Gray-pointer FIFO with a reset handshake
// ----------------------------------------------------------------------------
// Each side is reset by its own domain reset alone. The far side learns of
// a reset through a link state that crosses as a two-bit Gray code, so
// nothing in a surviving domain changes off its own clock edge. A side
// leaves a session when it sees the far side down, clears its pointers, and
// starts a new one only after the far side has left the old one as well.
//
// With DRAIN set, the read side first delivers every word committed before
// a write-domain reset and pulses r_flush. Uncommitted words (a frame being
// written) are discarded.
//
// In distributed RAM the low EARLY_W bits of a word can be written ahead of
// its push, by w_early at the same write pointer, so the writer need not
// hold them. A push then writes only the bits above.
//
// REG_READ gives a small FIFO the registered read port and output register
// of a block RAM FIFO, with the same timing and an output that reads zero
// in reset. Synthesis puts a RAM of 32 words or fewer in distributed RAM.
module tsn_async_fifo #(
  parameter int DATA_W   = 36,
  parameter int ADDR_W   = 5,
  parameter bit DRAIN    = 1'b0,
  parameter int EARLY_W  = 0,
  parameter bit REG_READ = ADDR_W >= 9
) (
  input  logic              wclk,
  input  logic              wrst_n,
  input  logic              w_valid,
  input  logic [DATA_W-1:0] w_data,
  output logic              w_ready,
  input  logic              w_early,
  input  logic              w_commit,
  input  logic              w_rewind,
  input  logic              w_patch,
  input  logic [ADDR_W-1:0] w_patch_addr,
  output logic [ADDR_W-1:0] w_addr,
  output logic [ADDR_W:0]   w_free,
  output logic              w_room,
  output logic              w_running,

  input  logic              rclk,
  input  logic              rrst_n,
  output logic              r_valid,
  output logic [DATA_W-1:0] r_data,
  input  logic              r_ready,
  input  logic              r_hold,
  output logic [ADDR_W:0]   r_level,
  output logic              r_running,
  output logic              r_flush,
  output logic              r_open
);

  localparam int                DEPTH  = 1 << ADDR_W;
  localparam int                SETTLE = 3;
  localparam int                FLUSH  = 4;

  typedef logic [ADDR_W:0] ptr_t;

  function automatic ptr_t to_gray(input ptr_t value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own reduction, so the decode is a tree and not a chain
  function automatic ptr_t to_binary(input ptr_t gray);
    ptr_t value;
    for (int i = 0; i <= ADDR_W; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // ==========================================================================
  // Link states
  // ==========================================================================
  // Gray coded, so a sample taken while a step crosses reads either end.
  // A reset jumps to LINK_DOWN in two bits at most, and a mixed sample of
  // that jump is LINK_READY or LINK_TEAR, never LINK_RUN.
  typedef enum logic [1:0] {
    LINK_DOWN  = 2'b00,
    LINK_READY = 2'b01,
    LINK_RUN   = 2'b11,
    LINK_TEAR  = 2'b10
  } link_e;

  link_e w_link;
  link_e r_link;
  link_e w_far;
  link_e r_far;
  logic [1:0] w_far_code;
  logic [1:0] r_far_code;

  // Both copies start at LINK_RUN, so a side just out of reset waits for a
  // real sample of the far side before it leaves LINK_DOWN
  tsn_sync #(.WIDTH(2), .INIT(2'b11)) u_w_far (.clk(wclk), .rst_n(wrst_n), .d(r_link), .q(w_far_code));
  tsn_sync #(.WIDTH(2), .INIT(2'b11)) u_r_far (.clk(rclk), .rst_n(rrst_n), .d(w_link), .q(r_far_code));

  assign w_far = link_e'(w_far_code);
  assign r_far = link_e'(r_far_code);

  // ==========================================================================
  // Hold after reset
  // ==========================================================================
  // Each side stays in LINK_DOWN after its own reset for HOLD_OWN cycles of
  // its clock and then HOLD_FAR round trips of the beat, a bit that each
  // side flips once it has seen the other's last flip. The far side has
  // then seen the reset, however short, and left any session that it had
  // joined on an older sample, before this side samples its link again.
  // Each flip waits for the far side, so the count holds at any ratio of
  // the two clocks.
  localparam int HOLD_OWN = 8;
  localparam int HOLD_FAR = 3;

  logic       w_beat;
  logic       r_beat;
  logic       w_beat_far;
  logic       r_beat_far;
  logic       w_beat_last;
  logic       r_beat_last;
  logic [3:0] w_hold_left;
  logic [3:0] r_hold_left;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n)                  w_beat <= 1'b0;
    else if (w_beat == w_beat_far) w_beat <= ~w_beat;
  end

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n)                  r_beat <= 1'b0;
    else if (r_beat != r_beat_far) r_beat <= ~r_beat;
  end

  tsn_sync u_w_beat (.clk(wclk), .rst_n(wrst_n), .d(r_beat), .q(w_beat_far));
  tsn_sync u_r_beat (.clk(rclk), .rst_n(rrst_n), .d(w_beat), .q(r_beat_far));

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      w_hold_left <= 4'(HOLD_OWN + HOLD_FAR);
      w_beat_last <= 1'b0;
    end else begin
      w_beat_last <= w_beat_far;
      if (w_hold_left > 4'(HOLD_FAR) || w_hold_left != '0 && w_beat_far != w_beat_last)
        w_hold_left <= w_hold_left - 1'b1;
    end
  end

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      r_hold_left <= 4'(HOLD_OWN + HOLD_FAR);
      r_beat_last <= 1'b0;
    end else begin
      r_beat_last <= r_beat_far;
      if (r_hold_left > 4'(HOLD_FAR) || r_hold_left != '0 && r_beat_far != r_beat_last)
        r_hold_left <= r_hold_left - 1'b1;
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================
  ptr_t wptr;
  ptr_t wcommit;
  ptr_t wcommit_gray;
  ptr_t rptr_gray;
  ptr_t rsync_gray;
  ptr_t rsync;
  ptr_t wptr_base;
  ptr_t wptr_next;
  ptr_t wcommit_next;
  logic push;
  logic w_open_q;
  logic w_clear;

  // The pointers are cleared in LINK_DOWN once the read side has left its
  // session, and the write side then offers a new one. It writes only once
  // the read side runs and its pointer copy reads zero, so a copy still
  // settling from the last session is never used. The pointers have no
  // reset, because after a write-domain reset the read side may still read
  // up to the committed pointer.
  assign w_clear = (w_link == LINK_DOWN) && (w_far != LINK_RUN);

  // w_running is a register of its own, so the push and the RAM write
  // enables start at a flop
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      w_link    <= LINK_DOWN;
      w_running <= 1'b0;
    end else begin
      unique case (w_link)
        LINK_DOWN:  if (w_clear && w_hold_left == '0) begin
                      w_link <= LINK_READY;
                    end
        LINK_READY: if (w_far == LINK_RUN && rsync_gray == '0 && rsync == '0) begin
                      w_link    <= LINK_RUN;
                      w_running <= 1'b1;
                    end
        LINK_RUN:   if (w_far == LINK_DOWN || w_far == LINK_TEAR) begin
                      w_link    <= LINK_TEAR;
                      w_running <= 1'b0;
                    end
        default:    w_link <= LINK_DOWN;
      endcase
    end
  end

  tsn_sync #(.WIDTH(ADDR_W + 1)) u_rptr_sync (
    .clk(wclk), .rst_n(wrst_n), .d(rptr_gray), .q(rsync_gray)
  );

  // Both pointer copies are converted to binary in a register stage of their
  // own, so the Gray decode stays out of the full, empty and level logic.
  // The write side also keeps the read pointer plus the free entries that
  // the room check asks for, a cycle later again. The check is then one
  // subtraction whose top bit is set when fewer entries are free, since the
  // used count never exceeds DEPTH. The older read pointer only hides
  // space, so the checks stay safe.
  ptr_t room_limit;
  ptr_t room_left;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      rsync      <= '0;
      room_limit <= ptr_t'(DEPTH - 3);
    end else begin
      rsync      <= to_binary(rsync_gray);
      room_limit <= rsync + ptr_t'(DEPTH - 3);
    end
  end

  assign room_left = room_limit - wptr;

  // w_room reports room for three, unregistered. Ready comes from a flag
  // registered a cycle earlier with room for two, which is the same
  // difference at -1 or above. It may refuse one word that would still
  // fit, but it keeps the subtraction out of the push and pointer path.
  logic space_q;

  assign w_free    = ptr_t'(DEPTH) - (wptr - rsync);
  assign w_room    = !room_left[ADDR_W];
  assign w_ready   = w_running & space_q;
  assign push      = w_valid & w_ready;
  assign w_addr    = wptr[ADDR_W-1:0];

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) space_q <= 1'b0;
    else         space_q <= !room_left[ADDR_W] || room_left == '1;
  end

  always_comb begin
    wptr_base    = w_rewind ? wcommit : wptr;
    wptr_next    = wptr_base + ptr_t'(push);
    wcommit_next = w_commit ? wptr_next : wcommit;
  end

  always_ff @(posedge wclk) begin
    if (w_clear) begin
      wptr         <= '0;
      wcommit      <= '0;
      wcommit_gray <= '0;
      w_open_q     <= 1'b0;
    end else if (w_running) begin
      wptr         <= wptr_next;
      wcommit      <= wcommit_next;
      wcommit_gray <= w_commit ? to_gray(wptr_next) : wcommit_gray;
      w_open_q     <= !w_commit && (push || (w_open_q && !w_rewind));
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic              ram_we;
  logic [ADDR_W-1:0] ram_waddr;
  logic              fetch;
  logic              r_stop;
  logic              r_active;
  ptr_t              rptr;
  ptr_t              rptr_gray_inc;

  // A patch takes the write port and its data; the writer never pushes in
  // the same cycle
  assign ram_we    = push | (w_patch & w_running);
  assign ram_waddr = w_patch ? w_patch_addr : wptr_base[ADDR_W-1:0];

  // Block RAM output goes through a fabric register, so the 5 ns clock to
  // out of the EBR never reaches the reader's logic. The RAM output then
  // forms a first prefetch stage with its own valid flag. Distributed RAM
  // is read straight at the read pointer, and the reader registers it.
  logic ram_valid;
  logic out_valid;
  logic words_left;
  logic avail;

  if (REG_READ) begin : g_block
    logic [DATA_W-1:0] ram_data;
    logic              ram_move;
    logic              unused_early;

    assign unused_early = w_early;

    tsn_ram_sdp #(.ADDR_W(ADDR_W), .DATA_W(DATA_W)) u_ram (
      .wclk(wclk), .we(ram_we), .waddr(ram_waddr), .wdata(w_data),
      .rclk(rclk), .re(fetch), .raddr(rptr[ADDR_W-1:0]), .rdata(ram_data)
    );

    assign ram_move = ram_valid && (!out_valid || r_ready);
    assign fetch    = words_left && (!ram_valid || ram_move);
    assign r_valid  = out_valid;

    // The output reads zero outside a session, which the RX_TRUNC record
    // of the MAC relies on. A read-domain reset leaves the read side idle,
    // so the clear needs no reset of its own.
    always_ff @(posedge rclk) begin
      if (r_stop || !r_active) r_data <= '0;
      else if (ram_move)       r_data <= ram_data;
    end

    always_ff @(posedge rclk or negedge rrst_n) begin
      if (!rrst_n) begin
        ram_valid <= 1'b0;
        out_valid <= 1'b0;
      end else if (r_stop) begin
        ram_valid <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        if (fetch)         ram_valid <= 1'b1;
        else if (ram_move) ram_valid <= 1'b0;
        if (ram_move)      out_valid <= 1'b1;
        else if (r_ready)  out_valid <= 1'b0;
      end
    end
  end else begin : g_distributed
    (* ram_style = "distributed" *) logic [DATA_W-1:0] mem [0:DEPTH-1];
    logic [DATA_W-1:0] bit_we;

    always_comb begin
      for (int i = 0; i < DATA_W; i++) bit_we[i] = (i < EARLY_W) ? w_early & w_ready : ram_we;
    end

    always_ff @(posedge wclk) begin
      for (int i = 0; i < DATA_W; i++)
        if (bit_we[i]) mem[ram_waddr][i] <= w_data[i];
    end

    assign r_data    = mem[rptr[ADDR_W-1:0]];
    assign r_valid   = words_left;
    assign fetch     = words_left && r_ready;
    assign ram_valid = 1'b0;
    assign out_valid = 1'b0;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  typedef enum logic [2:0] {R_IDLE, R_RUN, R_SETTLE, R_DRAIN, R_FLUSH} rmode_e;

  rmode_e     rmode;
  ptr_t       wsync_gray;
  ptr_t       wsync;
  logic       open_sync;
  logic [1:0] settle;
  logic [2:0] flush_count;
  logic       far_down;
  logic       far_up;
  logic       pipe_empty;
  logic       drained;

  // A store-and-forward commit moves the Gray pointer by a whole frame, so a
  // sample taken while its bits arrive can mix old and new bits. Such a
  // sample lasts one read cycle, in which at most one word at or below the
  // old pointer is fetched, and every word below the new one is written.
  // Empty is a compare of the two Gray codes, so it needs no decode. Only
  // the level uses the binary copy, a cycle later.
  tsn_sync #(.WIDTH(ADDR_W + 1)) u_wptr_sync (
    .clk(rclk), .rst_n(rrst_n), .d(wcommit_gray), .q(wsync_gray)
  );
  tsn_sync u_open_sync (.clk(rclk), .rst_n(rrst_n), .d(w_open_q), .q(open_sync));

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) wsync <= '0;
    else         wsync <= to_binary(wsync_gray);
  end

  assign far_down    = (r_far == LINK_DOWN) || (r_far == LINK_TEAR);
  assign far_up      = (r_far == LINK_READY) || (r_far == LINK_RUN);
  assign r_active    = r_running || DRAIN && (rmode == R_SETTLE || rmode == R_DRAIN);
  assign words_left  = avail;
  assign pipe_empty  = !out_valid && !ram_valid;
  assign drained     = DRAIN && (rmode == R_DRAIN) && (rptr_gray == wsync_gray) && pipe_empty;
  assign r_stop      = r_running && far_down && !DRAIN || drained;

  // Words available, from a register, so the fetch and the reader's enables
  // start at a flop. It compares the pointer that this cycle's fetch leaves
  // with this cycle's copy of the write pointer, so a word is seen a cycle
  // after its pointer arrives. A session ends only through r_stop, which
  // clears the flag with the pointer.
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n)                  avail <= 1'b0;
    else if (r_stop || !r_active) avail <= 1'b0;
    else if (fetch)               avail <= rptr_gray_inc != wsync_gray;
    else                          avail <= rptr_gray != wsync_gray;
  end

  // Level counts every word not yet taken, one cycle late
  always_ff @(posedge rclk) begin
    if (r_active) r_level <= (wsync - rptr) + ptr_t'(out_valid) + ptr_t'(ram_valid);
    else          r_level <= '0;
  end

  // The read pointer is held at zero while the read side is idle, which a
  // read-domain reset makes it, so it needs no reset of its own
  always_ff @(posedge rclk) begin
    if (r_stop || rmode == R_IDLE) begin
      rptr          <= '0;
      rptr_gray     <= '0;
      rptr_gray_inc <= to_gray(ptr_t'(1));
    end else if (fetch) begin
      rptr          <= rptr + 1'b1;
      rptr_gray     <= rptr_gray_inc;
      rptr_gray_inc <= to_gray(rptr + ptr_t'(2));
    end
  end

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      r_link      <= LINK_DOWN;
      rmode       <= R_IDLE;
      r_running   <= 1'b0;
      settle      <= '0;
      flush_count <= '0;
      r_open      <= 1'b0;
      r_flush     <= 1'b0;
    end else begin
      r_flush <= 1'b0;

      if (r_stop) r_link <= (r_link == LINK_READY) ? LINK_DOWN : LINK_TEAR;

      // The link shows LINK_RUN a cycle after r_running rises, so the write
      // side never writes before a reader could see the read side running
      unique case (rmode)
        R_IDLE:   unique case (r_link)
                    LINK_DOWN:  if (r_far != LINK_RUN && r_hold_left == '0) r_link <= LINK_READY;
                    LINK_READY: if (far_up && wsync_gray == '0 && wsync == '0) begin
                                  rmode     <= R_RUN;
                                  r_running <= 1'b1;
                                end
                    default:    r_link <= LINK_DOWN;
                  endcase
        R_RUN:    if (far_down) begin
                    r_running <= 1'b0;
                    if (DRAIN) begin
                      rmode  <= R_SETTLE;
                      settle <= 2'(SETTLE);
                    end else begin
                      rmode  <= R_IDLE;
                    end
                  end else if (r_link == LINK_READY) begin
                    r_link <= LINK_RUN;
                  end
        // Let the last commit cross. The write side is stopped, so the
        // pointer copy then stays put and marks the end of the drain.
        R_SETTLE: if (settle == '0) begin
                    rmode  <= R_DRAIN;
                    r_open <= open_sync;
                  end else begin
                    settle <= settle - 1'b1;
                  end
        R_DRAIN:  if (drained) begin
                    rmode       <= R_FLUSH;
                    r_flush     <= 1'b1;
                    flush_count <= 3'(FLUSH);
                  end
        // Held for a few cycles at least, then until the reader lets go of
        // r_hold, so its record is taken before a new session starts
        R_FLUSH:  begin
                    if (r_link != LINK_DOWN) r_link <= LINK_DOWN;
                    if (flush_count != '0) begin
                      flush_count <= flush_count - 1'b1;
                    end else if (!r_hold) begin
                      rmode  <= R_IDLE;
                      r_open <= 1'b0;
                    end
                  end
        default:  begin
                    rmode     <= R_IDLE;
                    r_running <= 1'b0;
                  end
      endcase
`ifndef SYNTHESIS
      if (r_running != (rmode == R_RUN)) $error("%m: r_running differs from the read mode");
      if (avail && !r_active)            $error("%m: words shown available outside a session");
`endif
    end
  end

  if (!DRAIN) begin : g_no_drain
    logic unused_hold;

    assign unused_hold = r_hold;
  end

endmodule
