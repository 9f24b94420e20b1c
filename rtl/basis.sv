// Basis terms of transmit samples: envelope |x|^2, segment, and x|x|^2, x|x|^4
// at taps n, n-1 and n-2, one sample per cycle with a path tag. Every product is
// a radix-4 Booth tree whose sum and carry cross a register, with only the carry
// out of the rounded-off low bits resolved before it. The delayed taps come from
// a per-path history of unscaled terms, and only the tap-n terms take the
// segment's shift. The segment and the threshold flags behind it leave
// combinationally from the compare stage, the
// third-order group two cycles later and the fifth-order group two cycles after that.
module basis #(
  parameter int PATHS = 2,
  localparam int PATH_BITS = (PATHS > 1) ? $clog2(PATHS) : 1
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  input  logic [PATH_BITS-1:0] in_path,
  input  logic                 in_clear,
  input  logic [31:0]          in_x,

  input  logic [111:0]         thr,
  input  logic [31:0]          s3,
  input  logic [31:0]          s5,

  output logic                 seg_valid,
  output logic [PATH_BITS-1:0] seg_path,
  output logic [2:0]           seg,
  output logic [6:0]           seg_reached,

  output logic                 a_valid,
  output logic [PATH_BITS-1:0] a_path,
  output logic [2:0]           a_seg,
  output logic [107:0]         phi_a,

  output logic                 b_valid,
  output logic [PATH_BITS-1:0] b_path,
  output logic [2:0]           b_seg,
  output logic [107:0]         phi_b
);

  // Booth row k of multiplicand * multiplier. Only the row's own 19 bits are
  // kept, with the sign bit inverted; the constant that stands for every row's
  // sign extension goes into the fix row (standard Booth sign-extension trick).
  function automatic logic [35:0] booth_row(logic signed [17:0] multiplicand, logic [17:0] multiplier, int k);
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [18:0] magnitude;
    logic [18:0] value;
    triplet = {multiplier[2*k+1], multiplier[2*k], (k == 0) ? 1'b0 : multiplier[2*k-1]};
    one = triplet[1] ^ triplet[0];
    two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    magnitude = one ? 19'(multiplicand) : (two ? {multiplicand, 1'b0} : '0);
    value = triplet[2] ? ~magnitude : magnitude;
    return 36'({~value[18], value[17:0]}) << (2 * k);
  endfunction

  function automatic logic [35:0] extension_constant(int digits);
    logic [35:0] constant;
    constant = '0;
    for (int k = 0; k < digits; k++) begin
      constant = constant - (36'd1 << (18 + 2 * k));
    end
    return constant;
  endfunction

  // Negative digits complete their rows with a one at bit 2k. The rounding
  // constant 2^14 shares bit 14 with digit 7, so the pair is written as a
  // two-bit value in bits 15:14. The extension constant starts at bit 18.
  function automatic logic [35:0] booth_fix(logic [17:0] multiplier, int digits);
    logic [35:0] fix;
    fix = '0;
    for (int k = 0; k < digits; k++) begin
      fix[2*k] = multiplier[2*k+1];
    end
    fix[15] = fix[14];
    fix[14] = ~fix[14];
    return fix | extension_constant(digits);
  endfunction

  // sat18(v << s) for s in 0..15. The overflow test looks at the bits that leave
  // the top, so it runs beside the shifter instead of after it.
  function automatic logic [17:0] shift_sat18(logic [17:0] value, logic [3:0] amount);
    logic [16:0] differs;
    logic [16:0] leaving;
    logic [17:0] shifted;
    differs = value[16:0] ^ {17{value[17]}};
    leaving = ~(17'h1ffff >> amount);
    shifted = value << amount;
    if (|(differs & leaving)) begin
      return value[17] ? 18'h20000 : 18'h1ffff;
    end
    return shifted;
  endfunction

  // squares, |x|^2 + 2^14 in carry-save form
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic [17:0]        in_re_digits;
  logic [17:0]        in_im_digits;
  logic [16:0][31:0]  square_rows;
  logic [31:0]        square_sum;
  logic [31:0]        square_carry;

  assign in_re = in_x[15:0];
  assign in_im = in_x[31:16];
  assign in_re_digits = 18'(in_re);
  assign in_im_digits = 18'(in_im);

  // Both fix vectors hold even bits only, so they merge into one row. Bit 14 of
  // the merged row also takes the rounding constant (at most 3 in bits 15:14).
  always_comb begin
    logic [31:0] fix_re;
    logic [31:0] fix_im;
    fix_re = '0;
    fix_im = '0;
    for (int k = 0; k < 8; k++) begin
      square_rows[k] = 32'(booth_row(18'(in_re), in_re_digits, k));
      square_rows[8+k] = 32'(booth_row(18'(in_im), in_im_digits, k));
      fix_re[2*k] = in_re_digits[2*k+1];
      fix_im[2*k] = in_im_digits[2*k+1];
    end
    square_rows[16] = (fix_re ^ fix_im) | ((fix_re & fix_im) << 1);
    square_rows[16][14] = ~(fix_re[14] ^ fix_im[14]);
    square_rows[16][15] = fix_re[14] | fix_im[14];
    square_rows[16] = square_rows[16] | 32'(extension_constant(8) << 1);
  end

  csa_tree #(.N(17), .W(32)) square_tree (
    .operands(square_rows),
    .sum     (square_sum),
    .carry   (square_carry)
  );

  logic                 sq_valid;
  logic [PATH_BITS-1:0] sq_path;
  logic                 sq_clear;
  logic [31:0]          sq_x;
  logic [31:0]          sq_sum;
  logic [31:0]          sq_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_valid <= 1'b0;
    end else begin
      sq_valid <= in_valid;
    end
    sq_path <= in_path;
    sq_clear <= in_clear;
    sq_x <= in_x;
    sq_sum <= square_sum;
    sq_carry <= square_carry;
  end

  // envelope and segment
  // the rounded-off low bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] energy_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] envelope_wide;
  logic [15:0] envelope;
  logic [6:0]  reached;
  logic [2:0]  segment;

  assign energy_rounded = sq_sum + sq_carry;
  assign envelope_wide = energy_rounded[31:15];
  assign envelope = envelope_wide[16] ? 16'hffff : envelope_wide[15:0];

  // usat16(rs(e, 15)) >= THR[k] exactly when e + 2^14 - THR[k] * 2^15 >= 0. The
  // compare works on the carry-save pair so that no full sum sits on the path to
  // the coefficient bank address. The pair is exact modulo 2^32 only, which is
  // enough for THR[k] >= 1 (the difference stays within +-2^31), and THR[k] = 0
  // is always reached.
  for (genvar k = 0; k < 7; k++) begin : g_compare
    logic [31:0] minus_threshold;
    logic [31:0] partial_sum;
    // only the sign of the difference is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] majority;
    logic [32:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */

    assign minus_threshold = ~{1'b0, thr[16*k +: 16], 15'd0};
    assign partial_sum = sq_sum ^ sq_carry ^ minus_threshold;
    assign majority = (sq_sum & sq_carry) | (sq_sum & minus_threshold) | (sq_carry & minus_threshold);
    assign difference = {partial_sum, 1'b1} + {majority[30:0], 1'b0, 1'b1};
    assign reached[k] = !difference[32] || (thr[16*k +: 16] == 16'd0);
  end

  always_comb begin
    segment = '0;
    for (int k = 0; k < 7; k++) begin
      segment = segment + 3'(reached[k]);
    end
  end

  assign seg_valid = sq_valid;
  assign seg_path = sq_path;
  assign seg = segment;
  assign seg_reached = reached;

  logic                 env_valid;
  logic [PATH_BITS-1:0] env_path;
  logic                 env_clear;
  logic [31:0]          env_x;
  logic [15:0]          env_m;
  logic [2:0]           env_seg;

  always_ff @(posedge clk) begin
    if (rst) begin
      env_valid <= 1'b0;
    end else begin
      env_valid <= sq_valid;
    end
    env_path <= sq_path;
    env_clear <= sq_clear;
    env_x <= sq_x;
    env_m <= envelope;
    env_seg <= segment;
  end

  // x|x|^2 and |x|^4 in carry-save form, with the carry out of the low bits resolved
  logic [17:0]       m_digits;
  logic [9:0][31:0]  m_square_rows;
  logic [31:0]       m_square_sum;
  logic [31:0]       m_square_carry;
  // only the carry out of the low bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]       m_square_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign m_digits = {2'b00, env_m};

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      m_square_rows[k] = 32'(booth_row(18'(m_digits), m_digits, k));
    end
    m_square_rows[9] = 32'(booth_fix(m_digits, 9));
  end

  csa_tree #(.N(10), .W(32)) m_square_tree (
    .operands(m_square_rows),
    .sum     (m_square_sum),
    .carry   (m_square_carry)
  );

  assign m_square_low = 16'(m_square_sum[14:0]) + 16'(m_square_carry[14:0]);

  logic [1:0][17:0]       x_digits;
  logic [1:0][8:0][31:0]  t3_rows;
  logic [1:0][31:0]       t3_sum;
  logic [1:0][31:0]       t3_carry;
  logic [1:0][15:0]       t3_low;

  for (genvar part = 0; part < 2; part++) begin : g_t3
    assign x_digits[part] = 18'(signed'(env_x[16*part +: 16]));

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        t3_rows[part][k] = 32'(booth_row(18'(m_digits), x_digits[part], k));
      end
      t3_rows[part][8] = 32'(booth_fix(x_digits[part], 8));
    end

    csa_tree #(.N(9), .W(32)) t3_tree (
      .operands(t3_rows[part]),
      .sum     (t3_sum[part]),
      .carry   (t3_carry[part])
    );

    assign t3_low[part] = 16'(t3_sum[part][14:0]) + 16'(t3_carry[part][14:0]);
  end

  logic                 t3_valid;
  logic [PATH_BITS-1:0] t3_path;
  logic                 t3_clear;
  logic [31:0]          t3_x;
  logic [2:0]           t3_seg;
  logic [16:0]          m2_high_sum;
  logic [16:0]          m2_high_carry;
  logic                 m2_low_carry;
  logic [1:0][16:0]     t3_high_sum;
  logic [1:0][16:0]     t3_high_carry;
  logic [1:0]           t3_low_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= env_valid;
    end
    t3_path <= env_path;
    t3_clear <= env_clear;
    t3_x <= env_x;
    t3_seg <= env_seg;
    m2_high_sum <= m_square_sum[31:15];
    m2_high_carry <= m_square_carry[31:15];
    m2_low_carry <= m_square_low[15];
    for (int part = 0; part < 2; part++) begin
      t3_high_sum[part] <= t3_sum[part][31:15];
      t3_high_carry[part] <= t3_carry[part][31:15];
      t3_low_carry[part] <= t3_low[part][15];
    end
  end

  // Sums with a carry in use one adder: the extra low bit pair makes the carry.
  // rs(x*m, 15) lies within +-65535, so 17 bits hold it and no saturation is needed.
  // bit 0 of each sum only makes the carry in
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] t3_re_wide;
  logic [17:0] t3_im_wide;
  logic [17:0] m2_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] t3_re;
  logic [17:0] t3_im;

  assign t3_re_wide = {t3_high_sum[0], 1'b1} + {t3_high_carry[0], t3_low_carry[0]};
  assign t3_im_wide = {t3_high_sum[1], 1'b1} + {t3_high_carry[1], t3_low_carry[1]};
  assign m2_wide = {m2_high_sum, 1'b1} + {m2_high_carry, m2_low_carry};
  assign t3_re = 18'(signed'(t3_re_wide[17:1]));
  assign t3_im = 18'(signed'(t3_im_wide[17:1]));

  // tap-n third order and its delayed taps
  logic [PATHS-1:0][35:0] t3_history_first;
  logic [PATHS-1:0][35:0] t3_history_second;
  logic [35:0] t3_last;
  logic [35:0] t3_before;

  assign t3_last = t3_clear ? '0 : t3_history_first[t3_path];
  assign t3_before = t3_clear ? '0 : t3_history_second[t3_path];

  logic                 m2_valid;
  logic [PATH_BITS-1:0] m2_path;
  logic                 m2_clear;
  logic [31:0]          m2_x;
  logic [2:0]           m2_seg;
  logic [16:0]          m2;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      t3_history_first <= '0;
      t3_history_second <= '0;
    end else begin
      a_valid <= t3_valid;
      if (t3_valid) begin
        t3_history_first[t3_path] <= {t3_im, t3_re};
        t3_history_second[t3_path] <= t3_last;
      end
    end
    a_path <= t3_path;
    a_seg <= t3_seg;
    phi_a[35:0] <= {shift_sat18(t3_im, s3[4*t3_seg +: 4]), shift_sat18(t3_re, s3[4*t3_seg +: 4])};
    phi_a[71:36] <= t3_last;
    phi_a[107:72] <= t3_before;
    m2_path <= t3_path;
    m2_clear <= t3_clear;
    m2_x <= t3_x;
    m2_seg <= t3_seg;
    m2 <= m2_wide[17:1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= t3_valid;
    end
  end

  // x|x|^4 in carry-save form
  logic [1:0][17:0]       y_digits;
  logic [1:0][8:0][32:0]  t5_rows;
  logic [1:0][32:0]       t5_sum;
  logic [1:0][32:0]       t5_carry;
  logic [1:0][15:0]       t5_low;

  for (genvar part = 0; part < 2; part++) begin : g_t5
    assign y_digits[part] = 18'(signed'(m2_x[16*part +: 16]));

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        t5_rows[part][k] = 33'(booth_row({1'b0, m2}, y_digits[part], k));
      end
      t5_rows[part][8] = 33'(booth_fix(y_digits[part], 8));
    end

    csa_tree #(.N(9), .W(33)) t5_tree (
      .operands(t5_rows[part]),
      .sum     (t5_sum[part]),
      .carry   (t5_carry[part])
    );

    assign t5_low[part] = 16'(t5_sum[part][14:0]) + 16'(t5_carry[part][14:0]);
  end

  logic                 t5_valid;
  logic [PATH_BITS-1:0] t5_path;
  logic                 t5_clear;
  logic [2:0]           t5_seg;
  logic [1:0][17:0]     t5_high_sum;
  logic [1:0][17:0]     t5_high_carry;
  logic [1:0]           t5_low_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      t5_valid <= 1'b0;
    end else begin
      t5_valid <= m2_valid;
    end
    t5_path <= m2_path;
    t5_clear <= m2_clear;
    t5_seg <= m2_seg;
    for (int part = 0; part < 2; part++) begin
      t5_high_sum[part] <= t5_sum[part][32:15];
      t5_high_carry[part] <= t5_carry[part][32:15];
      t5_low_carry[part] <= t5_low[part][15];
    end
  end

  // fifth order resolved, rs(x*m2, 15) lies within +-131068
  // bit 0 of each sum only makes the carry in
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] t5_re_wide;
  logic [18:0] t5_im_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] t5_re;
  logic [17:0] t5_im;

  assign t5_re_wide = {t5_high_sum[0], 1'b1} + {t5_high_carry[0], t5_low_carry[0]};
  assign t5_im_wide = {t5_high_sum[1], 1'b1} + {t5_high_carry[1], t5_low_carry[1]};
  assign t5_re = t5_re_wide[18:1];
  assign t5_im = t5_im_wide[18:1];

  // tap-n fifth order and its delayed taps
  logic [PATHS-1:0][35:0] t5_history_first;
  logic [PATHS-1:0][35:0] t5_history_second;
  logic [35:0] t5_last;
  logic [35:0] t5_before;

  assign t5_last = t5_clear ? '0 : t5_history_first[t5_path];
  assign t5_before = t5_clear ? '0 : t5_history_second[t5_path];

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      t5_history_first <= '0;
      t5_history_second <= '0;
    end else begin
      b_valid <= t5_valid;
      if (t5_valid) begin
        t5_history_first[t5_path] <= {t5_im, t5_re};
        t5_history_second[t5_path] <= t5_last;
      end
    end
    b_path <= t5_path;
    b_seg <= t5_seg;
    phi_b[35:0] <= {shift_sat18(t5_im, s5[4*t5_seg +: 4]), shift_sat18(t5_re, s5[4*t5_seg +: 4])};
    phi_b[71:36] <= t5_last;
    phi_b[107:72] <= t5_before;
  end

endmodule
