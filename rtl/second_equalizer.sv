module second_equalizer #(
  parameter int EQ_TAPS = 4
) (
  input  logic        clk,
  input  logic        sector_start,
  input  logic        taps_load,
  input  logic        advance,
  input  logic        pair_valid,
  input  logic [12:0] reader_a_lane0,
  input  logic [12:0] reader_a_lane1,
  input  logic [12:0] reader_b_lane0,
  input  logic [12:0] reader_b_lane1,
  input  logic [59:0] taps_a,
  input  logic [59:0] taps_b,
  output logic [11:0] lane0_result,
  output logic [11:0] lane1_result
);

  // samples 2j+1 down to 2j+1-EQ_TAPS, the older ones from earlier pairs
  logic [12:0] history_a [EQ_TAPS-1];
  logic [12:0] history_b [EQ_TAPS-1];
  logic [12:0] recent [2][EQ_TAPS+1];

  always_comb begin
    recent[0][0] = reader_a_lane1;
    recent[0][1] = reader_a_lane0;
    recent[1][0] = reader_b_lane1;
    recent[1][1] = reader_b_lane0;
    for (int i = 2; i <= EQ_TAPS; i++) begin
      recent[0][i] = history_a[i-2];
      recent[1][i] = history_b[i-2];
    end
  end

  always_ff @(posedge clk) begin
    if (sector_start) begin
      for (int i = 0; i < EQ_TAPS - 1; i++) begin
        history_a[i] <= 13'd0;
        history_b[i] <= 13'd0;
      end
    end else if (advance && pair_valid) begin
      for (int i = 0; i < EQ_TAPS - 1; i++) begin
        history_a[i] <= recent[0][i];
        history_b[i] <= recent[1][i];
      end
    end
  end

  // stage 1: products wa[t]*ya[k-t] and wb[t]*yb[k-t], radix-4 Booth over the
  // taps, whose digits are held with the other settings
  logic [22:0] products [2][2][EQ_TAPS];

  for (genvar reader = 0; reader < 2; reader++) begin : reader_products
    for (genvar t = 0; t < EQ_TAPS; t++) begin : tap
      logic [4:0] negative_next;
      logic [4:0] single_next;
      logic [4:0] double_next;
      logic [4:0] negative;
      logic [4:0] single;
      logic [4:0] double;

      booth_encoder #(
        .WIDTH  (10),
        .SIGNED (1'b1)
      ) digits (
        .multiplier (reader == 0 ? taps_a[10*t +: 10] : taps_b[10*t +: 10]),
        .negative   (negative_next),
        .single     (single_next),
        .double     (double_next)
      );

      always_ff @(posedge clk) begin
        if (taps_load) begin
          negative <= negative_next;
          single <= single_next;
          double <= double_next;
        end
      end

      for (genvar lane = 0; lane < 2; lane++) begin : lane_product
        logic [5:0][22:0] rows;
        logic [22:0]      sum_row;
        logic [22:0]      carry_row;
        logic [22:0]      product;

        booth_rows #(
          .MULTIPLICAND_WIDTH (13),
          .DIGITS             (5),
          .WIDTH              (23)
        ) partial (
          .multiplicand (recent[reader][t + 1 - lane]),
          .negative     (negative),
          .single       (single),
          .double       (double),
          .rows         (rows)
        );

        carry_save_tree #(
          .WIDTH (23),
          .ROWS  (6)
        ) tree (
          .rows      (rows),
          .sum_row   (sum_row),
          .carry_row (carry_row)
        );

        prefix_adder #(
          .WIDTH (23)
        ) adder (
          .a        (sum_row),
          .b        (carry_row),
          .carry_in (1'b0),
          .sum      (product)
        );

        always_ff @(posedge clk) begin
          if (advance) begin
            products[reader][lane][t] <= product;
          end
        end
      end
    end
  end

  // stage 2: sums per reader and lane
  logic [25:0] sums [2][2];

  for (genvar reader = 0; reader < 2; reader++) begin : reader_sums
    for (genvar lane = 0; lane < 2; lane++) begin : lane_sum
      logic [EQ_TAPS-1:0][25:0] rows;
      logic [25:0]              sum_row;
      logic [25:0]              carry_row;
      logic [25:0]              total;

      always_comb begin
        for (int t = 0; t < EQ_TAPS; t++) begin
          rows[t] = 26'(signed'(products[reader][lane][t]));
        end
      end

      carry_save_tree #(
        .WIDTH (26),
        .ROWS  (EQ_TAPS)
      ) tree (
        .rows      (rows),
        .sum_row   (sum_row),
        .carry_row (carry_row)
      );

      prefix_adder #(
        .WIDTH (26)
      ) adder (
        .a        (sum_row),
        .b        (carry_row),
        .carry_in (1'b0),
        .sum      (total)
      );

      always_ff @(posedge clk) begin
        if (advance) begin
          sums[reader][lane] <= total;
        end
      end
    end
  end

  // stage 3: both readers, scaled and limited to 12 bits
  function automatic logic [11:0] limit12(input logic signed [18:0] value);
    if (value > 19'sd2047) begin
      return 12'h7ff;
    end else if (value < -19'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  logic [11:0] results [2];

  for (genvar lane = 0; lane < 2; lane++) begin : lane_result
    logic [26:0] both;

    prefix_adder #(
      .WIDTH (27)
    ) adder (
      .a        (27'(signed'(sums[0][lane]))),
      .b        (27'(signed'(sums[1][lane]))),
      .carry_in (1'b0),
      .sum      (both)
    );

    always_ff @(posedge clk) begin
      if (advance) begin
        results[lane] <= limit12(both[26:8]);
      end
    end
  end

  assign lane0_result = results[0];
  assign lane1_result = results[1];

endmodule
