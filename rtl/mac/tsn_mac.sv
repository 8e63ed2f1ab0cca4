// ----------------------------------------------------------------------------
// tsn_mac.sv  -  RGMII MAC shared by network and host ports
// ----------------------------------------------------------------------------
module tsn_mac
  import tsn_pkg::*;
#(
  parameter bit         NETWORK = 1'b1,
  parameter logic [1:0] PORT    = PORT_A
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

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // Network RX FIFO 4 KB (two EBRs). The host RX FIFO is cut-through and
  // the tagger holds it off only for a lookup, so 32 words in distributed
  // RAM do. The TX FIFO only covers the start threshold and writer stalls,
  // so it sits in distributed RAM too.
  localparam int RX_ADDR_W   = NETWORK ? 10 : 5;
  localparam int TX_ADDR_W   = 5;
  localparam int TX_START    = 16;
  localparam int DONE_ADDR_W = 3;
  localparam int STAMP_W     = NETWORK ? 48 + 30 : 0;
  localparam int DONE_W      = 1 + LEN_W + (NETWORK ? 2 + 8 + STAMP_W : 0);

  localparam int C_RX_FRAMES    = 0;
  localparam int C_RX_BYTES     = 1;
  localparam int C_RX_FCS       = 2;
  localparam int C_RX_RUNT      = 3;
  localparam int C_RX_OVERSIZE  = 4;
  localparam int C_RX_OVERFLOW  = 5;
  localparam int C_RX_TRUNCATED = 6;
  localparam int C_TX_FRAMES    = 7;
  localparam int C_TX_BYTES     = 8;
  localparam int C_TX_UNDERRUN  = 9;
  localparam int COUNTERS       = 10;

  function automatic logic [TICK_W-1:0] gray_to_binary(input logic [TICK_W-1:0] gray);
    logic [TICK_W-1:0] value;
    for (int i = 0; i < TICK_W; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic                       enable;
  logic                       rx_reset;
  logic [LEN_W-1:0]           max_length;
  logic [23:0]                stable_time;
  logic                       stable_part;
  logic [2:0]                 status;
  logic [COUNTERS-1:0][11:0]  count_add;

  localparam logic [COUNTERS-1:0] WIDE_COUNTERS = COUNTERS'((1 << C_RX_BYTES) | (1 << C_TX_BYTES));

  tsn_mac_regs #(
    .COUNTERS (COUNTERS),
    .WIDE     (WIDE_COUNTERS)
  ) u_regs (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .reg_req     (reg_req),
    .reg_rsp     (reg_rsp),
    .enable      (enable),
    .speed_1g    (speed_1g),
    .rx_reset    (rx_reset),
    .max_length  (max_length),
    .stable_time (stable_time),
    .stable_part (stable_part),
    .status      (status),
    .count_add   (count_add)
  );

  // ==========================================================================
  // Clock monitor and RX domain reset
  // ==========================================================================
  // Settings cross as static levels; they are changed only while the port
  // is disabled.
  // The monitor counts the stable time in 32-cycle windows, so the low five
  // bits cross as one flag for a part window
  logic        ref_speed_1g;
  logic        ref_rx_reset;
  logic [18:0] ref_stable_windows;
  logic        ref_stable_part;
  logic [4:0]  unused_stable;
  logic        rst_rx_n;
  logic        present;
  logic        holding;

  assign unused_stable = stable_time[4:0];

  tsn_sync #(.WIDTH(22)) u_ref_settings (
    .clk   (clk_ref),
    .rst_n (rst_ref_n),
    .d     ({speed_1g, rx_reset, stable_time[23:5], stable_part}),
    .q     ({ref_speed_1g, ref_rx_reset, ref_stable_windows, ref_stable_part})
  );

  tsn_clock_monitor #(
    .WINDOW   (32),
    .STABLE_W (19)
  ) u_monitor (
    .clk_ref        (clk_ref),
    .rst_ref_n      (rst_ref_n),
    .speed_1g       (ref_speed_1g),
    .force_reset    (ref_rx_reset),
    .stable_windows (ref_stable_windows),
    .stable_part    (ref_stable_part),
    .rxc            (rgmii_rxc),
    .rst_rx_n       (rst_rx_n),
    .present        (present),
    .holding        (holding)
  );

  // ==========================================================================
  // Receive, RX domain
  // ==========================================================================
  logic                 rx_speed_1g;
  logic                 rx_enable;
  logic [LEN_W-1:0]     rx_max_length;
  logic [TICK_W-1:0]    rx_tick;
  logic                 byte_valid;
  logic                 byte_take;
  logic [7:0]           byte_data;
  logic                 byte_sfd;
  logic                 byte_preamble;
  logic                 rx_dv;
  logic                 rx_err;
  logic [3:0]           overflow_gray;

  tsn_sync #(.WIDTH(2 + LEN_W), .INIT({2'b11, LEN_W'(1528)})) u_rx_settings (
    .clk   (rgmii_rxc),
    .rst_n (rst_rx_n),
    .d     ({speed_1g, enable, max_length}),
    .q     ({rx_speed_1g, rx_enable, rx_max_length})
  );

  // Tick at the SFD, with the synchronizer delay of 2 RX cycles taken off.
  // The Gray decode runs over two register stages (nibble suffixes, then
  // the parities of the nibbles above) and one more register follows. Those
  // three cycles stand in for subtracting the offset, since 2 RX cycles
  // are 2 ticks at 1000 Mb/s and 10 ticks at 100 Mb/s.
  if (NETWORK) begin : g_tick
    localparam int NIBBLES = TICK_W / 4;

    logic [TICK_W-1:0]  rx_tick_gray;
    logic [TICK_W-1:0]  suffix;
    logic [NIBBLES-1:0] parity;
    logic [TICK_W-1:0]  rx_tick_binary;

    tsn_sync #(.WIDTH(TICK_W)) u_tick_sync (
      .clk(rgmii_rxc), .rst_n(rst_rx_n), .d(tick_gray), .q(rx_tick_gray)
    );

    always_ff @(posedge rgmii_rxc or negedge rst_rx_n) begin
      if (!rst_rx_n) begin
        suffix         <= '0;
        parity         <= '0;
        rx_tick_binary <= '0;
        rx_tick        <= '0;
      end else begin
        for (int i = 0; i < TICK_W; i++) suffix[i] <= ^(rx_tick_gray[4 * (i / 4) +: 4] >> (i % 4));
        for (int n = 0; n < NIBBLES; n++) parity[n] <= ^rx_tick_gray[4 * n +: 4];
        for (int i = 0; i < TICK_W; i++) rx_tick_binary[i] <= suffix[i] ^ ^(parity >> (i / 4 + 1));
        rx_tick <= rx_tick_binary;
      end
    end
  end else begin : g_no_tick
    logic [TICK_W-1:0] unused_tick;

    assign unused_tick = tick_gray;
    assign rx_tick     = '0;
  end

  tsn_rgmii_rx u_rgmii_rx (
    .clk           (rgmii_rxc),
    .rst_n         (rst_rx_n),
    .speed_1g      (rx_speed_1g),
    .rx_ctl        (rgmii_rx_ctl),
    .rxd           (rgmii_rxd),
    .byte_valid    (byte_valid),
    .byte_take     (byte_take),
    .byte_data     (byte_data),
    .byte_sfd      (byte_sfd),
    .byte_preamble (byte_preamble),
    .dv            (rx_dv),
    .err           (rx_err)
  );

  logic                 rxf_w_valid;
  word_t                rxf_w_data;
  logic                 unused_rxf_ready;
  logic                 rxf_w_commit;
  logic                 rxf_w_rewind;
  logic                 rxf_w_patch;
  logic [RX_ADDR_W-1:0] rxf_w_patch_addr;
  logic [RX_ADDR_W-1:0] rxf_w_addr;
  logic [RX_ADDR_W:0]   unused_rxf_free;
  logic                 rxf_w_room;
  logic                 rxf_w_running;

  tsn_mac_rx #(
    .CUT_THROUGH (!NETWORK),
    .PORT        (PORT),
    .ADDR_W      (RX_ADDR_W)
  ) u_rx (
    .clk           (rgmii_rxc),
    .rst_n         (rst_rx_n),
    .enable        (rx_enable),
    .max_length    (rx_max_length),
    .tick          (rx_tick),
    .byte_valid    (byte_valid),
    .byte_take     (byte_take),
    .byte_data     (byte_data),
    .byte_sfd      (byte_sfd),
    .byte_preamble (byte_preamble),
    .dv            (rx_dv),
    .err           (rx_err),
    .w_valid       (rxf_w_valid),
    .w_data        (rxf_w_data),
    .w_commit      (rxf_w_commit),
    .w_rewind      (rxf_w_rewind),
    .w_patch       (rxf_w_patch),
    .w_patch_addr  (rxf_w_patch_addr),
    .w_running     (rxf_w_running),
    .w_addr        (rxf_w_addr),
    .w_room        (rxf_w_room),
    .overflow_gray (overflow_gray)
  );

  // ==========================================================================
  // RX FIFO
  // ==========================================================================
  logic               rxf_r_valid;
  word_t              rxf_r_data;
  logic               rxf_r_ready;
  logic [RX_ADDR_W:0] unused_rxf_level;
  logic               rxf_r_running;
  logic               rxf_r_flush;
  logic               rxf_r_open;
  logic               truncate_pending;

  // The RX MAC discards the line for 8 cycles after its reset, within the
  // FIFO's own hold of 8 cycles and three beat round trips, so port_up
  // never rises before the MAC can take a frame
  tsn_async_fifo #(
    .DATA_W   (WORD_W),
    .ADDR_W   (RX_ADDR_W),
    .DRAIN    (1'b1),
    .REG_READ (1'b1)
  ) u_rx_fifo (
    .wclk         (rgmii_rxc),
    .wrst_n       (rst_rx_n),
    .w_valid      (rxf_w_valid),
    .w_data       (rxf_w_data),
    .w_ready      (unused_rxf_ready),
    .w_early      (1'b0),
    .w_commit     (rxf_w_commit),
    .w_rewind     (rxf_w_rewind),
    .w_patch      (rxf_w_patch),
    .w_patch_addr (rxf_w_patch_addr),
    .w_addr       (rxf_w_addr),
    .w_free       (unused_rxf_free),
    .w_room       (rxf_w_room),
    .w_running    (rxf_w_running),
    .rclk         (clk_core),
    .rrst_n       (rst_core_n),
    .r_valid      (rxf_r_valid),
    .r_data       (rxf_r_data),
    .r_ready      (rxf_r_ready),
    .r_hold       (truncate_pending),
    .r_level      (unused_rxf_level),
    .r_running    (rxf_r_running),
    .r_flush      (rxf_r_flush),
    .r_open       (rxf_r_open)
  );

  // ==========================================================================
  // Receive, core side
  // ==========================================================================
  // A frame cut by RX clock loss or an RX reset is closed with a truncation
  // record: on the network side only if it was being written, on the host
  // side if part of it has already gone out. The FIFO stays in reset with
  // its output register at zero until the record is taken, so the record
  // is ORed onto that output rather than muxed.
  logic  frame_open;
  word_t truncate_word;
  logic  rx_fire;

  assign truncate_word = '{sof: 1'b1, eof: 1'b1, cnt: 2'd0,
                           data: {TICK_W'(0), LEN_W'(0), PORT, RX_TRUNC}};
  assign rx_word       = rxf_r_data | (truncate_pending ? truncate_word : '0);
  assign rx_valid      = truncate_pending | rxf_r_valid;
  assign rxf_r_ready   = rx_ready & ~truncate_pending;
  assign rx_fire       = rx_valid & rx_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      truncate_pending <= 1'b0;
      frame_open       <= 1'b0;
    end else begin
      if (rx_fire) begin
        if (rx_word.sof)      frame_open <= !rx_word.eof;
        else if (rx_word.eof) frame_open <= 1'b0;
      end
      if (rxf_r_flush && (NETWORK ? rxf_r_open : frame_open)) truncate_pending <= 1'b1;
      else if (rx_fire && truncate_pending)                   truncate_pending <= 1'b0;
`ifndef SYNTHESIS
      if (truncate_pending && (rxf_r_valid || rxf_r_data != '0))
        $error("%m: RX FIFO output not clear under a truncation record");
`endif
    end
  end

  // ==========================================================================
  // Receive counters
  // ==========================================================================
  rx_meta_t         rx_meta;
  logic [LEN_W-1:0] rx_length;
  rx_status_e       rx_status;
  logic [17:0]      unused_meta;
  logic [LEN_W-1:0] host_bytes;
  logic [LEN_W-1:0] word_bytes;
  logic [3:0]       overflow_sync;
  logic [3:0]       overflow_binary;
  logic [3:0]       overflow_seen;
  logic [3:0]       overflow_new;
  logic             rx_good;
  logic [LEN_W-1:0] rx_good_bytes;

  assign rx_meta     = rx_word.data;
  assign rx_length   = rx_meta.length;
  assign rx_status   = rx_meta.status;
  assign unused_meta = {rx_meta.tick, rx_meta.port};
  assign word_bytes = (rx_word.eof && rx_word.cnt != 2'd0) ? LEN_W'(rx_word.cnt) : LEN_W'(4);

  tsn_sync #(.WIDTH(4)) u_overflow_sync (
    .clk(clk_core), .rst_n(rst_core_n), .d(overflow_gray), .q(overflow_sync)
  );

  assign overflow_binary = 4'(gray_to_binary(TICK_W'(overflow_sync)));
  assign overflow_new    = overflow_binary - overflow_seen;

  always_comb begin
    if (NETWORK) begin
      rx_good       = rx_fire && rx_word.sof && !rx_word.eof;
      rx_good_bytes = rx_length;
    end else begin
      rx_good       = rx_fire && !rx_word.sof && rx_word.eof && frame_open;
      rx_good_bytes = host_bytes + word_bytes;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      host_bytes    <= '0;
      overflow_seen <= '0;
    end else begin
      overflow_seen <= overflow_binary;
      if (rx_fire && rx_word.sof)  host_bytes <= '0;
      else if (rx_fire)            host_bytes <= host_bytes + word_bytes;
    end
  end

  // ==========================================================================
  // Transmit, core side
  // ==========================================================================
  logic                 txf_w_running;
  logic                 txf_r_valid;
  word_t                txf_r_data;
  logic                 txf_r_ready;
  logic [TX_ADDR_W:0]   txf_r_level;
  logic                 tx_speed_1g;
  logic                 tx_enable;
  logic [TX_ADDR_W-1:0] unused_txf_addr;
  logic [TX_ADDR_W:0]   unused_txf_free;
  logic                 unused_txf_room;
  logic [1:0]           unused_txf_read;
  logic                 txf_r_running;

  tsn_async_fifo #(
    .DATA_W (WORD_W),
    .ADDR_W (TX_ADDR_W)
  ) u_tx_fifo (
    .wclk         (clk_core),
    .wrst_n       (rst_core_n),
    .w_valid      (tx_valid),
    .w_data       (tx_word),
    .w_ready      (tx_ready),
    .w_early      (1'b0),
    .w_commit     (1'b1),
    .w_rewind     (1'b0),
    .w_patch      (1'b0),
    .w_patch_addr ('0),
    .w_addr       (unused_txf_addr),
    .w_free       (unused_txf_free),
    .w_room       (unused_txf_room),
    .w_running    (txf_w_running),
    .rclk         (clk_tx),
    .rrst_n       (rst_tx_n),
    .r_valid      (txf_r_valid),
    .r_data       (txf_r_data),
    .r_ready      (txf_r_ready),
    .r_hold       (1'b0),
    .r_level      (txf_r_level),
    .r_running    (txf_r_running),
    .r_flush      (unused_txf_read[0]),
    .r_open       (unused_txf_read[1])
  );

  // ==========================================================================
  // Transmit, TX domain
  // ==========================================================================
  logic             done_stamp;
  logic             done_valid;
  logic             done_ready;
  logic             done_running;
  logic             done_underrun;
  logic             done_ask;
  logic             done_ts_req;
  logic [7:0]       done_cookie;
  logic [LEN_W-1:0] done_length;

  logic tx_check_sync;
  logic tx_go_sync;
  logic tx_drop_sync;

  tsn_sync #(.WIDTH(2), .INIT(2'b11)) u_tx_settings (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .d     ({speed_1g, enable}),
    .q     ({tx_speed_1g, tx_enable})
  );

  // Scheduler answers, a level and two toggles. Each answer flips one
  // toggle, so no bit needs another to be read with it.
  tsn_sync #(.WIDTH(3), .INIT(3'b100)) u_tx_answer (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .d     ({tx_check, tx_go, tx_drop}),
    .q     ({tx_check_sync, tx_go_sync, tx_drop_sync})
  );

  tsn_mac_tx #(
    .START   (TX_START),
    .LEVEL_W (TX_ADDR_W + 1)
  ) u_tx (
    .clk           (clk_tx),
    .rst_n         (rst_tx_n),
    .clk_txc       (clk_txc),
    .speed_1g      (tx_speed_1g),
    .enable        (tx_enable),
    .check         (NETWORK && tx_check_sync),
    .answer_go     (tx_go_sync),
    .answer_drop   (tx_drop_sync),
    .r_running     (txf_r_running),
    .r_valid       (txf_r_valid),
    .r_data        (txf_r_data),
    .r_ready       (txf_r_ready),
    .r_level       (txf_r_level),
    .done_stamp    (done_stamp),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_running  (done_running),
    .done_underrun (done_underrun),
    .done_ask      (done_ask),
    .done_ts_req   (done_ts_req),
    .done_cookie   (done_cookie),
    .done_length   (done_length),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd)
  );

  // ==========================================================================
  // Completions, TX to core
  // ==========================================================================
  // The SFD time takes the low bits of an entry. It is written a cycle
  // after the SFD from a copy of tx_time that is itself a cycle late, so
  // the value is the one that the SFD edge samples, and the RAM's write
  // enable and data both start at flops. The nanoseconds stay below 10^9,
  // so their top two bits are not kept.
  logic [DONE_W-1:0]      done_entry;
  logic                   stamp_write;
  ptp_time_t              stamp_time;
  logic [DONE_ADDR_W-1:0] unused_donef_addr;
  logic [DONE_ADDR_W:0]   unused_donef_free;
  logic                   unused_donef_room;
  logic [DONE_ADDR_W:0]   unused_donef_level;
  logic [2:0]             unused_donef_read;
  logic              donef_w_ready;
  logic              donef_w_running;
  logic              donef_r_valid;
  logic [DONE_W-1:0] donef_r_data;
  logic              donef_r_ready;
  logic              entry_underrun;
  logic              entry_ask;
  logic              entry_ts_req;
  logic [7:0]        entry_cookie;
  logic [LEN_W-1:0]  entry_length;
  ptp_time_t         entry_time;

  assign done_ready   = donef_w_ready;
  assign done_running = donef_w_running;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) stamp_write <= 1'b0;
    else           stamp_write <= done_stamp;
  end

  always_ff @(posedge clk_tx) begin
    stamp_time <= tx_time;
  end

  tsn_async_fifo #(
    .DATA_W  (DONE_W),
    .ADDR_W  (DONE_ADDR_W),
    .EARLY_W (STAMP_W)
  ) u_done_fifo (
    .wclk         (clk_tx),
    .wrst_n       (rst_tx_n),
    .w_valid      (done_valid),
    .w_data       (done_entry),
    .w_ready      (donef_w_ready),
    .w_early      (stamp_write),
    .w_commit     (1'b1),
    .w_rewind     (1'b0),
    .w_patch      (1'b0),
    .w_patch_addr ('0),
    .w_addr       (unused_donef_addr),
    .w_free       (unused_donef_free),
    .w_room       (unused_donef_room),
    .w_running    (donef_w_running),
    .rclk         (clk_core),
    .rrst_n       (rst_core_n),
    .r_valid      (donef_r_valid),
    .r_data       (donef_r_data),
    .r_ready      (donef_r_ready),
    .r_hold       (1'b0),
    .r_level      (unused_donef_level),
    .r_running    (unused_donef_read[0]),
    .r_flush      (unused_donef_read[1]),
    .r_open       (unused_donef_read[2])
  );

  if (NETWORK) begin : g_done_time
    logic [29:0] entry_ns;
    logic [1:0]  unused_ns;

    assign done_entry = {done_ask, done_underrun, done_ts_req, done_cookie, done_length, stamp_time.sec,
                         stamp_time.ns[29:0]};
    assign {entry_ask, entry_underrun, entry_ts_req, entry_cookie, entry_length, entry_time.sec,
            entry_ns} = donef_r_data;
    assign entry_time.ns = {2'b00, entry_ns};
    assign unused_ns     = stamp_time.ns[31:30];
  end else begin : g_done_plain
    ptp_time_t  unused_time;
    ptp_time_t  unused_stamp;
    logic [9:0] unused_report;

    // The host port sends no reports and asks no questions, so its entries
    // serve the counters alone
    assign done_entry    = {done_underrun, done_length};
    assign {entry_underrun, entry_length} = donef_r_data;
    assign entry_ask     = 1'b0;
    assign entry_ts_req  = 1'b0;
    assign entry_cookie  = '0;
    assign entry_time    = '0;
    assign unused_time   = tx_time;
    assign unused_stamp  = stamp_time;
    assign unused_report = {done_ask, done_ts_req, done_cookie};
  end

  // The head entry is the report itself, so a report waits for its taker
  // and completions behind it wait with it. A question (ask bit alone) comes
  // after every completion before it, so it always concerns the oldest
  // frame that the scheduler still counts as outstanding. A dropped frame
  // ends with the ask and underrun bits, as a completion of its own that is
  // neither counted nor reported.
  assign tx_report_valid = NETWORK && donef_r_valid && entry_ts_req && !entry_ask;
  assign tx_report       = '{ts_req: 1'b1, cookie: entry_cookie, time_sfd: entry_time};
  assign donef_r_ready   = donef_r_valid && (!NETWORK || !entry_ts_req || entry_ask || tx_report_ready);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tx_done <= 1'b0;
      tx_ask  <= 1'b0;
    end else begin
      tx_done <= NETWORK && donef_r_ready && (!entry_ask || entry_underrun);
      tx_ask  <= NETWORK && donef_r_ready && entry_ask && !entry_underrun;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic tx_completed;

  assign tx_completed = donef_r_ready && !entry_ask;

  always_comb begin
    count_add                 = '0;
    count_add[C_RX_FRAMES]    = 12'(rx_good);
    count_add[C_RX_BYTES]     = rx_good ? 12'(rx_good_bytes) : 12'd0;
    count_add[C_RX_FCS]       = 12'(rx_fire && rx_word.sof && rx_word.eof && rx_status == RX_FCS);
    count_add[C_RX_RUNT]      = 12'(rx_fire && rx_word.sof && rx_word.eof && rx_status == RX_RUNT);
    count_add[C_RX_OVERSIZE]  = 12'(rx_fire && rx_word.sof && rx_word.eof && rx_status == RX_OVERSIZE);
    count_add[C_RX_OVERFLOW]  = 12'(overflow_new);
    count_add[C_RX_TRUNCATED] = 12'(rx_fire && rx_word.sof && rx_word.eof && rx_status == RX_TRUNC);
    count_add[C_TX_FRAMES]    = 12'(tx_completed && !entry_underrun);
    count_add[C_TX_BYTES]     = (tx_completed && !entry_underrun) ? 12'(entry_length) : 12'd0;
    count_add[C_TX_UNDERRUN]  = 12'(tx_completed && entry_underrun);
  end

  // ==========================================================================
  // Status, port state and LED
  // ==========================================================================
  logic        core_present;
  logic        core_holding;
  logic [20:0] activity;

  tsn_sync #(.WIDTH(2), .INIT(2'b01)) u_status_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({present, holding}),
    .q     ({core_present, core_holding})
  );

  // port_up is the link that the host queue, the status bits and the LED
  // show. A TX reset keeps it, because its frames stay queued, and shows
  // only in tx_up, which the scheduler needs to know that the frames in the
  // TX path are lost.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_up <= 1'b0;
      tx_up   <= 1'b0;
    end else begin
      port_up <= enable & core_present & rxf_r_running;
      tx_up   <= txf_w_running;
    end
  end

  assign status = {port_up, core_holding, core_present};

  // The LED goes dark for 13 ms out of every 27 ms while frames pass
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)                         activity <= '0;
    else if (activity != '0)                 activity <= activity - 1'b1;
    else if (rx_good || tx_completed)        activity <= '1;
  end

  assign led = port_up & ~activity[20];

endmodule
