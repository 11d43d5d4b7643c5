// Zero-delay models of the kit cells in the RTL, since the kit's own models use primitives and timing checks.
module DFFHQNx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  CLK
);

  reg state;

  always @(posedge CLK)
    state <= D;

  assign QN = ~state;

endmodule

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg open;

  always_latch
    if (!CLK) open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
