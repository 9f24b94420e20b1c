// Exact complex product a*b (or conj(a)*b) left in carry-save form, one
// sum/carry pair per part. Operand b is radix-4 Booth recoded and the sign of
// the subtracted product is taken into its digits, so each part is a single
// compressor tree with no carry-propagate adder. Rows keep only their own
// AW+1 bits with the sign inverted, and one constant in the correction row
// stands for all sign extensions.
module cmul_cs #(
  parameter int AW = 20,
  parameter int BW = 18,
  parameter int W = 41,
  parameter bit CONJ_A = 1'b0
) (
  input  logic [2*AW-1:0] a,
  input  logic [2*BW-1:0] b,
  output logic [W-1:0]    re_sum,
  output logic [W-1:0]    re_carry,
  output logic [W-1:0]    im_sum,
  output logic [W-1:0]    im_carry
);

  localparam int DIGITS = BW / 2;

  logic signed [AW-1:0] a_re;
  logic signed [AW-1:0] a_im;
  logic [BW-1:0] b_re;
  logic [BW-1:0] b_im;

  assign a_re = a[AW-1:0];
  assign a_im = a[2*AW-1:AW];
  assign b_re = b[BW-1:0];
  assign b_im = b[2*BW-1:BW];

  // one Booth row, digit k of multiplier m, optionally negated
  function automatic logic [W-1:0] booth_row(logic signed [AW-1:0] multiplicand, logic [BW-1:0] multiplier,
                                             int k, logic negate);
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic        negative;
    logic [AW:0] magnitude;
    logic [AW:0] value;
    triplet = {multiplier[2*k+1], multiplier[2*k], (k == 0) ? 1'b0 : multiplier[2*k-1]};
    one = triplet[1] ^ triplet[0];
    two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    negative = triplet[2] ^ negate;
    magnitude = one ? (AW+1)'(multiplicand) : (two ? {multiplicand, 1'b0} : '0);
    value = negative ? ~magnitude : magnitude;
    return W'({~value[AW], value[AW-1:0]}) << (2 * k);
  endfunction

  // minus the inverted sign weights of both products' rows, bits AW+1 and up
  function automatic logic [W-1:0] extension_constant();
    logic [W-1:0] constant;
    constant = '0;
    for (int k = 0; k < DIGITS; k++) begin
      constant = constant - (W'(1) << (AW + 2 * k));
    end
    return constant << 1;
  endfunction

  function automatic logic booth_negative(logic [BW-1:0] multiplier, int k, logic negate);
    return multiplier[2*k+1] ^ negate;
  endfunction

  // rows of each part: two products plus one merged correction vector
  logic [2*DIGITS:0][W-1:0] re_rows;
  logic [2*DIGITS:0][W-1:0] im_rows;
  logic [W-1:0] re_fix_first;
  logic [W-1:0] re_fix_second;
  logic [W-1:0] im_fix_first;
  logic [W-1:0] im_fix_second;

  always_comb begin
    re_fix_first = '0;
    re_fix_second = '0;
    im_fix_first = '0;
    im_fix_second = '0;
    for (int k = 0; k < DIGITS; k++) begin
      re_rows[k] = booth_row(a_re, b_re, k, 1'b0);
      re_rows[DIGITS+k] = booth_row(a_im, b_im, k, !CONJ_A);
      im_rows[k] = booth_row(a_re, b_im, k, 1'b0);
      im_rows[DIGITS+k] = booth_row(a_im, b_re, k, CONJ_A);
      re_fix_first[2*k] = booth_negative(b_re, k, 1'b0);
      re_fix_second[2*k] = booth_negative(b_im, k, !CONJ_A);
      im_fix_first[2*k] = booth_negative(b_im, k, 1'b0);
      im_fix_second[2*k] = booth_negative(b_re, k, CONJ_A);
    end

    // Both correction vectors only use even bits, so their sum needs no carry chain.
    re_rows[2*DIGITS] = (re_fix_first ^ re_fix_second) | ((re_fix_first & re_fix_second) << 1)
                        | extension_constant();
    im_rows[2*DIGITS] = (im_fix_first ^ im_fix_second) | ((im_fix_first & im_fix_second) << 1)
                        | extension_constant();
  end

  csa_tree #(.N(2*DIGITS+1), .W(W)) re_tree (
    .operands(re_rows),
    .sum     (re_sum),
    .carry   (re_carry)
  );

  csa_tree #(.N(2*DIGITS+1), .W(W)) im_tree (
    .operands(im_rows),
    .sum     (im_sum),
    .carry   (im_carry)
  );

endmodule
