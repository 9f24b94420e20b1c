// Binary32 multiplier with round to nearest even and flush to zero, three stages (tree, add and rounding decision, round)
module fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam int LEVELS = 7;
  localparam int ROWS [0:LEVELS] = '{24, 16, 11, 8, 6, 4, 3, 2};

  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [47:0] tree [0:LEVELS][0:23];
  logic [47:0] sum_q;
  logic [47:0] carry_q;
  logic        sign_q;
  logic        zero_q;
  logic signed [9:0] exp_q;

  assign mant_a = {a[30:23] != 8'd0, a[22:0]};
  assign mant_b = {b[30:23] != 8'd0, b[22:0]};

  // partial products and carry-save tree
  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int r = 0; r < 24; r++) begin
        tree[l][r] = 48'd0;
      end
    end
    for (int r = 0; r < 24; r++) begin
      tree[0][r] = mant_b[r] ? (48'(mant_a) << r) : 48'd0;
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < 8; g++) begin
        if (g < ROWS[l] / 3) begin
          tree[l + 1][2 * g] = tree[l][3 * g] ^ tree[l][3 * g + 1] ^ tree[l][3 * g + 2];
          tree[l + 1][2 * g + 1] = ((tree[l][3 * g] & tree[l][3 * g + 1])
                                  | (tree[l][3 * g] & tree[l][3 * g + 2])
                                  | (tree[l][3 * g + 1] & tree[l][3 * g + 2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < ROWS[l] % 3) begin
          tree[l + 1][2 * (ROWS[l] / 3) + r] = tree[l][3 * (ROWS[l] / 3) + r];
        end
      end
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    sum_q <= tree[LEVELS][0];
    carry_q <= tree[LEVELS][1];
    sign_q <= a[31] ^ b[31];
    zero_q <= (a[30:23] == 8'd0) || (b[30:23] == 8'd0);
    exp_q <= 10'(a[30:23]) + 10'(b[30:23]) - 10'sd127;
  end

  // stage 2: carry-propagate add and rounding decision
  logic [47:0] product;
  logic        product_carry;
  logic [23:0] mant;
  logic        guard;
  logic        sticky;
  logic        round_up;

  prefix_adder #(.WIDTH(48)) final_adder (
    .a(sum_q),
    .b(carry_q),
    .carry_in(1'b0),
    .sum(product),
    .carry_out(product_carry)
  );

  always_comb begin
    if (product[47]) begin
      mant = product[47:24];
      guard = product[23];
      sticky = |product[22:0];
    end else begin
      mant = product[46:23];
      guard = product[22];
      sticky = |product[21:0];
    end
    round_up = guard & (sticky | mant[0]);
  end

  logic        sign_r;
  logic        zero_r;
  logic signed [9:0] exp_r;
  logic [23:0] mant_r;
  logic        round_r;

  always_ff @(posedge clk) begin
    sign_r <= sign_q;
    zero_r <= zero_q;
    exp_r <= exp_q + 10'(product[47]);
    mant_r <= mant;
    round_r <= round_up;
  end

  // stage 3: round and pack
  logic [24:0] rounded;
  logic signed [9:0] exp_final;
  logic [31:0] result;

  prefix_adder #(.WIDTH(24)) round_adder (
    .a(mant_r),
    .b(24'd0),
    .carry_in(round_r),
    .sum(rounded[23:0]),
    .carry_out(rounded[24])
  );

  always_comb begin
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
