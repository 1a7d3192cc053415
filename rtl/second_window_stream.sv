module second_window_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        sector_start,
  input  logic        running,
  input  logic [13:0] window_words,
  output logic        even_req,
  output logic [6:0]  even_addr,
  input  logic        even_gnt,
  input  logic [63:0] even_rdata,
  output logic        odd_req,
  output logic [6:0]  odd_addr,
  input  logic        odd_gnt,
  input  logic [63:0] odd_rdata,
  input  logic        head_valid,
  input  logic [14:0] start_word,
  input  logic [14:0] next_word,
  input  logic [14:0] word_limit,
  input  logic [2:0]  byte_offset,
  input  logic [1:0]  lane_step,
  input  logic        pair_take,
  output logic        ready,
  output logic [31:0] lane0_samples,
  output logic [31:0] lane1_samples,
  output logic [13:0] fetch_word
);

  // The line buffer may hold the words of the oldest pair still to come and
  // those up to three beyond its first. A request is decided a cycle ahead for
  // both outcomes of the current one, so the arbiter input comes from flops.
  logic [14:0] base_limit;
  logic [14:0] fetch_limit;
  logic [13:0] following_word;
  logic        current_written;
  logic        following_written;
  logic        current_room;
  logic        following_room;
  logic [13:0] fill_word;
  logic        pending;
  logic        fetch_wanted;
  logic        granted;

  assign fetch_limit = head_valid ? word_limit : base_limit;
  assign even_req = fetch_wanted && !fetch_word[0];
  assign odd_req = fetch_wanted && fetch_word[0];
  assign even_addr = fetch_word[7:1];
  assign odd_addr = fetch_word[7:1];
  assign granted = (even_req && even_gnt) || (odd_req && odd_gnt);

  magnitude_compare #(
    .WIDTH (14)
  ) current_written_compare (
    .a    (fetch_word),
    .b    (window_words),
    .less (current_written)
  );

  magnitude_compare #(
    .WIDTH (14)
  ) following_written_compare (
    .a    (following_word),
    .b    (window_words),
    .less (following_written)
  );

  magnitude_compare #(
    .WIDTH (15)
  ) current_room_compare (
    .a    ({1'b0, fetch_word}),
    .b    (fetch_limit),
    .less (current_room)
  );

  magnitude_compare #(
    .WIDTH (15)
  ) following_room_compare (
    .a    ({1'b0, following_word}),
    .b    (fetch_limit),
    .less (following_room)
  );

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      fetch_word <= 14'd0;
      following_word <= 14'd1;
      fill_word <= 14'd0;
      base_limit <= 15'd4;
      pending <= 1'b0;
      fetch_wanted <= 1'b0;
    end else begin
      if (granted) begin
        fetch_wanted <= running && following_written && following_room;
      end else begin
        fetch_wanted <= running && current_written && current_room;
      end
      pending <= granted;
      if (granted) begin
        fetch_word <= following_word;
        following_word <= following_word + 14'd1;
      end
      if (pending) begin
        fill_word <= fill_word + 14'd1;
      end
      if (pair_take) begin
        base_limit <= word_limit;
      end
    end
  end

  // slot parity equals bank parity, so each slot takes one bank's data
  logic [63:0] slots [4];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (pending && fill_word[1:0] == 2'(slot)) begin
        slots[slot] <= slot[0] ? odd_rdata : even_rdata;
      end
    end
  end

  // a pair is ready when its second word is filled or lies before the sector
  logic filled;

  magnitude_compare #(
    .WIDTH (14)
  ) filled_compare (
    .a    (next_word[13:0]),
    .b    (fill_word),
    .less (filled)
  );

  assign ready = next_word[14] || filled;

  // alignment, samples n-1 to n+4 of the pair
  logic [63:0]  low_word;
  logic [63:0]  high_word;
  logic [127:0] line;
  logic [47:0]  window;

  assign low_word = start_word[14] ? 64'd0 : slots[start_word[1:0]];
  assign high_word = next_word[14] ? 64'd0 : slots[next_word[1:0]];
  assign line = {high_word, low_word};
  assign window = line[8*byte_offset +: 48];
  assign lane0_samples = window[31:0];

  always_comb begin
    case (lane_step)
      2'd0: lane1_samples = window[31:0];
      2'd1: lane1_samples = window[39:8];
      default: lane1_samples = window[47:16];
    endcase
  end

endmodule
