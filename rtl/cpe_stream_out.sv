// Output beat FIFO with a registered AXI4-Stream master and skid buffer.
module cpe_stream_out (
  input  logic        clk,
  input  logic        rst,

  // BEATS FROM THE ESTIMATOR
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [63:0] beat_data,
  output logic        beat_space,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  // FIFO
  logic [64:0] fifo_word [4];  // {last, data}
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic        push;
  logic        pop;

  assign beat_space = fifo_count != 3'd4;
  assign push       = beat_valid & beat_space;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[write_pointer] <= {beat_last, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fifo_count    <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // SKID BUFFER
  // The FIFO moves a word only while the skid entry is empty, so m_axis_tready reaches the output and skid
  // registers alone and never the FIFO pointers.
  logic [64:0] fifo_head;
  logic [64:0] skid_word;
  logic        skid_valid;
  logic        output_free;  // output register empty or its beat moves in this cycle

  assign fifo_head   = fifo_word[read_pointer];
  assign pop         = (fifo_count != 3'd0) & ~skid_valid;
  assign output_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !output_free) begin
      skid_word <= fifo_head;
    end
  end

  // OUTPUT REGISTER
  // Data and tlast return to zero whenever no beat is offered.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tdata  <= 64'd0;
    end else if (output_free) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        {m_axis_tlast, m_axis_tdata} <= skid_word;
      end else if (pop) begin
        m_axis_tvalid <= 1'b1;
        {m_axis_tlast, m_axis_tdata} <= fifo_head;
      end else begin
        m_axis_tvalid <= 1'b0;
        m_axis_tlast  <= 1'b0;
        m_axis_tdata  <= 64'd0;
      end
    end
  end

endmodule
