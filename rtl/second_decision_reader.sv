module second_decision_reader #(
  parameter int FIRST_BIT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         sector_start,
  input  logic         running,
  input  logic [9:0]   last_word,
  output logic         req,
  output logic [8:0]   addr,
  input  logic         gnt,
  input  logic [127:0] rdata,
  input  logic [5:0]   bit_offset,
  input  logic         bit_cross,
  input  logic         bit_shift,
  input  logic         first,
  input  logic         last,
  input  logic         pair_take,
  output logic         ready,
  output logic [3:0]   bit_values,
  output logic [3:0]   bit_valid
);

  // low word holds bit 2j - 2 of the pair, high word the one after
  logic [127:0] low_bits;
  logic [127:0] high_bits;
  logic [9:0]   high_word;
  logic         high_loaded;
  logic         pending;
  logic [9:0]   following_word;

  assign following_word = high_word + 10'd1;
  assign req = running && !high_loaded && !pending;
  assign addr = high_word[8:0];

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      high_word <= 10'd0;
      high_loaded <= 1'b0;
      pending <= 1'b0;
    end else begin
      pending <= req && gnt;
      if (pending) begin
        high_loaded <= 1'b1;
      end
      if (pair_take && bit_shift) begin
        high_word <= following_word;
        high_loaded <= following_word > last_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      high_bits <= rdata;
    end
    if (pair_take && bit_shift) begin
      low_bits <= high_bits;
    end
  end

  // bits 2j - 2 + FIRST_BIT onwards, those outside the sector count as zero
  logic [130:0] line;

  assign ready = !bit_cross || high_loaded;
  assign line = {high_bits[2:0], low_bits};
  assign bit_values = line[2*bit_offset + FIRST_BIT +: 4];

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      bit_valid[bit_index] = !(first && FIRST_BIT + bit_index < 2) && !(last && FIRST_BIT + bit_index >= 4);
    end
  end

endmodule
