// Per path and segment, the solver reads the accumulated Gram matrix and correlation vector,
// adds the continuity penalty toward the previous segment, factors the system by LDL^H and
// substitutes forward and backward in binary32. A sequencer issues complex multiply-add
// operations in order to two float lanes, stalling on a scoreboard, while a radix-4 divider
// forms each pivot reciprocal. Results are converted to 20-bit coefficients and written out.
module solver (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [111:0] thr,
  input  logic [31:0]  s3,
  input  logic [31:0]  s5,
  input  logic [31:0]  lambda,
  input  logic [31:0]  floor,
  output logic         done,
  output logic [15:0]  singular,
  output logic         acc_rd_en,
  output logic [1:0]   acc_rd_bank,
  output logic [6:0]   acc_rd_addr,
  input  logic [63:0]  acc_rd_data,
  output logic         coef_wr_en,
  output logic [3:0]   coef_wr_addr,
  output logic [255:0] coef_wr_data
);

  // Entry addresses: V 0..14, L 16..30, B 32..37, P 40..45, D 48..53 (pivot, reciprocal),
  // scalars 56..59, constants 60..63. Each entry holds a real part and an imaginary part.
  localparam logic [5:0] BASE_L = 6'd16;
  localparam logic [5:0] BASE_B = 6'd32;
  localparam logic [5:0] BASE_P = 6'd40;
  localparam logic [5:0] BASE_D = 6'd48;
  localparam logic [5:0] S_PEN0 = 6'd56;
  localparam logic [5:0] S_PEN1 = 6'd57;
  localparam logic [5:0] S_PEN2 = 6'd58;
  localparam logic [5:0] S_JUMP = 6'd59;
  localparam logic [5:0] C_T = 6'd60;
  localparam logic [5:0] C_W = 6'd61;
  localparam logic [5:0] C_L = 6'd62;
  localparam logic [5:0] C_P = 6'd63;
  localparam int DEPTH = 11;

  typedef struct packed {
    logic       valid;
    logic       recip;
    logic       two;
    logic       short_write;
    logic [5:0] x1;
    logic [5:0] y1;
    logic [5:0] x2;
    logic [5:0] y2;
    logic [7:0] parts;
    logic       sub0;
    logic       sub1;
    logic       acc;
    logic       acc_sub;
    logic [5:0] acc_entry;
    logic [5:0] dest;
    logic       we0;
    logic       we1;
  } operation_t;

  function automatic logic [5:0] v_entry(input int i, input int j);
    return 6'(i * (i - 1) / 2 + j);
  endfunction

  function automatic operation_t make_op(input logic two, input logic [5:0] x1, input logic [5:0] y1,
                                         input logic [5:0] x2, input logic [5:0] y2,
                                         input logic [7:0] parts, input logic sub0, input logic sub1,
                                         input logic acc, input logic acc_sub, input logic [5:0] acc_entry,
                                         input logic [5:0] dest, input logic we0, input logic we1);
    operation_t op;
    op.valid = 1'b1;
    op.recip = 1'b0;
    op.two = two;
    op.short_write = 1'b0;
    op.x1 = x1;
    op.y1 = y1;
    op.x2 = x2;
    op.y2 = y2;
    op.parts = parts;
    op.sub0 = sub0;
    op.sub1 = sub1;
    op.acc = acc;
    op.acc_sub = acc_sub;
    op.acc_entry = acc_entry;
    op.dest = dest;
    op.we0 = we0;
    op.we1 = we1;
    return op;
  endfunction

  // parts bits: {lane1 p2 y, lane1 p2 x, lane1 p1 y, lane1 p1 x, lane0 p2 y, lane0 p2 x, lane0 p1 y, lane0 p1 x}, 1 = imaginary
  localparam logic [7:0] PARTS_CONJ = 8'b1001_1100;
  localparam logic [7:0] PARTS_PLAIN = 8'b0110_1100;

  // top-level state
  typedef enum logic [2:0] {IDLE, SETUP, RUN, SETTLE, OUTPUT, NEXT} state_t;
  state_t state;

  logic        path;
  logic [2:0]  seg;
  logic        have_prev;
  logic        role;
  logic [31:0] lambda_q;
  logic [31:0] floor_q;
  logic        abort;
  logic        wait_output;

  // register file
  logic [63:0] v_reg [0:14];
  logic [63:0] l_reg [0:14];
  logic [63:0] q_reg [0:11];
  logic [63:0] d_reg [0:5];
  logic [63:0] s_reg [0:3];
  logic [63:0] const_t;
  logic [63:0] const_w;
  logic [63:0] const_l;
  logic [63:0] const_p;
  logic [14:0] v_ready;
  logic [5:0]  b_ready;
  logic [5:0]  d_ready;

  function automatic logic [3:0] q_index(input logic [5:0] entry, input logic role_bit);
    logic bank;
    bank = entry[3] ? !role_bit : role_bit;
    return bank ? 4'(6 + entry[2:0]) : 4'(entry[2:0]);
  endfunction

  function automatic logic [63:0] read_entry(input logic [5:0] entry);
    logic [63:0] value;
    value = 64'd0;
    case (entry[5:4])
      2'd0: value = v_reg[entry[3:0]];
      2'd1: value = l_reg[entry[3:0]];
      2'd2: value = q_reg[q_index(entry, role)];
      default: begin
        if (!entry[3]) begin
          value = d_reg[entry[2:0]];
        end else begin
          case (entry[2:0])
            3'd0: value = s_reg[0];
            3'd1: value = s_reg[1];
            3'd2: value = s_reg[2];
            3'd3: value = s_reg[3];
            3'd4: value = const_t;
            3'd5: value = const_w;
            3'd6: value = const_l;
            default: value = const_p;
          endcase
        end
      end
    endcase
    return value;
  endfunction

  function automatic logic entry_loaded(input logic [5:0] entry);
    logic loaded;
    loaded = 1'b1;
    if (entry[5:4] == 2'd0) begin
      loaded = v_ready[entry[3:0]];
    end else if (entry[5:3] == 3'b100) begin
      loaded = b_ready[entry[2:0]];
    end else if (entry[5:3] == 3'b110) begin
      loaded = d_ready[entry[2:0]];
    end
    return loaded;
  endfunction

  // sequencer
  typedef enum logic [3:0] {
    Q_PENALTY, Q_FIRST_RECIP, Q_RMUL, Q_DTERM, Q_RECIP, Q_FORWARD, Q_SCALE,
    Q_NEXT_COLUMN, Q_NEXT_PIVOT, Q_LATER_PIVOTS, Q_LATER_COLUMNS, Q_TAIL, Q_BACKWARD, Q_FINISH
  } phase_t;

  phase_t     phase;
  logic [3:0] step;
  logic [2:0] round;
  logic [2:0] row;
  logic [2:0] col;
  operation_t candidate;
  logic       skip;
  logic       issue;

  function automatic operation_t op_rmul(input int i, input int j);
    operation_t op;
    op = make_op(1'b0, BASE_D + 6'(j), v_entry(i, j), 6'd0, 6'd0, 8'b0011_0001, 1'b0, 1'b0,
                 1'b0, 1'b0, 6'd0, BASE_L + v_entry(i, j), 1'b1, 1'b1);
    op.short_write = 1'b1;
    return op;
  endfunction

  function automatic operation_t op_dterm(input int m, input int k);
    return make_op(1'b1, BASE_L + v_entry(m, k), v_entry(m, k), BASE_L + v_entry(m, k), v_entry(m, k),
                   8'b0000_1100, 1'b0, 1'b0, 1'b1, 1'b1, BASE_D + 6'(m), BASE_D + 6'(m), 1'b1, 1'b0);
  endfunction

  function automatic operation_t op_cmac(input int i, input int m, input int k);
    return make_op(1'b1, BASE_L + v_entry(i, k), v_entry(m, k), BASE_L + v_entry(i, k), v_entry(m, k),
                   PARTS_CONJ, 1'b0, 1'b1, 1'b1, 1'b1, v_entry(i, m), v_entry(i, m), 1'b1, 1'b1);
  endfunction

  function automatic operation_t op_forward(input int i, input int k);
    return make_op(1'b1, BASE_L + v_entry(i, k), BASE_B + 6'(k), BASE_L + v_entry(i, k), BASE_B + 6'(k),
                   PARTS_PLAIN, 1'b1, 1'b0, 1'b1, 1'b1, BASE_B + 6'(i), BASE_B + 6'(i), 1'b1, 1'b1);
  endfunction

  function automatic operation_t op_backward(input int i, input int k);
    return make_op(1'b1, BASE_L + v_entry(k, i), BASE_B + 6'(k), BASE_L + v_entry(k, i), BASE_B + 6'(k),
                   PARTS_PLAIN, 1'b0, 1'b1, 1'b1, 1'b1, BASE_B + 6'(i), BASE_B + 6'(i), 1'b1, 1'b1);
  endfunction

  function automatic operation_t op_scale(input int i);
    return make_op(1'b0, BASE_D + 6'(i), BASE_B + 6'(i), 6'd0, 6'd0, 8'b0011_0001, 1'b0, 1'b0,
                   1'b0, 1'b0, 6'd0, BASE_B + 6'(i), 1'b1, 1'b1);
  endfunction

  function automatic operation_t op_recip(input int j);
    operation_t op;
    op = '0;
    op.valid = 1'b1;
    op.recip = 1'b1;
    op.dest = BASE_D + 6'(j);
    return op;
  endfunction

  function automatic operation_t op_penalty(input logic [3:0] index);
    operation_t op;
    case (index)
      4'd0: op = make_op(1'b0, C_T, C_W, 6'd0, 6'd0, 8'b0011_0000, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, S_PEN0, 1'b1, 1'b1);
      4'd1: op = make_op(1'b0, C_P, BASE_P, 6'd0, 6'd0, 8'b0010_0000, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, BASE_P, 1'b1, 1'b1);
      4'd2: op = make_op(1'b0, C_P, BASE_P + 6'd3, 6'd0, 6'd0, 8'b0011_0001, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, BASE_P + 6'd3, 1'b1, 1'b1);
      4'd3: op = make_op(1'b0, S_PEN0, C_W, 6'd0, 6'd0, 8'b0000_0011, 1'b0, 1'b0, 1'b1, 1'b0, BASE_D, BASE_D, 1'b1, 1'b0);
      4'd4: op = make_op(1'b0, S_PEN0, C_L, 6'd0, 6'd0, 8'b0000_0000, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, S_PEN1, 1'b1, 1'b0);
      4'd5: op = make_op(1'b0, C_T, C_L, 6'd0, 6'd0, 8'b0000_0011, 1'b0, 1'b0, 1'b1, 1'b0, BASE_D + 6'd1, BASE_D + 6'd1, 1'b1, 1'b0);
      4'd6: op = make_op(1'b0, C_T, C_L, 6'd0, 6'd0, 8'b0000_0011, 1'b0, 1'b0, 1'b1, 1'b0, BASE_D + 6'd2, BASE_D + 6'd2, 1'b1, 1'b0);
      4'd7: op = make_op(1'b0, C_T, C_L, 6'd0, 6'd0, 8'b0000_0011, 1'b0, 1'b0, 1'b1, 1'b0, BASE_D + 6'd4, BASE_D + 6'd4, 1'b1, 1'b0);
      4'd8: op = make_op(1'b0, C_T, C_L, 6'd0, 6'd0, 8'b0000_0011, 1'b0, 1'b0, 1'b1, 1'b0, BASE_D + 6'd5, BASE_D + 6'd5, 1'b1, 1'b0);
      4'd9: op = make_op(1'b0, S_PEN1, C_T, 6'd0, 6'd0, 8'b0000_0010, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, S_PEN2, 1'b1, 1'b0);
      4'd10: op = make_op(1'b0, S_PEN0, S_PEN1, 6'd0, 6'd0, 8'b0000_0001, 1'b0, 1'b0, 1'b1, 1'b0, v_entry(3, 0), v_entry(3, 0), 1'b1, 1'b0);
      4'd11: op = make_op(1'b0, S_PEN2, S_PEN1, 6'd0, 6'd0, 8'b0000_0000, 1'b0, 1'b0, 1'b1, 1'b0, BASE_D + 6'd3, BASE_D + 6'd3, 1'b1, 1'b0);
      default: op = make_op(1'b1, C_W, BASE_P, S_PEN1, BASE_P + 6'd3, 8'b1000_0001 | 8'b0011_0000, 1'b0, 1'b0, 1'b0, 1'b0, 6'd0, S_JUMP, 1'b1, 1'b1);
    endcase
    return op;
  endfunction

  function automatic operation_t op_penalty_b(input logic [3:0] index);
    operation_t op;
    case (index)
      4'd0: op = make_op(1'b0, S_PEN0, S_JUMP, 6'd0, 6'd0, 8'b0011_0001, 1'b0, 1'b0, 1'b1, 1'b0, BASE_B, BASE_B, 1'b1, 1'b1);
      4'd1: op = make_op(1'b0, S_PEN2, S_JUMP, 6'd0, 6'd0, 8'b0010_0000, 1'b0, 1'b0, 1'b1, 1'b0, BASE_B + 6'd3, BASE_B + 6'd3, 1'b1, 1'b1);
      default: begin
        logic [5:0] k;
        k = index == 4'd2 ? 6'd1 : index == 4'd3 ? 6'd2 : index == 4'd4 ? 6'd4 : 6'd5;
        op = make_op(1'b0, C_T, BASE_P + k, 6'd0, 6'd0, 8'b0011_0001, 1'b0, 1'b0, 1'b1, 1'b0, BASE_B + k, BASE_B + k, 1'b1, 1'b1);
      end
    endcase
    return op;
  endfunction

  // candidate operation of the current phase
  always_comb begin
    candidate = '0;
    skip = 1'b0;
    case (phase)
      Q_PENALTY: candidate = op_penalty(step);
      Q_FIRST_RECIP: candidate = op_recip(0);
      Q_RMUL: candidate = op_rmul(int'(row), int'(round));
      Q_DTERM: candidate = op_dterm(int'(round) + 1, int'(round));
      Q_RECIP: candidate = op_recip(int'(round) + 1);
      Q_FORWARD: begin
        if (round == 3'd0) begin
          if (have_prev) begin
            candidate = op_penalty_b(step);
          end else begin
            skip = 1'b1;
          end
        end else begin
          candidate = op_forward(int'(row), int'(round) - 1);
        end
      end
      Q_SCALE: begin
        if (round == 3'd0) begin
          skip = 1'b1;
        end else begin
          candidate = op_scale(int'(round) - 1);
        end
      end
      Q_NEXT_COLUMN: begin
        if (row > 3'd5) begin
          skip = 1'b1;
        end else begin
          candidate = op_cmac(int'(row), int'(round) + 1, int'(round));
        end
      end
      Q_NEXT_PIVOT: begin
        if (round > 3'd3) begin
          skip = 1'b1;
        end else begin
          candidate = op_dterm(int'(round) + 2, int'(round));
        end
      end
      Q_LATER_PIVOTS: begin
        if (col > 3'd5) begin
          skip = 1'b1;
        end else begin
          candidate = op_dterm(int'(col), int'(round));
        end
      end
      Q_LATER_COLUMNS: begin
        if (col > 3'd4) begin
          skip = 1'b1;
        end else begin
          candidate = op_cmac(int'(row), int'(col), int'(round));
        end
      end
      Q_TAIL: begin
        case (step)
          4'd0: candidate = op_forward(5, 4);
          4'd1: candidate = op_scale(4);
          default: candidate = op_scale(5);
        endcase
      end
      Q_BACKWARD: candidate = op_backward(int'(row), int'(col));
      default: candidate = '0;
    endcase
  end

  // phase advance after an issue or a skip
  always_ff @(posedge clk) begin
    if (rst || state != RUN) begin
      phase <= have_prev ? Q_PENALTY : Q_FIRST_RECIP;
      step <= 4'd0;
      round <= 3'd0;
      row <= 3'd1;
      col <= 3'd0;
    end else if (abort) begin
      phase <= Q_FINISH;
    end else if (issue || skip) begin
      case (phase)
        Q_PENALTY: begin
          step <= step + 4'd1;
          if (step == 4'd12) begin
            phase <= Q_FIRST_RECIP;
          end
        end
        Q_FIRST_RECIP: begin
          phase <= Q_RMUL;
          row <= 3'd1;
        end
        Q_RMUL: begin
          row <= row + 3'd1;
          if (row == 3'd5) begin
            phase <= Q_DTERM;
          end
        end
        Q_DTERM: phase <= Q_RECIP;
        Q_RECIP: begin
          phase <= Q_FORWARD;
          step <= 4'd0;
          row <= round;
        end
        Q_FORWARD: begin
          step <= step + 4'd1;
          row <= row + 3'd1;
          if (skip || (round == 3'd0 && step == 4'd5) || (round != 3'd0 && row == 3'd5)) begin
            phase <= Q_SCALE;
          end
        end
        Q_SCALE: begin
          phase <= Q_NEXT_COLUMN;
          row <= round + 3'd2;
        end
        Q_NEXT_COLUMN: begin
          row <= row + 3'd1;
          if (skip || row == 3'd5) begin
            phase <= Q_NEXT_PIVOT;
          end
        end
        Q_NEXT_PIVOT: begin
          phase <= Q_LATER_PIVOTS;
          col <= round + 3'd3;
        end
        Q_LATER_PIVOTS: begin
          col <= col + 3'd1;
          if (skip || col == 3'd5) begin
            phase <= Q_LATER_COLUMNS;
            col <= round + 3'd2;
            row <= round + 3'd3;
          end
        end
        Q_LATER_COLUMNS: begin
          if (skip) begin
            if (round == 3'd4) begin
              phase <= Q_TAIL;
              step <= 4'd0;
            end else begin
              phase <= Q_RMUL;
              round <= round + 3'd1;
              row <= round + 3'd2;
            end
          end else if (row == 3'd5) begin
            col <= col + 3'd1;
            row <= col + 3'd2;
          end else begin
            row <= row + 3'd1;
          end
        end
        Q_TAIL: begin
          step <= step + 4'd1;
          if (step == 4'd2) begin
            phase <= Q_BACKWARD;
            row <= 3'd4;
            col <= 3'd5;
          end
        end
        Q_BACKWARD: begin
          if (col == 3'd5) begin
            if (row == 3'd0) begin
              phase <= Q_FINISH;
            end else begin
              row <= row - 3'd1;
              col <= row;
            end
          end else begin
            col <= col + 3'd1;
          end
        end
        default: phase <= Q_FINISH;
      endcase
    end
  end

  // pipeline stages, stage k holds the operation issued k cycles ago
  operation_t stage [1:DEPTH];

  // reciprocal unit and its queue
  logic        recip_queued;
  logic [2:0]  recip_index;
  logic        recip_start;
  logic        recip_busy;
  logic        recip_done;
  logic [31:0] recip_result;
  logic [31:0] pivot;
  logic        pivot_pending;
  logic        pivot_good;

  // scoreboard
  function automatic logic source_blocked(input logic [5:0] entry);
    logic blocked;
    blocked = !entry_loaded(entry);
    for (int k = 1; k <= DEPTH; k++) begin
      if (stage[k].valid && !stage[k].recip && (stage[k].we0 || stage[k].we1) && stage[k].dest == entry
          && (!stage[k].short_write || k < 5)) begin
        blocked = 1'b1;
      end
    end
    if ((recip_queued || recip_busy || recip_done) && entry == BASE_D + 6'(recip_index)) begin
      blocked = 1'b1;
    end
    return blocked;
  endfunction

  logic hazard;

  always_comb begin
    hazard = 1'b0;
    if (candidate.recip) begin
      hazard = recip_queued || recip_busy || recip_done;
    end else begin
      if (source_blocked(candidate.x1) || source_blocked(candidate.y1)) begin
        hazard = 1'b1;
      end
      if (candidate.two && (source_blocked(candidate.x2) || source_blocked(candidate.y2))) begin
        hazard = 1'b1;
      end
      if (candidate.acc) begin
        if (!entry_loaded(candidate.acc_entry)) begin
          hazard = 1'b1;
        end
        for (int k = 1; k <= 2; k++) begin
          if (stage[k].valid && !stage[k].recip && stage[k].dest == candidate.acc_entry) begin
            hazard = 1'b1;
          end
        end
      end
    end
    if (stage[1].valid && stage[1].two) begin
      hazard = 1'b1;
    end
  end

  assign issue = state == RUN && !abort && candidate.valid && !skip && !hazard;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= DEPTH; k++) begin
        stage[k] <= '0;
      end
    end else begin
      stage[1] <= issue ? candidate : '0;
      for (int k = 2; k <= DEPTH; k++) begin
        stage[k] <= stage[k - 1];
      end
    end
  end

  // pivot check and reciprocal start
  always_comb begin
    pivot = d_reg[recip_index][31:0];
    pivot_pending = !d_ready[recip_index];
    for (int k = 1; k <= DEPTH; k++) begin
      if (stage[k].valid && !stage[k].recip && stage[k].we0 && stage[k].dest == BASE_D + 6'(recip_index)) begin
        pivot_pending = 1'b1;
      end
    end
  end

  float_greater pivot_compare (
    .a(pivot),
    .b(floor_q),
    .greater(pivot_good)
  );

  assign recip_start = recip_queued && !pivot_pending && pivot_good;

  always_ff @(posedge clk) begin
    if (rst || state != RUN) begin
      recip_queued <= 1'b0;
      recip_index <= 3'd0;
      abort <= 1'b0;
    end else begin
      if (issue && candidate.recip) begin
        recip_queued <= 1'b1;
        recip_index <= candidate.dest[2:0];
      end else if (recip_queued && !pivot_pending) begin
        recip_queued <= 1'b0;
        if (!pivot_good) begin
          abort <= 1'b1;
        end
      end
    end
  end

  fp_recip reciprocal (
    .clk(clk),
    .rst(rst),
    .start(recip_start),
    .d(pivot),
    .busy(recip_busy),
    .done(recip_done),
    .y(recip_result)
  );

  // operand fetch, product 1 at stage 0, product 2 at stage 1
  logic [63:0] x_word;
  logic [63:0] y_word;
  logic [5:0]  x_entry;
  logic [5:0]  y_entry;
  logic [3:0]  select;
  logic [31:0] mul_a0;
  logic [31:0] mul_b0;
  logic [31:0] mul_a1;
  logic [31:0] mul_b1;
  logic [31:0] product0;
  logic [31:0] product1;

  always_comb begin
    if (stage[1].valid && stage[1].two) begin
      x_entry = stage[1].x2;
      y_entry = stage[1].y2;
      select = {stage[1].parts[7:6], stage[1].parts[3:2]};
    end else begin
      x_entry = candidate.x1;
      y_entry = candidate.y1;
      select = {candidate.parts[5:4], candidate.parts[1:0]};
    end
    x_word = read_entry(x_entry);
    y_word = read_entry(y_entry);
  end

  always_ff @(posedge clk) begin
    mul_a0 <= select[0] ? x_word[63:32] : x_word[31:0];
    mul_b0 <= select[1] ? y_word[63:32] : y_word[31:0];
    mul_a1 <= select[2] ? x_word[63:32] : x_word[31:0];
    mul_b1 <= select[3] ? y_word[63:32] : y_word[31:0];
  end

  fp_mul multiplier0 (
    .clk(clk),
    .a(mul_a0),
    .b(mul_b0),
    .y(product0)
  );

  fp_mul multiplier1 (
    .clk(clk),
    .a(mul_a1),
    .b(mul_b1),
    .y(product1)
  );

  // first sum: p1 in stage 4, p2 in stage 5
  logic [31:0] first0;
  logic [31:0] first1;
  logic [31:0] sum0;
  logic [31:0] sum1;
  logic [31:0] second_a0;
  logic [31:0] second_a1;
  logic [31:0] second_b0;
  logic [31:0] second_b1;
  logic [31:0] result0;
  logic [31:0] result1;

  always_ff @(posedge clk) begin
    first0 <= product0;
    first1 <= product1;
  end

  fp_add first_adder0 (
    .clk(clk),
    .a(first0),
    .b(stage[5].two ? {product0[31] ^ stage[5].sub0, product0[30:0]} : 32'd0),
    .y(sum0)
  );

  fp_add first_adder1 (
    .clk(clk),
    .a(first1),
    .b(stage[5].two ? {product1[31] ^ stage[5].sub1, product1[30:0]} : 32'd0),
    .y(sum1)
  );

  // accumulator operand: read in stage 7, used in stage 8
  logic [63:0] acc_word;
  logic [31:0] acc0;
  logic [31:0] acc1;

  always_comb begin
    acc_word = read_entry(stage[7].acc_entry);
    if (stage[DEPTH].valid && stage[DEPTH].dest == stage[7].acc_entry && stage[DEPTH].we0) begin
      acc_word[31:0] = result0;
    end
    if (stage[DEPTH].valid && stage[DEPTH].dest == stage[7].acc_entry && stage[DEPTH].we1) begin
      acc_word[63:32] = result1;
    end
  end

  always_ff @(posedge clk) begin
    acc0 <= stage[7].acc ? acc_word[31:0] : 32'd0;
    acc1 <= stage[7].acc ? acc_word[63:32] : 32'd0;
  end

  always_comb begin
    second_a0 = {sum0[31] ^ stage[8].acc_sub, sum0[30:0]};
    second_a1 = {sum1[31] ^ stage[8].acc_sub, sum1[30:0]};
    second_b0 = acc0;
    second_b1 = acc1;
    if (stage[8].acc && stage[DEPTH].valid && stage[DEPTH].dest == stage[8].acc_entry) begin
      if (stage[DEPTH].we0) begin
        second_b0 = result0;
      end
      if (stage[DEPTH].we1) begin
        second_b1 = result1;
      end
    end
  end

  fp_add second_adder0 (
    .clk(clk),
    .a(second_b0),
    .b(second_a0),
    .y(result0)
  );

  fp_add second_adder1 (
    .clk(clk),
    .a(second_b1),
    .b(second_a1),
    .y(result1)
  );

  // loader
  logic        load_active;
  logic [4:0]  load_count;
  logic [4:0]  load_entry [1:4];
  logic [4:1]  load_valid;
  logic [63:0] load_data;
  logic [31:0] load_re;
  logic [31:0] load_im;

  assign acc_rd_en = load_active;
  assign acc_rd_bank = {path, load_count >= 5'd14};
  assign acc_rd_addr = {seg, load_count >= 5'd14 ? 4'(load_count - 5'd14) : load_count[3:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_count <= 5'd0;
      load_valid <= 4'd0;
    end else begin
      if (state == SETUP) begin
        load_active <= 1'b1;
        load_count <= 5'd0;
      end else if (load_active) begin
        load_count <= load_count + 5'd1;
        load_active <= load_count != 5'd26;
      end
      load_valid <= {load_valid[3:1], load_active};
    end
    load_entry[1] <= load_count;
    for (int k = 2; k <= 4; k++) begin
      load_entry[k] <= load_entry[k - 1];
    end
    load_data <= acc_rd_data;
  end

  fp_from_int convert_re (
    .clk(clk),
    .x(load_data[31:0]),
    .y(load_re)
  );

  fp_from_int convert_im (
    .clk(clk),
    .x(load_data[63:32]),
    .y(load_im)
  );

  // entry e of the accumulated system: 0..20 upper triangle row-major, 21..26 correlation
  logic [2:0] load_row;
  logic [2:0] load_col;
  logic       load_vector;

  always_comb begin
    logic [4:0] e;
    int remaining;
    e = load_entry[4];
    load_row = 3'd0;
    load_col = 3'd0;
    load_vector = e >= 5'd21;
    remaining = int'(e);
    for (int r = 0; r < 6; r++) begin
      if (remaining >= 0 && remaining < 6 - r) begin
        load_row = 3'(r);
        load_col = 3'(r + remaining);
      end
      remaining = remaining - (6 - r);
    end
    if (load_vector) begin
      load_row = 3'(e - 5'd21);
    end
  end

  // register file writes
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      v_ready <= 15'd0;
      b_ready <= 6'd0;
      d_ready <= 6'd0;
    end else if (load_valid[4]) begin
      if (load_vector) begin
        q_reg[q_index(BASE_B + 6'(load_row), role)] <= {load_im, load_re};
        b_ready[load_row] <= 1'b1;
      end else if (load_row == load_col) begin
        d_reg[load_row][31:0] <= load_re;
        d_ready[load_row] <= 1'b1;
      end else begin
        v_reg[4'(v_entry(int'(load_col), int'(load_row)))] <= {load_im[31] ^ (load_im[30:0] != 31'd0), load_im[30:0], load_re};
        v_ready[4'(v_entry(int'(load_col), int'(load_row)))] <= 1'b1;
      end
    end

    if (stage[4].valid && stage[4].short_write) begin
      l_reg[stage[4].dest[3:0]] <= {product1, product0};
    end

    if (stage[DEPTH].valid && !stage[DEPTH].short_write && !stage[DEPTH].recip) begin
      case (stage[DEPTH].dest[5:4])
        2'd0: begin
          if (stage[DEPTH].we0) v_reg[stage[DEPTH].dest[3:0]][31:0] <= result0;
          if (stage[DEPTH].we1) v_reg[stage[DEPTH].dest[3:0]][63:32] <= result1;
        end
        2'd2: begin
          if (stage[DEPTH].we0) q_reg[q_index(stage[DEPTH].dest, role)][31:0] <= result0;
          if (stage[DEPTH].we1) q_reg[q_index(stage[DEPTH].dest, role)][63:32] <= result1;
        end
        2'd3: begin
          if (!stage[DEPTH].dest[3]) begin
            if (stage[DEPTH].we0) d_reg[stage[DEPTH].dest[2:0]][31:0] <= result0;
          end else begin
            if (stage[DEPTH].we0) s_reg[stage[DEPTH].dest[1:0]][31:0] <= result0;
            if (stage[DEPTH].we1) s_reg[stage[DEPTH].dest[1:0]][63:32] <= result1;
          end
        end
        default: ;
      endcase
    end

    if (recip_done) begin
      d_reg[recip_index][63:32] <= recip_result;
    end
  end

  // segment constants
  logic [15:0] threshold;
  logic [4:0]  threshold_zeros;
  logic [31:0] threshold_float;
  logic [3:0]  shift3;
  logic [3:0]  shift5;
  logic [3:0]  shift3_prev;
  logic [3:0]  shift5_prev;

  always_comb begin
    threshold = seg == 3'd0 ? 16'd0 : thr[16 * (int'(seg) - 1) +: 16];
    shift3 = s3[4 * int'(seg) +: 4];
    shift5 = s5[4 * int'(seg) +: 4];
    shift3_prev = seg == 3'd0 ? 4'd0 : s3[4 * (int'(seg) - 1) +: 4];
    shift5_prev = seg == 3'd0 ? 4'd0 : s5[4 * (int'(seg) - 1) +: 4];
    threshold_zeros = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (threshold[i]) begin
        threshold_zeros = 5'(15 - i);
      end
    end
    threshold_float = 32'd0;
    if (threshold != 16'd0) begin
      threshold_float[30:23] = 8'd142 - 8'(threshold_zeros);
      threshold_float[22:8] = 15'(threshold << threshold_zeros);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      const_t <= {lambda_q, threshold_float};
      const_w <= {threshold == 16'd0 ? 32'd0 : {1'b0, threshold_float[30:23] + 8'(shift3) - 8'd15, threshold_float[22:0]},
                  threshold_float};
      const_l <= {32'h3F800000, 1'b0, 8'(8'd97 + 8'(shift5)), 23'd0};
      const_p <= {1'b0, 8'(8'd127 + 8'(shift5_prev) - 8'(shift5)), 23'd0,
                  1'b0, 8'(8'd127 + 8'(shift3_prev) - 8'(shift3)), 23'd0};
    end
  end

  // output conversion
  logic [2:0]  fill_seg;
  logic        fill_pending;
  logic [3:0]  convert_count;
  logic        zero_word;
  logic [2:0]  word_seg;
  logic        word_path;
  logic [2:0]  source_seg;
  logic        out_busy;
  logic [63:0] out_word;
  logic signed [4:0] out_offset;
  logic [19:0] fixed_re;
  logic [19:0] fixed_im;
  logic [239:0] coefficients;
  logic [3:0]  word_slot;

  always_comb begin
    logic [3:0] term;
    term = convert_count > 4'd5 ? 4'd5 : convert_count;
    out_word = q_reg[q_index(BASE_P + 6'(term), role)];
    out_offset = 5'sd0;
    if (term == 4'd0) begin
      out_offset = 5'(signed'({1'b0, s3[4 * int'(source_seg) +: 4]})) - 5'(signed'({1'b0, s3[4 * int'(word_seg) +: 4]}));
    end else if (term == 4'd3) begin
      out_offset = 5'(signed'({1'b0, s5[4 * int'(source_seg) +: 4]})) - 5'(signed'({1'b0, s5[4 * int'(word_seg) +: 4]}));
    end
  end

  fp_to_fixed fixed_converter_re (
    .clk(clk),
    .x(out_word[31:0]),
    .offset(out_offset),
    .q(fixed_re)
  );

  fp_to_fixed fixed_converter_im (
    .clk(clk),
    .x(out_word[63:32]),
    .offset(out_offset),
    .q(fixed_im)
  );

  assign word_slot = convert_count - 4'd2;
  assign coef_wr_data = {16'd0, coefficients};

  logic pipeline_empty;

  always_comb begin
    pipeline_empty = !recip_busy && !recip_done && !recip_queued && load_valid == 4'd0 && !load_active;
    for (int k = 1; k <= DEPTH; k++) begin
      if (stage[k].valid) begin
        pipeline_empty = 1'b0;
      end
    end
  end

  // output words, written while the next segment loads
  always_ff @(posedge clk) begin
    coef_wr_en <= 1'b0;
    if (rst) begin
      out_busy <= 1'b0;
      convert_count <= 4'd0;
      fill_pending <= 1'b0;
      fill_seg <= 3'd0;
      zero_word <= 1'b0;
      word_seg <= 3'd0;
      word_path <= 1'b0;
      source_seg <= 3'd0;
      coef_wr_addr <= 4'd0;
      coefficients <= 240'd0;
    end else if (state == SETTLE) begin
      out_busy <= 1'b1;
      convert_count <= 4'd0;
      word_seg <= seg;
      word_path <= path;
      source_seg <= seg;
      zero_word <= abort && !have_prev;
      fill_pending <= !abort && !have_prev && seg != 3'd0;
      fill_seg <= 3'd0;
    end else if (out_busy) begin
      convert_count <= convert_count + 4'd1;
      if (convert_count >= 4'd2 && convert_count <= 4'd7) begin
        coefficients[40 * int'(word_slot) +: 40] <= zero_word ? 40'd0 : {fixed_im, fixed_re};
      end
      if (convert_count == 4'd8) begin
        coef_wr_en <= 1'b1;
        coef_wr_addr <= {word_path, word_seg};
        if (fill_pending) begin
          convert_count <= 4'd0;
          word_seg <= fill_seg;
          fill_seg <= fill_seg + 3'd1;
          fill_pending <= fill_seg + 3'd1 != source_seg;
        end else begin
          out_busy <= 1'b0;
        end
      end
    end
  end

  // sequence of paths and segments
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      state <= IDLE;
      path <= 1'b0;
      seg <= 3'd0;
      have_prev <= 1'b0;
      role <= 1'b0;
      singular <= 16'd0;
      lambda_q <= 32'd0;
      floor_q <= 32'd0;
      wait_output <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            path <= 1'b0;
            seg <= 3'd0;
            have_prev <= 1'b0;
            singular <= 16'd0;
            lambda_q <= lambda;
            floor_q <= floor;
          end
        end
        SETUP: state <= RUN;
        RUN: begin
          if ((phase == Q_FINISH || abort) && pipeline_empty) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          wait_output <= !abort && !have_prev && seg != 3'd0;
          if (abort) begin
            singular[{path, seg}] <= 1'b1;
          end else begin
            role <= !role;
            have_prev <= 1'b1;
          end
          state <= OUTPUT;
        end
        OUTPUT: begin
          // Back-fill words read the converted previous solution, which the next
          // penalty rewrites, so the next segment waits for them.
          if (!wait_output || !out_busy) begin
            state <= NEXT;
          end
        end
        default: begin
          if (seg == 3'd7) begin
            if (path) begin
              if (!out_busy) begin
                state <= IDLE;
                done <= 1'b1;
              end
            end else begin
              path <= 1'b1;
              seg <= 3'd0;
              have_prev <= 1'b0;
              state <= SETUP;
            end
          end else begin
            seg <= seg + 3'd1;
            state <= SETUP;
          end
        end
      endcase
    end
  end

endmodule
