module limequat_srt #(
  parameter int EQ_TAPS = 3
) (
  input  logic         adc_clk,
  input  logic         adc_rst_n,
  input  logic         adc_valid,
  input  logic [15:0]  adc_data_a,
  input  logic [15:0]  adc_data_b,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic         dec_kind,
  input  logic         dec_last,
  input  logic [127:0] dec_data,
  output logic         det_valid,
  input  logic         det_ready,
  output logic         det_last,
  output logic [15:0]  det_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // resets
  logic core_rst_sync_n;
  logic core_reset_edge;
  logic core_reset;
  logic host_rst_sync_n;
  logic core_reset_in_host_n;
  logic host_link_n;
  logic host_link_in_core_n;
  logic host_reset;
  logic host_reset_edge;
  logic host_reset_staged;
  logic core_reset_in_host_staged;
  logic adc_capture_reset;
  logic core_capture_reset;

  // gated clocks
  logic window_clk;
  logic first_clk;
  logic second_clk;
  logic decision_clk;
  logic tap_clk;
  logic window_enable;
  logic first_enable;
  logic second_enable;
  logic decision_enable;
  logic tap_enable;

  // capture
  logic        fifo_write;
  logic [31:0] fifo_write_data;
  logic        fifo_full;
  logic        fifo_read;
  logic [31:0] fifo_data;
  logic        fifo_empty;
  logic        writer_read;
  logic        late_start;
  logic        capture_gap;
  logic        overflow;
  logic        late_start_synced;
  logic        capture_gap_synced;
  logic        overflow_synced;
  logic        capture_arm;
  logic [15:0] capture_cycles;

  // sequencer
  logic         sector_start;
  logic [16:0]  sector_length;
  logic [255:0] coefficients;
  logic         sector_abort;
  logic         sector_running;
  logic         decision_load_enable;
  logic         output_done;
  logic [16:0]  beats_taken;
  logic [29:0]  adapted_taps;
  logic [15:0]  final_phase;

  // window
  logic [13:0] window_words;
  logic [13:0] window_release;
  logic [13:0] fa_release_word;
  logic [13:0] second_release_word;
  logic        writer_busy;
  logic        write_even;
  logic        write_odd;
  logic [6:0]  write_address;
  logic [63:0] write_data_a;
  logic [63:0] write_data_b;
  logic        fa_even_req;
  logic [6:0]  fa_even_addr;
  logic        fa_even_gnt;
  logic        fa_odd_req;
  logic [6:0]  fa_odd_addr;
  logic        fa_odd_gnt;
  logic        sa_even_req;
  logic [6:0]  sa_even_addr;
  logic        sa_even_gnt;
  logic        sa_odd_req;
  logic [6:0]  sa_odd_addr;
  logic        sa_odd_gnt;
  logic        sb_even_req;
  logic [6:0]  sb_even_addr;
  logic        sb_odd_req;
  logic [6:0]  sb_odd_addr;
  logic        a_even_enable;
  logic [6:0]  a_even_address;
  logic        a_odd_enable;
  logic [6:0]  a_odd_address;
  logic [63:0] a_even_data;
  logic [63:0] a_odd_data;
  logic [63:0] b_even_data;
  logic [63:0] b_odd_data;

  // phase history
  logic        phase_wen;
  logic [5:0]  phase_waddr;
  logic [63:0] phase_wdata;
  logic [10:0] phase_words;
  logic        phase_done;
  logic        first_done;
  logic        phase_req;
  logic [5:0]  phase_addr;
  logic [63:0] phase_rdata;
  logic [10:0] phase_release;

  // decisions
  logic         first_neighbor_req;
  logic [8:0]   first_neighbor_addr;
  logic         first_neighbor_gnt;
  logic [127:0] first_neighbor_rdata;
  logic         second_neighbor_req;
  logic [8:0]   second_neighbor_addr;
  logic         second_neighbor_gnt;
  logic [127:0] second_neighbor_rdata;
  logic         first_previous_req;
  logic [8:0]   first_previous_addr;
  logic         first_previous_gnt;
  logic [127:0] first_previous_rdata;
  logic         second_previous_req;
  logic [8:0]   second_previous_addr;
  logic         second_previous_gnt;
  logic [127:0] second_previous_rdata;
  logic [9:0]   words_needed;
  logic         neighbor_ready;
  logic         previous_ready;
  logic         decision_busy;

  // tap store
  logic         tap_load_request;
  logic         tap_writeback_request;
  logic [5:0]   tap_entry;
  logic         tap_sequencer_done;
  logic         host_tap_request;
  logic         host_tap_write;
  logic [5:0]   host_tap_entry;
  logic         host_tap_done;
  logic [255:0] tap_read_data;
  logic         tap_busy;

  // host link
  logic         command_toggle;
  logic [1:0]   command_kind;
  logic [16:0]  command_length;
  logic [5:0]   command_entry;
  logic         command_writeback;
  logic [5:0]   command_tap_entry;
  logic         command_tap_write;
  logic [255:0] command_tap_data;
  logic         command_ack;
  logic         command_error;
  logic [255:0] response_data;
  logic         status_ack;
  logic         status_toggle;
  logic         accept_toggle;
  logic [2:0]   status_cause;
  logic [16:0]  status_beats;
  logic [15:0]  status_phase;
  logic         start_request;
  logic         abort_request;
  logic [16:0]  request_length;
  logic [5:0]   request_entry;
  logic         request_writeback;
  logic         command_done;
  logic         command_refused;
  logic         report_valid;
  logic [2:0]   report_cause;
  logic         report_done;

  // detector
  logic det_valid_raw;
  logic det_ready_gated;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_sync_n)
  );

  reset_sync u_host_reset_sync (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (host_rst_sync_n)
  );

  // the host link restarts on either reset, and its core side is released
  // from the host side's synchronized reset to find the host toggles clear
  reset_sync u_core_reset_in_host (
    .clk         (hclk),
    .reset_in_n  (core_rst_sync_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_in_host_n)
  );

  assign host_link_n = host_rst_sync_n & core_reset_in_host_n;

  reset_sync u_host_link_in_core (
    .clk         (core_clk),
    .reset_in_n  (host_link_n),
    .test_mode   (test_mode),
    .reset_out_n (host_link_in_core_n)
  );

  // The units reset synchronously, so their reset must change only at a clock
  // edge, because one asserted between edges can reach the flops of a register
  // at different edges. It asserts one stage after the synchronizer and is
  // released with it, on the edge where dec_ready rises.
  reset_stages #(
    .STAGES (1)
  ) u_core_reset_edge (
    .clk       (core_clk),
    .reset_in  (~core_rst_sync_n),
    .reset_out (core_reset_edge)
  );

  assign core_reset = core_reset_edge & ~core_rst_sync_n;
  assign host_reset = ~host_link_in_core_n;

  // The sequencer, the register file and the host bridge take these resets
  // as data. Plain stages make each change at a clock edge, so every register
  // of the machine sees it in the same cycle.
  reset_stages #(
    .STAGES (1)
  ) u_host_reset_edge (
    .clk       (core_clk),
    .reset_in  (host_reset),
    .reset_out (host_reset_edge)
  );

  reset_stages #(
    .STAGES (1)
  ) u_host_reset_stages (
    .clk       (core_clk),
    .reset_in  (host_reset_edge),
    .reset_out (host_reset_staged)
  );

  // One stage only, because the register file must see the core reset no
  // later than the acknowledge toggle that the same reset clears in the bridge.
  reset_stages #(
    .STAGES (1)
  ) u_core_reset_in_host_stages (
    .clk       (hclk),
    .reset_in  (~core_reset_in_host_n),
    .reset_out (core_reset_in_host_staged)
  );

  capture_reset u_capture_reset (
    .adc_clk    (adc_clk),
    .core_clk   (core_clk),
    .adc_rst_n  (adc_rst_n),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .adc_reset  (adc_capture_reset),
    .core_reset (core_capture_reset)
  );

  // clock gates, each opened by the core reset because unit resets are synchronous
  assign window_enable = sector_running | writer_busy | core_reset;
  assign first_enable = sector_running | core_reset;
  assign second_enable = sector_running | core_reset;
  assign decision_enable = dec_valid | decision_busy | sector_running | core_reset;
  assign tap_enable = tap_load_request | tap_writeback_request | host_tap_request | tap_busy | core_reset;

  clock_gate u_gate_window (
    .clk       (core_clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  clock_gate u_gate_first (
    .clk       (core_clk),
    .enable    (first_enable),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  clock_gate u_gate_second (
    .clk       (core_clk),
    .enable    (second_enable),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  clock_gate u_gate_decision (
    .clk       (core_clk),
    .enable    (decision_enable),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  clock_gate u_gate_tap (
    .clk       (core_clk),
    .enable    (tap_enable),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  // capture
  capture_control u_capture_control (
    .clk             (adc_clk),
    .reset           (adc_capture_reset),
    .adc_valid       (adc_valid),
    .adc_data_a      (adc_data_a),
    .adc_data_b      (adc_data_b),
    .capture_arm     (capture_arm),
    .capture_cycles  (capture_cycles),
    .fifo_full       (fifo_full),
    .fifo_write      (fifo_write),
    .fifo_write_data (fifo_write_data),
    .late_start      (late_start),
    .capture_gap     (capture_gap),
    .overflow        (overflow)
  );

  // between sectors the core drains the FIFO one entry at a time, which keeps
  // the read pointer moving in Gray steps
  assign fifo_read = writer_read | (~capture_arm & ~fifo_empty);

  capture_fifo u_capture_fifo (
    .write_clk   (adc_clk),
    .write_reset (adc_capture_reset),
    .write       (fifo_write),
    .write_data  (fifo_write_data),
    .full        (fifo_full),
    .read_clk    (core_clk),
    .read_reset  (core_capture_reset),
    .read        (fifo_read),
    .read_data   (fifo_data),
    .empty       (fifo_empty)
  );

  sync_bit u_late_start_sync (
    .clk      (core_clk),
    .data_in  (late_start),
    .data_out (late_start_synced)
  );

  sync_bit u_capture_gap_sync (
    .clk      (core_clk),
    .data_in  (capture_gap),
    .data_out (capture_gap_synced)
  );

  sync_bit u_overflow_sync (
    .clk      (core_clk),
    .data_in  (overflow),
    .data_out (overflow_synced)
  );

  // sample window
  assign window_release = fa_release_word < second_release_word ? fa_release_word : second_release_word;

  window_writer u_window_writer (
    .clk            (window_clk),
    .rst            (core_reset),
    .sector_start   (sector_start),
    .sector_length  (sector_length),
    .sector_abort   (sector_abort),
    .fifo_empty     (fifo_empty),
    .fifo_data      (fifo_data),
    .fifo_read      (writer_read),
    .window_release (window_release),
    .write_even     (write_even),
    .write_odd      (write_odd),
    .write_address  (write_address),
    .write_data_a   (write_data_a),
    .write_data_b   (write_data_b),
    .window_words   (window_words),
    .busy           (writer_busy)
  );

  window_port_arbiter u_window_arbiter (
    .fa_even_req       (fa_even_req),
    .fa_even_addr      (fa_even_addr),
    .fa_even_gnt       (fa_even_gnt),
    .fa_odd_req        (fa_odd_req),
    .fa_odd_addr       (fa_odd_addr),
    .fa_odd_gnt        (fa_odd_gnt),
    .sa_even_req       (sa_even_req),
    .sa_even_addr      (sa_even_addr),
    .sa_even_gnt       (sa_even_gnt),
    .sa_odd_req        (sa_odd_req),
    .sa_odd_addr       (sa_odd_addr),
    .sa_odd_gnt        (sa_odd_gnt),
    .even_read_enable  (a_even_enable),
    .even_read_address (a_even_address),
    .odd_read_enable   (a_odd_enable),
    .odd_read_address  (a_odd_address)
  );

  window_ram u_window_a0 (
    .write_clock   (window_clk),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    (write_data_a),
    .read_clock    (window_clk),
    .read_enable   (a_even_enable),
    .read_address  (a_even_address),
    .read_data     (a_even_data)
  );

  window_ram u_window_a1 (
    .write_clock   (window_clk),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    (write_data_a),
    .read_clock    (window_clk),
    .read_enable   (a_odd_enable),
    .read_address  (a_odd_address),
    .read_data     (a_odd_data)
  );

  window_ram u_window_b0 (
    .write_clock   (window_clk),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    (write_data_b),
    .read_clock    (window_clk),
    .read_enable   (sb_even_req),
    .read_address  (sb_even_addr),
    .read_data     (b_even_data)
  );

  window_ram u_window_b1 (
    .write_clock   (window_clk),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    (write_data_b),
    .read_clock    (window_clk),
    .read_enable   (sb_odd_req),
    .read_address  (sb_odd_addr),
    .read_data     (b_odd_data)
  );

  // phase history, written by the first pass and read by the smoother
  phase_ram u_phase (
    .write_clock   (first_clk),
    .write_enable  (phase_wen),
    .write_address (phase_waddr),
    .write_data    (phase_wdata),
    .read_clock    (second_clk),
    .read_enable   (phase_req),
    .read_address  (phase_addr),
    .read_data     (phase_rdata)
  );

  // passes
  first_pass #(
    .EQ_TAPS (EQ_TAPS)
  ) u_first_pass (
    .clk                  (first_clk),
    .rst                  (core_reset),
    .sector_start         (sector_start),
    .sector_length        (sector_length),
    .coefficients         (coefficients),
    .sector_abort         (sector_abort),
    .window_words         (window_words),
    .fa_even_req          (fa_even_req),
    .fa_even_addr         (fa_even_addr),
    .fa_even_gnt          (fa_even_gnt),
    .fa_even_rdata        (a_even_data),
    .fa_odd_req           (fa_odd_req),
    .fa_odd_addr          (fa_odd_addr),
    .fa_odd_gnt           (fa_odd_gnt),
    .fa_odd_rdata         (a_odd_data),
    .fa_release_word      (fa_release_word),
    .first_neighbor_req   (first_neighbor_req),
    .first_neighbor_addr  (first_neighbor_addr),
    .first_neighbor_gnt   (first_neighbor_gnt),
    .first_neighbor_rdata (first_neighbor_rdata),
    .first_previous_req   (first_previous_req),
    .first_previous_addr  (first_previous_addr),
    .first_previous_gnt   (first_previous_gnt),
    .first_previous_rdata (first_previous_rdata),
    .phase_wen            (phase_wen),
    .phase_waddr          (phase_waddr),
    .phase_wdata          (phase_wdata),
    .phase_words          (phase_words),
    .phase_done           (phase_done),
    .phase_release        (phase_release),
    .first_done           (first_done),
    .final_phase          (final_phase)
  );

  second_pass #(
    .EQ_TAPS (EQ_TAPS)
  ) u_second_pass (
    .clk                   (second_clk),
    .rst                   (core_reset),
    .sector_start          (sector_start),
    .sector_length         (sector_length),
    .coefficients          (coefficients),
    .sector_abort          (sector_abort),
    .window_words          (window_words),
    .sa_even_req           (sa_even_req),
    .sa_even_addr          (sa_even_addr),
    .sa_even_gnt           (sa_even_gnt),
    .sa_even_rdata         (a_even_data),
    .sa_odd_req            (sa_odd_req),
    .sa_odd_addr           (sa_odd_addr),
    .sa_odd_gnt            (sa_odd_gnt),
    .sa_odd_rdata          (a_odd_data),
    .sb_even_req           (sb_even_req),
    .sb_even_addr          (sb_even_addr),
    .sb_even_gnt           (sb_even_req),
    .sb_even_rdata         (b_even_data),
    .sb_odd_req            (sb_odd_req),
    .sb_odd_addr           (sb_odd_addr),
    .sb_odd_gnt            (sb_odd_req),
    .sb_odd_rdata          (b_odd_data),
    .second_release_word   (second_release_word),
    .second_neighbor_req   (second_neighbor_req),
    .second_neighbor_addr  (second_neighbor_addr),
    .second_neighbor_gnt   (second_neighbor_gnt),
    .second_neighbor_rdata (second_neighbor_rdata),
    .second_previous_req   (second_previous_req),
    .second_previous_addr  (second_previous_addr),
    .second_previous_gnt   (second_previous_gnt),
    .second_previous_rdata (second_previous_rdata),
    .phase_req             (phase_req),
    .phase_addr            (phase_addr),
    .phase_rdata           (phase_rdata),
    .phase_words           (phase_words),
    .phase_done            (phase_done),
    .phase_release         (phase_release),
    .det_valid             (det_valid_raw),
    .det_ready             (det_ready_gated),
    .det_last              (det_last),
    .det_data              (det_data),
    .output_done           (output_done),
    .beats_taken           (beats_taken),
    .adapted_taps          (adapted_taps)
  );

  // no beat moves while the core is in reset
  assign det_valid = det_valid_raw & core_rst_sync_n;
  assign det_ready_gated = det_ready & core_rst_sync_n;

  // decisions
  assign dec_ready = decision_load_enable & core_rst_sync_n;

  decision_store u_decision_store (
    .clk                   (decision_clk),
    .rst                   (core_reset),
    .dec_valid             (dec_valid),
    .dec_ready             (dec_ready),
    .dec_kind              (dec_kind),
    .dec_last              (dec_last),
    .dec_data              (dec_data),
    .first_neighbor_req    (first_neighbor_req),
    .first_neighbor_addr   (first_neighbor_addr),
    .first_neighbor_gnt    (first_neighbor_gnt),
    .first_neighbor_rdata  (first_neighbor_rdata),
    .second_neighbor_req   (second_neighbor_req),
    .second_neighbor_addr  (second_neighbor_addr),
    .second_neighbor_gnt   (second_neighbor_gnt),
    .second_neighbor_rdata (second_neighbor_rdata),
    .first_previous_req    (first_previous_req),
    .first_previous_addr   (first_previous_addr),
    .first_previous_gnt    (first_previous_gnt),
    .first_previous_rdata  (first_previous_rdata),
    .second_previous_req   (second_previous_req),
    .second_previous_addr  (second_previous_addr),
    .second_previous_gnt   (second_previous_gnt),
    .second_previous_rdata (second_previous_rdata),
    .words_needed          (words_needed),
    .neighbor_ready        (neighbor_ready),
    .previous_ready        (previous_ready),
    .busy                  (decision_busy)
  );

  // tap store
  tap_store u_tap_store (
    .clk               (tap_clk),
    .rst               (core_reset),
    .load_request      (tap_load_request),
    .writeback_request (tap_writeback_request),
    .sequencer_entry   (tap_entry),
    .adapted_taps      (adapted_taps),
    .sequencer_done    (tap_sequencer_done),
    .host_request      (host_tap_request),
    .host_write        (host_tap_write),
    .host_entry        (host_tap_entry),
    .host_data         (response_data),
    .host_done         (host_tap_done),
    .read_data         (tap_read_data),
    .busy              (tap_busy)
  );

  // control
  sequencer u_sequencer (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .start_request        (start_request),
    .abort_request        (abort_request),
    .request_length       (request_length),
    .request_entry        (request_entry),
    .request_writeback    (request_writeback),
    .command_done         (command_done),
    .command_refused      (command_refused),
    .words_needed         (words_needed),
    .neighbor_ready       (neighbor_ready),
    .previous_ready       (previous_ready),
    .load_request         (tap_load_request),
    .writeback_request    (tap_writeback_request),
    .tap_entry            (tap_entry),
    .tap_done             (tap_sequencer_done),
    .tap_data             (tap_read_data),
    .capture_reset        (core_capture_reset),
    .host_reset           (host_reset_staged),
    .overflow             (overflow_synced),
    .late_start           (late_start_synced),
    .capture_gap          (capture_gap_synced),
    .capture_arm          (capture_arm),
    .capture_cycles       (capture_cycles),
    .sector_start         (sector_start),
    .sector_length        (sector_length),
    .coefficients         (coefficients),
    .sector_abort         (sector_abort),
    .sector_running       (sector_running),
    .accept_toggle        (accept_toggle),
    .decision_load_enable (decision_load_enable),
    .output_done          (output_done),
    .beats_taken          (beats_taken),
    .report_valid         (report_valid),
    .report_cause         (report_cause),
    .report_done          (report_done)
  );

  // The bridge's reset asserts at the first edge after the link reset and
  // stays until the staged copy releases. After a short core reset the
  // register file clears its request toggle as late as the hclk edge that
  // releases the link, and the bridge must not take the old one.
  host_bridge u_host_bridge (
    .clk               (core_clk),
    .rst               (core_reset | host_reset_edge | host_reset_staged),
    .command_toggle    (command_toggle),
    .command_kind      (command_kind),
    .command_length    (command_length),
    .command_entry     (command_entry),
    .command_writeback (command_writeback),
    .command_tap_entry (command_tap_entry),
    .command_tap_write (command_tap_write),
    .command_tap_data  (command_tap_data),
    .command_ack       (command_ack),
    .command_error     (command_error),
    .response_data     (response_data),
    .status_ack        (status_ack),
    .status_toggle     (status_toggle),
    .status_cause      (status_cause),
    .status_beats      (status_beats),
    .status_phase      (status_phase),
    .start_request     (start_request),
    .abort_request     (abort_request),
    .request_length    (request_length),
    .request_entry     (request_entry),
    .request_writeback (request_writeback),
    .command_done      (command_done),
    .command_refused   (command_refused),
    .tap_request       (host_tap_request),
    .tap_write         (host_tap_write),
    .tap_entry         (host_tap_entry),
    .tap_done          (host_tap_done),
    .tap_read_data     (tap_read_data),
    .report_valid      (report_valid),
    .report_cause      (report_cause),
    .report_beats      (beats_taken),
    .report_phase      (final_phase),
    .report_done       (report_done)
  );

  register_file u_register_file (
    .hclk              (hclk),
    .reset_n           (host_rst_sync_n),
    .core_in_reset     (core_reset_in_host_staged),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hready            (hready),
    .hwdata            (hwdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .irq               (irq),
    .command_toggle    (command_toggle),
    .command_kind      (command_kind),
    .command_length    (command_length),
    .command_entry     (command_entry),
    .command_writeback (command_writeback),
    .command_tap_entry (command_tap_entry),
    .command_tap_write (command_tap_write),
    .command_tap_data  (command_tap_data),
    .command_ack       (command_ack),
    .command_error     (command_error),
    .response_data     (response_data),
    .accept_toggle     (accept_toggle),
    .status_toggle     (status_toggle),
    .status_cause      (status_cause),
    .status_beats      (status_beats),
    .status_phase      (status_phase),
    .status_ack        (status_ack)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 18'd0;

endmodule
