// Accumulator lane: one pass over the 256 captured samples per entry, for each
// of its paths and entries in turn, with passes back to back so that all lanes
// read the capture buffers in lockstep. Each sample goes through its own basis
// (history restarted at the pass start), the entry's product is rounded and
// added into address {segment, entry} of the bank by read-modify-write.
// Consecutive samples often hit the same address, so the lane forwards the sum
// it is writing to the next read of that address. A pulse marks the last write
// of path 0, after which the solver may read that path's banks.
module acc_lane #(
  parameter int PATH_FIRST = 0,
  parameter int PATH_LAST = 0,
  parameter int ENTRY_FIRST = 0,
  parameter int ENTRY_LAST = 26
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [111:0] thr,
  input  logic [31:0]  s3,
  input  logic [31:0]  s5,
  output logic         done,
  output logic         path0_done,

  output logic         cap_rd_en,
  output logic [7:0]   cap_rd_addr,
  input  logic [63:0]  cap_rd_tx,
  input  logic [63:0]  cap_rd_rx,

  output logic         bank_ren,
  output logic [6:0]   bank_raddr,
  output logic         bank_wen,
  output logic [6:0]   bank_waddr,
  output logic [63:0]  bank_wdata,
  output logic         bank_b,
  output logic         bank_path,
  input  logic [63:0]  bank_rdata
);

  localparam int W = 38;

  // pass sequencer
  logic       running;
  logic [7:0] sample;
  logic [4:0] entry;
  logic       path;
  logic       last_pass;

  assign last_pass = (entry == 5'(ENTRY_LAST)) && (path == 1'(PATH_LAST));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      sample <= '0;
      entry <= 5'(ENTRY_FIRST);
      path <= 1'(PATH_FIRST);
    end else if (start && !running) begin
      running <= 1'b1;
      sample <= '0;
      entry <= 5'(ENTRY_FIRST);
      path <= 1'(PATH_FIRST);
    end else if (running) begin
      sample <= sample + 8'd1;
      if (sample == 8'd255) begin
        if (last_pass) begin
          running <= 1'b0;
        end else if (entry == 5'(ENTRY_LAST)) begin
          entry <= 5'(ENTRY_FIRST);
          path <= path + 1'b1;
        end else begin
          entry <= entry + 5'd1;
        end
      end
    end
  end

  assign cap_rd_en = running;
  assign cap_rd_addr = sample;

  // sample tags, read data arrives one cycle after the address
  logic       read_valid;
  logic       read_first;
  logic       read_use;
  logic       read_last;
  logic [4:0] read_entry;
  logic       read_path;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= running;
    end
    read_first <= (sample == 8'd0);
    read_use <= (sample >= 8'd2);
    read_last <= (entry == 5'(ENTRY_LAST)) && (sample == 8'd255);
    read_entry <= entry;
    read_path <= path;
  end

  // sample register, edge 0 of the lane pipeline
  logic        x_valid;
  logic        x_first;
  logic [31:0] x_sample;
  logic [31:0] y_sample;

  // tags travel with the sample, index e is the sample after edge e
  logic [8:0]       tag_use;
  logic [8:0]       tag_last;
  logic [8:0][4:0]  tag_entry;
  logic [8:0]       tag_path;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      tag_use <= '0;
      tag_last <= '0;
    end else begin
      x_valid <= read_valid;
      tag_use <= {tag_use[7:0], read_valid & read_use};
      tag_last <= {tag_last[7:0], read_valid & read_last};
    end
    x_first <= read_first;
    x_sample <= read_path ? cap_rd_tx[63:32] : cap_rd_tx[31:0];
    y_sample <= read_path ? cap_rd_rx[63:32] : cap_rd_rx[31:0];
    tag_entry <= {tag_entry[7:0], read_entry};
    tag_path <= {tag_path[7:0], read_path};
  end

  // basis, history restarted with sample 0
  logic [107:0] phi_a;
  logic [2:0]   b_seg;
  logic [107:0] phi_b;

  // Every tag travels in the lane's own pipeline, so the basis tags stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  basis #(.PATHS(1)) basis_unit (
    .clk      (clk),
    .rst      (rst),
    .in_valid (x_valid),
    .in_path  (1'b0),
    .in_clear (x_first),
    .in_x     (x_sample),
    .thr      (thr),
    .s3       (s3),
    .s5       (s5),
    .seg_valid(),
    .seg_path (),
    .seg      (),
    .seg_reached(),
    .a_valid  (),
    .a_path   (),
    .a_seg    (),
    .phi_a    (phi_a),
    .b_valid  (),
    .b_path   (),
    .b_seg    (b_seg),
    .phi_b    (phi_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // receive sample delayed to the fifth-order output (edge 6)
  logic [5:0][31:0] y_delay;

  always_ff @(posedge clk) begin
    y_delay <= {y_delay[4:0], y_sample};
  end

  // entry decode at edge 4
  logic [2:0] row_at_a;
  logic [2:0] column_at_a;

  always_comb begin
    logic [4:0] e;
    e = tag_entry[4];
    row_at_a = 3'd0;
    column_at_a = 3'd0;
    if (e >= 5'd21) begin
      row_at_a = 3'(e - 5'd21);
      column_at_a = 3'd6;
    end else if (e >= 5'd20) begin
      row_at_a = 3'd5;
      column_at_a = 3'(e - 5'd15);
    end else if (e >= 5'd18) begin
      row_at_a = 3'd4;
      column_at_a = 3'(e - 5'd14);
    end else if (e >= 5'd15) begin
      row_at_a = 3'd3;
      column_at_a = 3'(e - 5'd12);
    end else if (e >= 5'd11) begin
      row_at_a = 3'd2;
      column_at_a = 3'(e - 5'd9);
    end else if (e >= 5'd6) begin
      row_at_a = 3'd1;
      column_at_a = 3'(e - 5'd5);
    end else begin
      row_at_a = 3'd0;
      column_at_a = 3'(e);
    end
  end

  // operand select, the third-order group is two cycles early so it is held twice
  logic [2:0]  row_early;
  logic [2:0]  column_early;
  logic [35:0] row_first;
  logic [35:0] column_first;
  logic [2:0]  row;
  logic [2:0]  column;
  logic [35:0] row_held;
  logic [35:0] column_held;

  always_ff @(posedge clk) begin
    row_early <= row_at_a;
    column_early <= column_at_a;
    row_first <= phi_a[36*(32'(row_at_a) % 3) +: 36];
    column_first <= phi_a[36*(32'(column_at_a) % 3) +: 36];
    row <= row_early;
    column <= column_early;
    row_held <= row_first;
    column_held <= column_first;
  end

  logic [35:0] row_term;
  logic [35:0] column_term;
  logic [31:0] y_now;

  assign y_now = y_delay[5];
  assign row_term = (row < 3'd3) ? row_held : phi_b[36*(32'(row) - 3) +: 36];

  always_comb begin
    if (column == 3'd6) begin
      column_term = {{2{y_now[31]}}, y_now[31:16], {2{y_now[15]}}, y_now[15:0]};
    end else if (column < 3'd3) begin
      column_term = column_held;
    end else begin
      column_term = phi_b[36*(32'(column) - 3) +: 36];
    end
  end

  // operand registers, so the multiplier starts from flops
  logic [35:0] row_operand;
  logic [35:0] column_operand;
  logic [2:0]  operand_segment;
  logic        operand_correlation;

  always_ff @(posedge clk) begin
    row_operand <= row_term;
    column_operand <= column_term;
    operand_segment <= b_seg;
    operand_correlation <= (column == 3'd6);
  end

  // conj(phi_row) * column term, carry-save at edge 8
  logic [W-1:0] re_sum;
  logic [W-1:0] re_carry;
  logic [W-1:0] im_sum;
  logic [W-1:0] im_carry;

  cmul_cs #(.AW(18), .BW(18), .W(W), .CONJ_A(1'b1)) product (
    .a       (row_operand),
    .b       (column_operand),
    .re_sum  (re_sum),
    .re_carry(re_carry),
    .im_sum  (im_sum),
    .im_carry(im_carry)
  );

  logic [W-1:0] re_sum_q;
  logic [W-1:0] re_carry_q;
  logic [W-1:0] im_sum_q;
  logic [W-1:0] im_carry_q;
  logic [2:0]   segment_q;
  logic         correlation_q;

  always_ff @(posedge clk) begin
    re_sum_q <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q <= im_sum;
    im_carry_q <= im_carry;
    segment_q <= operand_segment;
    correlation_q <= operand_correlation;
  end

  // add and round at edge 9, p entries by 10 bits, G entries by 12; the rounding
  // constant joins the carry-save pair so that one adder does both
  logic [W-1:0] round_constant;
  logic [W-1:0] round_re_sum;
  logic [W-1:0] round_re_carry;
  logic [W-1:0] round_im_sum;
  logic [W-1:0] round_im_carry;
  logic [W-1:0] full_re;
  logic [W-1:0] full_im;

  assign round_constant = correlation_q ? W'(512) : W'(2048);

  csa_tree #(.N(3), .W(W)) re_round (
    .operands({re_sum_q, re_carry_q, round_constant}),
    .sum     (round_re_sum),
    .carry   (round_re_carry)
  );

  csa_tree #(.N(3), .W(W)) im_round (
    .operands({im_sum_q, im_carry_q, round_constant}),
    .sum     (round_im_sum),
    .carry   (round_im_carry)
  );

  assign full_re = round_re_sum + round_re_carry;
  assign full_im = round_im_sum + round_im_carry;

  function automatic logic [31:0] round_shift(logic [W-1:0] value, logic correlation);
    if (correlation) begin
      return 32'(signed'(value) >>> 10);
    end
    return 32'(signed'(value) >>> 12);
  endfunction

  // bank address, read issued at edge 9
  logic [4:0] entry_at_8;
  logic [3:0] entry_in_bank;
  logic       entry_high;

  assign entry_at_8 = tag_entry[8];
  assign entry_high = (entry_at_8 >= 5'd14);
  assign entry_in_bank = 4'(entry_high ? entry_at_8 - 5'd14 : entry_at_8);

  logic        read_issue;
  logic [6:0]  read_addr;
  logic        read_b;
  logic        read_path_q;
  logic        read_done;
  logic [31:0] add_re;
  logic [31:0] add_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_issue <= tag_use[8];
      read_done <= tag_last[8];
    end
    read_addr <= {segment_q, entry_in_bank};
    read_b <= entry_high;
    read_path_q <= tag_path[8];
    add_re <= round_shift(full_re, correlation_q);
    add_im <= round_shift(full_im, correlation_q);
  end

  // Read-modify-write in two steps per part: the low 16 bits are added in the
  // cycle the bank word arrives, the high 16 bits with the registered carry one
  // cycle later, and the word is written then. Only the low adder follows the
  // bank's read data, so the loop through the bank is half an adder. A read sees
  // neither of the two sums still in flight, so both are forwarded, the newer
  // one first.
  logic        low_issue;
  logic [6:0]  low_addr;
  logic        low_b;
  logic        low_path;
  logic        low_last;
  logic        high_issue;
  logic [6:0]  high_addr;
  logic        high_b;
  logic        high_path;
  logic        high_last;
  logic        forward_newer;
  logic        forward_older;
  logic [31:0] add_re_q;
  logic [31:0] add_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_issue <= 1'b0;
      high_issue <= 1'b0;
      low_last <= 1'b0;
      high_last <= 1'b0;
      done <= 1'b0;
      path0_done <= 1'b0;
    end else begin
      low_issue <= read_issue;
      high_issue <= low_issue;
      low_last <= read_done;
      high_last <= low_last;
      done <= high_issue & high_last & (high_path == 1'(PATH_LAST));
      path0_done <= high_issue & high_last & (high_path == 1'b0);
    end
    low_addr <= read_addr;
    low_b <= read_b;
    low_path <= read_path_q;
    high_addr <= low_addr;
    high_b <= low_b;
    high_path <= low_path;
    forward_newer <= low_issue && read_issue && (low_addr == read_addr) && (low_b == read_b)
                     && (low_path == read_path_q);
    forward_older <= high_issue && read_issue && (high_addr == read_addr) && (high_b == read_b)
                     && (high_path == read_path_q);
    add_re_q <= add_re;
    add_im_q <= add_im;
  end

  // low halves, from the bank word or a forwarded sum
  logic [31:0] written;
  logic [15:0] written_high_re;
  logic [15:0] written_high_im;
  logic [31:0] low_q;
  logic [15:0] read_low_re;
  logic [15:0] read_low_im;
  logic        read_carry_re;
  logic        read_carry_im;
  logic [15:0] forward_base_re;
  logic [15:0] forward_base_im;
  logic [16:0] forward_low_re;
  logic [16:0] forward_low_im;
  logic        use_forward;
  logic [15:0] low_re;
  logic [15:0] low_im;
  logic        carry_re;
  logic        carry_im;

  prefix_adder #(.WIDTH(16)) read_add_re (
    .a        (bank_rdata[15:0]),
    .b        (add_re_q[15:0]),
    .carry_in (1'b0),
    .sum      (read_low_re),
    .carry_out(read_carry_re)
  );

  prefix_adder #(.WIDTH(16)) read_add_im (
    .a        (bank_rdata[47:32]),
    .b        (add_im_q[15:0]),
    .carry_in (1'b0),
    .sum      (read_low_im),
    .carry_out(read_carry_im)
  );

  assign use_forward = forward_newer | forward_older;
  assign forward_base_re = forward_newer ? low_q[15:0] : written[15:0];
  assign forward_base_im = forward_newer ? low_q[31:16] : written[31:16];
  assign forward_low_re = {1'b0, forward_base_re} + {1'b0, add_re_q[15:0]};
  assign forward_low_im = {1'b0, forward_base_im} + {1'b0, add_im_q[15:0]};
  assign {carry_re, low_re} = use_forward ? forward_low_re : {read_carry_re, read_low_re};
  assign {carry_im, low_im} = use_forward ? forward_low_im : {read_carry_im, read_low_im};

  // The high base is chosen here unless the newest sum is forwarded, whose high
  // half only exists in the next cycle.
  logic [15:0] high_base_re;
  logic [15:0] high_base_im;
  logic        high_forward;
  logic        carry_re_q;
  logic        carry_im_q;
  logic [15:0] add_high_re;
  logic [15:0] add_high_im;

  always_ff @(posedge clk) begin
    low_q <= {low_im, low_re};
    carry_re_q <= carry_re;
    carry_im_q <= carry_im;
    high_base_re <= forward_older ? written_high_re : bank_rdata[31:16];
    high_base_im <= forward_older ? written_high_im : bank_rdata[63:48];
    high_forward <= forward_newer;
    add_high_re <= add_re_q[31:16];
    add_high_im <= add_im_q[31:16];
  end

  // high halves and the written word
  logic [15:0] high_re;
  logic [15:0] high_im;

  assign high_re = (high_forward ? written_high_re : high_base_re) + add_high_re + 16'(carry_re_q);
  assign high_im = (high_forward ? written_high_im : high_base_im) + add_high_im + 16'(carry_im_q);

  always_ff @(posedge clk) begin
    written <= low_q;
    written_high_re <= high_re;
    written_high_im <= high_im;
  end

  assign bank_ren = read_issue;
  assign bank_raddr = read_addr;
  assign bank_wen = high_issue;
  assign bank_waddr = high_addr;
  assign bank_wdata = {high_im, low_q[31:16], high_re, low_q[15:0]};
  assign bank_b = read_issue ? read_b : high_b;
  assign bank_path = read_issue ? read_path_q : high_path;

endmodule
