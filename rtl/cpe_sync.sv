// Two-flop synchroniser for one level signal entering the clk domain.
module cpe_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // STAGES
  // No reset here, so the output shows the far side's true level during and right after a local reset.
  logic stage_first;  // may go metastable, feeds only the second stage

  always_ff @(posedge clk) begin
    stage_first <= data_in;
    data_out    <= stage_first;
  end

endmodule
