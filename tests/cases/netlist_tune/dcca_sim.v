// ----------------------------------------------------------------------------
// dcca_sim.v  -  clock buffer model, which cells_sim.v does not hold
// ----------------------------------------------------------------------------
module DCCA (input CLKI, input CE, output CLKO);

  assign CLKO = CLKI & CE;

endmodule
