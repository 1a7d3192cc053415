module host_bridge (
  input  logic         clk,
  input  logic         rst,
  input  logic         command_toggle,
  input  logic [1:0]   command_kind,
  input  logic [16:0]  command_length,
  input  logic [5:0]   command_entry,
  input  logic         command_writeback,
  input  logic [5:0]   command_tap_entry,
  input  logic         command_tap_write,
  input  logic [255:0] command_tap_data,
  output logic         command_ack,
  output logic         command_error,
  output logic [255:0] response_data,
  input  logic         status_ack,
  output logic         status_toggle,
  output logic [2:0]   status_cause,
  output logic [16:0]  status_beats,
  output logic [15:0]  status_phase,
  output logic         start_request,
  output logic         abort_request,
  output logic [16:0]  request_length,
  output logic [5:0]   request_entry,
  output logic         request_writeback,
  input  logic         command_done,
  input  logic         command_refused,
  output logic         tap_request,
  output logic         tap_write,
  output logic [5:0]   tap_entry,
  input  logic         tap_done,
  input  logic [255:0] tap_read_data,
  input  logic         report_valid,
  input  logic [2:0]   report_cause,
  input  logic [16:0]  report_beats,
  input  logic [15:0]  report_phase,
  output logic         report_done
);

  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] ABORT = 2'd2;
  localparam logic [1:0] TAP = 2'd3;

  logic       command_synced;
  logic       status_ack_synced;
  logic       command_pending;
  logic [1:0] kind;
  logic       command_new;
  logic       command_finished;
  logic       status_pending;

  sync_bit u_command_sync (
    .clk      (clk),
    .data_in  (command_toggle),
    .data_out (command_synced)
  );

  sync_bit u_status_ack_sync (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (status_ack_synced)
  );

  // command request and acknowledge
  assign command_new = (command_synced != command_ack) && !command_pending;
  assign command_finished = command_pending && (kind == TAP ? tap_done : command_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
      command_ack <= 1'b0;
      command_error <= 1'b0;
    end else if (command_new) begin
      command_pending <= 1'b1;
    end else if (command_finished) begin
      command_pending <= 1'b0;
      command_ack <= ~command_ack;
      command_error <= kind != TAP && command_refused;
    end
  end

  // the host side holds these until the acknowledge
  always_ff @(posedge clk) begin
    if (command_new) begin
      kind <= command_kind;
      request_length <= command_length;
      request_entry <= command_entry;
      request_writeback <= command_writeback;
      tap_entry <= command_tap_entry;
      tap_write <= command_tap_write;
    end
  end

  always_ff @(posedge clk) begin
    if (command_new) begin
      response_data <= command_tap_data;
    end else if (command_finished && kind == TAP && !tap_write) begin
      response_data <= tap_read_data;
    end
  end

  assign start_request = command_pending && kind == START;
  assign abort_request = command_pending && kind == ABORT;
  assign tap_request = command_pending && kind == TAP;

  // status report
  assign report_done = status_pending && status_ack_synced == status_toggle;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_pending <= 1'b0;
      status_toggle <= 1'b0;
    end else if (report_valid && !status_pending) begin
      status_pending <= 1'b1;
      status_toggle <= ~status_toggle;
    end else if (report_done) begin
      status_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid && !status_pending) begin
      status_cause <= report_cause;
      status_beats <= report_beats;
      status_phase <= report_phase;
    end
  end

endmodule
