// Accumulator lane: one pass over the 256 captured samples per entry, for each
// of its paths and entries in turn, with passes back to back so that all lanes
// read the capture buffers in lockstep. Each sample goes through its own basis
// (history restarted at the pass start), the entry's product is rounded and
// added into address {segment, entry} of the bank by read-modify-write.
// Consecutive samples often hit the same address, so the lane forwards the sum
// it is writing to the next read of that address.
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
    read_last <= last_pass && (sample == 8'd255);
    read_entry <= entry;
    read_path <= path;
  end

  // sample register, edge 0 of the lane pipeline
  logic        x_valid;
  logic        x_first;
  logic [31:0] x_sample;
  logic [31:0] y_sample;

  // tags travel with the sample, index e is the sample after edge e
  logic [6:0]       tag_use;
  logic [6:0]       tag_last;
  logic [6:0][4:0]  tag_entry;
  logic [6:0]       tag_path;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      tag_use <= '0;
      tag_last <= '0;
    end else begin
      x_valid <= read_valid;
      tag_use <= {tag_use[5:0], read_valid & read_use};
      tag_last <= {tag_last[5:0], read_valid & read_last};
    end
    x_first <= read_first;
    x_sample <= read_path ? cap_rd_tx[63:32] : cap_rd_tx[31:0];
    y_sample <= read_path ? cap_rd_rx[63:32] : cap_rd_rx[31:0];
    tag_entry <= {tag_entry[5:0], read_entry};
    tag_path <= {tag_path[5:0], read_path};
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

  // receive sample delayed to the basis output (edge 5)
  logic [4:0][31:0] y_delay;

  always_ff @(posedge clk) begin
    y_delay <= {y_delay[3:0], y_sample};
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

  // operand select, the third-order group is one cycle early so it is held once
  logic [2:0]  row;
  logic [2:0]  column;
  logic [35:0] row_early;
  logic [35:0] column_early;

  always_ff @(posedge clk) begin
    row <= row_at_a;
    column <= column_at_a;
    row_early <= phi_a[36*(32'(row_at_a) % 3) +: 36];
    column_early <= phi_a[36*(32'(column_at_a) % 3) +: 36];
  end

  logic [35:0] row_term;
  logic [35:0] column_term;
  logic [31:0] y_now;

  assign y_now = y_delay[4];
  assign row_term = (row < 3'd3) ? row_early : phi_b[36*(32'(row) - 3) +: 36];

  always_comb begin
    if (column == 3'd6) begin
      column_term = {{2{y_now[31]}}, y_now[31:16], {2{y_now[15]}}, y_now[15:0]};
    end else if (column < 3'd3) begin
      column_term = column_early;
    end else begin
      column_term = phi_b[36*(32'(column) - 3) +: 36];
    end
  end

  // conj(phi_row) * column term, carry-save at edge 6
  logic [W-1:0] re_sum;
  logic [W-1:0] re_carry;
  logic [W-1:0] im_sum;
  logic [W-1:0] im_carry;

  cmul_cs #(.AW(18), .BW(18), .W(W), .CONJ_A(1'b1)) product (
    .a       (row_term),
    .b       (column_term),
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
    segment_q <= b_seg;
    correlation_q <= (column == 3'd6);
  end

  // add and round at edge 7, p entries by 10 bits, G entries by 12
  logic [W-1:0] full_re;
  logic [W-1:0] full_im;

  assign full_re = re_sum_q + re_carry_q;
  assign full_im = im_sum_q + im_carry_q;

  function automatic logic [31:0] round_shift(logic [W-1:0] value, logic correlation);
    if (correlation) begin
      return 32'((signed'(value) + W'(512)) >>> 10);
    end
    return 32'((signed'(value) + W'(2048)) >>> 12);
  endfunction

  // bank address, read issued at edge 7
  logic [4:0] entry_at_6;
  logic [3:0] entry_in_bank;
  logic       entry_high;

  assign entry_at_6 = tag_entry[6];
  assign entry_high = (entry_at_6 >= 5'd14);
  assign entry_in_bank = 4'(entry_high ? entry_at_6 - 5'd14 : entry_at_6);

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
      read_issue <= tag_use[6];
      read_done <= tag_last[6];
    end
    read_addr <= {segment_q, entry_in_bank};
    read_b <= entry_high;
    read_path_q <= tag_path[6];
    add_re <= round_shift(full_re, correlation_q);
    add_im <= round_shift(full_im, correlation_q);
  end

  // read-modify-write with forwarding of the sum being written
  logic        write_issue;
  logic [6:0]  write_addr;
  logic        write_b;
  logic        write_path;
  logic        forward;
  logic [31:0] forward_re;
  logic [31:0] forward_im;
  logic [31:0] sum_re;
  logic [31:0] sum_im;
  logic [31:0] add_re_q;
  logic [31:0] add_im_q;
  logic        forward_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_issue <= 1'b0;
      done <= 1'b0;
    end else begin
      write_issue <= read_issue;
      done <= write_issue & forward_last;
    end
    write_addr <= read_addr;
    write_b <= read_b;
    write_path <= read_path_q;
    forward <= write_issue && read_issue && (write_addr == read_addr) && (write_b == read_b)
               && (write_path == read_path_q);
    forward_re <= sum_re;
    forward_im <= sum_im;
    add_re_q <= add_re;
    add_im_q <= add_im;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_last <= 1'b0;
    end else begin
      forward_last <= read_done;
    end
  end

  assign sum_re = (forward ? forward_re : bank_rdata[31:0]) + add_re_q;
  assign sum_im = (forward ? forward_im : bank_rdata[63:32]) + add_im_q;

  assign bank_ren = read_issue;
  assign bank_raddr = read_addr;
  assign bank_wen = write_issue;
  assign bank_waddr = write_addr;
  assign bank_wdata = {sum_im, sum_re};
  assign bank_b = read_issue ? read_b : write_b;
  assign bank_path = read_issue ? read_path_q : write_path;

endmodule
