// PIM canceller datapath. A transmit beat is taken at the west flop bank, its two
// paths go through one shared basis two cycles apart, and each path's segment
// addresses the coefficient bank straight from the threshold compare. Three
// complex multipliers, each used twice per path, feed a carry-save accumulator,
// and both rounded estimates enter the estimate FIFO ten edges after the beat.
// On the east side a receive beat is paired with its estimate by beat number, and
// the subtract and saturate sit alone between the input and output flop banks.
module canceller (
  input  logic         clk,
  input  logic         rst,

  input  logic [63:0]  tx_tdata,
  input  logic         tx_tvalid,
  input  logic [63:0]  rx_tdata,
  input  logic         rx_tvalid,
  output logic [63:0]  clean_tdata,
  output logic         clean_tvalid,

  input  logic         enable,
  input  logic [4:0]   align,

  input  logic         active_bank,
  input  logic         coef_valid,
  input  logic         swap,
  input  logic [111:0] swap_thr,
  input  logic [31:0]  swap_s3,
  input  logic [31:0]  swap_s5,

  output logic         coef_rd_en,
  output logic         coef_rd_bank,
  output logic [3:0]   coef_rd_addr,
  // bits 255:240 of a coefficient word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] coef_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         unmatched_inc,
  output logic         overrun_inc,

  output logic         tx_beat_valid,
  output logic [63:0]  tx_beat_data,
  output logic [15:0]  tx_beat_num,
  output logic         rx_beat_valid,
  output logic [63:0]  rx_beat_data,
  output logic [15:0]  rx_beat_num
);

  localparam int W = 41;

  // west input flop bank
  logic [63:0] tx_data;
  logic        tx_valid;
  logic        tx_enable;
  logic        tx_set;
  logic        tx_coef_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= tx_tvalid;
    end
    tx_data <= tx_tdata;
    tx_enable <= enable;
    tx_set <= active_bank;
    tx_coef_valid <= coef_valid;
  end

  // east input flop bank
  logic [63:0] rx_data;
  logic        rx_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= rx_tvalid;
    end
    rx_data <= rx_tdata;
  end

  // beat counters
  logic [15:0] tx_count;
  logic [15:0] rx_count;
  logic        tx_seen;
  logic        rx_counted;
  logic [5:0]  rx_look;

  assign rx_counted = rx_valid & (tx_seen | tx_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_count <= '0;
      rx_count <= '0;
      tx_seen <= 1'b0;
      rx_look <= '0;
    end else begin
      tx_count <= tx_count + 16'(tx_valid);
      rx_count <= rx_count + 16'(rx_counted);
      tx_seen <= tx_seen | tx_valid;
      rx_look <= rx_count[5:0] + 6'(rx_counted) - {1'b0, align};
    end
  end

  assign tx_beat_valid = tx_valid;
  assign tx_beat_data = tx_data;
  assign tx_beat_num = tx_count;

  // overrun check, one processed beat per four cycles
  logic [2:0] since_processed;
  logic       gap_ok;
  logic       processed;
  logic       overrun;

  assign gap_ok = (since_processed == 3'd4);
  assign processed = tx_valid & tx_enable & gap_ok;
  assign overrun = tx_valid & tx_enable & !gap_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_processed <= 3'd4;
      overrun_inc <= 1'b0;
    end else begin
      if (processed) begin
        since_processed <= 3'd1;
      end else if (!gap_ok) begin
        since_processed <= since_processed + 3'd1;
      end
      overrun_inc <= overrun;
    end
  end

  // beat pipeline, stage[e] is high in the cycle after edge e
  logic [8:0] stage;
  logic [3:0] stage_set;
  logic [4:0] stage_coef_valid;

  assign stage[0] = processed;
  assign stage_set[0] = tx_set;
  assign stage_coef_valid[0] = tx_coef_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage[8:1] <= '0;
    end else begin
      stage[8:1] <= stage[7:0];
    end
    stage_set[3:1] <= stage_set[2:0];
    stage_coef_valid[4:1] <= stage_coef_valid[3:0];
  end

  // FIFO push line, every enabled beat pushes ten edges after edge 0
  logic [9:1] push_line;
  logic [9:1] push_line_valid;
  logic [9:1][5:0] push_line_num;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_line <= '0;
    end else begin
      push_line <= {push_line[8:1], tx_valid & tx_enable};
    end
    push_line_valid <= {push_line_valid[8:1], processed};
    push_line_num <= {push_line_num[8:1], tx_count[5:0]};
  end

  // threshold and shift sets, loaded at swap for the new active bank
  logic [1:0][111:0] thr_set;
  logic [1:0][31:0]  s3_set;
  logic [1:0][31:0]  s5_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      thr_set <= {224{1'b1}};
      s3_set <= '0;
      s5_set <= '0;
    end else if (swap) begin
      thr_set[!active_bank] <= swap_thr;
      s3_set[!active_bank] <= swap_s3;
      s5_set[!active_bank] <= swap_s5;
    end
  end

  // The thresholds serve both paths of a beat (edges 1 to 4), the shifts are
  // loaded later because path 1 still shifts after the next beat's edge 1.
  logic [111:0] beat_thr;
  logic [31:0]  beat_s3;
  logic [31:0]  beat_s5;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      beat_thr <= thr_set[stage_set[0]];
    end
    if (stage[2]) begin
      beat_s3 <= s3_set[stage_set[2]];
    end
    if (stage[3]) begin
      beat_s5 <= s5_set[stage_set[3]];
    end
  end

  // path 1 sample held for its turn at edge 2
  logic [31:0] path1_x;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      path1_x <= tx_data[63:32];
    end
  end

  // basis
  logic         seg_valid;
  logic         seg_path;
  logic [2:0]   seg;
  logic [107:0] phi_a;
  logic [107:0] phi_b;

  // The canceller keeps its own beat pipeline, so the basis tags stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  basis #(.PATHS(2)) basis_unit (
    .clk      (clk),
    .rst      (rst),
    .in_valid (stage[0] | stage[2]),
    .in_path  (stage[2]),
    .in_clear (1'b0),
    .in_x     (stage[2] ? path1_x : tx_data[31:0]),
    .thr      (beat_thr),
    .s3       (beat_s3),
    .s5       (beat_s5),
    .seg_valid(seg_valid),
    .seg_path (seg_path),
    .seg      (seg),
    .a_valid  (),
    .a_path   (),
    .a_seg    (),
    .phi_a    (phi_a),
    .b_valid  (),
    .b_path   (),
    .b_seg    (),
    .phi_b    (phi_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // coefficient read straight from the compare
  logic read_coef_valid;

  assign read_coef_valid = stage[3] ? stage_coef_valid[3] : stage_coef_valid[1];
  assign coef_rd_en = seg_valid & read_coef_valid;
  assign coef_rd_bank = stage[3] ? stage_set[3] : stage_set[1];
  assign coef_rd_addr = {seg_path, seg};

  // coefficient words, zero until the first swap
  logic [239:0] coef_word;
  logic [119:0] coef_high;
  logic         word_coef_valid;

  assign word_coef_valid = stage[4] ? stage_coef_valid[4] : stage_coef_valid[2];

  always_ff @(posedge clk) begin
    if (stage[2] | stage[4]) begin
      coef_word <= word_coef_valid ? coef_rd_data[239:0] : '0;
    end
    if (stage[3] | stage[5]) begin
      coef_high <= coef_word[239:120];
    end
  end

  // three complex multipliers, terms 0..2 then 3..5
  logic         second_half;
  logic [119:0] coef_operand;
  logic [107:0] phi_operand;

  assign second_half = stage[5] | stage[7];
  assign coef_operand = second_half ? coef_high : coef_word[119:0];
  assign phi_operand = second_half ? phi_b : phi_a;

  logic [2:0][W-1:0] re_sum;
  logic [2:0][W-1:0] re_carry;
  logic [2:0][W-1:0] im_sum;
  logic [2:0][W-1:0] im_carry;

  for (genvar k = 0; k < 3; k++) begin : g_mul
    cmul_cs #(.AW(20), .BW(18), .W(W), .CONJ_A(1'b0)) product (
      .a       (coef_operand[40*k +: 40]),
      .b       (phi_operand[36*k +: 36]),
      .re_sum  (re_sum[k]),
      .re_carry(re_carry[k]),
      .im_sum  (im_sum[k]),
      .im_carry(im_carry[k])
    );
  end

  logic [2:0][W-1:0] re_sum_q;
  logic [2:0][W-1:0] re_carry_q;
  logic [2:0][W-1:0] im_sum_q;
  logic [2:0][W-1:0] im_carry_q;

  always_ff @(posedge clk) begin
    re_sum_q <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q <= im_sum;
    im_carry_q <= im_carry;
  end

  // pre-add and sum
  logic         add_previous;
  logic [W-1:0] acc_re;
  logic [W-1:0] acc_im;
  logic [W-1:0] total_re_sum;
  logic [W-1:0] total_re_carry;
  logic [W-1:0] total_im_sum;
  logic [W-1:0] total_im_carry;

  assign add_previous = stage[6] | stage[8];

  csa_tree #(.N(7), .W(W)) re_total (
    .operands({re_sum_q, re_carry_q, add_previous ? acc_re : '0}),
    .sum     (total_re_sum),
    .carry   (total_re_carry)
  );

  csa_tree #(.N(7), .W(W)) im_total (
    .operands({im_sum_q, im_carry_q, add_previous ? acc_im : '0}),
    .sum     (total_im_sum),
    .carry   (total_im_carry)
  );

  always_ff @(posedge clk) begin
    acc_re <= total_re_sum + total_re_carry;
    acc_im <= total_im_sum + total_im_carry;
  end

  // round and saturate
  function automatic logic [15:0] round_sat16(logic [W-1:0] value);
    logic signed [W-1:0] rounded;
    rounded = (signed'(value) + W'(131072)) >>> 18;
    if (rounded > W'(32767)) begin
      return 16'h7fff;
    end
    if (rounded < -W'(32768)) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic [31:0] est_path0;
  logic [31:0] est_path1;

  assign est_path1 = {round_sat16(acc_im), round_sat16(acc_re)};

  always_ff @(posedge clk) begin
    if (stage[7]) begin
      est_path0 <= {round_sat16(acc_im), round_sat16(acc_re)};
    end
  end

  // estimate FIFO at the east edge
  logic        match_enable;
  logic        match_hit;
  logic [63:0] match_est;

  est_fifo fifo (
    .clk         (clk),
    .rst         (rst),
    .push        (push_line[9]),
    .push_num    (push_line_num[9]),
    .push_valid  (push_line_valid[9]),
    .push_est    ({est_path1, est_path0}),
    .beat_taken  (rx_valid),
    .look_num    (rx_look + 6'(rx_counted)),
    .look_enable (enable),
    .match_enable(match_enable),
    .match_hit   (match_hit),
    .match_est   (match_est)
  );

  assign rx_beat_valid = rx_counted;
  assign rx_beat_data = rx_data;
  assign rx_beat_num = rx_count;
  assign unmatched_inc = rx_valid & match_enable & !match_hit;

  // subtract and saturate, output flop bank
  function automatic logic [15:0] sub_sat16(logic [15:0] minuend, logic [15:0] subtrahend);
    logic signed [16:0] difference;
    difference = 17'(signed'(minuend)) - 17'(signed'(subtrahend));
    if (difference[16] != difference[15]) begin
      return difference[16] ? 16'h8000 : 16'h7fff;
    end
    return difference[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      clean_tvalid <= 1'b0;
    end else begin
      clean_tvalid <= rx_valid;
    end
    for (int part = 0; part < 4; part++) begin
      clean_tdata[16*part +: 16] <= sub_sat16(rx_data[16*part +: 16], match_est[16*part +: 16]);
    end
  end

endmodule
