`timescale 1ns/1ps

module limequat_srt_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CMD = 12'h004;
  localparam logic [11:0] ADDR_LENGTH = 12'h008;
  localparam logic [11:0] ADDR_TAPSEL = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_BEATS = 12'h020;
  localparam logic [11:0] ADDR_PHASE = 12'h024;
  localparam logic [11:0] ADDR_TAPDATA = 12'h040;
  localparam logic [11:0] ADDR_TAPCMD = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h4C53_5254;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_ABORT = 32'h2;
  localparam logic [31:0] TAPCMD_WRITE = 32'h100;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_FAULT = 32'h2;

  localparam int CAUSE_COMPLETE = 0;
  localparam int CAUSE_SOFTWARE = 1;
  localparam int CAUSE_OVERFLOW = 2;
  localparam int CAUSE_ADC_RESET = 3;
  localparam int CAUSE_LATE_START = 4;
  localparam int CAUSE_GAP = 5;
  localparam int CAUSE_CORE_RESET = 6;
  localparam int CAUSE_HOST_RESET = 7;

  function automatic bit fault_cause(int cause);
    return cause >= CAUSE_OVERFLOW && cause <= CAUSE_GAP;
  endfunction

  localparam int MAX_BEATS = 32768;
  localparam int MAX_CAPTURE = 32788;
  localparam int MAX_WORDS = 512;

  localparam real ADC_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;

  // inputs change this long after the clock edge and outputs are sampled at the edge, because Verilator lets
  // always blocks at an edge see values that a process resumed by the same edge has just assigned
  localparam realtime SKEW = 0.1;

  // the arm takes effect within this many adc_clk cycles after START completes, and adc_valid rises right after them
  localparam int ARM_WAIT = 64;
  localparam longint ADC_PERIOD_PS = 1000;

  // core_clk cycles over which an ABORT is swept across the end of the output
  localparam int RACE_CYCLES = 16;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;

  localparam realtime WATCHDOG_NS = 60000.0;
  localparam int PROGRESS_LIMIT = 8000;
  localparam int POLL_LIMIT = 400;
  localparam int ERROR_LIMIT = 20;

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
  logic det_ready = 1'b0;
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

  // another subordinate's wait states seen on the shared hready
  logic foreign_wait = 1'b0;
  assign hready = hreadyout && !foreign_wait;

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

  // seeded random streams, one per process so that one stream does not disturb another
  logic [31:0] random_ready = 32'h1;
  logic [31:0] random_decision = 32'h1;
  logic [31:0] random_sample = 32'h1;
  logic [31:0] random_bus = 32'h1;

  // run options
  string test_name = "";
  int seed = 1;
  int eq_taps = 3;
  real core_period = 0.889;
  int core_period_ps = 889;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("eq_taps=%d", eq_taps));
    void'($value$plusargs("period_ns=%f", core_period));
    core_period_ps = $rtoi(core_period * 1000.0 + 0.5);
    random_ready = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    random_decision = 32'h85EB_CA6B ^ (seed * 32'h0001_0003);
    random_sample = 32'hC2B2_AE35 ^ (seed * 32'h0010_0007);
    random_bus = 32'h27D4_EB2F ^ (seed * 32'h0100_000B);
  end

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

  // errors and verdict
  int error_count = 0;

  function automatic void finish_run();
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

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // case files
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
  logic [31:0] case_phase = '0;
  logic [29:0] case_adapted = '0;
  int case_cause = 0;
  logic [255:0] case_taps = '0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit need_file(string path);
    if (file_exists(path))
      return 1'b1;
    report_error($sformatf("case file %s is missing", path));
    return 1'b0;
  endfunction

  // case loader, served by one process to keep its code out of every caller
  bit case_request = 1'b0;
  string case_request_name = "";

  task automatic load_case(input string name);
    case_request_name = name;
    case_request = 1'b1;
    wait (!case_request);
  endtask

  initial begin
    forever begin
      wait (case_request);
      read_case(case_request_name);
      case_request = 1'b0;
    end
  end

  function automatic void read_case(string name);
    string directory;
    string suffix;
    string path;

    directory = {"tests/cases/", name, "/"};
    suffix = (eq_taps == 3) ? "" : $sformatf("_eq%0d", eq_taps);
    case_name = name;

    path = {directory, "case", suffix, ".hex"};
    if (!need_file(path)) finish_run();
    foreach (case_word[i]) case_word[i] = {1'b1, 32'h0};
    $readmemh(path, case_word);
    for (int i = 0; i < 10; i++) begin
      if (case_word[i][32]) begin
        report_error($sformatf("%s has fewer than 10 lines", path));
        finish_run();
      end
    end
    case_length = int'(case_word[0][31:0]);
    case_entry = int'(case_word[1][5:0]);
    case_writeback = case_word[2][0];
    case_capture = int'(case_word[3][31:0]);
    case_neighbor_words = int'(case_word[4][31:0]);
    case_previous_words = int'(case_word[5][31:0]);
    case_beats = int'(case_word[6][31:0]);
    case_phase = case_word[7][31:0];
    case_adapted = case_word[8][29:0];
    case_cause = int'(case_word[9][31:0]);
    if (case_capture > MAX_CAPTURE || case_beats > MAX_BEATS || case_neighbor_words > MAX_WORDS + 64
        || case_previous_words > MAX_WORDS + 64 || case_capture != (case_length + 40) / 2) begin
      report_error($sformatf("%s holds sizes out of range", path));
      finish_run();
    end

    path = {directory, "samples.hex"};
    if (!need_file(path)) finish_run();
    foreach (sample_word[i]) sample_word[i] = {1'b1, 32'h0};
    $readmemh(path, sample_word);
    for (int i = 0; i < case_capture; i++) begin
      if (sample_word[i][32]) begin
        report_error($sformatf("%s has %0d lines, expected %0d", path, i, case_capture));
        finish_run();
      end
    end

    path = {directory, "neighbor.hex"};
    if (!need_file(path)) finish_run();
    foreach (neighbor_word[i]) neighbor_word[i] = {1'b1, 128'h0};
    $readmemh(path, neighbor_word);
    for (int i = 0; i < case_neighbor_words && i < MAX_WORDS; i++) begin
      if (neighbor_word[i][128]) begin
        report_error($sformatf("%s has %0d lines, expected %0d", path, i, case_neighbor_words));
        finish_run();
      end
    end

    path = {directory, "previous.hex"};
    if (!need_file(path)) finish_run();
    foreach (previous_word[i]) previous_word[i] = {1'b1, 128'h0};
    $readmemh(path, previous_word);
    for (int i = 0; i < case_previous_words && i < MAX_WORDS; i++) begin
      if (previous_word[i][128]) begin
        report_error($sformatf("%s has %0d lines, expected %0d", path, i, case_previous_words));
        finish_run();
      end
    end

    path = {directory, "taps.hex"};
    if (!need_file(path)) finish_run();
    tap_word[0] = {1'b1, 256'h0};
    $readmemh(path, tap_word);
    if (tap_word[0][256]) begin
      report_error($sformatf("%s is empty", path));
      finish_run();
    end
    case_taps = tap_word[0][255:0];

    path = {directory, "expected", suffix, ".hex"};
    if (!need_file(path)) finish_run();
    foreach (expected_beat[i]) expected_beat[i] = {1'b1, 16'h0};
    $readmemh(path, expected_beat);
    for (int i = 0; i < case_beats; i++) begin
      if (expected_beat[i][16]) begin
        report_error($sformatf("%s has %0d lines, expected %0d", path, i, case_beats));
        finish_run();
      end
    end
    if (case_beats < MAX_BEATS && !expected_beat[case_beats][16]) begin
      report_error($sformatf("%s has more than %0d lines", path, case_beats));
      finish_run();
    end
    if (case_cause == CAUSE_COMPLETE && case_beats != case_length / 2) begin
      report_error($sformatf("%s: %0d beats for a complete sector of %0d samples", name, case_beats, case_length));
      finish_run();
    end
  endfunction

  function automatic logic [255:0] merged_taps(logic [255:0] entry, logic [29:0] adapted);
    logic [255:0] mask;
    mask = {226'd0, 30'h3FFF_FFFF} << 180;
    return (entry & ~mask) | ({226'd0, adapted} << 180);
  endfunction

  // core side: detector checks, ready pattern, decision and reset checks
  longint core_cycle = 0;
  bit core_reset_hit = 1'b0;
  bit release_tracking = 1'b0;
  int release_edges = 0;

  bit output_open = 1'b0;
  bit abort_allowed = 1'b0;
  int closing_at = -1;
  int expected_count = 0;
  int beat_index = 0;
  bit last_taken = 1'b0;
  bit closing_taken = 1'b0;
  longint output_end_cycle = 0;
  realtime output_end_time = 0.0;
  int quiet_cycles = 0;

  bit pending_beat = 1'b0;
  logic [15:0] pending_data = '0;
  logic pending_last = 1'b0;

  bit sector_running = 1'b0;
  bit irq_quiet = 1'b0;
  int dec_transfers = 0;

  int ready_mode = READY_HIGH;
  int stall_percent = 0;
  bit hold_armed = 1'b0;
  int hold_at_beat = 0;
  int hold_cycles = 0;
  int hold_left = 0;
  bit hold_done = 1'b0;
  bit burst_measure = 1'b0;
  bit ready_stop = 1'b0;
  int ready_stop_at = 0;
  bit burst_window = 1'b0;
  longint burst_release_cycle = 0;
  int burst_beats = 0;
  int burst_rate = -1;

  bit measure_sector = 1'b0;
  bit first_sample_known = 1'b0;
  longint first_sample_ps = 0;
  bit measure_started = 1'b0;
  longint measure_start_cycle = 0;
  realtime measure_start_time = 0.0;
  int sector_cycles = -1;

  always @(negedge core_rst_n) core_reset_hit = 1'b1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic void take_beat();
    bit closing;
    closing = 1'b0;
    if (!output_open) begin
      report_error($sformatf("detector beat 0x%04h (det_last %0d) taken with no sector output expected", det_data, det_last));
      return;
    end
    // once the abort is known to have reached the output, the closing beat is due at a known beat
    if (closing_at >= 0)
      closing = beat_index >= closing_at;
    else if (abort_allowed && det_last
             && !(beat_index == expected_count - 1 && det_data == expected_beat[beat_index][15:0]))
      closing = 1'b1;
    if (closing) begin
      if (det_data != 16'h0000 || !det_last)
        report_error($sformatf("closing beat after %0d beats: det_data 0x%04h det_last %0d, expected 0x0000 and 1",
                               beat_index, det_data, det_last));
      closing_taken = 1'b1;
      irq_quiet = 1'b0;
      output_open = 1'b0;
      sector_running = 1'b0;
      output_end_cycle = core_cycle;
      output_end_time = $realtime;
      return;
    end
    if (beat_index >= expected_count) begin
      report_error($sformatf("beat %0d beyond the %0d expected", beat_index, expected_count));
      output_open = 1'b0;
      return;
    end
    if (det_data != expected_beat[beat_index][15:0])
      report_error($sformatf("%s beat %0d: det_data mismatch, got 0x%04h, expected 0x%04h",
                             case_name, beat_index, det_data, expected_beat[beat_index][15:0]));
    if (det_last != (beat_index == expected_count - 1))
      report_error($sformatf("%s beat %0d: det_last %0d, expected %0d",
                             case_name, beat_index, det_last, beat_index == expected_count - 1));
    beat_index++;
    if (burst_window)
      burst_beats++;
    if (beat_index == expected_count) begin
      last_taken = 1'b1;
      irq_quiet = 1'b0;
      output_open = 1'b0;
      sector_running = 1'b0;
      output_end_cycle = core_cycle;
      output_end_time = $realtime;
    end
  endfunction

  always @(posedge core_clk) begin
    bit in_reset;
    bit ready_next;

    core_cycle++;
    in_reset = !core_rst_n || core_reset_hit;
    core_reset_hit = 1'b0;

    // sector latency start: first core edge at or after the adc_clk edge that captures sample 0
    if (measure_sector && first_sample_known && !measure_started && now_ps() >= first_sample_ps) begin
      measure_started = 1'b1;
      measure_start_cycle = core_cycle;
      measure_start_time = $realtime;
    end

    // reset and release
    if (in_reset) begin
      if (dec_ready)
        report_error("dec_ready high in a core_clk cycle in which core_rst_n is asserted");
      if (det_valid)
        report_error("det_valid high in a core_clk cycle in which core_rst_n is asserted");
      release_tracking = 1'b1;
      release_edges = 0;
    end else if (release_tracking) begin
      release_edges++;
      if (release_edges < 3 && dec_ready)
        report_error($sformatf("dec_ready high at core_clk edge %0d after core_rst_n rose, expected from edge 3", release_edges));
      if (release_edges < 3 && det_valid)
        report_error("det_valid high right after core_rst_n rose");
      if (release_edges == 3) begin
        if (!dec_ready)
          report_error("dec_ready still low in the cycle after the second core_clk edge after core_rst_n rose");
        release_tracking = 1'b0;
      end
    end

    // decision stream
    if (!in_reset && dec_valid && dec_ready) begin
      dec_transfers++;
      if (sector_running)
        report_error("decision word taken during a sector");
    end
    if (!in_reset && sector_running && dec_ready)
      report_error("dec_ready high during a sector");

    // detector handshake rule, apart from a core reset
    if (!in_reset && pending_beat) begin
      if (!det_valid)
        report_error($sformatf("det_valid withdrawn before the beat was taken (beat %0d)", beat_index));
      else if (det_data != pending_data || det_last != pending_last)
        report_error($sformatf("det_data or det_last changed while det_valid waited for det_ready (0x%04h/%0d to 0x%04h/%0d)",
                               pending_data, pending_last, det_data, det_last));
    end

    if (!in_reset && det_valid && det_ready) begin
      take_beat();
      quiet_cycles = 0;
    end else if (output_open && det_ready) begin
      quiet_cycles++;
      if (quiet_cycles > PROGRESS_LIMIT) begin
        report_error($sformatf("no detector beat for %0d cycles with det_ready high, %s at beat %0d of %0d",
                               PROGRESS_LIMIT, case_name, beat_index, expected_count));
        finish_run();
      end
    end

    pending_beat = !in_reset && det_valid && !det_ready;
    pending_data = det_data;
    pending_last = det_last;

    // latency end
    if (measure_sector && measure_started && last_taken && sector_cycles < 0)
      sector_cycles = int'(output_end_cycle - measure_start_cycle);

    // burst window: the 512 cycles that start 16 cycles after det_ready returns high
    if (burst_window && core_cycle == burst_release_cycle + 528) begin
      burst_window = 1'b0;
      burst_rate = burst_beats * 1000 / 512;
    end
    if (burst_measure && hold_done && !burst_window && burst_rate < 0 && core_cycle == burst_release_cycle + 16) begin
      burst_window = 1'b1;
      burst_beats = 0;
    end

    // next det_ready
    random_ready = next_random(random_ready);
    ready_next = (ready_mode == READY_RANDOM) ? (int'(random_ready % 100) >= stall_percent) : 1'b1;
    if (hold_left > 0) begin
      ready_next = 1'b0;
      hold_left--;
    end else if (hold_armed && beat_index >= hold_at_beat) begin
      hold_armed = 1'b0;
      hold_left = hold_cycles - 1;
      ready_next = 1'b0;
    end else if (hold_cycles > 0 && !hold_armed && !hold_done) begin
      hold_done = 1'b1;
      burst_release_cycle = core_cycle;
      ready_next = 1'b1;
    end
    if (burst_measure && hold_done && burst_rate < 0)
      ready_next = 1'b1;
    if (ready_stop && beat_index >= ready_stop_at)
      ready_next = 1'b0;
    det_ready <= ready_next;
  end

  // AHB-Lite: protocol monitor
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_DATA = 1;
  localparam int PHASE_ERROR = 2;
  int bus_phase = PHASE_IDLE;
  logic [1:0] irq_enable_known = 2'b00;

  always @(posedge hclk) begin
    if (irq_quiet && irq)
      report_error("irq high before the sector ended");
    if (hresetn && irq_enable_known == 2'b00 && irq)
      report_error("irq high with IRQ_ENABLE clear");
    if (!hresetn) begin
      irq_enable_known = 2'b00;
      if (!hreadyout)
        report_error("hreadyout low while hresetn is asserted");
      bus_phase = PHASE_IDLE;
    end else begin
      case (bus_phase)
        PHASE_IDLE: begin
          if (!hreadyout || hresp)
            report_error($sformatf("hreadyout %0d hresp %0d with no transfer in its data phase", hreadyout, hresp));
        end
        PHASE_DATA: begin
          if (hreadyout && hresp)
            report_error("ERROR response without its first cycle (hreadyout low, hresp high)");
          if (hreadyout)
            bus_phase = PHASE_IDLE;
          else if (hresp)
            bus_phase = PHASE_ERROR;
        end
        default: begin
          if (!(hreadyout && hresp))
            report_error($sformatf("second cycle of an ERROR response has hreadyout %0d hresp %0d", hreadyout, hresp));
          bus_phase = PHASE_IDLE;
        end
      endcase
      if (hsel && hready && htrans[1])
        bus_phase = PHASE_DATA;
    end
  end

  // AHB-Lite manager, one transfer at a time on request, with its checks
  localparam int BUS_RAW = 0;
  localparam int BUS_OKAY = 1;
  localparam int BUS_ERROR = 2;
  localparam int BUS_COMMAND_OKAY = 3;
  localparam int BUS_COMMAND_ERROR = 4;

  bit bus_request = 1'b0;
  int bus_request_mode = BUS_RAW;
  bit bus_request_write = 1'b0;
  logic [11:0] bus_request_address = '0;
  logic [31:0] bus_request_data = '0;
  logic [2:0] bus_request_size = 3'd2;
  bit bus_request_compare = 1'b0;
  logic [31:0] bus_request_expected = '0;
  string bus_request_what = "";
  logic [31:0] bus_result_data = '0;
  bit bus_result_error = 1'b0;
  logic bus_result_irq = 1'b0;
  longint bus_result_ps = 0;
  int bus_result_waits = 0;
  int bus_wait_limit = 4000;
  event address_taken;

  task automatic bus_idle_values();
    random_bus = next_random(random_bus);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = random_bus[0];
    haddr = random_bus[12:1];
    hsize = 3'd2;
  endtask

  initial begin
    string access;
    forever begin
      wait (bus_request);
      @(posedge hclk);
      #SKEW;
      hsel = 1'b1;
      haddr = bus_request_address;
      htrans = 2'b10;
      hwrite = bus_request_write;
      hsize = bus_request_size;
      @(posedge hclk);
      while (!hready) @(posedge hclk);
      -> address_taken;
      #SKEW;
      bus_idle_values();
      random_bus = next_random(random_bus);
      hwdata = bus_request_write ? bus_request_data : random_bus;
      bus_result_waits = 0;
      bus_result_error = 1'b0;
      bus_result_data = '0;
      forever begin
        @(posedge hclk);
        if (hreadyout) begin
          bus_result_error = hresp;
          bus_result_data = hrdata;
          bus_result_irq = irq;
          bus_result_ps = now_ps();
          break;
        end
        if (hresp) begin
          @(posedge hclk);
          bus_result_error = 1'b1;
          bus_result_data = hrdata;
          break;
        end
        bus_result_waits++;
        if (bus_result_waits > bus_wait_limit) begin
          report_error($sformatf("%s: access to 0x%03h held for %0d hclk cycles", bus_request_what, bus_request_address,
                                 bus_result_waits));
          finish_run();
        end
      end

      access = $sformatf("%s (%s 0x%08h, 0x%03h, hsize %0d)", bus_request_what, bus_request_write ? "write" : "read",
                         bus_request_data, bus_request_address, bus_request_size);
      case (bus_request_mode)
        BUS_OKAY, BUS_COMMAND_OKAY: begin
          if (bus_result_error)
            report_error({access, " got ERROR, expected OKAY"});
          else if (bus_request_mode == BUS_OKAY && bus_result_waits != 0)
            report_error($sformatf("%s took %0d wait states, expected none", access, bus_result_waits));
          else if (bus_request_mode == BUS_COMMAND_OKAY && bus_result_waits == 0)
            report_error({access, " completed with no wait state, expected to be held until the core acted"});
        end
        BUS_ERROR, BUS_COMMAND_ERROR: begin
          if (!bus_result_error)
            report_error({access, " got OKAY, expected ERROR"});
          else if (bus_request_mode == BUS_ERROR && bus_result_waits != 0)
            report_error($sformatf("%s got ERROR after %0d wait states, expected none", access, bus_result_waits));
          else if (bus_request_mode == BUS_COMMAND_ERROR && bus_result_waits == 0)
            report_error({access, " got ERROR with no wait state before it, expected at least one"});
        end
        default: ;
      endcase
      if (bus_request_compare && bus_result_data !== bus_request_expected)
        report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", bus_request_what, bus_request_address,
                               bus_result_data, bus_request_expected));

      // irq is any IRQ_STATUS bit whose IRQ_ENABLE bit is set, from the same edge as the registers
      if (!bus_result_error && !bus_request_write && bus_request_address == ADDR_IRQ_STATUS
          && bus_result_irq !== |(bus_result_data[1:0] & irq_enable_known))
        report_error($sformatf("irq %0d while IRQ_STATUS reads 0x%08h and IRQ_ENABLE is 0x%0h", bus_result_irq,
                               bus_result_data, irq_enable_known));
      if (!bus_result_error && bus_request_write && bus_request_size == 3'd2
          && (bus_request_address == ADDR_IRQ_ENABLE || bus_request_address == ADDR_IRQ_STATUS)) begin
        #SKEW;
        if (bus_request_address == ADDR_IRQ_ENABLE)
          irq_enable_known = bus_request_data[1:0];
        if (irq && (irq_enable_known == 2'b00
                    || bus_request_address == ADDR_IRQ_STATUS && (irq_enable_known & ~bus_request_data[1:0]) == 2'b00))
          report_error($sformatf("irq still high after the write of 0x%08h to 0x%03h completed", bus_request_data,
                                 bus_request_address));
      end
      bus_request = 1'b0;
    end
  end

  task automatic bus_call(input int mode, input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, input bit compare, input logic [31:0] expected, input string what);
    bus_request_mode = mode;
    bus_request_write = write;
    bus_request_address = address;
    bus_request_data = data;
    bus_request_size = size;
    bus_request_compare = compare;
    bus_request_expected = expected;
    bus_request_what = what;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    bus_call(BUS_OKAY, 1'b1, address, data, 3'd2, 1'b0, 32'h0, "register write");
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bus_call(BUS_OKAY, 1'b0, address, 32'h0, 3'd2, 1'b0, 32'h0, "register read");
    data = bus_result_data;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    bus_call(BUS_OKAY, 1'b0, address, 32'h0, 3'd2, 1'b1, expected, what);
  endtask

  task automatic expect_bus_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    random_bus = next_random(random_bus);
    bus_call(BUS_ERROR, write, address, random_bus, size, 1'b0, 32'h0, what);
  endtask

  task automatic expect_command(input logic [11:0] address, input logic [31:0] data, input bit want_error, input string what);
    bus_call(want_error ? BUS_COMMAND_ERROR : BUS_COMMAND_OKAY, 1'b1, address, data, 3'd2, 1'b0, 32'h0, what);
  endtask

  // tap store access, served by one process
  localparam int TAP_WRITE = 0;
  localparam int TAP_READ = 1;
  localparam int TAP_CHECK = 2;

  bit tap_request = 1'b0;
  int tap_request_operation = TAP_READ;
  int tap_request_entry = 0;
  logic [255:0] tap_request_value = '0;
  string tap_request_what = "";
  logic [255:0] tap_result = '0;

  initial begin
    logic [31:0] word;
    forever begin
      wait (tap_request);
      if (tap_request_operation == TAP_WRITE) begin
        for (int i = 0; i < 8; i++)
          bus_write(ADDR_TAPDATA + 12'(4 * i), tap_request_value[32*i +: 32]);
        expect_command(ADDR_TAPCMD, TAPCMD_WRITE | 32'(tap_request_entry), 1'b0,
                       $sformatf("TAPCMD write of entry %0d", tap_request_entry));
      end else begin
        expect_command(ADDR_TAPCMD, 32'(tap_request_entry), 1'b0, $sformatf("TAPCMD read of entry %0d", tap_request_entry));
        for (int i = 0; i < 8; i++) begin
          bus_read(ADDR_TAPDATA + 12'(4 * i), word);
          tap_result[32*i +: 32] = word;
        end
        if (tap_request_operation == TAP_CHECK && tap_result !== tap_request_value)
          report_error($sformatf("%s: tap entry %0d reads %064h, expected %064h", tap_request_what, tap_request_entry,
                                 tap_result, tap_request_value));
      end
      tap_request = 1'b0;
    end
  end

  task automatic tap_call(input int operation, input int entry, input logic [255:0] value, input string what);
    tap_request_operation = operation;
    tap_request_entry = entry;
    tap_request_value = value;
    tap_request_what = what;
    tap_request = 1'b1;
    wait (!tap_request);
  endtask

  task automatic write_tap_entry(input int entry, input logic [255:0] value);
    tap_call(TAP_WRITE, entry, value, "");
  endtask

  task automatic check_tap_entry(input int entry, input logic [255:0] expected, input string what);
    tap_call(TAP_CHECK, entry, expected, what);
  endtask

  // decision stream, served by one process
  bit dec_abandon = 1'b0;
  bit load_request = 1'b0;
  int load_neighbor_from = 0;
  int load_neighbor_to = 0;
  bit load_neighbor_last = 1'b0;
  int load_previous_from = 0;
  int load_previous_to = 0;
  bit load_previous_last = 1'b0;
  int load_gap_percent = 0;
  bit junk_past_sector = 1'b0;

  function automatic logic [127:0] decision_value(bit kind, int index);
    logic [127:0] junk;
    logic [127:0] value;
    logic [127:0] past;
    random_decision = next_random(random_decision);
    junk = {random_decision, ~random_decision, random_decision ^ 32'h5A5A_A5A5, random_decision + 32'd1};
    if (kind == 1'b0)
      value = (index < case_neighbor_words && index < MAX_WORDS) ? neighbor_word[index][127:0] : junk;
    else
      value = (index < case_previous_words && index < MAX_WORDS) ? previous_word[index][127:0] : junk;

    // bits at or past L must read as zero in the sector, whatever the array holds
    if (junk_past_sector && 128 * index + 128 > case_length) begin
      past = (128 * index >= case_length) ? {128{1'b1}} : ({128{1'b1}} << (case_length - 128 * index));
      value = (value & ~past) | (junk & past);
    end
    return value;
  endfunction

  // sends neighbor words [from, to) and previous words [from, to) in a random interleaving, with dec_last on
  // the final word of each range where asked
  initial begin
    int neighbor_next;
    int previous_next;
    bit kind;
    int index;
    bit last;
    forever begin
      wait (load_request);
      neighbor_next = load_neighbor_from;
      previous_next = load_previous_from;
      @(posedge core_clk);
      #SKEW;
      while (!dec_abandon && (neighbor_next < load_neighbor_to || previous_next < load_previous_to)) begin
        random_decision = next_random(random_decision);
        if (neighbor_next >= load_neighbor_to)
          kind = 1'b1;
        else if (previous_next >= load_previous_to)
          kind = 1'b0;
        else
          kind = random_decision[7];
        index = kind ? previous_next : neighbor_next;
        last = kind ? (load_previous_last && previous_next == load_previous_to - 1)
                    : (load_neighbor_last && neighbor_next == load_neighbor_to - 1);
        forever begin
          random_decision = next_random(random_decision);
          if (int'(random_decision % 100) >= load_gap_percent || dec_abandon)
            break;
          dec_valid = 1'b0;
          @(posedge core_clk);
          #SKEW;
        end
        if (dec_abandon)
          break;
        dec_valid = 1'b1;
        dec_kind = kind;
        dec_data = decision_value(kind, index);
        dec_last = last;
        forever begin
          @(posedge core_clk);
          if (dec_abandon || (core_rst_n && dec_ready))
            break;
        end
        #SKEW;
        if (dec_abandon)
          break;
        if (kind)
          previous_next++;
        else
          neighbor_next++;
      end
      random_decision = next_random(random_decision);
      dec_valid = 1'b0;
      dec_data = {4{random_decision}};
      dec_last = random_decision[3];
      dec_kind = random_decision[4];
      load_request = 1'b0;
    end
  end

  task automatic start_load(input int neighbor_from, input int neighbor_to, input bit neighbor_last,
                            input int previous_from, input int previous_to, input bit previous_last,
                            input int gap_percent);
    load_neighbor_from = neighbor_from;
    load_neighbor_to = neighbor_to;
    load_neighbor_last = neighbor_last;
    load_previous_from = previous_from;
    load_previous_to = previous_to;
    load_previous_last = previous_last;
    load_gap_percent = gap_percent;
    load_request = 1'b1;
  endtask

  task automatic load_arrays(input int neighbor_from, input int neighbor_to, input bit neighbor_last,
                             input int previous_from, input int previous_to, input bit previous_last,
                             input int gap_percent);
    start_load(neighbor_from, neighbor_to, neighbor_last, previous_from, previous_to, previous_last, gap_percent);
    wait (!load_request);
  endtask

  task automatic load_case_arrays(input int gap_percent);
    load_arrays(0, case_neighbor_words, 1'b1, 0, case_previous_words, 1'b1, gap_percent);
  endtask

  // sample port, served by one process
  bit sample_stop = 1'b0;
  bit sample_request = 1'b0;
  int sample_gap_at = -1;
  int sample_tail = 0;
  longint start_done_ps = 0;

  // adc_clk edges from the completion of the last START up to now, this one included
  function automatic longint edges_after_start();
    return (now_ps() - start_done_ps) / ADC_PERIOD_PS + 1;
  endfunction

  initial begin
    longint edge_ps;
    forever begin
      wait (sample_request);

      // adc_valid low up to the last adc_clk edge at which the arm may still take effect
      do
        @(posedge adc_clk);
      while (edges_after_start() < ARM_WAIT);
      edge_ps = now_ps();
      #SKEW;
      for (int i = 0; i < case_capture; i++) begin
        if (sample_stop)
          break;
        if (i == sample_gap_at) begin
          random_sample = next_random(random_sample);
          adc_valid = 1'b0;
          adc_data_a = random_sample[15:0];
          adc_data_b = random_sample[31:16];
          @(posedge adc_clk);
          edge_ps = now_ps();
          #SKEW;
        end
        adc_valid = 1'b1;
        adc_data_a = sample_word[i][15:0];
        adc_data_b = sample_word[i][31:16];
        if (i == 0) begin
          first_sample_ps = edge_ps + longint'(ADC_PERIOD * 1000.0);
          first_sample_known = 1'b1;
        end
        @(posedge adc_clk);
        edge_ps = now_ps();
        #SKEW;
      end
      for (int i = 0; i < sample_tail && !sample_stop; i++) begin
        random_sample = next_random(random_sample);
        adc_valid = 1'b1;
        adc_data_a = random_sample[15:0];
        adc_data_b = random_sample[31:16];
        @(posedge adc_clk);
        #SKEW;
      end
      random_sample = next_random(random_sample);
      adc_valid = 1'b0;
      adc_data_a = random_sample[15:0];
      adc_data_b = random_sample[31:16];
      @(posedge adc_clk);
      sample_request = 1'b0;
    end
  end

  task automatic start_samples(input int gap_at, input int tail);
    sample_stop = 1'b0;
    sample_gap_at = gap_at;
    sample_tail = tail;
    sample_request = 1'b1;
  endtask

  task automatic wait_samples_done();
    wait (!sample_request);
  endtask

  // sector control
  task automatic open_output(input bit aborting);
    beat_index = 0;
    expected_count = case_beats;
    abort_allowed = aborting;
    closing_at = -1;
    last_taken = 1'b0;
    closing_taken = 1'b0;
    quiet_cycles = 0;
    output_open = 1'b1;
  endtask

  task automatic write_sector_registers();
    bus_write(ADDR_LENGTH, 32'(case_length));
    bus_write(ADDR_TAPSEL, {23'd0, case_writeback, 2'd0, 6'(case_entry)});
  endtask

  task automatic start_sector(input bit check_busy);
    expect_command(ADDR_CMD, CMD_START, 1'b0, $sformatf("START of %s", case_name));
    if (bus_result_error)
      finish_run();
    start_done_ps = now_ps();

    // a sector that fails at once can end before the OKAY arrives
    sector_running = output_open;
    if (check_busy)
      bus_call(BUS_OKAY, 1'b0, ADDR_STATUS, 32'h0, 3'd2, 1'b0, 32'h0, "STATUS after an accepted START");
    if (check_busy && !bus_result_data[0])
      report_error($sformatf("STATUS 0x%08h after an accepted START, expected BUSY high", bus_result_data));
  endtask

  task automatic wait_output_closed();
    int limit;
    limit = 0;
    while (output_open) begin
      @(posedge core_clk);
      limit++;
      if (limit > 200000) begin
        report_error($sformatf("output of %s not closed after %0d cycles", case_name, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_beats(input int count);
    while (beat_index < count && output_open)
      @(posedge core_clk);
    if (!output_open) begin
      report_error($sformatf("%s output ended after %0d beats, before beat %0d", case_name, beat_index, count));
      finish_run();
    end
  endtask

  task automatic wait_status(input int position, input bit value, input string what);
    int polls;
    polls = 0;
    forever begin
      bus_call(BUS_OKAY, 1'b0, ADDR_STATUS, 32'h0, 3'd2, 1'b0, 32'h0, what);
      if (bus_result_data[position] == value)
        break;
      polls++;
      if (polls > 50) begin
        report_error($sformatf("%s: STATUS bit %0d did not become %0d", what, position, value));
        finish_run();
      end
    end
  endtask

  task automatic wait_status_value(input logic [31:0] mask, input logic [31:0] value, input string what);
    int polls;
    polls = 0;
    forever begin
      bus_call(BUS_OKAY, 1'b0, ADDR_STATUS, 32'h0, 3'd2, 1'b0, 32'h0, what);
      if ((bus_result_data & mask) == value)
        break;
      polls++;
      if (polls > 50) begin
        report_error($sformatf("%s: STATUS reads 0x%08h, waiting for 0x%08h under mask 0x%08h", what, bus_result_data,
                               value, mask));
        finish_run();
      end
    end
  endtask

  // end of a sector: status, counters and interrupt, served by one process
  bit end_request = 1'b0;
  int end_request_cause = 0;
  int end_request_beats = 0;
  bit end_request_phase = 1'b0;
  bit end_request_irq = 1'b0;

  initial begin
    int polls;
    logic [31:0] irq_expected;
    forever begin
      wait (end_request);
      irq_expected = fault_cause(end_request_cause) ? IRQ_DONE | IRQ_FAULT : IRQ_DONE;
      polls = 0;
      forever begin
        bus_call(BUS_OKAY, 1'b0, ADDR_IRQ_STATUS, 32'h0, 3'd2, 1'b0, 32'h0, "IRQ_STATUS poll");
        if (bus_result_data[0])
          break;
        polls++;
        if (polls > POLL_LIMIT) begin
          report_error($sformatf("IRQ_STATUS.DONE not set after %s ended", case_name));
          finish_run();
        end
      end
      if (bus_result_data !== irq_expected)
        report_error($sformatf("%s: IRQ_STATUS 0x%08h as DONE rose, expected 0x%08h for cause %0d", case_name,
                               bus_result_data, irq_expected, end_request_cause));
      $display("%s: %0d beats checked, %0s, cause %0d expected", case_name, beat_index,
               closing_taken ? "closing beat" : (last_taken ? "last beat" : "no closing beat"), end_request_cause);
      check_register(ADDR_STATUS, 32'(end_request_cause << 4), $sformatf("%s STATUS at the end", case_name));
      check_register(ADDR_BEATS, 32'(end_request_beats), $sformatf("%s BEATS", case_name));
      if (end_request_phase)
        check_register(ADDR_PHASE, case_phase, $sformatf("%s PHASE", case_name));
      if (irq !== (end_request_irq || irq_expected[1] && irq_enable_known[1]))
        report_error($sformatf("irq %0d after cause %0d with IRQ_ENABLE.DONE %0d and IRQ_ENABLE.FAULT %0d", irq,
                               end_request_cause, end_request_irq, irq_enable_known[1]));
      bus_write(ADDR_IRQ_STATUS, IRQ_DONE);
      check_register(ADDR_IRQ_STATUS, irq_expected & ~IRQ_DONE, "IRQ_STATUS after clearing DONE");
      if (irq_expected[1]) begin
        bus_write(ADDR_IRQ_STATUS, IRQ_FAULT);
        check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing FAULT");
      end
      irq_quiet = 1'b1;
      end_request = 1'b0;
    end
  end

  task automatic check_end(input int cause, input int beats, input bit check_phase, input bit irq_enabled);
    end_request_cause = cause;
    end_request_beats = beats;
    end_request_phase = check_phase;
    end_request_irq = irq_enabled;
    end_request = 1'b1;
    wait (!end_request);
  endtask

  // one whole sector of the loaded case, served by one process
  bit sector_request = 1'b0;
  bit sector_request_taps = 1'b0;
  bit sector_request_load = 1'b0;
  int sector_request_gap = 0;
  int sector_request_tail = 0;
  bit sector_request_irq = 1'b0;

  initial begin
    forever begin
      wait (sector_request);
      if (sector_request_taps)
        write_tap_entry(case_entry, case_taps);
      if (sector_request_load)
        load_case_arrays(sector_request_gap);
      write_sector_registers();
      open_output(1'b0);
      start_sector(1'b1);
      start_samples(-1, sector_request_tail);
      wait_output_closed();
      wait_samples_done();
      check_end(case_cause, case_beats, 1'b1, sector_request_irq);
      if (case_writeback)
        check_tap_entry(case_entry, merged_taps(case_taps, case_adapted), $sformatf("%s after write-back", case_name));
      sector_request = 1'b0;
    end
  end

  task automatic run_sector(input bit write_taps, input bit load_decisions, input int gap_percent, input int tail,
                            input bit irq_enabled);
    sector_request_taps = write_taps;
    sector_request_load = load_decisions;
    sector_request_gap = gap_percent;
    sector_request_tail = tail;
    sector_request_irq = irq_enabled;
    sector_request = 1'b1;
    wait (!sector_request);
  endtask

  // starts the loaded case, to be aborted from outside
  task automatic start_aborted_sector(input bit write_taps, input bit load_decisions, input int gap_at);
    if (write_taps)
      write_tap_entry(case_entry, case_taps);
    if (load_decisions)
      load_case_arrays(10);
    write_sector_registers();
    open_output(1'b1);
    start_sector(1'b1);
    start_samples(gap_at, 0);
  endtask

  task automatic expect_closing(input int cause);
    wait_output_closed();
    if (!closing_taken)
      report_error($sformatf("%s: expected an abort with cause %0d, but the sector completed", case_name, cause));
    wait_samples_done();
    check_end(cause, beat_index, 1'b0, 1'b0);
  endtask

  // power-on reset
  task automatic power_on();
    repeat (8) @(posedge adc_clk);
    #0.3 adc_rst_n = 1'b1;
    repeat (16) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    #1.1 hresetn = 1'b1;
    repeat (10) @(posedge hclk);
    irq_quiet = 1'b1;
  endtask

  // runs
  task automatic test_workload();
    realtime idle_start;
    realtime idle_end;
    load_case("workload");
    ready_mode = READY_HIGH;
    write_tap_entry(case_entry, case_taps);
    load_case_arrays(0);
    bus_write(ADDR_IRQ_ENABLE, 32'h1);

    // sector_cycles counts core_clk edges from the first one at or after the adc_clk edge that captures
    // sample 0 to the one that takes the last beat
    measure_sector = 1'b1;
    run_sector(1'b0, 1'b0, 0, 0, 1'b1);
    if (sector_cycles < 0)
      report_error("sector latency was not measured");

    // idle stretch for power between sectors
    @(posedge core_clk);
    idle_start = $realtime;
    repeat (4000) @(posedge core_clk);
    idle_end = $realtime;

    $display("FIGURE sector_cycles %0d", sector_cycles);
    $display("FIGURE sector_start_ns %0.0f", measure_start_time);
    $display("FIGURE sector_end_ns %0.0f", output_end_time);
    $display("FIGURE idle_start_ns %0.0f", idle_start);
    $display("FIGURE idle_end_ns %0.0f", idle_end);
  endtask

  // idle stretch between two sectors, with STATUS polled on an otherwise quiet bus
  localparam int IDLE_CYCLES = 5000;
  localparam int IDLE_POLL_GAP = 16;
  bit idle_stretch = 1'b0;

  task automatic test_idle();
    realtime idle_start;
    realtime idle_end;
    longint idle_end_cycle;
    int polls;
    load_case("b2b_0");
    ready_mode = READY_HIGH;
    bus_write(ADDR_IRQ_ENABLE, 32'h1);
    run_sector(1'b1, 1'b1, 0, 0, 1'b1);

    @(posedge core_clk);
    #SKEW;
    idle_start = $realtime;
    idle_end_cycle = core_cycle + IDLE_CYCLES;
    idle_stretch = 1'b1;
    polls = 0;
    while (core_cycle < idle_end_cycle) begin
      check_register(ADDR_STATUS, 32'h0, "STATUS between sectors");
      polls++;
      repeat (IDLE_POLL_GAP) @(posedge hclk);
    end
    idle_stretch = 1'b0;
    idle_end = $realtime;

    // the same sector again, which must be exact after the stretch
    run_sector(1'b0, 1'b0, 0, 0, 1'b1);

    $display("FIGURE idle_start_ns %0.0f", idle_start);
    $display("FIGURE idle_end_ns %0.0f", idle_end);
    $display("FIGURE idle_polls %0d", polls);
  endtask

  task automatic test_backpressure();
    load_case("backpressure");
    ready_mode = READY_RANDOM;
    stall_percent = 5;
    hold_at_beat = case_beats / 3;
    hold_cycles = 400;
    hold_armed = 1'b1;
    burst_measure = 1'b1;
    run_sector(1'b1, 1'b1, 20, 2, 1'b0);
    if (burst_rate < 0)
      report_error("burst rate was not measured");
    $display("FIGURE burst_rate %0d", burst_rate);
  endtask

  task automatic test_overflow();
    load_case("drift_negative");
    ready_mode = READY_HIGH;
    hold_at_beat = 200;
    hold_cycles = 2500;
    hold_armed = 1'b1;
    start_aborted_sector(1'b1, 1'b1, -1);
    expect_closing(CAUSE_OVERFLOW);

    ready_mode = READY_RANDOM;
    stall_percent = 20;
    load_case("short64");
    run_sector(1'b1, 1'b1, 30, 3, 1'b0);
  endtask

  task automatic test_reset_core();
    int load_total;
    int edges;

    // mid-sector
    load_case("drift_negative");
    ready_mode = READY_RANDOM;
    stall_percent = 10;
    bus_write(ADDR_IRQ_ENABLE, 32'h1);
    start_aborted_sector(1'b1, 1'b1, -1);
    wait_beats(600);
    forever begin
      @(posedge core_clk);
      #0.3;
      if (det_valid)
        break;
    end
    irq_quiet = 1'b0;
    output_open = 1'b0;
    sector_running = 1'b0;
    core_rst_n = 1'b0;

    // BUSY may still read high in the hclk cycle that first shows CORE_RESET, and falls with CAUSE 6 and DONE
    wait_status_value(32'h3, 32'h2, "STATUS.BUSY after a core reset in a sector");
    if (bus_result_data !== (32'h2 | 32'(CAUSE_CORE_RESET << 4)))
      report_error($sformatf("STATUS 0x%08h as BUSY fell in core reset, expected 0x%08h", bus_result_data,
                             32'h2 | 32'(CAUSE_CORE_RESET << 4)));
    check_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a core reset ended a sector");
    if (irq !== 1'b1)
      report_error("irq low after a core reset ended a sector with IRQ_ENABLE.DONE set");
    expect_command(ADDR_CMD, CMD_START, 1'b1, "START in core reset");
    expect_command(ADDR_CMD, CMD_ABORT, 1'b1, "ABORT in core reset");
    expect_command(ADDR_TAPCMD, 32'(case_entry), 1'b1, "TAPCMD read in core reset");
    expect_command(ADDR_TAPCMD, TAPCMD_WRITE | 32'(case_entry), 1'b1, "TAPCMD write in core reset");
    check_register(ADDR_LENGTH, 32'(case_length), "LENGTH kept through a core reset");
    check_register(ADDR_TAPSEL, {23'd0, case_writeback, 2'd0, 6'(case_entry)}, "TAPSEL kept through a core reset");
    bus_write(ADDR_IRQ_STATUS, 32'h1);
    wait_samples_done();

    // release, with the first word of a reload offered from the first edge after it
    load_case("odd_aligned_1002");
    @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    @(posedge core_clk);
    #SKEW;
    dec_valid = 1'b1;
    dec_kind = 1'b0;
    dec_last = 1'b0;
    dec_data = neighbor_word[0][127:0];
    edges = 1;
    forever begin
      @(posedge core_clk);
      edges++;
      if (dec_ready || edges > 20)
        break;
    end
    if (edges != 3)
      report_error($sformatf("decision word offered from the first edge after core_rst_n rose taken at edge %0d, expected edge 3",
                             edges));
    #SKEW;
    dec_valid = 1'b0;
    wait_status(1, 1'b0, "STATUS.CORE_RESET after core_rst_n rose");
    expect_command(ADDR_CMD, CMD_START, 1'b1, "START after a core reset, arrays unloaded");
    load_arrays(1, case_neighbor_words, 1'b1, 0, case_previous_words, 1'b1, 20);
    run_sector(1'b1, 1'b0, 0, 0, 1'b1);

    // mid-load, with a tap-store read waiting for the core
    load_case("b2b_2");
    write_tap_entry(case_entry, case_taps);
    dec_abandon = 1'b0;
    load_total = dec_transfers;
    start_load(0, 512, 1'b1, 0, 0, 1'b0, 0);
    wait (dec_transfers >= load_total + 100);
    fork
      begin
        @(address_taken);
        #0.3;
        if (!(dec_valid && dec_ready))
          report_error("decision stream not in a transfer when core_rst_n asserted");
        core_rst_n = 1'b0;
        dec_abandon = 1'b1;
      end
    join_none
    expect_command(ADDR_TAPCMD, 32'(case_entry), 1'b1, "TAPCMD read waiting for the core when core_rst_n asserted");
    load_total = dec_transfers;
    repeat (20) @(posedge core_clk);
    if (dec_transfers != load_total)
      report_error("decision word taken while core_rst_n asserted");
    wait_status(1, 1'b1, "STATUS.CORE_RESET after core_rst_n asserted");
    check_register(ADDR_STATUS, 32'h2, "STATUS in core reset with no sector");
    wait (!load_request);
    @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    dec_abandon = 1'b0;
    wait_status(1, 1'b0, "STATUS.CORE_RESET after core_rst_n rose");
    expect_command(ADDR_CMD, CMD_START, 1'b1, "START after a core reset broke a load");
    run_sector(1'b1, 1'b1, 20, 1, 1'b1);
  endtask

  task automatic test_reset_adc();
    load_case("drift_negative");
    ready_mode = READY_RANDOM;
    stall_percent = 10;
    start_aborted_sector(1'b1, 1'b1, -1);
    wait_beats(600);
    @(posedge adc_clk);
    #0.4;
    sample_stop = 1'b1;
    adc_rst_n = 1'b0;
    expect_closing(CAUSE_ADC_RESET);

    // a start while the sample side is in reset ends at once with cause 3 and the closing beat alone
    load_case("b2b_0");
    write_tap_entry(case_entry, case_taps);
    load_case_arrays(20);
    write_sector_registers();
    open_output(1'b1);
    start_sector(1'b0);
    wait_output_closed();
    if (!closing_taken || beat_index != 0)
      report_error($sformatf("start in adc_rst_n: %0d beats and closing beat %0d, expected only the closing beat", beat_index,
                             closing_taken));
    check_end(CAUSE_ADC_RESET, 0, 1'b0, 1'b0);

    // next sector set up while the sample side is still in reset, started right after release
    @(posedge hclk);
    #1.3 adc_rst_n = 1'b1;
    open_output(1'b0);
    start_sector(1'b0);
    start_samples(-1, 2);
    wait_output_closed();
    wait_samples_done();
    check_end(case_cause, case_beats, 1'b1, 1'b0);
  endtask

  task automatic test_reset_host();
    load_case("drift_negative");
    ready_mode = READY_RANDOM;
    stall_percent = 10;
    bus_write(ADDR_IRQ_ENABLE, 32'h1);
    start_aborted_sector(1'b1, 1'b1, -1);
    wait_beats(600);
    @(posedge hclk);
    #0.9 hresetn = 1'b0;
    repeat (3) @(posedge hclk);

    // release: a write with its address phase in the first cycle is ignored, a read in the second is taken
    #1.3 hresetn = 1'b1;
    @(posedge hclk);
    #SKEW;
    hsel = 1'b1;
    haddr = ADDR_LENGTH;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #SKEW;
    haddr = ADDR_ID;
    hwrite = 1'b0;
    hwdata = 32'h0000_0ABC;
    @(posedge hclk);
    if (!hreadyout || hresp)
      report_error("write with its address phase in the first hclk cycle after hresetn rose did not complete with OKAY");
    #SKEW;
    bus_idle_values();
    @(posedge hclk);
    if (!hreadyout || hresp || hrdata !== ID_VALUE)
      report_error($sformatf("read with its address phase at the second hclk edge after hresetn rose: hreadyout %0d hresp %0d hrdata 0x%08h, expected ID",
                             hreadyout, hresp, hrdata));
    check_register(ADDR_LENGTH, 32'h0, "LENGTH after hresetn, with a write ignored in the first cycle");
    check_register(ADDR_TAPSEL, 32'h0, "TAPSEL after hresetn");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn");
    check_register(ADDR_TAPDATA, 32'h0, "TAPDATA0 after hresetn");
    expect_closing(CAUSE_HOST_RESET);

    // decision arrays and tap store keep their contents
    run_sector(1'b0, 1'b0, 0, 0, 1'b0);

    // idle reset: a read in the first cycle returns 0, one in the second cycle is taken
    @(posedge hclk);
    #0.9 hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #1.3 hresetn = 1'b1;
    @(posedge hclk);
    #SKEW;
    hsel = 1'b1;
    haddr = ADDR_ID;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    @(posedge hclk);
    if (!hreadyout || hresp || hrdata !== 32'h0)
      report_error($sformatf("read in the first hclk cycle after hresetn rose: hreadyout %0d hresp %0d hrdata 0x%08h, expected OKAY and 0",
                             hreadyout, hresp, hrdata));
    #SKEW;
    bus_idle_values();
    @(posedge hclk);
    if (!hreadyout || hresp || hrdata !== ID_VALUE)
      report_error($sformatf("read at the second hclk edge after hresetn rose: hreadyout %0d hresp %0d hrdata 0x%08h, expected ID",
                             hreadyout, hresp, hrdata));
    check_register(ADDR_STATUS, 32'h0, "STATUS after an idle hresetn");
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an idle hresetn");
    load_case("b2b_1");
    run_sector(1'b1, 1'b1, 10, 0, 1'b0);
  endtask

  task automatic test_registers();
    logic [255:0] pattern [0:3];
    int entries [0:3];
    logic [11:0] unmapped [0:6];
    int refused [0:6];
    logic [255:0] replacement;
    logic [255:0] merged;
    bit merged_seen;
    int polls;

    // reset values
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_CMD, 32'h0, "CMD reset value");
    check_register(ADDR_LENGTH, 32'h0, "LENGTH reset value");
    check_register(ADDR_TAPSEL, 32'h0, "TAPSEL reset value");
    check_register(ADDR_STATUS, 32'h0, "STATUS reset value");
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    check_register(ADDR_BEATS, 32'h0, "BEATS reset value");
    check_register(ADDR_PHASE, 32'h0, "PHASE reset value");
    for (int i = 0; i < 8; i++)
      check_register(ADDR_TAPDATA + 12'(4 * i), 32'h0, "TAPDATA reset value");
    check_register(ADDR_TAPCMD, 32'h0, "TAPCMD reset value");
    if (irq !== 1'b0)
      report_error("irq high after reset");

    // read-write fields
    bus_write(ADDR_LENGTH, 32'hFFFF_FFFF);
    check_register(ADDR_LENGTH, 32'h0001_FFFF, "LENGTH after writing all ones");
    bus_write(ADDR_LENGTH, 32'h0000_A5A4);
    check_register(ADDR_LENGTH, 32'h0000_A5A4, "LENGTH");
    bus_write(ADDR_TAPSEL, 32'hFFFF_FFFF);
    check_register(ADDR_TAPSEL, 32'h0000_013F, "TAPSEL after writing all ones");
    bus_write(ADDR_TAPSEL, 32'h0000_0015);
    check_register(ADDR_TAPSEL, 32'h0000_0015, "TAPSEL");
    bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT, "IRQ_ENABLE after writing all ones");
    bus_write(ADDR_IRQ_ENABLE, 32'h0);
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    for (int i = 0; i < 8; i++)
      bus_write(ADDR_TAPDATA + 12'(4 * i), 32'h1357_9BDF ^ (32'h1111_1111 * i));
    for (int i = 0; i < 8; i++)
      check_register(ADDR_TAPDATA + 12'(4 * i), 32'h1357_9BDF ^ (32'h1111_1111 * i), "TAPDATA");

    // read-only registers
    bus_write(ADDR_ID, 32'h0);
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF);
    bus_write(ADDR_BEATS, 32'hFFFF_FFFF);
    bus_write(ADDR_PHASE, 32'hFFFF_FFFF);
    bus_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_ID, ID_VALUE, "ID after a write");
    check_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    check_register(ADDR_BEATS, 32'h0, "BEATS after a write");
    check_register(ADDR_PHASE, 32'h0, "PHASE after a write");
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones with DONE clear");

    // transfers that get ERROR and have no effect
    expect_bus_error(1'b1, ADDR_LENGTH, 3'd0, "byte write");
    expect_bus_error(1'b1, ADDR_LENGTH, 3'd1, "halfword write");
    expect_bus_error(1'b1, ADDR_LENGTH, 3'd3, "doubleword write");
    expect_bus_error(1'b0, ADDR_LENGTH, 3'd0, "byte read");
    expect_bus_error(1'b0, ADDR_ID, 3'd1, "halfword read");
    expect_bus_error(1'b1, ADDR_LENGTH + 12'd2, 3'd2, "misaligned word write");
    expect_bus_error(1'b0, ADDR_ID + 12'd1, 3'd2, "misaligned word read");
    expect_bus_error(1'b1, ADDR_CMD, 3'd0, "byte write to CMD");
    check_register(ADDR_LENGTH, 32'h0000_A5A4, "LENGTH after refused writes");
    unmapped[0] = 12'h01C;
    unmapped[1] = 12'h028;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h064;
    unmapped[4] = 12'h080;
    unmapped[5] = 12'h400;
    unmapped[6] = 12'hFFC;
    for (int i = 0; i < 7; i++) begin
      expect_bus_error(1'b0, unmapped[i], 3'd2, "unmapped read");
      expect_bus_error(1'b1, unmapped[i], 3'd2, "unmapped write");
    end
    check_register(ADDR_STATUS, 32'h0, "STATUS after refused transfers");

    // idle, busy and unselected cycles are not transfers
    @(posedge hclk);
    #SKEW;
    hsel = 1'b1;
    haddr = ADDR_LENGTH;
    htrans = 2'b00;
    hwrite = 1'b1;
    @(posedge hclk);
    #SKEW;
    hwdata = 32'h0000_0100;
    htrans = 2'b01;
    @(posedge hclk);
    #SKEW;
    hwdata = 32'h0000_0200;
    hsel = 1'b0;
    htrans = 2'b10;
    @(posedge hclk);
    #SKEW;
    hwdata = 32'h0000_0300;
    bus_idle_values();
    @(posedge hclk);
    check_register(ADDR_LENGTH, 32'h0000_A5A4, "LENGTH after idle, busy and unselected cycles");

    // address phase held by another subordinate's wait states
    @(posedge hclk);
    #SKEW;
    foreign_wait = 1'b1;
    hsel = 1'b1;
    haddr = ADDR_LENGTH;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    hwdata = 32'h0000_0400;
    repeat (3) @(posedge hclk);
    #SKEW;
    foreign_wait = 1'b0;
    @(posedge hclk);
    #SKEW;
    bus_idle_values();
    hwdata = 32'h0000_0500;
    @(posedge hclk);
    if (!hreadyout || hresp)
      report_error("write held by another subordinate's wait states did not complete with OKAY");
    check_register(ADDR_LENGTH, 32'h0000_0500, "LENGTH after a write held by hready low");

    // commands with unloaded arrays and with no sector
    load_case("writeback");
    bus_write(ADDR_LENGTH, 32'(case_length));
    expect_command(ADDR_CMD, CMD_START, 1'b1, "START with both arrays unloaded");
    expect_command(ADDR_CMD, CMD_ABORT, 1'b0, "ABORT with no sector");
    expect_command(ADDR_CMD, CMD_START | CMD_ABORT, 1'b0, "START and ABORT together with no sector");
    expect_command(ADDR_CMD, 32'h0, 1'b0, "CMD write with neither bit");
    expect_command(ADDR_CMD, 32'hFFFF_FFFC, 1'b0, "CMD write with only unnamed bits");
    check_register(ADDR_CMD, 32'h0, "CMD after writes");
    check_register(ADDR_STATUS, 32'h0, "STATUS after idle commands");
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after idle commands");

    // lengths refused with both arrays loaded
    load_case_arrays(10);
    refused[0] = 0;
    refused[1] = 1;
    refused[2] = 62;
    refused[3] = case_length + 1;
    refused[4] = 65538;
    refused[5] = 131070;
    refused[6] = 128 * (case_neighbor_words < case_previous_words ? case_neighbor_words : case_previous_words) + 2;
    for (int i = 0; i < 7; i++) begin
      bus_write(ADDR_LENGTH, 32'(refused[i]));
      expect_command(ADDR_CMD, CMD_START, 1'b1, $sformatf("START with LENGTH %0d", refused[i]));
    end
    check_register(ADDR_STATUS, 32'h0, "STATUS after refused starts");

    // tap store entries
    entries[0] = 0;
    entries[1] = 17;
    entries[2] = 63;
    entries[3] = case_entry;
    for (int i = 0; i < 4; i++) begin
      for (int w = 0; w < 8; w++)
        pattern[i][32*w +: 32] = 32'h0F1E_2D3C ^ (32'h0101_0101 * (i * 8 + w + 1));
      if (i == 3)
        pattern[i] = case_taps;
      write_tap_entry(entries[i], pattern[i]);
    end
    for (int w = 0; w < 8; w++)
      bus_write(ADDR_TAPDATA + 12'(4 * w), 32'h0);
    for (int i = 3; i >= 0; i--)
      check_tap_entry(entries[i], pattern[i], "tap store read-back");
    check_register(ADDR_TAPCMD, 32'h0, "TAPCMD after writes");

    // write-back merges only the interference field into an entry rewritten during the sector
    bus_write(ADDR_IRQ_ENABLE, 32'h1);
    write_sector_registers();
    open_output(1'b0);
    start_sector(1'b1);
    expect_command(ADDR_CMD, CMD_START, 1'b1, "START while a sector is active");
    replacement = ~case_taps ^ {8{32'h0000_FFFF}};
    write_tap_entry(case_entry, replacement);
    start_samples(-1, 1);
    check_tap_entry(case_entry, replacement, "entry rewritten during the sector");
    wait_output_closed();
    merged = merged_taps(replacement, case_adapted);
    merged_seen = 1'b0;
    polls = 0;
    forever begin
      tap_call(TAP_READ, case_entry, '0, "");
      if (tap_result === merged)
        merged_seen = 1'b1;
      else if (merged_seen || tap_result !== replacement)
        report_error($sformatf("tap entry %0d reads %064h around the write-back, expected %064h or %064h",
                               case_entry, tap_result, replacement, merged));
      bus_call(BUS_OKAY, 1'b0, ADDR_IRQ_STATUS, 32'h0, 3'd2, 1'b0, 32'h0, "IRQ_STATUS poll");
      polls++;
      if (bus_result_data[0] || polls > POLL_LIMIT)
        break;
    end
    wait_samples_done();
    check_end(case_cause, case_beats, 1'b1, 1'b1);
    check_tap_entry(case_entry, merged, "write-back merged into the rewritten entry");
    check_tap_entry(17, pattern[1], "entry 17 after another entry's write-back");

    // full-length start on 512 words (the previous-attempt load runs past 512), then a software abort
    bus_write(ADDR_IRQ_ENABLE, 32'h0);
    bus_write(ADDR_TAPSEL, 32'(case_entry));
    load_arrays(0, 512, 1'b1, 0, 520, 1'b1, 0);
    bus_write(ADDR_LENGTH, 32'd65536);
    case_beats = 32768;
    open_output(1'b1);
    start_sector(1'b1);
    repeat (50) @(posedge hclk);
    expect_command(ADDR_CMD, CMD_ABORT, 1'b0, "ABORT of an active sector");
    wait_output_closed();
    if (!closing_taken || beat_index != 0)
      report_error($sformatf("software abort before any sample: %0d beats and closing beat %0d, expected only the closing beat",
                             beat_index, closing_taken));
    polls = 0;
    forever begin
      bus_call(BUS_OKAY, 1'b0, ADDR_IRQ_STATUS, 32'h0, 3'd2, 1'b0, 32'h0, "IRQ_STATUS poll");
      polls++;
      if (bus_result_data[0] || polls > POLL_LIMIT)
        break;
    end
    check_register(ADDR_STATUS, 32'(CAUSE_SOFTWARE << 4), "STATUS after a software abort");
    check_register(ADDR_BEATS, 32'h0, "BEATS after an abort before any beat");

    // interrupt enable and write-one-to-clear
    if (irq !== 1'b0)
      report_error("irq high with IRQ_ENABLE.DONE clear");
    bus_write(ADDR_IRQ_STATUS, 32'h0);
    check_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0 to DONE");
    bus_write(ADDR_IRQ_ENABLE, 32'h1);
    if (irq !== 1'b1)
      report_error("irq low right after IRQ_ENABLE.DONE was set with IRQ_STATUS.DONE set");
    bus_write(ADDR_IRQ_ENABLE, 32'h0);
    bus_write(ADDR_IRQ_ENABLE, 32'h1);
    if (irq !== 1'b1)
      report_error("irq low right after IRQ_ENABLE.DONE was set again");
    bus_write(ADDR_IRQ_STATUS, 32'h1);
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE");

    // words past the 512th were discarded, so the first words still hold the case
    write_tap_entry(case_entry, case_taps);
    case_beats = case_length / 2;
    run_sector(1'b0, 1'b0, 0, 0, 1'b1);
  endtask

  task automatic test_decisions();
    int transfers_before;

    junk_past_sector = 1'b1;
    load_case("drift_negative");
    write_tap_entry(case_entry, case_taps);
    write_sector_registers();
    ready_mode = READY_RANDOM;
    stall_percent = 10;

    // interleaved loads with a start issued between their words
    load_arrays(0, 20, 1'b0, 0, 13, 1'b0, 30);
    expect_command(ADDR_CMD, CMD_START, 1'b1, "START during interleaved loads");
    load_arrays(20, case_neighbor_words, 1'b1, 13, case_previous_words, 1'b1, 30);

    // a short load of the previous-attempt array
    load_arrays(0, 0, 1'b0, 0, 10, 1'b1, 0);
    expect_command(ADDR_CMD, CMD_START, 1'b1, "START with a short previous-attempt load");

    // a start while the neighbor array is being reloaded
    load_arrays(0, 5, 1'b0, 0, case_previous_words, 1'b1, 20);
    expect_command(ADDR_CMD, CMD_START, 1'b1, "START during a neighbor reload");
    load_arrays(5, case_neighbor_words, 1'b1, 0, 0, 1'b0, 20);

    // sector with a reload word waiting on dec_ready
    open_output(1'b0);
    start_sector(1'b1);
    start_samples(-1, 0);
    wait_beats(case_beats / 2);
    transfers_before = dec_transfers;
    start_load(0, 1, 1'b0, 0, 0, 1'b0, 0);
    wait_output_closed();
    if (dec_transfers != transfers_before)
      report_error("decision word taken before the last beat of the sector");
    wait_samples_done();
    check_end(case_cause, case_beats, 1'b1, 1'b0);
    wait (!load_request);
    load_arrays(1, case_neighbor_words, 1'b1, 0, 0, 1'b0, 20);

    // same sector again on the reloaded array
    run_sector(1'b0, 1'b0, 0, 0, 1'b0);

    // a one-word reload against the start check
    test_start_reload();
  endtask

  task automatic test_lengths();
    junk_past_sector = 1'b1;
    ready_mode = READY_RANDOM;
    stall_percent = 10;
    load_case("short64");
    run_sector(1'b1, 1'b1, 20, 3, 1'b0);
    load_case("odd_aligned_1000");
    run_sector(1'b1, 1'b1, 20, 1, 1'b0);
    bus_write(ADDR_LENGTH, 32'(case_length + 1));
    expect_command(ADDR_CMD, CMD_START, 1'b1, "START with an odd LENGTH");
    load_case("odd_aligned_1002");
    run_sector(1'b1, 1'b1, 20, 0, 1'b0);
    stall_percent = 5;
    load_case("drift_negative");
    run_sector(1'b1, 1'b1, 0, 2, 1'b0);
  endtask

  task automatic test_back_to_back();
    string names [0:3];
    int limit;
    names[0] = "b2b_0";
    names[1] = "b2b_1";
    names[2] = "b2b_2";
    names[3] = "writeback";
    ready_mode = READY_RANDOM;
    stall_percent = 10;
    for (int i = 0; i < 4; i++) begin
      load_case(names[i]);
      write_tap_entry(case_entry, case_taps);
    end
    bus_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int i = 0; i < 4; i++) begin
      load_case(names[i]);
      load_case_arrays(0);
      write_sector_registers();
      open_output(1'b0);
      start_sector(1'b0);
      start_samples(-1, i);
      wait_output_closed();

      // an abort after the last beat has no effect, and the write-back still happens
      if (i == 1 || i == 3)
        expect_command(ADDR_CMD, CMD_ABORT, 1'b0, "ABORT after the last beat");
      limit = 0;
      while (!irq) begin
        @(posedge hclk);
        limit++;
        if (limit > 4 * POLL_LIMIT) begin
          report_error($sformatf("irq did not rise after %s", case_name));
          finish_run();
        end
      end
      wait_samples_done();
      check_end(case_cause, case_beats, 1'b1, 1'b1);
      if (case_writeback)
        check_tap_entry(case_entry, merged_taps(case_taps, case_adapted), $sformatf("%s after write-back", case_name));
    end

    // ABORT with the last beat held on offer, released a growing number of core_clk cycles after the ABORT
    // address phase, so that the abort arrives before, in and after the cycle that ends the output
    load_case("writeback_short");
    load_case_arrays(0);
    ready_mode = READY_HIGH;
    for (int delay = 0; delay < 2 * RACE_CYCLES; delay++) begin
      write_tap_entry(case_entry, case_taps);
      bus_write(ADDR_TAPSEL, {23'd0, delay < RACE_CYCLES, 2'd0, 6'(case_entry)});
      bus_write(ADDR_LENGTH, 32'(case_length));
      ready_stop_at = case_beats - 1;
      ready_stop = 1'b1;
      open_output(1'b1);
      start_sector(1'b0);
      start_samples(-1, 0);
      wait_beats(case_beats - 1);
      while (!det_valid)
        @(posedge core_clk);
      fork
        begin
          @(address_taken);
          repeat (delay % RACE_CYCLES) @(posedge core_clk);
          #SKEW;
          ready_stop = 1'b0;
        end
      join_none
      expect_command(ADDR_CMD, CMD_ABORT, 1'b0, $sformatf("ABORT with the last beat on offer, released after %0d cycles",
                                                          delay % RACE_CYCLES));
      wait_output_closed();
      if (!last_taken)
        report_error($sformatf("ABORT with the last beat on offer (%0d cycles): the last beat was not taken as such",
                               delay % RACE_CYCLES));
      wait_samples_done();
      check_end(CAUSE_COMPLETE, case_beats, 1'b1, 1'b1);
      check_tap_entry(case_entry, delay < RACE_CYCLES ? merged_taps(case_taps, case_adapted) : case_taps,
                      $sformatf("entry after an ABORT that met the last beat (%0d cycles)", delay % RACE_CYCLES));
    end
  endtask

  task automatic test_capture_faults();
    // late start
    load_case("b2b_0");
    ready_mode = READY_RANDOM;
    stall_percent = 10;
    write_tap_entry(case_entry, case_taps);
    load_case_arrays(10);
    write_sector_registers();
    @(posedge adc_clk);
    #SKEW;
    adc_valid = 1'b1;
    open_output(1'b1);
    start_sector(1'b0);
    wait_output_closed();
    if (!closing_taken || beat_index != 0)
      report_error($sformatf("late start: %0d beats and closing beat %0d, expected only the closing beat", beat_index, closing_taken));
    check_end(CAUSE_LATE_START, 0, 1'b0, 1'b0);
    @(posedge adc_clk);
    #SKEW;
    adc_valid = 1'b0;
    repeat (4) @(posedge adc_clk);

    // capture gap in mid-sector
    load_case("drift_negative");
    start_aborted_sector(1'b1, 1'b1, 1500);
    expect_closing(CAUSE_GAP);
    if (beat_index < 200)
      report_error($sformatf("capture gap: only %0d beats before the abort", beat_index));

    // abort at once after the start, before any sample
    load_case("b2b_1");
    write_tap_entry(case_entry, case_taps);
    load_case_arrays(0);
    write_sector_registers();
    open_output(1'b1);
    start_sector(1'b0);
    expect_command(ADDR_CMD, CMD_ABORT, 1'b0, "ABORT right after START");
    wait_output_closed();
    if (!closing_taken || beat_index != 0)
      report_error($sformatf("abort right after START: %0d beats and closing beat %0d, expected only the closing beat",
                             beat_index, closing_taken));
    check_end(CAUSE_SOFTWARE, 0, 1'b0, 1'b0);

    // software abort with START set too, while beats flow, in a sector with write-back enabled
    load_case("writeback");
    start_aborted_sector(1'b1, 1'b1, -1);
    wait_beats(300);
    expect_command(ADDR_CMD, CMD_START | CMD_ABORT, 1'b0, "START and ABORT together in a sector");
    expect_closing(CAUSE_SOFTWARE);
    check_tap_entry(case_entry, case_taps, "entry after an aborted sector with write-back enabled");

    // software abort with a beat on offer: that beat stays until taken, the beats behind it are dropped and
    // the closing beat follows
    load_case("drift_negative");
    ready_mode = READY_RANDOM;
    start_aborted_sector(1'b1, 1'b1, -1);
    ready_stop_at = 400;
    ready_stop = 1'b1;
    wait_beats(400);
    while (!det_valid)
      @(posedge core_clk);
    expect_command(ADDR_CMD, CMD_ABORT, 1'b0, "ABORT with a beat on offer");
    closing_at = beat_index + 1;
    ready_stop = 1'b0;
    expect_closing(CAUSE_SOFTWARE);
    if (beat_index != 401)
      report_error($sformatf("ABORT with beat 400 on offer: %0d beats before the closing beat, expected 401", beat_index));

    // exact sector after the faults
    load_case("b2b_2");
    run_sector(1'b1, 1'b1, 10, 0, 1'b0);
  endtask

  task automatic test_arithmetic();
    string names [0:13];
    names[0] = "saturation";
    names[1] = "saturation_negative";
    for (int i = 0; i < 5; i++)
      names[2 + i] = $sformatf("booth_%0d", i);
    for (int i = 0; i < 3; i++) begin
      names[7 + i] = $sformatf("fixed_offset_kp%0d", 4 + i);
      names[10 + i] = $sformatf("taps_at_answer_lms%0d", 4 + i);
    end
    names[13] = "saturation_gain_limits";
    junk_past_sector = 1'b1;
    ready_mode = READY_RANDOM;
    stall_percent = 10;
    foreach (names[i]) begin
      load_case(names[i]);
      run_sector(1'b1, 1'b1, 10, i % 3, 1'b0);
    end
  endtask

  // irq is sampled before each hclk edge, so a rise seen at one edge belongs to the edge before it
  longint irq_rise_ps = -1;
  longint hclk_edge_ps = 0;
  logic irq_before_edge = 1'b0;

  always @(posedge hclk) begin
    if (irq && !irq_before_edge)
      irq_rise_ps = hclk_edge_ps;
    irq_before_edge = irq;
    hclk_edge_ps = now_ps();
  end

  task automatic wait_irq_done(input string what);
    int polls;
    polls = 0;
    forever begin
      bus_call(BUS_OKAY, 1'b0, ADDR_IRQ_STATUS, 32'h0, 3'd2, 1'b0, 32'h0, {what, ", IRQ_STATUS poll"});
      if (bus_result_data[0])
        break;
      polls++;
      if (polls > POLL_LIMIT) begin
        report_error($sformatf("%s: IRQ_STATUS.DONE not set", what));
        finish_run();
      end
    end
  endtask

  task automatic expect_irq_end(input int cause, input logic [1:0] status, input string what);
    wait_irq_done(what);
    if (bus_result_data !== 32'(status))
      report_error($sformatf("%s: IRQ_STATUS 0x%08h as DONE rose, expected 0x%08h", what, bus_result_data, 32'(status)));
    if (irq !== |(status & irq_enable_known))
      report_error($sformatf("%s: irq %0d with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, irq, status, irq_enable_known));
    check_register(ADDR_STATUS, 32'(cause << 4), {what, ", STATUS"});
  endtask

  // irq at the write's edge
  task automatic write_irq_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] status,
                                    input string what);
    bus_write(address, data);
    if (irq !== |(status & irq_enable_known))
      report_error($sformatf("%s: irq %0d right after the write, expected %0d", what, irq, |(status & irq_enable_known)));
    check_register(ADDR_IRQ_STATUS, 32'(status), what);
  endtask

  task automatic check_irq_enables(input logic [1:0] status);
    for (int e = 0; e < 4; e++)
      write_irq_register(ADDR_IRQ_ENABLE, 32'(e), status, $sformatf("IRQ_STATUS 0x%0h with IRQ_ENABLE 0x%0h", status, e));
    write_irq_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC, status, $sformatf("IRQ_STATUS 0x%0h with unnamed enable bits", status));
  endtask

  // transfer in the next hclk cycle
  task automatic access_next_cycle(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input logic [31:0] expected, input bit taken, input string what);
    @(posedge hclk);
    #SKEW;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #SKEW;
    bus_idle_values();
    random_bus = next_random(random_bus);
    hwdata = write ? data : random_bus;
    @(posedge hclk);
    if (!hreadyout || hresp)
      report_error($sformatf("%s: hreadyout %0d hresp %0d, expected OKAY with no wait state", what, hreadyout, hresp));
    else if (!write && hrdata !== expected)
      report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, hrdata, expected));
    if (!write && address == ADDR_IRQ_STATUS && irq !== |(hrdata[1:0] & irq_enable_known))
      report_error($sformatf("%s: irq %0d while IRQ_STATUS reads 0x%08h", what, irq, hrdata));
    #SKEW;
    if (write && taken && address == ADDR_IRQ_ENABLE)
      irq_enable_known = data[1:0];
  endtask

  task automatic late_start_sector(input string what);
    @(posedge adc_clk);
    #SKEW;
    adc_valid = 1'b1;
    open_output(1'b1);
    start_sector(1'b0);
    wait_output_closed();
    if (!closing_taken || beat_index != 0)
      report_error($sformatf("%s: %0d beats and closing beat %0d, expected only the closing beat", what, beat_index,
                             closing_taken));
    @(posedge adc_clk);
    #SKEW;
    adc_valid = 1'b0;
    repeat (4) @(posedge adc_clk);
  endtask

  task automatic software_abort_sector();
    open_output(1'b1);
    start_sector(1'b0);
    expect_command(ADDR_CMD, CMD_ABORT, 1'b0, "ABORT right after START");
    wait_output_closed();
    if (!closing_taken || beat_index != 0)
      report_error($sformatf("abort right after START: %0d beats and closing beat %0d, expected only the closing beat",
                             beat_index, closing_taken));
  endtask

  task automatic complete_sector();
    open_output(1'b0);
    start_sector(1'b1);
    start_samples(-1, 0);
    wait_output_closed();
    wait_samples_done();
  endtask

  task automatic clear_irq_status();
    write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FAULT, 2'b00, "IRQ_STATUS after clearing both bits");
    irq_quiet = 1'b1;
  endtask

  // clear against status arrival
  int meet_before = 0;
  int meet_same = 0;
  int meet_after = 0;

  task automatic clear_near_status(input int cause, input logic [1:0] prior, input logic [1:0] enable,
                                   input logic [1:0] clear, input int offset, input realtime release_delay);
    logic [1:0] set;
    logic [1:0] expected;
    longint write_ps;
    longint cycles;
    int limit;
    string what;
    logic [31:0] value;

    set = fault_cause(cause) ? 2'b11 : 2'b01;
    what = $sformatf("cause %0d, write of 0x%0h to IRQ_STATUS at %0d hclk cycles from the closing beat's release (%0.1f ns)",
                     cause, clear, offset, release_delay);
    bus_write(ADDR_IRQ_ENABLE, 32'(enable));
    check_register(ADDR_IRQ_STATUS, 32'(prior), {what, ", IRQ_STATUS before the sector"});

    // closing beat held on offer
    ready_mode = READY_HIGH;
    ready_stop_at = 0;
    ready_stop = 1'b1;
    if (cause == CAUSE_LATE_START) begin
      @(posedge adc_clk);
      #SKEW;
      adc_valid = 1'b1;
    end
    open_output(1'b1);
    start_sector(1'b0);
    if (cause == CAUSE_SOFTWARE)
      expect_command(ADDR_CMD, CMD_ABORT, 1'b0, "ABORT right after START");
    limit = 0;
    while (!det_valid) begin
      @(posedge core_clk);
      limit++;
      if (limit > 4000) begin
        report_error({what, ": no closing beat on offer"});
        finish_run();
      end
    end
    if (irq)
      report_error({what, ": irq high before the status arrived"});

    // The beat is released and IRQ_STATUS written |offset| hclk edges apart. The release also moves within the
    // hclk cycle, because the core_clk edge that takes the beat decides where the status lands.
    irq_rise_ps = -1;
    write_ps = 0;
    @(posedge hclk);
    fork
      begin
        repeat (offset < 0 ? -offset : 0) @(posedge hclk);
        #(release_delay);
        ready_stop = 1'b0;
      end
      begin
        repeat (offset > 0 ? offset : 0) @(posedge hclk);
        #SKEW;
        bus_write(ADDR_IRQ_STATUS, 32'(clear));
        write_ps = bus_result_ps;
      end
    join
    wait_output_closed();
    limit = 0;
    while (irq_rise_ps < 0) begin
      @(posedge hclk);
      limit++;
      if (limit > 4 * POLL_LIMIT) begin
        bus_read(ADDR_IRQ_STATUS, value);
        report_error($sformatf("%s: irq did not rise, IRQ_STATUS reads 0x%08h", what, value));
        finish_run();
      end
    end

    // a set wins over a clear at the same edge
    cycles = (write_ps - irq_rise_ps) / longint'(HCLK_PERIOD * 1000.0);
    if (write_ps < irq_rise_ps)
      meet_before++;
    else if (write_ps == irq_rise_ps)
      meet_same++;
    else
      meet_after++;
    expected = ((prior | set) & ~clear) | (set & clear & {2{write_ps <= irq_rise_ps}});
    $display("%s: %0d hclk cycles from the status edge, IRQ_STATUS 0x%0h expected", what, cycles, expected);
    check_register(ADDR_IRQ_STATUS, 32'(expected), what);
    check_register(ADDR_STATUS, 32'(cause << 4), {what, ", STATUS"});

    if (cause == CAUSE_LATE_START) begin
      @(posedge adc_clk);
      #SKEW;
      adc_valid = 1'b0;
      repeat (4) @(posedge adc_clk);
    end
    bus_write(ADDR_IRQ_ENABLE, 32'h0);
    clear_irq_status();
  endtask

  task automatic check_sweep(input string what);
    $display("%s: %0d writes before the status edge, %0d at it, %0d after it", what, meet_before, meet_same, meet_after);
    if (meet_before == 0 || meet_same == 0 || meet_after == 0)
      report_error($sformatf("%s: the sweep did not place writes before, at and after the status edge (%0d, %0d, %0d)",
                             what, meet_before, meet_same, meet_after));
    meet_before = 0;
    meet_same = 0;
    meet_after = 0;
  endtask

  // closing beat on offer and held
  task automatic wait_closing_held(input string what);
    int limit;
    limit = 0;
    forever begin
      @(posedge core_clk);
      #SKEW;
      if (det_valid)
        break;
      limit++;
      if (limit > 8000) begin
        report_error({what, ": no closing beat on offer"});
        finish_run();
      end
    end
    if (det_data !== 16'h0000 || det_last !== 1'b1)
      report_error($sformatf("%s: det_data 0x%04h det_last %0d on offer after %0d beats, expected the closing beat", what,
                             det_data, det_last, beat_index));
  endtask

  // The fault has already ended RUN, so hresetn must leave its cause and FAULT must follow it.
  task automatic host_reset_closing_held(input int cause, input logic [1:0] enable, input string what);
    @(posedge hclk);
    #0.9 hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1.3 hresetn = 1'b1;

    // first transfer after the release ignored
    access_next_cycle(1'b1, ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT, 32'h0, 1'b0,
                      {what, ", IRQ_ENABLE write in the first hclk cycle after hresetn rose"});
    check_register(ADDR_IRQ_ENABLE, 32'h0, {what, ", IRQ_ENABLE after hresetn"});
    check_register(ADDR_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS after hresetn with the closing beat still held"});
    bus_write(ADDR_IRQ_ENABLE, 32'(enable));

    // closing beat taken
    ready_stop = 1'b0;
    wait_output_closed();
    check_end(cause, beat_index, 1'b0, enable[0]);
  endtask

  // adc_rst_n after the last beat
  task automatic adc_reset_after_last_beat(input int edges);
    string what;
    what = $sformatf("adc_rst_n %0d core_clk edges after the last beat of %s", edges, case_name);
    write_tap_entry(case_entry, case_taps);
    bus_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT);
    open_output(1'b0);
    start_sector(1'b1);
    start_samples(-1, 0);
    wait (last_taken || !output_open);
    if (!last_taken) begin
      report_error({what, ": the sector ended without its last beat"});
      finish_run();
    end
    repeat (edges) @(posedge core_clk);
    #SKEW;
    sample_stop = 1'b1;
    adc_rst_n = 1'b0;
    if (irq !== 1'b0)
      report_error({what, ": irq already high, so the status was not still on its way"});
    repeat (8) @(posedge adc_clk);
    @(posedge hclk);
    #1.3 adc_rst_n = 1'b1;
    access_next_cycle(1'b1, ADDR_IRQ_ENABLE, IRQ_DONE, 32'h0, 1'b1,
                      {what, ", IRQ_ENABLE write in the first hclk cycle after adc_rst_n rose"});
    wait_samples_done();
    check_end(CAUSE_COMPLETE, case_beats, 1'b1, 1'b1);
    check_tap_entry(case_entry, merged_taps(case_taps, case_adapted), {what, ", entry after the write-back"});
  endtask

  localparam int SWEEP_FIRST = -3;
  localparam int SWEEP_LAST = 6;

  task automatic test_fault_irq();
    logic [1:0] prior;
    logic [31:0] value;

    // reset values and fields
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    if (irq !== 1'b0)
      report_error("irq high after reset");
    bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT, "IRQ_ENABLE after writing all ones");
    bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
    check_register(ADDR_IRQ_ENABLE, IRQ_FAULT, "IRQ_ENABLE.FAULT alone");
    bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD);
    check_register(ADDR_IRQ_ENABLE, IRQ_DONE, "IRQ_ENABLE.DONE alone");
    bus_write(ADDR_IRQ_ENABLE, 32'h0);
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writing 0");
    bus_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones with both bits clear");

    load_case("b2b_0");
    ready_mode = READY_RANDOM;
    stall_percent = 10;
    write_tap_entry(case_entry, case_taps);
    load_case_arrays(0);
    write_sector_registers();

    // causes 0, 1, 4 and 5 on the FAULT enable
    bus_write(ADDR_IRQ_ENABLE, IRQ_FAULT);
    run_sector(1'b0, 1'b0, 0, 0, 1'b0);
    software_abort_sector();
    check_end(CAUSE_SOFTWARE, 0, 1'b0, 1'b0);
    late_start_sector("late start");
    check_end(CAUSE_LATE_START, 0, 1'b0, 1'b0);
    start_aborted_sector(1'b0, 1'b0, 100);
    expect_closing(CAUSE_GAP);

    // cause 3 in a sector and at start
    bus_write(ADDR_IRQ_ENABLE, IRQ_DONE);
    start_aborted_sector(1'b0, 1'b0, -1);
    wait_beats(100);
    @(posedge adc_clk);
    #0.4;
    sample_stop = 1'b1;
    adc_rst_n = 1'b0;
    wait_output_closed();
    if (!closing_taken)
      report_error("adc_rst_n in a sector: no closing beat");
    wait_samples_done();
    expect_irq_end(CAUSE_ADC_RESET, 2'b11, "adc_rst_n in a sector");
    clear_irq_status();
    open_output(1'b1);
    start_sector(1'b0);
    wait_output_closed();
    expect_irq_end(CAUSE_ADC_RESET, 2'b11, "start in adc_rst_n");
    @(posedge hclk);
    #1.3 adc_rst_n = 1'b1;
    access_next_cycle(1'b1, ADDR_IRQ_STATUS, IRQ_FAULT, 32'h0, 1'b1, "IRQ_STATUS write in the first hclk cycle after adc_rst_n rose");
    if (irq !== 1'b1)
      report_error("irq low after FAULT alone was cleared with DONE set and enabled");
    check_register(ADDR_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS after FAULT was cleared in the first cycle after adc_rst_n rose");
    clear_irq_status();

    // idle adc reset
    @(posedge adc_clk);
    #0.4 adc_rst_n = 1'b0;
    repeat (8) @(posedge adc_clk);
    @(posedge hclk);
    #1.3 adc_rst_n = 1'b1;
    access_next_cycle(1'b0, ADDR_IRQ_STATUS, 32'h0, 32'h0, 1'b1, "IRQ_STATUS read in the first hclk cycle after an idle adc_rst_n");
    run_sector(1'b0, 1'b0, 0, 1, 1'b1);

    // cause 6 with FAULT clear and set
    for (int run = 0; run < 2; run++) begin
      prior = 2'b00;
      if (run == 1) begin
        late_start_sector("late start before a core reset");
        expect_irq_end(CAUSE_LATE_START, 2'b11, "late start before a core reset");
        write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b10, "IRQ_STATUS after clearing DONE alone");
        prior = 2'b10;
      end
      bus_write(ADDR_IRQ_ENABLE, IRQ_DONE);
      ready_mode = READY_RANDOM;
      start_aborted_sector(1'b0, 1'b0, -1);
      wait_beats(100);
      forever begin
        @(posedge core_clk);
        #0.3;
        if (det_valid)
          break;
      end
      irq_quiet = 1'b0;
      output_open = 1'b0;
      sector_running = 1'b0;
      core_rst_n = 1'b0;
      wait_status_value(32'h3, 32'h2, "STATUS.BUSY after a core reset in a sector");
      if (bus_result_data !== (32'h2 | 32'(CAUSE_CORE_RESET << 4)))
        report_error($sformatf("STATUS 0x%08h as BUSY fell in core reset, expected 0x%08h", bus_result_data,
                               32'h2 | 32'(CAUSE_CORE_RESET << 4)));
      check_register(ADDR_IRQ_STATUS, 32'(prior | 2'b01), "IRQ_STATUS after a core reset ended a sector");
      if (irq !== 1'b1)
        report_error("irq low after a core reset ended a sector with IRQ_ENABLE.DONE set");
      wait_samples_done();
      @(posedge hclk);
      #1.3 core_rst_n = 1'b1;
      if (run == 0)
        access_next_cycle(1'b0, ADDR_IRQ_STATUS, 32'h0, 32'(prior | 2'b01), 1'b1,
                          "IRQ_STATUS read in the first hclk cycle after core_rst_n rose");
      else
        access_next_cycle(1'b1, ADDR_IRQ_ENABLE, IRQ_FAULT, 32'h0, 1'b1,
                          "IRQ_ENABLE write in the first hclk cycle after core_rst_n rose");
      check_register(ADDR_IRQ_ENABLE, run == 0 ? IRQ_DONE : IRQ_FAULT, "IRQ_ENABLE after a core reset");
      check_register(ADDR_IRQ_STATUS, 32'(prior | 2'b01), "IRQ_STATUS after a core reset");
      wait_status(1, 1'b0, "STATUS.CORE_RESET after core_rst_n rose");
      bus_write(ADDR_IRQ_ENABLE, 32'h0);
      clear_irq_status();
      load_case_arrays(0);
    end

    // cause 7 with FAULT set
    late_start_sector("late start before a host reset");
    expect_irq_end(CAUSE_LATE_START, 2'b11, "late start before a host reset");
    write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b10, "IRQ_STATUS after clearing DONE alone");
    irq_quiet = 1'b0;
    write_irq_register(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT, 2'b10, "IRQ_STATUS with both enables set");
    start_aborted_sector(1'b0, 1'b0, -1);
    wait_beats(100);
    @(posedge hclk);
    #0.9 hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #SKEW;
    if (irq !== 1'b0)
      report_error("irq high in hresetn");
    @(posedge hclk);
    #1.3 hresetn = 1'b1;
    access_next_cycle(1'b1, ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT, 32'h0, 1'b0,
                      "IRQ_ENABLE write in the first hclk cycle after hresetn rose");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn, with a write ignored in the first cycle");
    bus_read(ADDR_IRQ_STATUS, value);
    if (value[31:1] !== 31'h0)
      report_error($sformatf("IRQ_STATUS 0x%08h right after hresetn, expected FAULT clear", value));
    expect_closing(CAUSE_HOST_RESET);

    // idle hresetn with both bits set
    write_sector_registers();
    late_start_sector("late start before an idle host reset");
    expect_irq_end(CAUSE_LATE_START, 2'b11, "late start before an idle host reset");
    irq_quiet = 1'b0;
    write_irq_register(ADDR_IRQ_ENABLE, IRQ_FAULT, 2'b11, "IRQ_STATUS with IRQ_ENABLE.FAULT set");
    @(posedge hclk);
    #0.9 hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #1.3 hresetn = 1'b1;
    access_next_cycle(1'b0, ADDR_IRQ_STATUS, 32'h0, 32'h0, 1'b0, "IRQ_STATUS read in the first hclk cycle after hresetn rose");
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an idle hresetn with both bits set");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an idle hresetn");
    if (irq !== 1'b0)
      report_error("irq high after an idle hresetn");
    irq_quiet = 1'b1;
    write_sector_registers();

    // FAULT kept, clears and enables
    late_start_sector("late start");
    expect_irq_end(CAUSE_LATE_START, 2'b11, "late start");
    check_irq_enables(2'b11);
    write_irq_register(ADDR_IRQ_STATUS, 32'h0, 2'b11, "IRQ_STATUS after writing 0");
    write_irq_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFC, 2'b11, "IRQ_STATUS after writing unnamed bits");
    write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b10, "IRQ_STATUS after clearing DONE alone");
    check_irq_enables(2'b10);
    write_irq_register(ADDR_IRQ_ENABLE, IRQ_DONE, 2'b10, "IRQ_STATUS with IRQ_ENABLE.DONE alone");
    irq_quiet = 1'b1;
    ready_mode = READY_RANDOM;
    complete_sector();
    expect_irq_end(CAUSE_COMPLETE, 2'b11, "complete sector with FAULT already set");
    write_irq_register(ADDR_IRQ_STATUS, IRQ_FAULT, 2'b01, "IRQ_STATUS after clearing FAULT alone");
    check_irq_enables(2'b01);
    write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b00, "IRQ_STATUS after clearing DONE");
    check_irq_enables(2'b00);
    late_start_sector("late start");
    expect_irq_end(CAUSE_LATE_START, 2'b11, "late start");
    write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b10, "IRQ_STATUS after clearing DONE alone");
    software_abort_sector();
    expect_irq_end(CAUSE_SOFTWARE, 2'b11, "software abort with FAULT already set");
    clear_irq_status();

    // clear meeting a set of the same bit, with the other bit's enable showing the status edge on irq
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
      for (int half = 0; half < 2; half++)
        clear_near_status(CAUSE_LATE_START, 2'b00, 2'b01, 2'b10, offset, half ? HCLK_PERIOD / 2.0 : SKEW);
    check_sweep("FAULT clear against the FAULT set");
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
      for (int half = 0; half < 2; half++)
        clear_near_status(CAUSE_LATE_START, 2'b00, 2'b10, 2'b01, offset, half ? HCLK_PERIOD / 2.0 : SKEW);
    check_sweep("DONE clear against the DONE set");

    // FAULT clear at a DONE set
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      for (int half = 0; half < 2; half++) begin
        late_start_sector("late start before a software abort");
        expect_irq_end(CAUSE_LATE_START, 2'b11, "late start before a software abort");
        write_irq_register(ADDR_IRQ_STATUS, IRQ_DONE, 2'b10, "IRQ_STATUS after clearing DONE alone");
        clear_near_status(CAUSE_SOFTWARE, 2'b10, 2'b01, 2'b10, offset, half ? HCLK_PERIOD / 2.0 : SKEW);
      end
    end
    check_sweep("FAULT clear against the DONE set");

    // cause 2
    load_case("drift_negative");
    ready_mode = READY_HIGH;
    hold_at_beat = 200;
    hold_cycles = 2500;
    hold_armed = 1'b1;
    bus_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT);
    start_aborted_sector(1'b1, 1'b1, -1);
    expect_closing(CAUSE_OVERFLOW);

    // hresetn after a late start, closing beat held
    bus_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FAULT);
    ready_mode = READY_HIGH;
    ready_stop_at = 0;
    ready_stop = 1'b1;
    @(posedge adc_clk);
    #SKEW;
    adc_valid = 1'b1;
    open_output(1'b1);
    start_sector(1'b0);
    wait_closing_held("late start");
    host_reset_closing_held(CAUSE_LATE_START, IRQ_FAULT, "hresetn with the closing beat of a late start held");
    @(posedge adc_clk);
    #SKEW;
    adc_valid = 1'b0;
    repeat (4) @(posedge adc_clk);

    // hresetn after an overflow, closing beat held
    write_sector_registers();
    hold_at_beat = 200;
    hold_cycles = 2500;
    hold_armed = 1'b1;
    ready_stop_at = 201;
    ready_stop = 1'b1;
    start_aborted_sector(1'b0, 1'b0, -1);
    wait_beats(201);
    wait_closing_held("overflow");
    host_reset_closing_held(CAUSE_OVERFLOW, IRQ_DONE, "hresetn with the closing beat of an overflow held");
    wait_samples_done();

    // The last beat has ended RUN, so adc_rst_n from 0 to 3 core_clk edges after it must leave cause 0 and the
    // write-back. The sweep meets the write-back and the report.
    load_case("writeback_short");
    load_case_arrays(0);
    write_sector_registers();
    ready_mode = READY_RANDOM;
    for (int edges = 0; edges < 4; edges++)
      adc_reset_after_last_beat(edges);
  endtask

  // one-word reload against a START, served by one process
  localparam int RELOAD_FIRST = 1;
  localparam int RELOAD_LAST = 12;

  bit reload_request = 1'b0;
  bit reload_kind = 1'b0;
  int reload_offset = 0;
  bit reload_answered = 1'b0;
  bit reload_abandon = 1'b0;
  int reload_edge = -1;
  int reload_check_edge = -1;
  longint reload_taken_ps = -1;

  initial begin
    int edges;
    int ready_edge;
    bit offered;
    forever begin
      wait (reload_request);
      @(address_taken);
      edges = 0;
      ready_edge = -1;
      offered = 1'b0;
      while (!reload_abandon && (reload_edge < 0 || reload_check_edge < 0 && !reload_answered)) begin
        if (edges == reload_offset - 1) begin
          #SKEW;
          dec_valid = 1'b1;
          dec_kind = reload_kind;
          dec_last = 1'b1;
          dec_data = reload_kind ? previous_word[0][127:0] : neighbor_word[0][127:0];
          offered = 1'b1;
        end
        @(posedge core_clk);
        edges++;

        // the start is checked in the last cycle that still has dec_ready high
        if (core_rst_n && dec_ready) begin
          ready_edge = edges;
          if (offered && reload_edge < 0) begin
            reload_edge = edges;
            reload_taken_ps = now_ps();
            #SKEW;
            random_decision = next_random(random_decision);
            dec_valid = 1'b0;
            dec_data = {4{random_decision}};
            dec_last = random_decision[3];
            dec_kind = random_decision[4];
          end
        end else if (reload_check_edge < 0) begin
          reload_check_edge = ready_edge;
        end
      end
      if (dec_valid) begin
        #SKEW;
        dec_valid = 1'b0;
      end
      reload_request = 1'b0;
    end
  end

  // hclk edges, to place the START's address phase at an even or an odd edge
  longint hclk_count = 0;

  always @(posedge hclk)
    hclk_count++;

  task automatic test_start_reload();
    string array_name;
    string what;
    bit refused;
    int limit;
    int early [0:1];
    int at_check [0:1];
    int late [0:1];
    int refusals [0:1];

    load_case("short64");
    ready_mode = READY_HIGH;
    write_tap_entry(case_entry, case_taps);
    load_case_arrays(0);
    write_sector_registers();
    bus_write(ADDR_IRQ_ENABLE, IRQ_DONE);
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0)
        array_name = "neighbor";
      else
        array_name = "previous-attempt";
      early[kind] = 0;
      at_check[kind] = 0;
      late[kind] = 0;
      refusals[kind] = 0;

      // At the bench's periods two hclk cycles are within 1 ps of nine core_clk cycles, so the core_clk edges keep
      // nearly one phase to address phases at even hclk edges and the opposite phase at odd ones. Each offset runs
      // at both, because that phase decides whether the start is checked at one edge or the next.
      for (int offset = RELOAD_FIRST; offset <= RELOAD_LAST; offset++) begin
        for (int parity = 0; parity < 2; parity++) begin
          what = $sformatf("START with a one-word %s reload offered for core_clk edge %0d after its address phase (%0s hclk edge)",
                           array_name, offset, parity ? "odd" : "even");
          reload_kind = kind[0];
          reload_offset = offset;
          reload_answered = 1'b0;
          reload_abandon = 1'b0;
          reload_edge = -1;
          reload_check_edge = -1;
          reload_taken_ps = -1;
          irq_rise_ps = -1;
          reload_request = 1'b1;
          open_output(1'b0);
          do begin
            @(posedge hclk);
            #SKEW;
          end while (hclk_count % 2 != parity);
          expect_command(ADDR_CMD, CMD_START, 1'b0, what);
          reload_answered = 1'b1;
          refused = bus_result_error;

          // after a refusal the arrays are loaded all the same, so the sector is started again
          if (refused) begin
            wait (!reload_request);
            refusals[kind]++;
            $display("%s: refused, word taken at edge %0d", what, reload_edge);
            expect_command(ADDR_CMD, CMD_START, 1'b0, {what, ", START again after the refusal"});
            if (bus_result_error)
              finish_run();
          end
          start_done_ps = now_ps();
          sector_running = output_open;
          start_samples(-1, 0);
          wait_output_closed();
          wait_samples_done();
          check_end(case_cause, case_beats, 1'b1, 1'b1);

          // a word offered after the accepted start waits until the sector's status is reported
          limit = 0;
          while (reload_request && limit < 64) begin
            @(posedge core_clk);
            limit++;
          end
          if (reload_request) begin
            report_error({what, ": word still not taken 64 core_clk cycles after the sector's status was read"});
            reload_abandon = 1'b1;
            wait (!reload_request);
          end else if (!refused) begin
            $display("%s: word taken at edge %0d, start checked at edge %0d", what, reload_edge, reload_check_edge);
            if (reload_edge < reload_check_edge)
              early[kind]++;
            else if (reload_edge == reload_check_edge)
              at_check[kind]++;
            else
              late[kind]++;
            if (reload_edge > reload_check_edge && !(irq_rise_ps >= 0 && reload_taken_ps > irq_rise_ps))
              report_error($sformatf("%s: word taken at %0d ps, before the status set IRQ_STATUS.DONE (irq rose at %0d ps)",
                                     what, reload_taken_ps, irq_rise_ps));
          end

          // the reload leaves one word in each array
          bus_write(ADDR_LENGTH, 32'(128 * case_neighbor_words + 2));
          expect_command(ADDR_CMD, CMD_START, 1'b1, {what, ", then a START one pair past the loaded words"});
          bus_write(ADDR_LENGTH, 32'(case_length));
        end
      end
      $display("START against a one-word %s reload: word taken before the start check %0d times, in its cycle %0d, after the sector %0d, START refused %0d",
               array_name, early[kind], at_check[kind], late[kind], refusals[kind]);
      if (early[kind] == 0 || at_check[kind] + refusals[kind] == 0 || late[kind] == 0)
        report_error($sformatf("one-word %s reload: the sweep did not place the word before, in and after the start check",
                               array_name));
    end
  endtask

  // hresetn aborts a sector whose closing beat is held, then a core reset ends it
  task automatic test_reset_host_core();
    string cases [0:5] = '{"b2b_0", "b2b_1", "b2b_2", "booth_3", "saturation", "odd_aligned_1000"};
    logic [31:0] pick;
    int host_cycles;
    int core_cycles;
    int read_delay;
    int core_gap;
    int limit;
    longint reset_edge;
    string what;

    pick = next_random(32'h6C8E_9CF5 ^ (seed * 32'h0103_0007));
    load_case(cases[pick % 6]);
    pick = next_random(pick);
    host_cycles = 2 + int'(pick % 6);
    pick = next_random(pick);
    core_cycles = 2 + int'(pick % 8);
    pick = next_random(pick);
    read_delay = 2 + int'(pick % 37);
    pick = next_random(pick);
    core_gap = int'(pick % 8);
    pick = next_random(pick);
    ready_stop_at = 8 + int'(pick % (case_beats / 2 - 8));
    what = $sformatf("%s, hresetn %0d and core_rst_n %0d hclk cycles, det_ready low from beat %0d", case_name,
                     host_cycles, core_cycles, ready_stop_at);
    $display("reset_host_core: %s", what);

    // sector
    ready_mode = READY_RANDOM;
    stall_percent = 10;
    write_tap_entry(case_entry, case_taps);
    load_case_arrays(10);
    write_sector_registers();
    bus_write(ADDR_IRQ_ENABLE, IRQ_DONE);
    open_output(1'b1);
    start_sector(1'b1);
    start_samples(-1, 0);

    // beat held on offer
    ready_stop = 1'b1;
    wait_beats(ready_stop_at);
    limit = 0;
    forever begin
      @(posedge core_clk);
      #SKEW;
      if (det_valid && !det_ready)
        break;
      limit++;
      if (limit > 2000) begin
        report_error({what, ": no beat held on offer with det_ready low"});
        finish_run();
      end
    end

    // host reset, so the sector ends with cause 7 once its closing beat is taken
    @(posedge hclk);
    #0.9 hresetn = 1'b0;
    repeat (host_cycles) @(posedge hclk);
    #1.3 hresetn = 1'b1;
    repeat (read_delay) @(posedge hclk);
    check_register(ADDR_STATUS, 32'h0, {what, ", STATUS after hresetn with the closing beat held"});
    check_register(ADDR_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS after hresetn with the closing beat held"});
    if (!det_valid)
      report_error({what, ": nothing on offer to the detector before the core reset"});

    // core reset ends the sector before its status reaches hclk
    repeat (core_gap) @(posedge hclk);
    @(posedge hclk);
    #1.7;
    reset_edge = hclk_count;
    irq_quiet = 1'b0;
    output_open = 1'b0;
    sector_running = 1'b0;
    core_rst_n = 1'b0;
    repeat (core_cycles) @(posedge hclk);
    #1.3 core_rst_n = 1'b1;
    ready_stop = 1'b0;

    forever begin
      bus_call(BUS_OKAY, 1'b0, ADDR_IRQ_STATUS, 32'h0, 3'd2, 1'b0, 32'h0, {what, ", IRQ_STATUS poll"});
      if (bus_result_data[0] || hclk_count - reset_edge > 100)
        break;
    end
    if (bus_result_data !== IRQ_DONE)
      report_error($sformatf("%s: IRQ_STATUS 0x%08h %0d hclk cycles after core_rst_n asserted, expected 0x%08h (DONE for cause 6)",
                             what, bus_result_data, hclk_count - reset_edge, IRQ_DONE));
    bus_call(BUS_OKAY, 1'b0, ADDR_STATUS, 32'h0, 3'd2, 1'b0, 32'h0, {what, ", STATUS"});
    if ((bus_result_data & ~32'h2) !== 32'(CAUSE_CORE_RESET << 4))
      report_error($sformatf("%s: STATUS 0x%08h after the core reset, expected BUSY 0 and CAUSE 6", what, bus_result_data));
    wait_status(1, 1'b0, {what, ", STATUS.CORE_RESET after core_rst_n rose"});
    check_register(ADDR_STATUS, 32'(CAUSE_CORE_RESET << 4), {what, ", STATUS after the core reset"});
    check_register(ADDR_BEATS, 32'h0, {what, ", BEATS kept through cause 6"});
    check_register(ADDR_PHASE, 32'h0, {what, ", PHASE kept through cause 6"});

    // nothing is offered to the detector after the core reset
    repeat (200) @(posedge core_clk);
    wait_samples_done();
  endtask

  // hresetn swept across the acceptance of a START whose sector is held, then a core reset
  localparam int START_CUT_ROUNDS = 24;
  localparam int START_CUT_SPAN_PS = 20000;
  localparam int START_CUT_MINIMUM = 3;

  task automatic test_reset_host_start();
    logic [31:0] pick;
    logic [31:0] value;
    int length;
    int words;
    int delay_ps;
    int host_cycles;
    int read_delay;
    int core_cycles;
    bit started;
    int started_rounds;
    int cut_rounds;
    string what;

    pick = next_random(32'h5851_F42D ^ (seed * 32'h0109_0003));
    started_rounds = 0;
    cut_rounds = 0;
    ready_mode = READY_HIGH;
    clear_irq_status();
    for (int round = 0; round < START_CUT_ROUNDS; round++) begin
      pick = next_random(pick);
      length = 200 + 2 * int'(pick % 401);
      pick = next_random(pick);
      delay_ps = 100 + (round * (START_CUT_SPAN_PS - 100) + int'(pick % (START_CUT_SPAN_PS - 100))) / START_CUT_ROUNDS;
      pick = next_random(pick);
      host_cycles = 2 + int'(pick % 5);
      pick = next_random(pick);
      read_delay = 4 + int'(pick % 37);
      pick = next_random(pick);
      core_cycles = 2 + int'(pick % 7);
      what = $sformatf("hresetn %0.3f ns after the address phase of START (L %0d) for %0d hclk cycles, round %0d",
                       delay_ps / 1000.0, length, host_cycles, round);

      // sector set up with det_ready held low
      ready_stop_at = 0;
      ready_stop = 1'b1;
      write_tap_entry(case_entry, case_taps);
      words = (length + 127) / 128;
      load_arrays(0, words, 1'b1, 0, words, 1'b1, 10);
      bus_write(ADDR_LENGTH, 32'(length));
      bus_write(ADDR_TAPSEL, 32'(case_entry));
      bus_write(ADDR_IRQ_ENABLE, IRQ_DONE);

      // START cut by hresetn
      fork
        bus_call(BUS_RAW, 1'b1, ADDR_CMD, CMD_START, 3'd2, 1'b0, 32'h0, what);
        begin
          @(address_taken);
          #(delay_ps / 1000.0);
          hresetn = 1'b0;
        end
      join
      #(host_cycles * HCLK_PERIOD);
      hresetn = 1'b1;
      repeat (read_delay) @(posedge hclk);
      check_register(ADDR_STATUS, 32'h0, {what, ", STATUS after hresetn"});
      check_register(ADDR_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS after hresetn"});
      bus_write(ADDR_IRQ_ENABLE, IRQ_DONE);

      // a closing beat on offer shows that the sequencer took the START
      @(posedge core_clk);
      #SKEW;
      started = det_valid;
      if (det_valid && (det_data !== 16'h0000 || det_last !== 1'b1))
        report_error($sformatf("%s: det_data 0x%04h det_last %0d on offer, expected the closing beat", what, det_data,
                               det_last));
      if (started && dec_ready)
        report_error({what, ": dec_ready high while the aborted sector waits for its closing beat"});
      if (!started && !dec_ready)
        report_error({what, ": dec_ready low with no closing beat on offer"});
      if (started)
        started_rounds++;
      else
        cut_rounds++;
      sector_running = started;

      // core reset clear of hresetn
      @(posedge hclk);
      #1.7;
      irq_quiet = !started;
      sector_running = 1'b0;
      core_rst_n = 1'b0;
      #(core_cycles * HCLK_PERIOD);
      core_rst_n = 1'b1;
      ready_stop = 1'b0;
      wait_status(1, 1'b0, {what, ", STATUS.CORE_RESET after core_rst_n rose"});

      // cause 6 where the sector started, nothing where it did not
      $display("%s: %0s, core_rst_n %0d hclk cycles", what, started ? "closing beat on offer" : "no sector",
               core_cycles);
      bus_read(ADDR_IRQ_STATUS, value);
      if (value !== (started ? IRQ_DONE : 32'h0))
        report_error($sformatf("%s: IRQ_STATUS 0x%08h after the core reset, expected 0x%08h (%0s)", what, value,
                               started ? IRQ_DONE : 32'h0, started ? "DONE for cause 6" : "no sector"));
      if (irq !== started)
        report_error($sformatf("%s: irq %0d after the core reset with IRQ_ENABLE.DONE set, expected %0d", what, irq,
                               started));
      bus_read(ADDR_STATUS, value);
      if (value !== (started ? 32'(CAUSE_CORE_RESET << 4) : 32'h0))
        report_error($sformatf("%s: STATUS 0x%08h after the core reset, expected 0x%08h", what, value,
                               started ? 32'(CAUSE_CORE_RESET << 4) : 32'h0));
      check_register(ADDR_BEATS, 32'h0, {what, ", BEATS after the core reset"});
      check_register(ADDR_PHASE, 32'h0, {what, ", PHASE after the core reset"});
      clear_irq_status();
    end

    $display("hresetn across START: %0d sectors started, %0d STARTs cut", started_rounds, cut_rounds);
    if (started_rounds < START_CUT_MINIMUM || cut_rounds < START_CUT_MINIMUM)
      report_error($sformatf("hresetn across START: the sweep gave %0d started sectors and %0d cut STARTs, expected at least %0d of each",
                             started_rounds, cut_rounds, START_CUT_MINIMUM));
  endtask

  // main
  initial begin
    #0.01;
    power_on();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "overflow": test_overflow();
      "reset_core": test_reset_core();
      "reset_adc": test_reset_adc();
      "reset_host": begin
        test_reset_host();
        test_reset_host_core();
        test_reset_host_start();
      end
      "reset_host_core": test_reset_host_core();
      "registers": begin
        test_registers();

        // the fault interrupt's cases start from the register file's reset values
        @(posedge hclk);
        #0.9 hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #1.3 hresetn = 1'b1;
        repeat (10) @(posedge hclk);
        test_fault_irq();
      end
      "decisions": test_decisions();
      "start_reload": test_start_reload();
      "lengths": test_lengths();
      "back_to_back": test_back_to_back();
      "capture_faults": test_capture_faults();
      "arithmetic": test_arithmetic();
      "fault_irq": test_fault_irq();
      default: report_error($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    finish_run();
  end

endmodule
