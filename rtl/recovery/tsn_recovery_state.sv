// ----------------------------------------------------------------------------
// tsn_recovery_state.sv  -  recovery state engine, one word at a time
// ----------------------------------------------------------------------------
module tsn_recovery_state
  import tsn_pkg::*;
#(
  parameter int INFO_W = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                frame_valid,
  output logic                frame_ready,
  input  logic [1:0]          frame_kind,
  input  logic [HANDLE_W-1:0] frame_handle,
  input  logic [SEQ_W-1:0]    frame_seq,
  input  logic [INFO_W-1:0]   frame_info,

  output logic                result_valid,
  output logic                result_pass,
  output logic                result_strip,
  output logic                result_discard,
  output logic [INFO_W-1:0]   result_info,

  input  logic                mcu_valid,
  output logic                mcu_ready,
  input  logic                mcu_reset,
  input  logic [HANDLE_W-1:0] mcu_handle,
  input  logic [1:0]          mcu_select,
  input  logic                mcu_page,
  output logic                mcu_done,
  output logic [31:0]         mcu_rdata,

  input  logic [14:0]         timeout_ms,
  output logic                init_done
);

  // ==========================================================================
  // Sizes and operations
  // ==========================================================================
  localparam int MS_CYCLES    = 78_125;
  localparam int SWEEP_CYCLES = 128;
  localparam int INIT_CYCLES  = 3 * STREAMS;
  localparam int INIT_AW      = HANDLE_W + 2;
  localparam int HISTORY_AW   = HANDLE_W + 2;
  localparam int COUNT_AW     = HANDLE_W + 1;

  typedef enum logic [2:0] {
    OP_PLAIN   = 3'd0,
    OP_FRAME   = 3'd1,
    OP_TAGLESS = 3'd2,
    OP_SWEEP   = 3'd3,
    OP_RESET   = 3'd4,
    OP_READ    = 3'd5
  } op_e;

  localparam logic [1:0] KIND_PLAIN   = 2'd0;
  localparam logic [1:0] KIND_FRAME   = 2'd1;
  localparam logic [1:0] KIND_TAGLESS = 2'd2;

  // counters, numbered as the MCU pages them
  localparam logic [2:0] C_PASSED    = 3'd0;
  localparam logic [2:0] C_DISCARDED = 3'd1;
  localparam logic [2:0] C_LATE      = 3'd2;
  localparam logic [2:0] C_ROGUE     = 3'd3;
  localparam logic [2:0] C_TAGLESS   = 3'd4;
  localparam logic [2:0] C_RESETS    = 3'd5;

  // Each handle owns eight 36-bit history words. Bits 31:0 of word w hold
  // slots 32w to 32w+31, and bits 35:32 hold nibble w of the short state
  // {TakeAny, stamp, RecovSeqNum}, so the 288 bits fill eight EBRs.
  typedef struct packed {
    logic        take_any;
    logic [14:0] stamp;
    logic [15:0] recov_seq;
  } short_t;

  // ==========================================================================
  // Millisecond count and sweep pacing
  // ==========================================================================
  logic [16:0]         ms_divider;
  logic [14:0]         ms_now;
  logic [6:0]          sweep_timer;
  logic                sweep_due;
  logic [HANDLE_W-1:0] sweep_handle;
  logic                sweep_issue;
  logic                ms_step;
  logic                init_busy;

  // The divider has no reset, so that its wrap uses the flip-flops' own
  // reset. It is held at zero during the clear, which also keeps an
  // unknown value after reset from reaching the millisecond count.
  assign ms_step = !init_busy && ms_divider == 17'(MS_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (init_busy || ms_step) ms_divider <= '0;
    else                      ms_divider <= ms_divider + 17'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_now       <= '0;
      sweep_timer  <= '0;
      sweep_due    <= 1'b0;
      sweep_handle <= '0;
    end else begin
      if (ms_step) ms_now <= ms_now + 15'd1;

      sweep_timer <= sweep_timer + 7'd1;
      if (sweep_issue) begin
        sweep_due    <= 1'b0;
        sweep_handle <= sweep_handle + 1'b1;
      end else if (sweep_timer == 7'(SWEEP_CYCLES - 1)) begin
        sweep_due <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Initialization
  // ==========================================================================
  // Words 0 to 3 and 6 to 7 of every handle are written, so RecovSeqNum
  // reads 0 and TakeAny is set. Words 4 and 5 hold the low stamp, which
  // TakeAny makes void.
  logic [INIT_AW-1:0] init_address;
  logic [1:0]         init_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy    <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_address <= init_address + 1'b1;
      if (init_address == INIT_AW'(INIT_CYCLES - 1)) init_busy <= 1'b0;
    end
  end

  assign init_pair = init_address[INIT_AW-1] ? 2'd3 : init_address[INIT_AW-1 -: 2];
  assign init_done = !init_busy;

  // ==========================================================================
  // Issue
  // ==========================================================================
  typedef enum logic [2:0] {
    E_IDLE, E_GATHER, E_DECIDE, E_ACT, E_WRITE, E_WAIT
  } engine_e;

  engine_e             engine;
  logic                issue_slot, issue;
  op_e                 issue_kind;
  op_e                 op_kind;
  logic [HANDLE_W-1:0] op_handle;
  logic [SEQ_W-1:0]    op_seq;
  logic [2:0]          op_counter;
  logic [INFO_W-1:0]   op_info;

  // An MCU request goes first, so that a register access is answered
  // within the bus time-out while frames keep the engine busy.
  assign issue_slot  = !init_busy && engine == E_IDLE;
  assign frame_ready = issue_slot && !mcu_valid;
  assign mcu_ready   = issue_slot;
  assign sweep_issue = issue_slot && !frame_valid && !mcu_valid && sweep_due;
  assign issue       = issue_slot && (frame_valid || mcu_valid || sweep_due);

  always_comb begin
    if (mcu_valid) begin
      issue_kind = mcu_reset ? OP_RESET : OP_READ;
    end else if (frame_valid) begin
      unique case (frame_kind)
        KIND_FRAME:   issue_kind = OP_FRAME;
        KIND_TAGLESS: issue_kind = OP_TAGLESS;
        KIND_PLAIN:   issue_kind = OP_PLAIN;
        default:      issue_kind = OP_PLAIN;
      endcase
    end else begin
      issue_kind = OP_SWEEP;
    end
  end

  // ==========================================================================
  // History RAM, even and odd words
  // ==========================================================================
  logic                  history_re;
  logic [1:0]            history_pair;
  logic [1:0]            history_we;
  logic [HISTORY_AW-1:0] history_waddr;
  logic [35:0]           history_wdata;
  logic [35:0]           history_rdata [2];

  for (genvar half = 0; half < 2; half++) begin : g_history
    tsn_recovery_ram #(
      .ADDR_W (HISTORY_AW),
      .DATA_W (36)
    ) u_history (
      .clk   (clk),
      .we    (history_we[half]),
      .waddr (history_waddr),
      .wdata (history_wdata),
      .re    (history_re),
      .raddr ({op_handle, history_pair}),
      .rdata (history_rdata[half])
    );
  end

  // ==========================================================================
  // Engine
  // ==========================================================================
  // Gather reads the four word pairs and collects the short state from
  // their nibbles. Write reads every word once more and writes it back two
  // cycles later. Nothing else is in flight, so no word needs forwarding.
  short_t      short_state;
  logic [31:0] held_word;
  logic        held_select;
  logic [2:0]  step;
  logic        reading;
  logic        fetched;
  logic [2:0]  fetched_word;
  logic        write_valid;
  logic [2:0]  write_word;

  logic        in_history, ahead, consecutive, seen, expire_due;
  logic        take, advance, late, duplicate, rogue, expire, clear;
  logic        pass, changes;
  logic [15:0] delta;
  logic [14:0] age;

  logic        act_take, act_advance, act_late, act_small;
  logic [2:0]  newest_word_number;
  logic [2:0]  word_span;

  logic        count_start, count_busy;
  logic [2:0]  count_first;
  logic        count_twice, count_increment;

  assign delta = op_seq - short_state.recov_seq;
  assign age   = ms_now - short_state.stamp;

  always_comb begin
    take      = 1'b0;
    advance   = 1'b0;
    late      = 1'b0;
    duplicate = 1'b0;
    rogue     = 1'b0;
    expire    = 1'b0;
    clear     = 1'b0;
    unique case (op_kind)
      OP_FRAME: begin
        if (short_state.take_any) take      = 1'b1;
        else if (!in_history)     rogue     = 1'b1;
        else if (ahead)           advance   = 1'b1;
        else if (seen)            duplicate = 1'b1;
        else                      late      = 1'b1;
      end
      OP_SWEEP: expire = !short_state.take_any && expire_due;
      OP_RESET: clear  = 1'b1;
      default: ;
    endcase
  end

  assign pass    = take || advance || late;
  assign changes = pass || expire || clear;

  // counters of the operation, the second one only for an out-of-order
  // pass, which is a late one or an advance by more than one
  always_comb begin
    count_first     = C_PASSED;
    count_twice     = late || (advance && !consecutive);
    count_increment = 1'b1;
    count_start     = engine == E_ACT;
    unique case (op_kind)
      OP_FRAME:   count_first = pass ? C_PASSED : duplicate ? C_DISCARDED : C_ROGUE;
      OP_TAGLESS: count_first = C_TAGLESS;
      OP_RESET:   count_first = C_RESETS;
      OP_SWEEP: begin
        count_first = C_RESETS;
        count_start = engine == E_ACT && expire;
      end
      OP_READ: begin
        count_first     = op_counter;
        count_increment = 1'b0;
        count_start     = engine == E_ACT && op_counter != 3'd7;
      end
      default: count_start = 1'b0;
    endcase
  end

  assign held_select  = engine == E_GATHER ? op_seq[5] : fetched_word[0];
  assign history_re   = (engine == E_GATHER && !step[2]) || (engine == E_WRITE && reading);
  assign history_pair = engine == E_GATHER ? step[1:0] : step[2:1];

  // The short state, the held word, the fetched word number and the three
  // kinds of pass keep their reset, because the clear after reset writes
  // every handle from them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine       <= E_IDLE;
      reading      <= 1'b0;
      fetched      <= 1'b0;
      fetched_word <= '0;
      write_valid  <= 1'b0;
      short_state  <= '0;
      held_word    <= '0;
      act_take     <= 1'b0;
      act_advance  <= 1'b0;
      act_late     <= 1'b0;
    end else begin
      fetched     <= history_re;
      write_valid <= fetched && engine == E_WRITE;
      if (history_re) fetched_word <= engine == E_GATHER ? {step[1:0], 1'b0} : step;

      unique case (engine)
        E_IDLE: begin
          if (issue) begin
            if (issue_kind == OP_PLAIN || issue_kind == OP_TAGLESS
                || (issue_kind == OP_READ && mcu_select != 2'd0))
              engine <= E_ACT;
            else
              engine <= E_GATHER;
          end
        end

        // four pair reads, nibbles shifted in as the pairs arrive
        E_GATHER: begin
          if (fetched) begin
            short_state <= {history_rdata[1][35:32], history_rdata[0][35:32], short_state[31:8]};
            if (fetched_word[2:1] == op_seq[7:6]) held_word <= held_select ? history_rdata[1][31:0] : history_rdata[0][31:0];
            if (fetched_word[2:1] == 2'd3) engine <= E_DECIDE;
          end
        end

        E_DECIDE:
          engine <= E_ACT;

        // decision, new short state, and the plan of the write pass
        E_ACT: begin
          act_take    <= take;
          act_advance <= advance;
          act_late    <= late;
          if (take || advance) short_state.recov_seq <= op_seq;
          if (pass) begin
            short_state.stamp    <= ms_now;
            short_state.take_any <= 1'b0;
          end
          if (expire || clear) short_state.take_any <= 1'b1;
          reading <= changes;
          engine  <= changes ? E_WRITE : E_WAIT;
        end

        // eight word reads, each written back two cycles after its read
        E_WRITE: begin
          if (step == 3'd7) reading <= 1'b0;
          if (fetched) held_word <= held_select ? history_rdata[1][31:0] : history_rdata[0][31:0];
          if (write_valid && write_word == 3'd7) engine <= E_WAIT;
        end

        default: begin
          if (!count_busy && !count_start) engine <= E_IDLE;
        end
      endcase
    end
  end

  // The operation and its decision are loaded as the engine leaves E_IDLE
  // and read only until it returns.
  always_ff @(posedge clk) begin
    write_word <= fetched_word;

    unique case (engine)
      E_IDLE: begin
        step <= '0;
        if (issue) begin
          op_kind <= issue_kind;
          op_info <= frame_info;
          op_seq  <= frame_seq;
          if (mcu_valid)        op_handle <= mcu_handle;
          else if (frame_valid) op_handle <= frame_handle;
          else                  op_handle <= sweep_handle;
          // MCU counter number, 7 for the state word
          op_counter <= mcu_select == 2'd0 ? 3'd7 : 3'(mcu_select) - 3'd1 + (mcu_page ? 3'd3 : 3'd0);
        end
      end

      E_GATHER:
        if (!step[2]) step <= step + 3'd1;

      E_DECIDE: begin
        in_history  <= (delta[15:8] == 8'h00) || (delta[15:8] == 8'hFF && delta[7:0] != 8'h00);
        ahead       <= !delta[15] && delta != 16'h0000;
        consecutive <= delta == 16'h0001;
        seen        <= held_word[op_seq[4:0]];
        expire_due  <= timeout_ms != 15'd0 && age >= timeout_ms;
      end

      E_ACT: begin
        act_small          <= short_state.recov_seq[7:5] == op_seq[7:5]
                           && short_state.recov_seq[4:0] < op_seq[4:0];
        newest_word_number <= short_state.recov_seq[7:5];
        word_span          <= op_seq[7:5] - short_state.recov_seq[7:5];
        step               <= '0;
      end

      E_WRITE:
        step <= step + 3'd1;

      default: ;
    endcase
  end

  // ==========================================================================
  // History word written back
  // ==========================================================================
  // A pass clears the slots from RecovSeqNum + 1 to the arrival - 1. In
  // RecovSeqNum's word that is the run above its bit, in the arrival's word
  // the run below its bit, and the words between are cleared whole. When
  // both lie in one word the two runs are ANDed for a short advance and
  // ORed for an advance of almost the whole history. The masks are built
  // for the word that arrives from the RAM and registered with it, so that
  // the write data is one gate behind the held word.
  logic [31:0] above_newest, below_arrival, arrival_bit, clear_bits, write_clear;
  logic [2:0]  word_offset;
  logic        newest_word, arrival_word, whole_word, write_sets;
  logic [3:0]  write_nibble;

  // slot masks
  // One decoder gives the slots at or below a bit number. It takes the
  // arrival's bit during the gather and RecovSeqNum's bit in the decide
  // cycle, and both masks are held until the write pass ends.
  logic [31:0] slot_decode, arrival_mask, newest_mask;
  logic [4:0]  decode_bit;

  assign decode_bit = engine == E_DECIDE ? short_state.recov_seq[4:0] : op_seq[4:0];

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++)
      slot_decode[bit_index] = 5'(bit_index) <= decode_bit;
  end

  always_ff @(posedge clk) begin
    if (engine == E_GATHER) arrival_mask <= slot_decode;
    if (engine == E_DECIDE) newest_mask  <= slot_decode;
  end

  assign above_newest  = ~newest_mask;
  assign below_arrival = {1'b0, arrival_mask[31:1]};
  assign arrival_bit   = arrival_mask & ~below_arrival;

  assign word_offset  = fetched_word - newest_word_number;
  assign newest_word  = act_advance && word_offset == 3'd0;
  assign arrival_word = fetched_word == op_seq[7:5];
  assign whole_word   = act_take
                     || (act_advance && word_offset != 3'd0
                         && (word_offset < word_span || (word_span == 3'd0 && !act_small)));

  always_comb begin
    clear_bits = '0;
    if (whole_word)
      clear_bits = '1;
    else if (newest_word && act_small)
      clear_bits = above_newest & below_arrival;
    else begin
      if (newest_word)                  clear_bits = clear_bits | above_newest;
      if (act_advance && arrival_word)  clear_bits = clear_bits | below_arrival;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_sets   <= 1'b0;
      write_nibble <= '0;
    end else begin
      write_sets   <= (act_take || act_advance || act_late) && arrival_word;
      write_nibble <= short_state[4 * fetched_word +: 4];
    end
  end

  // cleared bits count only where the held word is set
  always_ff @(posedge clk) begin
    write_clear <= clear_bits;
  end

  assign history_we    = init_busy ? 2'b11 : {2{write_valid}} & {write_word[0], !write_word[0]};
  // The engine takes no operation during the clear, so the held word, the
  // set flag and the nibble stay at their reset value of zero and the write
  // data needs no multiplexer. Only TakeAny in word 7 is forced.
  assign history_wdata = {write_nibble[3] | (init_busy && init_pair == 2'd3), write_nibble[2:0],
                          (held_word & ~write_clear) | ({32{write_sets}} & arrival_bit)};
  assign history_waddr = init_busy ? {init_address[HANDLE_W-1:0], init_pair} : {op_handle, write_word[2:1]};

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Counter c of handle h sits in RAM c / 2 at {c mod 2, h}. An operation
  // reads a counter, registers it and writes it back incremented, and an
  // out-of-order pass does this twice. During the clear the counter
  // register is still zero and the carry-in is low, so zero is written.
  typedef enum logic [1:0] { K_IDLE, K_READ, K_DATA, K_WRITE } count_e;

  count_e             count_phase;
  logic [2:0]         count_index;
  logic               count_again, count_add;
  logic [31:0]        count_value;
  logic [31:0]        count_rdata [3];
  logic [2:0]         count_we;
  logic [COUNT_AW-1:0] count_address;

  assign count_busy    = count_phase != K_IDLE;
  assign count_address = init_busy ? init_address[COUNT_AW-1:0] : {count_index[0], op_handle};

  for (genvar bank = 0; bank < 3; bank++) begin : g_counters
    assign count_we[bank] = init_busy
                         || (count_phase == K_WRITE && count_add && count_index[2:1] == 2'(bank));

    tsn_recovery_ram #(
      .ADDR_W (COUNT_AW),
      .DATA_W (32)
    ) u_counters (
      .clk   (clk),
      .we    (count_we[bank]),
      .waddr (count_address),
      .wdata (count_value + 32'(!init_busy)),
      .re    (count_phase == K_READ),
      .raddr (count_address),
      .rdata (count_rdata[bank])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_phase <= K_IDLE;
      count_again <= 1'b0;
      count_add   <= 1'b0;
      count_value <= '0;
    end else begin
      unique case (count_phase)
        K_IDLE:
          if (count_start) begin
            count_again <= count_twice;
            count_add   <= count_increment;
            count_phase <= K_READ;
          end
        K_READ:
          count_phase <= K_DATA;
        K_DATA: begin
          count_value <= count_rdata[count_index[2:1]];
          count_phase <= K_WRITE;
        end
        default: begin
          if (count_again) begin
            count_again <= 1'b0;
            count_phase <= K_READ;
          end else begin
            count_phase <= K_IDLE;
          end
        end
      endcase
    end
  end

  // counter number of the phase under way
  always_ff @(posedge clk) begin
    if (count_phase == K_IDLE && count_start)       count_index <= count_first;
    else if (count_phase == K_WRITE && count_again) count_index <= C_LATE;
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  assign result_valid   = engine == E_ACT
                       && (op_kind == OP_FRAME || op_kind == OP_TAGLESS || op_kind == OP_PLAIN);
  assign result_pass    = !(duplicate || rogue);
  assign result_strip   = pass;
  assign result_discard = duplicate || rogue;
  assign result_info    = op_info;

  // A state read completes with its decision, a counter read with its
  // counter, and a handle reset once its counter is written. The read
  // data is zero outside the done cycle, so the unit can OR it with the
  // table's.
  assign mcu_done  = (engine == E_ACT && op_kind == OP_READ && op_counter == 3'd7)
                  || (count_phase == K_WRITE && !count_again
                      && (op_kind == OP_READ || op_kind == OP_RESET));
  assign mcu_rdata = !mcu_done ? 32'd0
                   : op_kind == OP_READ && op_counter == 3'd7
                   ? {short_state.take_any, 15'd0, short_state.recov_seq}
                   : count_value;

endmodule
