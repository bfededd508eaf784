// Reset synchroniser that asserts and releases an active-high reset on clk edges.
module cpe_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst
);

  // STAGES
  logic stage_first;   // samples the raw pin, feeds only the second stage
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first  <= rst_n_raw;
    stage_second <= stage_first;
  end

  assign rst = ~stage_second;

endmodule
