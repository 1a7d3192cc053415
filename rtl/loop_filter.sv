module loop_filter (
  input  logic               clk,
  input  logic               rst,
  input  logic               sector_start,
  input  logic               advance,
  input  logic               valid,
  input  logic [15:0]        proportional_select,
  input  logic [15:0]        integral_select,
  input  logic signed [15:0] q,
  output logic signed [9:0]  u
);

  // The gains arrive as one-hot shift selects, so each shift is one and-or
  // level. Each shift rounds, by adding the last bit shifted out as a carry
  // further on, because a floor biases the loop off the sampling phase.
  logic signed [15:0] proportional;
  logic signed [15:0] integral;
  logic               proportional_round;
  logic               integral_round;

  always_comb begin
    proportional = '0;
    integral = '0;
    proportional_round = 1'b0;
    integral_round = 1'b0;
    for (int shift = 0; shift < 16; shift++) begin
      if (proportional_select[shift]) begin
        proportional = proportional | (q >>> shift);
      end
      if (integral_select[shift]) begin
        integral = integral | (q >>> shift);
      end
    end
    for (int shift = 1; shift < 16; shift++) begin
      proportional_round = proportional_round | (proportional_select[shift] & q[shift - 1]);
      integral_round = integral_round | (integral_select[shift] & q[shift - 1]);
    end
  end

  // integrator sum split at bit 8, because u only sees the upper part and the lower carry can arrive late
  logic [23:0] integrator;
  logic [8:0]  lower_sum;
  logic        lower_carry;

  prefix_adder #(
    .WIDTH (9)
  ) lower_adder (
    .a        ({1'b0, integrator[7:0]}),
    .b        ({1'b0, integral[7:0]}),
    .carry_in (integral_round),
    .sum      (lower_sum)
  );

  assign lower_carry = lower_sum[8];

  logic [16:0] upper_sum;

  prefix_adder #(
    .WIDTH (17)
  ) upper_adder (
    .a        (17'($signed(integrator[23:8]))),
    .b        (17'($signed(integral[15:8]))),
    .carry_in (lower_carry),
    .sum      (upper_sum)
  );

  logic integrator_high;
  logic integrator_low;
  logic [23:0] integrator_next;

  assign integrator_high = !upper_sum[16] && upper_sum[15];
  assign integrator_low = upper_sum[16] && !upper_sum[15];

  always_comb begin
    if (integrator_high) begin
      integrator_next = 24'h7fffff;
    end else if (integrator_low) begin
      integrator_next = 24'h800000;
    end else begin
      integrator_next = {upper_sum[15:0], lower_sum[7:0]};
    end
  end

  // u from the unlimited integrator sum: the integrator only limits when q has the same sign, and u then limits as well.
  // The late rounding bit of v enters the free carry row bit after the tree.
  logic [3:0][17:0] correction_rows;
  logic [17:0]      correction_sum_row;
  logic [17:0]      correction_carry_row;
  logic [17:0]      correction_sum;

  assign correction_rows = {
    18'(proportional_round), 18'(proportional), 18'($signed(integrator[23:8])), 18'($signed(integral[15:8]))
  };

  carry_save_tree #(
    .WIDTH (18),
    .ROWS  (4)
  ) correction_tree (
    .rows      (correction_rows),
    .sum_row   (correction_sum_row),
    .carry_row (correction_carry_row)
  );

  prefix_adder #(
    .WIDTH (18)
  ) correction_adder (
    .a        (correction_sum_row),
    .b        ({correction_carry_row[17:1], lower_sum[7]}),
    .carry_in (lower_carry),
    .sum      (correction_sum)
  );

  logic [9:0] correction_next;

  always_comb begin
    if (!correction_sum[17] && (correction_sum[16:9] != 8'h00)) begin
      correction_next = 10'h1ff;
    end else if (correction_sum[17] && (correction_sum[16:9] != 8'hff)) begin
      correction_next = 10'h200;
    end else begin
      correction_next = correction_sum[9:0];
    end
  end

  // only a real pair moves the filter, so the pipeline fill leaves u at zero
  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      integrator <= '0;
      u <= '0;
    end else if (advance && valid) begin
      integrator <= integrator_next;
      u <= correction_next;
    end
  end

endmodule
