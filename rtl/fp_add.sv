// Binary32 adder with round to nearest even and flush to zero, three stages
module fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // stage 1: order by magnitude and align the smallerer operand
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

  // stage 2: add and normalize
  logic [27:0] op_larger;
  logic [27:0] op_smaller;
  logic [28:0] sum;
  logic [27:0] difference;
  logic [4:0]  zeros;
  logic [27:0] normalized;
  logic [23:0] mant;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exp_norm;
  logic signed [9:0] exp_final;
  logic        exact_zero;
  logic [31:0] result;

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

  always_comb begin

    zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (difference[i]) begin
        zeros = 5'(27 - i);
      end
    end
    normalized = difference << zeros;

    if (!subtract_q) begin
      exact_zero = mant_larger_q == 24'd0;
      if (sum[28]) begin
        mant = sum[28:5];
        guard = sum[4];
        rest = sum[3:0] != 4'd0;
        exp_norm = 10'(exp_q) + 10'sd1;
      end else begin
        mant = sum[27:4];
        guard = sum[3];
        rest = sum[2:0] != 3'd0;
        exp_norm = 10'(exp_q);
      end
    end else begin
      exact_zero = difference == 28'd0;
      if (difference[27]) begin
        mant = difference[27:4];
        guard = difference[3];
        rest = difference[2:0] != 3'd0;
        exp_norm = 10'(exp_q);
      end else if (difference[26]) begin
        mant = difference[26:3];
        guard = difference[2];
        rest = difference[1:0] != 2'd0;
        exp_norm = 10'(exp_q) - 10'sd1;
      end else begin
        // Cancellation leaves at most 25 significant bits, so this path is exact.
        mant = normalized[27:4];
        guard = 1'b0;
        rest = 1'b0;
        exp_norm = 10'(exp_q) - 10'(zeros);
      end
    end

  end

  logic        sign_r;
  logic        zero_r;
  logic [23:0] mant_r;
  logic        guard_r;
  logic        rest_r;
  logic signed [9:0] exp_r;
  logic [24:0] mant_increment;

  always_ff @(posedge clk) begin
    sign_r <= sign_q;
    zero_r <= exact_zero;
    mant_r <= mant;
    guard_r <= guard;
    rest_r <= rest;
    exp_r <= exp_norm;
  end

  // stage 3: round and pack
  assign round_up = guard_r & (rest_r | mant_r[0]);

  prefix_adder #(.WIDTH(24)) round_adder (
    .a(mant_r),
    .b(24'd0),
    .carry_in(round_up),
    .sum(mant_increment[23:0]),
    .carry_out(mant_increment[24])
  );

  always_comb begin
    rounded = mant_increment;
    exp_final = exp_r + 10'(rounded[24]);
    if (zero_r || exp_final < 10'sd1) begin
      result = 32'd0;
    end else if (exp_final > 10'sd254) begin
      result = {sign_r, 31'h7F7FFFFF};
    end else begin
      result = {sign_r, exp_final[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
