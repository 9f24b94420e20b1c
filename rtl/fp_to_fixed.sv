// Binary32 times 2^(16 + offset) to a saturated 20-bit integer, round half to even, three stages
module fp_to_fixed (
  input  logic              clk,
  input  logic [31:0]       x,
  input  logic signed [4:0] offset,
  output logic [19:0]       q
);

  // stage 1: align
  logic signed [9:0] shift;
  logic [5:0]  distance;
  logic [49:0] wide;

  always_comb begin
    shift = 10'(x[30:23]) - 10'sd134 + 10'(offset);
    distance = shift < -10'sd25 ? 6'd26 : 6'(-shift);
    wide = {1'b1, x[22:0], 26'd0} >> distance;
  end

  logic        sign_q;
  logic        zero_q;
  logic        saturate_q;
  logic [19:0] whole_q;
  logic        guard_q;
  logic        sticky_q;

  always_ff @(posedge clk) begin
    sign_q <= x[31];
    zero_q <= x[30:23] == 8'd0;
    saturate_q <= shift > -10'sd5;
    whole_q <= wide[45:26];
    guard_q <= wide[25];
    sticky_q <= wide[24:0] != 25'd0;
  end

  // stage 2: round
  logic [20:0] rounded;

  always_comb begin
    rounded = 21'(whole_q) + 21'(guard_q && (sticky_q || whole_q[0]));
  end

  logic        sign_r;
  logic        zero_r;
  logic        saturate_r;
  logic [20:0] rounded_r;

  always_ff @(posedge clk) begin
    sign_r <= sign_q;
    zero_r <= zero_q;
    saturate_r <= saturate_q;
    rounded_r <= rounded;
  end

  // stage 3: saturate and sign
  always_ff @(posedge clk) begin
    if (zero_r) begin
      q <= 20'd0;
    end else if (saturate_r || rounded_r >= 21'h80000) begin
      q <= sign_r ? 20'h80000 : 20'h7FFFF;
    end else begin
      q <= sign_r ? 20'(-rounded_r) : rounded_r[19:0];
    end
  end

endmodule
