module booth_encoder #(
  parameter int WIDTH = 10,
  parameter bit SIGNED = 1'b1,
  parameter int DIGITS = ((SIGNED ? WIDTH : WIDTH + 1) + 1) / 2
) (
  input  logic [WIDTH-1:0]  multiplier,
  output logic [DIGITS-1:0] negative,
  output logic [DIGITS-1:0] single,
  output logic [DIGITS-1:0] double
);

  // radix-4 digits from overlapping bit triplets, with bit -1 at zero
  logic [2 * DIGITS:0] extended;

  always_comb begin
    extended[0] = 1'b0;
    for (int i = 0; i < 2 * DIGITS; i++) begin
      if (i < WIDTH) begin
        extended[i + 1] = multiplier[i];
      end else begin
        extended[i + 1] = SIGNED ? multiplier[WIDTH - 1] : 1'b0;
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DIGITS; d++) begin
      negative[d] = extended[2 * d + 2] && !(extended[2 * d + 1] && extended[2 * d]);
      single[d] = extended[2 * d + 1] ^ extended[2 * d];
      double[d] = (extended[2 * d + 2] && !extended[2 * d + 1] && !extended[2 * d]) || (!extended[2 * d + 2] && extended[2 * d + 1] && extended[2 * d]);
    end
  end

endmodule
