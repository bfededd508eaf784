// INTERNAL PROBES
// The checks sit on the SRAM macros and the clock gate cells, because these keep their names when the
// design is flattened for mutant runs, while its own registers and nets do not.
package tb_probe_pkg;

  typedef struct packed {
    logic       ce;
    logic       we;
    logic [7:0] address;
  } sram_pins_t;

  sram_pins_t antenna_pins [4];
  sram_pins_t replica_pins [4];
  logic       lane_open [4];
  logic       replica_open;
  logic       cordic_open;
  logic       output_open;
  bit         judging = 0;
  int         probes [2] = '{0, 0};

  function automatic int index_after(input string name, input string key);
    for (int i = 0; i + key.len() < name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) == key) return name.getc(i + key.len()) - "0";
    end
    return -1;
  endfunction

  function automatic bit contains(input string name, input string key);
    for (int i = 0; i + key.len() <= name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) == key) return 1;
    end
    return 0;
  endfunction

endpackage

// One SRAM macro's pins, sampled in the middle of each core cycle.
module tb_sram_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  string name;
  int    antenna = -1;
  int    path = -1;

  initial begin
    name = $sformatf("%m");
    antenna = tb_probe_pkg::index_after(name, "ant_ram[");
    path = tb_probe_pkg::index_after(name, "path_ram[");
    if (!(antenna inside {[0:3]}) && !(path inside {[0:3]})) $error("SRAM probe %s matches no antenna or replica SRAM", name);
    tb_probe_pkg::probes[0]++;
  end

  always @(negedge clk) begin
    if (antenna >= 0) tb_probe_pkg::antenna_pins[antenna] = '{ce: ce_in, we: we_in, address: addr_in};
    if (path >= 0) tb_probe_pkg::replica_pins[path] = '{ce: ce_in, we: we_in, address: addr_in};
  end

endmodule

