// Simulation model of the kit's ICGx1_ASAP7_75t_L for the project's own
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
