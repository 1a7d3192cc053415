module carry_save_tree #(
  parameter int WIDTH = 16,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  // wallace reduction: every level turns each group of three rows into two
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS + 1];

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = level_rows[level][3 * group];
      assign y = level_rows[level][3 * group + 1];
      assign z = level_rows[level][3 * group + 2];
      assign level_rows[level + 1][2 * group] = x ^ y ^ z;
      assign level_rows[level + 1][2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar index = 2 * GROUPS; index < ROWS; index++) begin : pass
      if (index + GROUPS < COUNT) begin : kept
        assign level_rows[level + 1][index] = level_rows[level][index + GROUPS];
      end else begin : unused
        assign level_rows[level + 1][index] = '0;
      end
    end
  end

  assign sum_row = level_rows[LEVELS][0];

  if (ROWS > 1) begin : two_rows
    assign carry_row = level_rows[LEVELS][1];
  end else begin : one_row
    assign carry_row = '0;
  end

endmodule
