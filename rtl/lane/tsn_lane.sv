// ----------------------------------------------------------------------------
// tsn_lane.sv  -  one host and its redundant network pair
// ----------------------------------------------------------------------------
module tsn_lane
  import tsn_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk_ref,
  input  logic              rst_ref_n,
  input  logic              clk_tx,
  input  logic              rst_tx_n,
  input  logic              clk_txc,
  input  logic              clk_core,
  input  logic              rst_core_n,

  // RGMII, port A (left), port B (right), host (top)
  input  logic              a_rxc,
  input  logic              a_rx_ctl,
  input  logic [3:0]        a_rxd,
  output logic              a_txc,
  output logic              a_tx_ctl,
  output logic [3:0]        a_txd,
  input  logic              b_rxc,
  input  logic              b_rx_ctl,
  input  logic [3:0]        b_rxd,
  output logic              b_txc,
  output logic              b_tx_ctl,
  output logic [3:0]        b_txd,
  input  logic              h_rxc,
  input  logic              h_rx_ctl,
  input  logic [3:0]        h_rxd,
  output logic              h_txc,
  output logic              h_tx_ctl,
  output logic [3:0]        h_txd,

  // time
  input  logic [1:0][TICK_W-1:0] tick_gray,
  input  ptp_time_t         tx_time,
  input  core_time_t        now,
  input  logic              time_valid,
  input  logic              time_restart,
  output logic              cvt_req,
  output logic [TICK_W-1:0] cvt_tick,
  input  logic              cvt_ack,
  input  ptp_time_t         cvt_time,

  input  logic [15:0]       mgmt_ethertype,

  output logic              a_led,
  output logic              b_led,
  output logic              h_led,

  // registers, lane window selected by the caller, full address
  input  reg_req_t          reg_req,
  output reg_rsp_t          reg_rsp
);

  // ==========================================================================
  // Local resets
  // ==========================================================================
  // Each unit takes its domain reset through a register of its own, so a
  // unit's LSR pins hang on a net of that unit alone. Every local register
  // is one stage deep, so all units of a domain leave reset in the same
  // cycle.
  logic decode_rst_n, tagger_rst_n, recovery_rst_n, report_rst_n, merge_rst_n, host_queue_rst_n;
  logic host_mac_ref_rst_n, host_mac_tx_rst_n, host_mac_core_rst_n;

  tsn_reset_local u_decode_reset     (.clk(clk_core), .arst_n(rst_core_n), .rst_n(decode_rst_n));
  tsn_reset_local u_tagger_reset     (.clk(clk_core), .arst_n(rst_core_n), .rst_n(tagger_rst_n));
  tsn_reset_local u_recovery_reset   (.clk(clk_core), .arst_n(rst_core_n), .rst_n(recovery_rst_n));
  tsn_reset_local u_report_reset     (.clk(clk_core), .arst_n(rst_core_n), .rst_n(report_rst_n));
  tsn_reset_local u_merge_reset      (.clk(clk_core), .arst_n(rst_core_n), .rst_n(merge_rst_n));
  tsn_reset_local u_host_queue_reset (.clk(clk_core), .arst_n(rst_core_n), .rst_n(host_queue_rst_n));

  tsn_reset_local u_host_mac_ref_reset  (.clk(clk_ref),  .arst_n(rst_ref_n),  .rst_n(host_mac_ref_rst_n));
  tsn_reset_local u_host_mac_tx_reset   (.clk(clk_tx),   .arst_n(rst_tx_n),   .rst_n(host_mac_tx_rst_n));
  tsn_reset_local u_host_mac_core_reset (.clk(clk_core), .arst_n(rst_core_n), .rst_n(host_mac_core_rst_n));

  // ==========================================================================
  // Register windows
  // ==========================================================================
  // Every unit sees the full address and decodes its own offsets. Units
  // with more than one window get the OR of their requests and answer in
  // the first one, because the decoder ORs every answer.
  localparam int T_HOST_MAC = 0;
  localparam int T_TAGGER   = 1;
  localparam int T_REPORT   = 2;
  localparam int T_RECOVERY = 3;
  localparam int T_HQUEUE   = 4;
  localparam int T_TX_TABLE = 5;
  localparam int T_RX_TABLE = 6;
  localparam int T_RX_STATE = 7;
  localparam int T_A_MAC    = 8;
  localparam int T_A_QUEUE  = 9;
  localparam int T_A_SCHED  = 10;
  localparam int T_A_GCL    = 11;
  localparam int T_B_MAC    = 12;
  localparam int T_B_QUEUE  = 13;
  localparam int T_B_SCHED  = 14;
  localparam int T_B_GCL    = 15;
  localparam int TARGETS    = 16;

  localparam logic [15:0] M_UNIT  = 16'h3F00;
  localparam logic [15:0] M_HALF  = 16'h3F80;
  localparam logic [15:0] M_TABLE = 16'h3800;
  localparam logic [15:0] M_SCHED = 16'h3E00;
  localparam logic [15:0] M_GCL   = 16'h3C00;

  localparam logic [15:0] REPORT_OFFSET = 16'h0080;

  localparam logic [TARGETS-1:0][15:0] BASE = {
    L_PORT_B | 16'(P_GCL_ADMIN), L_PORT_B | 16'(P_SCHED),
    L_PORT_B | 16'(P_QUEUE),     L_PORT_B | 16'(P_MAC),
    L_PORT_A | 16'(P_GCL_ADMIN), L_PORT_A | 16'(P_SCHED),
    L_PORT_A | 16'(P_QUEUE),     L_PORT_A | 16'(P_MAC),
    L_RX_STATE, L_RX_TABLE, L_TX_TABLE, L_HOST_QUEUE,
    L_RECOVERY, L_TAGGER | REPORT_OFFSET, L_TAGGER, L_HOST_MAC
  };
  localparam logic [TARGETS-1:0][15:0] MASK = {
    M_GCL, M_SCHED, M_UNIT, M_UNIT,
    M_GCL, M_SCHED, M_UNIT, M_UNIT,
    M_TABLE, M_TABLE, M_TABLE, M_UNIT,
    M_UNIT, M_HALF, M_HALF, M_UNIT
  };

  reg_req_t [TARGETS-1:0] dn_req;
  reg_rsp_t [TARGETS-1:0] dn_rsp;

  // windows served by one unit share its copy of the request
  localparam logic [TARGETS-1:0][7:0] SHARE = {
    8'(T_B_SCHED), 8'hFF, 8'hFF, 8'hFF,
    8'(T_A_SCHED), 8'hFF, 8'hFF, 8'hFF,
    8'(T_RECOVERY), 8'(T_RECOVERY), 8'(T_TAGGER), 8'hFF,
    8'hFF, 8'hFF, 8'hFF, 8'hFF
  };

  tsn_reg_decode #(
    .TARGETS (TARGETS),
    .BASE    (BASE),
    .MASK    (MASK),
    .SHARE   (SHARE)
  ) u_decode (
    .clk    (clk_core),
    .rst_n  (decode_rst_n),
    .up_req (reg_req),
    .up_rsp (reg_rsp),
    .dn_req (dn_req),
    .dn_rsp (dn_rsp)
  );

  reg_req_t host_mac_req, tagger_req, report_req, recovery_req, hqueue_req;
  reg_req_t a_mac_req, a_queue_req, a_sched_req;
  reg_req_t b_mac_req, b_queue_req, b_sched_req;
  reg_rsp_t host_mac_rsp, tagger_rsp, report_rsp, recovery_rsp, hqueue_rsp;
  reg_rsp_t a_mac_rsp, a_queue_rsp, a_sched_rsp;
  reg_rsp_t b_mac_rsp, b_queue_rsp, b_sched_rsp;

  function automatic reg_req_t merge_req(input reg_req_t first, input logic extra);
    reg_req_t merged;
    merged     = first;
    merged.req = first.req | extra;
    return merged;
  endfunction

  always_comb begin
    host_mac_req = dn_req[T_HOST_MAC];
    tagger_req   = merge_req(dn_req[T_TAGGER], dn_req[T_TX_TABLE].req);
    report_req   = dn_req[T_REPORT];
    recovery_req = merge_req(dn_req[T_RECOVERY],
                             dn_req[T_RX_TABLE].req | dn_req[T_RX_STATE].req);
    hqueue_req   = dn_req[T_HQUEUE];
    a_mac_req    = dn_req[T_A_MAC];
    a_queue_req  = dn_req[T_A_QUEUE];
    a_sched_req  = merge_req(dn_req[T_A_SCHED], dn_req[T_A_GCL].req);
    b_mac_req    = dn_req[T_B_MAC];
    b_queue_req  = dn_req[T_B_QUEUE];
    b_sched_req  = merge_req(dn_req[T_B_SCHED], dn_req[T_B_GCL].req);

    dn_rsp             = '0;
    dn_rsp[T_HOST_MAC] = host_mac_rsp;
    dn_rsp[T_TAGGER]   = tagger_rsp;
    dn_rsp[T_REPORT]   = report_rsp;
    dn_rsp[T_RECOVERY] = recovery_rsp;
    dn_rsp[T_HQUEUE]   = hqueue_rsp;
    dn_rsp[T_A_MAC]    = a_mac_rsp;
    dn_rsp[T_A_QUEUE]  = a_queue_rsp;
    dn_rsp[T_A_SCHED]  = a_sched_rsp;
    dn_rsp[T_B_MAC]    = b_mac_rsp;
    dn_rsp[T_B_QUEUE]  = b_queue_rsp;
    dn_rsp[T_B_SCHED]  = b_sched_rsp;
  end

  // ==========================================================================
  // Host MAC
  // ==========================================================================
  word_t host_rx_word, host_tx_word;
  logic  host_rx_valid, host_rx_ready, host_tx_valid, host_tx_ready;
  logic  host_up, host_speed_1g;
  logic  unused_host_speed;

  // The host queue drains at whatever rate the host MAC takes words.
  assign unused_host_speed = host_speed_1g;

  tsn_host_mac u_host_mac (
    .clk_ref      (clk_ref),
    .rst_ref_n    (host_mac_ref_rst_n),
    .clk_tx       (clk_tx),
    .rst_tx_n     (host_mac_tx_rst_n),
    .clk_txc      (clk_txc),
    .clk_core     (clk_core),
    .rst_core_n   (host_mac_core_rst_n),
    .rgmii_rxc    (h_rxc),
    .rgmii_rx_ctl (h_rx_ctl),
    .rgmii_rxd    (h_rxd),
    .rgmii_txc    (h_txc),
    .rgmii_tx_ctl (h_tx_ctl),
    .rgmii_txd    (h_txd),
    .rx_word      (host_rx_word),
    .rx_valid     (host_rx_valid),
    .rx_ready     (host_rx_ready),
    .tx_word      (host_tx_word),
    .tx_valid     (host_tx_valid),
    .tx_ready     (host_tx_ready),
    .port_up      (host_up),
    .speed_1g     (host_speed_1g),
    .led          (h_led),
    .reg_req      (host_mac_req),
    .reg_rsp      (host_mac_rsp)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================
  word_t       eq_word, eq_word_b;
  logic        eq_valid;
  logic [1:0]  eq_done, eq_admitted;

  tsn_tagger u_tagger (
    .clk_core       (clk_core),
    .rst_core_n     (tagger_rst_n),
    .in_word        (host_rx_word),
    .in_valid       (host_rx_valid),
    .in_ready       (host_rx_ready),
    .eq_word        (eq_word),
    .eq_word_b      (eq_word_b),
    .eq_valid       (eq_valid),
    .eq_done        (eq_done),
    .eq_admitted    (eq_admitted),
    .mgmt_ethertype (mgmt_ethertype),
    .reg_req        (tagger_req),
    .reg_rsp        (tagger_rsp)
  );

  // ==========================================================================
  // Network ports
  // ==========================================================================
  word_t      net_rx_word [2];
  logic [1:0] net_rx_valid, net_rx_ready;
  tx_report_t net_report [2];
  logic [1:0] net_report_valid, net_report_ready;
  logic [1:0] net_up, net_tx_up, net_speed_1g;

  logic [1:0] net_rxc, net_rx_ctl, net_txc, net_tx_ctl, net_led;
  logic [1:0][3:0] net_rxd, net_txd;
  reg_req_t [1:0] net_mac_req, net_queue_req, net_sched_req;
  reg_rsp_t [1:0] net_mac_rsp, net_queue_rsp, net_sched_rsp;

  assign net_rxc    = {b_rxc, a_rxc};
  assign net_rx_ctl = {b_rx_ctl, a_rx_ctl};
  assign net_rxd    = {b_rxd, a_rxd};
  assign {b_txc, a_txc}       = net_txc;
  assign {b_tx_ctl, a_tx_ctl} = net_tx_ctl;
  assign {b_txd, a_txd}       = net_txd;
  assign {b_led, a_led}       = net_led;

  assign net_mac_req   = {b_mac_req, a_mac_req};
  assign net_queue_req = {b_queue_req, a_queue_req};
  assign net_sched_req = {b_sched_req, a_sched_req};
  assign {b_mac_rsp, a_mac_rsp}     = net_mac_rsp;
  assign {b_queue_rsp, a_queue_rsp} = net_queue_rsp;
  assign {b_sched_rsp, a_sched_rsp} = net_sched_rsp;

  for (genvar p = 0; p < 2; p++) begin : g_port
    localparam logic [1:0] PORT_CODE = (p == 0) ? PORT_A : PORT_B;

    word_t                         tx_word;
    logic                          tx_valid, tx_ready, tx_done;
    logic                          tx_ask, tx_check, tx_go, tx_drop;
    logic [CLASSES-1:0]            head_valid;
    logic [CLASSES-1:0][LEN_W-1:0] head_wire_len;
    logic                          deq_valid, deq_ready, drop_valid;
    logic [2:0]                    deq_tc, drop_tc;
    logic [CLASSES-1:0]            gate_open;
    logic                          unused_gate_open;

    assign unused_gate_open = ^gate_open;

    logic queue_rst_n, sched_rst_n, mac_ref_rst_n, mac_tx_rst_n, mac_core_rst_n;

    tsn_reset_local u_queue_reset    (.clk(clk_core), .arst_n(rst_core_n), .rst_n(queue_rst_n));
    tsn_reset_local u_sched_reset    (.clk(clk_core), .arst_n(rst_core_n), .rst_n(sched_rst_n));
    tsn_reset_local u_mac_ref_reset  (.clk(clk_ref),  .arst_n(rst_ref_n),  .rst_n(mac_ref_rst_n));
    tsn_reset_local u_mac_tx_reset   (.clk(clk_tx),   .arst_n(rst_tx_n),   .rst_n(mac_tx_rst_n));
    tsn_reset_local u_mac_core_reset (.clk(clk_core), .arst_n(rst_core_n), .rst_n(mac_core_rst_n));

    tsn_egress_queue #(
      .PORT_BIT (p)
    ) u_queue (
      .clk_core      (clk_core),
      .rst_core_n    (queue_rst_n),
      .wr_word       (p == 0 ? eq_word : eq_word_b),
      .wr_valid      (eq_valid),
      .wr_done       (eq_done[p]),
      .wr_admitted   (eq_admitted[p]),
      .head_valid    (head_valid),
      .head_wire_len (head_wire_len),
      .deq_valid     (deq_valid),
      .deq_tc        (deq_tc),
      .deq_ready     (deq_ready),
      .drop_valid    (drop_valid),
      .drop_tc       (drop_tc),
      .tx_word       (tx_word),
      .tx_valid      (tx_valid),
      .tx_ready      (tx_ready),
      .tx_up         (net_tx_up[p]),
      .port_up       (net_up[p]),
      .reg_req       (net_queue_req[p]),
      .reg_rsp       (net_queue_rsp[p])
    );

    tsn_sched u_sched (
      .clk_core      (clk_core),
      .rst_core_n    (sched_rst_n),
      .now           (now),
      .time_valid    (time_valid),
      .time_restart  (time_restart),
      .port_up       (net_up[p]),
      .tx_up         (net_tx_up[p]),
      .speed_1g      (net_speed_1g[p]),
      .head_valid    (head_valid),
      .head_wire_len (head_wire_len),
      .deq_valid     (deq_valid),
      .deq_tc        (deq_tc),
      .deq_ready     (deq_ready),
      .drop_valid    (drop_valid),
      .drop_tc       (drop_tc),
      .tx_done       (tx_done),
      .tx_ask        (tx_ask),
      .tx_check      (tx_check),
      .tx_go         (tx_go),
      .tx_drop       (tx_drop),
      .gate_open     (gate_open),
      .reg_req       (net_sched_req[p]),
      .reg_rsp       (net_sched_rsp[p])
    );

    tsn_net_mac #(
      .PORT (PORT_CODE)
    ) u_mac (
      .clk_ref         (clk_ref),
      .rst_ref_n       (mac_ref_rst_n),
      .clk_tx          (clk_tx),
      .rst_tx_n        (mac_tx_rst_n),
      .clk_txc         (clk_txc),
      .clk_core        (clk_core),
      .rst_core_n      (mac_core_rst_n),
      .rgmii_rxc       (net_rxc[p]),
      .rgmii_rx_ctl    (net_rx_ctl[p]),
      .rgmii_rxd       (net_rxd[p]),
      .rgmii_txc       (net_txc[p]),
      .rgmii_tx_ctl    (net_tx_ctl[p]),
      .rgmii_txd       (net_txd[p]),
      .tick_gray       (tick_gray[p]),
      .tx_time         (tx_time),
      .rx_word         (net_rx_word[p]),
      .rx_valid        (net_rx_valid[p]),
      .rx_ready        (net_rx_ready[p]),
      .tx_word         (tx_word),
      .tx_valid        (tx_valid),
      .tx_ready        (tx_ready),
      .tx_done         (tx_done),
      .tx_check        (tx_check),
      .tx_go           (tx_go),
      .tx_drop         (tx_drop),
      .tx_ask          (tx_ask),
      .tx_report       (net_report[p]),
      .tx_report_valid (net_report_valid[p]),
      .tx_report_ready (net_report_ready[p]),
      .port_up         (net_up[p]),
      .tx_up           (net_tx_up[p]),
      .speed_1g        (net_speed_1g[p]),
      .led             (net_led[p]),
      .reg_req         (net_mac_req[p]),
      .reg_rsp         (net_mac_rsp[p])
    );
  end

  // ==========================================================================
  // Receive path
  // ==========================================================================
  word_t recovery_word, report_word, host_path_word;
  logic  recovery_valid, recovery_ready;
  logic  report_valid, report_ready;
  logic  host_path_valid, host_path_ready;

  tsn_recovery u_recovery (
    .clk_core       (clk_core),
    .rst_core_n     (recovery_rst_n),
    .a_word         (net_rx_word[0]),
    .a_valid        (net_rx_valid[0]),
    .a_ready        (net_rx_ready[0]),
    .b_word         (net_rx_word[1]),
    .b_valid        (net_rx_valid[1]),
    .b_ready        (net_rx_ready[1]),
    .out_word       (recovery_word),
    .out_valid      (recovery_valid),
    .out_ready      (recovery_ready),
    .cvt_req        (cvt_req),
    .cvt_tick       (cvt_tick),
    .cvt_ack        (cvt_ack),
    .cvt_time       (cvt_time),
    .now            (now),
    .mgmt_ethertype (mgmt_ethertype),
    .reg_req        (recovery_req),
    .reg_rsp        (recovery_rsp)
  );

  tsn_report_gen #(
    .LANE (LANE)
  ) u_report (
    .clk_core       (clk_core),
    .rst_core_n     (report_rst_n),
    .a_report       (net_report[0]),
    .a_report_valid (net_report_valid[0]),
    .a_report_ready (net_report_ready[0]),
    .b_report       (net_report[1]),
    .b_report_valid (net_report_valid[1]),
    .b_report_ready (net_report_ready[1]),
    .mgmt_ethertype (mgmt_ethertype),
    .out_word       (report_word),
    .out_valid      (report_valid),
    .out_ready      (report_ready),
    .reg_req        (report_req),
    .reg_rsp        (report_rsp)
  );

  tsn_host_merge u_merge (
    .clk_core    (clk_core),
    .rst_core_n  (merge_rst_n),
    .a_word      (recovery_word),
    .a_valid     (recovery_valid),
    .a_ready     (recovery_ready),
    .b_word      (report_word),
    .b_valid     (report_valid),
    .b_ready     (report_ready),
    .out_word    (host_path_word),
    .out_valid   (host_path_valid),
    .out_ready   (host_path_ready)
  );

  tsn_host_queue u_host_queue (
    .clk_core   (clk_core),
    .rst_core_n (host_queue_rst_n),
    .wr_word    (host_path_word),
    .wr_valid   (host_path_valid),
    .wr_ready   (host_path_ready),
    .tx_word    (host_tx_word),
    .tx_valid   (host_tx_valid),
    .tx_ready   (host_tx_ready),
    .port_up    (host_up),
    .reg_req    (hqueue_req),
    .reg_rsp    (hqueue_rsp)
  );

endmodule
