// ----------------------------------------------------------------------------
// tsn_sched_select.sv  -  credit-based shapers, fit check, strict priority
// ----------------------------------------------------------------------------
module tsn_sched_select
  import tsn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [31:0]                   now_ns,
  input  logic                          time_restart,
  input  logic                          port_up,
  input  logic                          tx_up,
  input  logic                          speed_1g,

  input  logic [CLASSES-1:0]            head_valid,
  input  logic [CLASSES-1:0][LEN_W-1:0] head_wire_len,
  output logic                          deq_valid,
  output logic [2:0]                    deq_tc,
  input  logic                          deq_ready,
  output logic                          drop_valid,
  output logic [2:0]                    drop_tc,
  input  logic                          tx_done,
  input  logic                          tx_ask,
  output logic                          tx_check,
  output logic                          tx_go,
  output logic                          tx_drop,
  output logic                          held_drop_valid,
  output logic [2:0]                    held_drop_tc,

  input  logic [CLASSES-1:0]            gates,
  input  logic [CLASSES-1:0][31:0]      limit,
  input  logic                          unlimited,
  input  logic                          limit_lowered,
  input  logic                          engine_restart,
  input  logic                          window_valid,
  output logic [2:0]                    window_class,
  input  logic [31:0]                   window_word,
  input  logic                          window_ready,

  input  logic [CLASSES-1:0]            class_cbs,
  input  logic                          slope_we,
  input  logic [3:0]                    slope_class,
  input  logic [31:0]                   slope_word,
  input  logic                          delay_load,
  input  logic                          guard_load,
  input  logic [31:0]                   setting_word,

  output logic [2:0]                    credit_class,
  output logic [31:0]                   credit_word,
  output logic                          deq_event,
  output logic [2:0]                    deq_event_tc
);

  // The shifted start adds to the latest start the guard band, the
  // preamble, the age of the time sample behind a decision (seven cycles
  // at +1000 ppm and 1 ns of truncation, 91 ns) and 1000 ppm of the
  // longest frame for the time base's rate bound (16 and 128 ns).
  localparam logic [31:0] SHIFT_1G   = 32'd64 + 32'd91 + 32'd16;
  localparam logic [31:0] SHIFT_100M = 32'd640 + 32'd91 + 32'd128;

  // Gap from a tx_done to the start of the frame still outstanding,
  // 14 byte times
  localparam logic [31:0] ANCHOR_1G   = 32'd112;
  localparam logic [31:0] ANCHOR_100M = 32'd1120;

  // Cycles held after a handshake, a lowered limit, a time restart, a
  // speed change and the last step of an anchor
  localparam logic [3:0] HOLD_DEQUEUE = 4'd6;
  localparam logic [3:0] HOLD_LOWERED = 4'd2;
  localparam logic [3:0] HOLD_RESTART = 4'd4;
  localparam logic [3:0] HOLD_SPEED   = 4'd10;
  localparam logic [3:0] HOLD_ANCHOR  = 4'd3;

  // A dequeued class counts as queued for 13 cycles, over the queue's
  // refill gap, so its credit is not restarted before the charge lands.
  localparam logic [3:0] RECENT = 4'd12;

  localparam logic [2:0] DROP_GAP = 3'd7;

  localparam logic [2:0] NONE = 3'b100;

  // byte times in units of 8 ns
  function automatic logic [14:0] byte_units(input logic [11:0] bytes, input logic fast);
    return fast ? 15'(bytes) : {bytes, 3'b0} + {2'b0, bytes, 1'b0};
  endfunction

  function automatic logic [17:0] advance_ns(input logic [17:0] time_ns);
    return time_ns + {9'b0, time_ns[17:9]} + 18'd8;
  endfunction

  // ==========================================================================
  // Settings
  // ==========================================================================
  // The shifted start's sum follows the guard band a cycle later, and the
  // window rule's sum follows it a cycle after that. The register block
  // reloads the settings after every speed change.
  logic [31:0] start_delay;
  logic [31:0] guard_band;
  logic [31:0] start_shift;      // guard band + SHIFT
  logic [31:0] window_need;      // start delay + guard band + SHIFT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 32'd512;
      guard_band  <= 32'd64;
    end else begin
      if (delay_load) start_delay <= setting_word;
      if (guard_load) guard_band  <= setting_word;
    end
  end

  always_ff @(posedge clk) begin
    start_shift <= guard_band + (speed_1g ? SHIFT_1G : SHIFT_100M);
    window_need <= start_delay + start_shift;
  end

  // ==========================================================================
  // Port state
  // ==========================================================================
  // Frames are dequeued only while the link is up and the TX path is out of
  // reset. From a drop of either until no frame is outstanding, the MAC
  // asks before it starts a frame, and nothing is dequeued. A frame held in
  // the TX path across a disable was fitted for a start that has passed.
  logic path_up;
  logic [1:0] outstanding;

  assign path_up = port_up & tx_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                    tx_check <= 1'b1;
    else if (!path_up)             tx_check <= 1'b1;
    else if (outstanding == 2'd0)  tx_check <= 1'b0;
  end

  // ==========================================================================
  // Priority pick
  // ==========================================================================
  logic [CLASSES-1:0] eligible;
  logic [3:0]         hold_left;
  logic               hold_now;
  logic               handshake;
  logic [2:0]         winner;

  always_comb begin
    winner = '0;
    for (int c = 0; c < CLASSES; c++)
      if (eligible[c]) winner = 3'(c);
  end

  assign deq_valid = path_up & ~tx_check & (outstanding != 2'd2) & ~hold_now & (hold_left == '0) & (|eligible);
  assign deq_tc    = winner;
  assign handshake = deq_valid & deq_ready;

  // ==========================================================================
  // Handshake pipeline
  // ==========================================================================
  // The advance of a dequeued frame is formed in the cycle after the
  // handshake and added to the latest start in the cycle after that. The
  // head unit takes the class's next head in the fifth cycle.
  logic [11:0]      deq_bytes;        // wire length + preamble + gap
  logic [2:0]       deq_class;
  logic [4:1]       step;
  logic [17:0]      advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) step <= '0;
    else        step <= {step[3:1], handshake};
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      deq_bytes <= 12'(head_wire_len[winner]) + 12'd20;
      deq_class <= winner;
    end
    if (step[1])
      advance <= advance_ns({byte_units(deq_bytes, speed_1g), 3'b0});
  end

  assign deq_event    = step[1];
  assign deq_event_tc = deq_class;

  // ==========================================================================
  // Latest start
  // ==========================================================================
  // The latest start is the later of now + start delay, registered first,
  // and the estimated end of the frame in progress plus the gap. A tx_done
  // that leaves a frame outstanding anchors it again in three steps: the
  // start delay bound of that frame, kept from its dequeue, then the later
  // of that and now + 14 byte times, then plus the frame's advance.
  logic [31:0] latest_start;
  logic [31:0] earliest;
  logic        gap_next;
  logic [31:0] bound;
  logic        bound_fresh;
  logic [31:0] candidate;
  logic [7:0]  lead;             // candidate less latest start, bits 31:24
  logic        restart_q;
  logic        anchor_due;
  logic        anchor_bound, anchor_gap, anchor_advance;   // its three steps
  logic        done_leaves_frame;

  assign candidate = anchor_bound ? bound : earliest;
  assign lead      = 8'((candidate - latest_start) >> 24);

  assign done_leaves_frame = tx_done & path_up & ~tx_check & bound_fresh &
                             ((outstanding == 2'd2) | ((outstanding == 2'd1) & handshake));
  assign anchor_bound      = anchor_due & ~step[1] & ~step[2];
  assign gap_next          = anchor_bound & ~restart_q & ~time_restart & ~tx_check;

  // A start more than 2^24 ns ahead is left over from a time jump, since
  // two outstanding frames end within 260 us. The modular compare alone
  // would hold it for up to 2^31 ns. While the MAC must ask, the latest
  // start is now + start delay, the start assumed for a held frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_start   <= '0;
      restart_q      <= 1'b0;
      anchor_due     <= 1'b0;
      anchor_gap     <= 1'b0;
      anchor_advance <= 1'b0;
      bound_fresh    <= 1'b0;
    end else begin
      restart_q      <= time_restart;
      anchor_gap     <= anchor_bound & ~restart_q;
      anchor_advance <= anchor_gap & ~restart_q;

      if (restart_q || tx_check)
        latest_start <= earliest;
      else if (step[2] || anchor_advance)
        latest_start <= latest_start + 32'(advance);
      else if (anchor_bound || !lead[7] || !(&lead[6:0]))
        latest_start <= candidate;

      if (restart_q || !path_up)  anchor_due <= 1'b0;
      else if (done_leaves_frame) anchor_due <= 1'b1;
      else if (anchor_bound)      anchor_due <= 1'b0;

      if (restart_q)    bound_fresh <= 1'b0;
      else if (step[2]) bound_fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    earliest <= now_ns + (gap_next ? (speed_1g ? ANCHOR_1G : ANCHOR_100M) : start_delay);
    if (step[2]) bound <= earliest;
  end

  // ==========================================================================
  // Fit
  // ==========================================================================
  // Room of each class: sign, bits 30:18 not all zero, and bits 17:3 of
  // its close limit less the shifted start. A frame time never reaches
  // 2^18 ns.
  logic [31:0]              shifted;
  logic [CLASSES-1:0]       room_negative, room_far;
  logic [CLASSES-1:0][14:0] room_units;
  logic [CLASSES-1:0][14:0] frame_time;
  logic [CLASSES-1:0]       fits;

  always_ff @(posedge clk) begin
    shifted <= latest_start + start_shift;
    for (int c = 0; c < CLASSES; c++) begin
      room_negative[c] <= 1'((limit[c] - shifted) >> 31);
      room_far[c]      <= 13'((limit[c] - shifted) >> 18) != '0;
      room_units[c]    <= 15'((limit[c] - shifted) >> 3);
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++)
      fits[c] = ~room_negative[c] & (room_far[c] | (room_units[c] >= frame_time[c]));
  end

  // ==========================================================================
  // Head unit
  // ==========================================================================
  // One class per cycle: the dequeued class when its next head is due,
  // else the highest head not yet timed, else the next class in turn for
  // the window rule. The frame time is formed in the cycle after the pick.
  logic [2:0]         head_pick;
  logic [2:0]         head_turn;
  logic [CLASSES-1:0] timed;
  logic [CLASSES-1:0] untimed;
  logic [CLASSES-1:0] timed_clear;
  logic [LEN_W-1:0]   head_len;
  logic [14:0]        head_units;
  logic [14:0]        head_units_q;
  logic               speed_sel;
  logic               speed_change;
  logic [3:0]         retime_left;

  assign speed_change = speed_1g != speed_sel;
  assign head_len     = head_wire_len[head_pick];
  assign head_units   = byte_units(12'(head_len), speed_1g);
  assign window_class = head_pick;

  always_comb begin
    untimed = head_valid & ~timed;
    untimed[head_pick] = 1'b0;
    for (int c = 0; c < CLASSES; c++)
      timed_clear[c] = ~head_valid[c] | speed_change | (handshake & (winner == 3'(c))) |
                       (drop_valid & (drop_tc == 3'(c)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pick   <= 3'd7;
      head_turn   <= 3'd7;
      timed       <= '0;
      speed_sel   <= 1'b1;
      retime_left <= '0;
    end else begin
      if (step[4]) begin
        head_pick <= deq_class;
      end else if (|untimed) begin
        for (int c = 0; c < CLASSES; c++)
          if (untimed[c]) head_pick <= 3'(c);
      end else begin
        head_pick <= head_turn;
        head_turn <= head_turn - 3'd1;
      end

      for (int c = 0; c < CLASSES; c++)
        if (timed_clear[c])            timed[c] <= 1'b0;
        else if (head_pick == 3'(c))   timed[c] <= 1'b1;

      speed_sel <= speed_1g;
      if (speed_change)          retime_left <= HOLD_SPEED;
      else if (retime_left != 0) retime_left <= retime_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    frame_time[head_pick] <= head_units;
    head_units_q          <= head_units;
  end

  // ==========================================================================
  // Window rule
  // ==========================================================================
  // A head that the fit would refuse even at the opening of the longest
  // window of its class, with now + start delay as the latest start, can
  // never be sent and is dropped. The window is read from the register
  // block's copy as the head unit picks the class, and the drop is decided
  // two stages later. Drops are kept 8 cycles apart for the register
  // block's counters.
  logic [31:0] window_q;
  logic        window_read;
  logic [2:0]  check_class, drop_class;
  logic        too_long;
  logic [2:0]  drop_wait;
  logic        drop_now;
  logic [29:0] window_left;      // window less window_need, in units of 8 ns
  logic        window_short;

  assign window_left  = 30'(({1'b0, window_q} - {1'b0, window_need}) >> 3);
  assign window_short = window_left[29] | ((window_left[28:15] == '0) & (window_left[14:0] < head_units_q));
  assign drop_now    = too_long & timed[drop_class] & head_valid[drop_class] & window_valid &
                       ~unlimited & (drop_wait == '0) & ~drop_valid & (retime_left == '0) &
                       ~speed_change & ~(handshake & (winner == drop_class));

  always_ff @(posedge clk) begin
    window_q    <= window_word;
    check_class <= head_pick;
    drop_class  <= check_class;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read <= 1'b0;
      too_long    <= 1'b0;
      drop_wait   <= '0;
      drop_valid  <= 1'b0;
      drop_tc     <= '0;
    end else begin
      window_read <= window_ready & head_valid[head_pick];
      too_long    <= window_read & window_short;
      drop_valid  <= drop_now;
      if (drop_now) begin
        drop_tc   <= drop_class;
        drop_wait <= DROP_GAP;
      end else if (drop_wait != '0) begin
        drop_wait <= drop_wait - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Credit rotation
  // ==========================================================================
  // One update starts per cycle, 7 down to 0. A dequeued class's charge is
  // inserted in the cycle after the handshake, holding the rotation, unless
  // its own update comes within three cycles. The class of stage 0, its
  // slopes and the charge are decided a cycle ahead, the slopes from the
  // count that the class will hold in stage 0.
  logic [CLASSES-1:0]      cbs;              // class modes, a cycle after the register
  logic [CLASSES-1:0]      cbs_before;
  logic [CLASSES-1:0]      mode_change;
  logic [CLASSES-1:0][4:0] count;            // earning cycles not yet stored
  logic [CLASSES-1:0][4:0] count_next;
  logic [CLASSES-1:0]      negative;         // stored credit below zero
  logic [CLASSES-1:0]      restarted;
  logic [CLASSES-1:0]      zero_due;
  logic [CLASSES-1:0]      recent;
  logic [3:0]              recent_left;
  logic [CLASSES-1:0]      waiting, earning, restarting;
  logic [CLASSES-1:0][2:0] index;            // crossing index, NONE or 0 to 3
  logic [CLASSES-1:0]      credit_ok;
  logic [CLASSES-1:0]      slope_write;      // the cycle after a slope write

  logic [2:0]  turn;                          // next class of the rotation
  logic [2:0]  class0;
  logic        take8, take16, charge0;
  logic        charge_pend;
  logic [2:0]  charge_tc;
  logic        charge_now, insert, own_soon;
  logic [4:0]  turn_base;                     // count of the next class in turn
  logic        turn_earning, turn_zero;
  logic        turn_take8, turn_take16;

  assign mode_change = cbs ^ cbs_before;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      waiting[c]     = head_valid[c] | recent[c];
      restarting[c]  = ~waiting[c] & ~negative[c];
      earning[c]     = gates[c] & (waiting[c] | negative[c]);
    end
  end

  assign charge_now = handshake & cbs[winner];
  assign own_soon   = (winner == turn) | (winner == turn - 3'd1) | (winner == turn - 3'd2);
  assign insert     = charge_now & ~own_soon;

  // The count that the next class will hold in its stage 0 is its count
  // plus this cycle's earning. Its slopes are decided from the parts, so
  // the decision waits for no adder.
  assign turn_base    = count[turn];
  assign turn_earning = earning[turn];
  assign turn_zero    = restarting[turn] | ~cbs[turn] | mode_change[turn];
  assign turn_take16  = ~turn_zero & (turn_base[4] | ((turn_base == 5'd15) & turn_earning));
  assign turn_take8   = ~turn_zero & ~turn_base[4] &
                        ((turn_base[3] & ~((&turn_base[2:0]) & turn_earning)) |
                         ((turn_base == 5'd7) & turn_earning));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cbs         <= '0;
      cbs_before  <= '0;
      slope_write <= '0;
      turn        <= 3'd7;
      class0      <= 3'd0;
      take8       <= 1'b0;
      take16      <= 1'b0;
      charge0     <= 1'b0;
      charge_pend <= 1'b0;
      charge_tc   <= '0;
      recent      <= '0;
      recent_left <= '0;
    end else begin
      cbs        <= class_cbs;
      cbs_before <= cbs;
      for (int c = 0; c < CLASSES; c++)
        slope_write[c] <= slope_we & (slope_class == {1'b0, 3'(c)});

      if (insert) begin
        class0  <= winner;
        take8   <= 1'b0;
        take16  <= 1'b0;
        charge0 <= 1'b1;
      end else begin
        class0  <= turn;
        take8   <= turn_take8;
        take16  <= turn_take16;
        charge0 <= (charge_pend & (charge_tc == turn)) | (charge_now & (winner == turn));
        turn    <= turn - 3'd1;
      end

      if (charge_now && !insert && winner != turn) begin
        charge_pend <= 1'b1;
        charge_tc   <= winner;
      end else if ((!insert && charge_tc == turn) || mode_change[charge_tc]) begin
        charge_pend <= 1'b0;
      end

      if (recent_left != '0) recent_left <= recent_left - 4'd1;
      else                   recent      <= '0;
      if (handshake) begin
        recent         <= '0;
        recent[winner] <= 1'b1;
        recent_left    <= RECENT;
      end
    end
  end

  // ==========================================================================
  // Credit stage 0
  // ==========================================================================
  // Slope read and addend. A restart, a mode change and a strict class
  // replace the stored credit by zero before the addend.
  logic [31:0]        slope_mem [CLASSES];
  logic [31:0]        slope0;
  logic               restart0, slopes0;
  logic [35:0]        slope_sum0;
  logic [14:0]        charge_bits;
  logic signed [37:0] addend0;

  always_ff @(posedge clk) begin
    if (slope_we && !slope_class[3]) slope_mem[slope_class[2:0]] <= slope_word;
  end

  assign slope0      = slope_mem[class0];
  assign restart0    = restarted[class0] | restarting[class0] | zero_due[class0] |
                       mode_change[class0] | ~cbs[class0];
  assign slopes0     = (take8 | take16) & ~restarting[class0];
  assign slope_sum0  = ~slopes0 ? '0 : take16 ? {slope0, 4'b0} : {1'b0, slope0, 3'b0};
  assign charge_bits = {deq_bytes, 3'b0};
  assign addend0     = !cbs[class0] ? '0 :
                       $signed({2'b0, slope_sum0}) - $signed({3'b0, charge0 ? charge_bits : 15'd0, 20'b0});

  always_ff @(posedge clk) begin
    count <= count_next;
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      count_next[c] = count[c] + {4'b0, earning[c]};
      if (class0 == 3'(c)) count_next[c] = count_next[c] - {take16, take8, 3'b0};
      if (restarting[c] || !cbs[c] || mode_change[c]) count_next[c] = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted <= '0;
      zero_due  <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (class0 == 3'(c))     zero_due[c]  <= 1'b0;
        else if (mode_change[c]) zero_due[c]  <= 1'b1;
        if (class0 == 3'(c))     restarted[c] <= 1'b0;
        else if (restarting[c])  restarted[c] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Credit stages 1 to 3
  // ==========================================================================
  // Stage 1 reads, adds, saturates and writes the credit. Stage 2 takes
  // its sign and adds 4 and 8 slopes to a negative result, stage 3 adds 12,
  // for the crossing index. The sign waits for stage 2 to keep the index
  // off the credit adder. A credit below -2^37 cannot reach zero within 12
  // slopes, so the sums are 38 bits wide.
  logic [43:0]        credit_mem [CLASSES];
  logic [2:0]         class1, class2, class3;
  logic               valid1, valid2, valid3;
  logic               base_zero1;
  logic signed [37:0] addend1;
  logic [31:0]        slope1, slope2, slope3;
  logic [43:0]        credit_now;
  logic signed [45:0] credit_sum;
  logic [43:0]        credit_next;
  logic [37:0]        credit2, reach8_3;
  logic [37:0]        reach8;
  logic               short4, short8, short12;
  logic               settled2, reachable2;    // credit of stage 2 zero or more, above -2^37
  logic [CLASSES-1:0] kill;

  always_comb begin
    for (int c = 0; c < CLASSES; c++)
      kill[c] = mode_change[c] | (handshake & (winner == 3'(c))) | slope_write[c] | (class0 == 3'(c));
  end

  assign credit_now   = credit_mem[class1];
  assign credit_word  = credit_now[43:12];
  assign credit_class = class1;

  always_comb begin
    credit_sum = (base_zero1 ? 46'sd0 : 46'($signed(credit_now))) + 46'(addend1);
    if (credit_sum[45:43] == 3'b000 || credit_sum[45:43] == 3'b111)
      credit_next = credit_sum[43:0];
    else
      credit_next = {credit_sum[45], {43{~credit_sum[45]}}};
  end

  always_ff @(posedge clk) begin
    credit_mem[class1] <= credit_next;
  end

  assign reach8  = credit2 + {3'b0, slope2, 3'b0};
  assign short4  = 1'((credit2 + {4'b0, slope2, 2'b0}) >> 37);
  assign short8  = reach8[37];
  assign short12 = 1'((reach8_3 + {4'b0, slope3, 2'b0}) >> 37);

  always_ff @(posedge clk) begin
    addend1    <= addend0;
    slope1     <= slope0;
    credit2    <= credit_next[37:0];
    settled2   <= ~credit_sum[45];
    reachable2 <= &credit_next[42:37];
    slope2     <= slope1;
    reach8_3   <= reach8;
    slope3     <= slope2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class1     <= '0;
      class2     <= '0;
      class3     <= '0;
      valid1     <= 1'b0;
      valid2     <= 1'b0;
      valid3     <= 1'b0;
      base_zero1 <= 1'b1;
      negative   <= '0;
    end else begin
      class1     <= class0;
      base_zero1 <= restart0;
      valid1     <= ~(mode_change[class0] | (handshake & (winner == class0)) | slope_write[class0]);
      class2     <= class1;
      valid2     <= valid1 & ~kill[class1];
      class3     <= class2;
      valid3     <= valid2 & ~kill[class2] & ~settled2 & reachable2 & short8;
      negative[class1] <= credit_sum[45];
    end
  end

  // Crossing index of each class, in order of precedence: a mode change
  // gives 0, a handshake none, a slope write none while the credit is
  // negative, stage 0 carries the index over to the new count, a restart
  // gives 0, and stages 2 and 3 replace none by their result.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (mode_change[c]) begin
        index[c] <= 3'd0;
      end else if (handshake && winner == 3'(c)) begin
        index[c] <= NONE;
      end else if (slope_write[c] && negative[c]) begin
        index[c] <= NONE;
      end else if (class0 == 3'(c)) begin
        if (charge0)
          index[c] <= NONE;
        else if (restart0)
          index[c] <= 3'd0;
        else if (slopes0 && !index[c][2])
          index[c] <= take16 ? 3'd0 : (index[c][1] ? {1'b0, 1'b0, index[c][0]} : 3'd0);
      end else if (restarting[c]) begin
        index[c] <= 3'd0;
      end else if (index[c][2] && !slope_write[c]) begin
        if (valid2 && class2 == 3'(c) && settled2)
          index[c] <= 3'd0;
        else if (valid2 && class2 == 3'(c) && reachable2 && !short4)
          index[c] <= 3'd1;
        else if (valid2 && class2 == 3'(c) && reachable2 && !short8)
          index[c] <= 3'd2;
        else if (valid3 && class3 == 3'(c) && !short12)
          index[c] <= 3'd3;
      end
    end
  end

  // ==========================================================================
  // Held frames
  // ==========================================================================
  // The class and wire length of each outstanding frame, oldest first. A
  // question from the MAC follows every completion before it, so it always
  // concerns the oldest. The frame is fitted from the room of its class in
  // the first cycle without a hold and must find its gate open. It is
  // dropped if it does not fit, because the frames of every class behind
  // it in the TX path would wait with it for a later window. A dropped
  // frame stays outstanding until the MAC has read it out, so nothing new
  // is fitted while its words still fill the TX FIFO.
  logic [1:0][2:0]       held_class;
  logic [1:0][LEN_W-1:0] held_len;
  logic                  frame_gone;
  logic                  ask_pend;
  logic                  ask_take;
  logic                  ask_q;
  logic                  ask_held;
  logic                  ask_gate;
  logic                  ask_negative;
  logic                  ask_far;
  logic [14:0]           ask_room;
  logic [14:0]           ask_units;
  logic                  ask_fits;
  logic                  held_drop;

  assign ask_fits   = ask_gate & (unlimited | (~ask_negative & (ask_far | (ask_room >= ask_units))));
  assign ask_take   = (tx_ask | ask_pend) & ~hold_now & (hold_left == '0);
  assign held_drop  = ask_q & ask_held & ~ask_fits;
  assign frame_gone = tx_done & (outstanding != '0);

  always_ff @(posedge clk) begin
    if (handshake && !frame_gone && outstanding == 2'd0 || handshake && frame_gone && outstanding == 2'd1) begin
      held_class[0] <= winner;
      held_len[0]   <= head_wire_len[winner];
    end else if (frame_gone) begin
      held_class[0] <= held_class[1];
      held_len[0]   <= held_len[1];
    end
    if (handshake) begin
      held_class[1] <= winner;
      held_len[1]   <= head_wire_len[winner];
    end

    ask_gate     <= gates[held_class[0]];
    ask_negative <= room_negative[held_class[0]];
    ask_far      <= room_far[held_class[0]];
    ask_room     <= room_units[held_class[0]];
    ask_units    <= byte_units(12'(held_len[0]), speed_1g);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ask_pend        <= 1'b0;
      ask_q           <= 1'b0;
      ask_held        <= 1'b0;
      tx_go           <= 1'b0;
      tx_drop         <= 1'b0;
      held_drop_valid <= 1'b0;
      held_drop_tc    <= '0;
    end else begin
      ask_pend        <= (tx_ask | ask_pend) & ~ask_take;
      ask_q           <= ask_take;
      if (ask_take) ask_held <= tx_check & (outstanding != 2'd0);
      held_drop_valid <= held_drop;
      if (held_drop) held_drop_tc <= held_class[0];
      if (ask_q) begin
        if (held_drop) tx_drop <= ~tx_drop;
        else           tx_go   <= ~tx_go;
      end
`ifndef SYNTHESIS
      if (ask_q && tx_done)
        $error("%m: completion between a question and its answer");
      if (tx_up && tx_done && outstanding == 2'd0)
        $error("%m: completion with no frame outstanding");
`endif
    end
  end

  // ==========================================================================
  // Eligibility, holds and outstanding frames
  // ==========================================================================
  // A credit of zero or more found in stage 2 passes the test in that
  // cycle, one before the index holds it.
  always_comb begin
    for (int c = 0; c < CLASSES; c++)
      credit_ok[c] = (~index[c][2] & ({1'b0, count[c][4:2]} >= {2'b0, index[c][1:0]})) |
                     (valid2 & (class2 == 3'(c)) & settled2 & ~mode_change[c] & ~slope_write[c]);
  end

  assign hold_now = limit_lowered | time_restart | speed_change | (retime_left != '0) |
                    (engine_restart & ~unlimited) | anchor_due | anchor_gap |
                    anchor_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible    <= '0;
      hold_left   <= '0;
      outstanding <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++)
        eligible[c] <= timed[c] & head_valid[c] & gates[c] &
                       (~cbs[c] | ~cbs_before[c] | credit_ok[c]) & (unlimited | fits[c]);

      if (handshake)                                      hold_left <= HOLD_DEQUEUE;
      else if (time_restart && hold_left < HOLD_RESTART)   hold_left <= HOLD_RESTART;
      else if (anchor_advance && hold_left < HOLD_ANCHOR)  hold_left <= HOLD_ANCHOR;
      else if (limit_lowered && hold_left < HOLD_LOWERED)  hold_left <= HOLD_LOWERED;
      else if (hold_left != '0)                           hold_left <= hold_left - 4'd1;

      // Frames in a TX path in reset never report
      if (!tx_up)
        outstanding <= '0;
      else if (handshake && !frame_gone)
        outstanding <= outstanding + 2'd1;
      else if (!handshake && frame_gone)
        outstanding <= outstanding - 2'd1;
    end
  end

endmodule
