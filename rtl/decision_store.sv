module decision_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         dec_valid,
  input  logic         dec_ready,
  input  logic         dec_kind,
  input  logic         dec_last,
  input  logic [127:0] dec_data,
  input  logic         first_neighbor_req,
  input  logic [8:0]   first_neighbor_addr,
  output logic         first_neighbor_gnt,
  output logic [127:0] first_neighbor_rdata,
  input  logic         second_neighbor_req,
  input  logic [8:0]   second_neighbor_addr,
  output logic         second_neighbor_gnt,
  output logic [127:0] second_neighbor_rdata,
  input  logic         first_previous_req,
  input  logic [8:0]   first_previous_addr,
  output logic         first_previous_gnt,
  output logic [127:0] first_previous_rdata,
  input  logic         second_previous_req,
  input  logic [8:0]   second_previous_addr,
  output logic         second_previous_gnt,
  output logic [127:0] second_previous_rdata,
  input  logic [9:0]   words_needed,
  output logic         neighbor_ready,
  output logic         previous_ready,
  output logic         busy
);

  logic         take;
  logic [1:0]   in_load;
  logic [1:0]   loaded;
  logic [9:0]   pointer [0:1];
  logic [9:0]   count [0:1];
  logic [9:0]   load_address;
  logic [9:0]   load_next;
  logic         write_valid;
  logic         write_kind;
  logic [8:0]   write_address;
  logic [127:0] write_data;

  logic [1:0]   first_req;
  logic [8:0]   first_addr [0:1];
  logic [1:0]   second_req;
  logic [8:0]   second_addr [0:1];
  logic [1:0]   read_req;
  logic [8:0]   read_addr [0:1];
  logic [1:0]   read_select;
  logic [1:0]   write_here;
  logic [127:0] read_data [0:1];

  logic [3:0]   macro_enable;
  logic [3:0]   macro_write;
  logic [7:0]   macro_address [0:3];
  logic [127:0] macro_data [0:3];

  assign take = dec_valid & dec_ready;

  // per-array load counters
  assign load_address = in_load[dec_kind] ? pointer[dec_kind] : 10'd0;
  assign load_next = load_address[9] ? load_address : load_address + 10'd1;

  for (genvar k = 0; k < 2; k++) begin : g_loader
    always_ff @(posedge clk) begin
      if (rst) begin
        in_load[k] <= 1'b0;
        loaded[k] <= 1'b0;
        pointer[k] <= 10'd0;
        count[k] <= 10'd0;
      end else if (take && dec_kind == k) begin
        pointer[k] <= load_next;
        in_load[k] <= ~dec_last;
        loaded[k] <= dec_last;
        if (dec_last) begin
          count[k] <= load_next;
        end
      end
    end
  end

  // The start check sees each array as it stands after a word taken in this
  // cycle. Both outcomes are compared from registers, so that the decision
  // port only selects between them.
  logic [1:0] held_ready;
  logic [1:0] taken_ready;
  logic [9:0] taken_count [0:1];

  for (genvar k = 0; k < 2; k++) begin : g_ready
    assign taken_count[k] = !in_load[k] ? 10'd1 : pointer[k][9] ? pointer[k] : pointer[k] + 10'd1;
    assign held_ready[k] = loaded[k] && count[k] >= words_needed;
    assign taken_ready[k] = taken_count[k] >= words_needed;
  end

  assign neighbor_ready = (take && !dec_kind) ? dec_last && taken_ready[0] : held_ready[0];
  assign previous_ready = (take && dec_kind) ? dec_last && taken_ready[1] : held_ready[1];

  // words are written a cycle after they are taken, and words past the 512th are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take & ~load_address[9];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_kind <= dec_kind;
      write_address <= load_address[8:0];
      write_data <= dec_data;
    end
  end

  assign busy = write_valid;

  // read clients, first pass ahead of the second
  assign first_req = {first_previous_req, first_neighbor_req};
  assign first_addr[0] = first_neighbor_addr;
  assign first_addr[1] = first_previous_addr;
  assign second_req = {second_previous_req, second_neighbor_req};
  assign second_addr[0] = second_neighbor_addr;
  assign second_addr[1] = second_previous_addr;

  for (genvar k = 0; k < 2; k++) begin : g_server
    assign read_req[k] = first_req[k] | second_req[k];
    assign read_addr[k] = first_req[k] ? first_addr[k] : second_addr[k];
    assign write_here[k] = write_valid && write_kind == k;

    always_ff @(posedge clk) begin
      if (read_req[k]) begin
        read_select[k] <= read_addr[k][8];
      end
    end

    for (genvar m = 0; m < 2; m++) begin : g_macro
      assign macro_enable[2*k+m] = (write_here[k] && write_address[8] == m) || (read_req[k] && read_addr[k][8] == m);
      assign macro_write[2*k+m] = write_here[k];
      assign macro_address[2*k+m] = write_here[k] ? write_address[7:0] : read_addr[k][7:0];
    end

    assign read_data[k] = read_select[k] ? macro_data[2*k+1] : macro_data[2*k];
  end

  assign first_neighbor_gnt = first_req[0];
  assign second_neighbor_gnt = second_req[0] & ~first_req[0];
  assign first_previous_gnt = first_req[1];
  assign second_previous_gnt = second_req[1] & ~first_req[1];
  assign first_neighbor_rdata = read_data[0];
  assign second_neighbor_rdata = read_data[0];
  assign first_previous_rdata = read_data[1];
  assign second_previous_rdata = read_data[1];

  // macros
  decision_ram u_neighbor0 (
    .clock        (clk),
    .enable       (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (write_data),
    .read_data    (macro_data[0])
  );

  decision_ram u_neighbor1 (
    .clock        (clk),
    .enable       (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (write_data),
    .read_data    (macro_data[1])
  );

  decision_ram u_previous0 (
    .clock        (clk),
    .enable       (macro_enable[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address[2]),
    .write_data   (write_data),
    .read_data    (macro_data[2])
  );

  decision_ram u_previous1 (
    .clock        (clk),
    .enable       (macro_enable[3]),
    .write_enable (macro_write[3]),
    .address      (macro_address[3]),
    .write_data   (write_data),
    .read_data    (macro_data[3])
  );

endmodule
