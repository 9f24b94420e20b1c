// Binary32 reciprocal by radix-8 restoring division, correctly rounded with flush to zero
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
  logic [26:0] multiple [1:7];
  logic [23:0] remainder;
  logic [26:0] quotient;
  logic [3:0]  count;
  logic        rounding;

  // one radix-8 step, the digit is the largest k with 8R >= kM
  logic [26:0] shifted;
  logic [27:0] difference [1:7];
  logic [2:0]  digit;
  logic [23:0] next_remainder;

  always_comb begin
    shifted = {remainder, 3'b000};
    digit = 3'd0;
    next_remainder = shifted[23:0];
    for (int k = 1; k <= 7; k++) begin
      difference[k] = {1'b0, shifted} - {1'b0, multiple[k]};
      if (!difference[k][27]) begin
        digit = 3'(k);
        next_remainder = difference[k][23:0];
      end
    end
  end

  // rounding of the 27 quotient bits
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exp_final;
  logic [31:0] result;

  always_comb begin
    round_up = quotient[2] & ((quotient[1:0] != 2'd0) | (remainder != 24'd0) | quotient[3]);
    rounded = 25'(quotient[26:3]) + 25'(round_up);
    exp_final = 10'sd253 - 10'(exponent) + 10'(rounded[24]);
    if (exponent == 8'd0) begin
      result = {sign, 31'h7F7FFFFF};
    end else if (multiple[1][22:0] == 23'd0) begin
      // Exact power of two, the quotient loop is skipped.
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
      for (int k = 1; k <= 7; k++) begin
        multiple[k] <= 27'({1'b1, d[22:0]}) * 27'(k);
      end
      remainder <= 24'h800000;
      quotient <= 27'd0;
      count <= 4'd0;
    end else if (busy && !rounding) begin
      remainder <= next_remainder;
      quotient <= {quotient[23:0], digit};
      count <= count + 4'd1;
      rounding <= count == 4'd8;
    end else if (rounding) begin
      rounding <= 1'b0;
      busy <= 1'b0;
      done <= 1'b1;
      y <= result;
    end
  end

endmodule
