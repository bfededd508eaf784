// Register ring node with the shadow and active configuration sets.
module cpe_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,

  // RING PORTS
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // ACTIVE SET
  output logic [10:0] active_n,
  output logic [2:0]  active_paths,
  output logic [1:0]  active_sweeps,
  output logic [23:0] active_start,
  output logic [23:0] active_step,
  output logic [3:0]  active_shift,
  output logic [2:0]  active_guard,

  // CORE STATUS COPY
  input  logic [7:0]  ring_status_slots,
  input  logic [7:0]  ring_status_framing
);

  // REGISTER MAP
  localparam logic [6:0] ADDR_N_LOW          = 7'h00;
  localparam logic [6:0] ADDR_N_HIGH         = 7'h01;
  localparam logic [6:0] ADDR_DELAY_START_0  = 7'h02;
  localparam logic [6:0] ADDR_DELAY_START_1  = 7'h03;
  localparam logic [6:0] ADDR_DELAY_START_2  = 7'h04;
  localparam logic [6:0] ADDR_DELAY_STEP_0   = 7'h05;
  localparam logic [6:0] ADDR_DELAY_STEP_1   = 7'h06;
  localparam logic [6:0] ADDR_DELAY_STEP_2   = 7'h07;
  localparam logic [6:0] ADDR_PATHS          = 7'h08;
  localparam logic [6:0] ADDR_SWEEPS         = 7'h09;
  localparam logic [6:0] ADDR_PRESENCE_SHIFT = 7'h0A;
  localparam logic [6:0] ADDR_GUARD          = 7'h0B;
  localparam logic [6:0] ADDR_COMMIT         = 7'h10;
  localparam logic [6:0] ADDR_STATUS         = 7'h11;
  localparam logic [6:0] ADDR_SLOT_COUNT     = 7'h12;
  localparam logic [6:0] ADDR_FRAMING_ERRORS = 7'h13;

  // Defaults
  localparam logic [10:0] DEFAULT_N      = 11'd1024;
  localparam logic [2:0]  DEFAULT_PATHS  = 3'd4;
  localparam logic [1:0]  DEFAULT_SWEEPS = 2'd3;
  localparam logic [23:0] DEFAULT_START  = 24'h000000;
  localparam logic [23:0] DEFAULT_STEP   = 24'h004000;
  localparam logic [3:0]  DEFAULT_SHIFT  = 4'd4;
  localparam logic [2:0]  DEFAULT_GUARD  = 3'd2;

  // FRAME TRACKING
  // After a reset the node stays silent until ring_in_valid has been low once, so the tail of a cut frame is dropped.
  logic       aligned;
  logic [1:0] byte_position;  // 0 hop count, 1 command, 2 data
  logic       frame_here;     // hop count of this frame was zero
  logic       command_write;
  logic [6:0] command_address;
  logic       byte_valid;

  assign byte_valid = ring_in_valid & aligned;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      aligned         <= 1'b0;
      byte_position   <= 2'd0;
      frame_here      <= 1'b0;
      command_write   <= 1'b0;
      command_address <= 7'd0;
    end else begin
      if (!ring_in_valid) begin
        aligned <= 1'b1;
      end
      if (!byte_valid || byte_position == 2'd2) begin
        byte_position <= 2'd0;
      end else begin
        byte_position <= byte_position + 2'd1;
      end
      if (byte_valid && byte_position == 2'd0) begin
        frame_here <= ring_in_data == 8'd0;
      end
      if (byte_valid && byte_position == 2'd1) begin
        command_write   <= ring_in_data[7];
        command_address <= ring_in_data[6:0];
      end
    end
  end

  // EXECUTION
  logic execute;
  logic write_strobe;
  logic commit_strobe;

  assign execute       = byte_valid & (byte_position == 2'd2) & frame_here;
  assign write_strobe  = execute & command_write;
  assign commit_strobe = write_strobe & (command_address == ADDR_COMMIT);

  // SHADOW SET
  logic [10:0] shadow_n;
  logic [2:0]  shadow_paths;
  logic [1:0]  shadow_sweeps;
  logic [23:0] shadow_start;
  logic [23:0] shadow_step;
  logic [3:0]  shadow_shift;
  logic [2:0]  shadow_guard;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shadow_n      <= DEFAULT_N;
      shadow_paths  <= DEFAULT_PATHS;
      shadow_sweeps <= DEFAULT_SWEEPS;
      shadow_start  <= DEFAULT_START;
      shadow_step   <= DEFAULT_STEP;
      shadow_shift  <= DEFAULT_SHIFT;
      shadow_guard  <= DEFAULT_GUARD;
    end else if (write_strobe) begin
      case (command_address)
        ADDR_N_LOW:          shadow_n[7:0]       <= ring_in_data;
        ADDR_N_HIGH:         shadow_n[10:8]      <= ring_in_data[2:0];
        ADDR_DELAY_START_0:  shadow_start[7:0]   <= ring_in_data;
        ADDR_DELAY_START_1:  shadow_start[15:8]  <= ring_in_data;
        ADDR_DELAY_START_2:  shadow_start[23:16] <= ring_in_data;
        ADDR_DELAY_STEP_0:   shadow_step[7:0]    <= ring_in_data;
        ADDR_DELAY_STEP_1:   shadow_step[15:8]   <= ring_in_data;
        ADDR_DELAY_STEP_2:   shadow_step[23:16]  <= ring_in_data;
        ADDR_PATHS:          shadow_paths        <= ring_in_data[2:0];
        ADDR_SWEEPS:         shadow_sweeps       <= ring_in_data[1:0];
        ADDR_PRESENCE_SHIFT: shadow_shift        <= ring_in_data[3:0];
        ADDR_GUARD:          shadow_guard        <= ring_in_data[2:0];
        default: ;
      endcase
    end
  end

  // COMMIT
  logic shadow_valid;
  logic commit_error;

  assign shadow_valid = (shadow_n[1:0] == 2'd0)
                      & (shadow_n >= 11'd4)
                      & (shadow_n <= 11'd1024)
                      & (shadow_paths >= 3'd1)
                      & (shadow_paths <= 3'd4)
                      & (shadow_sweeps != 2'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      active_n      <= DEFAULT_N;
      active_paths  <= DEFAULT_PATHS;
      active_sweeps <= DEFAULT_SWEEPS;
      active_start  <= DEFAULT_START;
      active_step   <= DEFAULT_STEP;
      active_shift  <= DEFAULT_SHIFT;
      active_guard  <= DEFAULT_GUARD;
    end else if (commit_strobe && shadow_valid) begin
      active_n      <= shadow_n;
      active_paths  <= shadow_paths;
      active_sweeps <= shadow_sweeps;
      active_start  <= shadow_start;
      active_step   <= shadow_step;
      active_shift  <= shadow_shift;
      active_guard  <= shadow_guard;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_error <= 1'b0;
    end else if (commit_strobe) begin
      commit_error <= ~shadow_valid;
    end
  end

  // READBACK
  // Bit 5 of the address selects the active set for 0x20 to 0x2B.
  logic [10:0] view_n;
  logic [2:0]  view_paths;
  logic [1:0]  view_sweeps;
  logic [23:0] view_start;
  logic [23:0] view_step;
  logic [3:0]  view_shift;
  logic [2:0]  view_guard;
  logic [7:0]  read_data;

  always_comb begin
    if (command_address[5]) begin
      view_n      = active_n;
      view_paths  = active_paths;
      view_sweeps = active_sweeps;
      view_start  = active_start;
      view_step   = active_step;
      view_shift  = active_shift;
      view_guard  = active_guard;
    end else begin
      view_n      = shadow_n;
      view_paths  = shadow_paths;
      view_sweeps = shadow_sweeps;
      view_start  = shadow_start;
      view_step   = shadow_step;
      view_shift  = shadow_shift;
      view_guard  = shadow_guard;
    end
  end

  always_comb begin
    read_data = 8'd0;
    case (command_address & 7'h5F)
      ADDR_N_LOW:          read_data = view_n[7:0];
      ADDR_N_HIGH:         read_data = {5'd0, view_n[10:8]};
      ADDR_DELAY_START_0:  read_data = view_start[7:0];
      ADDR_DELAY_START_1:  read_data = view_start[15:8];
      ADDR_DELAY_START_2:  read_data = view_start[23:16];
      ADDR_DELAY_STEP_0:   read_data = view_step[7:0];
      ADDR_DELAY_STEP_1:   read_data = view_step[15:8];
      ADDR_DELAY_STEP_2:   read_data = view_step[23:16];
      ADDR_PATHS:          read_data = {5'd0, view_paths};
      ADDR_SWEEPS:         read_data = {6'd0, view_sweeps};
      ADDR_PRESENCE_SHIFT: read_data = {4'd0, view_shift};
      ADDR_GUARD:          read_data = {5'd0, view_guard};
      default:             read_data = 8'd0;
    endcase
    case (command_address)
      ADDR_STATUS:         read_data = {7'd0, commit_error};
      ADDR_SLOT_COUNT:     read_data = ring_status_slots;
      ADDR_FRAMING_ERRORS: read_data = ring_status_framing;
      default: ;
    endcase
  end

  // FORWARDING
  // Every byte leaves one ring_clk cycle after it arrives, with the hop count decremented.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= byte_valid;
      if (!byte_valid) begin
        ring_out_data <= 8'd0;
      end else if (byte_position == 2'd0) begin
        ring_out_data <= ring_in_data - 8'd1;
      end else if (execute && !command_write) begin
        ring_out_data <= read_data;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
