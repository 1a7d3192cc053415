module sequencer_check #(
  parameter bit TAP_STORE = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start_request,
  input  logic         abort_request,
  input  logic [16:0]  request_length,
  input  logic [5:0]   request_entry,
  input  logic         request_writeback,
  input  logic         neighbor_ready,
  input  logic         previous_ready,
  input  logic         free_tap_done,
  input  logic [255:0] tap_data,
  input  logic         capture_reset,
  input  logic         host_reset,
  input  logic         overflow,
  input  logic         late_start,
  input  logic         capture_gap,
  input  logic         output_done,
  input  logic [16:0]  beats_taken,
  input  logic         report_done,
  input  logic [29:0]  adapted_taps,
  input  logic         host_request,
  input  logic         host_write,
  input  logic [5:0]   host_entry,
  input  logic [255:0] host_data
);

  typedef struct packed {
    logic         command_done;
    logic         command_refused;
    logic         load_request;
    logic         writeback_request;
    logic [5:0]   tap_entry;
    logic         capture_arm;
    logic [15:0]  capture_cycles;
    logic         sector_start;
    logic [16:0]  sector_length;
    logic         sector_abort;
    logic         sector_running;
    logic         decision_load_enable;
    logic         report_valid;
    logic [2:0]   report_cause;
  } control_t;

  control_t     original;
  control_t     mutant;
  logic [255:0] original_coefficients;
  logic [255:0] mutant_coefficients;
  logic         tap_done;

  sequencer u_original (
    .clk                  (clk),
    .rst                  (rst),
    .start_request        (start_request),
    .abort_request        (abort_request),
    .request_length       (request_length),
    .request_entry        (request_entry),
    .request_writeback    (request_writeback),
    .command_done         (original.command_done),
    .command_refused      (original.command_refused),
    .words_needed         (),
    .neighbor_ready       (neighbor_ready),
    .previous_ready       (previous_ready),
    .load_request         (original.load_request),
    .writeback_request    (original.writeback_request),
    .tap_entry            (original.tap_entry),
    .tap_done             (tap_done),
    .tap_data             (tap_data),
    .capture_reset        (capture_reset),
    .host_reset           (host_reset),
    .overflow             (overflow),
    .late_start           (late_start),
    .capture_gap          (capture_gap),
    .capture_arm          (original.capture_arm),
    .capture_cycles       (original.capture_cycles),
    .sector_start         (original.sector_start),
    .sector_length        (original.sector_length),
    .coefficients         (original_coefficients),
    .sector_abort         (original.sector_abort),
    .sector_running       (original.sector_running),
    .decision_load_enable (original.decision_load_enable),
    .output_done          (output_done),
    .beats_taken          (beats_taken),
    .report_valid         (original.report_valid),
    .report_cause         (original.report_cause),
    .report_done          (report_done)
  );

  sequencer_mutant u_mutant (
    .clk                  (clk),
    .rst                  (rst),
    .start_request        (start_request),
    .abort_request        (abort_request),
    .request_length       (request_length),
    .request_entry        (request_entry),
    .request_writeback    (request_writeback),
    .command_done         (mutant.command_done),
    .command_refused      (mutant.command_refused),
    .words_needed         (),
    .neighbor_ready       (neighbor_ready),
    .previous_ready       (previous_ready),
    .load_request         (mutant.load_request),
    .writeback_request    (mutant.writeback_request),
    .tap_entry            (mutant.tap_entry),
    .tap_done             (tap_done),
    .tap_data             (tap_data),
    .capture_reset        (capture_reset),
    .host_reset           (host_reset),
    .overflow             (overflow),
    .late_start           (late_start),
    .capture_gap          (capture_gap),
    .capture_arm          (mutant.capture_arm),
    .capture_cycles       (mutant.capture_cycles),
    .sector_start         (mutant.sector_start),
    .sector_length        (mutant.sector_length),
    .coefficients         (mutant_coefficients),
    .sector_abort         (mutant.sector_abort),
    .sector_running       (mutant.sector_running),
    .decision_load_enable (mutant.decision_load_enable),
    .output_done          (output_done),
    .beats_taken          (beats_taken),
    .report_valid         (mutant.report_valid),
    .report_cause         (mutant.report_cause),
    .report_done          (report_done)
  );

  // One tap store answers both, which is exact while their requests agree.
  // Its read data is left open, and both sequencers take the same free word.
  logic store_done;

  tap_store u_tap_store (
    .clk               (clk),
    .rst               (rst),
    .load_request      (original.load_request),
    .writeback_request (original.writeback_request),
    .sequencer_entry   (original.tap_entry),
    .adapted_taps      (adapted_taps),
    .sequencer_done    (store_done),
    .host_request      (host_request),
    .host_write        (host_write),
    .host_entry        (host_entry),
    .host_data         (host_data),
    .host_done         (),
    .read_data         (),
    .busy              ()
  );

  assign tap_done = TAP_STORE ? store_done : free_tap_done;

  // outputs: the control alike, and the coefficients alike while the passes run
  always_comb begin
    assert (mutant == original);
    assert (!original.sector_running || mutant_coefficients == original_coefficients);
  end

  always_comb begin
    if (INVARIANTS) begin
      assert (u_mutant.state == u_original.state);
      assert (u_mutant.abort_pending == u_original.abort_pending);
      assert (u_mutant.writeback_enable == u_original.writeback_enable);
      assert (u_tap_store.state != 2'd1 || u_original.state == 3'd1);
      assert (u_tap_store.state != 2'd2 || u_original.state == 3'd5);
    end
  end

endmodule
