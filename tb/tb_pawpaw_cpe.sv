// Self-checking top-level testbench of pawpaw_cpe against the reference model's vectors.
module tb_pawpaw_cpe;

  // RECORD KINDS OF THE VECTOR FILES
  localparam int KIND_END = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_BEAT = 2;
  localparam int KIND_OUTPUT = 3;
  localparam int KIND_SEGMENT = 4;
  localparam int KIND_TRUTH = 5;
  localparam int KIND_PARTIAL = 6;
  localparam int VECTOR_DEPTH = 8192;

  localparam int LANES = 4;
  localparam int PASSES = (32 + LANES - 1) / LANES;
  localparam longint SLOT_LIMIT = 552960;
  localparam longint UPDATE_LIMIT = 1024 * PASSES + 1100;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam longint WATCHDOG_CYCLES = 4000000;

  typedef struct packed {
    logic [10:0] n;
    logic [2:0]  paths;
    logic [1:0]  sweeps;
    logic [23:0] start;
    logic [23:0] step;
    logic [3:0]  shift;
    logic [2:0]  guard;
  } config_t;

  localparam config_t DEFAULT_CONFIG = '{n: 11'd1024, paths: 3'd4, sweeps: 2'd3, start: 24'd0, step: 24'h004000,
                                         shift: 4'd4, guard: 3'd2};

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;

  pawpaw_cpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready)
  );

  // CLOCKS
  real period_ns = 0.9042;
  string test = "workload";
  int seed = 1;

  initial begin
    clk = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at a fraction of a core period so that the two never share edges.
  initial begin
    ring_clk = 0;
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // FAILURE REPORTING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= 20) finish_bench();
  endtask

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog expired after %0d cycles", cycle);
      errors++;
      finish_bench();
    end
  end

  // VECTORS
  logic [143:0] vectors [0:VECTOR_DEPTH-1];
  int segment_first [0:255];
  int segment_count = 0;

  function automatic int kind_of(input logic [143:0] record);
    return int'(record[143:140]);
  endfunction

  function automatic config_t decode_config(input logic [143:0] record);
    config_t c;
    c.n = record[10:0];
    c.paths = record[18:16];
    c.sweeps = record[25:24];
    c.start = record[55:32];
    c.step = record[87:64];
    c.shift = record[99:96];
    c.guard = record[106:104];
    return c;
  endfunction

  function automatic bit config_valid(input config_t c);
    return c.n[1:0] == 0 && c.n >= 4 && c.n <= 1024 && c.paths >= 1 && c.paths <= 4 && c.sweeps >= 1;
  endfunction

  task automatic load_vectors();
    string path;
    int first;
    path = {"tests/cases/", test, ".hex"};
    for (int i = 0; i < VECTOR_DEPTH; i++) vectors[i] = '0;
    $readmemh(path, vectors);
    first = 0;
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      if (kind_of(vectors[i]) == KIND_SEGMENT) begin
        segment_first[segment_count] = first;
        segment_count++;
        first = i + 1;
      end else if (kind_of(vectors[i]) == KIND_END) begin
        break;
      end
    end
    if (segment_count == 0) begin
      $display("ERROR: no vectors in %s", path);
      errors++;
      finish_bench();
    end
  endtask

  // INPUT STREAM DRIVER
  logic [129:0] input_queue [$];
  int input_stall_percent = 0;
  bit input_pending = 0;
  bit input_taken = 0;
  bit input_flush = 0;
  bit input_junk = 0;
  longint accepted_beats = 0;
  longint user_beats = 0;
  longint first_accept_cycle = -1;
  longint last_user_cycle = -1;
  int accepted_since_user = 0;
  longint third_beat_cycle = -1;

  always @(negedge clk) begin
    if (input_taken) input_pending = 0;
    if (input_flush) begin
      input_queue.delete();
      input_pending = 0;
    end
    if (!input_pending && input_queue.size() > 0 && $urandom_range(99) >= input_stall_percent) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = input_queue.pop_front();
      s_axis_tvalid = 1;
      input_pending = 1;
    end else if (!input_pending) begin
      s_axis_tvalid = 0;
      s_axis_tdata = input_junk ? {$urandom, $urandom, $urandom, $urandom} : '0;
      s_axis_tlast = input_junk ? 1'($urandom) : 1'b0;
      s_axis_tuser = input_junk ? 1'($urandom) : 1'b0;
    end
  end

  always @(posedge clk) begin
    input_taken <= s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) begin
      accepted_beats++;
      if (first_accept_cycle < 0) first_accept_cycle = cycle;
      if (s_axis_tuser) begin
        user_beats++;
        last_user_cycle = cycle;
        accepted_since_user = 0;
      end else begin
        accepted_since_user++;
        if (accepted_since_user == 2) third_beat_cycle = cycle;
      end
    end
  end

  function automatic bit input_idle();
    return input_queue.size() == 0 && !input_pending;
  endfunction

  task automatic wait_input_drained(input longint budget);
    longint deadline;
    deadline = cycle + budget;
    while (!input_idle() && cycle < deadline) @(posedge clk);
    if (!input_idle()) fail($sformatf("input beats not taken, %0d left", input_queue.size()));
  endtask

  // OUTPUT STREAM MONITOR
  logic [64:0] received [$];
  longint received_cycle [$];
  int output_stall_percent = 0;
  bit output_hold = 0;

  always @(negedge clk) begin
    m_axis_tready = !output_hold && $urandom_range(99) >= output_stall_percent;
  end

  // Outputs are judged only once the first core reset has acted, since a netlist starts from any state.
  bit core_started = 0;
  bit ring_started = 0;

  always @(posedge clk) begin
    if (core_started && m_axis_tvalid && m_axis_tready) begin
      received.push_back({m_axis_tlast, m_axis_tdata});
      received_cycle.push_back(cycle);
    end
  end

  // PORT RULES
  int core_low = 0;
  int core_since_release = 1000;
  int core_last_length = 0;
  bit ready_seen = 1;
  bit output_stalled = 0;
  logic [64:0] output_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low++;
      core_since_release = 0;
      ready_seen = 0;
    end else begin
      if (core_since_release == 0) core_last_length = core_low;
      core_low = 0;
      if (core_since_release < 1000) core_since_release++;
    end

    // A reset needs two synchroniser edges, a local reset register and an output register to show.
    if (!rst_n && core_low >= 6) core_started = 1;
    if (!rst_n && core_low >= 6) begin
      if (s_axis_tready) fail("s_axis_tready high during core reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high during core reset");
    end

    if (rst_n && s_axis_tready) ready_seen = 1;
    if (rst_n && core_since_release == 9 && core_last_length >= CORE_RESET_CYCLES && !ready_seen)
      fail("s_axis_tready not high within 8 cycles of the core reset");

    if (core_started && (rst_n || core_low >= 6)) begin
      if (!m_axis_tvalid && (m_axis_tdata != 0 || m_axis_tlast)) fail("m_axis_tdata or tlast nonzero while tvalid low");
      if (m_axis_tvalid && m_axis_tdata[63:59] != 0) fail("reserved output bits set");
    end

    if (output_stalled && rst_n && core_since_release > 8) begin
      if (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != output_held)
        fail($sformatf("output beat %h changed while stalled", output_held));
    end
    output_stalled = m_axis_tvalid && !m_axis_tready;
    output_held = {m_axis_tlast, m_axis_tdata};
  end

  // RING HOST AND THE OTHER SEVEN NODES
  logic [8:0] ring_queue [$];
  bit ring_junk = 1;

  always @(negedge ring_clk) begin
    if (ring_queue.size() > 0) begin
      {ring_in_valid, ring_in_data} = ring_queue.pop_front();
    end else begin
      ring_in_valid = 0;
      ring_in_data = ring_junk ? 8'($urandom) : 8'h00;
    end
  end

  logic       chain_valid [1:7];
  logic [7:0] chain_data [1:7];

  tb_ring_node u_node1 (.ring_clk(ring_clk), .in_valid(ring_out_valid), .in_data(ring_out_data),
                        .out_valid(chain_valid[1]), .out_data(chain_data[1]));
  for (genvar k = 2; k <= 7; k++) begin : g_node
    tb_ring_node u_node (.ring_clk(ring_clk), .in_valid(chain_valid[k-1]), .in_data(chain_data[k-1]),
                         .out_valid(chain_valid[k]), .out_data(chain_data[k]));
  end

  // Frames come back in the order sent. Each pending entry is {hop, command, data, sequence}.
  logic [55:0] ring_pending [$];
  logic [7:0]  ring_result [0:4095];
  int ring_sent = 0;
  int ring_returned = 0;
  bit ring_host_flush = 0;
  int ring_rx_index = 0;
  logic [7:0] ring_rx_hop;
  logic [7:0] ring_rx_command;

  always @(posedge ring_clk) begin
    if (ring_host_flush || !chain_valid[7]) begin
      ring_rx_index = 0;
    end else begin
      case (ring_rx_index)
        0: ring_rx_hop = chain_data[7];
        1: ring_rx_command = chain_data[7];
        default: check_return(ring_rx_hop, ring_rx_command, chain_data[7]);
      endcase
      ring_rx_index = ring_rx_index == 2 ? 0 : ring_rx_index + 1;
    end
  end

  task automatic check_return(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data);
    logic [55:0] entry;
    logic [7:0] sent_hop;
    if (ring_pending.size() == 0) begin
      fail($sformatf("ring frame returned unasked: %h %h %h", hop, command, data));
      return;
    end
    entry = ring_pending.pop_front();
    sent_hop = entry[55:48];
    if (hop != 8'(sent_hop - 8) || command != entry[47:40])
      fail($sformatf("ring frame returned as %h %h %h, sent %h %h %h", hop, command, data, sent_hop, entry[47:40],
                     entry[39:32]));
    if ((command[7] || sent_hop >= 8) && data != entry[39:32])
      fail($sformatf("ring frame data changed on its way: %h, sent %h", data, entry[39:32]));
    ring_result[entry[11:0]] = data;
    ring_returned++;
  endtask

  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data);
    ring_queue.push_back({1'b1, hop});
    ring_queue.push_back({1'b1, command});
    ring_queue.push_back({1'b1, data});
    ring_pending.push_back({hop, command, data, 32'(ring_sent)});
    ring_sent++;
  endtask

  task automatic ring_gap(input int cycles);
    repeat (cycles) ring_queue.push_back(9'h000);
  endtask

  task automatic ring_write(input int node, input logic [6:0] address, input logic [7:0] data);
    ring_frame(8'(node), {1'b1, address}, data);
  endtask

  task automatic ring_sync();
    longint deadline;
    deadline = cycle + 20000;
    while ((ring_returned != ring_sent || ring_queue.size() != 0) && cycle < deadline) @(posedge clk);
    if (ring_returned != ring_sent) fail($sformatf("ring frames lost: %0d sent, %0d back", ring_sent, ring_returned));
    ring_returned = ring_sent;
    ring_pending.delete();
  endtask

  task automatic ring_read(input int node, input logic [6:0] address, output logic [7:0] data);
    int number;
    number = ring_sent;
    ring_frame(8'(node), {1'b0, address}, 8'hA5);
    ring_sync();
    data = ring_result[number[11:0]];
  endtask

  task automatic ring_expect(input int node, input logic [6:0] address, input logic [7:0] value, input string what);
    logic [7:0] data;
    ring_read(node, address, data);
    if (data != value) fail($sformatf("%s: node %0d address %h read %h, expected %h", what, node, address, data, value));
  endtask

  // RING NODE REFERENCE
  // Predicts the node's forwarded byte for every ring_clk cycle from its input and the register set.
  logic [7:0] ref_shadow [0:11];
  logic [7:0] ref_active [0:11];
  bit         ref_error = 0;
  int         ref_index = 0;
  logic [7:0] ref_hop;
  logic [7:0] ref_command;
  bit         ring_check = 0;
  bit         ring_forward_check = 1;
  bit         ref_expect_valid = 0;
  logic [7:0] ref_expect_data = 0;
  bit         ref_expect_care = 0;
  int         ring_low = 0;

  function automatic logic [7:0] register_mask(input int address);
    case (address)
      1, 8: return 8'h07;
      9: return 8'h03;
      10: return 8'h0F;
      11: return 8'h07;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic logic [7:0] default_register(input int address);
    case (address)
      1: return 8'h04;
      6: return 8'h40;
      8: return 8'h04;
      9: return 8'h03;
      10: return 8'h04;
      11: return 8'h02;
      default: return 8'h00;
    endcase
  endfunction

  task automatic reference_defaults();
    for (int a = 0; a < 12; a++) begin
      ref_shadow[a] = default_register(a);
      ref_active[a] = default_register(a);
    end
    ref_error = 0;
    ref_index = 0;
  endtask

  function automatic bit shadow_valid();
    logic [10:0] n;
    n = {ref_shadow[1][2:0], ref_shadow[0]};
    return n[1:0] == 0 && n >= 4 && n <= 1024 && ref_shadow[8][2:0] >= 1 && ref_shadow[8][2:0] <= 4 &&
           ref_shadow[9][1:0] >= 1;
  endfunction

  function automatic logic [7:0] reference_read(input logic [6:0] address, output bit care);
    care = 1;
    if (address <= 7'h0B) return ref_shadow[address];
    if (address == 7'h11) return {7'b0, ref_error};
    if (address == 7'h12 || address == 7'h13) begin
      care = 0;
      return 8'h00;
    end
    if (address >= 7'h20 && address <= 7'h2B) return ref_active[address - 7'h20];
    return 8'h00;
  endfunction

  task automatic reference_write(input logic [6:0] address, input logic [7:0] data);
    if (address <= 7'h0B) ref_shadow[address] = data & register_mask(address);
    if (address == 7'h10) begin
      if (shadow_valid()) begin
        for (int a = 0; a < 12; a++) ref_active[a] = ref_shadow[a];
        ref_error = 0;
      end else begin
        ref_error = 1;
      end
    end
  endtask

  always @(posedge ring_clk) begin
    bit care;
    if (!ring_rst_n) ring_low++;
    else ring_low = 0;
    if (!ring_rst_n && ring_low >= 4) ring_started = 1;
    if (!ring_rst_n && ring_low >= 4 && ring_out_valid) fail("ring_out_valid high during ring reset");
    if (ring_started && (ring_rst_n || ring_low >= 4) && !ring_out_valid && ring_out_data != 0)
      fail("ring_out_data nonzero while ring_out_valid low");

    if (ring_check && ring_forward_check) begin
      if (ring_out_valid != ref_expect_valid)
        fail($sformatf("ring_out_valid %0d, expected %0d", ring_out_valid, ref_expect_valid));
      else if (ref_expect_valid && ref_expect_care && ring_out_data != ref_expect_data)
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, ref_expect_data));
    end

    if (!ring_rst_n) begin
      reference_defaults();
      ref_expect_valid = 0;
    end else if (!ring_in_valid) begin
      ref_index = 0;
      ref_expect_valid = 0;
      ref_expect_care = 1;
    end else begin
      ref_expect_valid = 1;
      ref_expect_care = 1;
      case (ref_index)
        0: begin
          ref_hop = ring_in_data;
          ref_expect_data = ring_in_data - 8'd1;
        end
        1: begin
          ref_command = ring_in_data;
          ref_expect_data = ring_in_data;
        end
        default: begin
          ref_expect_data = ring_in_data;
          if (ref_hop == 0 && ref_command[7]) reference_write(ref_command[6:0], ring_in_data);
          if (ref_hop == 0 && !ref_command[7]) ref_expect_data = reference_read(ref_command[6:0], care);
          ref_expect_care = care || ref_hop != 0 || ref_command[7];
        end
      endcase
      ref_index = ref_index == 2 ? 0 : ref_index + 1;
    end
  end

  // CONFIGURATION OVER THE RING
  config_t active_config = DEFAULT_CONFIG;
  bit readback_active = 0;

  function automatic logic [7:0] config_byte(input config_t c, input int address);
    case (address)
      0: return c.n[7:0];
      1: return {5'b0, c.n[10:8]};
      2: return c.start[7:0];
      3: return c.start[15:8];
      4: return c.start[23:16];
      5: return c.step[7:0];
      6: return c.step[15:8];
      7: return c.step[23:16];
      8: return {5'b0, c.paths};
      9: return {6'b0, c.sweeps};
      10: return {4'b0, c.shift};
      default: return {5'b0, c.guard};
    endcase
  endfunction

  task automatic commit_config(input config_t c);
    for (int a = 0; a < 12; a++) ring_write(0, 7'(a), config_byte(c, a));
    ring_write(0, 7'h10, 8'h00);
    ring_expect(0, 7'h11, {7'b0, !config_valid(c)}, "COMMIT_ERROR after commit");
    if (config_valid(c)) active_config = c;
    if (readback_active) begin
      for (int a = 0; a < 12; a++) ring_expect(0, 7'(7'h20 + a), config_byte(active_config, a), "ACTIVE readback");
    end
  endtask

  // RESETS
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 0;
    input_flush = 1;
    @(negedge clk);
    input_flush = 0;
    repeat (length - 1) @(negedge clk);
    rst_n = 1;
  endtask

  // Offers the first queued beat in the same instant as the given change, ahead of the driver.
  task automatic offer_first_beat();
    {s_axis_tuser, s_axis_tlast, s_axis_tdata} = input_queue.pop_front();
    s_axis_tvalid = 1;
    input_pending = 1;
  endtask

  task automatic ring_reset(input int length);
    ring_check = 0;
    ring_host_flush = 1;
    ring_queue.delete();
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  // Clears the host and the reference once the ring has been quiet long enough to drop cut frames.
  task automatic ring_resync();
    repeat (12) @(negedge ring_clk);
    ring_pending.delete();
    ring_returned = ring_sent;
    ring_host_flush = 0;
    reference_defaults();
    ref_expect_valid = 0;
    active_config = DEFAULT_CONFIG;
    ring_check = 1;
  endtask

  // SEGMENT PLAYBACK
  logic [64:0] expected [$];
  logic [63:0] partial [$];
  longint segment_budget;
  config_t running_config;
  int beats_in_slot = 0;

  function automatic longint slot_budget(input config_t c);
    return 4 * c.paths * c.sweeps * (PASSES * c.n + c.n + 400) + 3000;
  endfunction

  // Expected beats with tlast on each antenna's last path.
  task automatic collect_expected(input int segment);
    int i;
    logic [63:0] words [$];
    expected.delete();
    partial.delete();
    i = segment_first[segment];
    while (kind_of(vectors[i]) != KIND_SEGMENT) begin
      if (kind_of(vectors[i]) == KIND_OUTPUT) words.push_back(vectors[i][63:0]);
      if (kind_of(vectors[i]) == KIND_PARTIAL) partial.push_back(vectors[i][63:0]);
      i++;
    end
    for (int w = 0; w < words.size(); w++) begin
      bit last;
      last = w == words.size() - 1 || words[w + 1][56:55] == 0;
      expected.push_back({last, words[w]});
    end
  endtask

  task automatic apply_config(input config_t c);
    if (c != active_config || !config_valid(c)) commit_config(c);
  endtask

  // Commits the configurations that lead the segment, so that a reset can come between them and the beats.
  task automatic prepare_segment(input int segment, output int next);
    int i;
    i = segment_first[segment];
    while (kind_of(vectors[i]) == KIND_CONFIG) begin
      apply_config(decode_config(vectors[i]));
      i++;
    end
    next = i;
  endtask

  task automatic stream_from(input int start);
    int i;
    i = start;
    segment_budget = 2000;
    while (kind_of(vectors[i]) == KIND_CONFIG || kind_of(vectors[i]) == KIND_BEAT) begin
      if (kind_of(vectors[i]) == KIND_CONFIG) begin
        // A commit in the stream must follow the previous slot's fetch, shown by a third beat taken.
        wait_input_drained(segment_budget + 100000);
        if (beats_in_slot > 0 && beats_in_slot < 3) fail("vector file commits before the slot's fetch");
        apply_config(decode_config(vectors[i]));
      end else begin
        if (vectors[i][129]) begin
          running_config = active_config;
          segment_budget += slot_budget(active_config);
          beats_in_slot = 0;
        end
        beats_in_slot++;
        input_queue.push_back(vectors[i][129:0]);
      end
      i++;
    end
  endtask

  task automatic wait_outputs(input int count, input longint budget);
    longint deadline;
    deadline = cycle + budget;
    while (received.size() < count && cycle < deadline) @(posedge clk);
  endtask

  function automatic string describe(input logic [64:0] beat);
    return $sformatf("ant %0d path %0d delay %0d A (%0d, %0d) phase %0d present %0d earliest %0d last %0d",
                     beat[54:53], beat[56:55], beat[52:48], $signed(beat[15:0]), $signed(beat[31:16]), beat[47:32],
                     beat[57], beat[58], beat[64]);
  endfunction

  // Compares and removes the first count received beats against the expected ones.
  logic [64:0] compared [$];
  int checked_beats = 0;

  task automatic compare_outputs(input string what);
    int count;
    count = expected.size();
    compared.delete();
    if (received.size() < count)
      fail($sformatf("%s: %0d of %0d output beats received", what, received.size(), count));
    for (int b = 0; b < count && received.size() > 0; b++) begin
      logic [64:0] got;
      got = received.pop_front();
      void'(received_cycle.pop_front());
      compared.push_back(got);
      checked_beats++;
      if (got != expected[b]) begin
        fail($sformatf("%s: beat %0d is %s", what, b, describe(got)));
        $display("        expected %s", describe(expected[b]));
      end
    end
  endtask

  task automatic check_truths(input int segment);
    int i;
    i = segment_first[segment];
    while (kind_of(vectors[i]) != KIND_SEGMENT) begin
      if (kind_of(vectors[i]) == KIND_TRUTH) begin
        int antenna;
        int tolerance;
        int found;
        antenna = int'(vectors[i][17:16]);
        tolerance = int'(vectors[i][47:32]);
        found = 0;
        foreach (compared[b]) begin
          if (compared[b][54:53] == antenna && compared[b][58]) begin
            int difference;
            difference = int'(compared[b][47:32]) - int'(vectors[i][15:0]);
            if (difference >= 32768) difference -= 65536;
            if (difference < -32768) difference += 65536;
            if (difference > tolerance || difference < -tolerance)
              fail($sformatf("antenna %0d phase %0d is %0d from the channel's band-centre phase", antenna,
                             compared[b][47:32], difference));
            found++;
          end
        end
        if (found != 1) fail($sformatf("antenna %0d has %0d earliest paths", antenna, found));
      end
      i++;
    end
  endtask

  task automatic expect_quiet(input int cycles, input string what);
    repeat (cycles) @(posedge clk);
    if (received.size() != 0) begin
      fail($sformatf("%s: %0d unexpected output beats, first %s", what, received.size(), describe(received[0])));
      received.delete();
      received_cycle.delete();
    end
  endtask

  task automatic wait_ready_idle();
    int waited;
    waited = 0;
    while (!s_axis_tready && waited < 64) begin
      @(posedge clk);
      waited++;
    end
    if (!s_axis_tready) fail("s_axis_tready low while no slot is loaded");
  endtask

  task automatic play_segment(input int segment, input string what);
    int next;
    collect_expected(segment);
    prepare_segment(segment, next);
    wait_ready_idle();
    stream_from(next);
    wait_input_drained(segment_budget);
    wait_outputs(expected.size(), segment_budget);
    compare_outputs($sformatf("%s segment %0d", what, segment));
    check_truths(segment);
  endtask

  // Outputs of an interrupted segment must be a prefix of the model's beats, open slots included.
  task automatic compare_prefix(input string what);
    logic [64:0] allowed [$];
    allowed = expected;
    foreach (partial[w]) allowed.push_back({w == partial.size() - 1 || partial[w + 1][56:55] == 0, partial[w]});
    if (received.size() > allowed.size()) fail($sformatf("%s: %0d beats, more than the model gives", what, received.size()));
    for (int b = 0; b < received.size() && b < allowed.size(); b++) begin
      if (received[b] != allowed[b]) begin
        fail($sformatf("%s: beat %0d is %s", what, b, describe(received[b])));
        $display("        expected %s", describe(allowed[b]));
      end
    end
    received.delete();
    received_cycle.delete();
  endtask

  // TESTS
  task automatic run_segments(input int first, input int last, input string what);
    for (int s = first; s <= last && s < segment_count; s++) play_segment(s, what);
  endtask

  longint last_output_cycle = 0;
  longint antenna_last_cycle [0:3];

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      last_output_cycle = cycle;
      if (m_axis_tlast) antenna_last_cycle[m_axis_tdata[54:53]] = cycle;
    end
  end

  task automatic test_workload();
    longint slot_cycles;
    longint update_cycles;
    int paths;
    play_segment(0, "workload");
    paths = int'(running_config.paths) * int'(running_config.sweeps);
    if (received_cycle.size() != 0) fail("workload left beats");
    slot_cycles = last_output_cycle - first_accept_cycle;
    update_cycles = (antenna_last_cycle[3] - antenna_last_cycle[2]) / paths;
    $display("FIGURE slot_cycles %0d", slot_cycles);
    $display("FIGURE update_cycles %0d", update_cycles);
    if (slot_cycles > SLOT_LIMIT) fail($sformatf("slot takes %0d cycles, limit %0d", slot_cycles, SLOT_LIMIT));
    if (update_cycles > UPDATE_LIMIT) fail($sformatf("path update takes %0d cycles, limit %0d", update_cycles, UPDATE_LIMIT));
  endtask

  task automatic test_stalls();
    input_stall_percent = 30;
    output_stall_percent = 45;
    input_junk = 1;
    run_segments(0, 1, "stalls");

    // Back-to-back slots with new settings, output held long: the next slot must wait for the fetch.
    input_stall_percent = 10;
    output_stall_percent = 0;
    output_hold = 1;
    fork
      play_segment(2, "back-to-back");
      begin
        longint users;
        users = user_beats;
        while (user_beats < users + 2) @(posedge clk);
        repeat (3000) @(posedge clk);
        if (accepted_since_user > 1)
          fail($sformatf("%0d beats taken after tuser while the previous slot waits for the output", accepted_since_user));
        output_hold = 0;
      end
    join

    // Output held from the slot start for growing times, so that the hold ends in each phase of a slot
    input_stall_percent = 0;
    for (int s = 3; s < segment_count; s++) begin
      output_hold = 1;
      fork
        play_segment(s, "output hold");
        begin
          longint users;
          users = user_beats;
          while (user_beats == users) @(posedge clk);
          repeat (250 + 220 * (s - 3)) @(posedge clk);
          output_hold = 0;
        end
      join
    end
  endtask

  task automatic read_status(output logic [7:0] slots, output logic [7:0] framing);
    ring_read(0, 7'h12, slots);
    ring_read(0, 7'h13, framing);
  endtask

  function automatic int segment_field(input int segment, input int low);
    int i;
    i = segment_first[segment];
    while (kind_of(vectors[i]) != KIND_SEGMENT) i++;
    return int'(vectors[i][low +: 16]);
  endfunction

  task automatic test_framing();
    logic [7:0] slots_before, framing_before;
    int next;
    input_junk = 1;
    play_segment(0, "framing baseline");

    // Core reset in antenna 2 of an open slot
    collect_expected(1);
    prepare_segment(1, next);
    stream_from(next);
    wait_input_drained(20000);
    repeat (20) @(posedge clk);
    core_reset(CORE_RESET_CYCLES);
    repeat (10) @(posedge clk);
    compare_prefix("slot cut by core reset");
    play_segment(2, "after core reset");
    read_status(slots_before, framing_before);

    for (int s = 3; s < segment_count; s++) begin
      play_segment(s, "framing");
      check_status(s, slots_before, framing_before);
    end
  endtask

  // Every segment ends on a clean slot, so the copy taken at its last fetch holds all of its counts.
  task automatic check_status(input int segment, inout logic [7:0] slots_before, inout logic [7:0] framing_before);
    logic [7:0] slots_after, framing_after;
    int slots, framing_errors;
    slots = segment_field(segment, 48);
    framing_errors = segment_field(segment, 64);
    read_status(slots_after, framing_after);
    if (8'(slots_after - slots_before) != 8'(slots))
      fail($sformatf("segment %0d: SLOT_COUNT moved from %0d to %0d, expected %0d more", segment, slots_before,
                     slots_after, slots));
    if (8'(framing_after - framing_before) != 8'(framing_errors))
      fail($sformatf("segment %0d: FRAMING_ERRORS moved from %0d to %0d, expected %0d more", segment, framing_before,
                     framing_after, framing_errors));
    slots_before = slots_after;
    framing_before = framing_after;
  endtask

  task automatic test_ring_registers();
    logic [6:0] unused [9] = '{7'h0C, 7'h0F, 7'h10, 7'h14, 7'h1F, 7'h2C, 7'h3F, 7'h40, 7'h7F};

    // Defaults, unused addresses and the write-only commit
    for (int a = 0; a < 12; a++) ring_expect(0, 7'(a), default_register(a), "shadow default");
    for (int a = 0; a < 12; a++) ring_expect(0, 7'(7'h20 + a), default_register(a), "active default");
    ring_expect(0, 7'h11, 8'h00, "STATUS default");
    foreach (unused[i]) ring_expect(0, unused[i], 8'h00, "unused address");

    // Writable bits only, read-only registers ignore writes
    for (int a = 0; a < 12; a++) ring_write(0, 7'(a), 8'hFF);
    for (int a = 0; a < 12; a++) ring_expect(0, 7'(a), register_mask(a), "all-ones write");
    ring_write(0, 7'h11, 8'hFF);
    ring_write(0, 7'h12, 8'hFF);
    ring_write(0, 7'h25, 8'hFF);
    ring_write(0, 7'h0C, 8'hFF);
    ring_expect(0, 7'h11, 8'h00, "STATUS after write");
    ring_expect(0, 7'h25, 8'h00, "ACTIVE after write");
    ring_expect(0, 7'h0C, 8'h00, "unused address after write");

    // Commit of all ones fails (N = 2,047), then a valid one clears the error
    ring_write(0, 7'h10, 8'h5A);
    ring_expect(0, 7'h11, 8'h01, "COMMIT_ERROR after invalid commit");
    for (int a = 0; a < 12; a++) ring_expect(0, 7'(7'h20 + a), default_register(a), "active kept");
    for (int a = 0; a < 12; a++) ring_write(0, 7'(a), default_register(a));
    ring_write(0, 7'h10, 8'h00);
    ring_expect(0, 7'h11, 8'h00, "COMMIT_ERROR after valid commit");

    // Frames for the other nodes pass through, back to back and with hop counts past the ring
    for (int node = 1; node < 8; node++) ring_write(node, 7'(node * 5), 8'(8'hC0 + node));
    for (int node = 1; node < 8; node++) ring_expect(node, 7'(node * 5), 8'(8'hC0 + node), "other node");
    for (int node = 1; node < 8; node++) ring_expect(node, 7'h33, 8'(8'h33 * 7 + 3), "other node default");
    ring_frame(8'd8, 8'h85, 8'h77);
    ring_frame(8'd200, 8'h05, 8'h11);
    ring_frame(8'd255, 8'h81, 8'h22);
    ring_sync();
    ring_expect(0, 7'h05, 8'h00, "register untouched by passing frames");

    // Incomplete frames are not executed; their forwarded bytes are not judged
    ring_forward_check = 0;
    ring_queue.push_back({1'b1, 8'h00});
    ring_queue.push_back({1'b1, 8'h80});
    ring_gap(1);
    ring_queue.push_back({1'b1, 8'h00});
    ring_gap(2);
    while (ring_queue.size() != 0) @(negedge ring_clk);
    repeat (12) @(negedge ring_clk);
    ring_forward_check = 1;
    ring_gap(1);
    ring_expect(0, 7'h00, 8'h00, "N_LOW after incomplete frames");

    // Partial write without commit
    ring_write(0, 7'h00, 8'h10);
    ring_expect(0, 7'h20, 8'h00, "ACTIVE N_LOW before commit");
    ring_write(0, 7'h00, 8'h00);
    ring_sync();
  endtask

  task automatic test_ring();
    logic [7:0] slots_before, framing_before;
    readback_active = 1;
    test_ring_registers();

    play_segment(0, "ring");
    read_status(slots_before, framing_before);
    play_segment(1, "after failed commits");
    check_status(1, slots_before, framing_before);
    ring_expect(0, 7'h11, 8'h01, "COMMIT_ERROR kept");

    // Partial write without commit: the slot runs on the active set
    ring_write(0, 7'h00, 8'h55);
    ring_write(0, 7'h08, 8'h02);
    ring_sync();
    play_segment(2, "after partial write");
    check_status(2, slots_before, framing_before);
    ring_expect(0, 7'h00, 8'h55, "shadow keeps the partial write");
    ring_expect(0, 7'h08, 8'h02, "shadow keeps the partial write");

    play_segment(3, "commit while a slot runs");
    check_status(3, slots_before, framing_before);
    play_segment(4, "two commits");
    check_status(4, slots_before, framing_before);
  endtask

  // Streams a prepared segment and lets a reset of the given kind (0 core, 1 ring, 2 both) land after a delay.
  task automatic interrupted_segment(input int segment, input int kind, input int delay, input string what);
    int next;
    collect_expected(segment);
    prepare_segment(segment, next);
    stream_from(next);
    repeat (delay) @(posedge clk);
    fork
      if (kind != 1) core_reset(CORE_RESET_CYCLES);
      if (kind != 0) ring_reset(RING_RESET_CYCLES);
    join
    if (kind != 0) ring_resync();
    if (kind != 1) begin
      repeat (10) @(posedge clk);
      compare_prefix(what);
    end
  endtask

  // Plays a segment after a reset. A slot cut by a ring reset alone may still run, completely or in part,
  // so with allow_cut its beats may come first as a prefix of the cut segment's.
  int cut_complete = 0;
  int cut_partial = 0;
  int cut_dropped = 0;

  task automatic recover(input int segment, input bit allow_cut, input string what);
    logic [64:0] cut [$];
    int next;
    int extra;
    longint deadline;
    cut = expected;
    foreach (partial[w]) cut.push_back({w == partial.size() - 1 || partial[w + 1][56:55] == 0, partial[w]});
    if (!allow_cut) cut.delete();
    collect_expected(segment);
    prepare_segment(segment, next);
    wait_input_drained(200000);
    stream_from(next);
    wait_input_drained(segment_budget);
    deadline = cycle + segment_budget;
    while (cycle < deadline && !(received.size() >= expected.size() && received[$] == expected[$])) @(posedge clk);
    repeat (200) @(posedge clk);
    extra = received.size() - expected.size();
    if (extra < 0 || extra > cut.size()) begin
      fail($sformatf("%s: %0d beats, expected %0d after a prefix of at most %0d", what, received.size(),
                     expected.size(), cut.size()));
    end else begin
      if (allow_cut && extra == 0) cut_dropped++;
      else if (allow_cut && extra == cut.size()) cut_complete++;
      else if (allow_cut) cut_partial++;
      for (int b = 0; b < extra; b++) begin
        if (received[b] != cut[b]) fail($sformatf("%s: beat %0d of the cut slot is %s", what, b, describe(received[b])));
      end
      for (int b = 0; b < extra; b++) begin
        void'(received.pop_front());
        void'(received_cycle.pop_front());
      end
    end
    compare_outputs(what);
  endtask

  task automatic test_resets();
    logic [7:0] value;
    int next;

    // Core reset alone in mid-traffic, with ring reads under way
    collect_expected(0);
    prepare_segment(0, next);
    fork
      begin
        stream_from(next);
        repeat (40) @(posedge clk);
        core_reset(CORE_RESET_CYCLES);
        repeat (10) @(posedge clk);
        compare_prefix("core reset in a slot");
      end
      for (int a = 0; a < 12; a++) ring_expect(0, 7'(7'h20 + a), config_byte(active_config, a), "ACTIVE during core reset");
    join
    play_segment(1, "after core reset");

    // Ring reset alone while a slot runs, cutting a frame: the slot finishes on its own configuration
    collect_expected(2);
    prepare_segment(2, next);
    stream_from(next);
    wait_input_drained(100000);
    ring_write(0, 7'h03, 8'h12);
    repeat (2) @(negedge ring_clk);
    ring_reset(RING_RESET_CYCLES);
    ring_resync();
    wait_outputs(expected.size(), segment_budget);
    compare_outputs("slot across a ring reset");
    for (int a = 0; a < 12; a++) ring_expect(0, 7'(a), default_register(a), "shadow after ring reset");
    for (int a = 0; a < 12; a++) ring_expect(0, 7'(7'h20 + a), default_register(a), "active after ring reset");

    // Core access in the first cycle after the reset ends
    collect_expected(3);
    prepare_segment(3, next);
    @(negedge clk);
    rst_n = 0;
    input_flush = 1;
    @(negedge clk);
    input_flush = 0;
    repeat (CORE_RESET_CYCLES - 1) @(negedge clk);
    stream_from(next);
    offer_first_beat();
    rst_n = 1;
    wait_input_drained(segment_budget);
    wait_outputs(expected.size(), segment_budget);
    compare_outputs("beats offered as the core reset ends");

    // Ring access in the first cycle after the reset ends: done or dropped, never in part
    ring_check = 0;
    ring_host_flush = 1;
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_queue.push_back({1'b1, 8'h80});
    ring_queue.push_back({1'b1, 8'h2C});
    ring_in_valid = 1;
    ring_in_data = 8'h00;
    ring_rst_n = 1;
    repeat (14) @(negedge ring_clk);
    ring_pending.delete();
    ring_returned = ring_sent;
    ring_host_flush = 0;
    ring_read(0, 7'h00, value);
    if (value != 8'h00 && value != 8'h2C) fail($sformatf("N_LOW read %h after a frame at the end of reset", value));
    ring_write(0, 7'h00, 8'h00);
    ring_sync();
    ring_resync();
    ring_expect(0, 7'h00, 8'h00, "N_LOW after resync");

    // Frames streaming through the end of a ring reset are dropped until ring_in_valid falls
    ring_check = 0;
    ring_host_flush = 1;
    for (int f = 0; f < 12; f++) begin
      ring_queue.push_back({1'b1, 8'h00});
      ring_queue.push_back({1'b1, 8'h80});
      ring_queue.push_back({1'b1, 8'h3C});
    end
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1;
    while (ring_queue.size() > 0) begin
      @(posedge ring_clk);
      if (ring_out_valid) fail("ring node forwards before ring_in_valid has fallen after reset");
    end
    ring_resync();
    ring_expect(0, 7'h00, 8'h00, "N_LOW after frames through a ring reset");

    // Each reset at its minimum length, alone and together
    for (int kind = 0; kind < 3; kind++) begin
      fork
        if (kind != 1) core_reset(CORE_RESET_CYCLES);
        if (kind != 0) ring_reset(RING_RESET_CYCLES);
      join
      if (kind != 0) ring_resync();
      play_segment(4 + kind, "after minimum resets");
    end

    // Resets from random states of traffic
    for (int trial = 0; trial < 5; trial++) begin
      int kind;
      kind = $urandom_range(2);
      input_stall_percent = $urandom_range(40);
      output_stall_percent = $urandom_range(40);
      interrupted_segment(7 + trial % 5, kind, $urandom_range(3000), $sformatf("random reset %0d", trial));
      recover(7 + (trial + 1) % 5, kind == 1, $sformatf("after random reset %0d", trial));
    end
    input_stall_percent = 0;
    output_stall_percent = 0;
  endtask

  task automatic test_reset_fetch();
    int next;
    longint users;
    play_segment(0, "first slot");

    // The third beat of a slot is taken only after the fetch, so this bounds the window the sweeps must cover.
    $display("fetch window %0d cycles from the tuser beat to the third beat", third_beat_cycle - last_user_cycle);
    if (third_beat_cycle - last_user_cycle >= 100) fail("fetch window longer than the reset sweep");

    // Core reset at each cycle of the configuration fetch
    for (int offset = 0; offset < 100; offset++) begin
      collect_expected(1);
      prepare_segment(1, next);
      users = user_beats;
      stream_from(next);
      while (user_beats == users) @(posedge clk);
      repeat (offset) @(posedge clk);
      core_reset(CORE_RESET_CYCLES);
      repeat (4) @(posedge clk);
      compare_prefix($sformatf("core reset %0d cycles into the fetch", offset));
      play_segment(0, $sformatf("after core reset %0d cycles into the fetch", offset));
    end

    // Ring reset at each phase of the fetch; the cut slot runs complete or not at all
    for (int offset = 0; offset < 120; offset += 2) begin
      collect_expected(1);
      prepare_segment(1, next);
      users = user_beats;
      stream_from(next);
      while (user_beats == users) @(posedge clk);
      repeat (offset) @(posedge clk);
      ring_reset(RING_RESET_CYCLES);
      ring_resync();
      recover(0, 1, $sformatf("after ring reset %0d cycles into the fetch", offset));
    end
    $display("slots cut by a ring reset: %0d complete, %0d dropped, %0d in part", cut_complete, cut_dropped, cut_partial);
  endtask

  task automatic test_core_reset();
    int next;
    longint users;

    // Output FIFO full and m_axis_tready low
    output_hold = 1;
    collect_expected(0);
    prepare_segment(0, next);
    stream_from(next);
    repeat (8000) @(posedge clk);
    if (!m_axis_tvalid) fail("no output beat waiting while m_axis_tready is held low");
    core_reset(CORE_RESET_CYCLES);
    repeat (50) @(posedge clk);
    output_hold = 0;
    expect_quiet(3000, "output FIFO after core reset");
    play_segment(1, "after reset with full FIFO");

    // Core reset swept across the processing of a slot and past its end
    for (int offset = 0; offset < 1300; offset += 50) begin
      collect_expected(2);
      prepare_segment(2, next);
      users = user_beats;
      stream_from(next);
      while (user_beats == users) @(posedge clk);
      repeat (offset) @(posedge clk);
      core_reset(CORE_RESET_CYCLES);
      repeat (4) @(posedge clk);
      compare_prefix($sformatf("core reset %0d cycles into a slot", offset));
      play_segment(3, $sformatf("after core reset %0d cycles into a slot", offset));
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tlast = 0;
    s_axis_tuser = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    load_vectors();
    $display("test %s, %0d segments, period %.4f ns", test, segment_count, period_ns);

    repeat (4) @(negedge ring_clk);
    repeat (2) @(negedge clk);
    ring_rst_n = 1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    ring_resync();

    case (test)
      "workload": test_workload();
      "review", "offgrid", "short": run_segments(0, segment_count - 1, test);
      "stalls": test_stalls();
      "framing": test_framing();
      "ring": test_ring();
      "resets": test_resets();
      "reset_fetch": test_reset_fetch();
      "core_reset": test_core_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase

    expect_quiet(500, "end of test");
    ring_sync();
    $display("test %s done at cycle %0d, %0d output beats compared", test, cycle, checked_beats);
    finish_bench();
  end

endmodule
