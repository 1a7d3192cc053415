--- a/tb/limequat_srt_tb.sv
+++ b/tb/limequat_srt_tb.sv
@@ -18,6 +18,8 @@
   localparam logic [31:0] CMD_START = 32'h1;
   localparam logic [31:0] CMD_ABORT = 32'h2;
   localparam logic [31:0] TAPCMD_WRITE = 32'h100;
+  localparam logic [31:0] IRQ_DONE = 32'h1;
+  localparam logic [31:0] IRQ_FAULT = 32'h2;
 
   localparam int CAUSE_COMPLETE = 0;
   localparam int CAUSE_SOFTWARE = 1;
@@ -28,6 +30,10 @@
   localparam int CAUSE_CORE_RESET = 6;
   localparam int CAUSE_HOST_RESET = 7;
 
+  function automatic bit fault_cause(int cause);
+    return cause >= CAUSE_OVERFLOW && cause <= CAUSE_GAP;
+  endfunction
+
   localparam int MAX_BEATS = 32768;
   localparam int MAX_CAPTURE = 32788;
   localparam int MAX_WORDS = 512;
@@ -593,15 +599,15 @@
   localparam int PHASE_DATA = 1;
   localparam int PHASE_ERROR = 2;
   int bus_phase = PHASE_IDLE;
-  bit irq_enable_known = 1'b0;
+  logic [1:0] irq_enable_known = 2'b00;
 
   always @(posedge hclk) begin
     if (irq_quiet && irq)
       report_error("irq high before the sector ended");
-    if (hresetn && !irq_enable_known && irq)
-      report_error("irq high with IRQ_ENABLE.DONE clear");
+    if (hresetn && irq_enable_known == 2'b00 && irq)
+      report_error("irq high with IRQ_ENABLE clear");
     if (!hresetn) begin
-      irq_enable_known = 1'b0;
+      irq_enable_known = 2'b00;
       if (!hreadyout)
         report_error("hreadyout low while hresetn is asserted");
       bus_phase = PHASE_IDLE;
@@ -649,6 +655,7 @@
   logic [31:0] bus_result_data = '0;
   bit bus_result_error = 1'b0;
   logic bus_result_irq = 1'b0;
+  longint bus_result_ps = 0;
   int bus_result_waits = 0;
   int bus_wait_limit = 4000;
   event address_taken;
@@ -689,6 +696,7 @@
           bus_result_error = hresp;
           bus_result_data = hrdata;
           bus_result_irq = irq;
+          bus_result_ps = now_ps();
           break;
         end
         if (hresp) begin
@@ -730,17 +738,18 @@
         report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", bus_request_what, bus_request_address,
                                bus_result_data, bus_request_expected));
 
