// ----------------------------------------------------------------------------
// tsn_host_mac.sv  -  host link MAC, cut-through receive
// ----------------------------------------------------------------------------
module tsn_host_mac
  import tsn_pkg::*;
(
  input  logic       clk_ref,
  input  logic       rst_ref_n,
  input  logic       clk_tx,
  input  logic       rst_tx_n,
  input  logic       clk_txc,
  input  logic       clk_core,
  input  logic       rst_core_n,

  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  output word_t      rx_word,
  output logic       rx_valid,
  input  logic       rx_ready,

  input  word_t      tx_word,
  input  logic       tx_valid,
  output logic       tx_ready,

  output logic       port_up,
  output logic       speed_1g,
  output logic       led,

  input  reg_req_t   reg_req,
  output reg_rsp_t   reg_rsp
);

  logic       unused_tx_up;
  logic       unused_tx_done;
  logic       unused_tx_ask;
  tx_report_t unused_tx_report;
  logic       unused_tx_report_valid;

  tsn_mac #(
    .NETWORK (1'b0),
    .PORT    (PORT_HOST)
  ) u_mac (
    .clk_ref         (clk_ref),
    .rst_ref_n       (rst_ref_n),
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_n),
    .clk_txc         (clk_txc),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .tick_gray       ('0),
    .tx_time         ('0),
    .rx_word         (rx_word),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .tx_word         (tx_word),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_done         (unused_tx_done),
    .tx_check        (1'b0),
    .tx_go           (1'b0),
    .tx_drop         (1'b0),
    .tx_ask          (unused_tx_ask),
    .tx_report       (unused_tx_report),
    .tx_report_valid (unused_tx_report_valid),
    .tx_report_ready (1'b1),
    .port_up         (port_up),
    .tx_up           (unused_tx_up),
    .speed_1g        (speed_1g),
    .led             (led),
    .reg_req         (reg_req),
    .reg_rsp         (reg_rsp)
  );

endmodule
