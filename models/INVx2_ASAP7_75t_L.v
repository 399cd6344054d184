// Behavioural model of the kit's inverter in the root clock muxes, for
// simulations that do not take cell models from Liberty
module INVx2_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
