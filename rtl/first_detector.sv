module first_detector (
  input  logic               clk,
  input  logic               rst,
  input  logic               sector_start,
  input  logic               advance,
  input  logic               valid,
  input  logic [11:0]        targets,
  input  logic [3:0]         previous_bits,
  input  logic               first_pair,
  input  logic signed [11:0] e0,
  input  logic signed [11:0] e1,
  output logic signed [15:0] q
);

  // a[2j - 2 + i] from previous_bits[i], zero before the sector
  logic signed [1:0] symbol [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      symbol[i] = previous_bits[i] ? 2'sd1 : -2'sd1;
    end
    if (first_pair) begin
      symbol[0] = 2'sd0;
      symbol[1] = 2'sd0;
    end
  end

  logic signed [3:0] p0;
  logic signed [3:0] p1;
  logic signed [3:0] p2;

  assign p0 = $signed(targets[3:0]);
  assign p1 = $signed(targets[7:4]);
  assign p2 = $signed(targets[11:8]);

  // stage 8: target in units of 32, error, and the differences that the detector multiplies
  logic signed [5:0] target0;
  logic signed [5:0] target1;

  assign target0 = p0 * symbol[2] + p1 * symbol[1] + p2 * symbol[0];
  assign target1 = p0 * symbol[3] + p1 * symbol[2] + p2 * symbol[1];

  logic [12:0] previous_error;
  logic [5:0]  previous_target;
  logic [12:0] error0_next;
  logic [12:0] error1_next;

  prefix_adder #(
    .WIDTH (13)
  ) error0_adder (
    .a        (13'(e0)),
    .b        (~(13'(target0) << 5)),
    .carry_in (1'b1),
    .sum      (error0_next)
  );

  prefix_adder #(
    .WIDTH (13)
  ) error1_adder (
    .a        (13'(e1)),
    .b        (~(13'(target1) << 5)),
    .carry_in (1'b1),
    .sum      (error1_next)
  );

  logic [3:0][13:0] difference_rows;
  logic [13:0]      difference_sum_row;
  logic [13:0]      difference_carry_row;
  logic [13:0]      error_difference_next;

  assign difference_rows = {14'(e1), ~14'($signed(previous_error)), ~(14'(target1) << 5), 14'd2};

  carry_save_tree #(
    .WIDTH (14),
    .ROWS  (4)
  ) difference_tree (
    .rows      (difference_rows),
    .sum_row   (difference_sum_row),
    .carry_row (difference_carry_row)
  );

  prefix_adder #(
    .WIDTH (14)
  ) difference_adder (
    .a        (difference_sum_row),
    .b        (difference_carry_row),
    .carry_in (1'b0),
    .sum      (error_difference_next)
  );

  logic signed [6:0] target_difference_next;

  assign target_difference_next = $signed(previous_target) - target1;

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      previous_error <= '0;
      previous_target <= '0;
    end else if (advance && valid) begin
      previous_error <= error1_next;
      previous_target <= target1;
    end
  end

  // the two small factors go into stage 9 already recoded
  logic [3:0] difference_negative_next;
  logic [3:0] difference_single_next;
  logic [3:0] difference_double_next;
  logic [2:0] target_negative_next;
  logic [2:0] target_single_next;
  logic [2:0] target_double_next;

  booth_encoder #(
    .WIDTH  (7),
    .SIGNED (1'b1)
  ) difference_encoder (
    .multiplier (target_difference_next),
    .negative   (difference_negative_next),
    .single     (difference_single_next),
    .double     (difference_double_next)
  );

  booth_encoder #(
    .WIDTH  (6),
    .SIGNED (1'b1)
  ) target_encoder (
    .multiplier (target0),
    .negative   (target_negative_next),
    .single     (target_single_next),
    .double     (target_double_next)
  );

  logic [12:0] error0;
  logic [13:0] error_difference;
  logic [3:0]  difference_negative;
  logic [3:0]  difference_single;
  logic [3:0]  difference_double;
  logic [2:0]  target_negative;
  logic [2:0]  target_single;
  logic [2:0]  target_double;

  always_ff @(posedge clk) begin
    if (advance) begin
      error0 <= error0_next;
      error_difference <= error_difference_next;
      difference_negative <= difference_negative_next;
      difference_single <= difference_single_next;
      difference_double <= difference_double_next;
      target_negative <= target_negative_next;
      target_single <= target_single_next;
      target_double <= target_double_next;
    end
  end

  // stage 9: m / 32 = err[2j] (P[2j-1] - P[2j+1]) + P[2j] (err[2j+1] - err[2j-1]), with P in units of 32
  logic [4:0][20:0] error_rows;
  logic [3:0][20:0] target_rows;

  booth_rows #(
    .MULTIPLICAND_WIDTH (13),
    .DIGITS             (4),
    .WIDTH              (21)
  ) error_products (
    .multiplicand (error0),
    .negative     (difference_negative),
    .single       (difference_single),
    .double       (difference_double),
    .rows         (error_rows)
  );

  booth_rows #(
    .MULTIPLICAND_WIDTH (14),
    .DIGITS             (3),
    .WIDTH              (21)
  ) difference_products (
    .multiplicand (error_difference),
    .negative     (target_negative),
    .single       (target_single),
    .double       (target_double),
    .rows         (target_rows)
  );

  logic [20:0] detector_sum_row;
  logic [20:0] detector_carry_row;
  logic [20:0] detector_sum;

  carry_save_tree #(
    .WIDTH (21),
    .ROWS  (9)
  ) detector_tree (
    .rows      ({error_rows, target_rows}),
    .sum_row   (detector_sum_row),
    .carry_row (detector_carry_row)
  );

  // the carry adds half an LSB of q, so the halving below rounds
  prefix_adder #(
    .WIDTH (21)
  ) detector_adder (
    .a        (detector_sum_row),
    .b        (detector_carry_row),
    .carry_in (1'b1),
    .sum      (detector_sum)
  );

  logic signed [19:0] detector_half;

  assign detector_half = detector_sum[20:1];

  always_ff @(posedge clk) begin
    if (advance) begin
      q <= (detector_half > 20'sd32767) ? 16'sh7fff : (detector_half < -20'sd32768) ? 16'sh8000 : detector_half[15:0];
    end
  end

endmodule
