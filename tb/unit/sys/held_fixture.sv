// ----------------------------------------------------------------------------
// held_fixture.sv  -  held-register crossings for the routed check
// ----------------------------------------------------------------------------
// HELD_LOGIC adds one to the snapshot on its way into the core copy.
module held_fixture (
  input  logic clk_tx,
  input  logic clk_core,
  input  logic rst_n,
  output logic out_tx,
  output logic out_core
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_tx_n, rst_core_n;

  tsn_reset_sync u_tx_rst   (.clk(clk_tx),   .arst_n(rst_n), .rst_n(rst_tx_n));
  tsn_reset_sync u_core_rst (.clk(clk_core), .arst_n(rst_n), .rst_n(rst_core_n));

  if (1) begin : u_time
    (* keep *) logic [7:0] snap_value, command_value;
    logic [7:0] count, command_copy, snap_copy, core_count;
    logic       snap_toggle, command_sync, command_seen;
    logic       snap_sync, snap_seen, command_toggle;

    // ========================================================================
    // tx side: snapshot out, command copy in
    // ========================================================================

    if (1) begin : u_tx
      tsn_sync u_sync (.clk(clk_tx), .rst_n(rst_tx_n), .d(command_toggle), .q(command_sync));
    end

    always_ff @(posedge clk_tx or negedge rst_tx_n) begin
      if (!rst_tx_n) begin
        count        <= '0;
        snap_value   <= '0;
        snap_toggle  <= 1'b0;
        command_seen <= 1'b0;
        command_copy <= '0;
      end else begin
        count <= count + 1'b1;
        if (count[4:0] == '0) begin
          snap_value  <= count;
          snap_toggle <= ~snap_toggle;
        end
        if (command_sync != command_seen) begin
          command_seen <= command_sync;
          command_copy <= command_value;
        end
      end
    end

    // ========================================================================
    // core side: snapshot copy in, command out
    // ========================================================================
    if (1) begin : u_core
      tsn_sync u_sync (.clk(clk_core), .rst_n(rst_core_n), .d(snap_toggle), .q(snap_sync));
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        snap_seen      <= 1'b0;
        snap_copy      <= '0;
        core_count     <= '0;
        command_value  <= '0;
        command_toggle <= 1'b0;
      end else begin
        core_count <= core_count + 1'b1;
        if (snap_sync != snap_seen) begin
          snap_seen <= snap_sync;
`ifdef HELD_LOGIC
          snap_copy <= snap_value + 1'b1;
`else
          snap_copy <= snap_value;
`endif
        end
        if (core_count[4:0] == '0) begin
          command_value  <= core_count;
          command_toggle <= ~command_toggle;
        end
      end
    end
  end

  always_ff @(posedge clk_tx)   out_tx   <= ^u_time.command_copy;
  always_ff @(posedge clk_core) out_core <= ^u_time.snap_copy;

endmodule
