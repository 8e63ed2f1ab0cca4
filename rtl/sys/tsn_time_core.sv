// ----------------------------------------------------------------------------
// tsn_time_core.sv  -  core copy of PTP time, loaded from tx snapshots
// ----------------------------------------------------------------------------
module tsn_time_core
  import tsn_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hs_rst_n,      // snapshot handshake, either side in reset

  input  logic signed [31:0] rate,

  // snapshot from the tx domain, held while snap_toggle differs from snap_ack
  input  logic               snap_toggle,
  output logic               snap_ack,
  input  logic [TICK_W-1:0]  snap_tick,
  input  ptp_time_t          snap_time,
  input  logic [31:0]        snap_frac,
  input  logic               snap_restart,

  // pair for tick conversion, its fields replaced in the converter's stage
  // order, so that every conversion sees one pair
  output logic [TICK_W-1:0]  pair_tick,
  output ptp_time_t          pair_time,
  output logic [31:0]        pair_frac,
  output logic               pair_changing,

  output core_time_t         now,
  output logic               time_valid,
  output logic               time_restart
);

  localparam logic [29:0] BILLION     = 30'd1_000_000_000;
  localparam int          FIRST_BIT   = 29;
  localparam int          LAST_BIT    = 9;       // 10^9 = 1953125 * 2^9

  // 12.8 ns in 2^-16 ns, rounded up from 838860.8
  localparam logic [31:0] CORE_PERIOD = 32'd838861;

  // Time from the snapshot's own edge to the latch edge: one tx period
  // (8 ns), the first synchronizer stage (0 to 12.8 ns, centred at 6.4) and
  // two core periods, 40 ns, plus the nominal increments of the latch cycle
  // and of the cycle that adds the pair's nanoseconds in place of its own
  // increment. 65.6 ns in 2^-16 ns.
  localparam logic [47:0] LATCH_AGE   = 48'd4_299_162;

  // ==========================================================================
  // Increment per core cycle, 12.8 ns scaled by the rate
  // ==========================================================================
  // scaled settles on 8 * 16 * rate / 1.25 = 102.4 * rate, the fixed point
  // of scaled = 128 * rate - scaled / 4. Each cycle divides the distance
  // by four, so a rate change has settled after 20 cycles. 102.4 * rate *
  // 2^-22 is 1.6 * rate * 2^-16, the rate's share of 12.8 ns in 2^-16 ns.
  logic signed [39:0] scaled;
  logic signed [31:0] increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled    <= '0;
      increment <= CORE_PERIOD;
    end else begin
      scaled    <= (40'(rate) <<< 7) - (scaled >>> 2);
      increment <= $signed(CORE_PERIOD) + 32'(scaled >>> 22);
    end
  end

  // ==========================================================================
  // Snapshot load
  // ==========================================================================
  // The tx side holds the snapshot until the acknowledge, which leaves with
  // the load 22 cycles after the latch. Every snapshot field is copied
  // straight into a register here, so the held data path ends at the first
  // flop. The seconds become linear nanoseconds / 2^9 by shift and add from
  // the top bit of 10^9. elapsed starts at the latch age, gathers the
  // increments and, once the new pair is in place, its nanoseconds and
  // fraction.
  typedef enum logic [1:0] {S_IDLE, S_MULTIPLY, S_LOAD} state_e;

  state_e             state;
  logic               toggle_sync, taken;
  logic [4:0]         bit_index;
  logic               bit_set;
  logic [47:0]        seconds;
  logic               restart;
  logic [54:0]        product;
  logic [47:0]        elapsed, elapsed_step;
  logic [5:0]         pair_stage;

  tsn_sync u_sync (
    .clk   (clk),
    .rst_n (hs_rst_n),
    .d     (snap_toggle),
    .q     (toggle_sync)
  );

  assign taken         = state == S_IDLE && toggle_sync != snap_ack;
  assign pair_changing = pair_stage != '0;

  assign elapsed_step = pair_stage[5] ? {2'b00, pair_time.ns[29:0], pair_frac[31:16]} : 48'(increment);

  always_ff @(posedge clk or negedge hs_rst_n) begin
    if (!hs_rst_n) begin
      state        <= S_IDLE;
      snap_ack     <= 1'b0;
      bit_index    <= '0;
      bit_set      <= 1'b0;
      restart      <= 1'b0;
      pair_stage   <= '0;
      time_valid   <= 1'b0;
      time_restart <= 1'b0;
      pair_tick    <= '0;
      pair_time    <= '0;
      pair_frac    <= '0;
    end else begin
      time_restart <= 1'b0;

      // The converter reads the tick one cycle after a grant, the fraction
      // three, the nanoseconds five and the seconds six cycles after it.
      // The fields are replaced with the same spacing, so a conversion
      // granted before the new tick sees only old fields, a later one only
      // new ones.
      pair_stage <= {pair_stage[4:0], taken};
      if (pair_stage[0]) pair_tick     <= snap_tick;
      if (pair_stage[2]) pair_frac     <= snap_frac;
      if (pair_stage[4]) pair_time.ns  <= snap_time.ns;
      if (pair_stage[5]) pair_time.sec <= snap_time.sec;

      unique case (state)
        // The snapshot is acknowledged only once it is loaded, so the tx
        // side never captures while this side is busy and every capture
        // is latched within the synchronizer delay.
        S_IDLE: if (taken) begin
          restart      <= snap_restart;
          bit_index    <= 5'(FIRST_BIT);
          bit_set      <= BILLION[FIRST_BIT];
          state        <= S_MULTIPLY;
        end

        S_MULTIPLY: begin
          bit_index <= bit_index - 1'b1;
          bit_set   <= BILLION[bit_index - 1'b1];
          if (bit_index == 5'(LAST_BIT)) state <= S_LOAD;
        end

        S_LOAD: begin
          snap_ack     <= ~snap_ack;
          time_valid   <= 1'b1;
          time_restart <= restart || !time_valid;
          state        <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Loaded at the latch before any use, so left without a reset, which
  // lets the load become the flops' own synchronous set and reset
  always_ff @(posedge clk) begin
    elapsed <= taken ? LATCH_AGE : elapsed + elapsed_step;
    if (taken) begin
      seconds <= snap_time.sec;
      product <= '0;
    end else if (state == S_MULTIPLY) begin
      product <= (product << 1) + (bit_set ? 55'(seconds) : 55'd0);
    end
  end

  // ==========================================================================
  // Running copy
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else if (state == S_LOAD) begin
      now <= {product + 55'(elapsed[47:25]), elapsed[24:0]};
    end else begin
      now <= now + {{48{increment[31]}}, increment};
    end
  end

endmodule
