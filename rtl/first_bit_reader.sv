module first_bit_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         sector_start,
  input  logic         fetch_enable,
  input  logic [14:0]  pair_index,
  input  logic [8:0]   last_word,
  output logic         req,
  output logic [8:0]   addr,
  input  logic         gnt,
  input  logic [127:0] rdata,
  output logic         ready,
  output logic [4:0]   bits
);

  // next word to fetch, 0 to 513
  logic [9:0] fetch_word;

  assign addr = fetch_word[8:0];

  // word w replaces word w - 2 once pair j no longer needs it: j >= 64 * w - 63, or j + 63 >= 64 * w
  logic [15:0] pair_reach;
  logic        slot_busy;
  logic        beyond_sector;

  prefix_adder #(
    .WIDTH (16)
  ) reach_adder (
    .a        ({1'b0, pair_index}),
    .b        (16'd63),
    .carry_in (1'b0),
    .sum      (pair_reach)
  );

  magnitude_compare #(
    .WIDTH (16)
  ) slot_compare (
    .a    (pair_reach),
    .b    ({fetch_word, 6'd0}),
    .less (slot_busy)
  );

  assign beyond_sector = fetch_word > {1'b0, last_word};

  logic slot_free;

  assign slot_free = !slot_busy;

  logic granted;

  assign granted = req && gnt;

  // words past the last loaded one hold only bits at or above L, so they are skipped without a read
  logic inflight;
  logic inflight_slot;

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      fetch_word <= '0;
      req <= 1'b0;
      inflight <= 1'b0;
    end else begin
      req <= !granted && fetch_enable && slot_free && !beyond_sector;
      inflight <= granted;
      if (granted || (fetch_enable && slot_free && beyond_sector)) begin
        fetch_word <= fetch_word + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    inflight_slot <= fetch_word[0];
  end

  // line buffer, word w in slot w & 1
  logic [1:0][127:0] line;

  always_ff @(posedge clk) begin
    if (inflight) begin
      line[inflight_slot] <= rdata;
    end
  end

  // every word below fetch_word is present one cycle later, and pair j needs words up to (j + 1) >> 6
  logic [9:0]  highest_present;
  logic        any_present;
  logic [15:0] pair_limit;
  logic        pair_beyond;

  prefix_adder #(
    .WIDTH (10)
  ) highest_adder (
    .a        (fetch_word),
    .b        ('1),
    .carry_in (1'b0),
    .sum      (highest_present)
  );

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      any_present <= 1'b0;
      pair_limit <= '0;
    end else begin
      any_present <= fetch_word != 10'd0;
      pair_limit <= {highest_present, 6'd62};
    end
  end

  magnitude_compare #(
    .WIDTH (16)
  ) ready_compare (
    .a    (pair_limit),
    .b    ({1'b0, pair_index}),
    .less (pair_beyond)
  );

  assign ready = any_present && !pair_beyond;

  // bits 2j - 2 to 2j + 2
  logic [255:0] line_bits;

  assign line_bits = line;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      bits[i] = line_bits[8'({pair_index[6:0], 1'b0} + 8'(i) - 8'd2)];
    end
  end

endmodule
