module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // kogge-stone groups over bits i down to 0, with the carry in applied after the tree so it can arrive late
  logic [WIDTH-1:0] half_sum;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;

  assign half_sum = a ^ b;

  assign group_generate[0] = a & b;
  assign group_propagate[0] = half_sum;

  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : bits
      if (i >= SPAN) begin : combine
        assign group_generate[level][i] = group_generate[level - 1][i] | (group_propagate[level - 1][i] & group_generate[level - 1][i - SPAN]);
        assign group_propagate[level][i] = group_propagate[level - 1][i] & group_propagate[level - 1][i - SPAN];
      end else begin : keep
        assign group_generate[level][i] = group_generate[level - 1][i];
        assign group_propagate[level][i] = group_propagate[level - 1][i];
      end
    end
  end

  logic [WIDTH-1:0] carry;

  always_comb begin
    carry[0] = carry_in;
    for (int i = 1; i < WIDTH; i++) begin
      carry[i] = group_generate[LEVELS][i - 1] | (group_propagate[LEVELS][i - 1] & carry_in);
    end
  end

  assign sum = half_sum ^ carry;

endmodule
