// Registered signed multiplier, kept as a unit of its own so that synthesis maps every product apart.
module cpe_multiply #(
  parameter int A_WIDTH    = 16,
  parameter int B_WIDTH    = 8,
  parameter bit REGISTER_A = 1'b0
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  // OPERAND REGISTER
  // With REGISTER_A set, every multiplier holds its own copy of a, so the fanout of an operand shared by
  // several multipliers stays off the multiply path.
  logic signed [A_WIDTH-1:0] operand;

  if (REGISTER_A) begin : g_register
    always_ff @(posedge clk) begin
      operand <= a;
    end
  end else begin : g_direct
    assign operand = a;
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    product <= operand * b;
  end

endmodule
