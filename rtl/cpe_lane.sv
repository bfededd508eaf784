// Correlator lane that scores one delay hypothesis per pass against the residual stream.
module cpe_lane #(
  parameter int INDEX = 0
) (
  input  logic                clk,              // lane clock, gated
  input  logic                rst,
  input  logic [31:0]         residual,         // Q in the high half, I in the low half
  input  logic                residual_first,
  input  logic                residual_last,
  input  logic                phase_start,
  input  logic [23:0]         pass_increment,   // increment of lane 0 in this pass
  input  logic [23:0]         cfg_step,
  input  logic [3:0]          log2_n,
  output logic signed [17:0]  capture_i,
  output logic signed [17:0]  capture_q
);

  // BROADCAST REGISTER
  // The residual sample itself is registered inside each multiplier, so every copy drives one multiplier.
  logic               sample_first;
  logic               sample_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_first <= residual_first;
      sample_last  <= residual_last;
    end
  end

  // PHASE ACCUMULATOR
  // A subcarrier's phase is in this register two cycles before its sample is in the broadcast register,
  // which covers the sine table, so cosine and sine meet their sample at the first multiply stage.
  logic [23:0] increment;
  logic [23:0] phase;

  always_ff @(posedge clk) begin
    if (phase_start) begin
      increment <= pass_increment + 24'(INDEX) * cfg_step;
      phase     <= '0;
    end else begin
      phase <= phase + increment;
    end
  end

  // SINE TABLE
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  cpe_sine_table u_sine_table (
    .clk    (clk),
    .phase  (phase[23:14]),
    .cosine (cosine),
    .sine   (sine)
  );

  // MULTIPLY, FIRST STAGE
  // Each product is split at bit 8 of the table value, and the eight 16 by 8 products are registered
  // apart, so this stage holds no adder across products.
  logic signed [15:0] residual_i;
  logic signed [15:0] residual_q;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;
  logic signed [23:0] i_cosine_high;
  logic signed [24:0] i_cosine_low;
  logic signed [23:0] q_sine_high;
  logic signed [24:0] q_sine_low;
  logic signed [23:0] i_sine_high;
  logic signed [24:0] i_sine_low;
  logic signed [23:0] q_cosine_high;
  logic signed [24:0] q_cosine_low;
  logic               partial_first;
  logic               partial_last;

  assign cosine_high = cosine[15:8];
  assign cosine_low = signed'({1'b0, cosine[7:0]});
  assign sine_high = sine[15:8];
  assign sine_low = signed'({1'b0, sine[7:0]});
  assign residual_i = residual[15:0];
  assign residual_q = residual[31:16];

  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(8), .REGISTER_A(1'b1)) u_i_cosine_high (.clk(clk), .a(residual_i), .b(cosine_high), .product(i_cosine_high));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(9), .REGISTER_A(1'b1)) u_i_cosine_low  (.clk(clk), .a(residual_i), .b(cosine_low),  .product(i_cosine_low));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(8), .REGISTER_A(1'b1)) u_q_sine_high   (.clk(clk), .a(residual_q), .b(sine_high),   .product(q_sine_high));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(9), .REGISTER_A(1'b1)) u_q_sine_low    (.clk(clk), .a(residual_q), .b(sine_low),    .product(q_sine_low));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(8), .REGISTER_A(1'b1)) u_i_sine_high   (.clk(clk), .a(residual_i), .b(sine_high),   .product(i_sine_high));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(9), .REGISTER_A(1'b1)) u_i_sine_low    (.clk(clk), .a(residual_i), .b(sine_low),    .product(i_sine_low));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(8), .REGISTER_A(1'b1)) u_q_cosine_high (.clk(clk), .a(residual_q), .b(cosine_high), .product(q_cosine_high));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(9), .REGISTER_A(1'b1)) u_q_cosine_low  (.clk(clk), .a(residual_q), .b(cosine_low),  .product(q_cosine_low));

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_first <= sample_first;
      partial_last  <= sample_last;
    end
  end

  // MULTIPLY, SECOND STAGE AND ROUNDING
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  logic               product_first;
  logic               product_last;

  assign sum_i = (32'(i_cosine_high) <<< 8) - (32'(q_sine_high) <<< 8) + 32'(i_cosine_low) - 32'(q_sine_low) + 32'sd16384;
  assign sum_q = (32'(i_sine_high) <<< 8) + (32'(q_cosine_high) <<< 8) + 32'(i_sine_low) + 32'(q_cosine_low) + 32'sd16384;

  always_ff @(posedge clk) begin
    product_i <= 17'(sum_i >>> 15);
    product_q <= 17'(sum_q >>> 15);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_first <= partial_first;
      product_last  <= partial_last;
    end
  end

  // ACCUMULATOR
  // Each accumulator is kept as two 14-bit halves, and the low half's carry enters the high half a cycle
  // later, so no carry runs across all 28 bits in one cycle. The sum is the high half plus the pending
  // carry, above the low half.
  logic [13:0]        low_i;
  logic [13:0]        low_q;
  logic [13:0]        high_i;
  logic [13:0]        high_q;
  logic               carry_i;
  logic               carry_q;
  logic [14:0]        low_sum_i;
  logic [14:0]        low_sum_q;
  logic               accumulator_last;

  assign low_sum_i = (product_first ? 15'd0 : {1'b0, low_i}) + {1'b0, product_i[13:0]};
  assign low_sum_q = (product_first ? 15'd0 : {1'b0, low_q}) + {1'b0, product_q[13:0]};

  always_ff @(posedge clk) begin
    low_i   <= low_sum_i[13:0];
    low_q   <= low_sum_q[13:0];
    carry_i <= low_sum_i[14];
    carry_q <= low_sum_q[14];
    if (product_first) begin
      high_i <= 14'(signed'(product_i[16:14]));
      high_q <= 14'(signed'(product_q[16:14]));
    end else begin
      high_i <= high_i + 14'(signed'(product_i[16:14])) + 14'(carry_i);
      high_q <= high_q + 14'(signed'(product_q[16:14])) + 14'(carry_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator_last <= 1'b0;
    end else begin
      accumulator_last <= product_last;
    end
  end

  // PASS-END CAPTURE
  // The capture register frees the accumulators for the next pass and holds until the peak unit reads it.
  always_ff @(posedge clk) begin
    if (accumulator_last) begin
      capture_i <= 18'(signed'({high_i + 14'(carry_i), low_i}) >>> log2_n);
      capture_q <= 18'(signed'({high_q + 14'(carry_q), low_q}) >>> log2_n);
    end
  end

endmodule
