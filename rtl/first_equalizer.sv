module first_equalizer #(
  parameter int EQ_TAPS = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               sector_start,
  input  logic               advance,
  input  logic               valid,
  input  logic [59:0]        weights,
  input  logic signed [13:0] z0,
  input  logic signed [13:0] z1,
  output logic signed [11:0] e0,
  output logic signed [11:0] e1
);

  // weights are static in a sector, so their booth digits are held in registers
  logic [4:0] weight_negative [EQ_TAPS];
  logic [4:0] weight_single [EQ_TAPS];
  logic [4:0] weight_double [EQ_TAPS];

  for (genvar t = 0; t < EQ_TAPS; t++) begin : recode
    logic [4:0] negative;
    logic [4:0] single;
    logic [4:0] double;

    booth_encoder #(
      .WIDTH  (10),
      .SIGNED (1'b1)
    ) encoder (
      .multiplier (weights[10 * t +: 10]),
      .negative   (negative),
      .single     (single),
      .double     (double)
    );

    always_ff @(posedge clk) begin
      weight_negative[t] <= negative;
      weight_single[t] <= single;
      weight_double[t] <= double;
    end
  end

  // z history: history[i] holds z[2j - 1 - i] for the pair at stage 5
  logic [13:0] history [EQ_TAPS - 1];
  logic [13:0] delay_line [EQ_TAPS + 1];

  always_comb begin
    delay_line[0] = z1;
    delay_line[1] = z0;
    for (int i = 2; i <= EQ_TAPS; i++) begin
      delay_line[i] = history[i - 2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      for (int i = 0; i < EQ_TAPS - 1; i++) begin
        history[i] <= '0;
      end
    end else if (advance && valid) begin
      for (int i = 0; i < EQ_TAPS - 1; i++) begin
        history[i] <= delay_line[i];
      end
    end
  end

  // stage 6: products wf[t] * z[k - t], lane 0 from delay_line[t + 1] and lane 1 from delay_line[t]
  logic [23:0] lane0_product [EQ_TAPS];
  logic [23:0] lane1_product [EQ_TAPS];

  for (genvar t = 0; t < EQ_TAPS; t++) begin : multiply
    for (genvar lane = 0; lane < 2; lane++) begin : lanes
      logic [5:0][23:0] rows;
      logic [23:0]      sum_row;
      logic [23:0]      carry_row;
      logic [23:0]      product;

      booth_rows #(
        .MULTIPLICAND_WIDTH (14),
        .DIGITS             (5),
        .WIDTH              (24)
      ) products (
        .multiplicand (delay_line[t + 1 - lane]),
        .negative     (weight_negative[t]),
        .single       (weight_single[t]),
        .double       (weight_double[t]),
        .rows         (rows)
      );

      carry_save_tree #(
        .WIDTH (24),
        .ROWS  (6)
      ) tree (
        .rows      (rows),
        .sum_row   (sum_row),
        .carry_row (carry_row)
      );

      prefix_adder #(
        .WIDTH (24)
      ) adder (
        .a        (sum_row),
        .b        (carry_row),
        .carry_in (1'b0),
        .sum      (product)
      );

      always_ff @(posedge clk) begin
        if (advance) begin
          if (lane == 0) begin
            lane0_product[t] <= product;
          end else begin
            lane1_product[t] <= product;
          end
        end
      end
    end
  end

  // stage 7: sums, scaled and limited to 12 bits
  logic [11:0] lane_e [2];

  for (genvar lane = 0; lane < 2; lane++) begin : accumulate
    logic [EQ_TAPS-1:0][26:0] rows;
    logic [26:0]              sum_row;
    logic [26:0]              carry_row;
    logic [26:0]              total;
    logic signed [18:0]       scaled;

    always_comb begin
      for (int t = 0; t < EQ_TAPS; t++) begin
        rows[t] = 27'($signed(lane == 0 ? lane0_product[t] : lane1_product[t]));
      end
    end

    carry_save_tree #(
      .WIDTH (27),
      .ROWS  (EQ_TAPS)
    ) tree (
      .rows      (rows),
      .sum_row   (sum_row),
      .carry_row (carry_row)
    );

    prefix_adder #(
      .WIDTH (27)
    ) adder (
      .a        (sum_row),
      .b        (carry_row),
      .carry_in (1'b0),
      .sum      (total)
    );

    assign scaled = total[26:8];
    assign lane_e[lane] = (scaled > 19'sd2047) ? 12'h7ff : (scaled < -19'sd2048) ? 12'h800 : scaled[11:0];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e0 <= lane_e[0];
      e1 <= lane_e[1];
    end
  end

endmodule
