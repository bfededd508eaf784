// Residual former that subtracts the other paths' replicas from the antenna samples, one subcarrier a cycle.
module cpe_residual (
  input  logic               clk,
  input  logic               rst,
  input  logic [3:0][127:0]  antenna_word,     // read capture registers of the antenna SRAMs
  input  logic [3:0][127:0]  replica_word,     // read capture registers of the replica SRAMs
  input  logic [1:0]         antenna,
  input  logic [3:0]         subtract,         // replicas taken off in this update
  input  logic               select_valid,
  input  logic               select_first,
  input  logic               select_last,
  input  logic [1:0]         select_lane,      // subcarrier within the word
  output logic [31:0]        residual,         // Q in the high half, I in the low half
  output logic               residual_first,
  output logic               residual_last
);

  // SELECT STAGE
  // A replica that is not subtracted is forced to zero here, so its SRAM need not be read.
  logic [127:0]      sample_word;
  logic [31:0]       sample;
  logic [3:0][31:0]  replica;
  logic              select_stage_first;
  logic              select_stage_last;

  assign sample_word = antenna_word[antenna];

  always_ff @(posedge clk) begin
    sample <= sample_word[32 * select_lane +: 32];
  end

  for (genvar q = 0; q < 4; q++) begin : g_replica
    logic [127:0] word;

    assign word = replica_word[q];

    always_ff @(posedge clk) begin
      replica[q] <= subtract[q] ? word[32 * select_lane +: 32] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_stage_first <= 1'b0;
      select_stage_last  <= 1'b0;
    end else begin
      select_stage_first <= select_valid & select_first;
      select_stage_last  <= select_valid & select_last;
    end
  end

  // PARTIAL SUMS
  logic signed [17:0] partial_i;
  logic signed [17:0] partial_q;
  logic signed [16:0] pair_i;
  logic signed [16:0] pair_q;
  logic               partial_first;
  logic               partial_last;

  always_ff @(posedge clk) begin
    partial_i <= 18'(signed'(sample[15:0])) - 18'(signed'(replica[0][15:0])) - 18'(signed'(replica[1][15:0]));
    partial_q <= 18'(signed'(sample[31:16])) - 18'(signed'(replica[0][31:16])) - 18'(signed'(replica[1][31:16]));
    pair_i    <= 17'(signed'(replica[2][15:0])) + 17'(signed'(replica[3][15:0]));
    pair_q    <= 17'(signed'(replica[2][31:16])) + 17'(signed'(replica[3][31:16]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_first <= select_stage_first;
      partial_last  <= select_stage_last;
    end
  end

  // DIFFERENCE AND SATURATION
  logic signed [18:0] difference_i;
  logic signed [18:0] difference_q;
  logic signed [15:0] residual_i;
  logic signed [15:0] residual_q;

  assign difference_i = 19'(partial_i) - 19'(pair_i);
  assign difference_q = 19'(partial_q) - 19'(pair_q);

  always_comb begin
    if (difference_i > 19'sd32767) begin
      residual_i = 16'sd32767;
    end else if (difference_i < -19'sd32768) begin
      residual_i = -16'sd32768;
    end else begin
      residual_i = difference_i[15:0];
    end
    if (difference_q > 19'sd32767) begin
      residual_q = 16'sd32767;
    end else if (difference_q < -19'sd32768) begin
      residual_q = -16'sd32768;
    end else begin
      residual_q = difference_q[15:0];
    end
  end

  always_ff @(posedge clk) begin
    residual <= {residual_q, residual_i};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_first <= 1'b0;
      residual_last  <= 1'b0;
    end else begin
      residual_first <= partial_first;
      residual_last  <= partial_last;
    end
  end

endmodule
