// Binary32 adder with round to nearest even and flush to zero, three stages (align, add, normalize and round)
module fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // stage 1: order by magnitude and align the smaller operand
  logic        a_larger;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [23:0] mant_smaller;
  logic [7:0]  distance;
  logic [51:0] shifted;
  logic [26:0] aligned;
  logic        sticky;

  always_comb begin
    a_larger = a[30:0] >= b[30:0];
    larger = a_larger ? a : b;
    smaller = a_larger ? b : a;
    mant_smaller = {smaller[30:23] != 8'd0, smaller[22:0]};
    distance = larger[30:23] - smaller[30:23];
    shifted = {mant_smaller, 28'd0} >> distance[4:0];
    if (distance > 8'd26) begin
      aligned = 27'd0;
      sticky = mant_smaller != 24'd0;
    end else begin
      aligned = shifted[51:25];
      sticky = shifted[24:0] != 25'd0;
    end
  end

  logic        sign_q;
  logic        subtract_q;
  logic [7:0]  exp_q;
  logic [23:0] mant_larger_q;
  logic [26:0] aligned_q;
  logic        sticky_q;

  always_ff @(posedge clk) begin
    sign_q <= larger[31];
    subtract_q <= a[31] ^ b[31];
    exp_q <= larger[30:23];
    mant_larger_q <= {larger[30:23] != 8'd0, larger[22:0]};
    aligned_q <= aligned;
    sticky_q <= sticky;
  end

  // stage 2: add and count leading zeros
  logic [27:0] op_larger;
  logic [27:0] op_smaller;
  logic [28:0] sum;
  logic [27:0] difference;
  logic [28:0] raw;
  logic [4:0]  zeros;

  assign op_larger = {mant_larger_q, 4'd0};
  assign op_smaller = {aligned_q, sticky_q};

  prefix_adder #(.WIDTH(28)) sum_adder (
    .a(op_larger),
    .b(op_smaller),
    .carry_in(1'b0),
    .sum(sum[27:0]),
    .carry_out(sum[28])
  );

  prefix_adder #(.WIDTH(28)) difference_adder (
    .a(op_larger),
    .b(~op_smaller),
    .carry_in(1'b1),
    .sum(difference),
    .carry_out()
  );

  // The leading one is moved to bit 28, so a carry out of the sum needs no shift.
  always_comb begin
    raw = subtract_q ? {1'b0, difference} : sum;
    zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (difference[i]) begin
        zeros = 5'(28 - i);
      end
    end
    if (!subtract_q) begin
      zeros = sum[28] ? 5'd0 : 5'd1;
    end
  end

  logic        sign_n;
  logic [28:0] raw_n;
  logic [4:0]  zeros_n;
  logic [7:0]  exp_n;

  always_ff @(posedge clk) begin
    sign_n <= sign_q;
    raw_n <= raw;
    zeros_n <= zeros;
    exp_n <= exp_q;
  end

  // stage 3: normalize, round and pack
  // Cancellation of more than one place leaves at most 25 significant bits, so the guard
  // and rest bits below the shifted mantissa are zero then.
  logic [28:0] normalized;
  logic [23:0] mant;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exp_final;
  logic [31:0] result;

  always_comb begin
    normalized = raw_n << zeros_n;
    mant = normalized[28:5];
    round_up = normalized[4] & ((normalized[3:0] != 4'd0) | normalized[5]);
  end

  prefix_adder #(.WIDTH(24)) round_adder (
    .a(mant),
    .b(24'd0),
    .carry_in(round_up),
    .sum(rounded[23:0]),
    .carry_out(rounded[24])
  );

  always_comb begin
    exp_final = 10'(exp_n) + 10'sd1 - 10'(zeros_n) + 10'(rounded[24]);
    if (raw_n == 29'd0 || exp_final < 10'sd1) begin
      result = 32'd0;
    end else if (exp_final > 10'sd254) begin
      result = {sign_n, 31'h7F7FFFFF};
    end else begin
      result = {sign_n, exp_final[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
