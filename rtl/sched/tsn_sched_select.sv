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
  input  logic                          speed_1g,

  input  logic [CLASSES-1:0]            head_valid,
  input  logic [CLASSES-1:0][LEN_W-1:0] head_wire_len,
  output logic                          deq_valid,
  output logic [2:0]                    deq_tc,
  input  logic                          deq_ready,
  output logic                          drop_valid,
  output logic [2:0]                    drop_tc,
  input  logic                          tx_done,

  input  logic [CLASSES-1:0]            gates,
  input  logic [CLASSES-1:0][31:0]      limit,
  input  logic                          unlimited,
  input  logic                          limit_lowered,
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

  // A ranking result is used for up to eleven cycles after the time that
  // it was computed from, so the fit check starts the frame this much later.
  localparam logic [31:0] PIPE_NS = 32'd144;

  // The queue shows the next head of a dequeued or dropped class five
  // cycles after the handshake, so ranking restarts from evaluations that
  // begin then.
  localparam logic [2:0] REFILL = 3'd4;

  // cycles from an invalidation to a complete round of fresh evaluations
  localparam logic [3:0] SETTLE = 4'(REFILL) + 4'd10;

  // Waiting status of a dequeued class, held over the queue's refill gap
  // and until its charge has landed
  localparam logic [3:0] RECENT = 4'd12;

  localparam logic signed [45:0] CREDIT_MAX = 46'sh07FF_FFFF_FFFF;

  function automatic logic [17:0] byte_times(input logic [11:0] bytes, input logic fast);
    return fast ? {3'b0, bytes, 3'b0} : {bytes, 6'b0} + {2'b0, bytes, 4'b0};
  endfunction

  // ==========================================================================
  // Per-speed constants
  // ==========================================================================
  logic [31:0] start_delay;
  logic [31:0] guard_band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 32'd512;
      guard_band  <= 32'd64;
    end else begin
      if (delay_load) start_delay <= setting_word;
      if (guard_load) guard_band  <= setting_word;
    end
  end

  // ==========================================================================
  // Class rotation
  // ==========================================================================
  // One class per cycle, 7 down to 0, through both the credit update and the
  // fit check. Stage 0 reads the class's head, slope and counts, stage 1
  // its limit and credit, stage 2 ranks it.
  logic [2:0]         slot;
  logic [CLASSES-1:0] slot_hot, class1_hot, class2_hot;
  logic [CLASSES-1:0] cbs;             // class modes, a cycle after the register
  logic [CLASSES-1:0] slot_cbs;        // slot_hot of a CBS class
  logic [2:0]         class1, class2;
  logic               clean0, clean1, clean2, clean3;
  logic               valid1, valid2;
  logic [3:0]         settle;
  logic               invalidate;
  logic               taken;           // dequeue in the previous cycle
  logic [LEN_W-1:0]   charge_len;
  logic [11:0]        charge_units;    // wire length plus preamble and gap
  logic [17:0]        frame_time1;

  assign clean0 = settle <= SETTLE - {1'b0, REFILL};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot       <= 3'd7;
      slot_hot   <= 8'h80;
      cbs        <= '0;
      slot_cbs   <= '0;
      class1_hot <= 8'h01;
      class2_hot <= 8'h01;
      class1     <= '0;
      class2     <= '0;
      clean1     <= 1'b0;
      clean2     <= 1'b0;
      clean3     <= 1'b0;
    end else begin
      slot       <= slot - 3'd1;
      slot_hot   <= {slot_hot[0], slot_hot[CLASSES-1:1]};
      cbs        <= class_cbs;
      slot_cbs   <= {slot_hot[0], slot_hot[CLASSES-1:1]} & class_cbs;
      class1_hot <= slot_hot;
      class2_hot <= class1_hot;
      class1     <= slot;
      class2     <= class1;
      clean1     <= clean0 & ~invalidate;
      clean2     <= clean1 & ~invalidate;
      clean3     <= clean2 & ~invalidate;
    end
  end

  // ==========================================================================
  // Latest start
  // ==========================================================================
  logic [31:0] latest_start;
  logic [31:0] earliest;
  logic [7:0]  start_lead;       // earliest - latest start, bits 31:24
  logic        advance;
  logic        restart_q;

  assign earliest   = now_ns + start_delay;
  assign start_lead = 8'((earliest - latest_start) >> 24);

  // A start more than 2^24 ns ahead is left over from a time jump, since
  // two outstanding frames end within 260 us. The modular compare alone
  // would hold it for up to 2^31 ns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_start <= '0;
      restart_q    <= 1'b0;
    end else begin
      restart_q <= time_restart;
      if (restart_q)
        latest_start <= earliest;
      else if (advance)
        latest_start <= latest_start + 32'(frame_time1);
      else if (!start_lead[7] || !(&start_lead[6:0]))
        latest_start <= earliest;
    end
  end

  // ==========================================================================
  // Fit and window check
  // ==========================================================================
  logic [31:0] limit_now;
  logic [31:0] need2, room2;
  logic [31:0] room_left;
  logic [31:0] window2;
  logic        window_read2;
  logic        fits, too_long;

  logic [LEN_W-1:0] length_now;
  logic [LEN_W-1:0] length_mem [CLASSES];

  // The length of each head is kept for the charge of a dequeue. A head
  // changes only by a dequeue or a drop, so every sample of it agrees.
  always_comb begin
    length_now = '0;
    for (int c = 0; c < CLASSES; c++)
      length_now |= head_wire_len[c] & {LEN_W{slot_hot[c]}};
  end

  always_ff @(posedge clk) begin
    length_mem[slot] <= length_now;
  end

  // The windows are read from the register block's copy when the bus
  // leaves it free, a stage ahead of their compare.
  assign window_class = class1;

  always_comb begin
    limit_now = '0;
    for (int c = 0; c < CLASSES; c++)
      limit_now |= limit[c] & {32{slot_hot[(c + CLASSES - 1) % CLASSES]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_time1 <= '0;
      valid1      <= 1'b0;
      need2       <= '0;
      room2       <= '0;
      valid2      <= 1'b0;
      window2     <= '0;
      window_read2 <= 1'b0;
    end else begin
      frame_time1 <= byte_times(taken ? charge_units : 12'(length_now) + 12'd8, speed_1g);
      valid1      <= |(head_valid & slot_hot);
      need2       <= 32'(frame_time1) + guard_band;
      room2       <= limit_now - latest_start;
      valid2      <= valid1;
      window2     <= window_word;
      window_read2 <= window_ready;
    end
  end

  assign room_left   = room2 - need2;
  assign fits        = !room_left[31] && (room_left[30:8] != '0 || room_left[7:0] >= 8'(PIPE_NS));
  assign too_long    = 1'(({1'b0, window2} - {1'b0, need2}) >> 32);

  // ==========================================================================
  // Credit-based shapers
  // ==========================================================================
  // The credits sit in distributed RAM and each class is updated once per
  // rotation. The cycles in which a class earns its slope are counted, and
  // every eight of them add eight times the slope at its update, so the
  // remainder carries into the next rotation. A cycle with no frame waiting
  // and a stored credit of zero or more clears the count and restarts the
  // credit from zero at the update.
  logic [31:0]              slope_mem  [2*CLASSES];
  logic [43:0]              credit_mem [CLASSES];
  logic [CLASSES-1:0][2:0]  earned;          // earning cycles modulo 8
  logic [CLASSES-1:0]       earned_eight;    // eight more since the last update
  logic [CLASSES-1:0]       restarted;
  logic [CLASSES-1:0]       negative;
  logic [CLASSES-1:0]       waiting;
  logic [CLASSES-1:0]       earning;
  logic [CLASSES-1:0]       restarting;
  logic [31:0]              slope_now;
  logic                     carry0;
  logic                     charge_due;      // the charged class is in stage 0
  logic                     charge0;
  logic signed [45:0]       addend1;
  logic                     restart1;
  logic [CLASSES-1:0]       recent;
  logic [3:0]               recent_left;
  logic                     charge_pend;
  logic [2:0]               charge_tc;
  logic [43:0]              credit_now;
  logic signed [45:0]       credit_sum;
  logic [43:0]              credit_next;

  always_ff @(posedge clk) begin
    if (slope_we) slope_mem[slope_class] <= slope_word;
  end
  // The upper half of the slope RAM holds zeros, read by a class that hands
  // over no slopes.
  assign slope_now = slope_mem[{~carry0, slot}];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      waiting[c]     = head_valid[c] | recent[c];
      restarting[c]  = ~waiting[c] & ~negative[c];
      earning[c]     = gates[c] & (waiting[c] | negative[c]);
    end
  end

  always_comb begin
    carry0 = 1'b0;
    for (int c = 0; c < CLASSES; c++)
      carry0 |= slot_cbs[c] & earned_eight[c] & ~restarting[c];
  end

  assign charge_due   = charge_pend & (charge_tc == slot);
  assign charge0      = charge_due & (|slot_cbs);
  assign charge_units = 12'(charge_len) + 12'd20;

  // The count runs on through an update, which takes only its eighth. It
  // needs no reset, because it is held at zero for a strict class and every
  // class starts strict.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (restarting[c] || !cbs[c]) begin
        earned[c]       <= '0;
        earned_eight[c] <= 1'b0;
      end else begin
        earned[c]       <= earned[c] + {2'b0, earning[c]};
        earned_eight[c] <= (earned_eight[c] & ~slot_hot[c]) | (&earned[c] & earning[c]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted <= '0;
      addend1   <= '0;
      restart1  <= 1'b0;
    end else begin
      for (int c = 0; c < CLASSES; c++)
        if (slot_hot[c])        restarted[c] <= 1'b0;
        else if (restarting[c]) restarted[c] <= 1'b1;
      addend1  <= {{11'b0, slope_now[31:20]} - {11'b0, charge0 ? charge_units : 12'h0},
                   slope_now[19:0], 3'b0};
      restart1 <= |((restarting | restarted) & slot_hot) | ~(|slot_cbs);
    end
  end

  // stage 1: read, add, saturate, write back. Only the positive limit can
  // be reached, since a class is charged only after a non-negative credit.
  assign credit_now   = credit_mem[class1];
  assign credit_word  = credit_now[43:12];
  assign credit_class = class1;

  // A restart takes the addend alone, which is zero for a strict class.
  always_comb begin
    credit_sum = 46'($signed(credit_now)) + addend1;
    if (restart1)
      credit_next = addend1[43:0];
    else if (credit_sum[45:43] == 3'b000 || credit_sum[45:43] == 3'b111)
      credit_next = credit_sum[43:0];
    else
      credit_next = CREDIT_MAX[43:0];
  end

  always_ff @(posedge clk) begin
    credit_mem[class1] <= credit_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) negative <= '0;
    else        negative[class1] <= credit_next[43];
  end

  // ==========================================================================
  // Ranking
  // ==========================================================================
  // Every class's bit is rewritten once per rotation. After a dequeue, a
  // drop or a change of the limits the bits are cleared, and the winner is
  // taken only once all eight have been evaluated again.
  logic [CLASSES-1:0] eligible;
  logic [1:0]         outstanding;
  logic               handshake;
  logic               drop_now;
  logic               drop_due;      // window check result, one stage behind
  logic [2:0]         class3;
  logic [2:0]         winner;
  logic               credit_ok;

  always_comb begin
    winner = '0;
    for (int c = 0; c < CLASSES; c++)
      if (eligible[c]) winner = 3'(c);
  end

  assign deq_valid = port_up & (outstanding != 2'd2) & (settle == '0) & (|eligible);
  assign deq_tc    = winner;

  assign deq_event    = taken;
  assign deq_event_tc = charge_tc;
  assign handshake = deq_valid & deq_ready;

  assign credit_ok = ~(|(cbs & negative & class2_hot));
  assign drop_now  = drop_due & clean3 & window_valid & ~unlimited & ~drop_valid;
  assign invalidate = handshake | drop_now | restart_q | limit_lowered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible    <= '0;
      settle      <= SETTLE;
      outstanding <= '0;
      drop_valid  <= 1'b0;
      drop_tc     <= '0;
      drop_due    <= 1'b0;
      class3      <= '0;
      taken       <= 1'b0;
      recent      <= '0;
      recent_left <= '0;
      charge_pend <= 1'b0;
      charge_tc   <= '0;
      charge_len  <= '0;
      advance     <= 1'b0;
    end else begin
      // evaluation of the class in stage 2
      if (clean2)
        eligible[class2] <= valid2 & (|(gates & class2_hot)) & credit_ok & (unlimited | fits);
      if (settle != '0) settle <= settle - 4'd1;
      if (invalidate) begin
        eligible <= '0;
        settle   <= SETTLE;
      end

      // frames on the wire or waiting in the TX path
      if (!port_up)
        outstanding <= '0;
      else if (handshake && !(tx_done && outstanding != '0))
        outstanding <= outstanding + 2'd1;
      else if (!handshake && tx_done && outstanding != '0)
        outstanding <= outstanding - 2'd1;

      // the charge waits for the class's next credit update
      if (charge_due) charge_pend <= 1'b0;
      if (recent_left != '0) recent_left <= recent_left - 4'd1;
      else                   recent      <= '0;
      taken <= handshake;
      if (handshake) begin
        charge_pend <= 1'b1;
        charge_tc   <= winner;
        charge_len  <= length_mem[winner];
        recent         <= '0;
        recent[winner] <= 1'b1;
        recent_left    <= RECENT;
      end

      // The next frame can start no earlier than this one's end plus the gap.
      // Its frame time is formed in stage 0 in the cycle after the dequeue,
      // whose own evaluation is discarded anyway.
      advance <= taken;

      // window rule: a head frame that never fits its class's window
      drop_due   <= valid2 & too_long & window_read2;
      class3     <= class2;
      drop_valid <= drop_now;
      if (drop_now) drop_tc <= class3;

    end
  end

endmodule
