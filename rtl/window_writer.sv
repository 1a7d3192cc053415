module window_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        sector_start,
  input  logic [16:0] sector_length,
  input  logic        sector_abort,
  input  logic        fifo_empty,
  input  logic [31:0] fifo_data,
  output logic        fifo_read,
  input  logic [13:0] window_release,
  output logic        write_even,
  output logic        write_odd,
  output logic [6:0]  write_address,
  output logic [63:0] write_data_a,
  output logic [63:0] write_data_b,
  output logic [13:0] window_words,
  output logic        busy
);

  logic [15:0] entries_left;
  logic [1:0]  slot;
  logic [13:0] word_index;
  logic [14:0] word_limit;
  logic        write_pending;
  logic        write_bank;
  logic        last_entry;
  logic        word_ends;

  // a release one cycle old is safe because it only grows
  always_ff @(posedge clk) begin
    if (sector_start) begin
      word_limit <= 15'd256;
    end else begin
      word_limit <= {1'b0, window_release} + 15'd256;
    end
  end

  assign fifo_read = (entries_left != 16'd0) && !sector_abort && !sector_start && !fifo_empty && ({1'b0, word_index} < word_limit);
  assign last_entry = entries_left == 16'd1;
  assign word_ends = (slot == 2'd3) || last_entry;

  // entry and word counters
  always_ff @(posedge clk) begin
    if (rst) begin
      entries_left <= 16'd0;
      slot <= 2'd0;
      word_index <= 14'd0;
    end else if (sector_start) begin
      entries_left <= sector_length[16:1] + 16'd20;
      slot <= 2'd0;
      word_index <= 14'd0;
    end else if (sector_abort) begin
      entries_left <= 16'd0;
    end else if (fifo_read) begin
      entries_left <= entries_left - 16'd1;
      slot <= word_ends ? 2'd0 : slot + 2'd1;
      if (word_ends) begin
        word_index <= word_index + 14'd1;
      end
    end
  end

  // word assembly, where the first entry of a word clears the rest to pad a
  // last partial word with zero samples
  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (fifo_read && slot == s) begin
        write_data_a[16*s +: 16] <= fifo_data[15:0];
        write_data_b[16*s +: 16] <= fifo_data[31:16];
      end else if (fifo_read && slot == 2'd0) begin
        write_data_a[16*s +: 16] <= 16'd0;
        write_data_b[16*s +: 16] <= 16'd0;
      end
    end
  end

  // write port
  always_ff @(posedge clk) begin
    if (fifo_read && word_ends) begin
      write_bank <= word_index[0];
      write_address <= word_index[7:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= fifo_read && word_ends;
    end
  end

  assign write_even = write_pending & ~write_bank;
  assign write_odd = write_pending & write_bank;
  assign busy = write_pending;

  // words written, counted at the edge that writes the macros
  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      window_words <= 14'd0;
    end else if (write_pending) begin
      window_words <= window_words + 14'd1;
    end
  end

endmodule
