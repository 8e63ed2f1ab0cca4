// ----------------------------------------------------------------------------
// tsn_host_merge.sv  -  frame-boundary merge into the host queue
// ----------------------------------------------------------------------------
module tsn_host_merge
  import tsn_pkg::*;
(
  input  logic  clk_core,
  input  logic  rst_core_n,

  input  word_t a_word,
  input  logic  a_valid,
  output logic  a_ready,
  input  word_t b_word,
  input  logic  b_valid,
  output logic  b_ready,

  output word_t out_word,
  output logic  out_valid,
  input  logic  out_ready
);

  // ==========================================================================
  // Source lock
  // ==========================================================================
  // A record runs from its sof word to its eof word, so a metadata-only
  // record releases the lock in the cycle that it passes.
  logic  locked, locked_b, prefer_b;
  logic  pick_b;
  word_t merge_word;
  logic  merge_valid, merge_ready, merge_take;

  always_comb begin
    if (locked)        pick_b = locked_b;
    else if (prefer_b) pick_b = b_valid;
    else               pick_b = b_valid & ~a_valid;
  end

  assign merge_word  = pick_b ? b_word  : a_word;
  assign merge_valid = pick_b ? b_valid : a_valid;
  assign merge_take  = merge_valid & merge_ready;
  assign a_ready     = merge_ready & ~pick_b;
  assign b_ready     = merge_ready &  pick_b;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      locked   <= 1'b0;
      locked_b <= 1'b0;
      prefer_b <= 1'b0;
    end else if (merge_take) begin
      locked   <= ~merge_word.eof;
      locked_b <= pick_b;
      if (merge_word.eof) prefer_b <= ~pick_b;
    end
  end

  // ==========================================================================
  // Output slice
  // ==========================================================================
  // Two entries, so valid, word and ready toward the host queue all leave
  // from registers at one word per cycle. merge_ready is a register of its
  // own rather than ~skid_valid, so no source is taken during reset.
  logic  skid_valid, skid_next;
  word_t skid_word;

  assign skid_next = skid_valid ? ~out_ready : merge_take & out_valid & ~out_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid   <= 1'b0;
      skid_valid  <= 1'b0;
      merge_ready <= 1'b0;
    end else begin
      out_valid   <= skid_valid | merge_take | (out_valid & ~out_ready);
      skid_valid  <= skid_next;
      merge_ready <= ~skid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!skid_valid)             skid_word <= merge_word;
    if (!out_valid || out_ready) out_word  <= skid_valid ? skid_word : merge_word;
  end

endmodule
