// Simulation models of the kit's ICG cells for the project's own
// simulations (the kit ships Verilog for its RVT cells only).
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(*)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// Sizes and flavours that the tile's clock tree uses, with the same function
module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module ICGx4_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
