#!/usr/bin/env python3
"""Equivalence proofs of the surviving mutants, each beside a control that must fail.

Usage: tests/mutant_proofs.py [OUT_FOLDER] [CASE ...]
"""

import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RTL = ROOT / "rtl"
SOLVER_FILES = ["solver.sv", "fp_add.sv", "fp_mul.sv", "fp_recip.sv", "fp_from_int.sv",
                "fp_to_fixed.sv", "float_greater.sv", "prefix_adder.sv", "csa_tree.sv"]
SECONDS = 600


def edit(text, old, new, what):
    if text.count(old) != 1:
        sys.exit("%s: the text to change is found %d times, not once" % (what, text.count(old)))
    return text.replace(old, new)


# Mutants 7 and 19: the original module against a mutated copy, both driven by the same inputs

FP_TO_FIXED_ZERO = "zero_q <= x[30:23] == 8'd0;"

FP_TO_FIXED_MITER = """
module proof_top (
  input  logic              clk,
  input  logic [31:0]       x,
  input  logic signed [4:0] offset,
  output logic              bad
);
  logic [19:0] q_original;
  logic [19:0] q_mutant;
  fp_to_fixed original (.clk(clk), .x(x), .offset(offset), .q(q_original));
  fp_to_fixed_mutant mutant (.clk(clk), .x(x), .offset(offset), .q(q_mutant));
  assign bad = q_original != q_mutant;
endmodule
"""

FLOAT_GREATER_KEY = "key_a = a[30:0] == 31'd0 ? 32'h80000000 : (a[31] ? ~a : {1'b1, a[30:0]});"

# The solver's first compare gets a = G(0,0).re as binary32. That entry is a sum of at most
# 254 products |phi_0|^2 >> 12 of at most 2^23 each, so it lies in 0 to 2^31 - 1 and its
# sign bit is clear. The proof takes that as its one assumption.
FLOAT_GREATER_MITER = """
module proof_top (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        bad
);
  logic greater_original;
  logic greater_mutant;
  float_greater original (.a(a), .b(b), .greater(greater_original));
  float_greater_mutant mutant (.a(a), .b(b), .greater(greater_mutant));
  assign bad = !a[31] && greater_original != greater_mutant;
endmodule
"""


def module_pair(name, old, new):
    source = (RTL / (name + ".sv")).read_text()
    mutant = edit(source, "module %s (" % name, "module %s_mutant (" % name, name)
    mutant = edit(mutant, old, new, name)
    return {"original.sv": source, "mutant.sv": mutant}


# Mutants 98 and 109: one solver that keeps the original register and also the mutated one as
# a shadow. Every other register is shared, which is sound as long as every reader of the
# register gets the same value from the shadow. The proof asserts exactly that at each reader,
# and the script first checks that the register has no readers other than those named.

SOLVER_PORT = "module solver (\n"
SOLVER_END = "\nendmodule\n"


def solver_product(register, readers, shadow, bad):
    source = (RTL / "solver.sv").read_text()
    uses = [line.strip() for line in source.split("\n")
            if re.search(r"\b%s\b" % register, line) and not line.strip().startswith("//")]
    unknown = [line for line in uses if line not in readers]
    if unknown:
        sys.exit("solver: %s has uses outside the list: %s" % (register, unknown))
    text = edit(source, SOLVER_PORT, SOLVER_PORT + "  output logic         proof_bad,\n", "solver")
    head, tail = text.rsplit(SOLVER_END, 1)
    text = head + "\n" + shadow + "\n  assign proof_bad = " + bad + ";\n" + SOLVER_END + tail
    others = {f: (RTL / f).read_text() for f in SOLVER_FILES[1:]}
    others["solver.sv"] = text
    others["proof_top.sv"] = SOLVER_TOP
    return others


