module first_pass #(
  parameter int EQ_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         sector_start,
  input  logic         sector_abort,
  input  logic [16:0]  sector_length,
  input  logic [255:0] coefficients,
  input  logic [13:0]  window_words,
  output logic         fa_even_req,
  output logic [6:0]   fa_even_addr,
  input  logic         fa_even_gnt,
  input  logic [63:0]  fa_even_rdata,
  output logic         fa_odd_req,
  output logic [6:0]   fa_odd_addr,
  input  logic         fa_odd_gnt,
  input  logic [63:0]  fa_odd_rdata,
  output logic [13:0]  fa_release_word,
  output logic         first_neighbor_req,
  output logic [8:0]   first_neighbor_addr,
  input  logic         first_neighbor_gnt,
  input  logic [127:0] first_neighbor_rdata,
  output logic         first_previous_req,
  output logic [8:0]   first_previous_addr,
  input  logic         first_previous_gnt,
  input  logic [127:0] first_previous_rdata,
  output logic         phase_wen,
  output logic [5:0]   phase_waddr,
  output logic [63:0]  phase_wdata,
  input  logic [10:0]  phase_release,
  output logic [10:0]  phase_words,
  output logic         phase_done,
  output logic         first_done,
  output logic [15:0]  final_phase
);

  // static sector settings, held again here because their source registers sit far from this unit
  logic [29:0] interference_taps;
  logic [15:0] proportional_select;
  logic [15:0] integral_select;
  logic [11:0] target_taps;
  logic [9:0]  last_phase_word;
  logic [14:0] second_last_pair_index;
  logic [8:0]  last_decision_word;

  always_ff @(posedge clk) begin
    interference_taps <= coefficients[209:180];
    proportional_select <= 16'd1 << coefficients[213:210];
    integral_select <= 16'd1 << coefficients[217:214];
    target_taps <= coefficients[229:218];
    last_phase_word <= 10'((sector_length[15:1] - 15'd1) >> 5);
    second_last_pair_index <= sector_length[15:1] - 15'd2;
    last_decision_word <= 9'((sector_length - 17'd1) >> 7);
  end

  // sector progress
  logic [15:0] pair_index;
  logic [15:0] next_pair_index;
  logic        running;
  logic        first_pair;
  logic        last_pair;
  logic        advance;

  prefix_adder #(
    .WIDTH (16)
  ) pair_adder (
    .a        (pair_index),
    .b        (16'd0),
    .carry_in (1'b1),
    .sum      (next_pair_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (sector_start) begin
      running <= 1'b1;
    end else if (sector_abort || (advance && last_pair)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      pair_index <= '0;
      first_pair <= 1'b1;
      last_pair <= 1'b0;
    end else if (advance) begin
      pair_index <= next_pair_index;
      first_pair <= 1'b0;
      last_pair <= pair_index[14:0] == second_last_pair_index;
    end
  end

  // readers
  logic        fetch_enable;
  logic [16:0] read_pointer;
  logic        window_ready;
  logic [4:0][7:0] window_samples;
  logic        neighbor_ready;
  logic [4:0]  neighbor_bits;
  logic        previous_ready;
  logic [4:0]  previous_bits;

  assign fetch_enable = running && !sector_abort;

  first_window_reader window_reader (
    .clk          (clk),
    .rst          (rst),
    .sector_start (sector_start),
    .fetch_enable (fetch_enable),
    .read_pointer (read_pointer),
    .first_pair   (first_pair),
    .window_words (window_words),
    .even_req     (fa_even_req),
    .even_addr    (fa_even_addr),
    .even_gnt     (fa_even_gnt),
    .even_rdata   (fa_even_rdata),
    .odd_req      (fa_odd_req),
    .odd_addr     (fa_odd_addr),
    .odd_gnt      (fa_odd_gnt),
    .odd_rdata    (fa_odd_rdata),
    .release_word (fa_release_word),
    .ready        (window_ready),
    .samples      (window_samples)
  );

  first_bit_reader neighbor_reader (
    .clk          (clk),
    .rst          (rst),
    .sector_start (sector_start),
    .fetch_enable (fetch_enable),
    .pair_index   (pair_index[14:0]),
    .last_word    (last_decision_word),
    .req          (first_neighbor_req),
    .addr         (first_neighbor_addr),
    .gnt          (first_neighbor_gnt),
    .rdata        (first_neighbor_rdata),
    .ready        (neighbor_ready),
    .bits         (neighbor_bits)
  );

  first_bit_reader previous_reader (
    .clk          (clk),
    .rst          (rst),
    .sector_start (sector_start),
    .fetch_enable (fetch_enable),
    .pair_index   (pair_index[14:0]),
    .last_word    (last_decision_word),
    .req          (first_previous_req),
    .addr         (first_previous_addr),
    .gnt          (first_previous_gnt),
    .rdata        (first_previous_rdata),
    .ready        (previous_ready),
    .bits         (previous_bits)
  );

  // one enable for every loop stage: it is high only when a pair enters stage 0
  logic        phase_blocked;
  logic signed [15:0] tau;

  assign advance = running && !sector_start && !sector_abort && window_ready && neighbor_ready && previous_ready && !phase_blocked;

  // stage 0: samples n - 1 to n + 3, phase, decision bits
  logic [10:0] stage_valid;
  logic [4:0][7:0] samples;
  logic [9:0]  mu;
  logic [3:0]  neighbor_stage0;
  logic [3:0]  previous_stage0;
  logic        first_stage0;
  logic        last_stage0;

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[9:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      samples <= window_samples;
      mu <= tau[9:0];
      neighbor_stage0 <= neighbor_bits[4:1];
      previous_stage0 <= previous_bits[3:0];
      first_stage0 <= first_pair;
      last_stage0 <= last_pair;
    end
  end

  // stages 1 to 4: interpolation
  logic signed [12:0] y0;
  logic signed [12:0] y1;

  farrow_lane lane0 (
    .clk     (clk),
    .advance (advance),
    .xm      (samples[0]),
    .x0      (samples[1]),
    .x1      (samples[2]),
    .x2      (samples[3]),
    .mu      (mu),
    .y       (y0)
  );

  farrow_lane lane1 (
    .clk     (clk),
    .advance (advance),
    .xm      (samples[1]),
    .x0      (samples[2]),
    .x1      (samples[3]),
    .x2      (samples[4]),
    .mu      (mu),
    .y       (y1)
  );

  // decision bits follow the pair to stages 5 and 8
  logic [3:0] neighbor_stage [1:4];
  logic       last_stage [1:4];
  logic [3:0] previous_stage [1:7];
  logic       first_stage [1:7];

  always_ff @(posedge clk) begin
    if (advance) begin
      neighbor_stage[1] <= neighbor_stage0;
      last_stage[1] <= last_stage0;
      previous_stage[1] <= previous_stage0;
      first_stage[1] <= first_stage0;
      for (int s = 2; s <= 4; s++) begin
        neighbor_stage[s] <= neighbor_stage[s - 1];
        last_stage[s] <= last_stage[s - 1];
      end
      for (int s = 2; s <= 7; s++) begin
        previous_stage[s] <= previous_stage[s - 1];
        first_stage[s] <= first_stage[s - 1];
      end
    end
  end

  // stage 5: z[k] = y[k] - (g0 dn[k+1] + g1 dn[k] + g2 dn[k-1]), with dn[2j - 1 + i] from neighbor_stage[4][i]
  logic [3:0] neighbor_present;

  assign neighbor_present = {!last_stage[4], 2'b11, !first_stage[4]};

  logic [13:0] z0_next;
  logic [13:0] z1_next;
  logic signed [13:0] z0;
  logic signed [13:0] z1;

  first_interference lane0_interference (
    .y        (y0),
    .taps     (interference_taps),
    .bits     (neighbor_stage[4][2:0]),
    .present  (neighbor_present[2:0]),
    .z        (z0_next)
  );

  first_interference lane1_interference (
    .y        (y1),
    .taps     (interference_taps),
    .bits     (neighbor_stage[4][3:1]),
    .present  (neighbor_present[3:1]),
    .z        (z1_next)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      z0 <= z0_next;
      z1 <= z1_next;
    end
  end

  // stages 6 and 7: equalizer
  logic signed [11:0] e0;
  logic signed [11:0] e1;

  first_equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) equalizer (
    .clk          (clk),
    .rst          (rst),
    .sector_start (sector_start),
    .advance      (advance),
    .valid        (stage_valid[5]),
    .weights      (coefficients[59:0]),
    .z0           (z0),
    .z1           (z1),
    .e0           (e0),
    .e1           (e1)
  );

  // stages 8 and 9: target, error and timing error
  logic signed [15:0] q;

  first_detector detector (
    .clk           (clk),
    .rst           (rst),
    .sector_start  (sector_start),
    .advance       (advance),
    .valid         (stage_valid[7]),
    .targets       (target_taps),
    .previous_bits (previous_stage[7]),
    .first_pair    (first_stage[7]),
    .e0            (e0),
    .e1            (e1),
    .q             (q)
  );

  // stage 10: loop filter
  logic signed [9:0] u;

  loop_filter filter (
    .clk                 (clk),
    .rst                 (rst),
    .sector_start        (sector_start),
    .advance             (advance),
    .valid               (stage_valid[9]),
    .proportional_select (proportional_select),
    .integral_select     (integral_select),
    .q                   (q),
    .u                   (u)
  );

  // stage 11: phase accumulator and read pointer
  loop_accumulator accumulator (
    .clk          (clk),
    .rst          (rst),
    .sector_start (sector_start),
    .advance      (advance),
    .u            (u),
    .tau          (tau),
    .read_pointer (read_pointer)
  );

  // phase history
  first_phase_writer phase_writer (
    .clk           (clk),
    .rst           (rst),
    .sector_start  (sector_start),
    .advance       (advance),
    .pair_index    (pair_index[14:0]),
    .last_pair     (last_pair),
    .last_word     (last_phase_word),
    .tau           (tau),
    .phase_release (phase_release),
    .blocked       (phase_blocked),
    .phase_wen     (phase_wen),
    .phase_waddr   (phase_waddr),
    .phase_wdata   (phase_wdata),
    .phase_words   (phase_words),
    .phase_done    (phase_done)
  );

  assign first_done = phase_done;

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      final_phase <= '0;
    end else if (advance) begin
      final_phase <= tau;
    end
  end

  // loop latency check: the u applied at an advance belongs to the pair 11 advances behind stage 0
  logic [3:0] pair_tag [0:10];
  logic       checking;
  logic       advance_before;
  logic [16:0] pointer_before;
  logic [15:0] tau_before;

  always_ff @(posedge clk) begin
    if (advance) begin
      pair_tag[0] <= pair_index[3:0];
      for (int s = 1; s <= 10; s++) begin
        pair_tag[s] <= pair_tag[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    checking <= !rst && !sector_start;
    advance_before <= advance;
    pointer_before <= read_pointer;
    tau_before <= tau;
  end

  always_ff @(posedge clk) begin
    if (!rst && advance) begin
      assert (stage_valid[10] == (pair_index >= 16'd11))
        else $error("loop latency: stage 10 valid with pair %0d at stage 0", pair_index);
      assert (!stage_valid[10] || pair_tag[10] == 4'(pair_index - 16'd11))
        else $error("loop latency: stage 10 holds pair tag %0d with pair %0d at stage 0", pair_tag[10], pair_index);
    end
    if (checking && !advance_before) begin
      assert (read_pointer == pointer_before && tau == tau_before)
        else $error("read pointer written outside stage 11");
    end
    if (!rst) begin
      assert ($signed({1'b0, read_pointer}) == $signed({1'b0, pair_index, 1'b0}) + 18'(tau >>> 10))
        else $error("read pointer %0d does not match pair %0d and tau %0d", read_pointer, pair_index, tau);
    end
  end

endmodule
