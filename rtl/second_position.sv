module second_position (
  input  logic        clk,
  input  logic        rst,
  input  logic        sector_start,
  input  logic [14:0] last_pair,
  input  logic        sum_valid,
  input  logic [22:0] first_sum,
  input  logic        slope_valid,
  input  logic [16:0] slope,
  output logic        slope_take,
  input  logic        head_take,
  output logic        head_valid,
  output logic [14:0] head_start_word,
  output logic [14:0] head_next_word,
  output logic [14:0] head_word_limit,
  output logic [2:0]  head_byte_offset,
  output logic [1:0]  head_lane_step,
  output logic [9:0]  head_mu_even,
  output logic [9:0]  head_mu_odd,
  output logic [5:0]  head_bit_offset,
  output logic        head_bit_cross,
  output logic        head_bit_shift,
  output logic        head_first,
  output logic        head_last
);

  // handshake between the three stages
  logic offset_valid;
  logic head_load;
  logic offset_move;
  logic offset_load;
  logic emit;

  assign head_load = !head_valid || head_take;
  assign offset_move = offset_valid && head_load;
  assign offset_load = !offset_valid || offset_move;

  // smoothed offset accumulator, 16*S[pt] + f*(S[pt+1] - S[pt]) for the even sample
  logic signed [27:0] accumulator;
  logic signed [16:0] slope_current;
  logic [14:0]        pair_index;
  logic               source_valid;
  logic               started;
  logic               finished;
  logic               point_end;
  logic               pair_last;
  logic               begin_sector;
  logic               reload;
  logic               continue_point;
  logic signed [27:0] accumulator_odd;
  logic signed [27:0] accumulator_next;

  assign point_end = pair_index[2:0] == 3'd7;
  assign pair_last = pair_index == last_pair;
  assign emit = source_valid && offset_load;
  assign begin_sector = !started && sum_valid && slope_valid;
  assign reload = started && !finished && !source_valid && slope_valid;
  assign continue_point = emit && point_end && !pair_last && slope_valid;
  assign slope_take = begin_sector || reload || continue_point;

  prefix_adder #(
    .WIDTH (28)
  ) odd_adder (
    .a        (accumulator),
    .b        (28'(slope_current)),
    .carry_in (1'b0),
    .sum      (accumulator_odd)
  );

  prefix_adder #(
    .WIDTH (28)
  ) step_adder (
    .a        (accumulator),
    .b        ({{10{slope_current[16]}}, slope_current, 1'b0}),
    .carry_in (1'b0),
    .sum      (accumulator_next)
  );

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      source_valid <= 1'b0;
      started <= 1'b0;
      finished <= 1'b0;
      pair_index <= 15'd0;
    end else begin
      if (begin_sector) begin
        started <= 1'b1;
        source_valid <= 1'b1;
      end else if (reload) begin
        source_valid <= 1'b1;
      end else if (emit) begin
        pair_index <= pair_index + 15'd1;
        if (pair_last) begin
          finished <= 1'b1;
          source_valid <= 1'b0;
        end else if (point_end && !slope_valid) begin
          source_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_sector) begin
      accumulator <= {{1{first_sum[22]}}, first_sum, 4'd0};
    end else if (emit) begin
      accumulator <= accumulator_next;
    end

    if (slope_take) begin
      slope_current <= slope;
    end
  end

  // offsets of both samples of the pair
  logic        offset_first;
  logic [15:0] ts_even;
  logic [15:0] ts_odd;
  logic [14:0] offset_index;

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      offset_valid <= 1'b0;
    end else if (offset_load) begin
      offset_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      ts_even <= accumulator[26:11];
      ts_odd <= accumulator_odd[26:11];
      offset_index <= pair_index;
      offset_first <= pair_index == 15'd0;
    end
  end

  // read position n[2j] - 1 and the lane-1 step n[2j+1] - n[2j]
  logic signed [17:0] sample_base;
  logic signed [2:0]  lane_step;

  assign sample_base = {2'b00, offset_index, 1'b0} - 18'd1 + {{12{ts_even[15]}}, ts_even[15:10]};
  assign lane_step = 3'sd1 + 3'(signed'(ts_odd[15:10])) - 3'(signed'(ts_even[15:10]));

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= offset_move;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_move) begin
      head_start_word <= sample_base[17:3];
      head_next_word <= sample_base[17:3] + 15'd1;
      head_word_limit <= (sample_base[17] ? 15'd0 : sample_base[17:3]) + 15'd4;
      head_byte_offset <= sample_base[2:0];
      head_lane_step <= lane_step[1:0];
      head_mu_even <= ts_even[9:0];
      head_mu_odd <= ts_odd[9:0];
      head_bit_offset <= offset_index[5:0] - 6'd1;
      head_bit_cross <= offset_index[5:0] == 6'd63 || offset_index[5:0] == 6'd0;
      head_bit_shift <= offset_index[5:0] == 6'd0;
      head_first <= offset_first;
      head_last <= offset_index == last_pair;
    end
  end

  // the smoothed trajectory moves less than a sample between the two lanes
  always_ff @(posedge clk) begin
    if (!rst && offset_move) begin
      assert (lane_step >= 3'sd0 && lane_step <= 3'sd2);
    end
  end

endmodule
