// Peak unit that ranks the lanes after each pass, keeps the best delay and scales its amplitude.
module cpe_peak #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [10:0]                   cfg_n,
  input  logic [23:0]                   cfg_start,
  input  logic [23:0]                   cfg_step,
  input  logic                          slot_start,
  output logic [3:0]                    log2_n,
  output logic                          scale_ready,
  input  logic                          capture_valid,
  input  logic                          capture_first,     // first pass of an update
  input  logic                          capture_last,      // last pass of an update
  input  logic [1:0]                    update_path,
  input  logic [LANES-1:0][17:0]        capture_i,
  input  logic [LANES-1:0][17:0]        capture_q,
  output logic [23:0]                   best_increment,
  output logic signed [15:0]            amplitude_i,
  output logic signed [15:0]            amplitude_q,
  output logic [3:0][4:0]               path_delay,
  output logic [3:0][34:0]              path_power,
  output logic [3:0][23:0]              path_increment,
  output logic [3:0][15:0]              path_amplitude_i,
  output logic [3:0][15:0]              path_amplitude_q
);

  // FLOOR OF LOG2 N
  logic [3:0] log2_next;

  always_comb begin
    log2_next = '0;
    for (int b = 2; b < 11; b++) begin
      if (cfg_n[b]) begin
        log2_next = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      log2_n <= '0;
    end else if (slot_start) begin
      log2_n <= log2_next;
    end
  end

  // SCALE DIVIDER
  // Restoring division of 2^(F+16) by N, one quotient bit a cycle from bit 16 down. The remainder
  // starts at 2^F, the part of the dividend above bit 16.
  logic [11:0] remainder;
  logic [16:0] scale;
  logic [4:0]  divide_count;
  logic        divide_busy;
  logic        remainder_fits;

  assign remainder_fits = remainder >= {1'b0, cfg_n};

  always_ff @(posedge clk) begin
    if (slot_start) begin
      remainder <= 12'd1 << log2_next;
    end else if (divide_busy) begin
      if (remainder_fits) begin
        remainder <= (remainder - {1'b0, cfg_n}) << 1;
      end else begin
        remainder <= remainder << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_busy) begin
      scale <= {scale[15:0], remainder_fits};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_busy  <= 1'b0;
      divide_count <= '0;
      scale_ready  <= 1'b0;
    end else if (slot_start) begin
      divide_busy  <= 1'b1;
      divide_count <= 5'd16;
      scale_ready  <= 1'b0;
    end else if (divide_busy) begin
      divide_count <= divide_count - 5'd1;
      if (divide_count == '0) begin
        divide_busy <= 1'b0;
        scale_ready <= 1'b1;
      end
    end
  end

  // PASS BASE
  // Lane l of the current pass tests delay base_delay + l with increment base_increment + l * step. The
  // step multiples depend on the configuration alone and are registered, and each lane's increment is
  // registered a cycle after the base moves, well before the winner is chosen.
  logic [LANES-1:0][23:0] lane_offset;
  logic [23:0]            pass_step;
  logic [5:0]             base_delay;
  logic [23:0]            base_increment;
  logic [LANES-1:0][23:0] lane_increment;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_offset[l] <= 24'(l) * cfg_step;
    end
    pass_step <= 24'(LANES) * cfg_step;
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      if (capture_first) begin
        base_delay     <= '0;
        base_increment <= cfg_start;
      end else begin
        base_delay     <= base_delay + 6'(LANES);
        base_increment <= base_increment + pass_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_increment[l] <= base_increment + lane_offset[l];
    end
  end

  // SQUARED MAGNITUDE, FIRST STAGE
  // Each square is summed in two registered halves, the diagonal with cross rows 0 to 7, and rows 8 to 15.
  logic [LANES-1:0][33:0] square_i_lower;
  logic [LANES-1:0][33:0] square_i_upper;
  logic [LANES-1:0][33:0] square_q_lower;
  logic [LANES-1:0][33:0] square_q_upper;
  logic                   square_valid;
  logic                   square_first;
  logic                   square_last;

  for (genvar l = 0; l < LANES; l++) begin : g_square
    cpe_square #(.UPPER(1'b0)) u_i_lower (.clk(clk), .value(capture_i[l]), .half(square_i_lower[l]));
    cpe_square #(.UPPER(1'b1)) u_i_upper (.clk(clk), .value(capture_i[l]), .half(square_i_upper[l]));
    cpe_square #(.UPPER(1'b0)) u_q_lower (.clk(clk), .value(capture_q[l]), .half(square_q_lower[l]));
    cpe_square #(.UPPER(1'b1)) u_q_upper (.clk(clk), .value(capture_q[l]), .half(square_q_upper[l]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last  <= 1'b0;
    end else begin
      square_valid <= capture_valid;
      square_first <= capture_first;
      square_last  <= capture_last;
    end
  end

  // SQUARED MAGNITUDE, SECOND STAGE
  logic [LANES-1:0][34:0] power;
  logic                   power_valid;
  logic                   power_first;
  logic                   power_last;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      power[l] <= 35'(square_i_lower[l]) + 35'(square_i_upper[l]) + 35'(square_q_lower[l]) + 35'(square_q_upper[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_valid <= 1'b0;
      power_first <= 1'b0;
      power_last  <= 1'b0;
    end else begin
      power_valid <= square_valid;
      power_first <= square_first;
      power_last  <= square_last;
    end
  end

  // COMPARE ACROSS LANES
  // Every pair is compared at once, and ties go to the lower lane, which has the lower delay.
  // Lanes past delay 31 in the last pass are left out.
  logic [LANES-1:0]            lane_in_grid;
  logic [LANES*LANES-1:0]      lower_holds;   // bit j * LANES + l is set when lane j is at least as strong as a higher lane l
  logic [LANES-1:0]            lane_wins;

  always_comb begin
    lower_holds = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_in_grid[l] = (base_delay + 6'(l)) <= 6'd31;
      for (int j = 0; j < LANES; j++) begin
        if (j < l) begin
          lower_holds[j * LANES + l] = power[j] >= power[l];
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_wins[l] = lane_in_grid[l];
      for (int j = 0; j < LANES; j++) begin
        if (j < l && lane_in_grid[j] && lower_holds[j * LANES + l]) begin
          lane_wins[l] = 1'b0;
        end
        if (j > l && lane_in_grid[j] && !lower_holds[l * LANES + j]) begin
          lane_wins[l] = 1'b0;
        end
      end
    end
  end

  logic [34:0]        winner_power_next;
  logic [17:0]        winner_i_next;
  logic [17:0]        winner_q_next;
  logic [5:0]         winner_delay_next;
  logic [23:0]        winner_increment_next;

  always_comb begin
    winner_power_next     = '0;
    winner_i_next         = '0;
    winner_q_next         = '0;
    winner_delay_next     = '0;
    winner_increment_next = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_wins[l]) begin
        winner_power_next     = winner_power_next | power[l];
        winner_i_next         = winner_i_next | capture_i[l];
        winner_q_next         = winner_q_next | capture_q[l];
        winner_delay_next     = winner_delay_next | 6'(l);
        winner_increment_next = winner_increment_next | lane_increment[l];
      end
    end
  end

  logic [34:0]        winner_power;
  logic signed [17:0] winner_i;
  logic signed [17:0] winner_q;
  logic [4:0]         winner_delay;
  logic [23:0]        winner_increment;
  logic               winner_valid;
  logic               winner_first;
  logic               winner_last;

  always_ff @(posedge clk) begin
    winner_power     <= winner_power_next;
    winner_i         <= winner_i_next;
    winner_q         <= winner_q_next;
    winner_delay     <= 5'(base_delay + winner_delay_next);
    winner_increment <= winner_increment_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      winner_valid <= 1'b0;
      winner_first <= 1'b0;
      winner_last  <= 1'b0;
    end else begin
      winner_valid <= power_valid;
      winner_first <= power_first;
      winner_last  <= power_last;
    end
  end

  // RUNNING BEST
  // A later pass has higher delays, so it replaces the best only when strictly stronger.
  logic [34:0]        best_power;
  logic signed [17:0] best_q;
  logic [4:0]         best_delay;
  logic               best_final;
  logic signed [17:0] scale_operand;      // best I, then best Q while the amplitude is scaled

  always_ff @(posedge clk) begin
    if (winner_valid && (winner_first || winner_power > best_power)) begin
      scale_operand  <= winner_i;
      best_power     <= winner_power;
      best_q         <= winner_q;
      best_delay     <= winner_delay;
      best_increment <= winner_increment;
    end else if (best_final) begin
      scale_operand <= best_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_final <= 1'b0;
    end else begin
      best_final <= winner_valid & winner_last;
    end
  end

  // AMPLITUDE SCALING, FIRST STAGE
  // One multiplier takes I in the cycle after the best is final and Q in the next. Q is ready just as
  // the replica generator's first multiply needs it. The operand register holds the best I and takes
  // best_q for the second cycle, which keeps a multiplexer out of the multiply stage.
  logic signed [5:0]  scale_high;
  logic signed [6:0]  scale_middle;
  logic signed [6:0]  scale_low;
  logic signed [23:0] scaled_high;
  logic signed [24:0] scaled_middle;
  logic signed [24:0] scaled_low;
  logic               scaled_i;
  logic               scaled_q;

  assign scale_high = signed'({1'b0, scale[16:12]});
  assign scale_middle = signed'({1'b0, scale[11:6]});
  assign scale_low = signed'({1'b0, scale[5:0]});

  cpe_multiply #(.A_WIDTH(18), .B_WIDTH(6)) u_scaled_high   (.clk(clk), .a(scale_operand), .b(scale_high),   .product(scaled_high));
  cpe_multiply #(.A_WIDTH(18), .B_WIDTH(7)) u_scaled_middle (.clk(clk), .a(scale_operand), .b(scale_middle), .product(scaled_middle));
  cpe_multiply #(.A_WIDTH(18), .B_WIDTH(7)) u_scaled_low    (.clk(clk), .a(scale_operand), .b(scale_low),    .product(scaled_low));

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_i <= 1'b0;
      scaled_q <= 1'b0;
    end else begin
      scaled_i <= best_final;
      scaled_q <= scaled_i;
    end
  end

  // AMPLITUDE SCALING, SECOND STAGE AND SATURATION
  logic signed [35:0] rounded;
  logic signed [19:0] quotient;
  logic signed [15:0] saturated;
  logic               amplitude_final;

  assign rounded = (36'(scaled_high) <<< 12) + (36'(scaled_middle) <<< 6) + 36'(scaled_low) + 36'sd32768;
  assign quotient = 20'(rounded >>> 16);

  always_comb begin
    if (quotient > 20'sd32767) begin
      saturated = 16'sd32767;
    end else if (quotient < -20'sd32768) begin
      saturated = -16'sd32768;
    end else begin
      saturated = quotient[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_i) begin
      amplitude_i <= saturated;
    end
    if (scaled_q) begin
      amplitude_q <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      amplitude_final <= 1'b0;
    end else begin
      amplitude_final <= scaled_q;
    end
  end

  // PATH RESULTS
  // Each update overwrites its path, so after the last sweep these are the results to report.
  always_ff @(posedge clk) begin
    if (amplitude_final) begin
      path_delay[update_path]       <= best_delay;
      path_power[update_path]       <= best_power;
      path_increment[update_path]   <= best_increment;
      path_amplitude_i[update_path] <= amplitude_i;
      path_amplitude_q[update_path] <= amplitude_q;
    end
  end

endmodule
