// Basis terms of transmit samples: envelope |x|^2, segment, and x|x|^2, x|x|^4
// at taps n, n-1 and n-2, one sample per cycle with a path tag. The delayed
// taps come from a per-path history of unscaled terms, and only the tap-n terms
// take the segment's shift. The segment leaves combinationally from the compare
// stage, the third-order group two cycles later and the fifth-order group one
// cycle after that.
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

  output logic                 a_valid,
  output logic [PATH_BITS-1:0] a_path,
  output logic [2:0]           a_seg,
  output logic [107:0]         phi_a,

  output logic                 b_valid,
  output logic [PATH_BITS-1:0] b_path,
  output logic [2:0]           b_seg,
  output logic [107:0]         phi_b
);

  function automatic logic [17:0] sat18(logic signed [35:0] value);
    if (value > 36'sd131071) begin
      return 18'h1ffff;
    end
    if (value < -36'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // sat18(v << s) for s in 0..15
  function automatic logic [17:0] shift_sat18(logic [17:0] value, logic [3:0] amount);
    logic signed [35:0] wide;
    wide = 36'(signed'(value)) <<< amount;
    return sat18(wide);
  endfunction

  // sat18(rs(x * m, 15)) with m unsigned up to 17 bits
  function automatic logic [17:0] scale_round(logic signed [15:0] x, logic [16:0] m);
    logic signed [34:0] product;
    logic signed [35:0] rounded;
    product = 35'(x) * $signed({18'd0, m});
    rounded = (36'(product) + 36'sd16384) >>> 15;
    return sat18(rounded);
  endfunction

  // squares
  logic                 sq_valid;
  logic [PATH_BITS-1:0] sq_path;
  logic                 sq_clear;
  logic [31:0]          sq_x;
  logic [30:0]          sq_re;
  logic [30:0]          sq_im;
  logic signed [15:0]   in_re;
  logic signed [15:0]   in_im;
  logic [30:0]          in_re_square;
  logic [30:0]          in_im_square;

  assign in_re = in_x[15:0];
  assign in_im = in_x[31:16];
  assign in_re_square = 31'(32'(in_re * in_re));
  assign in_im_square = 31'(32'(in_im * in_im));

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_valid <= 1'b0;
    end else begin
      sq_valid <= in_valid;
    end
    sq_path <= in_path;
    sq_clear <= in_clear;
    sq_x <= in_x;
    sq_re <= in_re_square;
    sq_im <= in_im_square;
  end

  // envelope and segment
  logic [31:0] energy;
  logic [16:0] energy_rounded;
  logic [15:0] envelope;
  logic [2:0]  segment;
  assign energy = 32'(sq_re) + 32'(sq_im);
  assign energy_rounded = 17'((33'(energy) + 33'd16384) >> 15);
  assign envelope = energy_rounded[16] ? 16'hffff : energy_rounded[15:0];

  always_comb begin
    segment = '0;
    for (int k = 0; k < 7; k++) begin
      segment = segment + 3'(envelope >= thr[16*k +: 16]);
    end
  end

  assign seg_valid = sq_valid;
  assign seg_path = sq_path;
  assign seg = segment;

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

  // third order and |x|^4
  logic [16:0] m_square_rounded;

  assign m_square_rounded = 17'((33'(env_m) * 33'(env_m) + 33'd16384) >> 15);

  logic                 t3_valid;
  logic [PATH_BITS-1:0] t3_path;
  logic                 t3_clear;
  logic [31:0]          t3_x;
  logic [2:0]           t3_seg;
  logic [16:0]          t3_m2;
  logic [17:0]          t3_re;
  logic [17:0]          t3_im;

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
    t3_m2 <= m_square_rounded;
    t3_re <= scale_round(env_x[15:0], {1'b0, env_m});
    t3_im <= scale_round(env_x[31:16], {1'b0, env_m});
  end

  // tap-n third order, delayed taps, fifth order
  logic [PATHS-1:0][35:0] t3_history_first;
  logic [PATHS-1:0][35:0] t3_history_second;
  logic [35:0] t3_last;
  logic [35:0] t3_before;

  assign t3_last = t3_clear ? '0 : t3_history_first[t3_path];
  assign t3_before = t3_clear ? '0 : t3_history_second[t3_path];

  logic [PATH_BITS-1:0] t5_path;
  logic                 t5_clear;
  logic [2:0]           t5_seg;
  logic [17:0]          t5_re;
  logic [17:0]          t5_im;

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
    t5_path <= t3_path;
    t5_clear <= t3_clear;
    t5_seg <= t3_seg;
    t5_re <= scale_round(t3_x[15:0], t3_m2);
    t5_im <= scale_round(t3_x[31:16], t3_m2);
  end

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
      b_valid <= a_valid;
      if (a_valid) begin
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
