module capture_reset (
  input  logic adc_clk,
  input  logic core_clk,
  input  logic adc_rst_n,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic adc_reset,
  output logic core_reset
);

  logic combined_n;
  logic adc_synced_n;
  logic core_synced_n;
  logic core_stage1;
  logic core_stage2;

  // either reset restarts both pointer domains together
  assign combined_n = adc_rst_n & core_rst_n;

  reset_sync u_adc_sync (
    .clk         (adc_clk),
    .reset_in_n  (combined_n),
    .test_mode   (test_mode),
    .reset_out_n (adc_synced_n)
  );

  reset_sync u_core_sync (
    .clk         (core_clk),
    .reset_in_n  (combined_n),
    .test_mode   (test_mode),
    .reset_out_n (core_synced_n)
  );

  // two plain stages make the core side assert on a clock edge, where the
  // window writer sees the flush in the same cycle as the sequencer sees the abort
  always_ff @(posedge core_clk) begin
    core_stage1 <= core_synced_n;
    core_stage2 <= core_stage1;
  end

  assign adc_reset = ~adc_synced_n;
  assign core_reset = ~core_stage2;

endmodule
