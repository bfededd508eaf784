// Registered half of an 18-bit square, kept as a unit of its own so that synthesis maps every squarer apart.
module cpe_square #(
  parameter bit UPPER = 1'b0   // rows 8 to 15 when set, else the diagonal and rows 0 to 7
) (
  input  logic        clk,
  input  logic [17:0] value,
  output logic [33:0] half
);

  // PARTIAL ROWS
  // A square needs only the diagonal and one copy of each cross term, about half the partial products of
  // a multiplier. A negative value is squared as its one's complement a, since x^2 = a^2 + 2a + 1.
  logic [16:0] magnitude;
  logic [33:0] diagonal;
  logic [33:0] sum;

  assign magnitude = value[16:0] ^ {17{value[17]}};

  always_comb begin
    diagonal = '0;
    for (int i = 0; i < 17; i++) begin
      diagonal[2 * i] = magnitude[i];
    end
    sum = '0;
    if (!UPPER) begin
      sum = diagonal + {16'd0, magnitude & {17{value[17]}}, value[17]};
    end
    for (int i = 0; i < 16; i++) begin
      if ((i >= 8) == UPPER) begin
        sum = sum + ({34{magnitude[i]}} & ((34'(magnitude) >> (i + 1)) << (2 * i + 2)));
      end
    end
  end

  always_ff @(posedge clk) begin
    half <= sum;
  end

endmodule
