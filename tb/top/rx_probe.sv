// ----------------------------------------------------------------------------
// rx_probe.sv  -  RX FIFO fill and merge service per MAC
// ----------------------------------------------------------------------------
/* verilator coverage_off */
module tb_rx_probe
  import tsn_pkg::*;
#(
  parameter int ADDR_W = 10
) (
  input logic            wclk,
  input logic            wrst_n,
  input logic [ADDR_W:0] w_free,

  input logic            clk_core,
  input logic            rst_core_n,
  input word_t           rx_word,
  input logic            rx_valid,
  input logic            rx_ready
);

  localparam int DEPTH = 1 << ADDR_W;

  // The harness reads these by name and clears them between phases
  int unsigned peak_words       /* verilator public_flat_rw */ = 0;
  int unsigned longest_transfer /* verilator public_flat_rw */ = 0;
  int unsigned longest_wait     /* verilator public_flat_rw */ = 0;
  int unsigned frames           /* verilator public_flat_rw */ = 0;

  // ==========================================================================
  // Fill on the write side
  // ==========================================================================
  // w_free counts the frame being written as well, so the peak is the
  // occupancy that decides an overflow.
  int unsigned occupancy;
  assign occupancy = DEPTH - int'(w_free);

  always_ff @(posedge wclk) begin
    if (wrst_n && occupancy > peak_words) peak_words <= occupancy;
  end

  // ==========================================================================
  // Service on the core side
  // ==========================================================================
  int unsigned transfer, wait_count;
  logic        open;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open       <= 1'b0;
      transfer   <= 0;
      wait_count <= 0;
    end else begin
      // a frame waits from its metadata word being presented until it is taken
      if (rx_valid && !rx_ready && !open && rx_word.sof && !rx_word.eof) wait_count <= wait_count + 1;
      if (rx_valid && rx_ready && rx_word.sof && !rx_word.eof) begin
        open     <= 1'b1;
        transfer <= 1;
        if (wait_count > longest_wait) longest_wait <= wait_count;
        wait_count <= 0;
      end else if (open) begin
        transfer <= transfer + 1;
        if (rx_valid && rx_ready && (rx_word.eof || rx_word.sof)) begin
          open   <= 1'b0;
          frames <= frames + 1;
          if (transfer + 1 > longest_transfer) longest_transfer <= transfer + 1;
        end
      end
    end
  end

endmodule

bind tsn_mac tb_rx_probe #(
  .ADDR_W (RX_ADDR_W)
) u_rx_probe (
  .wclk       (rgmii_rxc),
  .wrst_n     (rst_rx_n),
  .w_free     (unused_rxf_free),
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .rx_word    (rx_word),
  .rx_valid   (rx_valid),
  .rx_ready   (rx_ready)
);
/* verilator coverage_on */
