// ----------------------------------------------------------------------------
// tsn_clock_monitor.sv  -  RX clock presence, rate and domain reset
// ----------------------------------------------------------------------------
// A Gray count of RX clock cycles is sampled in the ref domain. Each window
// of WINDOW ref cycles must hold the count expected at the configured speed
// within a few cycles, or the RX domain is reset. It is released once the
// clock has passed every window for the stable time, given as whole windows
// and a flag for a part window.
module tsn_clock_monitor #(
  parameter int WINDOW   = 32,
  parameter int STABLE_W = 19
) (
  input  logic                clk_ref,
  input  logic                rst_ref_n,
  input  logic                speed_1g,
  input  logic                force_reset,
  input  logic [STABLE_W-1:0] stable_windows,
  input  logic                stable_part,

  input  logic                rxc,
  output logic                rst_rx_n,

  output logic                present,
  output logic                holding
);

  localparam int          COUNT_W   = 6;
  localparam int          TOTAL_W   = 10;
  localparam int          FAST      = WINDOW * 5;
  localparam int          SLOW      = WINDOW;
  localparam int          TOLERANCE = 3;

  typedef logic [COUNT_W-1:0] count_t;

  function automatic count_t to_binary(input count_t gray);
    count_t value;
    for (int i = 0; i < COUNT_W; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // ==========================================================================
  // RX side event counter
  // ==========================================================================
  // Reset by the ref reset alone, so it keeps counting while the RX domain
  // is held.
  logic   rx_count_rst_n;
  count_t rx_count;
  count_t rx_gray;

  tsn_reset_sync u_count_rst (.clk(rxc), .arst_n(rst_ref_n), .rst_n(rx_count_rst_n));

  always_ff @(posedge rxc or negedge rx_count_rst_n) begin
    if (!rx_count_rst_n) begin
      rx_count <= '0;
      rx_gray  <= '0;
    end else begin
      rx_count <= rx_count + 1'b1;
      rx_gray  <= (rx_count + 1'b1) ^ ((rx_count + 1'b1) >> 1);
    end
  end

  // ==========================================================================
  // Rate check per window
  // ==========================================================================
  // A window starts with the most counts allowed and takes off what arrives.
  // It passes if between zero and twice the tolerance are left at its end.
  // The count is wide enough for 63 counts in every ref cycle, the most
  // that the sampled 6-bit code can show.
  localparam int LEFT_W = TOTAL_W + 2;

  typedef logic [LEFT_W-1:0] left_t;

  count_t                    sampled_gray;
  count_t                    sampled;
  count_t                    previous;
  left_t                     left;
  left_t                     left_next;
  left_t                     allowance;
  logic [$clog2(WINDOW)-1:0] tick;
  logic [STABLE_W-1:0]       stable;
  logic                      rate_ok;
  logic                      release_n;

  tsn_sync #(.WIDTH(COUNT_W)) u_sample (
    .clk(clk_ref), .rst_n(rst_ref_n), .d(rx_gray), .q(sampled_gray)
  );

  assign sampled   = to_binary(sampled_gray);
  assign allowance = speed_1g ? left_t'(FAST + TOLERANCE) : left_t'(SLOW + TOLERANCE);
  assign left_next = left - left_t'(count_t'(sampled - previous));
  assign rate_ok   = !left_next[LEFT_W-1] && left_next <= left_t'(2 * TOLERANCE);

  always_ff @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      previous  <= '0;
      left      <= left_t'(FAST + TOLERANCE);
      tick      <= '0;
      stable    <= '0;
      present   <= 1'b0;
      holding   <= 1'b1;
      release_n <= 1'b0;
    end else begin
      release_n <= ~holding;

      previous <= sampled;
      tick     <= tick + 1'b1;

      if (tick == '1) begin
        left    <= allowance;
        present <= rate_ok;
        if (!rate_ok) begin
          stable  <= '0;
          holding <= 1'b1;
        end else if ({stable, 1'b0} < {stable_windows, stable_part}) begin
          stable <= stable + 1'b1;
        end else begin
          holding <= 1'b0;
        end
      end else begin
        left <= left_next;
      end

      if (force_reset) begin
        stable  <= '0;
        holding <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // RX domain reset
  // ==========================================================================
  // A copy of the hold flag drives the reset, so the status copy can cross
  // to the core as data
  tsn_reset_sync u_rx_rst (.clk(rxc), .arst_n(release_n), .rst_n(rst_rx_n));

endmodule
