// Binary32 reciprocal by radix-4 restoring division, correctly rounded with flush to zero
module fp_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] d,
  output logic        busy,
  output logic        done,
  output logic [31:0] y
);

  logic        sign;
  logic [7:0]  exponent;
  logic [23:0] divisor;
  logic [25:0] triple;
  logic [23:0] remainder;
  logic [25:0] quotient;
  logic [3:0]  count;
  logic        rounding;

  // one radix-4 step, the digit is the largest k with 4R >= kM
  logic [25:0] shifted;
  logic [26:0] difference1;
  logic [26:0] difference2;
  logic [26:0] difference3;
  logic [1:0]  digit;
  logic [23:0] next_remainder;

  always_comb begin
    shifted = {remainder, 2'b00};
    difference1 = {1'b0, shifted} - {3'b000, divisor};
    difference2 = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    difference3 = {1'b0, shifted} - {1'b0, triple};
    if (!difference3[26]) begin
      digit = 2'd3;
      next_remainder = difference3[23:0];
    end else if (!difference2[26]) begin
      digit = 2'd2;
      next_remainder = difference2[23:0];
    end else if (!difference1[26]) begin
      digit = 2'd1;
      next_remainder = difference1[23:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[23:0];
    end
  end

  // rounding of the 26 quotient bits
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exp_final;
  logic [31:0] result;

  always_comb begin
    round_up = quotient[1] & (quotient[0] | (remainder != 24'd0) | quotient[2]);
    rounded = 25'(quotient[25:2]) + 25'(round_up);
    exp_final = 10'sd253 - 10'(exponent) + 10'(rounded[24]);
    if (exponent == 8'd0) begin
      result = {sign, 31'h7F7FFFFF};
    end else if (divisor[22:0] == 23'd0) begin
      // Exact power of two, the quotient is not used.
      exp_final = 10'sd254 - 10'(exponent);
      result = exp_final < 10'sd1 ? 32'd0 : {sign, exp_final[7:0], 23'd0};
    end else if (exp_final < 10'sd1) begin
      result = 32'd0;
    end else begin
      result = {sign, exp_final[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      busy <= 1'b0;
      rounding <= 1'b0;
      y <= 32'd0;
      count <= 4'd0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      sign <= d[31];
      exponent <= d[30:23];
      divisor <= {1'b1, d[22:0]};
      triple <= 26'({1'b1, d[22:0]}) + 26'({1'b1, d[22:0], 1'b0});
      remainder <= 24'h800000;
      quotient <= 26'd0;
      count <= 4'd0;
    end else if (busy && !rounding) begin
      remainder <= next_remainder;
      quotient <= {quotient[23:0], digit};
      count <= count + 4'd1;
      rounding <= count == 4'd12;
    end else if (rounding) begin
      rounding <= 1'b0;
      busy <= 1'b0;
      done <= 1'b1;
      y <= result;
    end
  end

endmodule
