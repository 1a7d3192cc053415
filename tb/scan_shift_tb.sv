`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 18;
  parameter int CYCLES = 1;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  string stimulus_file;
  string trace_file;
  integer trace;

  // Every clock shifts at 100 MHz. The domains are offset in phase, so a
  // chain that passed from one domain into a later one would lose a cycle.
  initial forever #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #1.0;
    forever #(PERIOD / 2) adc_clk = ~adc_clk;
  end
  initial begin
    #2.0;
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // functional inputs stay unknown, since shift must not depend on them
  limequat_srt dut (
    .adc_clk    (adc_clk),
    .adc_rst_n  (1'b1),
    .adc_valid  (1'bx),
    .adc_data_a ('x),
    .adc_data_b ('x),
    .dec_valid  (1'bx),
    .dec_ready  (),
    .dec_kind   (1'bx),
    .dec_last   (1'bx),
    .dec_data   ('x),
    .det_valid  (),
    .det_ready  (1'bx),
    .det_last   (),
    .det_data   (),
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'bx),
    .haddr      ('x),
    .htrans     ('x),
    .hwrite     (1'bx),
    .hsize      ('x),
    .hready     (1'bx),
    .hwdata     ('x),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .irq        (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // sample every output, then present the next bit, midway between edges
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("error: +stimulus and +trace are required");
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("error: cannot write %s", trace_file);
      $fatal(1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
      #(PERIOD);
    end
    $fclose(trace);
    $finish;
  end

endmodule
