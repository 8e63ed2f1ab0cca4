// ----------------------------------------------------------------------------
// partial_top.sv  -  clock plan with one network port pair
// ----------------------------------------------------------------------------
// The whole device does not yet fit for place and route, so the routed
// crossing checks are exercised on this cut. It keeps the PLL, the reset
// control, the time base and ports A0 and B0 on their own pins and PCLK
// inputs, with the receive path of each port looped into the other's
// transmit FIFO.
module partial_top
  import tsn_pkg::*;
(
  input  logic       clk_ref,
  input  logic       rst_n,

  input  logic       a_rxc,
  input  logic       a_rx_ctl,
  input  logic [3:0] a_rxd,
  output logic       a_txc,
  output logic       a_tx_ctl,
  output logic [3:0] a_txd,
  output logic       a_led,

  input  logic       b_rxc,
  input  logic       b_rx_ctl,
  input  logic [3:0] b_rxd,
  output logic       b_txc,
  output logic       b_tx_ctl,
  output logic [3:0] b_txd,
  output logic       b_led,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       pps_out,
  output logic       sys_led
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_tx, clk_txc, clk_core, pll_lock;
  logic rst_ref_n, rst_tx_n, rst_core_n;

  tsn_pll u_pll (
    .clk_ref  (clk_ref),
    .clk_tx   (clk_tx),
    .clk_txc  (clk_txc),
    .clk_core (clk_core),
    .lock     (pll_lock)
  );

  tsn_reset_ctrl u_reset (
    .clk_ref       (clk_ref),
    .rst_pin_n     (rst_n),
    .pll_lock      (pll_lock),
    .clk_tx        (clk_tx),
    .clk_core      (clk_core),
    .soft_core_req (1'b0),
    .soft_tx_req   (1'b0),
    .rst_ref_n     (rst_ref_n),
    .rst_tx_n      (rst_tx_n),
    .rst_core_n    (rst_core_n)
  );

  // ==========================================================================
  // Register bus
  // ==========================================================================
  localparam logic [2:0][15:0] BASE = {16'h4100, 16'h4000, A_TIME};
  localparam logic [2:0][15:0] MASK = {16'hFF00, 16'hFF00, 16'hFF00};

  reg_req_t             spi_req;
  reg_rsp_t             spi_rsp;
  reg_req_t [2:0]       target_req;
  reg_rsp_t [2:0]       target_rsp;
  logic                 bus_timeout;
  logic [15:0]          bus_timeout_addr;

  tsn_spi_slave u_spi (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .reg_req          (spi_req),
    .reg_rsp          (spi_rsp),
    .bus_timeout      (bus_timeout),
    .bus_timeout_addr (bus_timeout_addr)
  );

  tsn_reg_decode #(.TARGETS(3), .BASE(BASE), .MASK(MASK)) u_decode (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .up_req (spi_req),
    .up_rsp (spi_rsp),
    .dn_req (target_req),
    .dn_rsp (target_rsp)
  );

  // ==========================================================================
  // Time base
  // ==========================================================================
  logic [5:0][TICK_W-1:0] tick_gray;
  ptp_time_t         tx_time;
  core_time_t        now;
  logic              time_valid, time_restart;
  logic [2:0]        cvt_ack;
  ptp_time_t [2:0]   cvt_time;

  tsn_timebase u_time (
    .clk_tx       (clk_tx),
    .rst_tx_n     (rst_tx_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .tick_gray    (tick_gray),
    .tx_time      (tx_time),
    .pps          (pps_out),
    .now          (now),
    .time_valid   (time_valid),
    .time_restart (time_restart),
    .cvt_req      ('0),
    .cvt_tick     ('0),
    .cvt_ack      (cvt_ack),
    .cvt_time     (cvt_time),
    .reg_req      (target_req[0]),
    .reg_rsp      (target_rsp[0])
  );

  // ==========================================================================
  // Ports A0 and B0, looped through the core
  // ==========================================================================
  word_t      a_rx_word, b_rx_word;
  logic       a_rx_valid, b_rx_valid, a_tx_ready, b_tx_ready;
  logic       a_done, b_done, a_up, b_up, a_tx_up, b_tx_up, a_speed, b_speed;
  tx_report_t a_report, b_report;
  logic       a_report_valid, b_report_valid;

  tsn_net_mac #(.PORT(PORT_A)) u_port_a (
    .clk_ref         (clk_ref),
    .rst_ref_n       (rst_ref_n),
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_n),
    .clk_txc         (clk_txc),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rgmii_rxc       (a_rxc),
    .rgmii_rx_ctl    (a_rx_ctl),
    .rgmii_rxd       (a_rxd),
    .rgmii_txc       (a_txc),
    .rgmii_tx_ctl    (a_tx_ctl),
    .rgmii_txd       (a_txd),
    .tick_gray       (tick_gray[0]),
    .tx_time         (tx_time),
    .rx_word         (a_rx_word),
    .rx_valid        (a_rx_valid),
    .rx_ready        (b_tx_ready),
    .tx_word         (b_rx_word),
    .tx_valid        (b_rx_valid),
    .tx_ready        (a_tx_ready),
    .tx_done         (a_done),
    .tx_report       (a_report),
    .tx_report_valid (a_report_valid),
    .tx_report_ready (1'b1),
    .port_up         (a_up),
    .tx_up           (a_tx_up),
    .speed_1g        (a_speed),
    .led             (a_led),
    .reg_req         (target_req[1]),
    .reg_rsp         (target_rsp[1])
  );

  tsn_net_mac #(.PORT(PORT_B)) u_port_b (
    .clk_ref         (clk_ref),
    .rst_ref_n       (rst_ref_n),
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_n),
    .clk_txc         (clk_txc),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rgmii_rxc       (b_rxc),
    .rgmii_rx_ctl    (b_rx_ctl),
    .rgmii_rxd       (b_rxd),
    .rgmii_txc       (b_txc),
    .rgmii_tx_ctl    (b_tx_ctl),
    .rgmii_txd       (b_txd),
    .tick_gray       (tick_gray[1]),
    .tx_time         (tx_time),
    .rx_word         (b_rx_word),
    .rx_valid        (b_rx_valid),
    .rx_ready        (a_tx_ready),
    .tx_word         (a_rx_word),
    .tx_valid        (a_rx_valid),
    .tx_ready        (b_tx_ready),
    .tx_done         (b_done),
    .tx_report       (b_report),
    .tx_report_valid (b_report_valid),
    .tx_report_ready (1'b1),
    .port_up         (b_up),
    .tx_up           (b_tx_up),
    .speed_1g        (b_speed),
    .led             (b_led),
    .reg_req         (target_req[2]),
    .reg_rsp         (target_rsp[2])
  );

  // Keeps the time copy, the reports and the status in the netlist
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) sys_led <= 1'b0;
    else             sys_led <= ^{now, time_valid, time_restart, cvt_ack, cvt_time,
                                  a_report, a_report_valid, b_report, b_report_valid,
                                  a_done, b_done, a_up, b_up, a_tx_up, b_tx_up, a_speed, b_speed,
                                  bus_timeout, bus_timeout_addr};
  end

endmodule
