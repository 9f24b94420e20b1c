// Binary32 adder with round to nearest even and flush to zero, five stages (order, align, add,
// count and normalize, round)
module fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // stage 1: order by magnitude
  // Both exponent differences are formed beside the compare, so the compare only picks one.
  // The compare is the carry out of a prefix subtract, to keep it logarithmic after mapping.
  logic        a_larger;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;

  prefix_adder #(.WIDTH(31)) magnitude_compare (
    .a(a[30:0]),
    .b(~b[30:0]),
    .carry_in(1'b1),
    .sum(),
    .carry_out(a_larger)
  );

  always_comb begin
    a_minus_b = a[30:23] - b[30:23];
    b_minus_a = b[30:23] - a[30:23];
  end

  logic [31:0] larger_o;
  logic [31:0] smaller_o;
  logic [7:0]  distance_o;

  always_ff @(posedge clk) begin
    larger_o <= a_larger ? a : b;
    smaller_o <= a_larger ? b : a;
    distance_o <= a_larger ? a_minus_b : b_minus_a;
  end

  // stage 2: align the smaller operand
  logic [23:0] mant_smaller;
  logic [51:0] shifted;
  logic [26:0] aligned;
  logic        sticky;

  always_comb begin
    mant_smaller = {smaller_o[30:23] != 8'd0, smaller_o[22:0]};
    shifted = {mant_smaller, 28'd0} >> distance_o[4:0];
    if (distance_o > 8'd26) begin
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
    sign_q <= larger_o[31];
    subtract_q <= larger_o[31] ^ smaller_o[31];
    exp_q <= larger_o[30:23];
    mant_larger_q <= {larger_o[30:23] != 8'd0, larger_o[22:0]};
    aligned_q <= aligned;
    sticky_q <= sticky;
  end

  // stage 3: add and subtract
  logic [27:0] op_larger;
  logic [27:0] op_smaller;
  logic [28:0] sum;
  logic [27:0] difference;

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

  logic        sign_s;
  logic        subtract_s;
  logic [7:0]  exp_s;
  logic [28:0] raw_s;

  always_ff @(posedge clk) begin
    sign_s <= sign_q;
    subtract_s <= subtract_q;
    exp_s <= exp_q;
    raw_s <= subtract_q ? {1'b0, difference} : sum;
  end

  // stage 4: count leading zeros and normalize
  // The leading one is moved to bit 28, so a carry out of the sum needs no shift. The count
  // is a tree over {raw, 3'b0}: each node holds an all-zero flag and the count of its half.
  logic [31:0] padded;
  logic        node_zero [0:5][0:31];
  logic [4:0]  node_count [0:5][0:31];
  logic [4:0]  zeros;
  logic [28:0] normalized;
  logic signed [9:0] exp_base;

  always_comb begin
    padded = {raw_s, 3'd0};
    for (int l = 0; l <= 5; l++) begin
      for (int n = 0; n < 32; n++) begin
        node_zero[l][n] = 1'b0;
        node_count[l][n] = 5'd0;
      end
    end
    for (int n = 0; n < 32; n++) begin
      node_zero[0][n] = !padded[31 - n];
    end
    for (int l = 1; l <= 5; l++) begin
      for (int n = 0; n < (32 >> l); n++) begin
        node_zero[l][n] = node_zero[l - 1][2 * n] && node_zero[l - 1][2 * n + 1];
        node_count[l][n] = node_zero[l - 1][2 * n]
                         ? 5'((1 << (l - 1)) | int'(node_count[l - 1][2 * n + 1]))
                         : node_count[l - 1][2 * n];
      end
    end
    zeros = node_zero[5][0] ? 5'd0 : node_count[5][0];
    if (!subtract_s) begin
      zeros = raw_s[28] ? 5'd0 : 5'd1;
    end
    normalized = raw_s << zeros;
    exp_base = 10'(exp_s) + 10'sd1 - 10'(zeros);
  end

  logic        sign_n;
  logic        zero_n;
  logic [28:0] normalized_n;
  logic signed [9:0] exp_n;

  always_ff @(posedge clk) begin
    sign_n <= sign_s;
    zero_n <= raw_s == 29'd0;
    normalized_n <= normalized;
    exp_n <= exp_base;
  end

  // stage 5: round and pack
  // Cancellation of more than one place leaves at most 25 significant bits, so the guard
  // and rest bits below the shifted mantissa are zero then. The range checks for both values
  // of the rounding carry are formed beside the increment, which then only selects one.
  logic        round_up;
  logic        carry;
  logic [23:0] incremented;
  logic        under;
  logic        over;
  logic signed [9:0] exp_next;
  logic [31:0] result;

  always_comb begin
    round_up = normalized_n[4] & ((normalized_n[3:0] != 4'd0) | normalized_n[5]);
    carry = round_up && normalized_n[28:5] == 24'hFFFFFF;
    exp_next = exp_n + 10'sd1;
  end

  prefix_adder #(.WIDTH(24)) round_adder (
    .a(normalized_n[28:5]),
    .b(24'd0),
    .carry_in(round_up),
    .sum(incremented),
    .carry_out()
  );

  always_comb begin
    under = carry ? exp_next < 10'sd1 : exp_n < 10'sd1;
    over = carry ? exp_next > 10'sd254 : exp_n > 10'sd254;
    if (zero_n || under) begin
      result = 32'd0;
    end else if (over) begin
      result = {sign_n, 31'h7F7FFFFF};
    end else begin
      result = {sign_n, carry ? exp_next[7:0] : exp_n[7:0], incremented[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
