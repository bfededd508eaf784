// Four-state bench: from an unknown start, both resets at their minimum length, then one short slot.
`timescale 1ns/1ps
module four_state_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int N = 16;
  localparam int PATHS = 2;
  localparam int ANTENNAS = 4;
  localparam int TAIL_CYCLES = 400;
  localparam int LIMIT_CYCLES = 20000;

  // CLOCKS
  // ring_clk starts 1.3 ns late so that the two clocks never share an edge.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.4521 clk = ~clk;

  initial begin
    #1.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [7:0]   scan_out;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;

  pawpaw_cpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1)
  );

  // RESETS
  // Each reset is held for exactly its minimum number of rising edges.
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("FOUR STATE rst_n released at %0.3f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $display("FOUR STATE ring_rst_n released at %0.3f ns after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
  end

  // UNKNOWN CONTROL OUTPUTS
  // Outputs come from flip-flops, so one sample per cycle of their clock is enough.
  int core_cycles = 0;
  int unknown_count [5];
  string output_names [5] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "scan_out", "ring_out_valid"};

  function automatic bit unknown(logic [7:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic note_unknown(int index, logic [7:0] value);
    if (unknown(value)) begin
      if (unknown_count[index] == 0) begin
        $display("FOUR STATE %0s is %b at %0.3f ns", output_names[index], value, $realtime);
      end
      unknown_count[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_released) begin
      core_cycles++;
      note_unknown(0, {7'd0, s_axis_tready});
      note_unknown(1, {7'd0, m_axis_tvalid});
      note_unknown(2, {7'd0, m_axis_tlast});
      note_unknown(3, scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      note_unknown(4, {7'd0, ring_out_valid});
    end
  end

  // OUTPUT BEATS
  int beats = 0;
  int lasts = 0;

  always @(negedge clk) begin
    if (core_released && m_axis_tvalid === 1'b1) begin
      beats++;
      if (m_axis_tlast === 1'b1) lasts++;
    end
  end

  // RING WRITES
  task automatic ring_write(logic [6:0] address, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 8'd0;
    @(negedge ring_clk);
    ring_in_data  = {1'b1, address};
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  endtask

  // INPUT BEATS
  // tready is a flip-flop output, so its value at the falling edge is the one
  // that the next rising edge samples. An unknown tready stalls the slot until
  // the cycle limit.
  task automatic send_beat(logic [127:0] data, logic user, logic last);
    logic ready;
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    do begin
      ready = s_axis_tready;
      @(negedge clk);
    end while (ready !== 1'b1 && core_cycles < LIMIT_CYCLES);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  function automatic logic [127:0] beat_data(int antenna, int word);
    logic [127:0] data;
    for (int j = 0; j < 4; j++) begin
      data[32*j +: 16]      = 16'(1000 * (antenna + 1) - 300 * (word + j));
      data[32*j + 16 +: 16] = 16'(700 * (j + 1) - 200 * antenna + 50 * word);
    end
    return data;
  endfunction

  // RUN
  initial begin
    int failed;

    wait (ring_released);
    repeat (4) @(negedge ring_clk);
    ring_write(7'h00, 8'(N));
    ring_write(7'h01, 8'(N >> 8));
    ring_write(7'h08, 8'(PATHS));
    ring_write(7'h09, 8'd1);
    ring_write(7'h10, 8'd1);
    repeat (4) @(negedge ring_clk);
    $display("FOUR STATE configuration committed at %0.1f ns: N %0d, %0d paths, one sweep", $realtime, N, PATHS);

    @(negedge clk);
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      for (int word = 0; word < N / 4; word++) begin
        send_beat(beat_data(antenna, word), antenna == 0 && word == 0, word == N / 4 - 1);
      end
    end
    $display("FOUR STATE slot sent at %0.1f ns", $realtime);

    while (beats < ANTENNAS * PATHS && core_cycles < LIMIT_CYCLES) @(negedge clk);
    $display("FOUR STATE %0d output beats, %0d with tlast, by clk cycle %0d", beats, lasts, core_cycles);
    repeat (TAIL_CYCLES) @(negedge clk);

    failed = 0;
    for (int index = 0; index < 5; index++) begin
      $display("FOUR STATE %0s unknown in %0d samples", output_names[index], unknown_count[index]);
      if (unknown_count[index] != 0) failed++;
    end
    if (beats != ANTENNAS * PATHS || lasts != ANTENNAS) begin
      $display("FOUR STATE expected %0d beats and %0d tlast", ANTENNAS * PATHS, ANTENNAS);
      failed++;
    end
    $display("FOUR STATE %0d clk cycles checked after reset", core_cycles);
    $display("FOUR STATE %0s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
