`timescale 1ns/1ps

module reset_phase_tb;

  localparam logic [11:0] ADDR_CMD = 12'h004;
  localparam logic [11:0] ADDR_LENGTH = 12'h008;
  localparam logic [11:0] ADDR_TAPSEL = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_BEATS = 12'h020;
  localparam logic [11:0] ADDR_TAPDATA = 12'h040;
  localparam logic [11:0] ADDR_TAPCMD = 12'h060;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] TAPCMD_WRITE = 32'h100;
  localparam int CAUSE_CORE_RESET = 6;

  localparam int ENTRIES = 64;
  localparam int MAX_CAPTURE = 1024;
  localparam int MAX_WORDS = 64;
  localparam int MAX_BEATS = 1024;

  localparam real ADC_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;
  localparam realtime SKEW = 0.1;
  localparam int ARM_WAIT = 64;
  localparam int ERROR_LIMIT = 60;
  localparam realtime WATCHDOG_NS = 80000.0;

  // tap store states
  localparam logic [1:0] TAP_IDLE = 2'd0;
  localparam logic [1:0] TAP_MERGE = 2'd2;

  // accesses that a reset is aimed at
  localparam int AT_HOST_WRITE = 0;
  localparam int AT_WRITEBACK_READ = 1;
  localparam int AT_WRITEBACK_WRITE = 2;
  localparam int AT_DECISION_WRITE = 3;
  localparam int AT_WINDOW_WRITE = 4;
  localparam int AT_PHASE_WRITE = 5;
  localparam int AT_OUTPUT = 6;
  localparam int AT_ANY_EDGE = 7;

  // Offsets of the reset assertion before the core_clk edge that does the
  // access, in ps. The first four fall in the low phase, where the clock
  // gates' latches are open, and the other three in the high phase.
  int offsets [7] = '{5, 40, 220, 430, 460, 640, 870};

  // ports
  logic adc_clk = 1'b0;
  logic adc_rst_n = 1'b0;
  logic adc_valid = 1'b0;
  logic [15:0] adc_data_a = '0;
  logic [15:0] adc_data_b = '0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dec_valid = 1'b0;
  logic dec_ready;
  logic dec_kind = 1'b0;
  logic dec_last = 1'b0;
  logic [127:0] dec_data = '0;
  logic det_valid;
  logic det_ready = 1'b1;
  logic det_last;
  logic [15:0] det_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic hready;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  assign hready = hreadyout;

  limequat_srt dut (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_valid(adc_valid),
    .adc_data_a(adc_data_a),
    .adc_data_b(adc_data_b),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_kind(dec_kind),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_last(det_last),
    .det_data(det_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "";
  int seed = 1;
  real core_period = 0.889;
  int core_period_ps = 889;
  bit skew_model = 1'b1;
  logic [31:0] random_state = 32'h1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if ($test$plusargs("no_skew_model"))
      skew_model = 1'b0;
    core_period_ps = $rtoi(core_period * 1000.0 + 0.5);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [255:0] random_entry();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = next_random();
    return value;
  endfunction

  // clocks
  initial begin
    #1.0;
    forever begin
      core_clk = 1'b1;
      #((core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
      #((core_period_ps - core_period_ps / 2) / 1000.0);
    end
  end

  initial begin
    #0.37;
    forever begin
      adc_clk = 1'b1;
      #(ADC_PERIOD / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD / 2.0);
    end
  end

  initial begin
    #1.61;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // $realtime is copied to a real first, because inside an expression the
  // simulator (Verilator 5.046) takes it as whole time units
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // time of the last core_clk rising edge, taken before the design's registers change at it
  longint core_edge_ps = -1;

  always @(posedge core_clk)
    core_edge_ps = now_ps();

  // errors and verdict
  int error_count = 0;
  int reset_count = 0;
  int off_edge_count = 0;
  int skew_applied = 0;
  int tap_changed = 0;
  int host_reset_count = 0;
  int bridge_changes = 0;
  int bridge_off_edge_count = 0;

  function automatic void finish_run();
    $display("resets %0d, units' reset changes between core_clk edges %0d, tap store state bits split by the skew model %0d, tap entries changed %0d",
             reset_count, off_edge_count, skew_applied, tap_changed);
    $display("host resets %0d, host bridge's reset changes %0d, of them between core_clk edges %0d", host_reset_count,
             bridge_changes, bridge_off_edge_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("error at %0.3f ns: %s", $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      $display("stopping after %0d errors", ERROR_LIMIT);
      finish_run();
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    finish_run();
  end

  // units' reset: every change must come at a core_clk rising edge
  bit monitor_on = 1'b0;
  bit skew_pending = 1'b0;
  logic unit_reset;

  assign unit_reset = dut.core_reset;

  always @(unit_reset) begin
    if (monitor_on && now_ps() != core_edge_ps) begin
      off_edge_count++;
      report_error($sformatf("units' reset %s %0d ps after a core_clk edge", unit_reset ? "asserted" : "released",
                             now_ps() - core_edge_ps));
      if (unit_reset && skew_model)
        skew_pending = 1'b1;
    end
  end

  // host bridge's reset: the same rule, whichever reset drives it
  logic bridge_reset;

  assign bridge_reset = dut.u_host_bridge.rst;

  always @(bridge_reset) begin
    if (monitor_on) begin
      bridge_changes++;
      if (now_ps() != core_edge_ps) begin
        bridge_off_edge_count++;
        report_error($sformatf("host bridge's reset %s %0d ps after a core_clk edge", bridge_reset ? "asserted" : "released",
                               now_ps() - core_edge_ps));
      end
    end
  end

  // A reset that reaches the units between clock edges arrives at each flop
  // through its own branch of the reset tree, so one edge can find some
  // flops of a register reset and others not. The model applies that split to
  // the tap store's state register at the first edge after such an arrival,
  // with bit 1 taking its value as if no reset had come.
  always @(posedge core_clk) begin
    logic [1:0] state_before;
    logic [1:0] state_next;
    logic [1:0] state_split;
    if (skew_pending) begin
      skew_pending = 1'b0;
      state_before = dut.u_tap_store.state;
      state_next = TAP_IDLE;
      if (state_before == TAP_IDLE) begin
        if (dut.tap_load_request)
          state_next = 2'd1;
        else if (dut.tap_writeback_request)
          state_next = 2'd2;
        else if (dut.host_tap_request)
          state_next = 2'd3;
      end
      #0.001;
      state_split = {state_next[1], dut.u_tap_store.state[0]};
      if (state_split != dut.u_tap_store.state) begin
        skew_applied++;
        $display("skew model at %0.3f ns: tap store state %0d to %0d, left at %0d", $realtime, state_before, state_next,
                 state_split);
        force dut.u_tap_store.state = type(dut.u_tap_store.state)'(state_split);
        #0.001;
        release dut.u_tap_store.state;
      end
    end
  end

  // tap store contents, kept alongside the macro model
  logic [255:0] tap_expected [0:ENTRIES-1];

  function automatic logic [255:0] merged_taps(logic [255:0] entry, logic [29:0] adapted);
    logic [255:0] mask;
    mask = {226'd0, 30'h3FFF_FFFF} << 180;
    return (entry & ~mask) | ({226'd0, adapted} << 180);
  endfunction

  // Checks are served by one process each, to keep their code out of every
  // caller. The tap check wants every entry as expected, except that the one
  // in flight may also hold its new value.
  bit tap_check_request = 1'b0;
  string tap_check_what = "";
  int tap_check_entry = -1;
  logic [255:0] tap_check_value = '0;

  initial begin
    logic [255:0] value;
    forever begin
      wait (tap_check_request);
      for (int i = 0; i < ENTRIES; i++) begin
        value = dut.u_tap_store.u_tap_ram.u_macro.memory[i];
        if (i == tap_check_entry && value === tap_check_value && value !== tap_expected[i]) begin
          $display("%s: entry %0d holds the value of the access in flight", tap_check_what, i);
          tap_expected[i] = value;
        end else if (value !== tap_expected[i]) begin
          tap_changed++;
          report_error($sformatf("%s: tap entry %0d changed to %064h, expected %064h%s", tap_check_what, i, value,
                                 tap_expected[i], i == tap_check_entry ? $sformatf(" or %064h", tap_check_value) : ""));
          tap_expected[i] = value;
        end
      end
      tap_check_request = 1'b0;
    end
  end

  task automatic check_taps(string what, int entry, logic [255:0] value);
    tap_check_what = what;
    tap_check_entry = entry;
    tap_check_value = value;
    tap_check_request = 1'b1;
    wait (!tap_check_request);
  endtask

  // registers that a core reset clears, seen once it has reached every unit
  bit state_check_request = 1'b0;
  string state_check_what = "";

  initial begin
    forever begin
      wait (state_check_request);
      if (dut.u_sequencer.state != 0 || dut.sector_running)
        report_error($sformatf("%s: sequencer in state %0d", state_check_what, dut.u_sequencer.state));
      if (dut.u_tap_store.state != TAP_IDLE)
        report_error($sformatf("%s: tap store in state %0d", state_check_what, dut.u_tap_store.state));
      if (dut.u_host_bridge.command_pending || dut.u_host_bridge.status_pending)
        report_error($sformatf("%s: host bridge holds a command or a status", state_check_what));
      if (dut.u_decision_store.loaded != 2'b00 || dut.u_decision_store.in_load != 2'b00
          || dut.u_decision_store.count[0] != 0 || dut.u_decision_store.count[1] != 0
          || dut.u_decision_store.pointer[0] != 0 || dut.u_decision_store.pointer[1] != 0)
        report_error($sformatf("%s: decision store keeps a load (loaded %b)", state_check_what, dut.u_decision_store.loaded));
      if (dut.u_window_writer.entries_left != 0 || dut.u_window_writer.write_pending)
        report_error($sformatf("%s: window writer still active", state_check_what));
      if (dut.u_capture_fifo.read_binary != 0 || dut.u_capture_fifo.write_binary != 0 || !dut.fifo_empty)
        report_error($sformatf("%s: capture FIFO not flushed", state_check_what));
      state_check_request = 1'b0;
    end
  end

  task automatic check_reset_state(string what);
    state_check_what = what;
    state_check_request = 1'b1;
    wait (!state_check_request);
  endtask

  // AHB-Lite manager, one transfer at a time on request, with its checks
  localparam int BUS_OKAY = 0;
  localparam int BUS_ERROR = 1;

  bit bus_request = 1'b0;
  int bus_request_mode = BUS_OKAY;
  bit bus_request_write = 1'b0;
  logic [11:0] bus_request_address = '0;
  logic [31:0] bus_request_data = '0;
  bit bus_request_compare = 1'b0;
  logic [31:0] bus_request_expected = '0;
  string bus_request_what = "";
  logic [31:0] bus_result_data = '0;
  bit bus_result_error = 1'b0;

  initial begin
    int waits;
    forever begin
      wait (bus_request);
      @(posedge hclk);
      #SKEW;
      hsel = 1'b1;
      haddr = bus_request_address;
      htrans = 2'b10;
      hwrite = bus_request_write;
      hsize = 3'd2;
      do
        @(posedge hclk);
      while (!hready);
      #SKEW;
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = bus_request_write ? bus_request_data : next_random();
      waits = 0;
      forever begin
        @(posedge hclk);
        if (hreadyout) begin
          bus_result_error = hresp;
          bus_result_data = hrdata;
          break;
        end
        if (hresp) begin
          @(posedge hclk);
          bus_result_error = 1'b1;
          bus_result_data = hrdata;
          break;
        end
        waits++;
        if (waits > 4000) begin
          report_error($sformatf("%s: access to 0x%03h held for %0d hclk cycles", bus_request_what, bus_request_address, waits));
          finish_run();
        end
      end
      if (bus_result_error != (bus_request_mode == BUS_ERROR))
        report_error($sformatf("%s (%s 0x%03h) got %s", bus_request_what, bus_request_write ? "write" : "read",
                               bus_request_address, bus_result_error ? "ERROR" : "OKAY"));
      if (bus_request_compare && bus_result_data !== bus_request_expected)
        report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", bus_request_what, bus_request_address,
                               bus_result_data, bus_request_expected));
      bus_request = 1'b0;
    end
  end

  task automatic bus_call(int mode, bit write, logic [11:0] address, logic [31:0] data, bit compare, logic [31:0] expected,
                          string what);
    bus_request_mode = mode;
    bus_request_write = write;
    bus_request_address = address;
    bus_request_data = data;
    bus_request_compare = compare;
    bus_request_expected = expected;
    bus_request_what = what;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data, string what);
    bus_call(BUS_OKAY, 1'b1, address, data, 1'b0, 32'h0, what);
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what);
    bus_call(BUS_OKAY, 1'b0, address, 32'h0, 1'b1, expected, what);
  endtask

  task automatic command(logic [11:0] address, logic [31:0] data, bit want_error, string what);
    bus_call(want_error ? BUS_ERROR : BUS_OKAY, 1'b1, address, data, 1'b0, 32'h0, what);
  endtask

  // polls STATUS until CORE_RESET takes the value asked for
  bit status_wait_request = 1'b0;
  bit status_wait_value = 1'b0;
  string status_wait_what = "";

  initial begin
    bit seen;
    forever begin
      wait (status_wait_request);
      seen = 1'b0;
      for (int polls = 0; polls < 40 && !seen; polls++) begin
        bus_call(BUS_OKAY, 1'b0, ADDR_STATUS, 32'h0, 1'b0, 32'h0, status_wait_what);
        seen = bus_result_data[1] == status_wait_value;
      end
      if (!seen) begin
        report_error($sformatf("%s: STATUS.CORE_RESET did not become %0d", status_wait_what, status_wait_value));
        finish_run();
      end
      status_wait_request = 1'b0;
    end
  end

  task automatic wait_core_reset_seen(bit value, string what);
    status_wait_value = value;
    status_wait_what = what;
    status_wait_request = 1'b1;
    wait (!status_wait_request);
  endtask

  // case files, read by one process
  logic [32:0] case_word [0:9];
  logic [32:0] sample_word [0:MAX_CAPTURE-1];
  logic [128:0] neighbor_word [0:MAX_WORDS-1];
  logic [128:0] previous_word [0:MAX_WORDS-1];
  logic [256:0] tap_word [0:0];
  logic [16:0] expected_beat [0:MAX_BEATS-1];

  string case_name = "";
  int case_length = 0;
  int case_entry = 0;
  bit case_writeback = 1'b0;
  int case_capture = 0;
  int case_neighbor_words = 0;
  int case_previous_words = 0;
  int case_beats = 0;
  logic [29:0] case_adapted = '0;
  logic [255:0] case_taps = '0;

  function automatic void need_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("case file %s is missing", path));
      finish_run();
    end
    $fclose(handle);
  endfunction

  bit case_request = 1'b0;
  string case_request_name = "";

  initial begin
    string directory;
    forever begin
      wait (case_request);
      directory = {"tests/cases/", case_request_name, "/"};
      case_name = case_request_name;
      foreach (case_word[i]) case_word[i] = {1'b1, 32'h0};
      foreach (sample_word[i]) sample_word[i] = {1'b1, 32'h0};
      foreach (neighbor_word[i]) neighbor_word[i] = {1'b1, 128'h0};
      foreach (previous_word[i]) previous_word[i] = {1'b1, 128'h0};
      foreach (expected_beat[i]) expected_beat[i] = {1'b1, 16'h0};
      tap_word[0] = {1'b1, 256'h0};
      need_file({directory, "case.hex"});
      need_file({directory, "samples.hex"});
      need_file({directory, "neighbor.hex"});
      need_file({directory, "previous.hex"});
      need_file({directory, "taps.hex"});
      need_file({directory, "expected.hex"});
      $readmemh({directory, "case.hex"}, case_word);
      $readmemh({directory, "samples.hex"}, sample_word);
      $readmemh({directory, "neighbor.hex"}, neighbor_word);
      $readmemh({directory, "previous.hex"}, previous_word);
      $readmemh({directory, "taps.hex"}, tap_word);
      $readmemh({directory, "expected.hex"}, expected_beat);
      case_length = int'(case_word[0][31:0]);
      case_entry = int'(case_word[1][5:0]);
      case_writeback = case_word[2][0];
      case_capture = int'(case_word[3][31:0]);
      case_neighbor_words = int'(case_word[4][31:0]);
      case_previous_words = int'(case_word[5][31:0]);
      case_beats = int'(case_word[6][31:0]);
      case_adapted = case_word[8][29:0];
      case_taps = tap_word[0][255:0];
      if (case_word[9][32] || tap_word[0][256] || case_capture < 1 || case_capture > MAX_CAPTURE || case_beats < 1
          || case_beats > MAX_BEATS || case_neighbor_words < 1 || case_neighbor_words > MAX_WORDS
          || case_previous_words < 1 || case_previous_words > MAX_WORDS || sample_word[case_capture - 1][32]
          || expected_beat[case_beats - 1][16] || neighbor_word[case_neighbor_words - 1][128]
          || previous_word[case_previous_words - 1][128]) begin
        report_error($sformatf("case %s is short or out of range for this bench", case_request_name));
        finish_run();
      end
      case_request = 1'b0;
    end
  end

  task automatic read_case(string name);
    case_request_name = name;
    case_request = 1'b1;
    wait (!case_request);
  endtask

  // detector, always ready, checking beats while a sector is expected
  bit output_open = 1'b0;
  bit closing_allowed = 1'b0;
  bit closing_taken = 1'b0;
  int beat_index = 0;

  always @(posedge core_clk) begin
    if (det_valid && det_ready) begin
      if (!output_open) begin
        report_error($sformatf("detector beat 0x%04h taken with no sector output expected", det_data));
      end else if (closing_allowed && det_last && beat_index != case_beats - 1) begin
        if (det_data != 16'h0000)
          report_error($sformatf("%s closing beat after %0d beats: 0x%04h, expected 0x0000", case_name, beat_index, det_data));
        closing_taken = 1'b1;
        output_open = 1'b0;
      end else begin
        if (det_data != expected_beat[beat_index][15:0] || det_last != (beat_index == case_beats - 1))
          report_error($sformatf("%s beat %0d: 0x%04h last %0d, expected 0x%04h last %0d", case_name, beat_index,
                                 det_data, det_last, expected_beat[beat_index][15:0], beat_index == case_beats - 1));
        beat_index++;
        if (beat_index == case_beats)
          output_open = 1'b0;
      end
    end
  end

  // sample port
  bit sample_request = 1'b0;
  bit sample_stop = 1'b0;

  initial begin
    forever begin
      wait (sample_request);
      repeat (ARM_WAIT) @(posedge adc_clk);
      #SKEW;
      for (int i = 0; i < case_capture && !sample_stop; i++) begin
        adc_valid = 1'b1;
        adc_data_a = sample_word[i][15:0];
        adc_data_b = sample_word[i][31:16];
        @(posedge adc_clk);
        #SKEW;
      end
      adc_valid = 1'b0;
      sample_request = 1'b0;
    end
  end

  // decision stream: the case's words, each array ending with dec_last, or random words that end no load
  bit load_request = 1'b0;
  int load_random = 0;
  bit dec_abandon = 1'b0;
  int dec_taken = 0;

  initial begin
    int total;
    bit kind;
    int index;
    forever begin
      wait (load_request);
      total = load_random > 0 ? load_random : case_neighbor_words + case_previous_words;
      for (int i = 0; i < total && !dec_abandon; i++) begin
        kind = load_random > 0 ? i[0] : i >= case_neighbor_words;
        index = kind && load_random == 0 ? i - case_neighbor_words : i;
        @(posedge core_clk);
        #SKEW;
        dec_valid = 1'b1;
        dec_kind = kind;
        if (load_random > 0) begin
          dec_data = {next_random(), next_random(), next_random(), next_random()};
          dec_last = 1'b0;
        end else begin
          dec_data = kind ? previous_word[index][127:0] : neighbor_word[index][127:0];
          dec_last = kind ? index == case_previous_words - 1 : index == case_neighbor_words - 1;
        end
        forever begin
          @(posedge core_clk);
          if (dec_abandon || (core_rst_n && dec_ready))
            break;
        end
        if (!dec_abandon)
          dec_taken++;
        #SKEW;
        dec_valid = 1'b0;
      end
      load_request = 1'b0;
    end
  end

  task automatic load_decisions(int random_words);
    load_random = random_words;
    load_request = 1'b1;
    wait (!load_request);
  endtask

  // sector of the loaded case, started and left running, and its normal end
  bit start_request = 1'b0;

  initial begin
    forever begin
      wait (start_request);
      dut.u_tap_store.u_tap_ram.u_macro.memory[case_entry] = case_taps;
      tap_expected[case_entry] = case_taps;
      load_decisions(0);
      bus_write(ADDR_LENGTH, 32'(case_length), "LENGTH");
      bus_write(ADDR_TAPSEL, {23'd0, case_writeback, 2'd0, 6'(case_entry)}, "TAPSEL");
      beat_index = 0;
      output_open = 1'b1;
      command(ADDR_CMD, CMD_START, 1'b0, $sformatf("START of %s", case_name));
      sample_stop = 1'b0;
      sample_request = 1'b1;
      start_request = 1'b0;
    end
  end

  task automatic start_sector();
    start_request = 1'b1;
    wait (!start_request);
  endtask

  bit finish_request = 1'b0;

  initial begin
    int polls;
    forever begin
      wait (finish_request);
      wait (!output_open && !sample_request);
      polls = 0;
      forever begin
        bus_call(BUS_OKAY, 1'b0, ADDR_IRQ_STATUS, 32'h0, 1'b0, 32'h0, "IRQ_STATUS poll");
        if (bus_result_data[0])
          break;
        polls++;
        if (polls > 100) begin
          report_error($sformatf("%s: IRQ_STATUS.DONE not set", case_name));
          finish_run();
        end
      end
      check_register(ADDR_STATUS, 32'h0, $sformatf("%s STATUS at the end", case_name));
      check_register(ADDR_BEATS, 32'(case_beats), $sformatf("%s BEATS", case_name));
      bus_write(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS clear");
      if (case_writeback)
        tap_expected[case_entry] = merged_taps(case_taps, case_adapted);
      check_taps($sformatf("after %s", case_name), -1, '0);
      $display("%s: %0d beats checked, sector complete", case_name, beat_index);
      finish_request = 1'b0;
    end
  end

  task automatic run_sector(string name);
    read_case(name);
    start_sector();
    finish_request = 1'b1;
    wait (!finish_request);
  endtask

  // A core reset aimed at an access: core_rst_n falls a given number of ps
  // before the core_clk edge that does it, for a given width or until released.
  bit reset_request = 1'b0;
  int reset_request_kind = 0;
  int reset_request_offset = 0;
  int reset_request_width = 0;

  string access_names [8] = '{"a TAPCMD write", "a write-back read", "a write-back write", "a decision write",
                              "a window write", "a phase history write", "a detector beat", "an idle cycle"};

  function automatic bit access_due(int kind);
    case (kind)
      AT_HOST_WRITE:
        return dut.u_tap_store.state == TAP_IDLE && dut.host_tap_request && dut.host_tap_write && !dut.tap_load_request
               && !dut.tap_writeback_request;
      AT_WRITEBACK_READ:
        return dut.u_tap_store.state == TAP_IDLE && dut.tap_writeback_request;
      AT_WRITEBACK_WRITE:
        return dut.u_tap_store.state == TAP_MERGE;
      AT_DECISION_WRITE:
        return dut.u_decision_store.write_valid && dec_taken >= 12;
      AT_WINDOW_WRITE:
        return dut.u_window_writer.write_pending && dut.window_words >= 20;
      AT_PHASE_WRITE:
        return dut.phase_wen;
      AT_OUTPUT:
        return det_valid && beat_index >= 40;
      default:
        return 1'b1;
    endcase
  endfunction

  initial begin
    longint edge_ps;
    forever begin
      wait (reset_request);
      do begin
        @(posedge core_clk);
        #0.001;
      end while (!access_due(reset_request_kind));
      edge_ps = now_ps() - 1 + core_period_ps;
      #((edge_ps - reset_request_offset - now_ps()) / 1000.0);
      core_rst_n = 1'b0;
      reset_count++;
      $display("core reset %0d at %0.3f ns, %0d ps before the edge of %s", reset_count, $realtime, reset_request_offset,
               access_names[reset_request_kind]);
      if (now_ps() != edge_ps - reset_request_offset)
        report_error($sformatf("core_rst_n asserted %0d ps before the edge, asked for %0d", edge_ps - now_ps(),
                               reset_request_offset));
      if (reset_request_width > 0) begin
        #(reset_request_width / 1000.0);
        core_rst_n = 1'b1;
      end
      reset_request = 1'b0;
    end
  end

  task automatic reset_before(int kind, int offset_ps, int width_ps);
    reset_request_kind = kind;
    reset_request_offset = offset_ps;
    reset_request_width = width_ps;
    reset_request = 1'b1;
    wait (!reset_request);
  endtask

  // A gate that the reset opens between edges may give a clipped pulse, which
  // is harmless only while every macro enable behind a closed gate is low.
  always @(posedge core_clk) begin
    if (!dut.window_enable && (dut.write_even || dut.write_odd || dut.a_even_enable || dut.a_odd_enable
                               || dut.sb_even_req || dut.sb_odd_req))
      report_error("sample window enable high behind its closed clock gate");
    if (!dut.first_enable && dut.phase_wen)
      report_error("phase history write enable high behind the first pass's closed clock gate");
    if (!dut.second_enable && dut.phase_req)
      report_error("phase history read enable high behind the second pass's closed clock gate");
    if (!dut.decision_enable && dut.u_decision_store.macro_enable != 4'd0)
      report_error("decision array enable high behind its closed clock gate");
    if (!dut.tap_enable && dut.u_tap_store.ram_enable)
      report_error("tap store enable high behind its closed clock gate");
  end

  // edges at which the units see their reset
  int unit_reset_edges = 0;

  always @(posedge core_clk) begin
    if (dut.core_reset)
      unit_reset_edges++;
  end

  task automatic hold_reset(string what);
    repeat (6) @(posedge core_clk);
    #0.001;
    check_reset_state(what);
    wait_core_reset_seen(1'b1, what);
  endtask

  task automatic release_reset(string what);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    wait_core_reset_seen(1'b0, what);
  endtask

  // where a host reset meets the sector and its status report
  localparam int STAGE_SECTOR = 0;
  localparam int STAGE_REPORT = 1;
  localparam int STAGE_STATUS = 2;
  localparam int STAGE_ACKNOWLEDGE = 3;
  localparam int STAGE_IDLE = 4;

  string stage_names [5] = '{"in a sector", "in REPORT before the bridge took the status",
                             "with the status on its way to hclk", "with the acknowledge on its way back",
                             "after the report"};
  int stage_count [5] = '{0, 0, 0, 0, 0};
  int hclk_quarters [4] = '{0, 0, 0, 0};
  longint hclk_edge_ps = -1;
  bit done_before_edge = 1'b0;
  bit host_status_taken = 1'b0;
  bit host_status_taken_earlier = 1'b0;

  always @(posedge hclk) begin
    hclk_edge_ps = now_ps();
    done_before_edge = dut.u_register_file.done_flag;
  end

  function automatic int report_stage();
    if (dut.u_sequencer.state == 0)
      return STAGE_IDLE;
    if (!dut.report_valid)
      return STAGE_SECTOR;
    if (!dut.u_host_bridge.status_pending)
      return STAGE_REPORT;
    if (!dut.u_register_file.done_flag)
      return STAGE_STATUS;
    return STAGE_ACKNOWLEDGE;
  endfunction

  // hresetn falls a given number of ps before the core_clk edge that follows
  // a given count of edges, is held for four hclk cycles and rises in mid-cycle
  task automatic host_reset_before(int edges, int offset_ps);
    longint edge_ps;
    int hclk_phase;
    int stage;
    repeat (edges) @(posedge core_clk);
    #0.001;
    edge_ps = now_ps() - 1 + core_period_ps;
    #((edge_ps - offset_ps - now_ps()) / 1000.0);
    stage = report_stage();
    host_status_taken = dut.u_register_file.done_flag;
    host_status_taken_earlier = host_status_taken && done_before_edge;
    hresetn = 1'b0;
    host_reset_count++;
    stage_count[stage]++;
    hclk_phase = int'(now_ps() - hclk_edge_ps);
    hclk_quarters[(hclk_phase * 4 / int'(HCLK_PERIOD * 1000.0)) % 4]++;
    $display("host reset %0d at %0.3f ns, %0d ps before a core_clk edge and %0d ps after an hclk edge, %0s", host_reset_count,
             $realtime, offset_ps, hclk_phase, stage_names[stage]);
    repeat (4) @(posedge hclk);
    #1.3 hresetn = 1'b1;
    repeat (3) @(posedge hclk);
  endtask

  // A status that the register file took in the hclk cycle in which hresetn
  // asserted may be reported again, one taken earlier must stay cleared, and
  // any other must set DONE once the AHB side is out of reset.
  task automatic check_host_report(int cause, int beats, string what);
    int limit;
    logic [31:0] value;
    limit = 0;
    while (dut.u_sequencer.state != 0 && limit < 4000) begin
      @(posedge core_clk);
      limit++;
    end
    if (dut.u_sequencer.state != 0) begin
      report_error($sformatf("%s: sequencer still in state %0d after hresetn", what, dut.u_sequencer.state));
      finish_run();
    end
    bus_call(BUS_OKAY, 1'b0, ADDR_IRQ_STATUS, 32'h0, 1'b0, 32'h0, {what, ", IRQ_STATUS"});
    value = bus_result_data;
    $display("%s: IRQ_STATUS 0x%08h after hresetn, status %0s", what, value,
             host_status_taken_earlier ? "taken by the register file in an earlier hclk cycle"
             : (host_status_taken ? "taken by the register file in the hclk cycle of the reset" : "not taken before it"));
    if (value == 32'h1 && !host_status_taken_earlier) begin
      check_register(ADDR_STATUS, 32'(cause << 4), {what, ", STATUS"});
      check_register(ADDR_BEATS, 32'(beats), {what, ", BEATS"});
      bus_write(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS clear");
    end else if (value == 32'h0 && host_status_taken) begin
      check_register(ADDR_STATUS, 32'h0, {what, ", STATUS with the status taken before hresetn"});
    end else begin
      report_error($sformatf("%s: IRQ_STATUS 0x%08h once the AHB side was out of reset, expected %0s", what, value,
                             host_status_taken_earlier ? "0" : (host_status_taken ? "DONE alone or 0" : "DONE alone")));
      bus_write(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS clear");
    end
  endtask

  // runs
  task automatic test_tapcmd();
    logic [255:0] value;
    int entry;

    // a sector first, so that the sequencer holds an entry and adapted taps of its own
    run_sector("writeback_short");
    foreach (offsets[k]) begin
      entry = 40 + k;
      value = random_entry();
      for (int i = 0; i < 8; i++)
        bus_write(ADDR_TAPDATA + 12'(4 * i), value[32*i +: 32], "TAPDATA");
      fork
        command(ADDR_TAPCMD, TAPCMD_WRITE | 32'(entry), 1'b1, "TAPCMD write met by a core reset");
        reset_before(AT_HOST_WRITE, offsets[k], 0);
      join
      hold_reset("TAPCMD write in core reset");
      for (int i = 0; i < 8; i++)
        check_register(ADDR_TAPDATA + 12'(4 * i), value[32*i +: 32], "TAPDATA kept through a core reset");
      release_reset("release after a TAPCMD write");
      check_taps($sformatf("TAPCMD write of entry %0d, reset %0d ps before its edge", entry, offsets[k]), entry, value);
    end
    run_sector("short64");
  endtask

  task automatic test_idle();
    int edges;
    foreach (offsets[k]) begin
      @(posedge core_clk);
      #0.001;
      if (dut.window_enable || dut.first_enable || dut.second_enable || dut.decision_enable || dut.tap_enable)
        report_error("a unit clock gate is open with the core idle");
      if (k == 0 && dut.u_decision_store.loaded != 2'b11)
        report_error("decision arrays not loaded ahead of the idle resets");

      // every other pulse lasts one core_clk period, and must still reach the units at one edge at least
      edges = unit_reset_edges;
      reset_before(AT_ANY_EDGE, offsets[k], k[0] ? core_period_ps : 0);
      if (k[0]) begin
        repeat (6) @(posedge core_clk);
        #0.001;
        check_reset_state("idle, one-period reset");
        if (unit_reset_edges == edges)
          report_error($sformatf("one-period reset %0d ps before an edge did not reach the units", offsets[k]));
        wait_core_reset_seen(1'b0, "release with the core idle");
      end else begin
        hold_reset("idle, in core reset");
        release_reset("release with the core idle");
      end
      check_taps($sformatf("idle, reset %0d ps before an edge", offsets[k]), -1, '0);
    end
  endtask

  task automatic test_load();
    foreach (offsets[k]) begin
      dec_abandon = 1'b0;
      dec_taken = 0;
      fork
        load_decisions(40);
        begin
          reset_before(AT_DECISION_WRITE, offsets[k], 0);
          dec_abandon = 1'b1;
        end
      join
      hold_reset("decision load in core reset");
      command(ADDR_CMD, CMD_START, 1'b1, "START in core reset");
      release_reset("release after a decision load");
      check_taps($sformatf("decision load, reset %0d ps before a macro write", offsets[k]), -1, '0);
    end
    dec_abandon = 1'b0;
    read_case("short64");
    bus_write(ADDR_LENGTH, 32'(case_length), "LENGTH");
    command(ADDR_CMD, CMD_START, 1'b1, "START with both decision arrays unloaded by a core reset");
    run_sector("short64");
  endtask

  task automatic test_writeback();
    int kind;
    foreach (offsets[k]) begin
      kind = k[0] ? AT_WRITEBACK_READ : AT_WRITEBACK_WRITE;
      read_case("writeback_short");
      fork
        start_sector();
        reset_before(kind, offsets[k], 0);
      join
      output_open = 1'b0;
      wait (!sample_request);
      hold_reset("write-back in core reset");
      check_register(ADDR_STATUS, 32'(CAUSE_CORE_RESET << 4) | 32'h2, "STATUS after a core reset in the write-back");
      release_reset("release after a write-back");
      bus_write(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS clear");
      check_taps($sformatf("%s, reset %0d ps before its edge", access_names[kind], offsets[k]), case_entry,
                 merged_taps(case_taps, case_adapted));
    end
    run_sector("writeback_short");
  endtask

  // a window write in the capture, a phase history write, and a beat on offer
  task automatic test_sector();
    int kind;
    for (int k = 0; k < $size(offsets); k += 3) begin
      kind = k == 0 ? AT_WINDOW_WRITE : (k == 3 ? AT_PHASE_WRITE : AT_OUTPUT);
      read_case("b2b_0");
      fork
        start_sector();
        reset_before(kind, offsets[k], 0);
      join
      output_open = 1'b0;
      sample_stop = 1'b1;
      wait (!sample_request);
      hold_reset("sector in core reset");
      check_register(ADDR_STATUS, 32'(CAUSE_CORE_RESET << 4) | 32'h2, "STATUS after a core reset in a sector");
      check_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a core reset in a sector");
      check_register(ADDR_LENGTH, 32'(case_length), "LENGTH kept through a core reset");
      check_register(ADDR_TAPSEL, {23'd0, case_writeback, 2'd0, 6'(case_entry)}, "TAPSEL kept through a core reset");
      release_reset("release after a sector");
      bus_write(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS clear");
      check_taps($sformatf("sector, reset %0d ps before an edge", offsets[k]), -1, '0);
    end
    run_sector("b2b_0");
  endtask

  // short sector up to REPORT, or up to the register file taking its status
  task automatic run_to_report(bit taken);
    int limit;
    read_case("short64");
    start_sector();
    limit = 0;
    do begin
      @(posedge core_clk);
      #0.001;
      limit++;
    end while (!(dut.report_valid && (!taken || dut.u_register_file.done_flag)) && limit < 20000);
    if (limit >= 20000) begin
      report_error($sformatf("%s: the sequencer did not reach REPORT%s", case_name, taken ? " with the status taken" : ""));
      finish_run();
    end
  endtask

  task automatic finish_report(string what);
    wait (!sample_request);
    if (output_open)
      report_error($sformatf("%s: %0d beats before REPORT, expected %0d", what, beat_index, case_beats));
    output_open = 1'b0;
    check_host_report(0, case_beats, what);
    check_taps(what, -1, '0);
  endtask

  // hresetn from the first REPORT cycle on, as the register file takes the status, and with beats flowing
  task automatic test_host();
    int limit;
    string what;
    for (int i = 0; i < 20; i++) begin
      run_to_report(1'b0);
      host_reset_before(i, offsets[i % $size(offsets)]);
      finish_report($sformatf("hresetn %0d core_clk edges into REPORT", i));
    end

    foreach (offsets[k]) begin
      run_to_report(1'b1);
      host_reset_before(0, offsets[k]);
      finish_report($sformatf("hresetn %0d ps before the core_clk edge after the register file took the status", offsets[k]));
    end

    foreach (offsets[k]) begin
      what = $sformatf("hresetn %0d ps before a core_clk edge in a sector", offsets[k]);
      read_case("b2b_0");
      closing_allowed = 1'b1;
      closing_taken = 1'b0;
      start_sector();
      do begin
        @(posedge core_clk);
        #0.001;
      end while (beat_index < 20 + 29 * k && output_open);
      host_reset_before(0, offsets[k]);
      sample_stop = 1'b1;
      limit = 0;
      while (output_open && limit < 4000) begin
        @(posedge core_clk);
        limit++;
      end
      if (!closing_taken)
        report_error({what, ": no closing beat"});
      output_open = 1'b0;
      closing_allowed = 1'b0;
      wait (!sample_request);
      check_host_report(7, beat_index, what);
      check_taps(what, -1, '0);
    end
    run_sector("b2b_0");

    $display("host resets by stage: %0d %0s, %0d %0s, %0d %0s, %0d %0s, %0d %0s", stage_count[0], stage_names[0],
             stage_count[1], stage_names[1], stage_count[2], stage_names[2], stage_count[3], stage_names[3],
             stage_count[4], stage_names[4]);
    $display("host resets by quarter of the hclk cycle: %0d %0d %0d %0d", hclk_quarters[0], hclk_quarters[1],
             hclk_quarters[2], hclk_quarters[3]);
    for (int i = 0; i < STAGE_IDLE; i++)
      if (stage_count[i] == 0)
        report_error($sformatf("no host reset %0s", stage_names[i]));
    foreach (hclk_quarters[i])
      if (hclk_quarters[i] == 0)
        report_error($sformatf("no host reset in quarter %0d of the hclk cycle", i));
  endtask

  // main
  initial begin
    for (int i = 0; i < ENTRIES; i++)
      tap_expected[i] = random_entry();
    #0.01;
    for (int i = 0; i < ENTRIES; i++)
      dut.u_tap_store.u_tap_ram.u_macro.memory[i] = tap_expected[i];

    repeat (8) @(posedge adc_clk);
    #0.3 adc_rst_n = 1'b1;
    repeat (16) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    #1.1 hresetn = 1'b1;
    repeat (10) @(posedge hclk);
    monitor_on = 1'b1;

    case (test_name)
      "tapcmd": test_tapcmd();
      "idle": begin
        run_sector("short64");
        test_idle();
      end
      "load": test_load();
      "writeback": test_writeback();
      "sector": test_sector();
      "host": test_host();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    if (test_name != "host" && reset_count == 0)
      report_error("no core reset was applied");
    if (test_name == "host" && host_reset_count == 0)
      report_error("no host reset was applied");
    if (bridge_changes == 0)
      report_error("the host bridge's reset never changed, so its check did not run");
    repeat (20) @(posedge core_clk);
    finish_run();
  end

endmodule
