module booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 13,
  parameter int DIGITS = 6,
  parameter int WIDTH = 24
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]             negative,
  input  logic [DIGITS-1:0]             single,
  input  logic [DIGITS-1:0]             double,
  output logic [DIGITS:0][WIDTH-1:0]    rows
);

  // a negative digit is taken as the inverted row plus one, and those ones share the last row
  logic [WIDTH-1:0] once;
  logic [WIDTH-1:0] twice;

  assign once = WIDTH'($signed(multiplicand));
  assign twice = once << 1;

  always_comb begin
    rows[DIGITS] = '0;
    for (int d = 0; d < DIGITS; d++) begin
      rows[d] = (single[d] ? once : '0) | (double[d] ? twice : '0);
      if (negative[d]) begin
        rows[d] = ~rows[d];
      end
      rows[d] = rows[d] << (2 * d);
      rows[DIGITS][2 * d] = negative[d];
    end
  end

endmodule
