// Sequencer of one coefficient update: capture with clearing, accumulation, solving, swap.
// A start takes a snapshot of the thresholds and shifts, starts the capture and writes zeros
// over all four banks of the set in use. The solver starts on path 0 as soon as the lanes have
// written its last sum, and takes path 1 once every lane is done, so with one lane it solves
// path 0 while path 1 accumulates. The swap toggles the set, and the sequencer stays busy for
// 16 cycles after it so that beats already in the canceller keep their bank and thresholds. A
// capture that missed its receive window, or that software stopped, aborts the update and sets
// the sticky aborted flag.
// Each gated unit gets its clock while it runs.
module update_ctrl #(
  parameter int ACC_LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,

  // live configuration and its snapshot
  input  logic [111:0]         thr,
  input  logic [31:0]          s3,
  input  logic [31:0]          s5,
  output logic [111:0]         snap_thr,
  output logic [31:0]          snap_s3,
  output logic [31:0]          snap_s5,

  // capture and set clearing
  output logic                 capture_start,
  input  logic                 capture_done,
  input  logic                 capture_abort,
  output logic                 capture_enable,
  output logic                 clear_wen,
  output logic [6:0]           clear_addr,
  output logic                 set,

  // accumulator lanes
  output logic                 lane_start,
  input  logic [ACC_LANES-1:0] lane_done,
  input  logic [ACC_LANES-1:0] lane_path0_done,
  output logic [ACC_LANES-1:0] lane_enable,

  // solver
  output logic                 solver_start,
  output logic                 path1_ready,
  input  logic                 solver_done,
  output logic                 solver_enable,

  // swap and status
  output logic                 swap,
  output logic                 busy,
  output logic                 aborted,
  output logic [15:0]          updates
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] ACCUMULATE = 3'd2;
  localparam logic [2:0] SOLVE = 3'd3;
  localparam logic [2:0] SWAP = 3'd4;
  localparam logic [2:0] GUARD = 3'd5;

  logic [2:0]           state;
  logic                 capture_running;
  logic                 capture_finished;
  logic [ACC_LANES-1:0] lane_running;
  logic [ACC_LANES-1:0] path0_pending;
  logic                 solver_running;
  logic [3:0]           guard_count;

  // Lanes that accumulate path 0
  localparam logic [ACC_LANES-1:0] PATH0_LANES = ACC_LANES == 4 ? ACC_LANES'(3) : ACC_LANES'(1);

  assign busy = state != IDLE;
  assign path1_ready = lane_running == '0;

  // Clock enables
  // A unit keeps its clock for the cycle after its done pulse so that the pulse clears, and
  // every unit runs during core reset so that its synchronous reset acts.
  assign capture_enable = capture_running || rst;
  assign lane_enable = lane_running | {ACC_LANES{rst}};
  assign solver_enable = solver_running || rst;

  // Snapshot of the binning configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_thr <= {7{16'hFFFF}};
      snap_s3 <= '0;
      snap_s5 <= '0;
    end else if (state == IDLE && start) begin
      snap_thr <= thr;
      snap_s3 <= s3;
      snap_s5 <= s5;
    end
  end

  // Update sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      capture_start <= 1'b0;
      capture_running <= 1'b0;
      capture_finished <= 1'b0;
      clear_wen <= 1'b0;
      clear_addr <= '0;
      lane_start <= 1'b0;
      lane_running <= '0;
      path0_pending <= '0;
      solver_start <= 1'b0;
      solver_running <= 1'b0;
      swap <= 1'b0;
      set <= 1'b0;
      aborted <= 1'b0;
      updates <= '0;
      guard_count <= '0;
    end else begin
      capture_start <= 1'b0;
      lane_start <= 1'b0;
      solver_start <= 1'b0;
      swap <= 1'b0;

      if (capture_done) begin
        capture_running <= 1'b0;
      end
      lane_running <= lane_running & ~lane_done;
      path0_pending <= path0_pending & ~lane_path0_done;
      if (solver_done) begin
        solver_running <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            capture_start <= 1'b1;
            capture_running <= 1'b1;
            capture_finished <= 1'b0;
            clear_wen <= 1'b1;
            clear_addr <= '0;
            aborted <= 1'b0;
            state <= CAPTURE;
          end
        end

        // Clearing takes 128 cycles, far less than any capture
        CAPTURE: begin
          if (clear_wen) begin
            clear_addr <= clear_addr + 7'd1;
          end
          if (clear_addr == 7'd127) begin
            clear_wen <= 1'b0;
          end
          if (capture_done) begin
            capture_finished <= 1'b1;
          end
          if ((capture_finished || capture_done) && !clear_wen) begin
            lane_start <= 1'b1;
            lane_running <= '1;
            path0_pending <= PATH0_LANES;
            state <= ACCUMULATE;
          end
          // The capture's clock stops with the abort pulse, and the clearing may stop part way
          // because the next update clears its set from the start.
          if (capture_abort) begin
            capture_running <= 1'b0;
            clear_wen <= 1'b0;
            aborted <= 1'b1;
            state <= IDLE;
          end
        end

        // Path 1 goes on accumulating in its own banks while the solver reads path 0's
        ACCUMULATE: begin
          if ((path0_pending & ~lane_path0_done) == '0 && !lane_start) begin
            solver_start <= 1'b1;
            solver_running <= 1'b1;
            state <= SOLVE;
          end
        end

        SOLVE: begin
          if (solver_done) begin
            swap <= 1'b1;
            state <= SWAP;
          end
        end

        // The pointer flips, the canceller loads the snapshot and the set toggles at this edge
        SWAP: begin
          set <= !set;
          updates <= updates + 16'd1;
          guard_count <= '0;
          state <= GUARD;
        end

        GUARD: begin
          guard_count <= guard_count + 4'd1;
          if (guard_count == 4'd14) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
