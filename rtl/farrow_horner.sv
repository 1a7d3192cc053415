module farrow_horner #(
  parameter int MULTIPLICAND_WIDTH = 13,
  parameter int ADDEND_WIDTH = 12
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [17:0]                   digits,
  input  logic [ADDEND_WIDTH-1:0]       addend,
  output logic [12:0]                   result
);

  logic [6:0][22:0] rows;

  booth_rows #(
    .MULTIPLICAND_WIDTH (MULTIPLICAND_WIDTH),
    .DIGITS             (6),
    .WIDTH              (23)
  ) products (
    .multiplicand (multiplicand),
    .negative     (digits[17:12]),
    .single       (digits[11:6]),
    .double       (digits[5:0]),
    .rows         (rows)
  );

  // the negation ones sit below bit 10, under the addend, since the top digit of mu is never negative
  logic [6:0][22:0] merged_rows;
  logic [22:0]      sum_row;
  logic [22:0]      carry_row;
  logic [22:0]      total;

  always_comb begin
    merged_rows = rows;
    merged_rows[6] = rows[6] | (23'($signed(addend)) << 10);
  end

  carry_save_tree #(
    .WIDTH (23),
    .ROWS  (7)
  ) tree (
    .rows      (merged_rows),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  prefix_adder #(
    .WIDTH (23)
  ) adder (
    .a        (sum_row),
    .b        (carry_row),
    .carry_in (1'b0),
    .sum      (total)
  );

  assign result = total[22:10];

endmodule
