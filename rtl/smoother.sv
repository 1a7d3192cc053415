module smoother (
  input  logic        clk,
  input  logic        rst,
  input  logic        sector_start,
  input  logic        running,
  input  logic [14:0] last_pair,
  input  logic [10:0] phase_words,
  input  logic        phase_done,
  output logic        phase_req,
  output logic [5:0]  phase_addr,
  input  logic [63:0] phase_rdata,
  output logic [10:0] phase_release,
  output logic        sum_valid,
  output logic [22:0] first_sum,
  output logic        slope_valid,
  output logic [16:0] slope,
  input  logic        slope_take
);

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_AHEAD = 2'd1;
  localparam logic [1:0] KIND_BEHIND = 2'd2;

  logic [11:0] last_point;
  logic [9:0]  last_word;

  assign last_point = last_pair[14:3];
  assign last_word = last_pair[14:5];

  // Reads are decided a cycle ahead, so the macro address comes from flops.
  // The data is on phase_rdata in the cycle after phase_req.
  logic       pending;
  logic [1:0] read_kind;
  logic [1:0] pending_kind;
  logic [9:0] read_word;
  logic [9:0] pending_word;

  // first sum over points -64 to 63, from words 0 to 15
  logic [4:0] first_word;
  logic       first_phase;
  logic [9:0] first_read_word;
  logic       first_available;
  logic       first_issue;
  logic [3:0] first_inside;

  assign first_phase = !first_word[4];
  assign first_read_word = ({6'd0, first_word[3:0]} > last_word) ? last_word : {6'd0, first_word[3:0]};
  assign first_available = ({1'b0, first_read_word} < phase_words) || phase_done;
  assign first_issue = running && first_phase && first_available;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_inside[lane] = {6'd0, first_word[3:0], 2'(lane)} <= last_point;
    end
  end

  // one slope per point, S[pt+1] - S[pt] = tp[pt+64] - tp[pt-64]
  logic [12:0] point_index;
  logic [11:0] ahead_point;
  logic [11:0] behind_point;
  logic [9:0]  ahead_word;
  logic [9:0]  behind_word;
  logic        slopes_done;
  logic        slope_phase;

  assign ahead_word = ahead_point[11:2];
  assign behind_word = behind_point[11:2];
  assign slope_phase = !first_phase && !slopes_done;

  logic [63:0] ahead_data;
  logic [63:0] behind_data;
  logic [9:0]  ahead_tag;
  logic [9:0]  behind_tag;
  logic        ahead_loaded;
  logic        behind_loaded;
  logic        ahead_hit;
  logic        behind_hit;
  logic        ahead_available;
  logic        staged;
  logic        read_busy;
  logic        ahead_issue;
  logic        behind_issue;
  logic        slope_ready;

  assign ahead_hit = ahead_loaded && (ahead_tag == ahead_word);
  assign behind_hit = behind_loaded && (behind_tag == behind_word);
  assign ahead_available = ({1'b0, ahead_word} < phase_words) || phase_done;
  assign read_busy = phase_req || pending || staged;
  assign ahead_issue = running && slope_phase && !read_busy && !ahead_hit && ahead_available;
  assign behind_issue = running && slope_phase && !read_busy && !behind_hit && !ahead_issue;
  assign slope_ready = running && slope_phase && ahead_hit && behind_hit && !slope_valid;

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      phase_req <= 1'b0;
      phase_addr <= 6'd0;
      pending <= 1'b0;
      first_word <= 5'd0;
    end else begin
      phase_req <= first_issue || ahead_issue || behind_issue;
      pending <= phase_req;
      if (first_issue) begin
        phase_addr <= first_read_word[5:0];
      end else if (ahead_issue) begin
        phase_addr <= ahead_word[5:0];
      end else if (behind_issue) begin
        phase_addr <= behind_word[5:0];
      end
      if (first_issue) begin
        first_word <= first_word + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_issue) begin
      read_kind <= KIND_FIRST;
    end else if (ahead_issue) begin
      read_kind <= KIND_AHEAD;
      read_word <= ahead_word;
    end else if (behind_issue) begin
      read_kind <= KIND_BEHIND;
      read_word <= behind_word;
    end

    if (phase_req) begin
      pending_kind <= read_kind;
      pending_word <= read_word;
    end
  end

  // lane flags travel with each word of the first sum
  logic [3:0] read_inside;
  logic       read_origin;
  logic       read_final;
  logic [3:0] pending_inside;
  logic       pending_origin;
  logic       pending_final;
  logic [3:0] staged_inside;
  logic       staged_origin;
  logic       staged_final;

  always_ff @(posedge clk) begin
    if (first_issue) begin
      read_inside <= first_inside;
      read_origin <= first_word[3:0] == 4'd0;
      read_final <= first_word[3:0] == 4'd15;
    end
    if (phase_req) begin
      pending_inside <= read_inside;
      pending_origin <= read_origin;
      pending_final <= read_final;
    end
    if (pending) begin
      staged_inside <= pending_inside;
      staged_origin <= pending_origin;
      staged_final <= pending_final;
    end
  end

  // words of the first sum are staged in the behind buffer before they are added
  logic signed [15:0] staged_points [4];
  logic signed [15:0] staged_last;
  logic signed [15:0] kept_points [4];
  logic signed [22:0] word_sum;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      staged_points[lane] = behind_data[16*lane +: 16];
    end
    staged_last = staged_points[last_point[1:0]];
    for (int lane = 0; lane < 4; lane++) begin
      kept_points[lane] = staged_inside[lane] ? staged_points[lane] : staged_last;
    end
  end

  // point 0 also stands for the 64 points before the sector
  logic [4:0][22:0] word_rows;
  logic [22:0]      word_sum_row;
  logic [22:0]      word_carry_row;

  assign word_rows = {23'(kept_points[0]), 23'(kept_points[1]), 23'(kept_points[2]), 23'(kept_points[3]),
                      staged_origin ? {staged_points[0][15], staged_points[0], 6'd0} : 23'd0};

  carry_save_tree #(
    .WIDTH (23),
    .ROWS  (5)
  ) word_tree (
    .rows      (word_rows),
    .sum_row   (word_sum_row),
    .carry_row (word_carry_row)
  );

  prefix_adder #(
    .WIDTH (23)
  ) word_adder (
    .a        (word_sum_row),
    .b        (word_carry_row),
    .carry_in (1'b0),
    .sum      (word_sum)
  );

  logic signed [22:0] summed_word;
  logic               summed;
  logic               summed_final;

  always_ff @(posedge clk) begin
    if (staged) begin
      summed_word <= word_sum;
      summed_final <= staged_final;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      staged <= 1'b0;
      summed <= 1'b0;
      sum_valid <= 1'b0;
      first_sum <= 23'd0;
      ahead_loaded <= 1'b0;
      behind_loaded <= 1'b0;
    end else begin
      staged <= pending && pending_kind == KIND_FIRST;
      summed <= staged;
      if (summed) begin
        first_sum <= first_sum + summed_word;
        sum_valid <= summed_final;
      end
      if (pending && pending_kind == KIND_AHEAD) begin
        ahead_loaded <= 1'b1;
      end
      if (pending && pending_kind == KIND_BEHIND) begin
        behind_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending && pending_kind == KIND_AHEAD) begin
      ahead_data <= phase_rdata;
      ahead_tag <= pending_word;
    end
    if (pending && pending_kind != KIND_AHEAD) begin
      behind_data <= phase_rdata;
      behind_tag <= pending_word;
    end
  end

  // point indices, ahead = min(pt + 64, Pmax) and behind = max(pt - 64, 0)
  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      point_index <= 13'd0;
      behind_point <= 12'd0;
      slopes_done <= 1'b0;
      slope_valid <= 1'b0;
      phase_release <= 11'd0;
    end else begin
      if (first_phase) begin
        ahead_point <= (last_point < 12'd64) ? last_point : 12'd64;
      end
      if (slope_ready) begin
        point_index <= point_index + 13'd1;
        if (ahead_point != last_point) begin
          ahead_point <= ahead_point + 12'd1;
        end
        if (point_index[12:6] != 7'd0) begin
          behind_point <= behind_point + 12'd1;
        end
        slopes_done <= point_index[11:0] == last_point;
        slope_valid <= 1'b1;
      end else if (slope_take) begin
        slope_valid <= 1'b0;
      end
      phase_release <= {1'b0, behind_word};
    end
  end

  logic signed [15:0] ahead_value;
  logic signed [15:0] behind_value;

  assign ahead_value = ahead_data[16*ahead_point[1:0] +: 16];
  assign behind_value = behind_data[16*behind_point[1:0] +: 16];

  always_ff @(posedge clk) begin
    if (slope_ready) begin
      slope <= 17'(ahead_value) - 17'(behind_value);
    end
  end

endmodule
