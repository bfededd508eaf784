// Input stream slot framing and antenna SRAM write port.
module cpe_stream_in (
  input  logic         clk,
  input  logic         rst,

  // INPUT STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // CONFIGURATION AND SEQUENCER
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  cfg_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         seq_idle,
  output logic         fetch,
  input  logic         fetch_done,
  output logic         slot_start,
  output logic [3:0]   ant_loaded,
  output logic [3:0]   ant_cancel,
  output logic [7:0]   status_slots,
  output logic [7:0]   status_framing,

  // ANTENNA SRAM WRITES
  output logic         ant_we,
  output logic [1:0]   ant_sel,
  output logic [7:0]   ant_addr,
  output logic [127:0] ant_wdata
);

  // INPUT BUFFER
  // Two entries, because s_axis_tready is a flip-flop and one more beat can arrive after the block decides to stop.
  logic [127:0] entry_data [2];
  logic [1:0]   entry_last;
  logic [1:0]   entry_user;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   entry_count;
  logic         accept;
  logic         pop;

  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_data[write_pointer] <= s_axis_tdata;
      entry_last[write_pointer] <= s_axis_tlast;
      entry_user[write_pointer] <= s_axis_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      entry_count   <= 2'd0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      entry_count <= entry_count + {1'b0, accept} - {1'b0, pop};
    end
  end

  // HEAD BEAT
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_user;

  assign head_valid = entry_count != 2'd0;
  assign head_data  = entry_data[read_pointer];
  assign head_last  = entry_last[read_pointer];
  assign head_user  = entry_user[read_pointer];

  // FRAMING STATE
  typedef enum logic [1:0] {
    HUNT,       // discard beats until one with tuser
    WAIT_IDLE,  // tuser beat held, previous slot still running
    WAIT_CFG,   // fetch issued, waiting for the configuration
    LOAD        // writing the slot's beats
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] antenna;
  logic [7:0] word;
  logic [7:0] last_word;  // beats per antenna minus one
  logic       first_beat;
  logic       misplaced_user;
  logic       antenna_end;
  logic       framing_error;
  logic       write_beat;

  assign first_beat     = (antenna == 2'd0) & (word == 8'd0);
  assign misplaced_user = head_user & ~first_beat;
  assign antenna_end    = word == last_word;

  // Beat decisions
  always_comb begin
    state_next    = state;
    pop           = 1'b0;
    write_beat    = 1'b0;
    framing_error = 1'b0;
    fetch         = 1'b0;
    case (state)
      HUNT: begin
        if (head_valid) begin
          if (head_user) begin
            state_next = WAIT_IDLE;
          end else begin
            pop = 1'b1;
          end
        end
      end
      WAIT_IDLE: begin
        if (seq_idle) begin
          fetch      = 1'b1;
          state_next = WAIT_CFG;
        end
      end
      WAIT_CFG: begin
        if (fetch_done) begin
          state_next = LOAD;
        end
      end
      default: begin
        if (head_valid) begin
          if (misplaced_user) begin
            framing_error = 1'b1;
            state_next    = WAIT_IDLE;
          end else if (head_last != antenna_end) begin
            framing_error = 1'b1;
            pop           = 1'b1;
            state_next    = HUNT;
          end else begin
            write_beat = 1'b1;
            pop        = 1'b1;
            if (antenna_end && antenna == 2'd3) begin
              state_next = HUNT;
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HUNT;
    end else begin
      state <= state_next;
    end
  end

  // READY
  // Counting every ready cycle as a beat keeps the input pins out of this path.
  logic [1:0] count_bound;
  logic       keep_ready;

  assign count_bound = entry_count + {1'b0, s_axis_tready} - {1'b0, pop};
  assign keep_ready  = (state_next == HUNT) | (state_next == LOAD);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= keep_ready & (count_bound <= 2'd1);
    end
  end

  // SLOT START
  logic slot_open;  // configuration has arrived for the held tuser beat

  assign slot_open = (state == WAIT_CFG) & fetch_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= slot_open;
    end
  end

  // N is a multiple of 4 up to 1,024, so bits 9:2 minus one give the last word of an antenna.
  always_ff @(posedge clk) begin
    if (slot_open) begin
      last_word <= cfg_n[9:2] - 8'd1;
    end
  end

  // POSITION IN THE SLOT
  always_ff @(posedge clk) begin
    if (rst || slot_open) begin
      antenna <= 2'd0;
      word    <= 8'd0;
    end else if (write_beat) begin
      if (antenna_end) begin
        antenna <= antenna + 2'd1;
        word    <= 8'd0;
      end else begin
        word <= word + 8'd1;
      end
    end
  end

  // ANTENNA FLAGS
  // An antenna counts as loaded one cycle after its last word is on the write port, so no read can meet that write.
  logic [3:0] antenna_onehot;
  logic [3:0] antenna_and_later;
  logic [3:0] finished;

  assign antenna_onehot    = 4'b0001 << antenna;
  assign antenna_and_later = 4'b1111 << antenna;

  always_ff @(posedge clk) begin
    if (rst || slot_open) begin
      finished   <= 4'd0;
      ant_loaded <= 4'd0;
      ant_cancel <= 4'd0;
    end else begin
      finished   <= (write_beat & antenna_end) ? antenna_onehot : 4'd0;
      ant_loaded <= ant_loaded | finished;
      if (framing_error) begin
        ant_cancel <= ant_cancel | antenna_and_later;
      end
    end
  end

  // STATUS COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      status_slots   <= 8'd0;
      status_framing <= 8'd0;
    end else begin
      if (slot_open) begin
        status_slots <= status_slots + 8'd1;
      end
      if (framing_error) begin
        status_framing <= status_framing + 8'd1;
      end
    end
  end

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      ant_we <= 1'b0;
    end else begin
      ant_we <= write_beat;
    end
  end

  // The address and data load in every cycle, because ant_we alone qualifies them and an enable would cost a mux per bit.
  always_ff @(posedge clk) begin
    ant_sel   <= antenna;
    ant_addr  <= word;
    ant_wdata <= head_data;
  end

endmodule