-      // irq is IRQ_STATUS.DONE and IRQ_ENABLE.DONE, from the same edge as the registers
+      // irq is any IRQ_STATUS bit whose IRQ_ENABLE bit is set, from the same edge as the registers
       if (!bus_result_error && !bus_request_write && bus_request_address == ADDR_IRQ_STATUS
-          && bus_result_irq !== (bus_result_data[0] & irq_enable_known))
-        report_error($sformatf("irq %0d while IRQ_STATUS reads 0x%08h and IRQ_ENABLE.DONE is %0d", bus_result_irq,
+          && bus_result_irq !== |(bus_result_data[1:0] & irq_enable_known))
+        report_error($sformatf("irq %0d while IRQ_STATUS reads 0x%08h and IRQ_ENABLE is 0x%0h", bus_result_irq,
                                bus_result_data, irq_enable_known));
       if (!bus_result_error && bus_request_write && bus_request_size == 3'd2
           && (bus_request_address == ADDR_IRQ_ENABLE || bus_request_address == ADDR_IRQ_STATUS)) begin
         #SKEW;
         if (bus_request_address == ADDR_IRQ_ENABLE)
-          irq_enable_known = bus_request_data[0];
-        if (irq && (!irq_enable_known || bus_request_address == ADDR_IRQ_STATUS && bus_request_data[0]))
+          irq_enable_known = bus_request_data[1:0];
+        if (irq && (irq_enable_known == 2'b00
+                    || bus_request_address == ADDR_IRQ_STATUS && (irq_enable_known & ~bus_request_data[1:0]) == 2'b00))
           report_error($sformatf("irq still high after the write of 0x%08h to 0x%03h completed", bus_request_data,
                                  bus_request_address));
       end
@@ -1119,8 +1128,10 @@
 
   initial begin
     int polls;
+    logic [31:0] irq_expected;
     forever begin
       wait (end_request);
+      irq_expected = fault_cause(end_request_cause) ? IRQ_DONE | IRQ_FAULT : IRQ_DONE;
       polls = 0;
       forever begin
         bus_call(BUS_OKAY, 1'b0, ADDR_IRQ_STATUS, 32'h0, 3'd2, 1'b0, 32'h0, "IRQ_STATUS poll");
@@ -1132,16 +1143,24 @@
           finish_run();
         end
       end
+      if (bus_result_data !== irq_expected)
+        report_error($sformatf("%s: IRQ_STATUS 0x%08h as DONE rose, expected 0x%08h for cause %0d", case_name,
+                               bus_result_data, irq_expected, end_request_cause));
       $display("%s: %0d beats checked, %0s, cause %0d expected", case_name, beat_index,
                closing_taken ? "closing beat" : (last_taken ? "last beat" : "no closing beat"), end_request_cause);
       check_register(ADDR_STATUS, 32'(end_request_cause << 4), $sformatf("%s STATUS at the end", case_name));
       check_register(ADDR_BEATS, 32'(end_request_beats), $sformatf("%s BEATS", case_name));
       if (end_request_phase)
         check_register(ADDR_PHASE, case_phase, $sformatf("%s PHASE", case_name));
-      if (irq !== end_request_irq)
-        report_error($sformatf("irq %0d with IRQ_STATUS.DONE set and IRQ_ENABLE.DONE %0d", irq, end_request_irq));
-      bus_write(ADDR_IRQ_STATUS, 32'h1);
-      check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE");
+      if (irq !== (end_request_irq || irq_expected[1] && irq_enable_known[1]))
+        report_error($sformatf("irq %0d after cause %0d with IRQ_ENABLE.DONE %0d and IRQ_ENABLE.FAULT %0d", irq,
+                               end_request_cause, end_request_irq, irq_enable_known[1]));
+      bus_write(ADDR_IRQ_STATUS, IRQ_DONE);
+      check_register(ADDR_IRQ_STATUS, irq_expected & ~IRQ_DONE, "IRQ_STATUS after clearing DONE");
+      if (irq_expected[1]) begin
+        bus_write(ADDR_IRQ_STATUS, IRQ_FAULT);
+        check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing FAULT");
+      end
       irq_quiet = 1'b1;
       end_request = 1'b0;
     end
@@ -1566,7 +1585,7 @@
     bus_write(ADDR_TAPSEL, 32'h0000_0015);
     check_register(ADDR_TAPSEL, 32'h0000_0015, "TAPSEL");
     bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    check_register(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after writing all ones");
+    check_register(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT, "IRQ_ENABLE after writing all ones");
     bus_write(ADDR_IRQ_ENABLE, 32'h0);
     check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
     for (int i = 0; i < 8; i++)
@@ -2002,6 +2021,561 @@
     end
   endtask
 
+  // irq is sampled before each hclk edge, so a rise seen at one edge belongs to the edge before it
+  longint irq_rise_ps = -1;
+  longint hclk_edge_ps = 0;
+  logic irq_before_edge = 1'b0;
+
+  always @(posedge hclk) begin
+    if (irq && !irq_before_edge)
+      irq_rise_ps = hclk_edge_ps;
+    irq_before_edge = irq;
+    hclk_edge_ps = now_ps();
+  end
+
+  task automatic wait_irq_done(input string what);
+    int polls;
+    polls = 0;
+    forever begin
+      bus_call(BUS_OKAY, 1'b0, ADDR_IRQ_STATUS, 32'h0, 3'd2, 1'b0, 32'h0, {what, ", IRQ_STATUS poll"});
+      if (bus_result_data[0])
+        break;
+      polls++;
+      if (polls > POLL_LIMIT) begin
+        report_error($sformatf("%s: IRQ_STATUS.DONE not set", what));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic expect_irq_end(input int cause, input logic [1:0] status, input string what);
+    wait_irq_done(what);
+    if (bus_result_data !== 32'(status))
+      report_error($sformatf("%s: IRQ_STATUS 0x%08h as DONE rose, expected 0x%08h", what, bus_result_data, 32'(status)));
+    if (irq !== |(status & irq_enable_known))
+      report_error($sformatf("%s: irq %0d with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, irq, status, irq_enable_known));
+    check_register(ADDR_STATUS, 32'(cause << 4), {what, ", STATUS"});
+  endtask
+
+  // irq at the write's edge
+  task automatic write_irq_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] status,
+                                    input string what);
+    bus_write(address, data);
+    if (irq !== |(status & irq_enable_known))
+      report_error($sformatf("%s: irq %0d right after the write, expected %0d", what, irq, |(status & irq_enable_known)));
+    check_register(ADDR_IRQ_STATUS, 32'(status), what);
+  endtask
+
+  task automatic check_irq_enables(input logic [1:0] status);
+    for (int e = 0; e < 4; e++)
+      write_irq_register(ADDR_IRQ_ENABLE, 32'(e), status, $sformatf("IRQ_STATUS 0x%0h with IRQ_ENABLE 0x%0h", status, e));
+    write_irq_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC, status, $sformatf("IRQ_STATUS 0x%0h with unnamed enable bits", status));
+  endtask
+
+  // transfer in the next hclk cycle
+  task automatic access_next_cycle(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                   input logic [31:0] expected, input bit taken, input string what);
+    @(posedge hclk);
+    #SKEW;
+    hsel = 1'b1;
+    haddr = address;
+    htrans = 2'b10;
+    hwrite = write;
+    hsize = 3'd2;
+    @(posedge hclk);
+    #SKEW;
+    bus_idle_values();
+    random_bus = next_random(random_bus);
+    hwdata = write ? data : random_bus;
+    @(posedge hclk);
+    if (!hreadyout || hresp)
+      report_error($sformatf("%s: hreadyout %0d hresp %0d, expected OKAY with no wait state", what, hreadyout, hresp));
+    else if (!write && hrdata !== expected)
+      report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, hrdata, expected));
+    if (!write && address == ADDR_IRQ_STATUS && irq !== |(hrdata[1:0] & irq_enable_known))
+      report_error($sformatf("%s: irq %0d while IRQ_STATUS reads 0x%08h", what, irq, hrdata));
+    #SKEW;
+    if (write && taken && address == ADDR_IRQ_ENABLE)
+      irq_enable_known = data[1:0];
+  endtask
+
+  task automatic late_start_sector(input string what);
+    @(posedge adc_clk);
+    #SKEW;
+    adc_valid = 1'b1;
+    open_output(1'b1);
+    start_sector(1'b0);
+    wait_output_closed();
+    if (!closing_taken || beat_index != 0)
+      report_error($sformatf("%s: %0d beats and closing beat %0d, expected only the closing beat", what, beat_index,
+                             closing_taken));
+    @(posedge adc_clk);
+    #SKEW;
+    adc_valid = 1'b0;
+    repeat (4) @(posedge adc_clk);
+  endtask
+
+  task automatic software_abort_sector();
+    open_output(1'b1);
+    start_sector(1'b0);
+    expect_command(ADDR_CMD, CMD_ABORT, 1'b0, "ABORT right after START");
+    wait_output_closed();
+    if (!closing_taken || beat_index != 0)
+      report_error($sformatf("abort right after START: %0d beats and closing beat %0d, expected only the closing beat",
+                             beat_index, closing_taken));
+  endtask
+
+  task automatic complete_sector();
+    open_output(1'b0);
+    start_sector(1'b1);
+    start_samples(-1, 0);
+    wait_output_closed();
+    wait_samples_done();
+  endtask
+
+  task automatic clear_irq_status();
+    write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FAULT, 2'b00, "IRQ_STATUS after clearing both bits");
+    irq_quiet = 1'b1;
+  endtask
+
+  // clear against status arrival
+  int meet_before = 0;
+  int meet_same = 0;
+  int meet_after = 0;
+
+  task automatic clear_near_status(input int cause, input logic [1:0] prior, input logic [1:0] enable,
+                                   input logic [1:0] clear, input int offset, input realtime release_delay);
+    logic [1:0] set;
+    logic [1:0] expected;
+    longint write_ps;
+    longint cycles;
+    int limit;
+    string what;
+    logic [31:0] value;
+
+    set = fault_cause(cause) ? 2'b11 : 2'b01;
+    what = $sformatf("cause %0d, write of 0x%0h to IRQ_STATUS at %0d hclk cycles from the closing beat's release (%0.1f ns)",
+                     cause, clear, offset, release_delay);
+    bus_write(ADDR_IRQ_ENABLE, 32'(enable));
+    check_register(ADDR_IRQ_STATUS, 32'(prior), {what, ", IRQ_STATUS before the sector"});
+
+    // closing beat held on offer
+    ready_mode = READY_HIGH;
+    ready_stop_at = 0;
+    ready_stop = 1'b1;
+    if (cause == CAUSE_LATE_START) begin
+      @(posedge adc_clk);
+      #SKEW;
+      adc_valid = 1'b1;
+    end
+    open_output(1'b1);
+    start_sector(1'b0);
+    if (cause == CAUSE_SOFTWARE)
+      expect_command(ADDR_CMD, CMD_ABORT, 1'b0, "ABORT right after START");
+    limit = 0;
+    while (!det_valid) begin
+      @(posedge core_clk);
+      limit++;
+      if (limit > 4000) begin
+        report_error({what, ": no closing beat on offer"});
+        finish_run();
+      end
+    end
+    if (irq)
+      report_error({what, ": irq high before the status arrived"});
+
+    // The beat is released and IRQ_STATUS written |offset| hclk edges apart. The release also moves within the
+    // hclk cycle, because the core_clk edge that takes the beat decides where the status lands.
+    irq_rise_ps = -1;
+    write_ps = 0;
+    @(posedge hclk);
+    fork
+      begin
+        repeat (offset < 0 ? -offset : 0) @(posedge hclk);
+        #(release_delay);
+        ready_stop = 1'b0;
+      end
+      begin
+        repeat (offset > 0 ? offset : 0) @(posedge hclk);
+        #SKEW;
+        bus_write(ADDR_IRQ_STATUS, 32'(clear));
+        write_ps = bus_result_ps;
+      end
+    join
+    wait_output_closed();
+    limit = 0;
+    while (irq_rise_ps < 0) begin
+      @(posedge hclk);
+      limit++;
+      if (limit > 4 * POLL_LIMIT) begin
+        bus_read(ADDR_IRQ_STATUS, value);
+        report_error($sformatf("%s: irq did not rise, IRQ_STATUS reads 0x%08h", what, value));
+        finish_run();
+      end
+    end
+
+    // a set wins over a clear at the same edge
+    cycles = (write_ps - irq_rise_ps) / longint'(HCLK_PERIOD * 1000.0);
+    if (write_ps < irq_rise_ps)
+      meet_before++;
+    else if (write_ps == irq_rise_ps)
+      meet_same++;
+    else
+      meet_after++;
+    expected = ((prior | set) & ~clear) | (set & clear & {2{write_ps <= irq_rise_ps}});
+    $display("%s: %0d hclk cycles from the status edge, IRQ_STATUS 0x%0h expected", what, cycles, expected);
+    check_register(ADDR_IRQ_STATUS, 32'(expected), what);
+    check_register(ADDR_STATUS, 32'(cause << 4), {what, ", STATUS"});
+
+    if (cause == CAUSE_LATE_START) begin
+      @(posedge adc_clk);
+      #SKEW;
+      adc_valid = 1'b0;
+      repeat (4) @(posedge adc_clk);
+    end
+    bus_write(ADDR_IRQ_ENABLE, 32'h0);
+    clear_irq_status();
+  endtask
+
+  task automatic check_sweep(input string what);
+    $display("%s: %0d writes before the status edge, %0d at it, %0d after it", what, meet_before, meet_same, meet_after);
+    if (meet_before == 0 || meet_same == 0 || meet_after == 0)
+      report_error($sformatf("%s: the sweep did not place writes before, at and after the status edge (%0d, %0d, %0d)",
+                             what, meet_before, meet_same, meet_after));
+    meet_before = 0;
+    meet_same = 0;
+    meet_after = 0;
+  endtask
+
+  // closing beat on offer and held
+  task automatic wait_closing_held(input string what);
+    int limit;
+    limit = 0;
+    forever begin
+      @(posedge core_clk);
+      #SKEW;
+      if (det_valid)
+        break;
+      limit++;
+      if (limit > 8000) begin
+        report_error({what, ": no closing beat on offer"});
+        finish_run();
+      end
+    end
+    if (det_data !== 16'h0000 || det_last !== 1'b1)
+      report_error($sformatf("%s: det_data 0x%04h det_last %0d on offer after %0d beats, expected the closing beat", what,
+                             det_data, det_last, beat_index));
+  endtask
+
+  // The fault has already ended RUN, so hresetn must leave its cause and FAULT must follow it.
+  task automatic host_reset_closing_held(input int cause, input logic [1:0] enable, input string what);
+    @(posedge hclk);
+    #0.9 hresetn = 1'b0;
+    repeat (4) @(posedge hclk);
+    #1.3 hresetn = 1'b1;
+
+    // first transfer after the release ignored
+    access_next_cycle(1'b1, ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT, 32'h0, 1'b0,
+                      {what, ", IRQ_ENABLE write in the first hclk cycle after hresetn rose"});
+    check_register(ADDR_IRQ_ENABLE, 32'h0, {what, ", IRQ_ENABLE after hresetn"});
+    check_register(ADDR_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS after hresetn with the closing beat still held"});
+    bus_write(ADDR_IRQ_ENABLE, 32'(enable));
+
+    // closing beat taken
+    ready_stop = 1'b0;
+    wait_output_closed();
+    check_end(cause, beat_index, 1'b0, enable[0]);
+  endtask
+
+  // adc_rst_n after the last beat
+  task automatic adc_reset_after_last_beat(input int edges);
+    string what;
+    what = $sformatf("adc_rst_n %0d core_clk edges after the last beat of %s", edges, case_name);
+    write_tap_entry(case_entry, case_taps);
+    bus_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT);
+    open_output(1'b0);
+    start_sector(1'b1);
+    start_samples(-1, 0);
+    wait (last_taken || !output_open);
+    if (!last_taken) begin
+      report_error({what, ": the sector ended without its last beat"});
+      finish_run();
+    end
+    repeat (edges) @(posedge core_clk);
+    #SKEW;
+    sample_stop = 1'b1;
+    adc_rst_n = 1'b0;
+    if (irq !== 1'b0)
+      report_error({what, ": irq already high, so the status was not still on its way"});
+    repeat (8) @(posedge adc_clk);
+    @(posedge hclk);
+    #1.3 adc_rst_n = 1'b1;
+    access_next_cycle(1'b1, ADDR_IRQ_ENABLE, IRQ_DONE, 32'h0, 1'b1,
+                      {what, ", IRQ_ENABLE write in the first hclk cycle after adc_rst_n rose"});
+    wait_samples_done();
+    check_end(CAUSE_COMPLETE, case_beats, 1'b1, 1'b1);
+    check_tap_entry(case_entry, merged_taps(case_taps, case_adapted), {what, ", entry after the write-back"});
+  endtask
+
+  localparam int SWEEP_FIRST = -3;
+  localparam int SWEEP_LAST = 6;
+
+  task automatic test_fault_irq();
+    logic [1:0] prior;
+    logic [31:0] value;
+
+    // reset values and fields
+    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
+    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
+    if (irq !== 1'b0)
+      report_error("irq high after reset");
+    bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    check_register(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT, "IRQ_ENABLE after writing all ones");
+    bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
+    check_register(ADDR_IRQ_ENABLE, IRQ_FAULT, "IRQ_ENABLE.FAULT alone");
+    bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD);
+    check_register(ADDR_IRQ_ENABLE, IRQ_DONE, "IRQ_ENABLE.DONE alone");
+    bus_write(ADDR_IRQ_ENABLE, 32'h0);
+    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing 0");
+    bus_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
+    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones with both bits clear");
+
+    load_case("b2b_0");
+    ready_mode = READY_RANDOM;
+    stall_percent = 10;
+    write_tap_entry(case_entry, case_taps);
+    load_case_arrays(0);
+    write_sector_registers();
+
+    // causes 0, 1, 4 and 5 on the FAULT enable
+    bus_write(ADDR_IRQ_ENABLE, IRQ_FAULT);
+    run_sector(1'b0, 1'b0, 0, 0, 1'b0);
+    software_abort_sector();
+    check_end(CAUSE_SOFTWARE, 0, 1'b0, 1'b0);
+    late_start_sector("late start");
+    check_end(CAUSE_LATE_START, 0, 1'b0, 1'b0);
+    start_aborted_sector(1'b0, 1'b0, 100);
+    expect_closing(CAUSE_GAP);
+
+    // cause 3 in a sector and at start
+    bus_write(ADDR_IRQ_ENABLE, IRQ_DONE);
+    start_aborted_sector(1'b0, 1'b0, -1);
+    wait_beats(100);
+    @(posedge adc_clk);
+    #0.4;
+    sample_stop = 1'b1;
+    adc_rst_n = 1'b0;
+    wait_output_closed();
+    if (!closing_taken)
+      report_error("adc_rst_n in a sector: no closing beat");
+    wait_samples_done();
+    expect_irq_end(CAUSE_ADC_RESET, 2'b11, "adc_rst_n in a sector");
+    clear_irq_status();
+    open_output(1'b1);
+    start_sector(1'b0);
+    wait_output_closed();
+    expect_irq_end(CAUSE_ADC_RESET, 2'b11, "start in adc_rst_n");
+    @(posedge hclk);
+    #1.3 adc_rst_n = 1'b1;
+    access_next_cycle(1'b1, ADDR_IRQ_STATUS, IRQ_FAULT, 32'h0, 1'b1, "IRQ_STATUS write in the first hclk cycle after adc_rst_n rose");
+    if (irq !== 1'b1)
+      report_error("irq low after FAULT alone was cleared with DONE set and enabled");
+    check_register(ADDR_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after FAULT was cleared in the first cycle after adc_rst_n rose");
+    clear_irq_status();
+
+    // idle adc reset
+    @(posedge adc_clk);
+    #0.4 adc_rst_n = 1'b0;
+    repeat (8) @(posedge adc_clk);
+    @(posedge hclk);
+    #1.3 adc_rst_n = 1'b1;
+    access_next_cycle(1'b0, ADDR_IRQ_STATUS, 32'h0, 32'h0, 1'b1, "IRQ_STATUS read in the first hclk cycle after an idle adc_rst_n");
+    run_sector(1'b0, 1'b0, 0, 1, 1'b1);
+
+    // cause 6 with FAULT clear and set
+    for (int run = 0; run < 2; run++) begin
+      prior = 2'b00;
+      if (run == 1) begin
+        late_start_sector("late start before a core reset");
+        expect_irq_end(CAUSE_LATE_START, 2'b11, "late start before a core reset");
+        write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b10, "IRQ_STATUS after clearing DONE alone");
+        prior = 2'b10;
+      end
+      bus_write(ADDR_IRQ_ENABLE, IRQ_DONE);
+      ready_mode = READY_RANDOM;
+      start_aborted_sector(1'b0, 1'b0, -1);
+      wait_beats(100);
+      forever begin
+        @(posedge core_clk);
+        #0.3;
+        if (det_valid)
+          break;
+      end
+      irq_quiet = 1'b0;
+      output_open = 1'b0;
+      sector_running = 1'b0;
+      core_rst_n = 1'b0;
+      wait_status_value(32'h3, 32'h2, "STATUS.BUSY after a core reset in a sector");
+      if (bus_result_data !== (32'h2 | 32'(CAUSE_CORE_RESET << 4)))
+        report_error($sformatf("STATUS 0x%08h as BUSY fell in core reset, expected 0x%08h", bus_result_data,
+                               32'h2 | 32'(CAUSE_CORE_RESET << 4)));
+      check_register(ADDR_IRQ_STATUS, 32'(prior | 2'b01), "IRQ_STATUS after a core reset ended a sector");
+      if (irq !== 1'b1)
+        report_error("irq low after a core reset ended a sector with IRQ_ENABLE.DONE set");
+      wait_samples_done();
+      @(posedge hclk);
+      #1.3 core_rst_n = 1'b1;
+      if (run == 0)
+        access_next_cycle(1'b0, ADDR_IRQ_STATUS, 32'h0, 32'(prior | 2'b01), 1'b1,
+                          "IRQ_STATUS read in the first hclk cycle after core_rst_n rose");
+      else
+        access_next_cycle(1'b1, ADDR_IRQ_ENABLE, IRQ_FAULT, 32'h0, 1'b1,
+                          "IRQ_ENABLE write in the first hclk cycle after core_rst_n rose");
+      check_register(ADDR_IRQ_ENABLE, run == 0 ? IRQ_DONE : IRQ_FAULT, "IRQ_ENABLE after a core reset");
+      check_register(ADDR_IRQ_STATUS, 32'(prior | 2'b01), "IRQ_STATUS after a core reset");
+      wait_status(1, 1'b0, "STATUS.CORE_RESET after core_rst_n rose");
+      bus_write(ADDR_IRQ_ENABLE, 32'h0);
+      clear_irq_status();
+      load_case_arrays(0);
+    end
+
+    // cause 7 with FAULT set
+    late_start_sector("late start before a host reset");
+    expect_irq_end(CAUSE_LATE_START, 2'b11, "late start before a host reset");
+    write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b10, "IRQ_STATUS after clearing DONE alone");
+    irq_quiet = 1'b0;
+    write_irq_register(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT, 2'b10, "IRQ_STATUS with both enables set");
+    start_aborted_sector(1'b0, 1'b0, -1);
+    wait_beats(100);
+    @(posedge hclk);
+    #0.9 hresetn = 1'b0;
+    repeat (2) @(posedge hclk);
+    #SKEW;
+    if (irq !== 1'b0)
+      report_error("irq high in hresetn");
+    @(posedge hclk);
+    #1.3 hresetn = 1'b1;
+    access_next_cycle(1'b1, ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT, 32'h0, 1'b0,
+                      "IRQ_ENABLE write in the first hclk cycle after hresetn rose");
+    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn, with a write ignored in the first cycle");
+    bus_read(ADDR_IRQ_STATUS, value);
+    if (value[31:1] !== 31'h0)
+      report_error($sformatf("IRQ_STATUS 0x%08h right after hresetn, expected FAULT clear", value));
+    expect_closing(CAUSE_HOST_RESET);
+
+    // idle hresetn with both bits set
+    write_sector_registers();
+    late_start_sector("late start before an idle host reset");
+    expect_irq_end(CAUSE_LATE_START, 2'b11, "late start before an idle host reset");
+    irq_quiet = 1'b0;
+    write_irq_register(ADDR_IRQ_ENABLE, IRQ_FAULT, 2'b11, "IRQ_STATUS with IRQ_ENABLE.FAULT set");
+    @(posedge hclk);
+    #0.9 hresetn = 1'b0;
+    repeat (2) @(posedge hclk);
+    #1.3 hresetn = 1'b1;
+    access_next_cycle(1'b0, ADDR_IRQ_STATUS, 32'h0, 32'h0, 1'b0, "IRQ_STATUS read in the first hclk cycle after hresetn rose");
+    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an idle hresetn with both bits set");
+    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an idle hresetn");
+    if (irq !== 1'b0)
+      report_error("irq high after an idle hresetn");
+    irq_quiet = 1'b1;
+    write_sector_registers();
+
+    // FAULT kept, clears and enables
+    late_start_sector("late start");
+    expect_irq_end(CAUSE_LATE_START, 2'b11, "late start");
+    check_irq_enables(2'b11);
+    write_irq_register(ADDR_IRQ_STATUS, 32'h0, 2'b11, "IRQ_STATUS after writing 0");
+    write_irq_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFC, 2'b11, "IRQ_STATUS after writing unnamed bits");
+    write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b10, "IRQ_STATUS after clearing DONE alone");
+    check_irq_enables(2'b10);
+    write_irq_register(ADDR_IRQ_ENABLE, IRQ_DONE, 2'b10, "IRQ_STATUS with IRQ_ENABLE.DONE alone");
+    irq_quiet = 1'b1;
+    ready_mode = READY_RANDOM;
+    complete_sector();
+    expect_irq_end(CAUSE_COMPLETE, 2'b11, "complete sector with FAULT already set");
+    write_irq_register(ADDR_IRQ_STATUS, IRQ_FAULT, 2'b01, "IRQ_STATUS after clearing FAULT alone");
+    check_irq_enables(2'b01);
+    write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b00, "IRQ_STATUS after clearing DONE");
+    check_irq_enables(2'b00);
+    late_start_sector("late start");
+    expect_irq_end(CAUSE_LATE_START, 2'b11, "late start");
+    write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b10, "IRQ_STATUS after clearing DONE alone");
+    software_abort_sector();
+    expect_irq_end(CAUSE_SOFTWARE, 2'b11, "software abort with FAULT already set");
+    clear_irq_status();
+
+    // clear meeting a set of the same bit, with the other bit's enable showing the status edge on irq
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
+      for (int half = 0; half < 2; half++)
+        clear_near_status(CAUSE_LATE_START, 2'b00, 2'b01, 2'b10, offset, half ? HCLK_PERIOD / 2.0 : SKEW);
+    check_sweep("FAULT clear against the FAULT set");
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
+      for (int half = 0; half < 2; half++)
+        clear_near_status(CAUSE_LATE_START, 2'b00, 2'b10, 2'b01, offset, half ? HCLK_PERIOD / 2.0 : SKEW);
+    check_sweep("DONE clear against the DONE set");
+
+    // FAULT clear at a DONE set
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      for (int half = 0; half < 2; half++) begin
+        late_start_sector("late start before a software abort");
+        expect_irq_end(CAUSE_LATE_START, 2'b11, "late start before a software abort");
+        write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b10, "IRQ_STATUS after clearing DONE alone");
+        clear_near_status(CAUSE_SOFTWARE, 2'b10, 2'b01, 2'b10, offset, half ? HCLK_PERIOD / 2.0 : SKEW);
+      end
+    end
+    check_sweep("FAULT clear against the DONE set");
+
+    // cause 2
+    load_case("drift_negative");
+    ready_mode = READY_HIGH;
+    hold_at_beat = 200;
+    hold_cycles = 2500;
+    hold_armed = 1'b1;
+    bus_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT);
+    start_aborted_sector(1'b1, 1'b1, -1);
+    expect_closing(CAUSE_OVERFLOW);
+
+    // hresetn after a late start, closing beat held
+    bus_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT);
+    ready_mode = READY_HIGH;
+    ready_stop_at = 0;
+    ready_stop = 1'b1;
+    @(posedge adc_clk);
+    #SKEW;
+    adc_valid = 1'b1;
+    open_output(1'b1);
+    start_sector(1'b0);
+    wait_closing_held("late start");
+    host_reset_closing_held(CAUSE_LATE_START, IRQ_FAULT, "hresetn with the closing beat of a late start held");
+    @(posedge adc_clk);
+    #SKEW;
+    adc_valid = 1'b0;
+    repeat (4) @(posedge adc_clk);
+
+    // hresetn after an overflow, closing beat held
+    write_sector_registers();
+    hold_at_beat = 200;
+    hold_cycles = 2500;
+    hold_armed = 1'b1;
+    ready_stop_at = 201;
+    ready_stop = 1'b1;
+    start_aborted_sector(1'b0, 1'b0, -1);
+    wait_beats(201);
+    wait_closing_held("overflow");
+    host_reset_closing_held(CAUSE_OVERFLOW, IRQ_DONE, "hresetn with the closing beat of an overflow held");
+    wait_samples_done();
+
+    // The last beat has ended RUN, so adc_rst_n from 0 to 3 core_clk edges after it must leave cause 0 and the
+    // write-back. The sweep meets the write-back and the report.
+    load_case("writeback_short");
+    load_case_arrays(0);
+    write_sector_registers();
+    ready_mode = READY_RANDOM;
+    for (int edges = 0; edges < 4; edges++)
+      adc_reset_after_last_beat(edges);
+  endtask
+
   // main
   initial begin
     #0.01;
@@ -2014,12 +2588,23 @@
       "reset_core": test_reset_core();
       "reset_adc": test_reset_adc();
       "reset_host": test_reset_host();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+
+        // the fault interrupt's cases start from the register file's reset values
+        @(posedge hclk);
+        #0.9 hresetn = 1'b0;
+        repeat (4) @(posedge hclk);
+        #1.3 hresetn = 1'b1;
+        repeat (10) @(posedge hclk);
+        test_fault_irq();
+      end
       "decisions": test_decisions();
       "lengths": test_lengths();
       "back_to_back": test_back_to_back();
       "capture_faults": test_capture_faults();
       "arithmetic": test_arithmetic();
+      "fault_irq": test_fault_irq();
       default: report_error($sformatf("unknown test '%s'", test_name));
     endcase
     repeat (20) @(posedge core_clk);