// One clock gate cell. Its enable is sampled in the middle of each core cycle, while the latch is closed
// to it, and stands for the pulse at the end of that cycle.
module tb_clock_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  string name;
  int    lane = -1;
  int    unit = -1;   // 0 replica, 1 CORDIC, 2 output

  initial begin
    name = $sformatf("%m");
    lane = tb_probe_pkg::index_after(name, "g_lane[");
    if (tb_probe_pkg::contains(name, "replica_gate")) unit = 0;
    if (tb_probe_pkg::contains(name, "cordic_gate")) unit = 1;
    if (tb_probe_pkg::contains(name, "output_gate")) unit = 2;
    if (!(lane inside {[0:3]}) && unit < 0) $error("clock gate probe %s matches no gate", name);
    tb_probe_pkg::probes[1]++;
  end

  // Gated pulses must be cut from the core clock's high phase
  always @(posedge GCLK) begin
    if (tb_probe_pkg::judging && tb_pawpaw_cpe.clk !== 1'b1)
      $error("%s: gated clock rises while the core clock is low", name);
  end

  always @(negedge tb_pawpaw_cpe.clk) begin
    if (lane >= 0) tb_probe_pkg::lane_open[lane] = ENA | SE;
    if (unit == 0) tb_probe_pkg::replica_open = ENA | SE;
    if (unit == 1) tb_probe_pkg::cordic_open = ENA | SE;
    if (unit == 2) tb_probe_pkg::output_open = ENA | SE;
  end

endmodule

// Judges each core cycle from the probes and the output port, at the edge that ends the cycle.
module tb_internal_monitor #(
  parameter int LANES = 4
) (
  input logic clk,
  input logic rst_n,
  input logic m_axis_tvalid,
  input logic m_axis_tready,
  input logic m_axis_tlast
);

  import tb_probe_pkg::*;

  localparam int PASSES = (32 + LANES - 1) / LANES;
  localparam int LOOP_LIMIT = 24;                  // last subcarrier in the lanes to first replica word
  localparam int WORD_TO_LAST_BROADCAST = 9;        // read of the last word to its last subcarrier in the lanes
  localparam int REPLICA_LEAD = 12;                 // replica clock start to first word, at most
  localparam int FINAL_WAIT = WORD_TO_LAST_BROADCAST + LOOP_LIMIT;

  longint cycle = 0;
  int     reset_low = 0;
  int     since_reset = 0;
  bit     started = 0;
  int     errors = 0;
  int     updates = 0;
  int     replicas = 0;
  int     antennas = 0;
  int     lane_cycles = 0;

  // Antenna loading, counted from the first word of a slot
  int loaded_words [4];
  bit read_begun [4];

  // Updates, seen as runs of reads one word every four cycles
  bit         in_update;
  int         update_antenna;
  int         previous_antenna;
  int         finished_antenna;
  int         pass_word;
  int         passes;
  logic [3:0] update_reads;
  longint     last_read;

  // The wait between an update's last read and its replica, if any
  bit         update_ended;
  longint     update_end;
  logic [3:0] ended_reads;
  int         replica_opens;
  int         cordic_opens;

  // Replica write bursts
  logic [3:0] valid;
  bit         burst_open;
  bit         burst_done;
  int         burst_path;
  int         burst_words;
  longint     last_write;

  // Clock history, bit k for k cycles ago
  logic [15:0] read_history;
  logic [15:0] replica_history;
  bit          cordic_before;
  bit          tvalid_before;
  int          outputs_pending;

  task automatic complain(input string message);
    errors++;
    $error("internal check at cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_state();
    for (int a = 0; a < 4; a++) begin
      loaded_words[a] = 0;
      read_begun[a] = 0;
    end
    in_update = 0;
    previous_antenna = -1;
    finished_antenna = -1;
    update_ended = 0;
    valid = '0;
    burst_open = 0;
    burst_done = 0;
    read_history = '0;
    replica_history = '0;
    cordic_before = 0;
    tvalid_before = 0;
    outputs_pending = 0;
  endtask

  initial clear_state();

  // PROBES PRESENT
  initial begin
    #1;
    if (probes[0] != 8) $error("%0d SRAM probes bound, expected 8", probes[0]);
    if (probes[1] != LANES + 3) $error("%0d clock gate probes bound, expected %0d", probes[1], LANES + 3);
  end

  // CYCLE
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_low++;
      since_reset = 0;
      if (reset_low >= 6) started = 1;
    end else begin
      reset_low = 0;
      since_reset++;
    end
    judging = started;

    // The reset term of the clock gates and the reset synchroniser act for a few cycles past rst_n.
    if (!started || since_reset <= 4) clear_state();
    else judge_cycle();
  end

  task automatic judge_cycle();
    logic [3:0] antenna_reads;
    logic [3:0] antenna_writes;
    logic [3:0] replica_reads;
    logic [3:0] replica_writes;
    int         reads;
    int         read_antenna;
    int         read_address;
    bit         lane_expected;

    for (int i = 0; i < 4; i++) begin
      antenna_reads[i] = antenna_pins[i].ce & ~antenna_pins[i].we;
      antenna_writes[i] = antenna_pins[i].ce & antenna_pins[i].we;
      replica_reads[i] = replica_pins[i].ce & ~replica_pins[i].we;
      replica_writes[i] = replica_pins[i].ce & replica_pins[i].we;
    end
    reads = $countones(antenna_reads);
    read_antenna = -1;
    read_address = -1;
    for (int i = 0; i < 4; i++) begin
      if (antenna_reads[i]) begin
        read_antenna = i;
        read_address = int'(antenna_pins[i].address);
      end
    end

    // ANTENNA LOADING
    // A slot's first word goes to antenna 0, address 0, and each antenna is written in address order
    // before any read of it.
    for (int a = 0; a < 4; a++) begin
      if (antenna_writes[a]) begin
        if (a == 0 && antenna_pins[a].address == 0) begin
          if (in_update || burst_open || update_ended) complain("a slot loads while the previous one is processed");
          clear_loading();
          loaded_words[0] = 1;
        end else begin
          if (int'(antenna_pins[a].address) != loaded_words[a])
            complain($sformatf("antenna %0d written at word %0d after %0d words", a, antenna_pins[a].address,
                               loaded_words[a]));
          if (read_begun[a]) complain($sformatf("antenna %0d written after its reads began", a));
          loaded_words[a]++;
        end
      end
    end

    // RESIDUAL READS
    if (reads > 1) complain($sformatf("%0d antenna SRAMs read in one cycle", reads));
    for (int q = 0; q < 4; q++) begin
      if (replica_reads[q] && (reads != 1 || int'(replica_pins[q].address) != read_address))
        complain($sformatf("replica SRAM %0d read out of step with the antenna read", q));
    end
    if ($countones(replica_writes) > 1) complain("two replica SRAMs written in one cycle");

    if (in_update && reads == 0 && cycle > last_read + 4) end_update();

    if (reads == 1) begin
      if (read_address >= loaded_words[read_antenna])
        complain($sformatf("antenna %0d read at word %0d with %0d words loaded", read_antenna, read_address,
                           loaded_words[read_antenna]));
      if (burst_open) complain("an update reads while the previous replica is written");
      read_begun[read_antenna] = 1;
      if (!in_update) begin
        begin_update(read_antenna, replica_reads);
      end else begin
        if (read_antenna != update_antenna) complain("antenna changes inside an update");
        if (cycle != last_read + 4) complain($sformatf("reads %0d cycles apart inside an update", cycle - last_read));
        if (replica_reads != update_reads)
          complain($sformatf("replica SRAMs read change from %b to %b inside an update", update_reads, replica_reads));
      end
      if (read_address != pass_word) complain($sformatf("pass reads word %0d, expected %0d", read_address, pass_word));
      pass_word++;
      if (pass_word >= loaded_words[read_antenna]) begin
        pass_word = 0;
        passes++;
      end
      last_read = cycle;
    end

    // REPLICA WRITES
    for (int q = 0; q < 4; q++) begin
      if (replica_writes[q]) write_replica(q, int'(replica_pins[q].address));
    end
    if (burst_open && cycle > last_write + 4) begin
      complain($sformatf("replica of path %0d stops after %0d words", burst_path, burst_words));
      burst_open = 0;
    end

    // An update with no replica within the loop limit was the antenna's last.
    if (update_ended && cycle > update_end + FINAL_WAIT) begin
      if (replica_opens != 0) complain("replica clock runs after the antenna's last update, which writes no replica");
      update_ended = 0;
      finished_antenna = update_antenna;
      outputs_pending++;
      antennas++;
    end

    // LANE CLOCKS
    // Every lane is clocked from a subcarrier's phase step to its pass-end capture and at no other time.
    // With LANES dividing 32 no lane is left out of the last pass, so all lanes run together.
    read_history = {read_history[14:0], reads == 1};
    lane_expected = |read_history[12:3];
    if (lane_expected) lane_cycles++;
    for (int l = 0; l < LANES; l++) begin
      if (lane_open[l] === 1'b1 && !lane_expected)
        complain($sformatf("lane %0d clock on with no subcarrier in the lane pipeline", l));
      if (lane_open[l] !== 1'b1 && lane_expected)
        complain($sformatf("lane %0d clock off with a subcarrier in the lane pipeline", l));
    end

    // REPLICA CLOCK
    // It starts after an update's last read, at most REPLICA_LEAD cycles before the first word, and runs
    // without a gap to the last word.
    replica_history = {replica_history[14:0], replica_open === 1'b1};
    if (replica_open === 1'b1) begin
      if (update_ended) replica_opens++;
      else if (!burst_open && !(burst_done && cycle == last_write))
        complain("replica clock runs with no replica to write");
    end else if (burst_open) begin
      complain("replica clock stops inside a replica");
    end

    // CORDIC CLOCK
    // It runs only after an update that may be the antenna's last, until that antenna's beats are out.
    if (cordic_open === 1'b1) begin
      if (in_update || burst_open) complain("CORDIC clock runs during an update or a replica");
      else if (update_ended) cordic_opens++;
      else if (outputs_pending == 0) complain("CORDIC clock runs with no antenna to report");
    end

    // OUTPUT CLOCK
    // It runs while the CORDIC hands beats over and while beats wait in the output stage.
    if (output_open === 1'b1 && !(cordic_open === 1'b1 || cordic_before || m_axis_tvalid || tvalid_before))
      complain("output stage clock runs with no beat to move");
    if (m_axis_tvalid && m_axis_tready && output_open !== 1'b1) complain("output beat taken with the output clock off");
    if (m_axis_tvalid && m_axis_tready && m_axis_tlast && outputs_pending > 0) outputs_pending--;
    cordic_before = cordic_open === 1'b1;
    tvalid_before = m_axis_tvalid;
  endtask

  task automatic clear_loading();
    for (int a = 0; a < 4; a++) begin
      loaded_words[a] = 0;
      read_begun[a] = 0;
    end
    previous_antenna = -1;
    finished_antenna = -1;
    valid = '0;
    burst_done = 0;
  endtask

  // UPDATES
  // Replica valid flags clear at each antenna's start. The update of path p reads every valid replica
  // but its own, and writes p's replica afterwards unless it is the antenna's last update.
  task automatic begin_update(input int antenna, input logic [3:0] replica_reads);
    if (update_ended) complain("an update starts before the previous one has written its replica");
    if (burst_done && antenna != previous_antenna) complain("a replica is written by the antenna's last update");
    if (antenna == finished_antenna) complain($sformatf("antenna %0d is processed again", antenna));
    if (previous_antenna >= 0 && antenna < previous_antenna) complain("antennas are taken out of order");
    if (antenna != previous_antenna) valid = '0;
    if ((replica_reads & ~valid) != 0)
      complain($sformatf("replica SRAMs %b read, of which only %b hold a replica of this antenna", replica_reads, valid));
    if ($countones(valid & ~replica_reads) > 1)
      complain($sformatf("replicas %b are valid but only %b are subtracted", valid, replica_reads));
    updates++;
    in_update = 1;
    update_antenna = antenna;
    previous_antenna = antenna;
    update_reads = replica_reads;
    pass_word = 0;
    passes = 0;
    burst_done = 0;
  endtask

  task automatic end_update();
    if (pass_word != 0) complain($sformatf("update ends inside a pass, at word %0d", pass_word));
    if (passes != PASSES) complain($sformatf("update makes %0d passes, expected %0d", passes, PASSES));
    in_update = 0;
    update_ended = 1;
    update_end = last_read;
    ended_reads = update_reads;
    replica_opens = 0;
    cordic_opens = 0;
  endtask

  function automatic logic [15:0] run_mask(input int length);
    return (16'd1 << length) - 16'd1;
  endfunction

  task automatic write_replica(input int path, input int address);
    int loop_cycles;
    if (!burst_open) begin
      if (!update_ended) begin
        complain($sformatf("replica of path %0d written with no update ended", path));
      end else begin
        loop_cycles = int'(cycle - (update_end + WORD_TO_LAST_BROADCAST)) + 1;
        if (loop_cycles > LOOP_LIMIT) complain($sformatf("update loop takes %0d cycles", loop_cycles));
        if (ended_reads[path]) complain($sformatf("replica SRAM %0d read in the update of its own path", path));
        if ((valid & ~ended_reads & ~(4'b1 << path)) != 0)
          complain($sformatf("valid replicas %b not subtracted in the update of path %0d", valid & ~ended_reads, path));
        if (replica_opens == 0 || replica_opens > REPLICA_LEAD)
          complain($sformatf("replica clock starts %0d cycles before the first word", replica_opens));
        else if ((replica_history & run_mask(replica_opens)) != run_mask(replica_opens))
          complain("replica clock stops between its start and the first word");
        if (cordic_opens != 0) complain("CORDIC clock runs after an update that writes a replica");
      end
      if (address != 0) complain($sformatf("replica of path %0d starts at word %0d", path, address));
      update_ended = 0;
      burst_open = 1;
      burst_path = path;
      burst_words = 0;
    end else begin
      if (path != burst_path) complain($sformatf("replica of path %0d interleaves with path %0d", burst_path, path));
      if (cycle != last_write + 4) complain($sformatf("replica words %0d cycles apart", cycle - last_write));
      if (address != burst_words) complain($sformatf("replica word %0d written at address %0d", burst_words, address));
    end
    burst_words++;
    last_write = cycle;
    if (burst_words >= loaded_words[update_antenna]) begin
      burst_open = 0;
      burst_done = 1;
      valid[path] = 1;
      replicas++;
    end
  endtask

  final begin
    if (started)
      $display("internal checks: %0d updates, %0d replicas, %0d antennas, %0d lane cycles, %0d errors", updates, replicas,
               antennas, lane_cycles, errors);
  end

endmodule

bind fakeram_256x128 tb_sram_probe u_sram_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

bind ICGx1_ASAP7_75t_L tb_clock_gate_probe u_clock_gate_probe (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);

bind tb_pawpaw_cpe tb_internal_monitor u_internal_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready),
  .m_axis_tlast  (m_axis_tlast)
);
