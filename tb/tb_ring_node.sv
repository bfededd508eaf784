// Ring node stand-in for the other instances of the daisy chain.
module tb_ring_node (
  input  logic       ring_clk,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data
);

  logic [7:0] registers [0:127];
  logic [1:0] index;
  logic [7:0] hop;
  logic [7:0] command;

  initial begin
    for (int i = 0; i < 128; i++) registers[i] = 8'(i * 7 + 3);
    index = 0;
    hop = 0;
    command = 0;
    out_valid = 0;
    out_data = 0;
  end

  always @(posedge ring_clk) begin
    if (!in_valid) begin
      index <= 0;
      out_valid <= 0;
      out_data <= 0;
    end else begin
      out_valid <= 1;
      case (index)
        2'd0: begin
          hop <= in_data;
          out_data <= in_data - 8'd1;
          index <= 1;
        end
        2'd1: begin
          command <= in_data;
          out_data <= in_data;
          index <= 2;
        end
        default: begin
          index <= 0;
          if (hop == 0 && command[7]) registers[command[6:0]] <= in_data;
          out_data <= (hop == 0 && !command[7]) ? registers[command[6:0]] : in_data;
        end
      endcase
    end
  end

endmodule
