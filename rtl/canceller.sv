// PIM canceller datapath. A transmit beat is taken at the west flop bank, its two
// paths go through one shared basis one cycle apart, and each path's threshold
// flags are registered after the compare and counted into the coefficient bank
// address in the next cycle. Three
// complex multipliers take terms 0..2 of path 0, path 1, then terms 3..5 of path 0,
// path 1, from operand registers, and both rounded estimates enter the estimate
// FIFO eleven edges after the beat.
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
  logic [15:0] rx_look_next;

  // The receive count's enable is registered with the beat, from the pins, so the
  // FIFO lookup that it steers starts from a flop and not from two flops and a gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_counted <= 1'b0;
    end else begin
      rx_counted <= rx_tvalid & (tx_seen | tx_valid | tx_tvalid);
    end
  end

  assign rx_look_next = rx_count + 16'(rx_counted) - 16'(align);

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_count <= '0;
      rx_count <= '0;
      tx_seen <= 1'b0;
    end else begin
      tx_count <= tx_count + 16'(tx_valid);
      rx_count <= rx_count + 16'(rx_counted);
      tx_seen <= tx_seen | tx_valid;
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
  logic [9:0] stage;
  logic [6:0] stage_set;
  logic [7:0] stage_coef_valid;

  assign stage[0] = processed;
  assign stage_set[0] = tx_set;
  assign stage_coef_valid[0] = tx_coef_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage[9:1] <= '0;
    end else begin
      stage[9:1] <= stage[8:0];
    end
    stage_set[6:1] <= stage_set[5:0];
    stage_coef_valid[7:1] <= stage_coef_valid[6:0];
  end

  // FIFO push line, every enabled beat pushes eleven edges after edge 0
  logic [10:1] push_line;
  logic [10:1] push_line_valid;
  logic [10:1][15:0] push_line_num;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_line <= '0;
    end else begin
      push_line <= {push_line[9:1], tx_valid & tx_enable};
    end
    push_line_valid <= {push_line_valid[9:1], processed};
    push_line_num <= {push_line_num[9:1], tx_count};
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

  // The beat's own set is read straight from the set registers. A swap loads
  // only the set of the bank that becomes active, and no beat in flight carries
  // that set because swaps are thousands of cycles apart.
  logic         thr_select;
  logic         s3_select;
  logic         s5_select;
  logic [111:0] beat_thr;
  logic [31:0]  beat_s3;
  logic [31:0]  beat_s5;

  assign thr_select = stage[2] ? stage_set[2] : stage_set[1];
  assign s3_select = stage[4] ? stage_set[4] : stage_set[3];
  assign s5_select = stage[6] ? stage_set[6] : stage_set[5];
  assign beat_thr = thr_set[thr_select];
  assign beat_s3 = s3_set[s3_select];
  assign beat_s5 = s5_set[s5_select];

  // path 1 sample held for its turn at edge 1
  logic [31:0] path1_x;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      path1_x <= tx_data[63:32];
    end
  end

  // basis
  logic         seg_valid;
  logic         seg_path;
  logic [6:0]   seg_reached;
  logic [107:0] phi_a;
  logic [107:0] phi_b;

  // The canceller keeps its own beat pipeline, so the basis tags stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  basis #(.PATHS(2)) basis_unit (
    .clk      (clk),
    .rst      (rst),
    .in_valid (stage[0] | stage[1]),
    .in_path  (stage[1]),
    .in_clear (1'b0),
    .in_x     (stage[1] ? path1_x : tx_data[31:0]),
    .thr      (beat_thr),
    .s3       (beat_s3),
    .s5       (beat_s5),
    .seg_valid(seg_valid),
    .seg_path (seg_path),
    .seg      (),
    .seg_reached(seg_reached),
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

  // The threshold flags cross a register and are counted into the address in
  // the next cycle, so the compare and the bank's address setup are not in one
  // cycle. The coefficient word still arrives in time for the operand registers.
  logic       read_coef_valid;
  logic       read_en;
  logic       read_bank;
  logic       read_path;
  logic [6:0] read_reached;
  logic [2:0] read_segment;

  assign read_coef_valid = stage[2] ? stage_coef_valid[2] : stage_coef_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en <= 1'b0;
    end else begin
      read_en <= seg_valid & read_coef_valid;
    end
    read_bank <= stage[2] ? stage_set[2] : stage_set[1];
    read_path <= seg_path;
    read_reached <= seg_reached;
  end

  always_comb begin
    read_segment = '0;
    for (int k = 0; k < 7; k++) begin
      read_segment = read_segment + 3'(read_reached[k]);
    end
  end

  assign coef_rd_en = read_en;
  assign coef_rd_bank = read_bank;
  assign coef_rd_addr = {read_path, read_segment};

  // coefficient words of both paths
  logic [239:0] coef_path0;
  logic [239:0] coef_path1;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      coef_path0 <= coef_rd_data[239:0];
    end
    if (stage[4]) begin
      coef_path1 <= coef_rd_data[239:0];
    end
  end

  // Three complex multipliers, one term group of one path per cycle. Until the
  // first swap no word was read, and the operand select gives zero instead.
  logic [7:4]   coef_use;
  logic [119:0] coef_operand;
  logic [107:0] phi_operand;

  assign coef_use = stage[7:4] & stage_coef_valid[7:4];
  assign coef_operand = ({120{coef_use[4]}} & coef_path0[119:0])
                      | ({120{coef_use[5]}} & coef_path1[119:0])
                      | ({120{coef_use[6]}} & coef_path0[239:120])
                      | ({120{coef_use[7]}} & coef_path1[239:120]);
  assign phi_operand = (stage[6] | stage[7]) ? phi_b : phi_a;

  // operand registers
  logic [119:0] coef_operand_q;
  logic [107:0] phi_operand_q;

  always_ff @(posedge clk) begin
    coef_operand_q <= coef_operand;
    phi_operand_q <= phi_operand;
  end

  logic [2:0][W-1:0] re_sum;
  logic [2:0][W-1:0] re_carry;
  logic [2:0][W-1:0] im_sum;
  logic [2:0][W-1:0] im_carry;

  for (genvar k = 0; k < 3; k++) begin : g_mul
    cmul_cs #(.AW(20), .BW(18), .W(W), .CONJ_A(1'b0)) product (
      .a       (coef_operand_q[40*k +: 40]),
      .b       (phi_operand_q[36*k +: 36]),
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

  // Terms 0..2 of a path start its sum together with the rounding constant
  // 2^17, terms 3..5 add onto that path's partial sum two cycles later.
  logic         add_partial;
  logic [W-1:0] partial_re;
  logic [W-1:0] partial_im;
  logic [W-1:0] partial_path0_re;
  logic [W-1:0] partial_path0_im;
  logic [W-1:0] partial_path1_re;
  logic [W-1:0] partial_path1_im;
  logic [W-1:0] total_re_sum;
  logic [W-1:0] total_re_carry;
  logic [W-1:0] total_im_sum;
  logic [W-1:0] total_im_carry;

  assign add_partial = stage[8] | stage[9];
  assign partial_re = !add_partial ? W'(131072) : (stage[9] ? partial_path1_re : partial_path0_re);
  assign partial_im = !add_partial ? W'(131072) : (stage[9] ? partial_path1_im : partial_path0_im);

  csa_tree #(.N(7), .W(W)) re_total (
    .operands({re_sum_q, re_carry_q, partial_re}),
    .sum     (total_re_sum),
    .carry   (total_re_carry)
  );

  csa_tree #(.N(7), .W(W)) im_total (
    .operands({im_sum_q, im_carry_q, partial_im}),
    .sum     (total_im_sum),
    .carry   (total_im_carry)
  );

  logic [W-1:0] total_re;
  logic [W-1:0] total_im;
  logic [W-1:0] acc_re;
  logic [W-1:0] acc_im;

  /* verilator lint_off PINCONNECTEMPTY */
  prefix_adder #(.WIDTH(W)) re_final (
    .a        (total_re_sum),
    .b        (total_re_carry),
    .carry_in (1'b0),
    .sum      (total_re),
    .carry_out()
  );

  prefix_adder #(.WIDTH(W)) im_final (
    .a        (total_im_sum),
    .b        (total_im_carry),
    .carry_in (1'b0),
    .sum      (total_im),
    .carry_out()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      partial_path0_re <= total_re;
      partial_path0_im <= total_im;
    end
    if (stage[7]) begin
      partial_path1_re <= total_re;
      partial_path1_im <= total_im;
    end
    acc_re <= total_re;
    acc_im <= total_im;
  end

  // saturate, the rounding constant is already in the sum and the low bits drop
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] round_sat16(logic [W-1:0] value);
    logic [W-19:0] rounded;
    rounded = value[W-1:18];
    if (!rounded[W-19] && (rounded[W-19:15] != '0)) begin
      return 16'h7fff;
    end
    if (rounded[W-19] && (rounded[W-19:15] != '1)) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [31:0] est_path0;
  logic [31:0] est_path1;

  assign est_path1 = {round_sat16(acc_im), round_sat16(acc_re)};

  always_ff @(posedge clk) begin
    if (stage[9]) begin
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
    .push        (push_line[10]),
    .push_num    (push_line_num[10]),
    .push_valid  (push_line_valid[10]),
    .push_est    ({est_path1, est_path0}),
    .beat_taken  (rx_valid),
    .look_base_next(rx_look_next),
    .look_step   (rx_counted),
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
