module output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        sector_start,
  input  logic        sector_abort,
  input  logic        push,
  input  logic [15:0] push_data,
  input  logic        push_last,
  output logic        room,
  output logic        sector_open,
  output logic        det_valid,
  input  logic        det_ready,
  output logic        det_last,
  output logic [15:0] det_data,
  output logic [16:0] beats_taken,
  output logic        output_done
);

  // two entries: the beat on the port and one behind it
  logic        skid_valid;
  logic [15:0] skid_data;
  logic        skid_last;
  logic        closing;
  logic        take;
  logic        final_take;
  logic        aborting;
  logic        port_free;
  logic        counted_take;
  logic        counted_final;

  assign take = det_valid && det_ready;
  assign final_take = take && det_last;
  assign aborting = sector_abort && sector_open;
  assign port_free = !det_valid || take;
  assign room = !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sector_open <= 1'b0;
      det_valid <= 1'b0;
      skid_valid <= 1'b0;
      output_done <= 1'b0;
      beats_taken <= 17'd0;
      counted_take <= 1'b0;
      counted_final <= 1'b0;
    end else if (sector_start) begin
      sector_open <= 1'b1;
      det_valid <= 1'b0;
      skid_valid <= 1'b0;
      output_done <= 1'b0;
      beats_taken <= 17'd0;
      counted_take <= 1'b0;
      counted_final <= 1'b0;
    end else begin
      // det_ready arrives late in the cycle, so the count and the done
      // pulse follow a registered copy of each take
      counted_take <= take && !closing;
      counted_final <= final_take;
      output_done <= counted_final;

      if (counted_take) begin
        beats_taken <= beats_taken + 17'd1;
      end

      if (final_take) begin
        sector_open <= 1'b0;
        det_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else if (aborting) begin
        // the beat on the port stays until taken, then the closing beat follows
        skid_valid <= 1'b0;
        if (port_free) begin
          det_valid <= 1'b1;
        end
      end else if (port_free) begin
        det_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      closing <= 1'b0;
    end else if (aborting && port_free && !final_take) begin
      closing <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      det_data <= 16'd0;
      det_last <= 1'b0;
    end else if (aborting && port_free) begin
      det_data <= 16'd0;
      det_last <= 1'b1;
    end else if (port_free && (skid_valid || push)) begin
      det_data <= skid_valid ? skid_data : push_data;
      det_last <= skid_valid ? skid_last : push_last;
    end

    if (!port_free && push) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

endmodule
