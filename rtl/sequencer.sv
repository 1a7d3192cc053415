module sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         start_request,
  input  logic         abort_request,
  input  logic [16:0]  request_length,
  input  logic [5:0]   request_entry,
  input  logic         request_writeback,
  output logic         command_done,
  output logic         command_refused,
  output logic [9:0]   words_needed,
  input  logic         neighbor_ready,
  input  logic         previous_ready,
  output logic         load_request,
  output logic         writeback_request,
  output logic [5:0]   tap_entry,
  input  logic         tap_done,
  input  logic [255:0] tap_data,
  input  logic         capture_reset,
  input  logic         host_reset,
  input  logic         overflow,
  input  logic         late_start,
  input  logic         capture_gap,
  output logic         capture_arm,
  output logic [15:0]  capture_cycles,
  output logic         sector_start,
  output logic [16:0]  sector_length,
  output logic [255:0] coefficients,
  output logic         sector_abort,
  output logic         sector_running,
  output logic         accept_toggle,
  output logic         decision_load_enable,
  input  logic         output_done,
  input  logic [16:0]  beats_taken,
  output logic         report_valid,
  output logic [2:0]   report_cause,
  input  logic         report_done
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ARM,
    RUN,
    FLUSH,
    WRITEBACK,
    REPORT
  } state_t;

  localparam logic [2:0] COMPLETE = 3'd0;
  localparam logic [2:0] SOFTWARE_ABORT = 3'd1;
  localparam logic [2:0] OVERFLOW = 3'd2;
  localparam logic [2:0] ADC_RESET = 3'd3;
  localparam logic [2:0] LATE_START = 3'd4;
  localparam logic [2:0] CAPTURE_GAP = 3'd5;
  localparam logic [2:0] HOST_RESET = 3'd7;

  state_t     state;
  logic       writeback_enable;
  logic       abort_pending;
  logic       length_legal;
  logic       decisions_ready;
  logic       start_legal;
  logic       abortable;
  logic       abort_event;
  logic [2:0] abort_cause;
  logic       complete;

  // start checks
  assign words_needed = request_length[16:7] + {9'd0, request_length[6:0] != 7'd0};
  assign length_legal = !request_length[0] && request_length >= 17'd64 && request_length <= 17'd65536;
  assign decisions_ready = neighbor_ready && previous_ready;
  assign start_legal = length_legal && decisions_ready;

  // requests are answered in the cycle they are seen
  assign command_done = start_request | abort_request;
  assign command_refused = start_request && !(state == IDLE && start_legal);

  // abort causes, first one wins
  assign abortable = state == LOAD || state == ARM || state == RUN;

  always_comb begin
    abort_event = 1'b1;
    abort_cause = SOFTWARE_ABORT;
    if (host_reset) begin
      abort_cause = HOST_RESET;
    end else if (capture_reset) begin
      abort_cause = ADC_RESET;
    end else if (state == RUN && overflow) begin
      abort_cause = OVERFLOW;
    end else if (state == RUN && late_start) begin
      abort_cause = LATE_START;
    end else if (state == RUN && capture_gap) begin
      abort_cause = CAPTURE_GAP;
    end else if (!abort_request) begin
      abort_event = 1'b0;
    end
  end

  // an abort that meets the last beat leaves the sector complete
  assign complete = beats_taken == {1'b0, sector_length[16:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      abort_pending <= 1'b0;
      report_cause <= COMPLETE;
      capture_arm <= 1'b0;
      sector_start <= 1'b0;
      sector_abort <= 1'b0;
    end else begin
      sector_start <= 1'b0;
      if (abortable && abort_event && !abort_pending) begin
        abort_pending <= 1'b1;
        report_cause <= abort_cause;
      end
      case (state)
        IDLE: begin
          if (start_request && start_legal) begin
            state <= LOAD;
            abort_pending <= 1'b0;
            report_cause <= COMPLETE;
          end
        end
        LOAD: begin
          if (tap_done) begin
            state <= ARM;
            sector_start <= 1'b1;
          end
        end
        ARM: begin
          if (abort_pending || abort_event) begin
            state <= FLUSH;
            sector_abort <= 1'b1;
          end else begin
            state <= RUN;
            capture_arm <= 1'b1;
          end
        end
        RUN: begin
          if (output_done && writeback_enable) begin
            state <= WRITEBACK;
            capture_arm <= 1'b0;
            report_cause <= COMPLETE;
          end else if (output_done) begin
            state <= REPORT;
            capture_arm <= 1'b0;
            report_cause <= COMPLETE;
          end else if (abort_pending || abort_event) begin
            state <= FLUSH;
            capture_arm <= 1'b0;
            sector_abort <= 1'b1;
          end
        end
        FLUSH: begin
          if (output_done && complete && writeback_enable) begin
            state <= WRITEBACK;
            report_cause <= COMPLETE;
          end else if (output_done && complete) begin
            state <= REPORT;
            report_cause <= COMPLETE;
          end else if (output_done) begin
            state <= REPORT;
          end
        end
        WRITEBACK: begin
          if (tap_done) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          if (report_done) begin
            state <= IDLE;
            sector_abort <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (capture_reset) begin
        capture_arm <= 1'b0;
      end
    end
  end

  // Toggles at each accepted start. The register file marks a sector held by
  // the core from it, also when hresetn has cut the start's acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_toggle <= 1'b0;
    end else if (state == IDLE && start_request && start_legal) begin
      accept_toggle <= ~accept_toggle;
    end
  end

  // configuration, taken with the start
  always_ff @(posedge clk) begin
    if (state == IDLE && start_request && start_legal) begin
      sector_length <= request_length;
      tap_entry <= request_entry;
      writeback_enable <= request_writeback;
      capture_cycles <= request_length[16:1] + 16'd20;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD && tap_done) begin
      coefficients <= tap_data;
    end
  end

  assign load_request = state == LOAD;
  assign writeback_request = state == WRITEBACK;
  assign sector_running = state == ARM || state == RUN || state == FLUSH;
  assign report_valid = state == REPORT && !host_reset;

  assign decision_load_enable = state == IDLE;

endmodule
