module second_pass #(
  parameter int EQ_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         sector_start,
  input  logic [16:0]  sector_length,
  input  logic [255:0] coefficients,
  input  logic         sector_abort,
  input  logic [10:0]  phase_words,
  input  logic         phase_done,
  output logic         phase_req,
  output logic [5:0]   phase_addr,
  input  logic [63:0]  phase_rdata,
  output logic [10:0]  phase_release,
  input  logic [13:0]  window_words,
  output logic         sa_even_req,
  output logic [6:0]   sa_even_addr,
  input  logic         sa_even_gnt,
  input  logic [63:0]  sa_even_rdata,
  output logic         sa_odd_req,
  output logic [6:0]   sa_odd_addr,
  input  logic         sa_odd_gnt,
  input  logic [63:0]  sa_odd_rdata,
  output logic         sb_even_req,
  output logic [6:0]   sb_even_addr,
  input  logic         sb_even_gnt,
  input  logic [63:0]  sb_even_rdata,
  output logic         sb_odd_req,
  output logic [6:0]   sb_odd_addr,
  input  logic         sb_odd_gnt,
  input  logic [63:0]  sb_odd_rdata,
  output logic [13:0]  second_release_word,
  output logic         second_neighbor_req,
  output logic [8:0]   second_neighbor_addr,
  input  logic         second_neighbor_gnt,
  input  logic [127:0] second_neighbor_rdata,
  output logic         second_previous_req,
  output logic [8:0]   second_previous_addr,
  input  logic         second_previous_gnt,
  input  logic [127:0] second_previous_rdata,
  output logic         det_valid,
  input  logic         det_ready,
  output logic         det_last,
  output logic [15:0]  det_data,
  output logic         output_done,
  output logic [16:0]  beats_taken,
  output logic [29:0]  adapted_taps
);

  // The pipeline moves only when a pair enters or, after the last pair, with
  // empty slots until the last beat reaches the skid buffer, so no result
  // depends on stalls.
  logic sector_open;
  logic running;
  logic output_room;
  logic pair_ready;
  logic advance;
  logic pair_take;
  logic last_entered;
  logic last_pushed;
  logic flushing;
  logic push;

  logic head_valid;
  logic head_last;
  logic stream_a_ready;
  logic stream_b_ready;
  logic neighbor_ready;
  logic previous_ready;

  logic        beat_valid;
  logic        beat_last;
  logic [15:0] beat_data;

  assign running = sector_open && !sector_abort;
  assign pair_ready = head_valid && stream_a_ready && stream_b_ready && neighbor_ready && previous_ready;
  assign flushing = last_entered && !last_pushed;
  assign advance = running && output_room && (pair_ready || flushing);
  assign pair_take = advance && head_valid;
  assign push = advance && beat_valid;

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      last_entered <= 1'b0;
      last_pushed <= 1'b0;
    end else begin
      if (pair_take && head_last) begin
        last_entered <= 1'b1;
      end
      if (push && beat_last) begin
        last_pushed <= 1'b1;
      end
    end
  end

  // The settings are copied from the sector start until the first pair enters,
  // so a tap set that arrives a few cycles late still counts.
  logic        settings_follow;
  logic        settings_load;
  logic [14:0] last_pair;
  logic [11:0] target_taps;
  logic [3:0]  step_shift;
  logic [15:0] length_last_pair;

  assign settings_load = settings_follow || sector_start;
  assign length_last_pair = sector_length[16:1] - 16'd1;

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      settings_follow <= 1'b1;
    end else if (pair_take) begin
      settings_follow <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (settings_load) begin
      last_pair <= length_last_pair[14:0];
      target_taps <= coefficients[229:218];
      step_shift <= coefficients[233:230];
    end
  end

  // Word counts from other units are taken a cycle late, which only delays a
  // read, and start from zero in the cycle after the sector start so that a
  // count of the previous sector is never seen.
  logic [13:0] window_count;
  logic [10:0] phase_count;
  logic        phase_complete;

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      window_count <= 14'd0;
      phase_count <= 11'd0;
      phase_complete <= 1'b0;
    end else begin
      window_count <= window_words;
      phase_count <= phase_words;
      phase_complete <= phase_done;
    end
  end

  // smoothed phase and pair positions
  logic        sum_valid;
  logic [22:0] first_sum;
  logic        slope_valid;
  logic [16:0] slope;
  logic        slope_take;

  smoother u_smoother (
    .clk           (clk),
    .rst           (rst),
    .sector_start  (sector_start),
    .running       (running),
    .last_pair     (last_pair),
    .phase_words   (phase_count),
    .phase_done    (phase_complete),
    .phase_req     (phase_req),
    .phase_addr    (phase_addr),
    .phase_rdata   (phase_rdata),
    .phase_release (phase_release),
    .sum_valid     (sum_valid),
    .first_sum     (first_sum),
    .slope_valid   (slope_valid),
    .slope         (slope),
    .slope_take    (slope_take)
  );

  logic [14:0] head_start_word;
  logic [14:0] head_next_word;
  logic [14:0] head_word_limit;
  logic [2:0]  head_byte_offset;
  logic [1:0]  head_lane_step;
  logic [9:0]  head_mu_even;
  logic [9:0]  head_mu_odd;
  logic [5:0]  head_bit_offset;
  logic        head_bit_cross;
  logic        head_bit_shift;
  logic        head_first;

  second_position u_position (
    .clk              (clk),
    .rst              (rst),
    .sector_start     (sector_start),
    .last_pair        (last_pair),
    .sum_valid        (sum_valid),
    .first_sum        (first_sum),
    .slope_valid      (slope_valid),
    .slope            (slope),
    .slope_take       (slope_take),
    .head_take        (pair_take),
    .head_valid       (head_valid),
    .head_start_word  (head_start_word),
    .head_next_word   (head_next_word),
    .head_word_limit  (head_word_limit),
    .head_byte_offset (head_byte_offset),
    .head_lane_step   (head_lane_step),
    .head_mu_even     (head_mu_even),
    .head_mu_odd      (head_mu_odd),
    .head_bit_offset  (head_bit_offset),
    .head_bit_cross   (head_bit_cross),
    .head_bit_shift   (head_bit_shift),
    .head_first       (head_first),
    .head_last        (head_last)
  );

  // sample streams of both readers
  logic [31:0] stream_a_lane0;
  logic [31:0] stream_a_lane1;
  logic [31:0] stream_b_lane0;
  logic [31:0] stream_b_lane1;
  logic [13:0] stream_a_fetch;
  logic [13:0] stream_b_fetch;

  second_window_stream u_stream_a (
    .clk           (clk),
    .rst           (rst),
    .sector_start  (sector_start),
    .running       (running),
    .window_words  (window_count),
    .even_req      (sa_even_req),
    .even_addr     (sa_even_addr),
    .even_gnt      (sa_even_gnt),
    .even_rdata    (sa_even_rdata),
    .odd_req       (sa_odd_req),
    .odd_addr      (sa_odd_addr),
    .odd_gnt       (sa_odd_gnt),
    .odd_rdata     (sa_odd_rdata),
    .head_valid    (head_valid),
    .start_word    (head_start_word),
    .next_word     (head_next_word),
    .word_limit    (head_word_limit),
    .byte_offset   (head_byte_offset),
    .lane_step     (head_lane_step),
    .pair_take     (pair_take),
    .ready         (stream_a_ready),
    .lane0_samples (stream_a_lane0),
    .lane1_samples (stream_a_lane1),
    .fetch_word    (stream_a_fetch)
  );

  second_window_stream u_stream_b (
    .clk           (clk),
    .rst           (rst),
    .sector_start  (sector_start),
    .running       (running),
    .window_words  (window_count),
    .even_req      (sb_even_req),
    .even_addr     (sb_even_addr),
    .even_gnt      (sb_even_gnt),
    .even_rdata    (sb_even_rdata),
    .odd_req       (sb_odd_req),
    .odd_addr      (sb_odd_addr),
    .odd_gnt       (sb_odd_gnt),
    .odd_rdata     (sb_odd_rdata),
    .head_valid    (head_valid),
    .start_word    (head_start_word),
    .next_word     (head_next_word),
    .word_limit    (head_word_limit),
    .byte_offset   (head_byte_offset),
    .lane_step     (head_lane_step),
    .pair_take     (pair_take),
    .ready         (stream_b_ready),
    .lane0_samples (stream_b_lane0),
    .lane1_samples (stream_b_lane1),
    .fetch_word    (stream_b_fetch)
  );

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      second_release_word <= 14'd0;
    end else begin
      second_release_word <= (stream_a_fetch < stream_b_fetch) ? stream_a_fetch : stream_b_fetch;
    end
  end

  // neighbor bits 2j-1 to 2j+2 and previous bits 2j-2 to 2j+1
  logic [9:0]  last_decision_word;
  logic [3:0]  neighbor_values;
  logic [3:0]  neighbor_valid;
  logic [3:0]  previous_values;
  logic [3:0]  previous_valid;

  assign last_decision_word = {1'b0, last_pair[14:6]};

  second_decision_reader #(
    .FIRST_BIT (1)
  ) u_neighbor (
    .clk          (clk),
    .rst          (rst),
    .sector_start (sector_start),
    .running      (running),
    .last_word    (last_decision_word),
    .req          (second_neighbor_req),
    .addr         (second_neighbor_addr),
    .gnt          (second_neighbor_gnt),
    .rdata        (second_neighbor_rdata),
    .bit_offset   (head_bit_offset),
    .bit_cross    (head_bit_cross),
    .bit_shift    (head_bit_shift),
    .first        (head_first),
    .last         (head_last),
    .pair_take    (pair_take),
    .ready        (neighbor_ready),
    .bit_values   (neighbor_values),
    .bit_valid    (neighbor_valid)
  );

  second_decision_reader #(
    .FIRST_BIT (0)
  ) u_previous (
    .clk          (clk),
    .rst          (rst),
    .sector_start (sector_start),
    .running      (running),
    .last_word    (last_decision_word),
    .req          (second_previous_req),
    .addr         (second_previous_addr),
    .gnt          (second_previous_gnt),
    .rdata        (second_previous_rdata),
    .bit_offset   (head_bit_offset),
    .bit_cross    (head_bit_cross),
    .bit_shift    (head_bit_shift),
    .first        (head_first),
    .last         (head_last),
    .pair_take    (pair_take),
    .ready        (previous_ready),
    .bit_values   (previous_values),
    .bit_valid    (previous_valid)
  );

  // aligned samples, the input of the interpolators
  logic [31:0] aligned_a_lane0;
  logic [31:0] aligned_a_lane1;
  logic [31:0] aligned_b_lane0;
  logic [31:0] aligned_b_lane1;
  logic [9:0]  aligned_mu_even;
  logic [9:0]  aligned_mu_odd;

  always_ff @(posedge clk) begin
    if (advance) begin
      aligned_a_lane0 <= stream_a_lane0;
      aligned_a_lane1 <= stream_a_lane1;
      aligned_b_lane0 <= stream_b_lane0;
      aligned_b_lane1 <= stream_b_lane1;
      aligned_mu_even <= head_mu_even;
      aligned_mu_odd <= head_mu_odd;
    end
  end

  // pair flags and decision bits ride past the aligned register, the four
  // interpolator stages and the three equalizer stages
  localparam int CARRY_STAGES = 8;

  logic               carry_valid [CARRY_STAGES];
  logic               carry_last [CARRY_STAGES];
  logic [3:0]         carry_neighbor_values [CARRY_STAGES];
  logic [3:0]         carry_neighbor_valid [CARRY_STAGES];
  logic [3:0]         carry_previous_values [CARRY_STAGES];
  logic [3:0]         carry_previous_valid [CARRY_STAGES];

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      for (int stage = 0; stage < CARRY_STAGES; stage++) begin
        carry_valid[stage] <= 1'b0;
      end
    end else if (advance) begin
      carry_valid[0] <= pair_take;
      for (int stage = 1; stage < CARRY_STAGES; stage++) begin
        carry_valid[stage] <= carry_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      carry_last[0] <= head_last;
      carry_neighbor_values[0] <= neighbor_values;
      carry_neighbor_valid[0] <= neighbor_valid;
      carry_previous_values[0] <= previous_values;
      carry_previous_valid[0] <= previous_valid;
      for (int stage = 1; stage < CARRY_STAGES; stage++) begin
        carry_last[stage] <= carry_last[stage-1];
        carry_neighbor_values[stage] <= carry_neighbor_values[stage-1];
        carry_neighbor_valid[stage] <= carry_neighbor_valid[stage-1];
        carry_previous_values[stage] <= carry_previous_values[stage-1];
        carry_previous_valid[stage] <= carry_previous_valid[stage-1];
      end
    end
  end

  // interpolators, both lanes of both readers
  logic [12:0] interpolated_a_lane0;
  logic [12:0] interpolated_a_lane1;
  logic [12:0] interpolated_b_lane0;
  logic [12:0] interpolated_b_lane1;

  farrow_lane u_farrow_a_lane0 (
    .clk     (clk),
    .advance (advance),
    .xm      (aligned_a_lane0[7:0]),
    .x0      (aligned_a_lane0[15:8]),
    .x1      (aligned_a_lane0[23:16]),
    .x2      (aligned_a_lane0[31:24]),
    .mu      (aligned_mu_even),
    .y       (interpolated_a_lane0)
  );

  farrow_lane u_farrow_a_lane1 (
    .clk     (clk),
    .advance (advance),
    .xm      (aligned_a_lane1[7:0]),
    .x0      (aligned_a_lane1[15:8]),
    .x1      (aligned_a_lane1[23:16]),
    .x2      (aligned_a_lane1[31:24]),
    .mu      (aligned_mu_odd),
    .y       (interpolated_a_lane1)
  );

  farrow_lane u_farrow_b_lane0 (
    .clk     (clk),
    .advance (advance),
    .xm      (aligned_b_lane0[7:0]),
    .x0      (aligned_b_lane0[15:8]),
    .x1      (aligned_b_lane0[23:16]),
    .x2      (aligned_b_lane0[31:24]),
    .mu      (aligned_mu_even),
    .y       (interpolated_b_lane0)
  );

  farrow_lane u_farrow_b_lane1 (
    .clk     (clk),
    .advance (advance),
    .xm      (aligned_b_lane1[7:0]),
    .x0      (aligned_b_lane1[15:8]),
    .x1      (aligned_b_lane1[23:16]),
    .x2      (aligned_b_lane1[31:24]),
    .mu      (aligned_mu_odd),
    .y       (interpolated_b_lane1)
  );

  // 2-D equalizer
  logic [11:0] equalized_lane0;
  logic [11:0] equalized_lane1;

  second_equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk            (clk),
    .sector_start   (sector_start),
    .taps_load      (settings_load),
    .advance        (advance),
    .pair_valid     (carry_valid[4]),
    .reader_a_lane0 (interpolated_a_lane0),
    .reader_a_lane1 (interpolated_a_lane1),
    .reader_b_lane0 (interpolated_b_lane0),
    .reader_b_lane1 (interpolated_b_lane1),
    .taps_a         (coefficients[119:60]),
    .taps_b         (coefficients[179:120]),
    .lane0_result   (equalized_lane0),
    .lane1_result   (equalized_lane1)
  );

  // canceller and LMS taps
  second_canceller u_canceller (
    .clk               (clk),
    .rst               (rst),
    .sector_start      (sector_start),
    .taps_load         (settings_load),
    .advance           (advance),
    .pair_valid        (carry_valid[CARRY_STAGES-1]),
    .pair_last         (carry_last[CARRY_STAGES-1]),
    .lane0_equalized   (equalized_lane0),
    .lane1_equalized   (equalized_lane1),
    .neighbor_values   (carry_neighbor_values[CARRY_STAGES-1]),
    .neighbor_valid    (carry_neighbor_valid[CARRY_STAGES-1]),
    .previous_values   (carry_previous_values[CARRY_STAGES-1]),
    .previous_valid    (carry_previous_valid[CARRY_STAGES-1]),
    .interference_taps (coefficients[209:180]),
    .target_taps       (target_taps),
    .step_shift        (step_shift),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .beat_data         (beat_data),
    .adapted_taps      (adapted_taps)
  );

  // skid buffer and detector port
  output_stage u_output (
    .clk          (clk),
    .rst          (rst),
    .sector_start (sector_start),
    .sector_abort (sector_abort),
    .push         (push),
    .push_data    (beat_data),
    .push_last    (beat_last),
    .room         (output_room),
    .sector_open  (sector_open),
    .det_valid    (det_valid),
    .det_ready    (det_ready),
    .det_last     (det_last),
    .det_data     (det_data),
    .beats_taken  (beats_taken),
    .output_done  (output_done)
  );

endmodule
