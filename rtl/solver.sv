// Per path and segment, the solver adds the continuity penalty, factors the system by LDL^H and
// substitutes forward and backward in binary32. A fixed program issues one complex operation every
// two cycles to two float lanes (re, im), each a multiplier and one adder that takes the product
// sum on even cycles and the accumulate on odd cycles. Working values live in the four banks of
// the idle accumulator set, which all hold the same copy and give four read ports.
module solver (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         path1_ready,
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
  output logic [255:0] coef_wr_data,
  output logic [3:0]   scratch_ren,
  output logic [27:0]  scratch_raddr,
  input  logic [255:0] scratch_rdata,
  output logic         scratch_wen,
  output logic [6:0]   scratch_waddr,
  output logic [63:0]  scratch_wdata
);

  // Scratch entries: V 0..14, L 16..30, b 32..37 and previous 40..45 (these two swap with role),
  // pivots 48..53, reciprocals 56..61, penalty scalars 38, 54, 55, 62, 63. Operand addresses
  // 64..67 select the segment constants instead of a scratch entry.
  //
  // Relative to the issue cycle t of an operation: operands are read at t and t+1 and registered
  // after their multiplexers, products leave the multipliers at t+5 and t+6 (a product-only
  // result is written at t+5), the sum leaves the adder at t+11, the accumulate result is
  // written at t+16. A pivot read at r gives its reciprocal at r+16. The program table below was placed by a list scheduler that checks
  // every read against these offsets, so there is no scoreboard and any change to a latency
  // needs a new table. The table is generated: tools/solver_program/assemble.py writes this file
  // from solver.sv.in, so edit those and not this file.
  localparam int PROGRAM_SLOTS = 186;
  localparam logic [5:0] ENTRY_W3 = 6'd55;
  localparam logic [5:0] ENTRY_P3 = 6'd43;

  localparam logic [3:0] K_CONJ = 4'd0;
  localparam logic [3:0] K_PLAIN = 4'd1;
  localparam logic [3:0] K_DOT = 4'd2;
  localparam logic [3:0] K_RMUL = 4'd3;
  localparam logic [3:0] K_RMULH = 4'd4;
  localparam logic [3:0] K_SC00 = 4'd5;
  localparam logic [3:0] K_SC01 = 4'd6;
  localparam logic [3:0] K_PA00 = 4'd7;
  localparam logic [3:0] K_PA01 = 4'd8;
  localparam logic [3:0] K_JUMP = 4'd9;
  localparam logic [3:0] K_BPEN = 4'd10;
  localparam logic [3:0] K_COPY = 4'd11;

  localparam logic [1:0] ACC_SCRATCH = 2'd1;
  localparam logic [1:0] ACC_BANK = 2'd2;
  localparam logic [1:0] ACC_FORWARD = 2'd3;

  typedef struct packed {
    logic       valid;
    logic [3:0] kind;
    logic [6:0] x;
    logic [6:0] y;
    logic [5:0] dest;
    logic [1:0] acc;
    logic       penalty;
    logic       bypass;
    logic       recip;
    logic [2:0] pivot;
    logic       pivot_forward;
  } word_t;

  // part selects are {lane 1, lane 0}, 1 = high (imaginary) half
  typedef struct packed {
    logic [1:0] x1;
    logic [1:0] y1;
    logic [1:0] x2;
    logic [1:0] y2;
    logic       two;
    logic [1:0] sub;
    logic       acc_sub;
    logic [1:0] lanes;
    logic       product_only;
  } config_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] kind;
    logic [5:0] dest;
    logic [1:0] acc;
    logic [1:0] lanes;
  } stage_t;

  // program table, one slot per two cycles
  function automatic word_t program_word(input logic [7:0] slot);
    word_t word;
    word = '0;
    case (slot)
      8'd0: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd66;
        word.y = 7'd40;
        word.dest = 6'd40;
        word.acc = 2'd0;
        word.penalty = 1'b1;
      end
      8'd1: begin
        word.valid = 1'b1;
        word.kind = K_RMULH;
        word.x = 7'd66;
        word.y = 7'd43;
        word.dest = 6'd43;
        word.acc = 2'd0;
        word.penalty = 1'b1;
      end
      8'd2: begin
        word.valid = 1'b1;
        word.kind = K_SC01;
        word.x = 7'd65;
        word.y = 7'd64;
        word.dest = 6'd62;
        word.acc = 2'd0;
        word.penalty = 1'b1;
      end
      8'd3: begin
        word.valid = 1'b1;
        word.kind = K_COPY;
        word.x = 7'd0;
        word.y = 7'd0;
        word.dest = 6'd0;
        word.acc = 2'd2;
      end
      8'd4: begin
        word.valid = 1'b1;
        word.kind = K_PA01;
        word.x = 7'd65;
        word.y = 7'd65;
        word.dest = 6'd49;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd5: begin
        word.valid = 1'b1;
        word.kind = K_PA01;
        word.x = 7'd62;
        word.y = 7'd64;
        word.dest = 6'd48;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd6: begin
        word.valid = 1'b1;
        word.kind = K_COPY;
        word.x = 7'd0;
        word.y = 7'd0;
        word.dest = 6'd1;
        word.acc = 2'd2;
      end
      8'd7: begin
        word.valid = 1'b1;
        word.kind = K_SC00;
        word.x = 7'd64;
        word.y = 7'd64;
        word.dest = 6'd54;
        word.acc = 2'd0;
        word.penalty = 1'b1;
      end
      8'd8: begin
        word.valid = 1'b1;
        word.kind = K_PA01;
        word.x = 7'd65;
        word.y = 7'd65;
        word.dest = 6'd50;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd9: begin
        word.valid = 1'b1;
        word.kind = K_COPY;
        word.x = 7'd0;
        word.y = 7'd0;
        word.dest = 6'd6;
        word.acc = 2'd2;
      end
      8'd10: begin
        word.valid = 1'b1;
        word.kind = K_SC00;
        word.x = 7'd54;
        word.y = 7'd67;
        word.dest = 6'd55;
        word.acc = 2'd0;
        word.penalty = 1'b1;
      end
      8'd11: begin
        word.valid = 1'b1;
        word.kind = K_COPY;
        word.x = 7'd0;
        word.y = 7'd0;
        word.dest = 6'd10;
        word.acc = 2'd2;
      end
      8'd12: begin
        word.valid = 1'b1;
        word.kind = K_PA01;
        word.x = 7'd65;
        word.y = 7'd65;
        word.dest = 6'd52;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd13: begin
        word.valid = 1'b1;
        word.kind = K_SC00;
        word.x = 7'd65;
        word.y = 7'd55;
        word.dest = 6'd63;
        word.acc = 2'd0;
        word.penalty = 1'b1;
        word.recip = 1'b1;
        word.pivot = 3'd0;
        word.pivot_forward = 1'b1;
      end
      8'd14: begin
        word.valid = 1'b1;
        word.kind = K_PA00;
        word.x = 7'd62;
        word.y = 7'd55;
        word.dest = 6'd3;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd15: begin
        word.valid = 1'b1;
        word.kind = K_PA01;
        word.x = 7'd65;
        word.y = 7'd65;
        word.dest = 6'd53;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd16: begin
        word.valid = 1'b1;
        word.kind = K_PA00;
        word.x = 7'd63;
        word.y = 7'd55;
        word.dest = 6'd51;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd17: begin
        word.valid = 1'b1;
        word.kind = K_JUMP;
        word.x = 7'd64;
        word.y = 7'd40;
        word.dest = 6'd38;
        word.acc = 2'd0;
        word.penalty = 1'b1;
      end
      8'd18: begin
        word.valid = 1'b1;
        word.kind = K_BPEN;
        word.x = 7'd65;
        word.y = 7'd41;
        word.dest = 6'd33;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd19: begin
        word.valid = 1'b1;
        word.kind = K_BPEN;
        word.x = 7'd65;
        word.y = 7'd42;
        word.dest = 6'd34;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd20: begin
        word.valid = 1'b1;
        word.kind = K_BPEN;
        word.x = 7'd65;
        word.y = 7'd44;
        word.dest = 6'd36;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd21: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd56;
        word.y = 7'd0;
        word.dest = 6'd16;
        word.acc = 2'd0;
        word.bypass = 1'b1;
      end
      8'd22: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd56;
        word.y = 7'd1;
        word.dest = 6'd17;
        word.acc = 2'd0;
      end
      8'd23: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd56;
        word.y = 7'd3;
        word.dest = 6'd19;
        word.acc = 2'd0;
      end
      8'd24: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd0;
        word.y = 7'd16;
        word.dest = 6'd49;
        word.acc = 2'd1;
      end
      8'd25: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd17;
        word.y = 7'd0;
        word.dest = 6'd2;
        word.acc = 2'd2;
      end
      8'd26: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd1;
        word.y = 7'd17;
        word.dest = 6'd50;
        word.acc = 2'd1;
      end
      8'd27: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd19;
        word.y = 7'd0;
        word.dest = 6'd4;
        word.acc = 2'd2;
      end
      8'd28: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd19;
        word.y = 7'd1;
        word.dest = 6'd5;
        word.acc = 2'd2;
      end
      8'd29: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd3;
        word.y = 7'd19;
        word.dest = 6'd51;
        word.acc = 2'd1;
      end
      8'd30: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd56;
        word.y = 7'd6;
        word.dest = 6'd22;
        word.acc = 2'd0;
      end
      8'd31: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd56;
        word.y = 7'd10;
        word.dest = 6'd26;
        word.acc = 2'd0;
      end
      8'd32: begin
        word.recip = 1'b1;
        word.pivot = 3'd1;
        word.pivot_forward = 1'b1;
      end
      8'd33: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd22;
        word.y = 7'd0;
        word.dest = 6'd7;
        word.acc = 2'd2;
      end
      8'd34: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd22;
        word.y = 7'd1;
        word.dest = 6'd8;
        word.acc = 2'd2;
      end
      8'd35: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd22;
        word.y = 7'd3;
        word.dest = 6'd9;
        word.acc = 2'd2;
      end
      8'd36: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd6;
        word.y = 7'd22;
        word.dest = 6'd52;
        word.acc = 2'd1;
      end
      8'd37: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd26;
        word.y = 7'd0;
        word.dest = 6'd11;
        word.acc = 2'd2;
      end
      8'd38: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd26;
        word.y = 7'd1;
        word.dest = 6'd12;
        word.acc = 2'd2;
      end
      8'd39: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd26;
        word.y = 7'd3;
        word.dest = 6'd13;
        word.acc = 2'd2;
      end
      8'd40: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd57;
        word.y = 7'd2;
        word.dest = 6'd18;
        word.acc = 2'd0;
        word.bypass = 1'b1;
      end
      8'd41: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd57;
        word.y = 7'd4;
        word.dest = 6'd20;
        word.acc = 2'd0;
      end
      8'd42: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd57;
        word.y = 7'd7;
        word.dest = 6'd23;
        word.acc = 2'd0;
      end
      8'd43: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd2;
        word.y = 7'd18;
        word.dest = 6'd50;
        word.acc = 2'd1;
      end
      8'd44: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd20;
        word.y = 7'd2;
        word.dest = 6'd5;
        word.acc = 2'd1;
      end
      8'd45: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd4;
        word.y = 7'd20;
        word.dest = 6'd51;
        word.acc = 2'd1;
      end
      8'd46: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd23;
        word.y = 7'd2;
        word.dest = 6'd8;
        word.acc = 2'd1;
      end
      8'd47: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd23;
        word.y = 7'd4;
        word.dest = 6'd9;
        word.acc = 2'd1;
      end
      8'd48: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd7;
        word.y = 7'd23;
        word.dest = 6'd52;
        word.acc = 2'd1;
      end
      8'd49: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd26;
        word.y = 7'd6;
        word.dest = 6'd14;
        word.acc = 2'd2;
      end
      8'd50: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd57;
        word.y = 7'd11;
        word.dest = 6'd27;
        word.acc = 2'd0;
      end
      8'd51: begin
        word.recip = 1'b1;
        word.pivot = 3'd2;
        word.pivot_forward = 1'b1;
      end
      8'd52: begin
        word.valid = 1'b1;
        word.kind = K_BPEN;
        word.x = 7'd62;
        word.y = 7'd38;
        word.dest = 6'd32;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd53: begin
        word.valid = 1'b1;
        word.kind = K_BPEN;
        word.x = 7'd63;
        word.y = 7'd38;
        word.dest = 6'd35;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd54: begin
        word.valid = 1'b1;
        word.kind = K_BPEN;
        word.x = 7'd65;
        word.y = 7'd45;
        word.dest = 6'd37;
        word.acc = 2'd2;
        word.penalty = 1'b1;
      end
      8'd55: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd10;
        word.y = 7'd26;
        word.dest = 6'd53;
        word.acc = 2'd1;
      end
      8'd56: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd27;
        word.y = 7'd2;
        word.dest = 6'd12;
        word.acc = 2'd1;
      end
      8'd57: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd27;
        word.y = 7'd4;
        word.dest = 6'd13;
        word.acc = 2'd1;
      end
      8'd58: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd27;
        word.y = 7'd7;
        word.dest = 6'd14;
        word.acc = 2'd1;
      end
      8'd59: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd58;
        word.y = 7'd5;
        word.dest = 6'd21;
        word.acc = 2'd0;
        word.bypass = 1'b1;
      end
      8'd60: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd58;
        word.y = 7'd8;
        word.dest = 6'd24;
        word.acc = 2'd0;
      end
      8'd61: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd11;
        word.y = 7'd27;
        word.dest = 6'd53;
        word.acc = 2'd1;
      end
      8'd62: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd5;
        word.y = 7'd21;
        word.dest = 6'd51;
        word.acc = 2'd1;
      end
      8'd63: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd24;
        word.y = 7'd5;
        word.dest = 6'd9;
        word.acc = 2'd1;
      end
      8'd64: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd8;
        word.y = 7'd24;
        word.dest = 6'd52;
        word.acc = 2'd1;
      end
      8'd65: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd16;
        word.y = 7'd32;
        word.dest = 6'd33;
        word.acc = 2'd1;
      end
      8'd66: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd17;
        word.y = 7'd32;
        word.dest = 6'd34;
        word.acc = 2'd1;
      end
      8'd67: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd19;
        word.y = 7'd32;
        word.dest = 6'd35;
        word.acc = 2'd1;
      end
      8'd68: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd22;
        word.y = 7'd32;
        word.dest = 6'd36;
        word.acc = 2'd1;
      end
      8'd69: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd26;
        word.y = 7'd32;
        word.dest = 6'd37;
        word.acc = 2'd1;
      end
      8'd70: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd58;
        word.y = 7'd12;
        word.dest = 6'd28;
        word.acc = 2'd0;
        word.recip = 1'b1;
        word.pivot = 3'd3;
        word.pivot_forward = 1'b1;
      end
      8'd71: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd56;
        word.y = 7'd32;
        word.dest = 6'd32;
        word.acc = 2'd0;
      end
      8'd73: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd28;
        word.y = 7'd5;
        word.dest = 6'd13;
        word.acc = 2'd1;
      end
      8'd74: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd28;
        word.y = 7'd8;
        word.dest = 6'd14;
        word.acc = 2'd1;
      end
      8'd75: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd12;
        word.y = 7'd28;
        word.dest = 6'd53;
        word.acc = 2'd1;
      end
      8'd76: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd18;
        word.y = 7'd33;
        word.dest = 6'd34;
        word.acc = 2'd1;
      end
      8'd77: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd20;
        word.y = 7'd33;
        word.dest = 6'd35;
        word.acc = 2'd1;
      end
      8'd78: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd59;
        word.y = 7'd9;
        word.dest = 6'd25;
        word.acc = 2'd0;
        word.bypass = 1'b1;
      end
      8'd79: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd23;
        word.y = 7'd33;
        word.dest = 6'd36;
        word.acc = 2'd1;
      end
      8'd80: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd27;
        word.y = 7'd33;
        word.dest = 6'd37;
        word.acc = 2'd1;
      end
      8'd81: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd9;
        word.y = 7'd25;
        word.dest = 6'd52;
        word.acc = 2'd1;
      end
      8'd82: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd59;
        word.y = 7'd13;
        word.dest = 6'd29;
        word.acc = 2'd0;
      end
      8'd83: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd57;
        word.y = 7'd33;
        word.dest = 6'd33;
        word.acc = 2'd0;
      end
      8'd85: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd29;
        word.y = 7'd9;
        word.dest = 6'd14;
        word.acc = 2'd1;
      end
      8'd86: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd13;
        word.y = 7'd29;
        word.dest = 6'd53;
        word.acc = 2'd1;
      end
      8'd87: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd21;
        word.y = 7'd34;
        word.dest = 6'd35;
        word.acc = 2'd1;
      end
      8'd88: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd24;
        word.y = 7'd34;
        word.dest = 6'd36;
        word.acc = 2'd1;
      end
      8'd89: begin
        word.recip = 1'b1;
        word.pivot = 3'd4;
        word.pivot_forward = 1'b1;
      end
      8'd90: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd28;
        word.y = 7'd34;
        word.dest = 6'd37;
        word.acc = 2'd1;
      end
      8'd91: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd58;
        word.y = 7'd34;
        word.dest = 6'd34;
        word.acc = 2'd0;
      end
      8'd96: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd25;
        word.y = 7'd35;
        word.dest = 6'd36;
        word.acc = 2'd1;
      end
      8'd97: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd60;
        word.y = 7'd14;
        word.dest = 6'd30;
        word.acc = 2'd0;
        word.bypass = 1'b1;
      end
      8'd98: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd29;
        word.y = 7'd35;
        word.dest = 6'd37;
        word.acc = 2'd1;
      end
      8'd99: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd59;
        word.y = 7'd35;
        word.dest = 6'd35;
        word.acc = 2'd0;
      end
      8'd100: begin
        word.valid = 1'b1;
        word.kind = K_DOT;
        word.x = 7'd14;
        word.y = 7'd30;
        word.dest = 6'd53;
        word.acc = 2'd1;
      end
      8'd105: begin
        word.valid = 1'b1;
        word.kind = K_PLAIN;
        word.x = 7'd30;
        word.y = 7'd36;
        word.dest = 6'd37;
        word.acc = 2'd1;
      end
      8'd106: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd60;
        word.y = 7'd36;
        word.dest = 6'd36;
        word.acc = 2'd0;
      end
      8'd108: begin
        word.recip = 1'b1;
        word.pivot = 3'd5;
        word.pivot_forward = 1'b1;
      end
      8'd116: begin
        word.valid = 1'b1;
        word.kind = K_RMUL;
        word.x = 7'd61;
        word.y = 7'd37;
        word.dest = 6'd37;
        word.acc = 2'd0;
        word.bypass = 1'b1;
      end
      8'd119: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd37;
        word.y = 7'd30;
        word.dest = 6'd36;
        word.acc = 2'd1;
      end
      8'd128: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd36;
        word.y = 7'd25;
        word.dest = 6'd35;
        word.acc = 2'd1;
      end
      8'd131: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd37;
        word.y = 7'd29;
        word.dest = 6'd35;
        word.acc = 2'd3;
      end
      8'd140: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd35;
        word.y = 7'd21;
        word.dest = 6'd34;
        word.acc = 2'd1;
      end
      8'd143: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd36;
        word.y = 7'd24;
        word.dest = 6'd34;
        word.acc = 2'd3;
      end
      8'd146: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd37;
        word.y = 7'd28;
        word.dest = 6'd34;
        word.acc = 2'd3;
      end
      8'd155: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd34;
        word.y = 7'd18;
        word.dest = 6'd33;
        word.acc = 2'd1;
      end
      8'd158: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd35;
        word.y = 7'd20;
        word.dest = 6'd33;
        word.acc = 2'd3;
      end
      8'd161: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd36;
        word.y = 7'd23;
        word.dest = 6'd33;
        word.acc = 2'd3;
      end
      8'd164: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd37;
        word.y = 7'd27;
        word.dest = 6'd33;
        word.acc = 2'd3;
      end
      8'd173: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd33;
        word.y = 7'd16;
        word.dest = 6'd32;
        word.acc = 2'd1;
      end
      8'd176: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd34;
        word.y = 7'd17;
        word.dest = 6'd32;
        word.acc = 2'd3;
      end
      8'd179: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd35;
        word.y = 7'd19;
        word.dest = 6'd32;
        word.acc = 2'd3;
      end
      8'd182: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd36;
        word.y = 7'd22;
        word.dest = 6'd32;
        word.acc = 2'd3;
      end
      8'd185: begin
        word.valid = 1'b1;
        word.kind = K_CONJ;
        word.x = 7'd37;
        word.y = 7'd26;
        word.dest = 6'd32;
        word.acc = 2'd3;
      end
      default: ;
    endcase
    return word;
  endfunction

  function automatic config_t decode(input logic [3:0] kind);
    config_t c;
    c = '0;
    c.lanes = 2'b11;
    case (kind)
      K_CONJ: begin
        c.x1 = 2'b10;
        c.x2 = 2'b01;
        c.y2 = 2'b11;
        c.two = 1'b1;
        c.sub = 2'b10;
        c.acc_sub = 1'b1;
      end
      K_PLAIN: begin
        c.y1 = 2'b10;
        c.x2 = 2'b11;
        c.y2 = 2'b01;
        c.two = 1'b1;
        c.sub = 2'b01;
        c.acc_sub = 1'b1;
      end
      K_DOT: begin
        c.x2 = 2'b11;
        c.y2 = 2'b11;
        c.two = 1'b1;
        c.acc_sub = 1'b1;
        c.lanes = 2'b01;
      end
      K_RMUL: begin
        c.y1 = 2'b10;
        c.product_only = 1'b1;
      end
      K_RMULH: begin
        c.x1 = 2'b11;
        c.y1 = 2'b10;
        c.product_only = 1'b1;
      end
      K_SC00: c.product_only = 1'b1;
      K_SC01: begin
        c.y1 = 2'b11;
        c.product_only = 1'b1;
      end
      K_PA00: c.lanes = 2'b01;
      K_PA01: begin
        c.y1 = 2'b11;
        c.lanes = 2'b01;
      end
      K_JUMP: begin
        c.x1 = 2'b11;
        c.y1 = 2'b10;
        c.y2 = 2'b10;
        c.two = 1'b1;
      end
      K_BPEN: c.y1 = 2'b10;
      default: c.lanes = 2'b00;
    endcase
    return c;
  endfunction

  // accumulator entry of the first value of a scratch entry, and whether it is conjugated
  function automatic logic [5:0] bank_entry(input logic [5:0] dest);
    logic [5:0] e;
    e = 6'd0;
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (j < i && dest == 6'(i * (i - 1) / 2 + j)) begin
          e = 6'(j * 6 - j * (j - 1) / 2 + (i - j));
        end
      end
      if (dest == 6'(48 + i)) begin
        e = 6'(i * 6 - i * (i - 1) / 2);
      end
      if (dest == 6'(32 + i)) begin
        e = 6'(21 + i);
      end
    end
    return e;
  endfunction

  function automatic logic [31:0] part(input logic [63:0] word, input logic high);
    return high ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [31:0] negate(input logic [31:0] value);
    return {value[31] ^ (value[30:0] != 31'd0), value[30:0]};
  endfunction

  // segment sequence
  typedef enum logic [2:0] {IDLE, PREPARE, DRAIN, FINISH, CLOSE} state_t;
  state_t state;

  logic        path;
  logic [2:0]  seg;
  logic        have_prev;
  logic        role;
  logic [31:0] lambda_q;
  logic [31:0] floor_q;
  logic [2:0]  prepare_count;
  logic        first_good;
  logic        prepare_good;
  logic        abort;
  logic [7:0]  pc;
  logic [7:0]  limit;
  logic        phase;
  logic        issuing;

  function automatic logic [6:0] physical(input logic [5:0] entry, input logic role_bit);
    return {1'b0, entry[5:4], entry[3] ^ (entry[5:4] == 2'd2 && role_bit), entry[2:0]};
  endfunction

  // segment constants
  logic [63:0] const_t;
  logic [63:0] const_l;
  logic [63:0] const_k;
  logic [63:0] const_e;

  function automatic logic [63:0] constant(input logic [1:0] index);
    case (index)
      2'd0: return const_t;
      2'd1: return const_l;
      2'd2: return const_k;
      default: return const_e;
    endcase
  endfunction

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
    if (state == PREPARE && prepare_count == 3'd0) begin
      const_t <= {threshold == 16'd0 ? 32'd0 : {1'b0, threshold_float[30:23] + 8'(shift3) - 8'd15, threshold_float[22:0]},
                  threshold_float};
      const_l <= {32'h3F800000, lambda_q};
      const_k <= {1'b0, 8'(8'd127 + 8'(shift5_prev) - 8'(shift5)), 23'd0,
                  1'b0, 8'(8'd127 + 8'(shift3_prev) - 8'(shift3)), 23'd0};
      const_e <= {32'd0, 1'b0, 8'(8'd97 + 8'(shift5)), 23'd0};
    end
  end

  // issue
  word_t   word;
  config_t word_config;
  stage_t  stage [1:8];
  config_t config2;
  config_t config3;
  config_t config5;
  logic    lanes_off;

  // The word of the next slot is fetched one cycle ahead, so every issue path starts at a flop.
  word_t word_q;
  logic  start_program;
  logic  first_failed;
  logic  recip_start;
  logic  pivot_good;
  logic  out_read;

  assign start_program = state == PREPARE && prepare_count == 3'd6 && !out_read && (prepare_good || have_prev);
  assign first_failed = recip_start && word.pivot == 3'd0 && !pivot_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_q <= '0;
    end else if (start_program) begin
      word_q <= program_word(8'd0);
    end else if (phase) begin
      word_q <= issuing && pc + 8'd1 != limit && !first_failed ? program_word(pc + 8'd1) : '0;
    end
  end

  assign word = word_q;
  assign word_config = decode(word.kind);
  assign lanes_off = word.penalty && !have_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= 8; k++) begin
        stage[k] <= '0;
      end
    end else if (phase) begin
      stage[1].valid <= word.valid;
      stage[1].kind <= word.kind;
      stage[1].dest <= word.dest;
      stage[1].acc <= word.acc;
      stage[1].lanes <= lanes_off ? 2'b00 : word_config.lanes;
      for (int k = 2; k <= 8; k++) begin
        stage[k] <= stage[k - 1];
      end
    end
  end

  assign config2 = decode(stage[2].kind);
  assign config3 = decode(stage[3].kind);
  assign config5 = decode(stage[5].kind);

  // scratch reads: port 0 x operand, 1 y operand, 2 accumulator, 3 pivot and output
  logic [6:0]  x_address;
  logic [6:0]  y_address;
  logic [6:0]  x_address_q;
  logic [6:0]  y_address_q;
  logic [63:0] x_data;
  logic [63:0] y_data;
  logic [5:0]  out_entry;
  logic        pivot_read;

  always_comb begin
    x_address = word.x;
    y_address = word.y;
    if (phase && word.kind == K_JUMP) begin
      x_address = {1'b0, ENTRY_W3};
      y_address = {1'b0, ENTRY_P3};
    end
    pivot_read = !phase && word.recip && !word.pivot_forward;
    scratch_ren[0] = word.valid && !x_address[6];
    scratch_ren[1] = word.valid && !y_address[6];
    scratch_ren[2] = stage[4].valid && stage[4].acc == ACC_SCRATCH && phase;
    scratch_ren[3] = pivot_read || out_read;
    scratch_raddr[6:0] = physical(x_address[5:0], role);
    scratch_raddr[13:7] = physical(y_address[5:0], role);
    scratch_raddr[20:14] = physical(stage[4].dest, role);
    scratch_raddr[27:21] = pivot_read ? physical(6'd48 + 6'(word.pivot), role) : physical(out_entry, role);
  end

  always_ff @(posedge clk) begin
    x_address_q <= x_address;
    y_address_q <= y_address;
  end

  always_comb begin
    x_data = x_address_q[6] ? constant(x_address_q[1:0]) : scratch_rdata[63:0];
    y_data = y_address_q[6] ? constant(y_address_q[1:0]) : scratch_rdata[127:64];
  end

  // reciprocal
  logic        recip_busy;
  logic        recip_done;
  logic [31:0] recip_result;
  logic [31:0] pivot;
  logic        good_q;
  logic [2:0]  pivot_index;
  logic [31:0] reciprocal;
  logic [31:0] add_y [2];

  // The forwarded pivot is the accumulate result of the cycle before the reciprocal starts.
  logic [31:0] pivot_forward_q;

  always_ff @(posedge clk) begin
    pivot_forward_q <= add_y[0];
  end

  assign pivot = word.pivot_forward ? pivot_forward_q : scratch_rdata[223:192];
  assign recip_start = phase && word.recip;

  float_greater pivot_compare (
    .a(pivot),
    .b(floor_q),
    .greater(pivot_good)
  );

  always_ff @(posedge clk) begin
    if (recip_start) begin
      good_q <= pivot_good;
      pivot_index <= word.pivot;
    end
  end

  fp_recip divider (
    .clk(clk),
    .rst(rst),
    .start(recip_start),
    .d(pivot),
    .busy(recip_busy),
    .done(recip_done),
    .y(recip_result)
  );

  // A weak pivot after the first drops its term.
  assign reciprocal = good_q ? recip_result : 32'd0;

  // multipliers: operands registered after their multiplexers, product 1 two cycles after issue,
  // product 2 one cycle later
  logic [63:0] x_operand;
  logic [31:0] mul_a [2];
  logic [31:0] mul_b [2];
  logic [31:0] mul_a_q [2];
  logic [31:0] mul_b_q [2];
  logic [31:0] mul_y [2];
  logic [31:0] product_q [2];

  // Part selects are registered a cycle ahead, to keep the operand mux in front of the
  // multiplier tree short.
  logic [1:0] select_x;
  logic [1:0] select_y;
  logic       bypass_q;

  always_ff @(posedge clk) begin
    select_x <= phase ? word_config.x2 : word_config.x1;
    select_y <= phase ? word_config.y2 : word_config.y1;
    bypass_q <= !phase && word.bypass;
  end

  always_comb begin
    x_operand = bypass_q ? {32'd0, reciprocal} : x_data;
    for (int l = 0; l < 2; l++) begin
      mul_a[l] = part(x_operand, select_x[l]);
      mul_b[l] = part(y_data, select_y[l]);
    end
  end

  always_ff @(posedge clk) begin
    mul_a_q <= mul_a;
    mul_b_q <= mul_b;
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    fp_mul multiplier (
      .clk(clk),
      .a(mul_a_q[l]),
      .b(mul_b_q[l]),
      .y(mul_y[l])
    );
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      product_q[0] <= mul_y[0];
      product_q[1] <= mul_y[1];
    end
  end

  // accumulated sums, one part registered per cycle and converted in three cycles
  logic [31:0] convert_in;
  logic [31:0] converted;
  logic        conj_q;

  always_comb begin
    acc_rd_en = 1'b0;
    acc_rd_bank = {path, 1'b0};
    acc_rd_addr = {seg, 4'd0};
    if (state == PREPARE && prepare_count == 3'd0) begin
      acc_rd_en = 1'b1;
    end else if (stage[2].valid && stage[2].acc == ACC_BANK && phase) begin
      acc_rd_en = 1'b1;
      acc_rd_bank = {path, bank_entry(stage[2].dest) >= 6'd14};
      acc_rd_addr = {seg, bank_entry(stage[2].dest) >= 6'd14 ? 4'(bank_entry(stage[2].dest) - 6'd14) : bank_entry(stage[2].dest)[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    convert_in <= state == DRAIN && phase ? acc_rd_data[63:32] : acc_rd_data[31:0];
  end

  fp_from_int converter (
    .clk(clk),
    .x(convert_in),
    .y(converted)
  );

  // adders: product sum on even cycles, accumulate on odd cycles
  logic [31:0] acc_q [2];
  logic [31:0] add_a [2];
  logic [31:0] add_b [2];

  // The adder input selects are decoded a cycle ahead, so the operand multiplexers in front of
  // the adders start at dedicated flops.
  logic       phase_next;
  logic       sum_select;
  logic       bank_select;
  logic [1:0] b_enable;
  logic [1:0] b_flip;

  assign phase_next = state == DRAIN && !phase;

  always_ff @(posedge clk) begin
    sum_select <= !phase_next;
    bank_select <= phase_next && stage[5].acc == ACC_BANK;
    for (int l = 0; l < 2; l++) begin
      if (phase_next) begin
        b_enable[l] <= stage[5].lanes[l];
        b_flip[l] <= config5.acc_sub;
      end else if (phase) begin
        b_enable[l] <= config2.two;
        b_flip[l] <= config2.sub[l];
      end else begin
        b_enable[l] <= config3.two;
        b_flip[l] <= config3.sub[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      conj_q <= stage[5].dest < 6'd16;
      for (int l = 0; l < 2; l++) begin
        case (stage[5].acc)
          ACC_SCRATCH: acc_q[l] <= part(scratch_rdata[191:128], l == 1);
          ACC_BANK: acc_q[l] <= converted;
          ACC_FORWARD: acc_q[l] <= add_y[l];
          default: acc_q[l] <= 32'd0;
        endcase
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (sum_select) begin
        add_a[l] = product_q[l];
        add_b[l] = b_enable[l] ? {mul_y[l][31] ^ b_flip[l], mul_y[l][30:0]} : 32'd0;
      end else begin
        add_a[l] = acc_q[l];
        if (l == 1 && bank_select) begin
          add_a[l] = conj_q ? negate(converted) : converted;
        end
        add_b[l] = b_enable[l] ? {add_y[l][31] ^ b_flip[l], add_y[l][30:0]} : 32'd0;
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_adder
    fp_add adder (
      .clk(clk),
      .a(add_a[l]),
      .b(add_b[l]),
      .y(add_y[l])
    );
  end

  // scratch write: accumulate results on even cycles, products on odd cycles
  always_comb begin
    scratch_wen = 1'b0;
    scratch_waddr = physical(stage[8].dest, role);
    scratch_wdata = {add_y[1], add_y[0]};
    if (!phase && stage[8].valid && !decode(stage[8].kind).product_only) begin
      scratch_wen = 1'b1;
    end else if (phase && stage[2].valid && config2.product_only) begin
      scratch_wen = 1'b1;
      scratch_waddr = physical(stage[2].dest, role);
      scratch_wdata = {stage[2].lanes[1] ? mul_y[1] : 32'd0, stage[2].lanes[0] ? mul_y[0] : 32'd0};
    end else if (recip_done) begin
      scratch_wen = 1'b1;
      scratch_waddr = physical(6'd56 + 6'(pivot_index), role);
      scratch_wdata = {32'd0, reciprocal};
    end
  end

  // output words: six reads, conversion, one write per word
  logic        out_busy;
  logic [2:0]  out_term;
  logic [2:0]  out_dest;
  logic [2:0]  out_source;
  logic        out_path;
  logic        out_zero;
  logic [5:1]  out_valid;
  logic [5:1]  out_last;
  logic [3:0]  out_address [1:5];
  logic signed [4:0] out_offset;
  logic signed [4:0] offset_q;
  logic signed [4:0] offset_d;
  logic        zero_q;
  logic [63:0] fixed_in;
  logic [19:0] fixed_re;
  logic [19:0] fixed_im;
  logic [239:0] coefficients;
  logic        out_request;
  logic        out_request_zero;
  logic [2:0]  out_request_first;

  assign out_read = out_busy && !out_zero;
  assign out_entry = 6'd40 + 6'(out_term);

  always_comb begin
    out_offset = 5'sd0;
    if (out_term == 3'd0) begin
      out_offset = 5'(signed'({1'b0, s3[4 * int'(out_source) +: 4]})) - 5'(signed'({1'b0, s3[4 * int'(out_dest) +: 4]}));
    end else if (out_term == 3'd3) begin
      out_offset = 5'(signed'({1'b0, s5[4 * int'(out_source) +: 4]})) - 5'(signed'({1'b0, s5[4 * int'(out_dest) +: 4]}));
    end
  end

  always_ff @(posedge clk) begin
    offset_q <= out_offset;
    zero_q <= out_zero;
    offset_d <= offset_q;
    fixed_in <= zero_q ? 64'd0 : scratch_rdata[255:192];
  end

  fp_to_fixed fixed_converter_re (
    .clk(clk),
    .x(fixed_in[31:0]),
    .offset(offset_d),
    .q(fixed_re)
  );

  fp_to_fixed fixed_converter_im (
    .clk(clk),
    .x(fixed_in[63:32]),
    .offset(offset_d),
    .q(fixed_im)
  );

  assign coef_wr_data = {16'd0, coefficients};

  always_ff @(posedge clk) begin
    coef_wr_en <= 1'b0;
    if (rst) begin
      out_busy <= 1'b0;
      out_valid <= 5'd0;
      out_term <= 3'd0;
    end else begin
      if (out_request) begin
        out_busy <= 1'b1;
        out_term <= 3'd0;
        out_dest <= out_request_first;
        out_source <= seg;
        out_path <= path;
        out_zero <= out_request_zero;
      end else if (out_busy) begin
        out_term <= out_term + 3'd1;
        if (out_term == 3'd5) begin
          out_term <= 3'd0;
          out_dest <= out_dest + 3'd1;
          out_busy <= out_dest != out_source;
        end
      end
      out_valid <= {out_valid[4:1], out_busy};
      out_last <= {out_last[4:1], out_busy && out_term == 3'd5};
      out_address[1] <= {out_path, out_dest};
      for (int k = 2; k <= 5; k++) begin
        out_address[k] <= out_address[k - 1];
      end
      if (out_valid[5]) begin
        coefficients <= {fixed_im, fixed_re, coefficients[239:40]};
      end
      if (out_last[5]) begin
        coef_wr_en <= 1'b1;
        coef_wr_addr <= out_address[5];
      end
    end
  end

  // segment control
  logic pipeline_busy;
  logic solved;

  always_comb begin
    pipeline_busy = recip_busy || recip_done;
    for (int k = 1; k <= 8; k++) begin
      if (stage[k].valid) begin
        pipeline_busy = 1'b1;
      end
    end
  end

  float_greater first_compare (
    .a(converted),
    .b(floor_q),
    .greater(first_good)
  );

  assign solved = prepare_good && !abort;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    out_request <= 1'b0;
    if (rst) begin
      state <= IDLE;
      path <= 1'b0;
      seg <= 3'd0;
      have_prev <= 1'b0;
      role <= 1'b0;
      singular <= 16'd0;
      lambda_q <= 32'd0;
      floor_q <= 32'd0;
      issuing <= 1'b0;
      phase <= 1'b0;
      pc <= 8'd0;
      abort <= 1'b0;
      prepare_count <= 3'd0;
      prepare_good <= 1'b0;
    end else begin
      phase <= state == DRAIN ? !phase : 1'b0;
      if (issuing && phase) begin
        pc <= pc + 8'd1;
        if (pc + 8'd1 == limit) begin
          issuing <= 1'b0;
        end
      end
      // A failing first pivot ends the program, the issued operations drain.
      if (first_failed) begin
        abort <= 1'b1;
        issuing <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            path <= 1'b0;
            seg <= 3'd0;
            have_prev <= 1'b0;
            singular <= 16'd0;
            lambda_q <= lambda;
            floor_q <= floor;
            prepare_count <= 3'd0;
          end
        end
        PREPARE: begin
          // The first entry is converted while the previous segment's words are read out.
          if (prepare_count != 3'd6) begin
            prepare_count <= prepare_count + 3'd1;
          end
          if (prepare_count == 3'd5) begin
            prepare_good <= first_good;
          end
          if (prepare_count == 3'd6 && !out_read) begin
            state <= DRAIN;
            pc <= 8'd0;
            abort <= 1'b0;
            phase <= 1'b0;
            if (prepare_good) begin
              limit <= 8'(PROGRAM_SLOTS);
              issuing <= 1'b1;
            end else if (have_prev) begin
              limit <= 8'd2;
              issuing <= 1'b1;
            end
          end
        end
        DRAIN: begin
          if (!issuing && !pipeline_busy) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          out_request <= 1'b1;
          out_request_zero <= !solved && !have_prev;
          out_request_first <= solved && !have_prev ? 3'd0 : seg;
          if (solved) begin
            role <= !role;
            have_prev <= 1'b1;
          end else begin
            singular[{path, seg}] <= 1'b1;
          end
          state <= FINISH;
        end
        default: begin
          prepare_count <= 3'd0;
          if (seg != 3'd7) begin
            seg <= seg + 3'd1;
            state <= PREPARE;
          end else if (!path) begin
            // path 1 may still be accumulating
            if (path1_ready) begin
              path <= 1'b1;
              seg <= 3'd0;
              have_prev <= 1'b0;
              state <= PREPARE;
            end
          end else if (!out_busy && out_valid == 5'd0 && !coef_wr_en && !out_request) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
