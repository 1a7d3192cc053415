module first_interference (
  input  logic [12:0] y,
  input  logic [29:0] taps,
  input  logic [2:0]  bits,
  input  logic [2:0]  present,
  output logic [13:0] z
);

  // bits[i] and present[i] give dn[k - 1 + i], so g0 takes i = 2 and g2 takes i = 0
  logic [4:0][13:0] rows;

  logic [2:0] subtracted;

  assign subtracted = present & bits;

  always_comb begin
    rows[4] = 14'($signed(y));
    rows[3] = 14'(subtracted[0]) + 14'(subtracted[1]) + 14'(subtracted[2]);
    for (int i = 0; i < 3; i++) begin
      if (!present[i]) begin
        rows[i] = '0;
      end else if (bits[i]) begin
        rows[i] = ~14'($signed(taps[10 * (2 - i) +: 10]));
      end else begin
        rows[i] = 14'($signed(taps[10 * (2 - i) +: 10]));
      end
    end
  end

  logic [13:0] sum_row;
  logic [13:0] carry_row;

  carry_save_tree #(
    .WIDTH (14),
    .ROWS  (5)
  ) tree (
    .rows      (rows),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  prefix_adder #(
    .WIDTH (14)
  ) adder (
    .a        (sum_row),
    .b        (carry_row),
    .carry_in (1'b0),
    .sum      (z)
  );

endmodule
