// ----------------------------------------------------------------------------
// carry_map.v  -  $alu on CCU2C chains that start without a feed-in
// ----------------------------------------------------------------------------
// A chain whose CIN is a constant gets a feed-in CCU2C from nextpnr-ecp5. Here
// the first half of the first CCU2C generates the carry out of bit 0 from A0
// and B0 alone (LUT4 at 0, LUT2 as the carry), so CIN is ignored and
// scripts/netlist_tune.py can leave it unconnected. Sum bit 0 goes to fabric
// logic. For an odd width the spare last half passes the final carry to its
// S output, so a compare needs no feed-out either.

(* techmap_celltype = "$alu" *)
module _70_carry_alu (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH  = 1;
  parameter B_WIDTH  = 1;
  parameter Y_WIDTH  = 1;

  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;
  parameter _TECHMAP_CONSTMSK_BI_ = 0;
  parameter _TECHMAP_CONSTVAL_BI_ = 0;

  (* force_downto *) input  [A_WIDTH-1:0] A;
  (* force_downto *) input  [B_WIDTH-1:0] B;
  (* force_downto *) output [Y_WIDTH-1:0] X, Y;
  (* force_downto *) output [Y_WIDTH-1:0] CO;
  input CI, BI;

  // Narrow adders stay in LUTs and a live CI or BI takes the stock mapping
  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || !_TECHMAP_CONSTMSK_CI_ || !_TECHMAP_CONSTMSK_BI_;

  localparam CARRY  = _TECHMAP_CONSTVAL_CI_;
  localparam INVERT = _TECHMAP_CONSTVAL_BI_;
  localparam CELLS  = (Y_WIDTH + 1) / 2;

  // Carry out of bit 0 as a LUT2 on {B0, A0}
  function [15:0] generate_init;
    input carry, invert;
    integer k;
    reg a, b;
    begin
      generate_init = 16'h0000;
      for (k = 0; k < 4; k = k + 1) begin
        a = k[0];
        b = k[1] ^ invert;
        generate_init[k] = carry ? (a | b) : (a & b);
      end
    end
  endfunction

  (* force_downto *) wire [Y_WIDTH-1:0] A_buf, B_buf;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

  (* force_downto *) wire [2*CELLS-1:0] AA = A_buf;
  (* force_downto *) wire [2*CELLS-1:0] BX = B_buf;
  (* force_downto *) wire [Y_WIDTH-1:0] BB = INVERT ? ~B_buf : B_buf;
  (* force_downto *) wire [2*CELLS-1:0] S;
  (* force_downto *) wire [CELLS:0]     FCO;

  assign FCO[0] = CARRY;

  // Chain
  genvar i;
  generate for (i = 0; i < CELLS; i = i + 1) begin : slice
    localparam [15:0] INIT_LOW  = i == 0 ? generate_init(CARRY, INVERT) : 16'h96AA;
    localparam [15:0] INIT_HIGH = 2*i + 1 < Y_WIDTH ? 16'h96AA : 16'h0000;
    CCU2C #(
      .INIT0     (INIT_LOW),
      .INIT1     (INIT_HIGH),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) carry (
      .CIN  (FCO[i]),
      .A0   (AA[2*i]),   .B0 (BX[2*i]),   .C0 (i == 0 ? 1'b1 : INVERT[0]), .D0 (1'b1),
      .A1   (AA[2*i+1]), .B1 (BX[2*i+1]), .C1 (INVERT[0]),                .D1 (1'b1),
      .S0   (S[2*i]),    .S1 (S[2*i+1]),
      .COUT (FCO[i+1])
    );
  end endgenerate

  // Outputs
  assign X = A_buf ^ BB;
  assign Y = {S[Y_WIDTH-1:1], A_buf[0] ^ BB[0] ^ CARRY[0]};

  // Every carry but the last is recovered from the sum above it, so that no
  // COUT inside a chain is read
  generate for (i = 0; i < Y_WIDTH - 1; i = i + 1) begin : carry_out
    assign CO[i] = Y[i+1] ^ X[i+1];
  end endgenerate
  assign CO[Y_WIDTH-1] = Y_WIDTH % 2 ? S[Y_WIDTH] : FCO[CELLS];
endmodule
