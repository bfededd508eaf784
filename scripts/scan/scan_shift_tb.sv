// Shifts a pseudo-random pattern through every scan chain of the netlist and compares scan_out.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int MAX_CYCLES = 8192;

  // CLOCKS
  // Both clocks run at the 100 MHz shift rate, a quarter period apart so that
  // no edges of the two domains coincide.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  pawpaw_cpe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b1)
  );

  // PATTERN
  function automatic bit pattern_bit(int chain, int cycle);
    int unsigned value;
    value = cycle * 32'h9e3779b1 + chain * 32'h85ebca6b + 32'h27d4eb2f;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // SHIFT AND COMPARE
  int  lengths [CHAINS];
  int  cycles [CHAINS];
  int  mismatches [CHAINS];
  int  compared [CHAINS];
  int  first_mismatch [CHAINS];
  bit  observed [CHAINS][MAX_CYCLES];

  task automatic wait_edge(int chain);
    if (chain == RING_CHAIN) @(negedge ring_clk);
    else @(negedge clk);
  endtask

  // After k rising edges the last flop holds the bit shifted in k - length
  // cycles earlier, inverted once by each QN-only flop of the chain.
  task automatic shift_chain(int chain);
    bit inverted;
    bit expected;
    inverted = lengths[chain] % 2 == 1;
    scan_in[chain] = pattern_bit(chain, 0);
    for (int k = 1; k <= cycles[chain]; k++) begin
      wait_edge(chain);
      observed[chain][k] = scan_out[chain];
      if (k >= lengths[chain]) begin
        expected = pattern_bit(chain, k - lengths[chain]) ^ inverted;
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = k;
          mismatches[chain]++;
        end
      end
      scan_in[chain] = pattern_bit(chain, k);
    end
  endtask

  // DIAGNOSIS
  // For a failing chain, finds the length and inversion that the chain
  // actually shows, if any.
  task automatic diagnose(int chain);
    bit found;
    for (int delay = 1; delay < cycles[chain] - 32 && !found; delay++) begin
      for (int polarity = 0; polarity < 2 && !found; polarity++) begin
        found = 1'b1;
        for (int k = delay; k <= cycles[chain]; k++) begin
          if (observed[chain][k] != (pattern_bit(chain, k - delay) ^ polarity[0])) begin
            found = 1'b0;
            break;
          end
        end
        if (found && polarity == 1) $display("SCAN chain %0d behaves as %0d flops, inverted", chain, delay);
        if (found && polarity == 0) $display("SCAN chain %0d behaves as %0d flops, not inverted", chain, delay);
      end
    end
    if (!found) $display("SCAN chain %0d output is no delayed copy of its input", chain);
  endtask

  // RUN
  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("SCAN no length given for chain %0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      cycles[chain] = 2 * lengths[chain] + 32;
      if (cycles[chain] >= MAX_CYCLES) begin
        $display("SCAN chain %0d is too long for this bench", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
    end

    fork
      shift_chain(0);
      shift_chain(1);
      shift_chain(2);
      shift_chain(3);
      shift_chain(4);
      shift_chain(5);
      shift_chain(6);
      shift_chain(7);
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0s, %0d of %0d cycles mismatched", chain, lengths[chain],
               lengths[chain] % 2 == 1 ? "inverted" : "not inverted", mismatches[chain], compared[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
        $display("SCAN chain %0d first mismatch at shift %0d", chain, first_mismatch[chain]);
        diagnose(chain);
      end
    end
    $display("SCAN SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10.0 * MAX_CYCLES + 100.0);
    $display("SCAN watchdog expired");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
