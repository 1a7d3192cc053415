module second_canceller (
  input  logic        clk,
  input  logic        rst,
  input  logic        sector_start,
  input  logic        taps_load,
  input  logic        advance,
  input  logic        pair_valid,
  input  logic        pair_last,
  input  logic [11:0] lane0_equalized,
  input  logic [11:0] lane1_equalized,
  input  logic [3:0]  neighbor_values,
  input  logic [3:0]  neighbor_valid,
  input  logic [3:0]  previous_values,
  input  logic [3:0]  previous_valid,
  input  logic [29:0] interference_taps,
  input  logic [11:0] target_taps,
  input  logic [3:0]  step_shift,
  output logic        beat_valid,
  output logic        beat_last,
  output logic [15:0] beat_data,
  output logic [29:0] adapted_taps
);

  // Ht, the taps with eight more fraction bits. The four stages from the use
  // in stage 1 to the update after stage 3 make pair j see exactly the updates
  // of pairs 0 to j - 4.
  logic signed [17:0] taps [3];
  logic signed [9:0]  taps_used [3];

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      taps_used[t] = taps[t][17:8];
    end
  end

  assign adapted_taps = {taps_used[2], taps_used[1], taps_used[0]};

  // a decision symbol is +1, -1, or 0 outside the sector
  function automatic logic signed [14:0] select(input logic valid, input logic value, input logic signed [13:0] magnitude);
    if (!valid) begin
      return 15'sd0;
    end
    return value ? 15'(magnitude) : -15'(magnitude);
  endfunction

  function automatic logic [7:0] round8(input logic signed [12:0] value);
    logic signed [12:0] halved;
    halved = (value + 13'sd1) >>> 1;
    if (halved > 13'sd127) begin
      return 8'h7f;
    end else if (halved < -13'sd128) begin
      return 8'h80;
    end
    return halved[7:0];
  endfunction

  // interference, dn[2j-1] to dn[2j+2] in neighbor bits 0 to 3
  logic signed [14:0] lane0_interference;
  logic signed [14:0] lane1_interference;

  assign lane0_interference = select(neighbor_valid[2], neighbor_values[2], 14'(taps_used[0]))
                            + select(neighbor_valid[1], neighbor_values[1], 14'(taps_used[1]))
                            + select(neighbor_valid[0], neighbor_values[0], 14'(taps_used[2]));
  assign lane1_interference = select(neighbor_valid[3], neighbor_values[3], 14'(taps_used[0]))
                            + select(neighbor_valid[2], neighbor_values[2], 14'(taps_used[1]))
                            + select(neighbor_valid[1], neighbor_values[1], 14'(taps_used[2]));

  // target, a[2j-2] to a[2j+1] in previous bits 0 to 3
  logic signed [3:0]  target_weight [3];
  logic signed [10:0] lane0_target;
  logic signed [10:0] lane1_target;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      target_weight[i] = target_taps[4*i +: 4];
    end
  end

  assign lane0_target = 11'(select(previous_valid[2], previous_values[2], 14'(target_weight[0]))
                      + select(previous_valid[1], previous_values[1], 14'(target_weight[1]))
                      + select(previous_valid[0], previous_values[0], 14'(target_weight[2]))) <<< 5;
  assign lane1_target = 11'(select(previous_valid[3], previous_values[3], 14'(target_weight[0]))
                      + select(previous_valid[2], previous_values[2], 14'(target_weight[1]))
                      + select(previous_valid[1], previous_values[1], 14'(target_weight[2]))) <<< 5;

  // stage 1: interference and targets
  logic signed [11:0] equalized0;
  logic signed [11:0] equalized1;
  logic signed [11:0] interference0;
  logic signed [11:0] interference1;
  logic signed [10:0] target0;
  logic signed [10:0] target1;
  logic [3:0]         neighbor_values1;
  logic [3:0]         neighbor_valid1;
  logic               valid1;
  logic               last1;

  always_ff @(posedge clk) begin
    if (advance) begin
      equalized0 <= lane0_equalized;
      equalized1 <= lane1_equalized;
      interference0 <= 12'(lane0_interference);
      interference1 <= 12'(lane1_interference);
      target0 <= lane0_target;
      target1 <= lane1_target;
      neighbor_values1 <= neighbor_values;
      neighbor_valid1 <= neighbor_valid;
      last1 <= pair_last;
    end
  end

  // stage 2: cancelled samples c and errors eps = c - P
  logic signed [12:0] cancelled0;
  logic signed [12:0] cancelled1;
  logic signed [13:0] error0;
  logic signed [13:0] error1;
  logic [3:0]         neighbor_values2;
  logic [3:0]         neighbor_valid2;
  logic               valid2;
  logic               last2;

  always_ff @(posedge clk) begin
    if (advance) begin
      cancelled0 <= 13'(equalized0) - 13'(interference0);
      cancelled1 <= 13'(equalized1) - 13'(interference1);
      error0 <= 14'(equalized0) - 14'(interference0) - 14'(target0);
      error1 <= 14'(equalized1) - 14'(interference1) - 14'(target1);
      neighbor_values2 <= neighbor_values1;
      neighbor_valid2 <= neighbor_valid1;
      last2 <= last1;
    end
  end

  // stage 3: outputs and gradients eps[2j]*dn[2j+1-t] + eps[2j+1]*dn[2j+2-t]. The step
  // rounds, by keeping the last bit shifted out for the update's carry, because a floor
  // biases the taps away from the interference.
  logic signed [14:0] gradient_sum [3];
  logic signed [14:0] gradient [3];
  logic               gradient_round [3];

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      gradient_sum[t] = select(neighbor_valid2[2-t], neighbor_values2[2-t], error0)
                      + select(neighbor_valid2[3-t], neighbor_values2[3-t], error1);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int t = 0; t < 3; t++) begin
        gradient[t] <= gradient_sum[t] >>> step_shift;
        gradient_round[t] <= (step_shift != 4'd0) && gradient_sum[t][step_shift - 4'd1];
      end
      beat_data <= {round8(cancelled1), round8(cancelled0)};
      beat_last <= last2;
    end
  end

  // tap update, only for real pairs
  logic signed [18:0] updated [3];

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      updated[t] = 19'(taps[t]) + 19'(gradient[t]) + 19'(gradient_round[t]);
    end
  end

  function automatic logic [17:0] limit18(input logic signed [18:0] value);
    if (value > 19'sd131071) begin
      return 18'h1ffff;
    end else if (value < -19'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // Ht starts as g * 256
  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      if (taps_load) begin
        taps[t] <= {interference_taps[10*t +: 10], 8'd0};
      end else if (advance && beat_valid) begin
        taps[t] <= limit18(updated[t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      beat_valid <= 1'b0;
    end else if (advance) begin
      valid1 <= pair_valid;
      valid2 <= valid1;
      beat_valid <= valid2;
    end
  end

endmodule
