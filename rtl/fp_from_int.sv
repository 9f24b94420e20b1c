// Signed 32-bit integer to binary32, round to nearest even, three stages
module fp_from_int (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] y
);

  // stage 1: magnitude and leading zeros
  logic [31:0] magnitude;
  logic [4:0]  zeros;

  always_comb begin
    magnitude = x[31] ? 32'(-x) : x;
    zeros = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (magnitude[i]) begin
        zeros = 5'(31 - i);
      end
    end
  end

  logic        sign_q;
  logic        zero_q;
  logic [31:0] magnitude_q;
  logic [4:0]  zeros_q;

  always_ff @(posedge clk) begin
    sign_q <= x[31];
    zero_q <= x == 32'd0;
    magnitude_q <= magnitude;
    zeros_q <= zeros;
  end

  // stage 2: normalize
  logic [31:0] normalized;

  always_comb begin
    normalized = magnitude_q << zeros_q;
  end

  logic        sign_n;
  logic        zero_n;
  logic [31:0] normalized_n;
  logic [4:0]  zeros_n;

  always_ff @(posedge clk) begin
    sign_n <= sign_q;
    zero_n <= zero_q;
    normalized_n <= normalized;
    zeros_n <= zeros_q;
  end

  // stage 3: round and pack
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  always_comb begin
    round_up = normalized_n[7] & ((normalized_n[6:0] != 7'd0) | normalized_n[8]);
    rounded = 25'(normalized_n[31:8]) + 25'(round_up);
    exponent = 8'd158 - 8'(zeros_n) + 8'(rounded[24]);
  end

  always_ff @(posedge clk) begin
    if (zero_n) begin
      y <= 32'd0;
    end else begin
      y <= {sign_n, exponent, rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

endmodule
