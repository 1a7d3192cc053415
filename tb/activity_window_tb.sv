`timescale 1ns/1ps

module activity_window_tb;

  limequat_srt_tb bench ();

  string window = "";
  string dump_file = "";
  int window_offset = 0;
  int window_cycles = 0;
  longint open_cycle = -1;
  longint close_cycle = -1;
  realtime open_time = 0.0;

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("window_offset=%d", window_offset));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("dump=%s", dump_file));
    if (!(window inside {"workload", "idle"}) || window_cycles <= 0 || window_offset < 0 || dump_file == "") begin
      $display("ACTIVITY WINDOW ERROR: needs +window=workload|idle, +window_cycles=N, +window_offset=N and +dump=FILE");
      $finish;
    end
  end

  // The window is counted on falling edges of core_clk, where the bench's
  // cycle count has settled. The trace cannot be switched off again, so the
  // run ends with the window.
  always @(negedge bench.core_clk) begin
    if (open_cycle < 0) begin
      if (window == "workload" && bench.measure_started)
        open_cycle = bench.measure_start_cycle + window_offset;
      else if (window == "idle" && bench.idle_stretch)
        open_cycle = bench.core_cycle + window_offset;
    end
    if (close_cycle < 0 && open_cycle >= 0 && bench.core_cycle >= open_cycle) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      open_time = $realtime;
      close_cycle = bench.core_cycle + window_cycles;
      $display("ACTIVITY WINDOW %s opens at %0.3f ns, core cycle %0d", window, $realtime, bench.core_cycle);
    end else if (close_cycle >= 0 && bench.core_cycle >= close_cycle) begin
      if (window == "idle" && !bench.idle_stretch)
        $display("ACTIVITY WINDOW ERROR: the idle stretch ended inside the window");
      if (window == "workload" && !bench.output_open)
        $display("ACTIVITY WINDOW ERROR: the sector output ended inside the window");
      $display("ACTIVITY WINDOW %s closes at %0.3f ns after %0d core cycles, %0d bench errors", window, $realtime,
               bench.core_cycle - close_cycle + window_cycles, bench.error_count);
      $finish;
    end
  end

endmodule
