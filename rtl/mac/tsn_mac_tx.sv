// ----------------------------------------------------------------------------
// tsn_mac_tx.sv  -  transmit framing and RGMII output
// ----------------------------------------------------------------------------
// A frame starts once the TX FIFO holds all of its data words or START
// words, whichever is fewer. If a word is still missing when it is due, the
// frame ends with TX_ER, so a short or stale frame never leaves with a
// valid FCS.
//
// While check is high a frame in hand asks before it starts, through an
// entry of its own in the completion FIFO. The answer comes back as a flip
// of answer_go or answer_drop. A dropped frame is read out of the FIFO
// without a word reaching the pins, and its completion, with both the ask
// and underrun bits, is written once its last word is gone.
module tsn_mac_tx
  import tsn_pkg::*;
#(
  parameter int START   = 16,
  parameter int LEVEL_W = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clk_txc,
  input  logic               speed_1g,
  input  logic               enable,
  input  logic               check,
  input  logic               answer_go,
  input  logic               answer_drop,

  input  logic               r_running,
  input  logic               r_valid,
  input  word_t              r_data,
  output logic               r_ready,
  input  logic [LEVEL_W-1:0] r_level,

  output logic               done_stamp,
  output logic               done_valid,
  input  logic               done_ready,
  input  logic               done_running,
  output logic               done_underrun,
  output logic               done_ask,
  output logic               done_ts_req,
  output logic [7:0]         done_cookie,
  output logic [LEN_W-1:0]   done_length,

  output logic               rgmii_txc,
  output logic               rgmii_tx_ctl,
  output logic [3:0]         rgmii_txd
);

  // ==========================================================================
  // Byte timing
  // ==========================================================================
  // One byte per cycle at 1 Gb/s, one per ten cycles at 100 Mb/s. Speed is
  // taken only on an idle line after the gap, so a change (or a core reset
  // that restores the defaults) never splits a frame across two speeds. The
  // strobe is registered from the values that phase and speed take next.
  logic [3:0] phase;
  logic       strobe;
  logic       gigabit;
  logic       gigabit_next;
  logic       settled;
  logic [3:0] gap;
  logic       gap_zero;
  logic       out_en;

  // One-hot frame state
  logic       in_idle;
  logic       in_preamble;
  logic       in_data;
  logic       in_fcs;
  logic       in_discard;

  assign settled      = in_idle && gap_zero && !out_en;
  assign gigabit_next = settled ? speed_1g : gigabit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)             phase <= '0;
    else if (phase == 4'd9) phase <= '0;
    else                    phase <= phase + 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gigabit <= 1'b1;
      strobe  <= 1'b1;
    end else begin
      gigabit <= gigabit_next;
      strobe  <= gigabit_next || phase == 4'd8;
    end
  end

  // ==========================================================================
  // Word buffer
  // ==========================================================================
  // One word waits here ahead of the byte engine, so the FIFO read side
  // sees a ready that comes straight from a register.
  word_t hold;
  logic  hold_valid;
  logic  hold_data;
  logic  hold_take;
  logic  hold_meta;

  assign r_ready   = !hold_valid;
  assign hold_meta = hold.sof && !hold.eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_data  <= 1'b0;
    end else if (!r_running) begin
      hold_valid <= 1'b0;
      hold_data  <= 1'b0;
    end else if (r_valid && r_ready) begin
      hold_valid <= 1'b1;
      hold_data  <= !r_data.sof;
    end else if (hold_take) begin
      hold_valid <= 1'b0;
      hold_data  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_running && r_valid && r_ready) hold <= r_data;
  end

  // ==========================================================================
  // Start rule
  // ==========================================================================
  // The FIFO level arrives a cycle late, so it is added to the buffer flag
  // of that same cycle. The result is two cycles old and can only be low,
  // because no data word leaves while a frame waits to start.
  localparam int SUM_W = LEVEL_W + 1;

  logic             meta_loaded;
  logic             cut;
  logic [SUM_W-1:0] need;
  logic             held_count;
  logic             ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      held_count <= hold_valid && !hold_take;
      ready_q    <= meta_loaded && !cut && (SUM_W'(r_level) + SUM_W'(held_count) >= need);
    end
  end

  // ==========================================================================
  // Frame engine
  // ==========================================================================
  // The next frame's metadata word is taken during the gap, so back-to-back
  // frames leave exactly IFG_BYTES idle bytes between them. The FCS is
  // folded in from the output byte, a byte behind the data.
  // A frame starts only while the port is enabled and otherwise waits in
  // hand, so a disable never cuts a frame and never loses the one behind.
  // After a disable the scheduler decides whether it still fits its gate.
  tx_meta_t         meta;
  logic             meta_nonzero;
  logic [LEN_W-1:0] left;
  logic             data_left;
  logic             more_left;
  logic [5:0]       sent;
  logic             sent_done;
  logic [31:0]      word;
  logic [1:0]       lane;
  logic [2:0]       step;
  logic [31:0]      crc;
  logic [31:0]      crc_next;
  logic             crc_on;
  logic [7:0]       next_byte;
  logic [7:0]       out_byte;
  logic             out_er;
  tx_meta_t         head_meta;
  localparam int SHORT_W = $clog2(4 * START);

  logic [SHORT_W:0] short_words;
  logic             need_word;
  logic             need_word_next;
  logic             word_missing;
  logic             byte_step;

  logic             take_meta;
  logic             ask;
  logic             asked;
  logic             cleared;
  logic             go_seen;
  logic             drop_seen;
  logic             answer_now;
  logic             drop_held;
  logic             dropping;
  logic             drop_end;
  logic             start_frame;
  logic             sfd_step;
  logic             underrun;
  logic             data_end;
  logic             fcs_end;
  logic             discard_end;

  logic [34:0]      unused_fields;

  tsn_crc32 u_crc (.crc(crc), .data(out_byte), .next(crc_next));

  // The byte count comes from the metadata, not from the eof word
  assign unused_fields = {hold.cnt, meta.tc, meta.reserved, head_meta.ts_req, head_meta.cookie,
                          head_meta.tc, head_meta.reserved};

  always_comb begin
    head_meta    = hold.data;
    short_words  = ((SHORT_W + 1)'(head_meta.length[SHORT_W-1:0]) + (SHORT_W + 1)'(3)) >> 2;
    word_missing = need_word && !(hold_data && !cut);
    byte_step    = in_data && strobe && !word_missing;
    next_byte    = !data_left     ? 8'h00
                 : (lane == 2'd0) ? hold.data[31:24]
                 : word[31 - 8 * lane -: 8];

    answer_now   = asked && (answer_go != go_seen || answer_drop != drop_seen);
    drop_held    = answer_now && answer_drop != drop_seen && !cut;
    ask          = in_idle && gap_zero && ready_q && !cut && enable && check && !cleared && !asked &&
                   done_ready && done_running;
    start_frame  = in_idle && strobe && gap_zero && ready_q && !cut && enable && !asked &&
                   (cleared || !check);
    sfd_step     = in_preamble && strobe && step == 3'd7;
    underrun     = in_data && strobe && word_missing;
    data_end     = byte_step && !more_left && sent_done;
    fcs_end      = in_fcs && strobe && step == 3'd3;
    discard_end  = in_discard && hold_valid && (hold.sof || hold.eof);
    drop_end     = dropping && discard_end;

    take_meta    = in_idle && hold_valid && !meta_loaded && !cut;
    hold_take    = take_meta
                || byte_step  && need_word
                || in_discard && hold_valid && !hold.sof;
  end

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_idle     <= 1'b1;
      in_preamble <= 1'b0;
      in_data     <= 1'b0;
      in_fcs      <= 1'b0;
      in_discard  <= 1'b0;
    end else begin
      in_idle     <= in_idle && !start_frame && !drop_held || fcs_end || discard_end;
      in_preamble <= in_preamble && !sfd_step || start_frame;
      in_data     <= in_data && !underrun && !data_end || sfd_step;
      in_fcs      <= in_fcs && !fcs_end || data_end;
      in_discard  <= in_discard && !discard_end || underrun || drop_held;
    end
  end

  // Gap and step counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap      <= '0;
      gap_zero <= 1'b1;
      step     <= '0;
    end else begin
      if (fcs_end || discard_end) begin
        gap      <= 4'(IFG_BYTES);
        gap_zero <= 1'b0;
      end else if (in_idle && strobe && !gap_zero) begin
        gap      <= gap - 1'b1;
        gap_zero <= gap == 4'd1;
      end

      if (start_frame)                             step <= 3'd1;
      else if (data_end)                           step <= '0;
      else if (strobe && (in_preamble || in_fcs)) step <= step + 1'b1;
    end
  end

  // Metadata and words
  // Words after a TX FIFO reset belong to new frames, so a frame in hand
  // when the FIFO went down never takes another word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_loaded <= 1'b0;
      cut         <= 1'b0;
    end else begin
      if (!r_running && (meta_loaded || !in_idle)) cut <= 1'b1;
      else if (in_idle && cut && r_running)         cut <= 1'b0;

      if (in_idle && cut || sfd_step || drop_held) meta_loaded <= 1'b0;
      else if (take_meta && hold_meta)             meta_loaded <= 1'b1;
    end
  end

  // Question and answer. The answer toggles are followed while no question
  // is open, so a late flip from before a reset is never taken as an
  // answer. A go holds only while the port stays enabled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asked     <= 1'b0;
      cleared   <= 1'b0;
      dropping  <= 1'b0;
      go_seen   <= 1'b0;
      drop_seen <= 1'b0;
    end else begin
      if (!asked || answer_now) begin
        go_seen   <= answer_go;
        drop_seen <= answer_drop;
      end

      if (cut || !r_running)   asked <= 1'b0;
      else if (ask)            asked <= 1'b1;
      else if (answer_now)     asked <= 1'b0;

      if (cut || !enable || start_frame)             cleared <= 1'b0;
      else if (answer_now && answer_go != go_seen)   cleared <= 1'b1;

      if (!r_running || drop_end) dropping <= 1'b0;
      else if (drop_held)         dropping <= 1'b1;
    end
  end

  // The metadata, the start threshold and the word counted out take no
  // reset, since they are loaded before the frame that reads them starts
  always_ff @(posedge clk) begin
    if (!(in_idle && cut || sfd_step) && take_meta && hold_meta) begin
      meta         <= hold.data;
      meta_nonzero <= head_meta.length != '0;
      need         <= (head_meta.length > LEN_W'(4 * START - 4)) ? SUM_W'(START) : SUM_W'(short_words);
    end

    if (byte_step && need_word) word <= hold.data;
  end

  // Byte counters. A word is due at lane 0 while data is left, a flag
  // kept a byte ahead.
  assign need_word_next = lane == 2'd3 && data_left && more_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_left <= 1'b0;
      more_left <= 1'b0;
      sent_done <= 1'b0;
      need_word <= 1'b0;
    end else if (sfd_step) begin
      data_left <= meta_nonzero;
      more_left <= meta.length > LEN_W'(1);
      sent_done <= 1'b0;
      need_word <= meta_nonzero;
    end else if (byte_step) begin
      need_word <= need_word_next;
      if (!sent_done) sent_done <= sent == 6'(MIN_FRAME - 2);
      if (data_left) begin
        data_left <= more_left;
        more_left <= left > LEN_W'(2);
      end
    end
  end

  // The counts themselves start again at every SFD, so they take no reset
  always_ff @(posedge clk) begin
    if (sfd_step) begin
      left <= meta.length;
      sent <= '0;
      lane <= '0;
    end else if (byte_step) begin
      lane <= lane + 1'b1;
      if (!sent_done) sent <= sent + 1'b1;
      if (data_left)  left <= left - 1'b1;
    end
  end

  // Output byte and FCS. The first FCS byte takes the last data byte from
  // the output register, the other three shift out of the finished CRC.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_byte <= '0;
      out_en   <= 1'b0;
      out_er   <= 1'b0;
      crc_on   <= 1'b0;
    end else begin
      if (start_frame)                 out_byte <= 8'h55;
      else if (sfd_step)               out_byte <= 8'hD5;
      else if (in_data && strobe)      out_byte <= word_missing ? 8'h00 : next_byte;
      else if (in_fcs && strobe)       out_byte <= (step == 3'd0) ? ~crc_next[7:0] : ~crc[15:8];

      if (start_frame)                               out_en <= 1'b1;
      else if (strobe && (in_idle || in_discard))    out_en <= 1'b0;

      if (underrun)                                  out_er <= 1'b1;
      else if (strobe && (in_idle || in_discard))    out_er <= 1'b0;

      if (sfd_step)                 crc_on <= 1'b0;
      else if (in_data && strobe)   crc_on <= 1'b1;
      else if (in_fcs && strobe)    crc_on <= 1'b0;
    end
  end

  // The CRC is set at every SFD, so it takes no reset
  always_ff @(posedge clk) begin
    if (sfd_step)                           crc <= '1;
    else if (in_data && strobe && crc_on)   crc <= crc_next;
    else if (in_fcs && strobe)              crc <= (step == 3'd0) ? crc_next : crc >> 8;
  end

  // Completions. The SFD time goes into the completion FIFO at the SFD, and
  // the rest of the entry follows a cycle after the frame end into the same
  // slot, since nothing else is pushed in between. The metadata holds until
  // then, because the next one is taken on an idle line at the earliest. A
  // frame that finds the FIFO full at its SFD, or that sees it reset,
  // writes no entry. A question, and the end of a dropped frame, find the
  // FIFO empty, because every entry before them has been read.
  logic stamp_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_ok      <= 1'b0;
      done_valid    <= 1'b0;
      done_underrun <= 1'b0;
      done_ask      <= 1'b0;
    end else begin
      if (!done_running) stamp_ok <= 1'b0;
      else if (sfd_step) stamp_ok <= done_ready;
      done_valid    <= (underrun || fcs_end) && stamp_ok || ask || drop_end;
      done_underrun <= underrun || drop_end;
      done_ask      <= ask || drop_end;
    end
  end

  assign done_stamp    = sfd_step && done_ready;
  assign done_ts_req   = meta.ts_req;
  assign done_cookie   = meta.cookie;
  assign done_length   = meta.length;

  // ==========================================================================
  // Output registers
  // ==========================================================================
  logic [3:0] txd_rise;
  logic [3:0] txd_fall;
  logic       ctl_rise;
  logic       ctl_fall;
  logic [3:0] nibble;

  assign nibble = (phase < 4'd5) ? out_byte[3:0] : out_byte[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txd_rise <= '0;
      txd_fall <= '0;
      ctl_rise <= 1'b0;
      ctl_fall <= 1'b0;
    end else begin
      txd_rise <= gigabit ? out_byte[3:0] : nibble;
      txd_fall <= gigabit ? out_byte[7:4] : nibble;
      ctl_rise <= out_en;
      ctl_fall <= out_en ^ out_er;
    end
  end

  tsn_oddr #(.WIDTH(5)) u_data_oddr (
    .clk (clk),
    .d0  ({ctl_rise, txd_rise}),
    .d1  ({ctl_fall, txd_fall}),
    .q   ({rgmii_tx_ctl, rgmii_txd})
  );

  // ==========================================================================
  // TXC
  // ==========================================================================
  // The 25 MHz pattern crosses from tx to txc through falling-edge registers,
  // which leaves 6 ns to the next txc edge instead of 2 ns. Within each
  // 40 ns nibble TXC rises 18 ns after the data changes.
  logic [1:0] pattern;
  logic [1:0] pattern_fall;
  logic [2:0] nibble_phase;

  assign nibble_phase = (phase < 4'd5) ? phase[2:0] : 3'(phase - 4'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern <= 2'b10;
    end else if (gigabit) begin
      pattern <= 2'b10;
    end else begin
      unique case (nibble_phase)
        3'd2, 3'd3: pattern <= 2'b11;
        3'd4:       pattern <= 2'b10;
        default:    pattern <= 2'b00;
      endcase
    end
  end

  // No reset here: the reset net would be timed to the falling edge across
  // the die, and the register follows the reset value of pattern anyway.
  always_ff @(negedge clk) pattern_fall <= pattern;

  tsn_oddr #(.WIDTH(1)) u_txc_oddr (
    .clk (clk_txc),
    .d0  (pattern_fall[1]),
    .d1  (pattern_fall[0]),
    .q   (rgmii_txc)
  );

endmodule
