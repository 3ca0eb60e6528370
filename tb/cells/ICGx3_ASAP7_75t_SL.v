// Behavioural clock gate for the project's own simulations (the SLVT ICGx3 that drives the output
// bank's leaves on the p_ready path)
module ICGx3_ASAP7_75t_SL (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
