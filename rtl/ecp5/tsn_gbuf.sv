// ----------------------------------------------------------------------------
// tsn_gbuf.sv  -  high-fanout net on a primary clock network
// ----------------------------------------------------------------------------
module tsn_gbuf (
  input  logic i,
  output logic o
);

`ifdef TSN_OOC
  assign o = i;
`elsif SYNTHESIS
  DCCA u_dcca (.CLKI(i), .CE(1'b1), .CLKO(o));
`else
  assign o = i;
`endif

endmodule
