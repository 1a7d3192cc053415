module lane_sum_check #(
  parameter int  MUTANT_LEVEL = 1,
  parameter int  MUTANT_BIT = 23,
  parameter bit  FREE_READER_A = 1'b0
) (
  input  logic        clk,
  input  logic        sector_start,
  input  logic        taps_load,
  input  logic        advance,
  input  logic        pair_valid,
  input  logic [31:0] samples_lane0,
  input  logic [31:0] samples_lane1,
  input  logic [9:0]  mu_even,
  input  logic [9:0]  mu_odd,
  input  logic [12:0] free_lane0,
  input  logic [12:0] free_lane1,
  input  logic [12:0] reader_b_lane0,
  input  logic [12:0] reader_b_lane1,
  input  logic [59:0] taps_a,
  input  logic [59:0] taps_b
);

  localparam int EQ_TAPS = 3;

  // reader A's interpolators, as the second pass builds them
  logic [12:0] interpolated_lane0;
  logic [12:0] interpolated_lane1;

  farrow_lane u_farrow_lane0 (
    .clk     (clk),
    .advance (advance),
    .xm      (samples_lane0[7:0]),
    .x0      (samples_lane0[15:8]),
    .x1      (samples_lane0[23:16]),
    .x2      (samples_lane0[31:24]),
    .mu      (mu_even),
    .y       (interpolated_lane0)
  );

  farrow_lane u_farrow_lane1 (
    .clk     (clk),
    .advance (advance),
    .xm      (samples_lane1[7:0]),
    .x0      (samples_lane1[15:8]),
    .x1      (samples_lane1[23:16]),
    .x2      (samples_lane1[31:24]),
    .mu      (mu_odd),
    .y       (interpolated_lane1)
  );

  // the bad input feeds the equalizer any 13-bit value instead
  logic [12:0] reader_a_lane0;
  logic [12:0] reader_a_lane1;

  assign reader_a_lane0 = FREE_READER_A ? free_lane0 : interpolated_lane0;
  assign reader_a_lane1 = FREE_READER_A ? free_lane1 : interpolated_lane1;

  logic [11:0] lane0_result;
  logic [11:0] lane1_result;

  second_equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk            (clk),
    .sector_start   (sector_start),
    .taps_load      (taps_load),
    .advance        (advance),
    .pair_valid     (pair_valid),
    .reader_a_lane0 (reader_a_lane0),
    .reader_a_lane1 (reader_a_lane1),
    .reader_b_lane0 (reader_b_lane0),
    .reader_b_lane1 (reader_b_lane1),
    .taps_a         (taps_a),
    .taps_b         (taps_b),
    .lane0_result   (lane0_result),
    .lane1_result   (lane1_result)
  );

  // mutated adder on the same carry-save rows
  logic [25:0] sum_row;
  logic [25:0] carry_row;
  logic [25:0] total;
  logic [25:0] mutant_total;

  assign sum_row = u_equalizer.reader_sums[0].lane_sum[1].sum_row;
  assign carry_row = u_equalizer.reader_sums[0].lane_sum[1].carry_row;
  assign total = u_equalizer.reader_sums[0].lane_sum[1].total;

  prefix_adder_mutant #(
    .WIDTH        (26),
    .MUTANT_LEVEL (MUTANT_LEVEL),
    .MUTANT_BIT   (MUTANT_BIT)
  ) u_mutant (
    .a        (sum_row),
    .b        (carry_row),
    .carry_in (1'b0),
    .sum      (mutant_total)
  );

  // value of a set of radix-4 booth digits
  function automatic logic signed [13:0] digit_value(input logic [5:0] negative, input logic [5:0] single, input logic [5:0] double, input int count);
    logic signed [13:0] value;
    value = 14'sd0;
    for (int d = count - 1; d >= 0; d--) begin
      value = value * 14'sd4;
      if (single[d]) begin
        value = negative[d] ? value - 14'sd1 : value + 14'sd1;
      end else if (double[d]) begin
        value = negative[d] ? value - 14'sd2 : value + 14'sd2;
      end
    end
    return value;
  endfunction

  function automatic logic in_range(input logic signed [23:0] value, input int limit);
    return value >= -limit && value <= limit;
  endfunction

  // interval bounds of each interpolator stage
  localparam int C3_LIMIT = 1020;
  localparam int C2_LIMIT = 1530;
  localparam int C1_LIMIT = 255;
  localparam int H2_LIMIT = 2600;
  localparam int H1_LIMIT = 2900;
  localparam int Y_LIMIT = 3200;
  localparam int PRODUCT_LIMIT = 512 * Y_LIMIT;

  logic [2:0][17:0] phase_digits [2];
  logic [5:0]       phase_legal;

  assign phase_digits[0] = u_farrow_lane0.digits;
  assign phase_digits[1] = u_farrow_lane1.digits;

  for (genvar lane = 0; lane < 2; lane++) begin : phase_check
    for (genvar k = 0; k < 3; k++) begin : stage
      logic signed [13:0] value;
      logic [5:0]         negative;
      logic [5:0]         single;
      logic [5:0]         double;

      assign value = digit_value(phase_digits[lane][k][17:12], phase_digits[lane][k][11:6], phase_digits[lane][k][5:0], 6);

      booth_encoder #(
        .WIDTH  (10),
        .SIGNED (1'b0)
      ) recode (
        .multiplier (value[9:0]),
        .negative   (negative),
        .single     (single),
        .double     (double)
      );

      assign phase_legal[3 * lane + k] = value >= 14'sd0 && value <= 14'sd1023 && {negative, single, double} == phase_digits[lane][k];
    end
  end

  logic [EQ_TAPS-1:0] tap_legal;

  for (genvar t = 0; t < EQ_TAPS; t++) begin : tap_check
    logic signed [13:0] value;
    logic [4:0]         negative;
    logic [4:0]         single;
    logic [4:0]         double;

    assign value = digit_value({1'b0, u_equalizer.reader_products[0].tap[t].negative},
                               {1'b0, u_equalizer.reader_products[0].tap[t].single},
                               {1'b0, u_equalizer.reader_products[0].tap[t].double}, 5);

    booth_encoder #(
      .WIDTH  (10),
      .SIGNED (1'b1)
    ) recode (
      .multiplier (value[9:0]),
      .negative   (negative),
      .single     (single),
      .double     (double)
    );

    assign tap_legal[t] = value >= -14'sd512 && value <= 14'sd511
                          && negative == u_equalizer.reader_products[0].tap[t].negative
                          && single == u_equalizer.reader_products[0].tap[t].single
                          && double == u_equalizer.reader_products[0].tap[t].double;
  end

  logic [EQ_TAPS-2:0] history_legal;
  logic [EQ_TAPS-1:0] product_legal;

  for (genvar i = 0; i < EQ_TAPS - 1; i++) begin : history_check
    assign history_legal[i] = in_range(24'(signed'(u_equalizer.history_a[i])), Y_LIMIT);
  end

  for (genvar t = 0; t < EQ_TAPS; t++) begin : product_check
    assign product_legal[t] = in_range(24'(signed'(u_equalizer.products[0][1][t])), PRODUCT_LIMIT);
  end

  // invariants, then the miter
  always_comb begin
    if (!FREE_READER_A) begin
      assert (in_range(24'(signed'(u_farrow_lane0.c3)), C3_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane0.c2)), C2_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane0.c1_stage1)), C1_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane0.c1_stage2)), C1_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane0.h2)), H2_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane0.h1)), H1_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane0.y)), Y_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane1.c3)), C3_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane1.c2)), C2_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane1.c1_stage1)), C1_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane1.c1_stage2)), C1_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane1.h2)), H2_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane1.h1)), H1_LIMIT));
      assert (in_range(24'(signed'(u_farrow_lane1.y)), Y_LIMIT));
      assert (&phase_legal);
      assert (&history_legal);
      assert (&product_legal);
      assert (&tap_legal);
    end
    assert (mutant_total == total);
  end

endmodule
