module capture_fifo (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        full,
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read,
  output logic [31:0] read_data,
  output logic        empty
);

  logic [31:0] entries [0:15];
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  write_binary_next;
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  read_binary_next;
  logic [4:0]  read_gray_synced;
  logic [4:0]  write_gray_synced;

  // storage, written on the adc side
  always_ff @(posedge write_clk) begin
    if (write) begin
      entries[write_binary[3:0]] <= write_data;
    end
  end

  // write pointer
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // read pointer
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
    end else if (read && !empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // pointer synchronizers
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    sync_bit u_read_sync (
      .clk      (write_clk),
      .data_in  (read_gray[i]),
      .data_out (read_gray_synced[i])
    );

    sync_bit u_write_sync (
      .clk      (read_clk),
      .data_in  (write_gray[i]),
      .data_out (write_gray_synced[i])
    );
  end

  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign empty = read_reset | (read_gray == write_gray_synced);
  assign read_data = entries[read_binary[3:0]];

endmodule
