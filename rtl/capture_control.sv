module capture_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        adc_valid,
  input  logic [15:0] adc_data_a,
  input  logic [15:0] adc_data_b,
  input  logic        capture_arm,
  input  logic [15:0] capture_cycles,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [31:0] fifo_write_data,
  output logic        late_start,
  output logic        capture_gap,
  output logic        overflow
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    WAIT,
    TAKE,
    DONE
  } state_t;

  state_t      state;
  logic        valid_q;
  logic [15:0] data_a_q;
  logic [15:0] data_b_q;
  logic        arm_synced;
  logic        arm_seen;
  logic [15:0] cycles_left;
  logic        arm_rise;
  logic        taking;
  logic        last_cycle;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= adc_valid;
    end
  end

  // taken only while armed, to keep the bank idle between sectors
  always_ff @(posedge clk) begin
    if (arm_synced) begin
      data_a_q <= adc_data_a;
      data_b_q <= adc_data_b;
    end
  end

  sync_bit u_arm_sync (
    .clk      (clk),
    .data_in  (capture_arm),
    .data_out (arm_synced)
  );

  // the seen arm resets high, because an arm still high in the core after an
  // adc-side reset must fall and rise again before it takes effect
  always_ff @(posedge clk) begin
    if (reset) begin
      arm_seen <= 1'b1;
    end else begin
      arm_seen <= arm_synced;
    end
  end

  assign arm_rise = arm_synced & ~arm_seen;
  assign taking = (state == WAIT || state == TAKE) && arm_synced && valid_q;
  assign last_cycle = cycles_left == 16'd1;

  assign fifo_write = taking & ~fifo_full;
  assign fifo_write_data = {data_b_q, data_a_q};

  // capture length, held by the core while the arm is high
  always_ff @(posedge clk) begin
    if (arm_rise) begin
      cycles_left <= capture_cycles;
    end else if (fifo_write) begin
      cycles_left <= cycles_left - 16'd1;
    end
  end

  // start, late start and gap rules
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      late_start <= 1'b0;
      capture_gap <= 1'b0;
      overflow <= 1'b0;
    end else if (!arm_synced) begin
      state <= IDLE;
      late_start <= 1'b0;
      capture_gap <= 1'b0;
      overflow <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (arm_rise) begin
            state <= FIRST;
          end
        end
        FIRST: begin
          if (valid_q) begin
            late_start <= 1'b1;
            state <= DONE;
          end else begin
            state <= WAIT;
          end
        end
        WAIT, TAKE: begin
          if (taking && fifo_full) begin
            overflow <= 1'b1;
            state <= DONE;
          end else if (taking && last_cycle) begin
            state <= DONE;
          end else if (taking) begin
            state <= TAKE;
          end else if (state == TAKE) begin
            capture_gap <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

endmodule
