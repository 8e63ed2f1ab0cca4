// ----------------------------------------------------------------------------
// tsn_sched_arith.sv  -  sequential cycle position and change time
// ----------------------------------------------------------------------------
module tsn_sched_arith (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        op_change,    // 1 change time from the pending base, 0 cycle start
  input  logic        op_base,      // the pending base alone
  input  logic [63:0] now_ns,
  input  logic [47:0] base_sec,
  input  logic [31:0] base_ns,
  input  logic [63:0] oper_base,
  input  logic [31:0] divisor,      // held from start to done

  output logic        busy,
  output logic        done,
  output logic        base_ahead,   // now lies before the base
  output logic        far,          // before the base by 2^35 ns or more
  output logic [63:0] value
);

  localparam logic [63:0] NS_PER_SEC = 64'd1_000_000_000;

  typedef enum logic [2:0] {A_IDLE, A_MUL, A_DIFF, A_SIGN, A_DIV, A_ADJUST, A_SUB} arith_state_e;

  arith_state_e state;
  logic         change, base_only;
  logic [5:0]   count;
  logic [63:0]  t0;             // time the result refers to
  logic [32:0]  rem;            // signed partial remainder
  logic [32:0]  rem_shift, rem_next;
  logic         rem_add;
  logic [63:0]  operand_p, operand_q, sum;
  logic         carry_in;
  logic         sel_shift, sel_sec, sel_ns, sel_value, sel_base, sel_rem;
  logic         scale_bit, last_step;   // next Horner step
  logic [5:0]   next_count;

  // ==========================================================================
  // One 64-bit adder for every step
  // ==========================================================================
  // base = sec * 10^9 + ns by Horner's rule over the 30 bits of 10^9. Its
  // lowest bit is zero, so the ns are added in the last step. The operands
  // are an AND-OR of one-hot selects, which maps to fewer LUTs than a case.
  assign sel_shift = (state == A_MUL) | (state == A_DIV);
  assign sel_ns    = (state == A_MUL) & last_step;
  assign sel_sec   = (state == A_MUL) & ~last_step & scale_bit;
  assign sel_value = ((state == A_DIFF) & change) | (state == A_SIGN);
  assign sel_base  = (state == A_DIFF) & ~change;
  assign sel_rem   = (state == A_SUB);
  assign carry_in  = sel_value | sel_base | sel_rem;

  assign operand_p = sel_shift ? {value[62:0], 1'b0} : t0;
  assign operand_q = ({64{sel_ns}}    & {32'h0, base_ns}) |
                     ({64{sel_sec}}   & {16'h0, base_sec}) |
                     ({64{sel_value}} & ~value) |
                     ({64{sel_base}}  & ~oper_base) |
                     ({64{sel_rem}}   & ~{{31{rem[32]}}, rem});

  assign sum = operand_p + operand_q + {63'h0, carry_in};

  // Non-restoring division: the partial remainder stays within the divisor
  // either side of zero, and a negative one takes the divisor back on the
  // next step. The adjust step leaves the remainder in [0, divisor) for a
  // cycle start and in [-divisor, 0) for a change time, where t0 - rem is
  // the first cycle start after t0.
  assign rem_add   = rem[32];
  assign rem_shift = (state == A_ADJUST) ? rem : {rem[31:0], value[63]};
  assign rem_next  = rem_shift + ({1'b0, divisor} ^ {33{~rem_add}}) + {32'h0, ~rem_add};

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= A_IDLE;
      change     <= 1'b0;
      count      <= '0;
      base_only  <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
      base_ahead <= 1'b0;
      far        <= 1'b0;
    end else begin
      done       <= 1'b0;
      count      <= count - 6'd1;

      case (state)
        A_IDLE:
          if (start) begin
            busy       <= 1'b1;
            change     <= op_change;
            base_only  <= op_base;
            base_ahead <= 1'b0;
            far        <= 1'b0;
            count      <= 6'd29;
            state      <= (op_change || op_base) ? A_MUL : A_DIFF;
          end

        A_MUL:
          if (count == 6'd0) begin
            if (base_only) begin
              busy  <= 1'b0;
              done  <= 1'b1;
              state <= A_IDLE;
            end else begin
              state <= A_DIFF;
            end
          end

        A_DIFF: state <= A_SIGN;

        // a negative difference is turned back into the base itself
        A_SIGN: begin
          count <= 6'd63;
          if (value[63]) begin
            base_ahead <= 1'b1;
            far    <= ~&value[62:35];
            busy   <= 1'b0;
            done   <= 1'b1;
            state  <= A_IDLE;
          end else begin
            state <= A_DIV;
          end
        end

        A_DIV: if (count == 6'd0) state <= A_ADJUST;

        A_ADJUST: state <= A_SUB;

        A_SUB: begin
          busy  <= 1'b0;
          done  <= 1'b1;
          state <= A_IDLE;
        end

        default: state <= A_IDLE;
      endcase
    end
  end

  // The step is decoded a cycle ahead, off the carry chain
  assign next_count = (state == A_IDLE) ? 6'd29 : count - 6'd1;

  // Datapath without reset: the sequence loads every register before use
  always_ff @(posedge clk) begin
    scale_bit <= NS_PER_SEC[next_count];
    last_step <= next_count == 6'd0;
    if (state == A_IDLE) begin
      value <= '0;
    end else if (state != A_SIGN || value[63]) begin
      value <= sum;
    end
    // the clear comes last so that it maps to the flip-flops' reset
    if (state == A_DIV || (state == A_ADJUST && (rem_add ^ change))) rem <= rem_next;
    if (state == A_IDLE) rem <= '0;
    if (state == A_IDLE && start) t0 <= now_ns;
    else if (state == A_MUL && count == 6'd0) t0 <= now_ns;
  end

endmodule
