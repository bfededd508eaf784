// Sequencer that runs the SAGE sweeps of each antenna and drives the SRAM ports and unit controls.
module cpe_sequencer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // CONFIGURATION
  input  logic [10:0]           cfg_n,
  input  logic [2:0]            cfg_paths,
  input  logic [1:0]            cfg_sweeps,
  input  logic [23:0]           cfg_start,
  input  logic [23:0]           cfg_step,

  // SLOT
  input  logic                  slot_start,
  input  logic [3:0]            ant_loaded,
  input  logic [3:0]            ant_cancel,
  output logic                  seq_idle,

  // ANTENNA SRAM WRITES
  input  logic                  ant_we,
  input  logic [1:0]            ant_sel,
  input  logic [7:0]            ant_addr,

  // SRAM PORTS
  output logic [3:0]            antenna_ram_ce,
  output logic [3:0]            antenna_ram_we,
  output logic [3:0][7:0]       antenna_ram_address,
  output logic [3:0]            path_ram_ce,
  output logic [3:0]            path_ram_we,
  output logic [7:0]            path_ram_address,

  // RESIDUAL FORMER
  output logic [1:0]            antenna,
  output logic [3:0]            subtract,
  output logic                  select_valid,
  output logic                  select_first,
  output logic                  select_last,
  output logic [1:0]            select_lane,

  // LANES
  output logic                  phase_start,
  output logic [23:0]           pass_increment,
  output logic [LANES-1:0]      lane_enable,

  // PEAK UNIT
  input  logic                  scale_ready,
  output logic                  capture_valid,
  output logic                  capture_first,
  output logic                  capture_last,
  output logic [1:0]            update_path,

  // REPLICA GENERATOR
  output logic                  replica_start,
  output logic                  replica_enable,
  input  logic                  write_valid,
  input  logic [7:0]            write_address,

  // CORDIC AND OUTPUT STAGE
  output logic                  cordic_start,
  output logic                  cordic_enable,
  input  logic                  beat_valid,
  input  logic                  beat_space,
  input  logic                  beat_last,
  input  logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic                  output_enable
);

  localparam int PASSES = (32 + LANES - 1) / LANES;
  localparam int LAST_PASS_LANES = 32 - (PASSES - 1) * LANES;

  // STATE
  typedef enum logic [2:0] {
    IDLE,
    WAIT_ANTENNA,
    ISSUE,
    WAIT_REPLICA,
    WAIT_RESULT,
    OUTPUT
  } state_t;

  state_t      state;
  logic [1:0]  sweep;
  logic [1:0]  path;
  logic [3:0]  pass;
  logic [9:0]  subcarrier;
  logic [3:0]  replica_valid;
  logic        final_update;
  logic        issue;
  logic        issue_first;
  logic        issue_last;
  logic        issue_first_pass;
  logic        issue_last_pass;
  logic [9:0]  last_subcarrier;
  logic [7:0]  last_word;
  logic        replica_done;
  logic        antenna_done;
  logic [1:0]  next_path;
  logic [3:0]  next_valid;

  assign last_subcarrier = 10'(cfg_n - 11'd1);
  assign last_word = last_subcarrier[9:2];
  assign final_update = (sweep == cfg_sweeps - 2'd1) && ({1'b0, path} == cfg_paths - 3'd1);
  assign issue = state == ISSUE;
  assign issue_first = subcarrier == '0;
  assign issue_last = subcarrier == last_subcarrier;
  assign issue_first_pass = pass == '0;
  assign issue_last_pass = pass == 4'(PASSES - 1);
  assign replica_done = write_valid && write_address == last_word;
  assign antenna_done = beat_valid && beat_space && beat_last;
  assign next_path = ({1'b0, path} == cfg_paths - 3'd1) ? 2'd0 : path + 2'd1;
  assign next_valid = replica_valid | (4'd1 << path);
  assign update_path = path;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      seq_idle      <= 1'b1;
      antenna       <= '0;
      sweep         <= '0;
      path          <= '0;
      pass          <= '0;
      subcarrier    <= '0;
      replica_valid <= '0;
      subtract      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (slot_start) begin
            state    <= WAIT_ANTENNA;
            seq_idle <= 1'b0;
            antenna  <= '0;
          end
        end

        // Antennas are taken in order, and a cancelled antenna is skipped.
        WAIT_ANTENNA: begin
          if (ant_loaded[antenna]) begin
            if (scale_ready) begin
              state         <= ISSUE;
              sweep         <= '0;
              path          <= '0;
              pass          <= '0;
              subcarrier    <= '0;
              replica_valid <= '0;
              subtract      <= '0;
            end
          end else if (ant_cancel[antenna]) begin
            if (antenna == 2'd3) begin
              state    <= IDLE;
              seq_idle <= 1'b1;
            end else begin
              antenna <= antenna + 2'd1;
            end
          end
        end

        ISSUE: begin
          if (issue_last) begin
            subcarrier <= '0;
            if (issue_last_pass) begin
              pass  <= '0;
              if (final_update) begin
                state <= WAIT_RESULT;
              end else begin
                state <= WAIT_REPLICA;
              end
            end else begin
              pass <= pass + 4'd1;
            end
          end else begin
            subcarrier <= subcarrier + 10'd1;
          end
        end

        // The next update reads this path's replica, so it starts only after the last word is written.
        WAIT_REPLICA: begin
          if (replica_done) begin
            state         <= ISSUE;
            replica_valid <= next_valid;
            subtract      <= next_valid & ~(4'd1 << next_path);
            path          <= next_path;
            if (next_path == '0) begin
              sweep <= sweep + 2'd1;
            end
          end
        end

        WAIT_RESULT: begin
          if (cordic_start) begin
            state <= OUTPUT;
          end
        end

        OUTPUT: begin
          if (antenna_done) begin
            if (antenna == 2'd3) begin
              state    <= IDLE;
              seq_idle <= 1'b1;
            end else begin
              state   <= WAIT_ANTENNA;
              antenna <= antenna + 2'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SUBCARRIER TIMING LINE
  // Tap t holds the flags of the subcarrier issued t cycles earlier. Its SRAM word is read at tap 1 and
  // captured at tap 3, where the residual former selects it. The lanes' phase starts at tap 4, their
  // broadcast register holds it at tap 7 and the capture register at tap 11.
  logic [11:1] line_valid;
  logic [4:1]  line_first;
  logic [11:1] line_last;
  logic [11:1] line_first_pass;
  logic [11:1] line_last_pass;
  logic [1:0]  line_lane_1;
  logic [1:0]  line_lane_2;
  logic [1:0]  line_lane_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid      <= '0;
      line_first      <= '0;
      line_last       <= '0;
      line_first_pass <= '0;
      line_last_pass  <= '0;
    end else begin
      line_valid      <= {line_valid[10:1], issue};
      line_first      <= {line_first[3:1], issue & issue_first};
      line_last       <= {line_last[10:1], issue & issue_last};
      line_first_pass <= {line_first_pass[10:1], issue & issue_first_pass};
      line_last_pass  <= {line_last_pass[10:1], issue & issue_last_pass};
    end
  end

  always_ff @(posedge clk) begin
    line_lane_1 <= subcarrier[1:0];
    line_lane_2 <= line_lane_1;
    line_lane_3 <= line_lane_2;
  end

  // UPDATE END LINE
  // Tap t is high t cycles after the last subcarrier of the last pass was issued. The best delay is
  // final at tap 15 and the path result is stored at tap 19.
  logic [18:1] line_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_end <= '0;
    end else begin
      line_end <= {line_end[17:1], issue & issue_last & issue_last_pass};
    end
  end

  // SRAM READS
  logic       read_strobe;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_strobe <= 1'b0;
    end else begin
      read_strobe <= issue && subcarrier[1:0] == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= subcarrier[9:2];
  end

  // SRAM PORTS
  // Antenna writes from the input stream and estimator reads never meet on one SRAM, and neither do
  // replica writes and residual reads, so the address multiplexers need no arbitration.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      antenna_ram_we[i]      = ant_we && ant_sel == 2'(i);
      antenna_ram_ce[i]      = antenna_ram_we[i] || (read_strobe && antenna == 2'(i));
      antenna_ram_address[i] = antenna_ram_we[i] ? ant_addr : read_address;
      path_ram_we[i]         = write_valid && path == 2'(i);
      path_ram_ce[i]         = path_ram_we[i] || (read_strobe && subtract[i]);
    end
    path_ram_address = write_valid ? write_address : read_address;
  end

  // RESIDUAL FORMER CONTROLS
  assign select_valid = line_valid[3];
  assign select_first = line_first[3];
  assign select_last = line_last[3];
  assign select_lane = line_lane_3;

  // LANE CONTROLS
  // A lane's registers load from tap 4 (phase) to tap 10 (capture) of each subcarrier it scores. Lanes
  // past delay 31 in the last pass get no clock once the previous pass is captured.
  assign phase_start = line_valid[4] & line_first[4];

  always_ff @(posedge clk) begin
    if (line_valid[3] && line_first[3]) begin
      if (line_first_pass[3]) begin
        pass_increment <= cfg_start;
      end else begin
        pass_increment <= pass_increment + 24'(LANES) * cfg_step;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_enable[l] = 1'b0;
      for (int t = 4; t <= 10; t++) begin
        if (line_valid[t] && (l < LAST_PASS_LANES || !line_last_pass[t])) begin
          lane_enable[l] = 1'b1;
        end
      end
    end
  end

  // PEAK UNIT CONTROLS
  assign capture_valid = line_valid[11] & line_last[11];
  assign capture_first = line_first_pass[11];
  assign capture_last = line_last_pass[11];

  // REPLICA GENERATOR CONTROLS
  // The antenna's last update writes no replica, because the next antenna clears every valid flag.
  logic replica_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      replica_start   <= 1'b0;
      replica_running <= 1'b0;
    end else begin
      replica_start <= line_end[14] & ~final_update;
      if (replica_start) begin
        replica_running <= 1'b1;
      end else if (replica_done) begin
        replica_running <= 1'b0;
      end
    end
  end

  assign replica_enable = replica_start | replica_running;

  // CORDIC CONTROLS
  logic cordic_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_start   <= 1'b0;
      cordic_running <= 1'b0;
    end else begin
      cordic_start <= line_end[18] & final_update;
      if (cordic_start) begin
        cordic_running <= 1'b1;
      end else if (antenna_done) begin
        cordic_running <= 1'b0;
      end
    end
  end

  assign cordic_enable = cordic_start | cordic_running;

  // OUTPUT STAGE CONTROLS
  // Beats handed to the FIFO and not yet taken at the port keep the output stage clocked. The port
  // transfer is counted one cycle late, which leaves the clock on for one idle edge.
  logic [2:0] beats_held;
  logic       beat_taken;
  logic       beat_handed;

  assign beat_handed = beat_valid & beat_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_taken <= 1'b0;
      beats_held <= '0;
    end else begin
      beat_taken <= m_axis_tvalid & m_axis_tready;
      beats_held <= beats_held + 3'(beat_handed) - 3'(beat_taken);
    end
  end

  assign output_enable = cordic_running | (beats_held != '0);

  // UPDATE LOOP CHECK
  // Counts from the last subcarrier in the broadcast registers to the first replica word in the SRAM
  // write register. Only the assertion reads the count, so synthesis drops it.
  logic       loop_open;
  logic [5:0] loop_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_open   <= 1'b0;
      loop_cycles <= '0;
    end else if (line_valid[7] && line_last[7] && line_last_pass[7] && !final_update) begin
      loop_open   <= 1'b1;
      loop_cycles <= 6'd2;
    end else if (loop_open) begin
      loop_cycles <= loop_cycles + 6'd1;
      if (write_valid) begin
        loop_open <= 1'b0;
      end
    end
  end

  // A random start state can open the loop before the first reset, so the
  // check waits until reset has acted once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && loop_open && write_valid) begin
      update_loop_in_budget: assert (loop_cycles <= 6'd24);
    end
  end

endmodule
