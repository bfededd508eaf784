// Four-phase handshake that carries the active configuration to the core and the core status to the ring.
module cpe_config_cdc (
  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  input  logic        fetch,
  output logic        fetch_done,
  input  logic [7:0]  status_slots,
  input  logic [7:0]  status_framing,
  output logic [10:0] cfg_n,
  output logic [2:0]  cfg_paths,
  output logic [1:0]  cfg_sweeps,
  output logic [23:0] cfg_start,
  output logic [23:0] cfg_step,
  output logic [3:0]  cfg_shift,
  output logic [2:0]  cfg_guard,

  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [10:0] active_n,
  input  logic [2:0]  active_paths,
  input  logic [1:0]  active_sweeps,
  input  logic [23:0] active_start,
  input  logic [23:0] active_step,
  input  logic [3:0]  active_shift,
  input  logic [2:0]  active_guard,
  output logic [7:0]  ring_status_slots,
  output logic [7:0]  ring_status_framing
);

  localparam int CONFIG_BITS = 71;

  // HANDSHAKE SYNCHRONISERS
  logic request;       // clk domain
  logic acknowledge;   // ring_clk domain
  logic request_ring;  // request seen in the ring_clk domain
  logic acknowledge_core;

  cpe_sync u_request_sync (
    .clk      (ring_clk),
    .data_in  (request),
    .data_out (request_ring)
  );

  cpe_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_core)
  );

  // CORE SIDE CONTROL
  // A core reset can cut a request that the ring side has already sampled, and the ring side then still captures
  // and acknowledges it. The settle count holds the first request after a reset until that late acknowledge is
  // visible here, so the status word never changes while the ring side captures it. With the 16-cycle minimum
  // reset, 48 cycles give about 58 ns, against three ring_clk periods and two clk edges for that acknowledge.
  localparam int SETTLE_CYCLES = 48;

  logic [5:0] settle_count;
  logic       settled;
  logic       fetch_pending;
  logic       request_start;
  logic       request_end;

  assign settled       = settle_count == 6'(SETTLE_CYCLES);
  assign request_start = fetch_pending & settled & ~request & ~acknowledge_core;
  assign request_end   = request & acknowledge_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count  <= 6'd0;
      fetch_pending <= 1'b0;
      request       <= 1'b0;
      fetch_done    <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 6'd1;
      end
      if (fetch) begin
        fetch_pending <= 1'b1;
      end else if (request_start) begin
        fetch_pending <= 1'b0;
      end
      if (request_start) begin
        request <= 1'b1;
      end else if (request_end) begin
        request <= 1'b0;
      end
      fetch_done <= request_end;
    end
  end

  // CORE SIDE HELD REGISTERS
  // No reset, so a reset of either side cannot disturb a word that the other side is sampling.
  logic [15:0]            status_held;
  logic [CONFIG_BITS-1:0] config_held_core;
  logic [CONFIG_BITS-1:0] config_held_ring;  // ring side, loaded below

  always_ff @(posedge clk) begin
    if (request_start) begin
      status_held <= {status_framing, status_slots};
    end
  end

  always_ff @(posedge clk) begin
    if (request_end) begin
      config_held_core <= config_held_ring;
    end
  end

  assign {cfg_n, cfg_paths, cfg_sweeps, cfg_start, cfg_step, cfg_shift, cfg_guard} = config_held_core;

  // RING SIDE CONTROL
  logic capture;

  assign capture = request_ring & ~acknowledge & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_ring) begin
      acknowledge <= 1'b0;
    end
  end

  // RING SIDE HELD REGISTERS
  // The capture takes the active set as it stands before a commit in the same ring_clk edge.
  always_ff @(posedge ring_clk) begin
    if (capture) begin
      config_held_ring <= {active_n, active_paths, active_sweeps, active_start, active_step, active_shift, active_guard};
      {ring_status_framing, ring_status_slots} <= status_held;
    end
  end

endmodule
