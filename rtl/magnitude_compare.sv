module magnitude_compare #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less
);

  // a - b over one more bit is negative exactly when a < b
  logic [WIDTH:0] difference;

  prefix_adder #(
    .WIDTH (WIDTH + 1)
  ) subtract (
    .a        ({1'b0, a}),
    .b        ({1'b1, ~b}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign less = difference[WIDTH];

endmodule