SOLVER_TOP = """
module proof_top (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         path1_ready,
  input  logic [111:0] thr,
  input  logic [31:0]  s3,
  input  logic [31:0]  s5,
  input  logic [31:0]  lambda,
  input  logic [31:0]  floor,
  input  logic [63:0]  acc_rd_data,
  input  logic [255:0] scratch_rdata,
  output logic         bad
);
  solver product (.clk(clk), .rst(rst), .start(start), .path1_ready(path1_ready), .thr(thr),
                  .s3(s3), .s5(s5), .lambda(lambda), .floor(floor), .acc_rd_data(acc_rd_data),
                  .scratch_rdata(scratch_rdata), .proof_bad(bad),
                  .done(), .singular(), .acc_rd_en(), .acc_rd_bank(), .acc_rd_addr(),
                  .coef_wr_en(), .coef_wr_addr(), .coef_wr_data(), .scratch_ren(),
                  .scratch_raddr(), .scratch_wen(), .scratch_waddr(), .scratch_wdata());
endmodule
"""

FIRST_USES = [
    "logic [2:0]  out_request_first;",
    "out_dest <= out_request_first;",
    "out_request_first <= solved && !have_prev ? 3'd0 : seg;",
]

# The mutant loads out_request_first in every state but CLOSE, outside reset
FIRST_SHADOW = """
  logic [2:0] first_shadow;
  always_ff @(posedge clk) begin
    if (!rst && %s) begin
      first_shadow <= solved && !have_prev ? 3'd0 : seg;
    end
  end
"""
FIRST_BAD = "out_request && first_shadow != out_request_first"

LIMIT_USES = [
    "logic [7:0]  limit;",
    "word_q <= issuing && pc + 8'd1 != limit && !first_failed ? program_word(pc + 8'd1) : '0;",
    "if (pc + 8'd1 == limit) begin",
    "limit <= 8'(PROGRAM_SLOTS);",
    "limit <= 8'd2;",
]

# The mutant forces bit 1 of the value that the end of PREPARE loads, which is 186, 2, or the
# old limit when neither branch is taken
LIMIT_SHADOW = """
  logic [7:0] limit_shadow;
  always_ff @(posedge clk) begin
    if (!rst && state == PREPARE && prepare_count == 3'd6 && !out_read) begin
      limit_shadow <= (prepare_good ? 8'(PROGRAM_SLOTS) : (have_prev ? 8'd2 : limit_shadow)) | %s;
    end
  end
"""
# The control cuts the program to 6 slots. A wrong limit shows only when the issue counter
# reaches it, so a small one keeps the counterexample short.
LIMIT_SHADOW_LOW = """
  logic [7:0] limit_shadow;
  always_ff @(posedge clk) begin
    if (!rst && state == PREPARE && prepare_count == 3'd6 && !out_read) begin
      limit_shadow <= (prepare_good ? 8'd6 : (have_prev ? 8'd2 : limit_shadow)) | 8'd2;
    end
  end
"""
# word_q reads limit only when phase is set; the issue counter only under issuing && phase
LIMIT_BAD = ("phase && ((issuing && pc + 8'd1 != limit) != (issuing && pc + 8'd1 != limit_shadow)"
             " || (issuing && pc + 8'd1 == limit) != (issuing && pc + 8'd1 == limit_shadow))")

# Not a mutant: the unmutated solver issuing a coefficient write that no output word formed since
# the last core reset, after a reset of at least 43 clk cycles (16 hclk cycles). out_last is left
# out of the reset, so a word in its last five cycles when the reset comes is written afterwards.
# With the clock gate at the top the write comes at the next solver start.
STALE_SHADOW = """
  logic [6:0] reset_cycles;
  logic       short_reset;
  logic       formed;
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_cycles <= reset_cycles == 7'd127 ? reset_cycles : reset_cycles + 7'd1;
      formed <= 1'b0;
    end else begin
      reset_cycles <= 7'd0;
      if (reset_cycles != 7'd0 && reset_cycles < 7'd43) begin
        short_reset <= 1'b1;
      end
      if (out_busy) begin
        formed <= 1'b1;
      end
    end
  end
"""
STALE_BAD = "coef_wr_en && !formed && !short_reset"

# Mutant 11: bit 5 of the clearing address loaded as 0 in the states that leave the address alone.
# The clearing ends only when the address wraps to 0, and an abort goes back to IDLE, so the
# address is 0 in every state after CAPTURE.
CLEAR_CASE = "        default: begin\n          state <= IDLE;\n        end\n      endcase\n"
CLEAR_MUTANT = CLEAR_CASE + """      if (state != IDLE && %s) begin
        clear_addr[%d] <= 1'b0;
      end
"""

