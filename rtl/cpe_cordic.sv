// Detection, earliest-path choice and band-centre phase of one antenna's paths, handed out as output beats.
module cpe_cordic (
  input  logic              clk,              // CORDIC clock, gated
  input  logic              rst,
  input  logic              start,
  input  logic [1:0]        antenna,
  input  logic [10:0]       cfg_n,
  input  logic [2:0]        cfg_paths,
  input  logic [3:0]        cfg_shift,
  input  logic [2:0]        cfg_guard,
  input  logic [3:0][4:0]   path_delay,
  input  logic [3:0][34:0]  path_power,
  input  logic [3:0][23:0]  path_increment,
  input  logic [3:0][15:0]  path_amplitude_i,
  input  logic [3:0][15:0]  path_amplitude_q,
  output logic              beat_valid,
  output logic              beat_last,
  output logic [63:0]       beat_data,
  input  logic              beat_space
);

  // STATE
  typedef enum logic [3:0] {
    IDLE,
    STRONGEST,
    THRESHOLD,
    PRESENT,
    GUARD,
    CHOOSE,
    LOAD,
    ROTATE,
    PHASE,
    EMIT
  } state_t;

  state_t     state;
  logic [1:0] path;                // path under test, or path being output
  logic [1:0] other;               // path it is compared with in GUARD
  logic [1:0] last_path;
  logic       path_is_last;
  logic       other_is_last;

  assign last_path = 2'(cfg_paths - 3'd1);
  assign path_is_last = path == last_path;
  assign other_is_last = other == last_path;

  // SHARED COMPARATOR
  logic [34:0] strongest;
  logic [34:0] threshold;
  logic [34:0] compare_a;
  logic [34:0] compare_b;
  logic        a_greater;
  logic        a_equal;

  always_comb begin
    case (state)
      STRONGEST: begin
        compare_a = path_power[path];
        compare_b = strongest;
      end
      PRESENT: begin
        compare_a = threshold;
        compare_b = path_power[path];
      end
      default: begin
        compare_a = path_power[other];
        compare_b = path_power[path];
      end
    endcase
  end

  assign a_greater = compare_a > compare_b;
  assign a_equal = compare_a == compare_b;

  // DETECTION
  logic [3:0]  present;
  logic [3:0]  masked;
  logic        stronger;
  logic [4:0]  distance;
  logic        close;

  assign stronger = a_greater || (a_equal && other < path);
  assign distance = path_delay[other] >= path_delay[path] ? path_delay[other] - path_delay[path] : path_delay[path] - path_delay[other];
  assign close = distance <= {2'b00, cfg_guard};

  always_ff @(posedge clk) begin
    if (state == STRONGEST && (path == '0 || a_greater)) begin
      strongest <= path_power[path];
    end
  end

  always_ff @(posedge clk) begin
    if (state == THRESHOLD) begin
      threshold <= strongest >> cfg_shift;
    end
  end

  // EARLIEST PATH
  logic       found;
  logic [1:0] earliest;
  logic [4:0] earliest_delay;

  // CORDIC DATAPATH
  logic signed [18:0] x;
  logic signed [18:0] y;
  logic [19:0]        z;
  logic [24:0]        correction;
  logic [3:0]         iteration;
  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;
  logic [19:0]        angle_step;
  logic [9:0]         last_subcarrier;
  logic [9:0]         correction_bits;    // N - 1, most significant bit first
  logic [19:0]        centre_angle;
  logic [19:0]        rounded_angle;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign last_subcarrier = 10'(cfg_n - 11'd1);
  assign centre_angle = z - correction[24:5];
  assign rounded_angle = centre_angle + 20'd8;

  // Entry i is round(atan(2^-i) / (2 pi) * 2^20).
  always_comb begin
    case (iteration)
      4'd0:  angle_step = 20'd131072;
      4'd1:  angle_step = 20'd77376;
      4'd2:  angle_step = 20'd40884;
      4'd3:  angle_step = 20'd20753;
      4'd4:  angle_step = 20'd10417;
      4'd5:  angle_step = 20'd5213;
      4'd6:  angle_step = 20'd2607;
      4'd7:  angle_step = 20'd1304;
      4'd8:  angle_step = 20'd652;
      4'd9:  angle_step = 20'd326;
      4'd10: angle_step = 20'd163;
      4'd11: angle_step = 20'd81;
      4'd12: angle_step = 20'd41;
      4'd13: angle_step = 20'd20;
      4'd14: angle_step = 20'd10;
      default: angle_step = 20'd5;
    endcase
  end

  logic signed [15:0] start_i;
  logic signed [15:0] start_q;

  assign start_i = path_amplitude_i[path];
  assign start_q = path_amplitude_q[path];

  always_ff @(posedge clk) begin
    case (state)
      LOAD: begin
        if (start_i < 0) begin
          x <= -19'(start_i);
          y <= -19'(start_q);
          z <= 20'h80000;
        end else begin
          x <= 19'(start_i);
          y <= 19'(start_q);
          z <= '0;
        end
        correction      <= '0;
        correction_bits <= last_subcarrier;
      end
      ROTATE: begin
        if (!y[18]) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          z <= z + angle_step;
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          z <= z - angle_step;
        end
        if (iteration < 4'd10) begin
          correction      <= (correction << 1) + (correction_bits[9] ? {1'b0, path_increment[path]} : 25'd0);
          correction_bits <= correction_bits << 1;
        end
      end
      default: begin
      end
    endcase
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      path           <= '0;
      other          <= '0;
      iteration      <= '0;
      present        <= '0;
      masked         <= '0;
      found          <= 1'b0;
      earliest       <= '0;
      earliest_delay <= '0;
      beat_valid     <= 1'b0;
      beat_last      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state   <= STRONGEST;
            path    <= '0;
            other   <= '0;
            present <= '0;
            masked  <= '0;
            found   <= 1'b0;
          end
        end

        STRONGEST: begin
          path <= path + 2'd1;
          if (path_is_last) begin
            path  <= '0;
            state <= THRESHOLD;
          end
        end

        THRESHOLD: begin
          state <= PRESENT;
        end

        PRESENT: begin
          present[path] <= path_power[path] != '0 && !a_greater;
          path          <= path + 2'd1;
          if (path_is_last) begin
            path  <= '0;
            state <= GUARD;
          end
        end

        // A stronger path within the guard distance keeps a path from being flagged earliest.
        GUARD: begin
          if (other != path && stronger && close) begin
            masked[path] <= 1'b1;
          end
          other <= other + 2'd1;
          if (other_is_last) begin
            other <= '0;
            path  <= path + 2'd1;
            if (path_is_last) begin
              path  <= '0;
              state <= CHOOSE;
            end
          end
        end

        CHOOSE: begin
          if (present[path] && !masked[path] && (!found || path_delay[path] < earliest_delay)) begin
            found          <= 1'b1;
            earliest       <= path;
            earliest_delay <= path_delay[path];
          end
          path <= path + 2'd1;
          if (path_is_last) begin
            path  <= '0;
            state <= LOAD;
          end
        end

        LOAD: begin
          iteration <= '0;
          state     <= ROTATE;
        end

        ROTATE: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd15) begin
            state <= PHASE;
          end
        end

        PHASE: begin
          beat_valid <= 1'b1;
          beat_last  <= path_is_last;
          beat_data  <= {5'd0, found && earliest == path, present[path], path, antenna, path_delay[path],
                         16'(rounded_angle >> 4), path_amplitude_q[path], path_amplitude_i[path]};
          state      <= EMIT;
        end

        EMIT: begin
          if (beat_space) begin
            beat_valid <= 1'b0;
            beat_last  <= 1'b0;
            path       <= path + 2'd1;
            if (path_is_last) begin
              state <= IDLE;
            end else begin
              state <= LOAD;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
