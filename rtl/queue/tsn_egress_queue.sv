// ----------------------------------------------------------------------------
// tsn_egress_queue.sv  -  per-port shared page pool and class queues
// ----------------------------------------------------------------------------
module tsn_egress_queue
  import tsn_pkg::*;
#(
  parameter int PORT_BIT = 0
) (
  input  logic                          clk_core,
  input  logic                          rst_core_n,

  input  word_t                         wr_word,
  input  logic                          wr_valid,
  output logic                          wr_done,
  output logic                          wr_admitted,

  output logic [CLASSES-1:0]            head_valid,
  output logic [CLASSES-1:0][LEN_W-1:0] head_wire_len,
  input  logic                          deq_valid,
  input  logic [2:0]                    deq_tc,
  output logic                          deq_ready,
  input  logic                          drop_valid,
  input  logic [2:0]                    drop_tc,

  output word_t                         tx_word,
  output logic                          tx_valid,
  input  logic                          tx_ready,
  input  logic                          tx_up,

  input  logic                          port_up,

  input  reg_req_t                      reg_req,
  output reg_rsp_t                      reg_rsp
);

  // 20 KB in pages of 32 bytes
  localparam int PAGES = 640;

  // ==========================================================================
  // Frame records
  // ==========================================================================
  // Every frame record ends in a done report, also when this port's mask
  // bit is clear, so the tagger can wait for both ports.
  eq_meta_t meta;
  logic     is_meta, is_abort, is_data;
  logic     open, mine;
  logic     pool_done, pool_admitted;
  logic     skip_done;
  logic     pool_ready;

  assign meta     = eq_meta_t'(wr_word.data);
  assign is_meta  = wr_valid & wr_word.sof & ~wr_word.eof;
  assign is_abort = wr_valid & wr_word.sof & wr_word.eof & open;
  assign is_data  = wr_valid & ~wr_word.sof & open;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open      <= 1'b0;
      mine      <= 1'b0;
      skip_done <= 1'b0;
    end else begin
      skip_done <= ((is_abort || (is_data && wr_word.eof)) && !mine) ||
                   (is_meta && open && !mine);
      if (is_meta) begin
        open <= 1'b1;
        mine <= meta.mask[PORT_BIT];
      end else if (is_abort || (is_data && wr_word.eof)) begin
        open <= 1'b0;
      end
    end
  end

  tsn_page_pool #(
    .PAGES (PAGES)
  ) u_pool (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .ready         (pool_ready),
    .wr_meta       (is_meta),
    .wr_start      (is_meta & meta.mask[PORT_BIT]),
    .wr_tc         (meta.tc),
    .wr_ts_req     (meta.ts_req),
    .wr_cookie     (meta.cookie),
    .wr_data_valid (is_data & mine),
    .wr_data       (wr_word.data),
    .wr_eof        (wr_word.eof),
    .wr_cnt        (wr_word.cnt),
    .wr_abort      ((is_abort & mine) | (is_meta & open & mine & ~meta.mask[PORT_BIT])),
    .wr_done       (pool_done),
    .wr_admitted   (pool_admitted),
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
    .tx_up         (tx_up),
    .status_in     ({7'h0, port_up}),
    .reg_req       (reg_req),
    .reg_rsp       (reg_rsp)
  );

  assign wr_done     = pool_done | skip_done;
  assign wr_admitted = pool_admitted;

  logic unused_meta;
  assign unused_meta = ^{meta.reserved, pool_ready};

endmodule
