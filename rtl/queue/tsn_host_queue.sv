// ----------------------------------------------------------------------------
// tsn_host_queue.sv  -  host receive page pool, strict priority out
// ----------------------------------------------------------------------------
module tsn_host_queue
  import tsn_pkg::*;
(
  input  logic     clk_core,
  input  logic     rst_core_n,

  input  word_t    wr_word,
  input  logic     wr_valid,
  output logic     wr_ready,

  output word_t    tx_word,
  output logic     tx_valid,
  input  logic     tx_ready,

  input  logic     port_up,

  input  reg_req_t reg_req,
  output reg_rsp_t reg_rsp
);

  // 16 KB in pages of 32 bytes
  localparam int PAGES = 512;

  // ==========================================================================
  // Frame records
  // ==========================================================================
  hq_meta_t meta;
  logic     take, is_meta, is_abort, is_data;
  logic     open;
  logic     pool_ready, pool_done, pool_admitted;

  assign meta     = hq_meta_t'(wr_word.data);
  assign wr_ready = pool_ready;
  assign take     = wr_valid & pool_ready;
  assign is_meta  = take & wr_word.sof & ~wr_word.eof;
  assign is_abort = take & wr_word.sof & wr_word.eof & open;
  assign is_data  = take & ~wr_word.sof & open;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)                            open <= 1'b0;
    else if (is_meta)                           open <= 1'b1;
    else if (is_abort || (is_data && wr_word.eof)) open <= 1'b0;
  end

  // ==========================================================================
  // Strict priority, flush while the host link is down
  // ==========================================================================
  logic [CLASSES-1:0]            head_valid;
  logic [CLASSES-1:0][LEN_W-1:0] head_wire_len;
  logic [2:0]                    top_tc;
  logic                          any_head, deq_ready;

  // The choice is registered. A stale one fails the pool's own head check
  // and is made again next cycle. The class counts only beside any_head.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) any_head <= 1'b0;
    else             any_head <= |head_valid & ~(deq_ready & any_head & port_up);
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CLASSES; c++)
      if (head_valid[c]) top_tc <= 3'(c);
  end

  tsn_page_pool #(
    .PAGES   (PAGES),
    .TX_META (1'b0)
  ) u_pool (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .ready         (pool_ready),
    .wr_meta       (wr_valid & wr_word.sof & ~wr_word.eof),
    .wr_start      (is_meta),
    .wr_tc         (meta.tc),
    .wr_ts_req     (1'b0),
    .wr_cookie     (8'h0),
    .wr_data_valid (is_data),
    .wr_data       (wr_word.data),
    .wr_eof        (wr_word.eof),
    .wr_cnt        (wr_word.cnt),
    .wr_abort      (is_abort),
    .wr_done       (pool_done),
    .wr_admitted   (pool_admitted),
    .head_valid    (head_valid),
    .head_wire_len (head_wire_len),
    .deq_valid     (any_head & port_up),
    .deq_tc        (top_tc),
    .deq_ready     (deq_ready),
    .drop_valid    (any_head & ~port_up),
    .drop_tc       (top_tc),
    .tx_word       (tx_word),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_up         (1'b1),
    .status_in     ({7'h0, port_up}),
    .reg_req       (reg_req),
    .reg_rsp       (reg_rsp)
  );

  logic unused_pool;
  assign unused_pool = ^{pool_done, pool_admitted, head_wire_len, deq_ready, meta.reserved};

endmodule
