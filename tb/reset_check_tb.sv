`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real ADC_PERIOD = 1.0;
  localparam real HOST_PERIOD = 4.0;
  localparam int HOLD_CYCLES = 8;
  localparam int SETTLE_CYCLES = 32;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic hsel = 1'b0;
  logic [11:0] haddr = 'x;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'bx;
  logic [2:0] hsize = 'x;
  logic [31:0] hwdata = 'x;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire dec_ready;
  wire det_valid;
  wire det_last;
  wire [15:0] det_data;
  wire [17:0] scan_out;

  string phase = "power-up";
  bit armed = 1'b0;
  int unknown_count = 0;
  int sample_count = 0;
  int read_count = 0;
  int stalled_count = 0;

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #0.31;
    forever #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
  end
  initial begin
    #0.57;
    forever #(HOST_PERIOD / 2) hclk = ~hclk;
  end

  // the block is the only subordinate, so the bus ready is its own
  assign hready = hreadyout;

  // Data inputs are unknown while their qualifier is low, as a real source
  // may leave them.
  limequat_srt dut (
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .adc_valid  (1'b0),
    .adc_data_a ('x),
    .adc_data_b ('x),
    .dec_valid  (1'b0),
    .dec_ready  (dec_ready),
    .dec_kind   (1'bx),
    .dec_last   (1'bx),
    .dec_data   ('x),
    .det_valid  (det_valid),
    .det_ready  (1'b1),
    .det_last   (det_last),
    .det_data   (det_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_out)
  );

  task automatic report(string signal, string value);
    unknown_count++;
    $display("UNKNOWN %s = %s at %0.3f ns, %s", signal, value, $realtime, phase);
  endtask

  // control outputs, sampled at the edges of their own clock
  always @(posedge core_clk) begin
    if (armed) begin
      sample_count++;
      if ($isunknown(dec_ready)) report("dec_ready", $sformatf("%b", dec_ready));
      if ($isunknown(det_valid)) report("det_valid", $sformatf("%b", det_valid));
      if ($isunknown(det_last)) report("det_last", $sformatf("%b", det_last));
      if (det_valid === 1'b1 && $isunknown(det_data)) report("det_data", $sformatf("%b", det_data));
    end
  end

  always @(posedge hclk) begin
    if (armed) begin
      sample_count++;
      if ($isunknown(hreadyout)) report("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp)) report("hresp", $sformatf("%b", hresp));
      if ($isunknown(irq)) report("irq", $sformatf("%b", irq));
    end
  end

  always @(core_rst_n or adc_rst_n or hresetn) begin
    $display("resets at %0.3f ns: core_rst_n %b, adc_rst_n %b, hresetn %b", $realtime, core_rst_n, adc_rst_n, hresetn);
  end

  task automatic host_cycles(int count);
    repeat (count) @(posedge hclk);
    #0.1;
  endtask

  // one read, whose data and response must be known in the data phase
  task automatic host_read(logic [11:0] address);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    do @(posedge hclk); while (hreadyout === 1'b0);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      @(posedge hclk);
      if (hreadyout !== 1'b0) break;
    end
    if (hreadyout === 1'b0) begin
      stalled_count++;
      $display("STALLED read 0x%03x at %0.3f ns, %s", address, $realtime, phase);
    end
    read_count++;
    if (hresp === 1'b0 && $isunknown(hrdata)) report($sformatf("hrdata at 0x%03x", address), $sformatf("%h", hrdata));
    if (hresp === 1'b0) $display("read 0x%03x: %h OKAY, %s", address, hrdata, phase);
    else $display("read 0x%03x: %h ERROR, %s", address, hrdata, phase);
  endtask

  // every register, and the unmapped word at 0x01c for an ERROR response
  task automatic read_registers();
    for (int address = 'h000; address <= 'h024; address += 4) host_read(address);
    for (int address = 'h040; address <= 'h060; address += 4) host_read(address);
  endtask

  task automatic release_in_order(string order);
    phase = $sformatf("releasing in the order %s", order);
    for (int index = 0; index < order.len(); index++) begin
      host_cycles(2);
      if (order[index] == "c") core_rst_n = 1'b1;
      else if (order[index] == "a") adc_rst_n = 1'b1;
      else if (order[index] == "h") hresetn = 1'b1;
      else $fatal(1, "unknown reset %s", order.substr(index, index));
    end
    phase = $sformatf("after release in the order %s", order);
    host_cycles(SETTLE_CYCLES);
    read_registers();
  endtask

  task automatic assert_all(string order);
    phase = $sformatf("all resets asserted, before the order %s", order);
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    hresetn = 1'b0;
    host_cycles(HOLD_CYCLES);
  endtask

  task automatic pulse_alone(string name);
    phase = $sformatf("%s asserted alone", name);
    if (name == "core_rst_n") core_rst_n = 1'b0;
    else if (name == "adc_rst_n") adc_rst_n = 1'b0;
    else if (name == "hresetn") hresetn = 1'b0;
    else $fatal(1, "unknown reset %s", name);
    host_cycles(HOLD_CYCLES);
    phase = $sformatf("after %s alone", name);
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    hresetn = 1'b1;
    host_cycles(SETTLE_CYCLES);
    read_registers();
  endtask

  // Every reset is asserted from time zero, and the check starts once the
  // slowest domain has seen the reset for a few edges.
  initial begin
    host_cycles(HOLD_CYCLES);
    armed = 1'b1;
    release_in_order("hac");
    assert_all("cah");
    release_in_order("cah");
    assert_all("ahc");
    release_in_order("ahc");
    assert_all("together");
    phase = "after release together";
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    hresetn = 1'b1;
    host_cycles(SETTLE_CYCLES);
    read_registers();
    pulse_alone("core_rst_n");
    pulse_alone("adc_rst_n");
    pulse_alone("hresetn");
    $display("%0d samples of the control outputs, %0d reads, %0d unknown, %0d stalled", sample_count, read_count,
             unknown_count, stalled_count);
    if (unknown_count == 0 && stalled_count == 0 && sample_count > 0) $display("RESET CHECK PASS");
    else $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