UPDATE_CTRL_MITER = """
module proof_top (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [111:0] thr,
  input  logic [31:0]  s3,
  input  logic [31:0]  s5,
  input  logic         capture_done,
  input  logic         capture_abort,
  input  logic         lane_done,
  input  logic         lane_path0_done,
  input  logic         solver_done,
  output logic         bad
);
  logic [210:0] original_out;
  logic [210:0] mutant_out;
  update_ctrl #(.ACC_LANES(1)) original (
    .clk(clk), .rst(rst), .start(start), .thr(thr), .s3(s3), .s5(s5),
    .snap_thr(original_out[111:0]), .snap_s3(original_out[143:112]), .snap_s5(original_out[175:144]),
    .capture_start(original_out[176]), .capture_done(capture_done), .capture_abort(capture_abort),
    .capture_enable(original_out[177]), .clear_wen(original_out[178]), .clear_addr(original_out[185:179]),
    .set(original_out[186]), .lane_start(original_out[187]), .lane_done(lane_done),
    .lane_path0_done(lane_path0_done), .lane_enable(original_out[188]), .solver_start(original_out[189]),
    .path1_ready(original_out[190]), .solver_done(solver_done), .solver_enable(original_out[191]),
    .swap(original_out[192]), .busy(original_out[193]), .aborted(original_out[194]),
    .updates(original_out[210:195]));
  update_ctrl_mutant #(.ACC_LANES(1)) mutant (
    .clk(clk), .rst(rst), .start(start), .thr(thr), .s3(s3), .s5(s5),
    .snap_thr(mutant_out[111:0]), .snap_s3(mutant_out[143:112]), .snap_s5(mutant_out[175:144]),
    .capture_start(mutant_out[176]), .capture_done(capture_done), .capture_abort(capture_abort),
    .capture_enable(mutant_out[177]), .clear_wen(mutant_out[178]), .clear_addr(mutant_out[185:179]),
    .set(mutant_out[186]), .lane_start(mutant_out[187]), .lane_done(lane_done),
    .lane_path0_done(lane_path0_done), .lane_enable(mutant_out[188]), .solver_start(mutant_out[189]),
    .path1_ready(mutant_out[190]), .solver_done(solver_done), .solver_enable(mutant_out[191]),
    .swap(mutant_out[192]), .busy(mutant_out[193]), .aborted(mutant_out[194]),
    .updates(mutant_out[210:195]));
  assign bad = original_out != mutant_out;
endmodule
"""


def update_ctrl_pair(condition, bit):
    source = (RTL / "update_ctrl.sv").read_text()
    mutant = edit(source, "module update_ctrl #(", "module update_ctrl_mutant #(", "update_ctrl")
    mutant = edit(mutant, CLEAR_CASE, CLEAR_MUTANT % (condition, bit), "update_ctrl")
    return {"original.sv": source, "mutant.sv": mutant, "proof_top.sv": UPDATE_CTRL_MITER}


