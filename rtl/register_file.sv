module register_file (
  input  logic         hclk,
  input  logic         reset_n,
  input  logic         core_in_reset,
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
  output logic         command_toggle,
  output logic [1:0]   command_kind,
  output logic [16:0]  command_length,
  output logic [5:0]   command_entry,
  output logic         command_writeback,
  output logic [5:0]   command_tap_entry,
  output logic         command_tap_write,
  output logic [255:0] command_tap_data,
  input  logic         command_ack,
  input  logic         command_error,
  input  logic [255:0] response_data,
  input  logic         accept_toggle,
  input  logic         status_toggle,
  input  logic [2:0]   status_cause,
  input  logic [16:0]  status_beats,
  input  logic [15:0]  status_phase,
  output logic         status_ack
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    COMMAND,
    WAIT,
    FIRST_ERROR,
    SECOND_ERROR,
    DONE
  } state_t;

  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] CMD_ADDRESS = 10'h001;
  localparam logic [9:0] LENGTH_ADDRESS = 10'h002;
  localparam logic [9:0] TAPSEL_ADDRESS = 10'h003;
  localparam logic [9:0] STATUS_ADDRESS = 10'h004;
  localparam logic [9:0] IRQ_STATUS_ADDRESS = 10'h005;
  localparam logic [9:0] IRQ_ENABLE_ADDRESS = 10'h006;
  localparam logic [9:0] BEATS_ADDRESS = 10'h008;
  localparam logic [9:0] PHASE_ADDRESS = 10'h009;
  localparam logic [9:0] TAPDATA_ADDRESS = 10'h010;
  localparam logic [9:0] TAPCMD_ADDRESS = 10'h018;
  localparam logic [31:0] IDENTIFIER = 32'h4C535254;

  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] ABORT = 2'd2;
  localparam logic [1:0] TAP = 2'd3;

  state_t      state;
  logic        handshake_reset;
  logic        transfer;
  logic        mapped;
  logic        legal;
  logic [9:0]  address;
  logic        data_write;
  logic        taking;
  logic        command_answered;
  logic        ack_synced;
  logic        status_synced;
  logic        accept_synced;
  logic        accept_seen;
  logic        accept_new;
  logic        status_new;
  logic [31:0] read_value;

  logic [16:0] length;
  logic [5:0]  entry;
  logic        writeback;
  logic        busy;
  logic        sector_held;
  logic [2:0]  cause;
  logic        done_flag;
  logic        done_enable;
  logic        fault_flag;
  logic        fault_enable;
  logic        status_fault;
  logic [16:0] beats;
  logic [15:0] phase;
  logic [31:0] tap_data [0:7];

  // the toggles restart with either side's reset, to avoid a request that the other side never made
  assign handshake_reset = !reset_n || core_in_reset;

  sync_bit u_ack_sync (
    .clk      (hclk),
    .data_in  (command_ack),
    .data_out (ack_synced)
  );

  sync_bit u_accept_sync (
    .clk      (hclk),
    .data_in  (accept_toggle),
    .data_out (accept_synced)
  );

  sync_bit u_status_sync (
    .clk      (hclk),
    .data_in  (status_toggle),
    .data_out (status_synced)
  );

  // address phase
  assign taking = state == IDLE || state == ACCESS || state == SECOND_ERROR || state == DONE;
  assign transfer = taking && hsel && hready && htrans[1];
  assign mapped = (haddr[11:2] <= PHASE_ADDRESS && haddr[11:2] != 10'h007) || (haddr[11:2] >= TAPDATA_ADDRESS && haddr[11:2] <= TAPCMD_ADDRESS);
  assign legal = hsize == 3'd2 && haddr[1:0] == 2'b00 && mapped;
  assign command_answered = ack_synced == command_toggle;

  always_ff @(posedge hclk) begin
    if (transfer) begin
      address <= haddr[11:2];
      data_write <= hwrite;
    end
  end

  // data phase
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        COMMAND: begin
          if (address == CMD_ADDRESS && hwdata[1:0] == 2'b00) begin
            state <= DONE;
          end else if (core_in_reset) begin
            state <= FIRST_ERROR;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset || command_answered && command_error) begin
            state <= FIRST_ERROR;
          end else if (command_answered) begin
            state <= DONE;
          end
        end
        FIRST_ERROR: begin
          state <= SECOND_ERROR;
        end
        default: begin
          if (transfer && !legal) begin
            state <= FIRST_ERROR;
          end else if (transfer && hwrite && (haddr[11:2] == CMD_ADDRESS || haddr[11:2] == TAPCMD_ADDRESS)) begin
            state <= COMMAND;
          end else if (transfer) begin
            state <= ACCESS;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign hreadyout = !reset_n || taking;
  assign hresp = reset_n && (state == FIRST_ERROR || state == SECOND_ERROR);

  // command request toward the core
  always_ff @(posedge hclk) begin
    if (handshake_reset) begin
      command_toggle <= 1'b0;
    end else if (state == COMMAND && !(address == CMD_ADDRESS && hwdata[1:0] == 2'b00)) begin
      command_toggle <= ~command_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == COMMAND && address == CMD_ADDRESS) begin
      command_kind <= hwdata[1] ? ABORT : START;
    end else if (state == COMMAND) begin
      command_kind <= TAP;
      command_tap_entry <= hwdata[5:0];
      command_tap_write <= hwdata[8];
    end
  end

  // status from the core
  assign status_new = status_synced != status_ack && state != WAIT && !core_in_reset;

  always_ff @(posedge hclk) begin
    if (handshake_reset) begin
      status_ack <= 1'b0;
    end else if (status_new) begin
      status_ack <= status_synced;
    end
  end

  // registers
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      length <= 17'd0;
      entry <= 6'd0;
      writeback <= 1'b0;
      done_enable <= 1'b0;
      fault_enable <= 1'b0;
    end else if (state == ACCESS && data_write) begin
      if (address == LENGTH_ADDRESS) begin
        length <= hwdata[16:0];
      end
      if (address == TAPSEL_ADDRESS) begin
        entry <= hwdata[5:0];
        writeback <= hwdata[8];
      end
      if (address == IRQ_ENABLE_ADDRESS) begin
        done_enable <= hwdata[0];
        fault_enable <= hwdata[1];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      cause <= 3'd0;
      done_flag <= 1'b0;
      beats <= 17'd0;
      phase <= 16'd0;
    end else if (status_new) begin
      busy <= 1'b0;
      cause <= status_cause;
      done_flag <= 1'b1;
      beats <= status_beats;
      phase <= status_phase;
    end else if (core_in_reset && sector_held) begin
      busy <= 1'b0;
      cause <= 3'd6;
      done_flag <= 1'b1;
    end else if (state == WAIT && !core_in_reset && command_answered && !command_error && command_kind == START) begin
      busy <= 1'b1;
    end else if (state == ACCESS && data_write && address == IRQ_STATUS_ADDRESS && hwdata[0]) begin
      done_flag <= 1'b0;
    end
  end

  // The core holds a sector from the sequencer's acceptance of a START until
  // its status arrives or a core reset ends it. The mark follows the accept
  // toggle rather than the START's answer, which hresetn can cut, and hresetn
  // leaves it set because the core runs an aborted sector on to its closing
  // beat. A sector's accept toggle changes well before its status toggle and
  // passes an equal synchronizer, so at most both arrive at one edge, where
  // the status wins.
  assign accept_new = accept_synced != accept_seen;

  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      accept_seen <= 1'b0;
      sector_held <= 1'b0;
    end else begin
      accept_seen <= accept_synced;
      if (reset_n && status_new) begin
        sector_held <= 1'b0;
      end else if (accept_new) begin
        sector_held <= 1'b1;
      end
    end
  end

  // front-end fault: overflow, adc_rst_n, late start or capture gap
  assign status_fault = status_cause >= 3'd2 && status_cause <= 3'd5;

  // A set wins over a clear of the same bit at the same edge.
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      fault_flag <= 1'b0;
    end else if (status_new && status_fault) begin
      fault_flag <= 1'b1;
    end else if (state == ACCESS && data_write && address == IRQ_STATUS_ADDRESS && hwdata[1]) begin
      fault_flag <= 1'b0;
    end
  end

  // The reset is folded into the enable, so that synthesis can put the
  // 256 tap data flops behind one clock gate.
  logic tap_data_response;

  assign tap_data_response = state == WAIT && !core_in_reset && command_answered && !command_error && command_kind == TAP && !command_tap_write;

  for (genvar i = 0; i < 8; i++) begin : g_tap_data
    logic tap_data_write;
    logic tap_data_enable;
    logic [31:0] tap_data_next;

    assign tap_data_write = state == ACCESS && data_write && address == TAPDATA_ADDRESS + i;
    assign tap_data_enable = !reset_n || tap_data_write || tap_data_response;

    always_comb begin
      if (!reset_n) begin
        tap_data_next = 32'd0;
      end else if (tap_data_write) begin
        tap_data_next = hwdata;
      end else begin
        tap_data_next = response_data[32*i +: 32];
      end
    end

    always_ff @(posedge hclk) begin
      if (tap_data_enable) begin
        tap_data[i] <= tap_data_next;
      end
    end

    assign command_tap_data[32*i +: 32] = tap_data[i];
  end

  assign command_length = length;
  assign command_entry = entry;
  assign command_writeback = writeback;
  assign irq = done_flag & done_enable | fault_flag & fault_enable;

  // read data
  always_comb begin
    read_value = 32'd0;
    case (address)
      ID_ADDRESS: read_value = IDENTIFIER;
      LENGTH_ADDRESS: read_value = {15'd0, length};
      TAPSEL_ADDRESS: read_value = {23'd0, writeback, 2'd0, entry};
      STATUS_ADDRESS: read_value = {25'd0, cause, 2'd0, core_in_reset, busy};
      IRQ_STATUS_ADDRESS: read_value = {30'd0, fault_flag, done_flag};
      IRQ_ENABLE_ADDRESS: read_value = {30'd0, fault_enable, done_enable};
      BEATS_ADDRESS: read_value = {15'd0, beats};
      PHASE_ADDRESS: read_value = {{16{phase[15]}}, phase};
      default: begin
        if (address[9:3] == TAPDATA_ADDRESS[9:3]) begin
          read_value = tap_data[address[2:0]];
        end
      end
    endcase
  end

  assign hrdata = state == ACCESS && !data_write ? read_value : 32'd0;

endmodule
