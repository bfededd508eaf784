// Replica generator that rewrites the updated path's SRAM, four subcarriers to a word.
module cpe_replica (
  input  logic               clk,              // replica clock, gated
  input  logic               rst,
  input  logic [10:0]        cfg_n,
  input  logic               start,
  input  logic [23:0]        increment,
  input  logic signed [15:0] amplitude_i,
  input  logic signed [15:0] amplitude_q,
  output logic               write_valid,
  output logic [7:0]         write_address,
  output logic [127:0]       write_data
);

  // PHASE ACCUMULATOR
  logic [23:0] step;
  logic [23:0] phase;
  logic [10:0] remaining;
  logic        phase_valid;

  always_ff @(posedge clk) begin
    if (start) begin
      step  <= increment;
      phase <= '0;
    end else begin
      phase <= phase + step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_valid <= 1'b0;
      remaining   <= '0;
    end else if (start) begin
      phase_valid <= 1'b1;
      remaining   <= cfg_n - 11'd1;
    end else if (phase_valid) begin
      remaining <= remaining - 11'd1;
      if (remaining == '0) begin
        phase_valid <= 1'b0;
      end
    end
  end

  // SINE TABLE
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic               table_valid;
  logic               steering_valid;

  cpe_sine_table u_sine_table (
    .clk    (clk),
    .phase  (phase[23:14]),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid    <= 1'b0;
      steering_valid <= 1'b0;
    end else begin
      table_valid    <= phase_valid;
      steering_valid <= table_valid;
    end
  end

  // OPERAND STAGE
  // Each multiplier registers its own copy of the amplitude, so the steering vector waits a cycle here.
  logic signed [15:0] cosine_held;
  logic signed [15:0] sine_held;
  logic               operand_valid;

  always_ff @(posedge clk) begin
    cosine_held <= cosine;
    sine_held   <= sine;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= steering_valid;
    end
  end

  // MULTIPLY, FIRST STAGE
  // As in the lanes, the eight 16 by 8 products are registered apart.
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
  logic               partial_valid;

  assign cosine_high = cosine_held[15:8];
  assign cosine_low = signed'({1'b0, cosine_held[7:0]});
  assign sine_high = sine_held[15:8];
  assign sine_low = signed'({1'b0, sine_held[7:0]});

  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(8), .REGISTER_A(1'b1)) u_i_cosine_high (.clk(clk), .a(amplitude_i), .b(cosine_high), .product(i_cosine_high));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(9), .REGISTER_A(1'b1)) u_i_cosine_low  (.clk(clk), .a(amplitude_i), .b(cosine_low),  .product(i_cosine_low));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(8), .REGISTER_A(1'b1)) u_q_sine_high   (.clk(clk), .a(amplitude_q), .b(sine_high),   .product(q_sine_high));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(9), .REGISTER_A(1'b1)) u_q_sine_low    (.clk(clk), .a(amplitude_q), .b(sine_low),    .product(q_sine_low));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(8), .REGISTER_A(1'b1)) u_i_sine_high   (.clk(clk), .a(amplitude_i), .b(sine_high),   .product(i_sine_high));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(9), .REGISTER_A(1'b1)) u_i_sine_low    (.clk(clk), .a(amplitude_i), .b(sine_low),    .product(i_sine_low));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(8), .REGISTER_A(1'b1)) u_q_cosine_high (.clk(clk), .a(amplitude_q), .b(cosine_high), .product(q_cosine_high));
  cpe_multiply #(.A_WIDTH(16), .B_WIDTH(9), .REGISTER_A(1'b1)) u_q_cosine_low  (.clk(clk), .a(amplitude_q), .b(cosine_low),  .product(q_cosine_low));

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  // MULTIPLY, SECOND STAGE AND ROUNDING
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;
  logic               rounded_valid;

  assign sum_i = (32'(i_cosine_high) <<< 8) + (32'(q_sine_high) <<< 8) + 32'(i_cosine_low) + 32'(q_sine_low) + 32'sd16384;
  assign sum_q = (32'(q_cosine_high) <<< 8) - (32'(i_sine_high) <<< 8) + 32'(q_cosine_low) - 32'(i_sine_low) + 32'sd16384;

  always_ff @(posedge clk) begin
    rounded_i <= 17'(sum_i >>> 15);
    rounded_q <= 17'(sum_q >>> 15);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= partial_valid;
    end
  end

  // SATURATION
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               sample_valid;

  always_ff @(posedge clk) begin
    if (rounded_i > 17'sd32767) begin
      sample_i <= 16'sd32767;
    end else if (rounded_i < -17'sd32768) begin
      sample_i <= -16'sd32768;
    end else begin
      sample_i <= rounded_i[15:0];
    end
    if (rounded_q > 17'sd32767) begin
      sample_q <= 16'sd32767;
    end else if (rounded_q < -17'sd32768) begin
      sample_q <= -16'sd32768;
    end else begin
      sample_q <= rounded_q[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= rounded_valid;
    end
  end

  // PACKING
  // Three subcarriers wait in the pack register, and the fourth goes straight into the write register.
  logic [95:0] pack;
  logic [1:0]  pack_count;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      pack <= {sample_q, sample_i, pack[95:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pack_count <= '0;
    end else if (sample_valid) begin
      pack_count <= pack_count + 2'd1;
    end
  end

  // SRAM WRITE REGISTER
  always_ff @(posedge clk) begin
    if (sample_valid && pack_count == 2'd3) begin
      write_data <= {sample_q, sample_i, pack};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_valid   <= 1'b0;
      write_address <= '0;
    end else begin
      write_valid <= sample_valid && pack_count == 2'd3;
      if (write_valid) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

endmodule
