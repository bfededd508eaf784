// Simulation model of the kit's integrated clock gate, which read_liberty leaves out.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open_latched;

  // The latch is transparent while CLK is low, so the enable is held through the high phase.
  always @(CLK or ENA or SE) begin
    if (!CLK) open_latched = ENA | SE;
  end

  assign GCLK = CLK & open_latched;

endmodule
