module tap_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         load_request,
  input  logic         writeback_request,
  input  logic [5:0]   sequencer_entry,
  input  logic [29:0]  adapted_taps,
  output logic         sequencer_done,
  input  logic         host_request,
  input  logic         host_write,
  input  logic [5:0]   host_entry,
  input  logic [255:0] host_data,
  output logic         host_done,
  output logic [255:0] read_data,
  output logic         busy
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    MERGE,
    HOST
  } state_t;

  state_t       state;
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_data;
  logic [255:0] merged;

  // sequencer ahead of the host
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (load_request) begin
            state <= LOAD;
          end else if (writeback_request) begin
            state <= MERGE;
          end else if (host_request) begin
            state <= HOST;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the write-back writes in the cycle after its read, with no host access between
  assign merged = {read_data[255:210], adapted_taps, read_data[179:0]};

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = host_entry;
    ram_data = host_data;
    if (state == MERGE) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = sequencer_entry;
      ram_data = merged;
    end else if (state == IDLE && (load_request || writeback_request)) begin
      ram_enable = 1'b1;
      ram_address = sequencer_entry;
    end else if (state == IDLE && host_request) begin
      ram_enable = 1'b1;
      ram_write = host_write;
    end
  end

  assign sequencer_done = state == LOAD || state == MERGE;
  assign host_done = state == HOST;
  assign busy = state != IDLE;

  tap_ram u_tap_ram (
    .clock        (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_data),
    .read_data    (read_data)
  );

endmodule
