module first_phase_writer (
  input  logic               clk,
  input  logic               rst,
  input  logic               sector_start,
  input  logic               advance,
  input  logic [14:0]        pair_index,
  input  logic               last_pair,
  input  logic [9:0]         last_word,
  input  logic signed [15:0] tau,
  input  logic [10:0]        phase_release,
  output logic               blocked,
  output logic               phase_wen,
  output logic [5:0]         phase_waddr,
  output logic [63:0]        phase_wdata,
  output logic [10:0]        phase_words,
  output logic               phase_done
);

  // every eighth pair gives a point, four points make a word, and the last word waits for the last pair
  logic       point_pair;
  logic [1:0] position;
  logic       completes;

  assign point_pair = pair_index[2:0] == 3'd0;
  assign position = pair_index[4:3];
  assign completes = ((pair_index[4:0] == 5'd24) && (pair_index[14:5] != last_word)) || last_pair;

  // a point is copied into the rest of its word, so the last word is padded as it is built
  logic [3:0][15:0] assembly;
  logic [3:0][15:0] assembly_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      assembly_next[i] = (point_pair && (i >= int'(position))) ? tau : assembly[i];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      assembly <= assembly_next;
    end
  end

  // one finished word waits here for the smoother to release its address
  logic       pending;
  logic [9:0] pending_word;
  logic       pending_last;
  logic       allowed;
  logic       written_last;

  logic [11:0] release_limit;

  assign blocked = pending && completes;
  assign release_limit = {1'b0, phase_release} + 12'd64;

  magnitude_compare #(
    .WIDTH (12)
  ) release_compare (
    .a    ({2'b00, pending_word}),
    .b    (release_limit),
    .less (allowed)
  );

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      pending <= 1'b0;
      phase_wen <= 1'b0;
      written_last <= 1'b0;
    end else begin
      phase_wen <= pending && allowed;
      written_last <= pending && allowed && pending_last;
      if (advance && completes) begin
        pending <= 1'b1;
      end else if (allowed) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && completes) begin
      pending_word <= pair_index[14:5];
      pending_last <= last_pair;
      phase_wdata <= assembly_next;
    end
  end

  assign phase_waddr = pending_word[5:0];

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      phase_words <= '0;
      phase_done <= 1'b0;
    end else if (phase_wen) begin
      phase_words <= phase_words + 11'd1;
      if (written_last) begin
        phase_done <= 1'b1;
      end
    end
  end

endmodule
