module farrow_lane (
  input  logic               clk,
  input  logic               advance,
  input  logic signed [7:0]  xm,
  input  logic signed [7:0]  x0,
  input  logic signed [7:0]  x1,
  input  logic signed [7:0]  x2,
  input  logic        [9:0]  mu,
  output logic signed [12:0] y
);

  // stage 1: sub-filters, with each negated term taken as its inverse plus one
  logic [11:0] xm_wide;
  logic [11:0] x0_wide;
  logic [11:0] x1_wide;
  logic [11:0] x2_wide;

  assign xm_wide = 12'(xm);
  assign x0_wide = 12'(x0);
  assign x1_wide = 12'(x1);
  assign x2_wide = 12'(x2);

  logic [6:0][11:0] c3_rows;
  logic [11:0]      c3_sum_row;
  logic [11:0]      c3_carry_row;
  logic [11:0]      c3_next;

  assign c3_rows = {~xm_wide, x0_wide, x0_wide << 1, ~x1_wide, ~(x1_wide << 1), x2_wide, 12'd3};

  carry_save_tree #(
    .WIDTH (12),
    .ROWS  (7)
  ) c3_tree (
    .rows      (c3_rows),
    .sum_row   (c3_sum_row),
    .carry_row (c3_carry_row)
  );

  prefix_adder #(
    .WIDTH (12)
  ) c3_adder (
    .a        (c3_sum_row),
    .b        (c3_carry_row),
    .carry_in (1'b0),
    .sum      (c3_next)
  );

  logic [5:0][11:0] c2_rows;
  logic [11:0]      c2_sum_row;
  logic [11:0]      c2_carry_row;
  logic [11:0]      c2_next;

  assign c2_rows = {xm_wide << 1, ~(x0_wide << 2), ~x0_wide, x1_wide << 2, ~x2_wide, 12'd3};

  carry_save_tree #(
    .WIDTH (12),
    .ROWS  (6)
  ) c2_tree (
    .rows      (c2_rows),
    .sum_row   (c2_sum_row),
    .carry_row (c2_carry_row)
  );

  prefix_adder #(
    .WIDTH (12)
  ) c2_adder (
    .a        (c2_sum_row),
    .b        (c2_carry_row),
    .carry_in (1'b0),
    .sum      (c2_next)
  );

  logic [9:0] c1_next;

  prefix_adder #(
    .WIDTH (10)
  ) c1_adder (
    .a        (x1_wide[9:0]),
    .b        (~xm_wide[9:0]),
    .carry_in (1'b1),
    .sum      (c1_next)
  );

  // mu is recoded once here, and its digits follow the pair through the three horner steps
  logic [5:0] negative_next;
  logic [5:0] single_next;
  logic [5:0] double_next;

  booth_encoder #(
    .WIDTH  (10),
    .SIGNED (1'b0)
  ) mu_encoder (
    .multiplier (mu),
    .negative   (negative_next),
    .single     (single_next),
    .double     (double_next)
  );

  logic [11:0]      c3;
  logic [11:0]      c2;
  logic [9:0]       c1_stage1;
  logic [8:0]       c0_stage1;
  logic [2:0][17:0] digits;

  always_ff @(posedge clk) begin
    if (advance) begin
      c3 <= c3_next;
      c2 <= c2_next;
      c1_stage1 <= c1_next;
      c0_stage1 <= {x0, 1'b0};
      digits[0] <= {negative_next, single_next, double_next};
    end
  end

  // stages 2 to 4: c + ((h * mu) >>> 10) as one sum (h * mu + c * 1024) >>> 10
  logic [12:0] h2_next;
  logic [12:0] h1_next;
  logic [12:0] y_next;

  farrow_horner #(
    .MULTIPLICAND_WIDTH (12),
    .ADDEND_WIDTH       (12)
  ) h2_step (
    .multiplicand (c3),
    .digits       (digits[0]),
    .addend       (c2),
    .result       (h2_next)
  );

  logic [12:0] h2;
  logic [9:0]  c1_stage2;
  logic [8:0]  c0_stage2;

  always_ff @(posedge clk) begin
    if (advance) begin
      h2 <= h2_next;
      c1_stage2 <= c1_stage1;
      c0_stage2 <= c0_stage1;
      digits[1] <= digits[0];
    end
  end

  farrow_horner #(
    .MULTIPLICAND_WIDTH (13),
    .ADDEND_WIDTH       (10)
  ) h1_step (
    .multiplicand (h2),
    .digits       (digits[1]),
    .addend       (c1_stage2),
    .result       (h1_next)
  );

  logic [12:0] h1;
  logic [8:0]  c0_stage3;

  always_ff @(posedge clk) begin
    if (advance) begin
      h1 <= h1_next;
      c0_stage3 <= c0_stage2;
      digits[2] <= digits[1];
    end
  end

  farrow_horner #(
    .MULTIPLICAND_WIDTH (13),
    .ADDEND_WIDTH       (9)
  ) y_step (
    .multiplicand (h1),
    .digits       (digits[2]),
    .addend       (c0_stage3),
    .result       (y_next)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      y <= y_next;
    end
  end

endmodule
