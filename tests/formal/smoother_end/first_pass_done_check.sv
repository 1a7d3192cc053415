module first_pass_done_check #(
  parameter bit HOLD_LENGTH = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         sector_start,
  input  logic         sector_abort,
  input  logic [16:0]  sector_length,
  input  logic [255:0] coefficients,
  input  logic [13:0]  window_words,
  input  logic         fa_even_gnt,
  input  logic [63:0]  fa_even_rdata,
  input  logic         fa_odd_gnt,
  input  logic [63:0]  fa_odd_rdata,
  input  logic         first_neighbor_gnt,
  input  logic [127:0] first_neighbor_rdata,
  input  logic         first_previous_gnt,
  input  logic [127:0] first_previous_rdata,
  input  logic [10:0]  phase_release
);

  logic [10:0] phase_words;
  logic        phase_done;

  first_pass #(
    .EQ_TAPS (3)
  ) u_first_pass (
    .clk                  (clk),
    .rst                  (rst),
    .sector_start         (sector_start),
    .sector_abort         (sector_abort),
    .sector_length        (sector_length),
    .coefficients         (coefficients),
    .window_words         (window_words),
    .fa_even_req          (),
    .fa_even_addr         (),
    .fa_even_gnt          (fa_even_gnt),
    .fa_even_rdata        (fa_even_rdata),
    .fa_odd_req           (),
    .fa_odd_addr          (),
    .fa_odd_gnt           (fa_odd_gnt),
    .fa_odd_rdata         (fa_odd_rdata),
    .fa_release_word      (),
    .first_neighbor_req   (),
    .first_neighbor_addr  (),
    .first_neighbor_gnt   (first_neighbor_gnt),
    .first_neighbor_rdata (first_neighbor_rdata),
    .first_previous_req   (),
    .first_previous_addr  (),
    .first_previous_gnt   (first_previous_gnt),
    .first_previous_rdata (first_previous_rdata),
    .phase_wen            (),
    .phase_waddr          (),
    .phase_wdata          (),
    .phase_release        (phase_release),
    .phase_words          (phase_words),
    .phase_done           (phase_done),
    .first_done           (),
    .final_phase          ()
  );

  // The sequencer changes the length only in IDLE, where this clock is gated,
  // so the pass sees a new length first in a sector start or a core reset.
  logic        in_sector;
  logic        primed;
  logic [16:0] held_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_sector <= 1'b0;
    end else if (sector_start) begin
      in_sector <= 1'b1;
    end
    held_length <= sector_length;
    primed <= 1'b1;
  end

  always_comb begin
    if (HOLD_LENGTH && !sector_start && !rst) begin
      assume (sector_length == held_length);
    end
    if (in_sector || sector_start) begin
      assume (!sector_length[0] && sector_length >= 17'd64 && sector_length <= 17'd65536);
    end
  end

  // invariants of the pair count and the phase-history writer
  logic [15:0] pair_index;
  logic [14:0] last_index;
  logic [9:0]  last_word;
  logic [11:0] issued;
  logic [11:0] completed;
  logic        pending;
  logic [9:0]  pending_word;

  assign pair_index = u_first_pass.pair_index;
  assign last_index = u_first_pass.second_last_pair_index + 15'd1;
  assign last_word = u_first_pass.last_phase_word;
  assign pending = u_first_pass.phase_writer.pending;
  assign pending_word = u_first_pass.phase_writer.pending_word;
  assign issued = {1'b0, phase_words} + {11'd0, pending} + {11'd0, u_first_pass.phase_writer.phase_wen};
  assign completed = (({1'b0, pair_index[14:0]} + 16'd7) >> 5 < {6'd0, last_word}) ? 12'((({1'b0, pair_index[14:0]} + 16'd7) >> 5)) : {2'b00, last_word};

  always_comb begin
    if (INVARIANTS) begin
      assert (last_word == 10'(last_index >> 5));
      assert (primed || (last_word == 10'd0 && u_first_pass.second_last_pair_index == 15'd0 && phase_words == 11'd0 && !phase_done
                         && !pending && !u_first_pass.phase_writer.phase_wen && !u_first_pass.running));
      assert (!primed || u_first_pass.second_last_pair_index == held_length[15:1] - 15'd2);
      assert (!u_first_pass.running || (!pair_index[15] && pair_index[14:0] <= last_index));
      assert (!u_first_pass.running || u_first_pass.last_pair == (pair_index[14:0] == last_index));
      assert (!pending || (pending_word == phase_words[9:0] && !u_first_pass.phase_writer.phase_wen));
      assert (!u_first_pass.phase_writer.phase_wen || pending_word == phase_words[9:0]);
      assert (u_first_pass.phase_writer.written_last == (u_first_pass.phase_writer.phase_wen && pending_word == last_word));
      assert (!pending || u_first_pass.phase_writer.pending_last == (pending_word == last_word));
      assert (phase_done == (phase_words == {1'b0, last_word} + 11'd1));
      assert (issued <= {2'b00, last_word} + 12'd1);
      assert (!u_first_pass.running || issued == completed);
    end
  end

  // once the last word is written the writer holds nothing and takes no pair
  always_comb begin
    if (phase_done || phase_words > {1'b0, u_first_pass.last_phase_word}) begin
      assert (!u_first_pass.running && !u_first_pass.phase_writer.pending);
    end
  end

endmodule
