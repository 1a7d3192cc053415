module first_window_reader (
  input  logic             clk,
  input  logic             rst,
  input  logic             sector_start,
  input  logic             fetch_enable,
  input  logic [16:0]      read_pointer,
  input  logic             first_pair,
  input  logic [13:0]      window_words,
  output logic             even_req,
  output logic [6:0]       even_addr,
  input  logic             even_gnt,
  input  logic [63:0]      even_rdata,
  output logic             odd_req,
  output logic [6:0]       odd_addr,
  input  logic             odd_gnt,
  input  logic [63:0]      odd_rdata,
  output logic [13:0]      release_word,
  output logic             ready,
  output logic [4:0][7:0]  samples
);

  // next word to request on each bank, as a bank row
  logic [12:0] even_row;
  logic [12:0] odd_row;
  logic [13:0] even_word;
  logic [13:0] odd_word;

  assign even_word = {even_row, 1'b0};
  assign odd_word = {odd_row, 1'b1};
  assign even_addr = even_row[6:0];
  assign odd_addr = odd_row[6:0];

  // a word may replace word - 4 once the pointer has left it: n - 1 >= 8 * (word - 3)
  logic [16:0] pointer_reach;

  prefix_adder #(
    .WIDTH (17)
  ) reach_adder (
    .a        (read_pointer),
    .b        (17'd23),
    .carry_in (1'b0),
    .sum      (pointer_reach)
  );

  logic even_written;
  logic odd_written;
  logic even_short;
  logic odd_short;

  magnitude_compare #(
    .WIDTH (14)
  ) even_written_compare (
    .a    (even_word),
    .b    (window_words),
    .less (even_written)
  );

  magnitude_compare #(
    .WIDTH (14)
  ) odd_written_compare (
    .a    (odd_word),
    .b    (window_words),
    .less (odd_written)
  );

  magnitude_compare #(
    .WIDTH (17)
  ) even_reach_compare (
    .a    (pointer_reach),
    .b    ({even_word, 3'b000}),
    .less (even_short)
  );

  magnitude_compare #(
    .WIDTH (17)
  ) odd_reach_compare (
    .a    (pointer_reach),
    .b    ({odd_word, 3'b000}),
    .less (odd_short)
  );

  logic even_eligible;
  logic odd_eligible;

  assign even_eligible = fetch_enable && even_written && !even_short;
  assign odd_eligible = fetch_enable && odd_written && !odd_short;

  logic even_granted;
  logic odd_granted;

  assign even_granted = even_req && even_gnt;
  assign odd_granted = odd_req && odd_gnt;

  // requests come from flops and skip the cycle after a grant, which still leaves one word per cycle
  logic even_inflight;
  logic odd_inflight;
  logic even_inflight_slot;
  logic odd_inflight_slot;

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      even_row <= '0;
      odd_row <= '0;
      even_req <= 1'b0;
      odd_req <= 1'b0;
      even_inflight <= 1'b0;
      odd_inflight <= 1'b0;
    end else begin
      even_req <= !even_granted && even_eligible;
      odd_req <= !odd_granted && odd_eligible;
      even_inflight <= even_granted;
      odd_inflight <= odd_granted;
      if (even_granted) begin
        even_row <= even_row + 13'd1;
      end
      if (odd_granted) begin
        odd_row <= odd_row + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    even_inflight_slot <= even_row[0];
    odd_inflight_slot <= odd_row[0];
  end

  // line buffer, word w in slot w & 3
  logic [3:0][63:0] line;

  always_ff @(posedge clk) begin
    if (even_inflight) begin
      line[{even_inflight_slot, 1'b0}] <= even_rdata;
    end
    if (odd_inflight) begin
      line[{odd_inflight_slot, 1'b1}] <= odd_rdata;
    end
  end

  // every word below both request words is in the line buffer one cycle later
  logic        even_lower;
  logic [13:0] lowest_request;

  magnitude_compare #(
    .WIDTH (14)
  ) lowest_compare (
    .a    (even_word),
    .b    (odd_word),
    .less (even_lower)
  );

  assign lowest_request = even_lower ? even_word : odd_word;

  // the pair needs samples up to n + 3, so it is ready when n <= 8 * words present - 4
  logic [13:0] highest_present;
  logic        any_present;
  logic [16:0] pointer_limit;
  logic        pointer_beyond;

  prefix_adder #(
    .WIDTH (14)
  ) highest_adder (
    .a        (lowest_request),
    .b        ('1),
    .carry_in (1'b0),
    .sum      (highest_present)
  );

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      release_word <= '0;
      any_present <= 1'b0;
      pointer_limit <= '0;
    end else begin
      release_word <= lowest_request;
      any_present <= lowest_request != 14'd0;
      pointer_limit <= {highest_present, 3'b100};
    end
  end

  magnitude_compare #(
    .WIDTH (17)
  ) ready_compare (
    .a    (pointer_limit),
    .b    (read_pointer),
    .less (pointer_beyond)
  );

  assign ready = any_present && !pointer_beyond;

  // stage 0 alignment: samples n - 1 to n + 3, and sample -1 of the first pair reads as zero
  logic [31:0][7:0] line_samples;

  assign line_samples = line;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      samples[k] = line_samples[5'(read_pointer[4:0] + 5'(k) - 5'd1)];
    end
    if (first_pair) begin
      samples[0] = 8'd0;
    end
  end

endmodule
