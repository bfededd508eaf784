// Multipath carrier-phase estimator for four receive antennas.
module pawpaw_cpe #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // INPUT STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // OUTPUT STREAM
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  // SCAN
  // Chains are stitched by the physical flow, which connects these ports.
  assign scan_out = '0;

  // RESETS
  logic rst;
  logic ring_rst;

  cpe_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .rst       (rst)
  );

  cpe_reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_n_raw (ring_rst_n),
    .rst       (ring_rst)
  );

  // REGISTER RING AND CONFIGURATION CROSSING
  logic [10:0] active_n;
  logic [2:0]  active_paths;
  logic [1:0]  active_sweeps;
  logic [23:0] active_start;
  logic [23:0] active_step;
  logic [3:0]  active_shift;
  logic [2:0]  active_guard;
  logic [7:0]  ring_status_slots;
  logic [7:0]  ring_status_framing;
  logic        fetch;
  logic        fetch_done;
  logic [7:0]  status_slots;
  logic [7:0]  status_framing;
  logic [10:0] cfg_n;
  logic [2:0]  cfg_paths;
  logic [1:0]  cfg_sweeps;
  logic [23:0] cfg_start;
  logic [23:0] cfg_step;
  logic [3:0]  cfg_shift;
  logic [2:0]  cfg_guard;

  cpe_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .active_n            (active_n),
    .active_paths        (active_paths),
    .active_sweeps       (active_sweeps),
    .active_start        (active_start),
    .active_step         (active_step),
    .active_shift        (active_shift),
    .active_guard        (active_guard),
    .ring_status_slots   (ring_status_slots),
    .ring_status_framing (ring_status_framing)
  );

  cpe_config_cdc u_config_cdc (
    .clk                 (clk),
    .rst                 (rst),
    .fetch               (fetch),
    .fetch_done          (fetch_done),
    .status_slots        (status_slots),
    .status_framing      (status_framing),
    .cfg_n               (cfg_n),
    .cfg_paths           (cfg_paths),
    .cfg_sweeps          (cfg_sweeps),
    .cfg_start           (cfg_start),
    .cfg_step            (cfg_step),
    .cfg_shift           (cfg_shift),
    .cfg_guard           (cfg_guard),
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .active_n            (active_n),
    .active_paths        (active_paths),
    .active_sweeps       (active_sweeps),
    .active_start        (active_start),
    .active_step         (active_step),
    .active_shift        (active_shift),
    .active_guard        (active_guard),
    .ring_status_slots   (ring_status_slots),
    .ring_status_framing (ring_status_framing)
  );

  // INPUT STREAM
  logic         seq_idle;
  logic         slot_start;
  logic [3:0]   ant_loaded;
  logic [3:0]   ant_cancel;
  logic         ant_we;
  logic [1:0]   ant_sel;
  logic [7:0]   ant_addr;
  logic [127:0] ant_wdata;

  cpe_stream_in u_stream_in (
    .clk            (clk),
    .rst            (rst),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .cfg_n          (cfg_n),
    .seq_idle       (seq_idle),
    .fetch          (fetch),
    .fetch_done     (fetch_done),
    .slot_start     (slot_start),
    .ant_loaded     (ant_loaded),
    .ant_cancel     (ant_cancel),
    .status_slots   (status_slots),
    .status_framing (status_framing),
    .ant_we         (ant_we),
    .ant_sel        (ant_sel),
    .ant_addr       (ant_addr),
    .ant_wdata      (ant_wdata)
  );

  // SEQUENCER
  logic [3:0]        antenna_ram_ce;
  logic [3:0]        antenna_ram_we;
  logic [3:0][7:0]   antenna_ram_address;
  logic [3:0]        path_ram_ce;
  logic [3:0]        path_ram_we;
  logic [7:0]        path_ram_address;
  logic [1:0]        antenna;
  logic [3:0]        subtract;
  logic              select_valid;
  logic              select_first;
  logic              select_last;
  logic [1:0]        select_lane;
  logic              phase_start;
  logic [23:0]       pass_increment;
  logic [LANES-1:0]  lane_enable;
  logic              scale_ready;
  logic              capture_valid;
  logic              capture_first;
  logic              capture_last;
  logic [1:0]        update_path;
  logic              replica_start;
  logic              replica_enable;
  logic              write_valid;
  logic [7:0]        write_address;
  logic              cordic_start;
  logic              cordic_enable;
  logic              beat_valid;
  logic              beat_space;
  logic              beat_last;
  logic              output_enable;

  cpe_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .cfg_n               (cfg_n),
    .cfg_paths           (cfg_paths),
    .cfg_sweeps          (cfg_sweeps),
    .cfg_start           (cfg_start),
    .cfg_step            (cfg_step),
    .slot_start          (slot_start),
    .ant_loaded          (ant_loaded),
    .ant_cancel          (ant_cancel),
    .seq_idle            (seq_idle),
    .ant_we              (ant_we),
    .ant_sel             (ant_sel),
    .ant_addr            (ant_addr),
    .antenna_ram_ce      (antenna_ram_ce),
    .antenna_ram_we      (antenna_ram_we),
    .antenna_ram_address (antenna_ram_address),
    .path_ram_ce         (path_ram_ce),
    .path_ram_we         (path_ram_we),
    .path_ram_address    (path_ram_address),
    .antenna             (antenna),
    .subtract            (subtract),
    .select_valid        (select_valid),
    .select_first        (select_first),
    .select_last         (select_last),
    .select_lane         (select_lane),
    .phase_start         (phase_start),
    .pass_increment      (pass_increment),
    .lane_enable         (lane_enable),
    .scale_ready         (scale_ready),
    .capture_valid       (capture_valid),
    .capture_first       (capture_first),
    .capture_last        (capture_last),
    .update_path         (update_path),
    .replica_start       (replica_start),
    .replica_enable      (replica_enable),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .cordic_start        (cordic_start),
    .cordic_enable       (cordic_enable),
    .beat_valid          (beat_valid),
    .beat_space          (beat_space),
    .beat_last           (beat_last),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .output_enable       (output_enable)
  );

  // SRAMS
  logic [3:0][127:0] antenna_word;
  logic [3:0][127:0] replica_word;
  logic [127:0]      replica_data;

  cpe_sram_256x128 u_ant_ram [3:0] (
    .clk   (clk),
    .ce    (antenna_ram_ce),
    .we    (antenna_ram_we),
    .addr  (antenna_ram_address),
    .wdata (ant_wdata),
    .rdata (antenna_word)
  );

  cpe_sram_256x128 u_path_ram [3:0] (
    .clk   (clk),
    .ce    (path_ram_ce),
    .we    (path_ram_we),
    .addr  ({4{path_ram_address}}),
    .wdata (replica_data),
    .rdata (replica_word)
  );

  // RESIDUAL FORMER
  logic [31:0] residual;
  logic        residual_first;
  logic        residual_last;

  cpe_residual u_residual (
    .clk            (clk),
    .rst            (rst),
    .antenna_word   (antenna_word),
    .replica_word   (replica_word),
    .antenna        (antenna),
    .subtract       (subtract),
    .select_valid   (select_valid),
    .select_first   (select_first),
    .select_last    (select_last),
    .select_lane    (select_lane),
    .residual       (residual),
    .residual_first (residual_first),
    .residual_last  (residual_last)
  );

  // LANES
  logic [3:0]             log2_n;
  logic [LANES-1:0][17:0] capture_i;
  logic [LANES-1:0][17:0] capture_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    cpe_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_enable[l]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    cpe_lane #(
      .INDEX (l)
    ) u_lane (
      .clk            (lane_clk),
      .rst            (rst),
      .residual       (residual),
      .residual_first (residual_first),
      .residual_last  (residual_last),
      .phase_start    (phase_start),
      .pass_increment (pass_increment),
      .cfg_step       (cfg_step),
      .log2_n         (log2_n),
      .capture_i      (capture_i[l]),
      .capture_q      (capture_q[l])
    );
  end

  // PEAK UNIT
  logic [23:0]       best_increment;
  logic [15:0]       amplitude_i;
  logic [15:0]       amplitude_q;
  logic [3:0][4:0]   path_delay;
  logic [3:0][34:0]  path_power;
  logic [3:0][23:0]  path_increment;
  logic [3:0][15:0]  path_amplitude_i;
  logic [3:0][15:0]  path_amplitude_q;

  cpe_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk              (clk),
    .rst              (rst),
    .cfg_n            (cfg_n),
    .cfg_start        (cfg_start),
    .cfg_step         (cfg_step),
    .slot_start       (slot_start),
    .log2_n           (log2_n),
    .scale_ready      (scale_ready),
    .capture_valid    (capture_valid),
    .capture_first    (capture_first),
    .capture_last     (capture_last),
    .update_path      (update_path),
    .capture_i        (capture_i),
    .capture_q        (capture_q),
    .best_increment   (best_increment),
    .amplitude_i      (amplitude_i),
    .amplitude_q      (amplitude_q),
    .path_delay       (path_delay),
    .path_power       (path_power),
    .path_increment   (path_increment),
    .path_amplitude_i (path_amplitude_i),
    .path_amplitude_q (path_amplitude_q)
  );

  // REPLICA GENERATOR
  logic replica_clk;

  cpe_clock_gate u_replica_gate (
    .clk       (clk),
    .enable    (replica_enable),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (replica_clk)
  );

  cpe_replica u_replica (
    .clk           (replica_clk),
    .rst           (rst),
    .cfg_n         (cfg_n),
    .start         (replica_start),
    .increment     (best_increment),
    .amplitude_i   (amplitude_i),
    .amplitude_q   (amplitude_q),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (replica_data)
  );

  // CORDIC
  logic        cordic_clk;
  logic [63:0] beat_data;

  cpe_clock_gate u_cordic_gate (
    .clk       (clk),
    .enable    (cordic_enable),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (cordic_clk)
  );

  cpe_cordic u_cordic (
    .clk              (cordic_clk),
    .rst              (rst),
    .start            (cordic_start),
    .antenna          (antenna),
    .cfg_n            (cfg_n),
    .cfg_paths        (cfg_paths),
    .cfg_shift        (cfg_shift),
    .cfg_guard        (cfg_guard),
    .path_delay       (path_delay),
    .path_power       (path_power),
    .path_increment   (path_increment),
    .path_amplitude_i (path_amplitude_i),
    .path_amplitude_q (path_amplitude_q),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_data        (beat_data),
    .beat_space       (beat_space)
  );

  // OUTPUT STREAM
  logic output_clk;

  cpe_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  cpe_stream_out u_stream_out (
    .clk           (output_clk),
    .rst           (rst),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_space    (beat_space),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
