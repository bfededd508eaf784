// Integrated clock gate with a reset override, built on the kit ICG cell.
module cpe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // ENABLE TERM
  logic open_request;

  assign open_request = enable | reset;

  // KIT CELL
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
