module smoother_end_check #(
  parameter bit SHARED_READS = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sector_start,
  input  logic        running,
  input  logic [14:0] next_last_pair,
  input  logic        word_written,
  input  logic        last_written,
  input  logic [63:0] read_data,
  input  logic [63:0] mutant_read_data,
  input  logic        head_take
);

  // second pass context: the sector settings, the phase-history counts and the memory
  logic        in_sector;
  logic        settled;
  logic [14:0] last_pair;
  logic [10:0] phase_count;
  logic        phase_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_sector <= 1'b0;
    end else if (sector_start) begin
      in_sector <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      last_pair <= next_last_pair;
      settled <= 1'b0;
      phase_count <= 11'd0;
      phase_complete <= 1'b0;
    end else begin
      settled <= 1'b1;
      phase_count <= phase_count + {10'd0, word_written};
      phase_complete <= phase_complete || last_written;
    end
  end

  logic [11:0] last_point;
  logic [9:0]  last_word;

  assign last_point = last_pair[14:3];
  assign last_word = last_pair[14:5];

  // smoothers, the original and the mutant, each with its own position stage
  logic        original_req;
  logic [5:0]  original_addr;
  logic [10:0] original_release;
  logic        original_sum_valid;
  logic [22:0] original_first_sum;
  logic        original_slope_valid;
  logic [16:0] original_slope;
  logic        original_slope_take;
  logic        mutant_req;
  logic [5:0]  mutant_addr;
  logic [10:0] mutant_release;
  logic        mutant_sum_valid;
  logic [22:0] mutant_first_sum;
  logic        mutant_slope_valid;
  logic [16:0] mutant_slope;
  logic        mutant_slope_take;
  logic [63:0] original_rdata;
  logic [63:0] mutant_rdata;

  smoother u_original (
    .clk           (clk),
    .rst           (rst),
    .sector_start  (sector_start),
    .running       (running),
    .last_pair     (last_pair),
    .phase_words   (phase_count),
    .phase_done    (phase_complete),
    .phase_req     (original_req),
    .phase_addr    (original_addr),
    .phase_rdata   (original_rdata),
    .phase_release (original_release),
    .sum_valid     (original_sum_valid),
    .first_sum     (original_first_sum),
    .slope_valid   (original_slope_valid),
    .slope         (original_slope),
    .slope_take    (original_slope_take)
  );

  smoother_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .sector_start  (sector_start),
    .running       (running),
    .last_pair     (last_pair),
    .phase_words   (phase_count),
    .phase_done    (phase_complete),
    .phase_req     (mutant_req),
    .phase_addr    (mutant_addr),
    .phase_rdata   (mutant_rdata),
    .phase_release (mutant_release),
    .sum_valid     (mutant_sum_valid),
    .first_sum     (mutant_first_sum),
    .slope_valid   (mutant_slope_valid),
    .slope         (mutant_slope),
    .slope_take    (mutant_slope_take)
  );

  logic        original_head_valid;
  logic [14:0] original_start_word;
  logic [14:0] original_next_word;
  logic [14:0] original_word_limit;
  logic [2:0]  original_byte_offset;
  logic [1:0]  original_lane_step;
  logic [9:0]  original_mu_even;
  logic [9:0]  original_mu_odd;
  logic [5:0]  original_bit_offset;
  logic        original_bit_cross;
  logic        original_bit_shift;
  logic        original_first;
  logic        original_last;
  logic        mutant_head_valid;
  logic [14:0] mutant_start_word;
  logic [14:0] mutant_next_word;
  logic [14:0] mutant_word_limit;
  logic [2:0]  mutant_byte_offset;
  logic [1:0]  mutant_lane_step;
  logic [9:0]  mutant_mu_even;
  logic [9:0]  mutant_mu_odd;
  logic [5:0]  mutant_bit_offset;
  logic        mutant_bit_cross;
  logic        mutant_bit_shift;
  logic        mutant_first;
  logic        mutant_last;

  second_position u_original_position (
    .clk              (clk),
    .rst              (rst),
    .sector_start     (sector_start),
    .last_pair        (last_pair),
    .sum_valid        (original_sum_valid),
    .first_sum        (original_first_sum),
    .slope_valid      (original_slope_valid),
    .slope            (original_slope),
    .slope_take       (original_slope_take),
    .head_take        (head_take),
    .head_valid       (original_head_valid),
    .head_start_word  (original_start_word),
    .head_next_word   (original_next_word),
    .head_word_limit  (original_word_limit),
    .head_byte_offset (original_byte_offset),
    .head_lane_step   (original_lane_step),
    .head_mu_even     (original_mu_even),
    .head_mu_odd      (original_mu_odd),
    .head_bit_offset  (original_bit_offset),
    .head_bit_cross   (original_bit_cross),
    .head_bit_shift   (original_bit_shift),
    .head_first       (original_first),
    .head_last        (original_last)
  );

  second_position u_mutant_position (
    .clk              (clk),
    .rst              (rst),
    .sector_start     (sector_start),
    .last_pair        (last_pair),
    .sum_valid        (mutant_sum_valid),
    .first_sum        (mutant_first_sum),
    .slope_valid      (mutant_slope_valid),
    .slope            (mutant_slope),
    .slope_take       (mutant_slope_take),
    .head_take        (head_take),
    .head_valid       (mutant_head_valid),
    .head_start_word  (mutant_start_word),
    .head_next_word   (mutant_next_word),
    .head_word_limit  (mutant_word_limit),
    .head_byte_offset (mutant_byte_offset),
    .head_lane_step   (mutant_lane_step),
    .head_mu_even     (mutant_mu_even),
    .head_mu_odd      (mutant_mu_odd),
    .head_bit_offset  (mutant_bit_offset),
    .head_bit_cross   (mutant_bit_cross),
    .head_bit_shift   (mutant_bit_shift),
    .head_first       (mutant_first),
    .head_last        (mutant_last)
  );

  // Both smoothers read one memory, so two reads of one address in one cycle
  // return the same word. Reads at different addresses or in different cycles
  // are left free, because the first pass may have rewritten the word.
  logic [5:0] original_read_address;
  logic [5:0] mutant_read_address;

  always_ff @(posedge clk) begin
    original_read_address <= original_addr;
    mutant_read_address <= mutant_addr;
  end

  assign original_rdata = read_data;
  assign mutant_rdata = mutant_read_data;

  always_comb begin
    if (SHARED_READS && u_original.pending && u_mutant.pending && original_read_address == mutant_read_address) begin
      assume (mutant_read_data == read_data);
    end
  end

  // the second pass runs only inside a sector of a legal length, and takes a
  // pair only from a valid head
  always_comb begin
    assume (!running || in_sector);
    assume (!in_sector || (last_pair >= 15'd31));
    assume (!head_take || (running && original_head_valid));
    assume (!word_written || phase_count < 11'd1024);
  end

  // slopes the position stage has taken, from its own state
  logic [12:0] original_taken;
  logic [12:0] original_made;

  always_comb begin
    if (!u_original_position.started) begin
      original_taken = 13'd0;
    end else if (u_original_position.finished) begin
      original_taken = {1'b0, last_point} + 13'd1;
    end else if (u_original_position.source_valid) begin
      original_taken = {1'b0, u_original_position.pair_index[14:3]} + 13'd1;
    end else begin
      original_taken = {1'b0, u_original_position.pair_index[14:3]};
    end
    original_made = u_original.point_index - {12'd0, u_original.slope_valid};
  end

  // expected point indices of a smoother
  function automatic logic [11:0] ahead_of(input logic [12:0] point_index, input logic [11:0] last);
    return ({1'b0, point_index} + 14'd64 < {2'b00, last}) ? 12'(point_index + 13'd64) : last;
  endfunction

  function automatic logic [11:0] behind_of(input logic [12:0] point_index);
    return (point_index >= 13'd65) ? 12'(point_index - 13'd64) : 12'd0;
  endfunction

  logic ended;
  logic tail;

  assign ended = u_original.slopes_done;
  assign tail = u_original_position.started
                && (u_original_position.finished
                    || (u_original_position.source_valid && u_original_position.pair_index[14:3] == last_point));

  // reads in flight, per smoother
  logic original_first_read;
  logic mutant_first_read;

  assign original_first_read = (u_original.phase_req && u_original.read_kind == 2'd0)
                               || (u_original.pending && u_original.pending_kind == 2'd0) || u_original.staged;
  assign mutant_first_read = (u_mutant.phase_req && u_mutant.read_kind == 2'd0)
                             || (u_mutant.pending && u_mutant.pending_kind == 2'd0) || u_mutant.staged;

  // outputs
  always_comb begin
    assert (mutant_slope_take == original_slope_take);
    assert (mutant_head_valid == original_head_valid);
    assert (mutant_start_word == original_start_word);
    assert (mutant_next_word == original_next_word);
    assert (mutant_word_limit == original_word_limit);
    assert (mutant_byte_offset == original_byte_offset);
    assert (mutant_lane_step == original_lane_step);
    assert (mutant_mu_even == original_mu_even);
    assert (mutant_mu_odd == original_mu_odd);
    assert (mutant_bit_offset == original_bit_offset);
    assert (mutant_bit_cross == original_bit_cross);
    assert (mutant_bit_shift == original_bit_shift);
    assert (mutant_first == original_first);
    assert (mutant_last == original_last);
    assert (mutant_release == original_release || ended);
    assert (!ended || phase_complete || {1'b0, last_word} < phase_count);
  end

  // invariants: both position stages alike
  always_comb begin
    if (INVARIANTS) begin
      assert (u_mutant_position.source_valid == u_original_position.source_valid);
      assert (u_mutant_position.started == u_original_position.started);
      assert (u_mutant_position.finished == u_original_position.finished);
      assert (u_mutant_position.pair_index == u_original_position.pair_index);
      assert (u_mutant_position.accumulator == u_original_position.accumulator);
      assert (u_mutant_position.slope_current == u_original_position.slope_current);
      assert (u_mutant_position.offset_valid == u_original_position.offset_valid);
      assert (u_mutant_position.ts_even == u_original_position.ts_even);
      assert (u_mutant_position.ts_odd == u_original_position.ts_odd);
      assert (u_mutant_position.offset_index == u_original_position.offset_index);
      assert (u_mutant_position.offset_first == u_original_position.offset_first);
    end
  end

  // invariants: the original smoother and its position stage
  always_comb begin
    if (INVARIANTS) begin
      if (!in_sector || !settled) begin
        assert (u_original.point_index == 13'd0 && !u_original.slopes_done && !u_original.slope_valid);
        assert (u_original.first_word == 5'd0 && !u_original.sum_valid && !u_original.summed && !u_original.staged);
        assert (!u_original.phase_req && !u_original.pending && !u_original.ahead_loaded && !u_original.behind_loaded);
        assert (!u_original_position.started && !u_original_position.offset_valid && !u_original_position.head_valid);
      end
      assert (u_original.point_index <= {1'b0, last_point} + 13'd1 || !in_sector);
      assert (ended == (u_original.point_index == {1'b0, last_point} + 13'd1) || !in_sector);
      assert (original_taken == original_made || !in_sector);
      assert (u_original_position.finished || u_original_position.pair_index <= last_pair || !in_sector);
      assert (!u_original_position.finished || u_original_position.pair_index == last_pair + 15'd1 || !in_sector);
      assert (!u_original_position.finished || !u_original_position.source_valid);
      assert (u_original_position.started || (!u_original_position.source_valid && !u_original_position.finished
                                              && u_original_position.pair_index == 15'd0));
      assert (!ended || u_original.ahead_loaded);
      assert (!ended || u_original.ahead_tag == last_word);
    end
  end

  // invariants: both smoothers
  logic [1:0] first_read;
  logic [1:0] ahead_loaded;
  logic [1:0] behind_loaded;
  logic [1:0] ahead_in_flight;
  logic [1:0] behind_in_flight;
  logic [1:0] req;
  logic [1:0] pending;
  logic [1:0][1:0] read_kind;
  logic [1:0][1:0] pending_kind;
  logic [1:0][9:0] read_word;
  logic [1:0][9:0] pending_word;
  logic [1:0][9:0] ahead_tag;
  logic [1:0][9:0] behind_tag;
  logic [1:0][12:0] point_index;
  logic [1:0][11:0] ahead_point;
  logic [1:0][11:0] behind_point;
  logic [1:0] first_phase;

  assign first_read = {mutant_first_read, original_first_read};
  assign ahead_loaded = {u_mutant.ahead_loaded, u_original.ahead_loaded};
  assign behind_loaded = {u_mutant.behind_loaded, u_original.behind_loaded};
  assign req = {u_mutant.phase_req, u_original.phase_req};
  assign pending = {u_mutant.pending, u_original.pending};
  assign read_kind = {u_mutant.read_kind, u_original.read_kind};
  assign pending_kind = {u_mutant.pending_kind, u_original.pending_kind};
  assign read_word = {u_mutant.read_word, u_original.read_word};
  assign pending_word = {u_mutant.pending_word, u_original.pending_word};
  assign ahead_tag = {u_mutant.ahead_tag, u_original.ahead_tag};
  assign behind_tag = {u_mutant.behind_tag, u_original.behind_tag};
  assign point_index = {u_mutant.point_index, u_original.point_index};
  assign ahead_point = {u_mutant.ahead_point, u_original.ahead_point};
  assign behind_point = {u_mutant.behind_point, u_original.behind_point};
  assign first_phase = {u_mutant.first_phase, u_original.first_phase};

  for (genvar copy = 0; copy < 2; copy++) begin : each_smoother
    logic ahead_word_ok;
    logic behind_word_ok;
    logic available_ok;
    logic ahead_hit;
    logic behind_hit;
    logic ahead_read;
    logic behind_read;

    assign ahead_hit = ahead_loaded[copy] && ahead_tag[copy] == ahead_point[copy][11:2];
    assign behind_hit = behind_loaded[copy] && behind_tag[copy] == behind_point[copy][11:2];
    assign ahead_read = (req[copy] && read_kind[copy] == 2'd1) || (pending[copy] && pending_kind[copy] == 2'd1);
    assign behind_read = (req[copy] && read_kind[copy] == 2'd2) || (pending[copy] && pending_kind[copy] == 2'd2);

    assign ahead_word_ok = (!req[copy] || read_kind[copy] != 2'd1 || read_word[copy] == ahead_point[copy][11:2])
                           && (!pending[copy] || pending_kind[copy] != 2'd1 || pending_word[copy] == ahead_point[copy][11:2]);
    assign behind_word_ok = (!req[copy] || read_kind[copy] != 2'd2 || read_word[copy] == behind_point[copy][11:2])
                            && (!pending[copy] || pending_kind[copy] != 2'd2 || pending_word[copy] == behind_point[copy][11:2]);
    assign available_ok = (!ahead_loaded[copy] || phase_complete || {1'b0, ahead_tag[copy]} < phase_count)
                          && (!req[copy] || read_kind[copy] != 2'd1 || phase_complete || {1'b0, read_word[copy]} < phase_count)
                          && (!pending[copy] || pending_kind[copy] != 2'd1 || phase_complete || {1'b0, pending_word[copy]} < phase_count);

    always_comb begin
      if (INVARIANTS) begin
        assert (!first_read[copy] || (!ahead_loaded[copy] && !behind_loaded[copy]));
        assert (!first_phase[copy] || (!ahead_loaded[copy] && !behind_loaded[copy] && point_index[copy] == 13'd0));
        assert (!first_phase[copy] || !req[copy] || read_kind[copy] == 2'd0);
        assert (!first_phase[copy] || !pending[copy] || pending_kind[copy] == 2'd0);
        assert (!req[copy] || read_kind[copy] != 2'd3);
        assert (!pending[copy] || pending_kind[copy] != 2'd3);
        assert (!ahead_read || !ahead_hit);
        assert (!behind_read || !behind_hit);
        assert (!(req[copy] && pending[copy]) || (read_kind[copy] == 2'd0 && pending_kind[copy] == 2'd0));
        assert (ahead_word_ok);
        assert (behind_word_ok);
        assert (available_ok);
        assert (!settled || !in_sector || ahead_point[copy] == ahead_of(point_index[copy], last_point));
        assert (behind_point[copy] == behind_of(point_index[copy]) || !in_sector);
      end
    end
  end

  // invariants: the smoothers alike until the original has made its last slope
  always_comb begin
    if (INVARIANTS) begin
      assert (u_mutant.first_word == u_original.first_word);
      assert (u_mutant.sum_valid == u_original.sum_valid);
      assert (u_mutant.first_sum == u_original.first_sum);
      assert (u_mutant.staged == u_original.staged);
      assert (u_mutant.summed == u_original.summed);
      assert (!u_original.summed || (u_mutant.summed_word == u_original.summed_word && u_mutant.summed_final == u_original.summed_final));
      assert (!u_original.staged || (u_mutant.staged_inside == u_original.staged_inside
                                     && u_mutant.staged_origin == u_original.staged_origin
                                     && u_mutant.staged_final == u_original.staged_final
                                     && u_mutant.behind_data == u_original.behind_data));
      if (!ended) begin
        assert (u_mutant.point_index == u_original.point_index);
        assert (u_mutant.behind_point == u_original.behind_point);
        assert (u_mutant.slope_valid == u_original.slope_valid);
        assert (!u_original.slope_valid || u_mutant.slope == u_original.slope);
        assert (u_mutant.phase_release == u_original.phase_release);
        assert (u_mutant.phase_req == u_original.phase_req);
        assert (u_mutant.phase_addr == u_original.phase_addr);
        assert (u_mutant.pending == u_original.pending);
        assert (!u_original.phase_req || u_mutant.read_kind == u_original.read_kind);
        assert (!u_original.phase_req || u_original.read_kind == 2'd0 || u_mutant.read_word == u_original.read_word);
        assert (!u_original.pending || u_mutant.pending_kind == u_original.pending_kind);
        assert (!u_original.pending || u_original.pending_kind == 2'd0 || u_mutant.pending_word == u_original.pending_word);
        assert (!u_original.pending || mutant_read_address == original_read_address);
        assert (!u_original.phase_req || u_original.read_kind != 2'd0
                || (u_mutant.read_inside == u_original.read_inside
                    && u_mutant.read_origin == u_original.read_origin
                    && u_mutant.read_final == u_original.read_final));
        assert (!u_original.pending || u_original.pending_kind != 2'd0
                || (u_mutant.pending_inside == u_original.pending_inside
                    && u_mutant.pending_origin == u_original.pending_origin
                    && u_mutant.pending_final == u_original.pending_final));
        assert (u_mutant.ahead_loaded == u_original.ahead_loaded);
        assert (u_mutant.behind_loaded == u_original.behind_loaded);
        assert (!u_original.ahead_loaded || (u_mutant.ahead_tag == u_original.ahead_tag && u_mutant.ahead_data == u_original.ahead_data));
        assert (!u_original.behind_loaded || (u_mutant.behind_tag == u_original.behind_tag && u_mutant.behind_data == u_original.behind_data));
        assert (!settled || u_mutant.ahead_point == u_original.ahead_point);
      end else begin
        assert (u_mutant.point_index == u_original.point_index || u_mutant.point_index == u_original.point_index + 13'd1);
        assert (!u_original.slope_valid || (u_mutant.slope_valid && u_mutant.slope == u_original.slope
                                            && u_mutant.point_index == u_original.point_index));
        assert (u_original.slope_valid || tail);
        assert (u_mutant.point_index == u_original.point_index || (u_mutant.slope_valid && !u_original.slope_valid));
        assert (!u_original.phase_req && !u_original.pending);
        assert (!u_original.first_phase && u_original.behind_loaded);
        assert (u_mutant.ahead_loaded && u_mutant.behind_loaded);
      end
    end
  end

endmodule
