--- a/model/thornback_model/regs.py
+++ b/model/thornback_model/regs.py
@@ -15,6 +15,8 @@
 
 CTRL_ENABLE = 0x1
 CTRL_START = 0x2
+# revision 1.1
+CTRL_ABORT = 0x4
 
 RESET_VALUES = {
     CTRL: 0,
@@ -41,3 +43,14 @@
     if term >= 6:
         return 0
     return word_parts[term][part] & 0xFFFFFFFF
+
+
+def abort_stops(abort_edge, start_edge, capture_end_edge, capture_abort_edge=None):
+    """Whether an ABORT that takes effect at abort_edge stops the update started at start_edge.
+
+    The capture runs from the edge after the START edge until it ends, at F + 2 after its last
+    beat or at E + 2 when its own test aborts, and an ABORT stops it at any edge at which it was
+    running before. Edges count clk cycles; the abort edge, at which BUSY clears, is one later.
+    """
+    end = capture_end_edge if capture_abort_edge is None else capture_abort_edge
+    return start_edge + 2 <= abort_edge <= end
--- a/tests/test_model_block.py
+++ b/tests/test_model_block.py
@@ -10,7 +10,7 @@
 sys.path.insert(0, str(MODEL))
 
 import make_cases  # noqa: E402
-from thornback_model import accumulate, canceller, signals, solver, workload  # noqa: E402
+from thornback_model import accumulate, canceller, regs, signals, solver, workload  # noqa: E402
 from thornback_model import floatfmt as ff  # noqa: E402
 from thornback_model.block import CancellerBeats, capture_window, run_update  # noqa: E402
 
@@ -336,3 +336,16 @@
         pivots = [ff.from_bits(bits) for label, bits in trace if label.split()[-1][:1] == "d"]
         assert len(pivots) == 8 * 6
         assert min(pivots) > 100 * floor
+
+
+def test_software_abort_acts_only_while_the_capture_runs():
+    start, capture_end = 100, 1300
+    stops = [edge for edge in range(start - 5, capture_end + 20)
+             if regs.abort_stops(edge, start, capture_end)]
+    assert stops[0] == start + 2
+    assert stops[-1] == capture_end
+    assert len(stops) == capture_end - start - 1
+    # the capture's own abort at E + 2 ends the window there
+    assert regs.abort_stops(start + 40, start, capture_end, capture_abort_edge=start + 40)
+    assert not regs.abort_stops(start + 41, start, capture_end, capture_abort_edge=start + 40)
+    assert regs.CTRL_ABORT == 0x4 and regs.CTRL_ABORT & (regs.CTRL_ENABLE | regs.CTRL_START) == 0
