module loop_accumulator (
  input  logic               clk,
  input  logic               rst,
  input  logic               sector_start,
  input  logic               advance,
  input  logic signed [9:0]  u,
  output logic signed [15:0] tau,
  output logic [16:0]        read_pointer
);

  // fraction plus u, whose carry of -1, 0 or +1 moves the pointer
  logic [11:0] fraction_sum;

  prefix_adder #(
    .WIDTH (12)
  ) fraction_adder (
    .a        ({2'b00, tau[9:0]}),
    .b        (12'(u)),
    .carry_in (1'b0),
    .sum      (fraction_sum)
  );

  logic signed [1:0] carry;
  logic signed [5:0] whole;
  logic              overflow_high;
  logic              overflow_low;

  assign carry = fraction_sum[11:10];
  assign whole = tau[15:10];
  assign overflow_high = (carry == 2'sd1) && (whole == 6'sd31);
  assign overflow_low = (carry == -2'sd1) && (whole == -6'sd32);

  // the next pair sits two samples on, plus the carry
  logic [16:0] pointer_one;
  logic [16:0] pointer_two;
  logic [16:0] pointer_three;

  prefix_adder #(
    .WIDTH (17)
  ) one_adder (
    .a        (read_pointer),
    .b        (17'd0),
    .carry_in (1'b1),
    .sum      (pointer_one)
  );

  prefix_adder #(
    .WIDTH (17)
  ) two_adder (
    .a        (read_pointer),
    .b        (17'd2),
    .carry_in (1'b0),
    .sum      (pointer_two)
  );

  prefix_adder #(
    .WIDTH (17)
  ) three_adder (
    .a        (read_pointer),
    .b        (17'd2),
    .carry_in (1'b1),
    .sum      (pointer_three)
  );

  logic signed [15:0] tau_next;
  logic [16:0]        pointer_next;

  always_comb begin
    if (overflow_high) begin
      tau_next = 16'sh7fff;
      pointer_next = pointer_two;
    end else if (overflow_low) begin
      tau_next = 16'sh8000;
      pointer_next = pointer_two;
    end else begin
      tau_next = {6'(whole + carry), fraction_sum[9:0]};
      case (carry)
        2'sd1: pointer_next = pointer_three;
        -2'sd1: pointer_next = pointer_one;
        default: pointer_next = pointer_two;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sector_start) begin
      tau <= '0;
      read_pointer <= '0;
    end else if (advance) begin
      tau <= tau_next;
      read_pointer <= pointer_next;
    end
  end

endmodule