CASES = [
    ("7", "proved", "fp_to_fixed imaginary part: zero test on exponent 2 (x[24] inverted)",
     lambda: module_pair("fp_to_fixed", FP_TO_FIXED_ZERO,
                         "zero_q <= {x[30:25], ~x[24], x[23]} == 8'd0;") | {"proof_top.sv": FP_TO_FIXED_MITER}),
    ("7-control", "fails", "same proof, zero test on exponent 128 (x[30] inverted)",
     lambda: module_pair("fp_to_fixed", FP_TO_FIXED_ZERO,
                         "zero_q <= {~x[30], x[29:23]} == 8'd0;") | {"proof_top.sv": FP_TO_FIXED_MITER}),
    ("19", "proved", "float_greater: bit 24 of ~a stuck at 1, for a with its sign bit clear",
     lambda: module_pair("float_greater", FLOAT_GREATER_KEY,
                         "key_a = a[30:0] == 31'd0 ? 32'h80000000 : (a[31] ? (~a | 32'h01000000) : {1'b1, a[30:0]});")
     | {"proof_top.sv": FLOAT_GREATER_MITER}),
    ("19-control", "fails", "same proof, bit 24 of the positive key stuck at 1",
     lambda: module_pair("float_greater", FLOAT_GREATER_KEY,
                         "key_a = a[30:0] == 31'd0 ? 32'h80000000 : (a[31] ? ~a : ({1'b1, a[30:0]} | 32'h01000000));")
     | {"proof_top.sv": FLOAT_GREATER_MITER}),
    ("98", "proved", "solver: out_request_first loaded in every state but CLOSE",
     lambda: solver_product("out_request_first", FIRST_USES, FIRST_SHADOW % "state != CLOSE", FIRST_BAD)),
    ("98-control", "fails", "same proof, out_request_first loaded only in IDLE",
     lambda: solver_product("out_request_first", FIRST_USES, FIRST_SHADOW % "state == IDLE", FIRST_BAD)),
    ("109", "proved", "solver: bit 1 of the limit loaded at the end of PREPARE stuck at 1",
     lambda: solver_product("limit", LIMIT_USES, LIMIT_SHADOW % "8'd2", LIMIT_BAD)),
    ("stale-write", "fails", "finding: solver write with no word formed since a core reset of 43 cycles",
     lambda: solver_product("out_last", ["logic [5:1]  out_last;",
                                          "out_last <= {out_last[4:1], out_busy && out_term == 3'd5};",
                                          "if (out_last[5]) begin"], STALE_SHADOW, STALE_BAD)),
    ("109-control", "fails", "same proof, the program length 186 loaded as 6",
     lambda: solver_product("limit", LIMIT_USES, LIMIT_SHADOW_LOW, LIMIT_BAD)),
    ("s2-11", "proved", "update_ctrl: bit 5 of the clearing address loaded as 0 in every state after CAPTURE",
     lambda: update_ctrl_pair("state != CAPTURE", 5)),
    ("s2-11-control", "fails", "same proof, bit 0 loaded as 0 in every state but IDLE",
     lambda: update_ctrl_pair("1'b1", 0)),
]


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                              env=dict(os.environ, TMPDIR="/tmp"), timeout=SECONDS + 60).returncode


def prove(name, files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for file, text in files.items():
        (folder / file).write_text(text)
    sources = " ".join(sorted(files))

    # Every register starts at zero, as after power-up in the mutant check, and undriven or
    # unknown bits become zero in both copies alike. The start values are set before the first
    # opt, which would otherwise pick a constant for a register that is never reset.
    script = f"""read_slang {sources} --top proof_top
hierarchy -top proof_top
proc
flatten
setundef -init -zero
opt_clean
memory -nomap
memory_map
opt
setundef -undriven -zero
techmap
opt -fast
dffunmap
async2sync
setundef -zero
aigmap
opt_clean
write_aiger -zinit proof.aig
"""
    (folder / "proof.ys").write_text(script)
    if run(["yosys", "-q", "-l", "yosys.log", "proof.ys"], folder / "yosys.out", folder) != 0:
        return "error", "Yosys failed, see %s" % (folder / "yosys.log")

    # pdr decides both ways; it also finds the short counterexamples of the controls
    abc = f"read_aiger proof.aig; strash; scleanup; print_stats; pdr -T {SECONDS}; write_status status.txt"
    run(["yosys-abc", "-c", abc], folder / "abc.log", folder)
    log = (folder / "abc.log").read_text()
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", log)
    size = "%s latches, %s gates" % (stats.group(3), stats.group(4)) if stats else "size unread"
    if "Property proved" in log:
        return "proved", size
    frame = re.search(r"Output 0 of miter \S+ was asserted in frame (\d+)", log)
    if frame:
        return "fails", "%s, counterexample in frame %s" % (size, frame.group(1))
    return "undecided", size


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "mutant_proofs"
    chosen = sys.argv[2:]
    wrong = 0
    for name, expected, what, make in CASES:
        if chosen and name not in chosen:
            continue
        start = time.time()
        verdict, detail = prove(name, make(), out / name)
        ok = verdict == expected
        wrong += not ok
        print("%-12s %-9s %-9s %5.0f s  %s (%s)" % (name, verdict, "ok" if ok else "WRONG",
                                                    time.time() - start, what, detail), flush=True)
    print("mutant proofs: %s" % ("PASS" if wrong == 0 else "FAIL, %d not as expected" % wrong))
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
