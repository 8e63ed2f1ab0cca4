// ----------------------------------------------------------------------------
// tsn_net_mac.sv  -  network port MAC with SFD timestamps
// ----------------------------------------------------------------------------
module tsn_net_mac
  import tsn_pkg::*;
#(
  parameter logic [1:0] PORT = PORT_A
) (
  input  logic              clk_ref,
  input  logic              rst_ref_n,
  input  logic              clk_tx,
  input  logic              rst_tx_n,
  input  logic              clk_txc,
  input  logic              clk_core,
  input  logic              rst_core_n,

  input  logic              rgmii_rxc,
  input  logic              rgmii_rx_ctl,
  input  logic [3:0]        rgmii_rxd,
  output logic              rgmii_txc,
  output logic              rgmii_tx_ctl,
  output logic [3:0]        rgmii_txd,

  input  logic [TICK_W-1:0] tick_gray,
  input  ptp_time_t         tx_time,

  output word_t             rx_word,
  output logic              rx_valid,
  input  logic              rx_ready,

  input  word_t             tx_word,
  input  logic              tx_valid,
  output logic              tx_ready,

  output logic              tx_done,
  input  logic              tx_check,
  input  logic              tx_go,
  input  logic              tx_drop,
  output logic              tx_ask,
  output tx_report_t        tx_report,
  output logic              tx_report_valid,
  input  logic              tx_report_ready,

  output logic              port_up,
  output logic              tx_up,
  output logic              speed_1g,
  output logic              led,

  input  reg_req_t          reg_req,
  output reg_rsp_t          reg_rsp
);

  tsn_mac #(
    .NETWORK (1'b1),
    .PORT    (PORT)
  ) u_mac (.*);

endmodule
