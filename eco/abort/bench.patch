--- a/tb/thornback_tb.sv
+++ b/tb/thornback_tb.sv
@@ -6,6 +6,7 @@
 
   // Run settings
   string test_name;
+  string revision;
   int seed;
   real period_ns;
   real hclk_period_ns;
@@ -1031,6 +1032,17 @@
     return set;
   endfunction
 
+  // Thresholds and SHIFT5 of segment s + n move to segment s. The top segments take thresholds
+  // above the multitone's envelope and no shift.
+  function automatic void raise_segments(CoefSet set, int n);
+    int top[3];
+    top = '{8000, 12000, 18000};
+    for (int k = 0; k < 7; k++)
+      set.thr[k] = (k + n < 7) ? set.thr[k + n] : top[k + n - 7];
+    for (int s = 0; s < 8; s++)
+      set.s5[s] = (s + n < 8) ? set.s5[s + n] : 0;
+  endfunction
+
   // The workload's PIM with every term scaled by 0.5 to 1.5 and turned by a random angle
   function automatic void natural_random();
     real gain;
@@ -1294,6 +1306,29 @@
     return bits[31] ? -magnitude : magnitude;
   endfunction
 
+  // Binary32 pattern of a positive sum, rounded to nearest even as the solver converts it
+  function automatic logic [31:0] binary32_bits(longint value);
+    int top;
+    longint mantissa;
+    longint rest;
+    longint half;
+    top = 62;
+    while (top > 0 && !value[top])
+      top--;
+    if (top <= 23)
+      return {1'b0, 8'(127 + top), 23'(value << (23 - top))};
+    mantissa = value >>> (top - 23);
+    rest = value & ((64'd1 << (top - 23)) - 1);
+    half = 64'd1 << (top - 24);
+    if (rest > half || (rest == half && mantissa[0]))
+      mantissa++;
+    if (mantissa[24]) begin
+      mantissa = mantissa >>> 1;
+      top++;
+    end
+    return {1'b0, 8'(127 + top), mantissa[22:0]};
+  endfunction
+
   // Gram matrix of segment s of path p over the captured burst, in G-entry units; returns the
   // number of samples in the segment
   function automatic int burst_gram(int p, int s, CoefSet settings, output real gr[6][6], output real gi[6][6]);
@@ -1572,9 +1607,34 @@
       fail($sformatf("%s: %0d of 192 coefficient parts differ from the model", what, mismatches));
   endtask
 
+  // Reads one of the model's bench cases into the case arrays
+  task automatic load_case(string name, output bit ok);
+    string stem;
+    stem = {"tests/cases/", name};
+    // Unread words keep an all-ones marker, because a two-state simulator has no X
+    foreach (case_regs[k])
+      case_regs[k] = '1;
+    foreach (case_plan[k])
+      case_plan[k] = '1;
+    foreach (case_expect[k])
+      case_expect[k] = '1;
+    $readmemh({stem, "_regs.hex"}, case_regs);
+    $readmemh({stem, "_plan.hex"}, case_plan);
+    $readmemh({stem, "_tx.hex"}, case_tx);
+    $readmemh({stem, "_rx.hex"}, case_rx);
+    $readmemh({stem, "_clean.hex"}, case_clean);
+    $readmemh({stem, "_expect.hex"}, case_expect);
+    case_gap_numerator = longint'(case_plan[4]);
+    case_gap_denominator = longint'(case_plan[5]);
+    ok = !(case_plan[5] == '1 || case_plan[2] < case_plan[1] || case_plan[2] > 1024 || case_expect[194] == '1 ||
+           case_gap_denominator == 0 || case_gap_numerator < 4 * case_gap_denominator);
+    if (!ok)
+      fail($sformatf("case %s: files missing or unreadable", name));
+  endtask
+
   // Replays one of the model's bench cases and checks it bit for bit
   task automatic run_case(string name);
-    string stem;
+    bit ok;
     int pairs;
     int warm;
     int before_swap;
@@ -1593,30 +1653,12 @@
     real depth;
     CoefSet read_set;
 
-    stem = {"tests/cases/", name};
-    // Unread words keep an all-ones marker, because a two-state simulator has no X
-    foreach (case_regs[k])
-      case_regs[k] = '1;
-    foreach (case_plan[k])
-      case_plan[k] = '1;
-    foreach (case_expect[k])
-      case_expect[k] = '1;
-    $readmemh({stem, "_regs.hex"}, case_regs);
-    $readmemh({stem, "_plan.hex"}, case_plan);
-    $readmemh({stem, "_tx.hex"}, case_tx);
-    $readmemh({stem, "_rx.hex"}, case_rx);
-    $readmemh({stem, "_clean.hex"}, case_clean);
-    $readmemh({stem, "_expect.hex"}, case_expect);
+    load_case(name, ok);
+    if (!ok)
+      return;
     warm = int'(case_plan[0]);
     before_swap = int'(case_plan[1]);
     total = int'(case_plan[2]);
-    case_gap_numerator = longint'(case_plan[4]);
-    case_gap_denominator = longint'(case_plan[5]);
-    if (case_plan[5] == '1 || total < before_swap || total > 1024 || case_expect[194] == '1 ||
-        case_gap_denominator == 0 || case_gap_numerator < 4 * case_gap_denominator) begin
-      fail($sformatf("case %s: files missing or unreadable", name));
-      return;
-    end
 
     // registers in file order; the snapshot follows the writes
     config_set = new();
@@ -2363,10 +2405,14 @@
       inject_set = natural_in(snapshot);
       start_update(0);
 
-      // the update must keep the thresholds and shifts of its start
+      // The update must keep the thresholds and shifts of its start. Every other set moves the
+      // thresholds and SHIFT5 up by three segments, so each swap rebins most beats and loads
+      // both banks' shift registers with new values (segment 3 takes SHIFT5 8 and 15 in turn).
       config_set = spread_config();
+      if (u % 2 == 0)
+        raise_segments(config_set, 3);
       for (int k = 0; k < 7; k++)
-        config_set.thr[k] = snapshot.thr[k] + (snapshot.thr[k] / 8) * ((u + k) % 3);
+        config_set.thr[k] += (config_set.thr[k] / 8) * ((u + k) % 3);
       for (int s = 0; s < 8; s++)
         config_set.s3[s] = (snapshot.s3[s] + u) % 3;
       lambda_bits = (u % 2) ? 32'h447A0000 : 32'd0;
@@ -2536,6 +2582,7 @@
           expect_read(PIVOT_FLOOR, 32'hFFFFFFFF, (kind == 1) ? pivot : 32'h3F800000, {what, ", next read"});
         end
     stream_drain();
+    abort_resets();
     check_stream();
   endtask
 
@@ -2571,6 +2618,7 @@
     stream_beats(300);
     stream_drain();
     check_counters("tone");
+    abort_edges(0);
     check_stream();
   endtask
 
@@ -2636,7 +2684,8 @@
   task automatic copy_edge_updates(int align);
     int set_index;
     int k0;
-    int exponent;
+    longint g00[2][8];
+    logic [31:0] pivot;
     longint f_edge;
     longint copy_edge;
     longint before_lo;
@@ -2676,22 +2725,42 @@
     f_edge++;
     copy_edge = f_edge + COPY_AFTER_F;
 
-    // The floor is the lowest power of two at which all four pairs of old and new values give
-    // different SINGULAR words. A power of two is exact in binary32.
+    // The floor lies just under the first entry of a segment that it leaves first valid in its
+    // path, the lowest such entry at which all four pairs of old and new values give different
+    // SINGULAR words. Bit 19 of the entry is set and bits 19 to 0 of the floor are 0x7FFFF, so the
+    // pivot compare has to resolve that bit to keep the segment.
     plain_16 = expected_singular(k0, config_set, 16.0);
     penalised_16 = penalised_singular(plain_16);
-    exponent = 5;
-    do begin
-      plain_mid = expected_singular(k0, config_set, 2.0 ** exponent);
-      penalised_mid = penalised_singular(plain_mid);
-      exponent++;
-    end while (exponent < 40 &&
-               (penalised_mid == plain_16 || penalised_mid == plain_mid || penalised_mid == penalised_16));
-    exponent--;
-    floor_mid = 32'(127 + exponent) << 23;
-    $display("copy edge: F at edge %0d, copy due at %0d, floor 2^%0d, SINGULAR %h (old pair), %h (new floor), %h (new LAMBDA), %h (both)",
-             f_edge, copy_edge, exponent, plain_16, plain_mid, penalised_16, penalised_mid);
-    if (penalised_mid == plain_16 || penalised_mid == plain_mid || penalised_mid == penalised_16)
+    first_entries(k0, config_set, g00);
+    floor_mid = '1;
+    for (int p = 0; p < 2; p++)
+      for (int t = 0; t < 8; t++) begin
+        logic [15:0] plain;
+        logic [15:0] penalised;
+        logic [31:0] candidate;
+        bit first_valid;
+        pivot = binary32_bits(g00[p][t]);
+        if (g00[p][t] == 0 || !pivot[19])
+          continue;
+        candidate = {pivot[31:20], 20'h7FFFF};
+        if (candidate >= floor_mid)
+          continue;
+        plain = expected_singular(k0, config_set, binary32_value(candidate));
+        penalised = penalised_singular(plain);
+        first_valid = !plain[8 * p + t];
+        for (int s = 0; s < t; s++)
+          first_valid &= plain[8 * p + s];
+        if (!first_valid)
+          continue;
+        if (penalised == plain_16 || penalised == plain || penalised == penalised_16)
+          continue;
+        floor_mid = candidate;
+        plain_mid = plain;
+        penalised_mid = penalised;
+      end
+    $display("copy edge: F at edge %0d, copy due at %0d, floor %h, SINGULAR %h (old pair), %h (new floor), %h (new LAMBDA), %h (both)",
+             f_edge, copy_edge, floor_mid, plain_16, plain_mid, penalised_16, penalised_mid);
+    if (floor_mid == '1)
       fail("copy edge: the stimulus does not tell the four LAMBDA and floor pairs apart");
 
     // writes that complete by F + 6,930
@@ -2738,7 +2807,7 @@
     finish_update(config_set, set_index);
     plain_16 = expected_singular(k0, config_set, 16.0);
     penalised_16 = penalised_singular(plain_16);
-    plain_mid = expected_singular(k0, config_set, 2.0 ** exponent);
+    plain_mid = expected_singular(k0, config_set, binary32_value(floor_mid));
     penalised_mid = penalised_singular(plain_mid);
     ahb_read(SINGULAR, singular_bits);
     $display("copy edge: second update SINGULAR %h, expected %h", singular_bits, plain_16);
@@ -2852,6 +2921,7 @@
     check_counters("continuous model");
     check_stream();
     check_depth("continuous model");
+    abort_continuity();
   endtask
 
   // Write to LAMBDA with a one-cycle core reset in the fourth hclk cycle of its data phase.
@@ -3077,6 +3147,7 @@
   // burst, which all take the same time from F to the swap, are read once each at a chosen
   // edge after F. STARTs are then placed at the 15th and 16th edge after the swap edge.
   int read_delay = -1;
+  int zero_swap_after_f = -1;
 
   // Aborts the update at the slot's cycle plus delay and reads STATUS at the slot
   task automatic read_delay_trial(int delay, int align, output bit aborted_seen);
@@ -3208,6 +3279,7 @@
       wait_update_done("zero update");
     end
     swap_after_f = low;
+    zero_swap_after_f = low;
     $display("zero update: swap edge %0d edges after F", swap_after_f);
 
     // START at the 15th edge after the swap edge is ignored
@@ -3354,6 +3426,7 @@
     expect_read(LAMBDA, 32'hFFFFFFFF, 32'h13579BDF, "write after a core reset that a request outlasts");
     start_at_abort_edge(0);
     start_at_guard_end(0);
+    abort_registers();
 
     // disabled stream passes unchanged
     stream_resync(0, 1, 12);
@@ -3363,6 +3436,845 @@
     check_stream();
   endtask
 
+  // ---------------------------------------------------------------------
+  // Software abort
+  // ---------------------------------------------------------------------
+
+  // Revision 1.1 stops an update with CTRL.ABORT and 1.0 ignores the bit. The revision cannot be
+  // read at the ports, so the run option +revision=1.0 selects the older outcome.
+  bit abort_acts;
+
+  // State of the update at the edge that samples an ABORT
+  localparam int ABORT_IDLE = 0;
+  localparam int ABORT_CAPTURE = 1;
+  localparam int ABORT_PAST = 2;
+  localparam int ABORT_OWN = 3;
+
+  // STATUS words read after an ABORT: stopped, running, swapped and idle
+  int abort_words[4];
+  longint abort_idle_cycles = -1;
+
+  function automatic logic [31:0] status_word(int updates, bit busy, bit aborted);
+    return {16'(updates), 11'd0, aborted, 1'(updates), 1'(updates), updates > 0, busy};
+  endfunction
+
+  // The word must be one that the interface lists for the state of the update at the ABORT edge.
+  // was_aborted is ABORTED before the write. The capture's own abort (ABORT_OWN) ends the update
+  // by the time of the read in both revisions.
+  task automatic check_abort_word(logic [31:0] status, int state, bit was_aborted, longint write_hi,
+                                  longint read_hi, string what);
+    logic [31:0] stopped;
+    logic [31:0] running;
+    logic [31:0] running_swapped;
+    logic [31:0] swapped;
+    logic [31:0] idle;
+    stopped = status_word(updates_seen, 0, 1);
+    running = status_word(updates_seen, 1, 0);
+    running_swapped = status_word(updates_seen + 1, 1, 0);
+    swapped = status_word(updates_seen + 1, 0, 0);
+    idle = status_word(updates_seen, 0, was_aborted);
+    case (state)
+      ABORT_IDLE: begin
+        if (status !== idle)
+          fail($sformatf("%s: STATUS after the ABORT is %h, expected %h with no update running", what, status, idle));
+        else
+          abort_words[3]++;
+      end
+      ABORT_CAPTURE, ABORT_OWN: begin
+        if (abort_acts || state == ABORT_OWN) begin
+          if (status !== stopped)
+            fail($sformatf("%s: STATUS after the ABORT is %h, expected %h (stopped)", what, status, stopped));
+          else begin
+            abort_words[0]++;
+            if (state == ABORT_CAPTURE && read_hi - write_hi > abort_idle_cycles)
+              abort_idle_cycles = read_hi - write_hi;
+          end
+        end else if (status !== running)
+          fail($sformatf("%s: STATUS after the ABORT is %h, revision 1.0 expects %h", what, status, running));
+        else
+          abort_words[1]++;
+      end
+      default: begin
+        if (status === running || status === running_swapped)
+          abort_words[1]++;
+        else if (status === swapped)
+          abort_words[2]++;
+        else
+          fail($sformatf("%s: STATUS after the ABORT is %h, only %h, %h or %h allowed past the capture",
+                         what, status, running, running_swapped, swapped));
+      end
+    endcase
+  endtask
+
+  // STATUS read whose address phase follows the ABORT write at once
+  task automatic read_after_abort(longint write_hi, int state, bit was_aborted, string what,
+                                  output logic [31:0] status, output longint lo, output longint hi);
+    bit error;
+    bit cut;
+    ahb_transfer_now(0, STATUS, 32'd0, status, error, lo, hi, cut);
+    if (error || cut)
+      fail($sformatf("%s: STATUS read after the ABORT refused", what));
+    else
+      check_abort_word(status, state, was_aborted, write_hi, hi, what);
+  endtask
+
+  // ABORT write and the STATUS read after it. A write that leaves ENABLE as it was need not be
+  // recorded for the stream judge (record clear), which keeps the judge's events in time order
+  // while a swap is pending.
+  task automatic abort_and_read(logic [31:0] ctrl, int state, bit was_aborted, bit record, string what,
+                                output logic [31:0] status, output longint read_lo, output longint read_hi);
+    logic [31:0] rdata;
+    bit error;
+    bit cut;
+    longint lo;
+    longint hi;
+    ahb_transfer(1, CTRL, 3'd2, ctrl, rdata, error, lo, hi, cut);
+    if (error || cut) begin
+      fail($sformatf("%s: write of %0d to CTRL refused", what, ctrl));
+      status = '0;
+      read_lo = cycle;
+      read_hi = cycle;
+      return;
+    end
+    if (record)
+      record_write_event(CTRL, ctrl, lo, hi);
+    read_after_abort(hi, state, was_aborted, what, status, read_lo, read_hi);
+  endtask
+
+  task automatic report_abort_words(bit all_four);
+    $display("STATUS words after an ABORT: %0d stopped, %0d running, %0d swapped, %0d idle",
+             abort_words[0], abort_words[1], abort_words[2], abort_words[3]);
+    if (abort_idle_cycles >= 0)
+      $display("FIGURE abort_idle_cycles %0d", abort_idle_cycles);
+    if (all_four && (abort_words[0] == 0 || abort_words[1] == 0 || abort_words[2] == 0 || abort_words[3] == 0))
+      fail("not every STATUS word that the interface lists after an ABORT was seen");
+  endtask
+
+  // CTRL write whose address phase is sampled at the hclk edge at slot_ps. It takes effect at the
+  // slot's cycle plus start_delay, as a START does.
+  task automatic ctrl_at_slot(longint slot_ps, logic [31:0] ctrl, string what, output longint hi);
+    logic [31:0] rdata;
+    bit error;
+    bit cut;
+    longint lo;
+    while (now_ps() < slot_ps - hclk_period_ps / 2)
+      @(negedge hclk);
+    if (now_ps() != slot_ps - hclk_period_ps / 2)
+      fail($sformatf("%s: CTRL slot missed", what));
+    ahb_transfer_now(1, CTRL, ctrl, rdata, error, lo, hi, cut);
+    if (error || cut)
+      fail($sformatf("%s: write of %0d to CTRL at a slot refused", what, ctrl));
+    else
+      record_write_event(CTRL, ctrl, lo, hi);
+    if (lo != edges_before(slot_ps))
+      fail($sformatf("%s: CTRL slot sampled at cycle %0d, expected %0d", what, lo, edges_before(slot_ps)));
+  endtask
+
+  // START with both streams idle and a STATUS read right after it, which must show the update
+  // running. An abort pulse that an earlier update left behind would end it at once.
+  task automatic start_quiet(logic [31:0] ctrl, string what);
+    logic [31:0] status;
+    bit error;
+    bit cut;
+    longint lo;
+    longint hi;
+    ahb_transfer(1, CTRL, 3'd2, ctrl, status, error, start_lo, start_done, cut);
+    capture_k0 = tx_log.size() + 1;
+    if (error || cut) begin
+      fail($sformatf("%s: START write refused", what));
+      return;
+    end
+    record_write_event(CTRL, ctrl, start_lo, start_done);
+    previous_lo = start_lo;
+    ahb_transfer_now(0, STATUS, 32'd0, status, error, lo, hi, cut);
+    if (error || cut)
+      fail($sformatf("%s: STATUS read after the START refused", what));
+    else
+      expect_status(status, 1, 0, $sformatf("%s: STATUS right after the START", what));
+  endtask
+
+  // Slot calibration
+  // Receive beats in every cycle and no transmit beat: a receive beat sampled while ENABLE is set
+  // counts as unmatched, from the edge after the one that executes the write, which is also where
+  // a START or ABORT of that write takes effect.
+  task automatic enable_edge_delay(output int delay);
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    longint slot_ps;
+    longint slot_cycle;
+    longint hi;
+    int count;
+    ahb_read(UNMATCHED, count_before);
+    slot_ps = next_slot(cycle + 40);
+    slot_cycle = edges_before(slot_ps);
+    rx_burst_from = slot_cycle - 10;
+    rx_burst_to = slot_cycle + 30;
+    ctrl_at_slot(slot_ps, 32'd1, "ENABLE at a slot", hi);
+    while (cycle < rx_burst_to + 4)
+      @(posedge clk);
+    ahb_write(CTRL, 32'd0);
+    ahb_read(UNMATCHED, count_after);
+    check_counters("ENABLE at a slot");
+    // the last beat counted is sampled at edge rx_burst_to + 1, the first at the START edge
+    count = int'(count_after - count_before);
+    delay = int'(rx_burst_to + 2 - count - slot_cycle);
+    $display("ENABLE at the slot: %0d receive beats unmatched, CTRL acts %0d clk edges after its address phase",
+             count, delay);
+    if (count < 1 || count > 40)
+      fail($sformatf("ENABLE at a slot: %0d receive beats unmatched out of 41", count));
+  endtask
+
+  // The ENABLE figure, confirmed by two STARTs with the capture rule
+  task automatic measure_ctrl_delay(int align);
+    bit aborted_seen;
+    int delay;
+    enable_edge_delay(delay);
+    start_delay = delay;
+    start_delay_trial(delay, align, aborted_seen);
+    if (!aborted_seen)
+      fail($sformatf("START at %0d edges after the slot not confirmed", delay));
+    start_delay_trial(delay - 1, align, aborted_seen);
+    if (aborted_seen)
+      fail($sformatf("START at %0d edges after the slot not confirmed", delay - 1));
+    ahb_write(CTRL, 32'd0);
+  endtask
+
+  // Runs an update that is past its capture to its end with ignored ABORT writes, each with a
+  // STATUS read after it: a few in the accumulation and the solve of path 0, the first two with
+  // START set as well, then back to back from late in the accumulation of path 1 (F + 13,700 plus
+  // shift) through the solve of path 1, the swap and the guard. SINGULAR is loaded only when the
+  // solve ends, so reads during the solve of path 0 must show the value from before it. The new
+  // bank is read back when read_coefficients is set, otherwise the set is taken as all zero, as
+  // a zero burst gives. The stream judge gets the swap only when record_swap is set, for a
+  // canceller that is enabled.
+  localparam int POLL_DENSE_AFTER_F = 13700;
+  localparam int SWAP_WINDOW_MAX = 200;
+
+  task automatic finish_polled(longint f_edge, int shift, bit enable, bit read_coefficients, bit record_swap,
+                               CoefSet snapshot, string what, output int set_index);
+    longint sparse[5];
+    logic [31:0] status;
+    logic [31:0] ctrl;
+    longint due;
+    longint lo;
+    longint hi;
+    longint before_lo;
+    longint after_hi;
+    bit swapped;
+    bit singular_early;
+    int pairs;
+    logic [31:0] singular_before;
+    logic [31:0] singular_now;
+    CoefSet read_set;
+    Event ev;
+    sparse = '{100, 3000, 7000, 10000, 13000};
+    singular_early = 0;
+    swapped = 0;
+    before_lo = start_lo;
+    after_hi = -1;
+    pairs = 0;
+    set_index = 0;
+    forever begin
+      due = (pairs < 5) ? f_edge + sparse[pairs] : f_edge + POLL_DENSE_AFTER_F + shift;
+      while (cycle < due)
+        @(posedge clk);
+      // START with the ABORT only well before the guard, where it cannot start the next update
+      ctrl = {29'd0, 1'b1, pairs < 2 && cycle < f_edge + 4000, enable};
+      abort_and_read(ctrl, ABORT_PAST, 0, 0, what, status, lo, hi);
+      if (pairs == 0) begin
+        singular_early = cycle < f_edge + 3000;
+        ahb_read(SINGULAR, singular_before);
+      end else if (singular_early && (pairs == 2 || pairs == 3) && status[31:16] == 16'(updates_seen)) begin
+        ahb_read(SINGULAR, singular_now);
+        if (singular_now !== singular_before)
+          fail($sformatf("%s: SINGULAR reads %h during the solve, %h before it", what, singular_now, singular_before));
+      end
+      pairs++;
+      if (status[31:16] == 16'(updates_seen))
+        before_lo = lo;
+      else if (!swapped) begin
+        swapped = 1;
+        after_hi = hi;
+      end
+      if (swapped && status[0] === 1'b0)
+        break;
+      if (cycle - f_edge > UPDATE_WATCHDOG_CYCLES) begin
+        fail($sformatf("%s: no swap %0d cycles after F", what, cycle - f_edge));
+        return;
+      end
+    end
+    updates_seen++;
+    expect_status(status, 0, 0, $sformatf("%s: STATUS at the end of the update", what));
+    read_set = snapshot.copy();
+    read_set.valid = 1;
+    if (read_coefficients)
+      read_bank(int'(status[2]), read_set);
+    swap_sets.push_back(read_set);
+    set_index = swap_sets.size() - 1;
+    if (record_swap) begin
+      if (after_hi - before_lo > SWAP_WINDOW_MAX)
+        fail($sformatf("%s: swap bounded only to %0d cycles", what, after_hi - before_lo));
+      ev = new();
+      ev.kind = EV_SWAP;
+      ev.lo = before_lo;
+      ev.hi = after_hi;
+      ev.value = set_index;
+      ev.name = $sformatf("swap of %s", what);
+      events.push_back(ev);
+    end
+    $display("%s: %0d ABORT writes ignored, swap between cycles %0d and %0d (F + %0d to F + %0d)", what, pairs,
+             before_lo, after_hi, before_lo - f_edge, after_hi - f_edge);
+  endtask
+
+  // Zero burst in consecutive cycles for the update just started: transmit beat k0-1 in trace
+  // cycle first, then 256 transmit and receive beats, so F is first + 257. The receive count
+  // must lead by ALIGN + 1.
+  task automatic zero_burst(longint first);
+    burst_zero = 1;
+    tx_burst_from = first;
+    tx_burst_to = first + 256;
+    rx_burst_from = first + 1;
+    rx_burst_to = first + 256;
+  endtask
+
+  task automatic check_zero_burst(longint f_edge, int align, string what);
+    while (cycle < f_edge + 2)
+      @(posedge clk);
+    burst_zero = 0;
+    if (tx_beat_cycle[capture_k0 - 1] + 257 != f_edge || tx_beat_cycle[capture_k0 + 255] + 1 != f_edge ||
+        rx_beat_cycle[capture_k0 + align + 255] + 1 != f_edge)
+      fail($sformatf("%s: F not at edge %0d as placed", what, f_edge));
+  endtask
+
+  // Update on a zero burst placed so that a CTRL write at a slot acts offset edges after F, with
+  // a STATUS read right after the write
+  task automatic zero_update_abort(int offset, logic [31:0] start_ctrl, logic [31:0] ctrl, int state, int align,
+                                   string what, output longint f_edge);
+    longint slot_ps;
+    longint slot_cycle;
+    longint first;
+    longint hi;
+    longint lo;
+    longint read_hi;
+    logic [31:0] status;
+    set_receive_lead(align + 1);
+    slot_ps = next_slot(cycle + 400 + offset);
+    slot_cycle = edges_before(slot_ps);
+    f_edge = slot_cycle + start_delay - offset;
+    first = f_edge - 257;
+    start_quiet(start_ctrl, what);
+    if (first < cycle + 4)
+      fail($sformatf("%s: zero burst placed too early", what));
+    zero_burst(first);
+    ctrl_at_slot(slot_ps, ctrl, what, hi);
+    read_after_abort(hi, state, 0, what, status, lo, read_hi);
+    check_zero_burst(f_edge, align, what);
+  endtask
+
+  // Full update on a zero burst sent right after the START, polled with ignored ABORTs
+  task automatic zero_update_polled(int align, int shift, bit read_coefficients, string what);
+    longint first;
+    longint f_edge;
+    int set_index;
+    set_receive_lead(align + 1);
+    start_quiet(32'd2, what);
+    first = cycle + 8;
+    zero_burst(first);
+    f_edge = first + 257;
+    check_zero_burst(f_edge, align, what);
+    finish_polled(f_edge, shift, 0, read_coefficients, 0, config_set, what, set_index);
+    expect_read(SINGULAR, 32'hFFFFFFFF, 32'h0000FFFF, {what, ": SINGULAR after a zero burst"});
+    if (read_coefficients) begin
+      int nonzero;
+      nonzero = 0;
+      foreach (swap_sets[set_index].cre[p, s, k])
+        if (swap_sets[set_index].cre[p][s][k] != 0 || swap_sets[set_index].cim[p][s][k] != 0)
+          nonzero++;
+      if (nonzero > 0)
+        fail($sformatf("%s: %0d coefficients of a zero burst are not zero", what, nonzero));
+    end
+  endtask
+
+  // Register writes back to back, ENABLE set and then cleared, with receive beats in every cycle
+  // and no transmit beat. The receive beats sampled while ENABLE is set count as unmatched, so
+  // the count is the number of clk edges between the edges that execute the two writes.
+  localparam int SPACING_TRIALS = 24;
+  localparam int WRITE_SPACING_MIN = 17;
+
+  task automatic write_spacing();
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [31:0] rdata;
+    bit error;
+    bit cut;
+    longint lo;
+    longint hi;
+    int spacing;
+    int smallest;
+    smallest = 1 << 30;
+    for (int trial = 0; trial < SPACING_TRIALS; trial++) begin
+      wait_cycles($urandom_range(40, 0));
+      ahb_read(UNMATCHED, count_before);
+      rx_burst_from = cycle + 2;
+      rx_burst_to = cycle + 1000000;
+      ahb_write(CTRL, 32'd1);
+      ahb_transfer_now(1, CTRL, 32'd0, rdata, error, lo, hi, cut);
+      rx_burst_to = cycle;
+      if (error || cut)
+        fail("second of two writes back to back refused");
+      else
+        record_write_event(CTRL, 32'd0, lo, hi);
+      ahb_read(UNMATCHED, count_after);
+      check_counters($sformatf("writes back to back, trial %0d", trial));
+      spacing = int'(count_after - count_before);
+      if (spacing < smallest)
+        smallest = spacing;
+      if (spacing < WRITE_SPACING_MIN)
+        fail($sformatf("two register writes took effect %0d clk edges apart, specification at least %0d",
+                       spacing, WRITE_SPACING_MIN));
+    end
+    wait_cycles(8);
+    $display("FIGURE write_spacing_cycles %0d", smallest);
+  endtask
+
+  // CTRL.ABORT at register level: with no update running, together with START, with ENABLE, and
+  // at the swap edge and the guard's last edge of a zero update. Both streams are idle, the
+  // canceller is disabled and the slot figures come from start_at_abort_edge and
+  // start_at_guard_end.
+  task automatic abort_registers();
+    logic [31:0] status;
+    longint lo;
+    longint hi;
+    longint f_edge;
+    int delay;
+    int set_index;
+
+    enable_edge_delay(delay);
+    if (delay != start_delay)
+      fail($sformatf("ENABLE acts %0d clk edges after the slot and START %0d", delay, start_delay));
+
+    // no update running, ABORTED clear
+    abort_and_read(32'd4, ABORT_IDLE, 0, 1, "ABORT of 4 with BUSY clear", status, lo, hi);
+    expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL after an ABORT of 4");
+    abort_and_read(32'd5, ABORT_IDLE, 0, 1, "ABORT of 5 with BUSY clear", status, lo, hi);
+    expect_read(CTRL, 32'hFFFFFFFF, 32'd1, "CTRL after an ABORT of 5");
+
+    // START and ABORT in one write: the update starts while idle and stops while its capture waits
+    start_quiet(32'd7, "write of 7 with BUSY clear");
+    expect_read(CTRL, 32'hFFFFFFFF, 32'd1, "CTRL after a write of 7");
+    abort_and_read(32'd7, ABORT_CAPTURE, 0, 1, "write of 7 while the capture waits for beats", status, lo, hi);
+    expect_read(CTRL, 32'hFFFFFFFF, 32'd1, "CTRL after a second write of 7");
+    if (!abort_acts) begin
+      restart_core(0);
+      ahb_write(CTRL, 32'd0);
+    end else begin
+      // ABORTED stays set through ABORTs with no update running
+      abort_and_read(32'd5, ABORT_IDLE, 1, 1, "ABORT of 5 after an aborted update", status, lo, hi);
+      abort_and_read(32'd4, ABORT_IDLE, 1, 1, "ABORT of 4 after an aborted update", status, lo, hi);
+      expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL after an ABORT of 4");
+    end
+
+    // ABORT at the swap edge
+    if (zero_swap_after_f < 0) begin
+      fail("swap edge of a zero update not measured");
+      return;
+    end
+    zero_update_abort(zero_swap_after_f, 32'd2, 32'd4, ABORT_PAST, 0, "ABORT at the swap edge", f_edge);
+    finish_polled(f_edge, 0, 0, 0, 0, config_set, "update with an ABORT at its swap edge", set_index);
+
+    // START and ABORT at the guard's last edge, where BUSY clears: both ignored
+    zero_update_abort(zero_swap_after_f + 15, 32'd6, 32'd6, ABORT_PAST, 0,
+                      "START and ABORT at the guard's last edge", f_edge);
+    finish_polled(f_edge, 0, 0, 0, 0, config_set, "update with START and ABORT at its guard's last edge", set_index);
+    wait_cycles(200);
+    read_status(status, lo, hi);
+    expect_status(status, 0, 0, "200 cycles after START and ABORT at the guard's last edge");
+    check_counters("CTRL.ABORT at register level");
+    report_abort_words(0);
+  endtask
+
+  // ABORT writes cut by resets of minimum length in each hclk cycle of the write, during a capture
+  // that waits with both streams idle, and an ABORT write as the first access after each reset.
+  // A core reset wins, and an ABORT after it acts on no update, so STATUS reads 0 and CTRL holds
+  // ENABLE only when that write got OKAY. A write that an hclk reset cuts executes whole or not at
+  // all: its ENABLE and its stop go together. A full update follows the last stopped one.
+  task automatic abort_resets();
+    logic [31:0] rdata;
+    logic [31:0] status;
+    logic [31:0] control;
+    bit error;
+    bit cut;
+    bit first_error;
+    bit first_cut;
+    longint lo;
+    longint hi;
+    longint first_lo;
+    longint first_hi;
+    int edge_number;
+    int set_index;
+    string what;
+
+    write_spacing();
+    if (!abort_acts) begin
+      $display("revision 1.0: ABORT writes cut by resets not run");
+      return;
+    end
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = 0; offset < 9; offset++) begin
+        what = $sformatf("ABORT write with a %s reset %0d hclk cycles into it",
+                         kind == 0 ? "core" : (kind == 1 ? "hclk" : "core and hclk"), offset);
+        start_quiet(32'd2, what);
+        fork
+          ahb_transfer(1, CTRL, 3'd2, 32'd5, rdata, error, lo, hi, cut);
+          begin
+            wait_hclk(1 + offset);
+            random_delay();
+            if (kind != 1)
+              core_reset_on();
+            if (kind != 0)
+              hresetn = 1'b0;
+            wait_hclk(16);
+            @(posedge hclk);
+            #0.1;
+            if (kind != 1)
+              core_reset_off();
+            if (kind != 0)
+              hresetn = 1'b1;
+          end
+        join
+
+        // first access: ABORT at hclk edge 1 to 4 after a core reset alone, at edge 3 after an
+        // hclk reset, where the master may start again
+        edge_number = (kind == 0) ? 1 + offset % 4 : 3;
+        repeat (edge_number - 1)
+          @(posedge hclk);
+        if (edge_number > 1)
+          #0.1;
+        if (kind == 1 && offset % 2 == 1) begin
+          ahb_transfer_now(0, STATUS, 32'd0, status, first_error, first_lo, first_hi, first_cut);
+          ahb_read(CTRL, control);
+          if (first_error || first_cut)
+            fail($sformatf("%s: STATUS read in the first cycle after the reset refused", what));
+          else if (!((status === status_word(updates_seen, 0, 1) && control === 32'd1) ||
+                     (status === status_word(updates_seen, 1, 0) && control === 32'd0)))
+            fail($sformatf("%s: STATUS %h with CTRL %h, neither the whole write nor none of it", what, status, control));
+          if (control === 32'd1)
+            record_write_event(CTRL, 32'd5, lo, cycle);
+          abort_and_read(32'd5, status[0] ? ABORT_CAPTURE : ABORT_IDLE, 1, 1, {what, ", ABORT after it"},
+                         status, lo, hi);
+          expect_read(CTRL, 32'hFFFFFFFF, 32'd1, what);
+        end else begin
+          ahb_transfer_now(1, CTRL, 32'd5, rdata, first_error, first_lo, first_hi, first_cut);
+          if (first_cut)
+            fail($sformatf("%s: ABORT in the first access after the reset cut", what));
+          else if (kind == 0 && edge_number <= 2 && !first_error)
+            fail($sformatf("%s: ABORT at hclk edge %0d after the core reset gave OKAY, expected ERROR", what, edge_number));
+          else if (kind != 2 && edge_number >= 4 && first_error)
+            fail($sformatf("%s: ABORT at hclk edge %0d after the reset gave ERROR", what, edge_number));
+          else if (kind == 1 && first_error)
+            fail($sformatf("%s: ABORT in the first access after an hclk reset gave ERROR", what));
+          if (!first_error)
+            record_write_event(CTRL, 32'd5, first_lo, first_hi);
+          if (kind == 1) begin
+            // stopped by the cut write or by this one; the two words are the same
+            read_after_abort(first_hi, ABORT_CAPTURE, 1, {what, ", ABORT after it"}, status, lo, hi);
+            expect_read(CTRL, 32'hFFFFFFFF, 32'd1, what);
+          end else begin
+            updates_seen = 0;
+            $display("%s: first access at hclk edge %0d after the reset, %s", what, edge_number,
+                     first_error ? "ERROR" : "OKAY");
+            expect_read(STATUS, 32'hFFFFFFFF, 32'd0, {what, ", STATUS after the reset and an ABORT"});
+            expect_read(CTRL, 32'hFFFFFFFF, first_error ? 32'd0 : 32'd1, {what, ", CTRL after the reset and an ABORT"});
+            expect_read(ALIGN, 32'hFFFFFFFF, 32'd0, {what, ", ALIGN after the reset"});
+            expect_read(LAMBDA, 32'hFFFFFFFF, 32'd0, {what, ", LAMBDA after the reset"});
+          end
+        end
+        ahb_write(CTRL, 32'd0);
+      end
+
+    // a full update after the stopped ones
+    config_set = new();
+    write_config(config_set);
+    ahb_write(CTRL, 32'd1);
+    stream_resync(0, 1, 12);
+    stream_beats(300);
+    run_update(config_set, 0, set_index);
+    stream_beats(100);
+    stream_drain();
+    check_counters("ABORT writes cut by resets");
+    report_abort_words(0);
+  endtask
+
+  // ABORT at the edges of the capture, on zero bursts with the canceller disabled. Each stopped
+  // update is followed by a full one, polled with ignored ABORTs whose back-to-back reads are
+  // moved against the swap by a few cycles each time. The ABORTs at F + 3 and E + 3 meet the
+  // capture clocked but idle, where an abort pulse would be held until the next START.
+  task automatic abort_edges(int align);
+    logic [31:0] status;
+    longint lo;
+    longint hi;
+    longint f_edge;
+    int set_index;
+
+    if (!abort_acts) begin
+      $display("revision 1.0: ABORT at the capture's edges not run");
+      return;
+    end
+    ahb_write(CTRL, 32'd0);
+    measure_ctrl_delay(align);
+    abort_and_read(32'd4, ABORT_IDLE, 0, 1, "ABORT with no update running", status, lo, hi);
+
+    // receive stream trailing by eight beats at E, so the capture waits for its window
+    set_receive_lead(align + 1 - 8);
+    start_quiet(32'd2, "capture waiting for its receive window");
+    burst_zero = 1;
+    tx_burst_from = cycle + 8;
+    tx_burst_to = tx_burst_from + 299;
+    while (cycle < tx_burst_to + 20)
+      @(posedge clk);
+    burst_zero = 0;
+    abort_and_read(32'd4, ABORT_CAPTURE, 0, 1, "ABORT while the capture waits for its receive window", status, lo, hi);
+
+    zero_update_abort(4, 32'd2, 32'd4, ABORT_PAST, align, "ABORT at F+4", f_edge);
+    finish_polled(f_edge, 0, 0, 0, 0, config_set, "update with an ABORT at F+4", set_index);
+    abort_beside_own_abort(1, align, "ABORT at E+1, own abort at E+2");
+    zero_update_abort(3, 32'd2, 32'd4, ABORT_PAST, align, "ABORT at F+3", f_edge);
+    finish_polled(f_edge, 7, 0, 0, 0, config_set, "update with an ABORT at F+3", set_index);
+    abort_beside_own_abort(2, align, "ABORT at E+2, own abort at the same edge");
+    zero_update_polled(align, 14, 0, "update after an ABORT at E+2");
+    abort_beside_own_abort(3, align, "ABORT at E+3, after the own abort");
+    zero_update_polled(align, 21, 0, "update after an ABORT at E+3");
+    zero_update_abort(1, 32'd2, 32'd4, ABORT_CAPTURE, align, "ABORT at F+1", f_edge);
+    zero_update_polled(align, 28, 1, "update after an ABORT at F+1");
+    check_counters("ABORT at the capture's edges");
+    report_abort_words(1);
+  endtask
+
+  // ABORT n edges after E of an update whose own test aborts at E + 2: the receive count leads
+  // by ALIGN + 2 when transmit beat k0-1 arrives alone at E.
+  task automatic abort_beside_own_abort(int n, int align, string what);
+    longint slot_ps;
+    longint slot_cycle;
+    longint hi;
+    longint lo;
+    longint read_hi;
+    logic [31:0] status;
+    set_receive_lead(align + 2);
+    start_quiet(32'd2, what);
+    slot_ps = next_slot(cycle + 40);
+    slot_cycle = edges_before(slot_ps);
+    lone_tx_edge = slot_cycle + start_delay - n - 1;
+    ctrl_at_slot(slot_ps, 32'd4, what, hi);
+    read_after_abort(hi, ABORT_OWN, 0, what, status, lo, read_hi);
+    if (!trace_tx_valid[lone_tx_edge] || capture_k0 != tx_log.size())
+      fail($sformatf("%s: transmit beat k0-1 not where placed", what));
+  endtask
+
+  // Trace cycles from case beat from to case beat beat at the case's spacing
+  function automatic longint case_offset(int from, int beat);
+    longint offset;
+    offset = 0;
+    for (int i = from; i < beat; i++)
+      offset += case_gap(i);
+    return offset;
+  endfunction
+
+  // Replays the case's beats from its START beat (k0-1) on, the first in trace cycle first
+  task automatic replay_case(longint first, int stop);
+    case_next = int'(case_plan[0]);
+    case_stop = stop;
+    next_case_edge = first;
+    case_on = 1;
+  endtask
+
+  // Edge F of a case replay that began in trace cycle first: the last receive beat of the window
+  function automatic longint case_f_edge(longint first);
+    return first + case_offset(int'(case_plan[0]), int'(case_plan[3]) + case_align + 255) + 1;
+  endfunction
+
+  task automatic check_case_capture(longint f_edge, string what);
+    while (cycle < f_edge + 2)
+      @(posedge clk);
+    if (tx_log[capture_k0 - 1] !== case_tx[case_plan[0]] || tx_log[capture_k0] !== case_tx[case_plan[3]] ||
+        tx_beat_cycle[capture_k0 + 255] >= f_edge || rx_beat_cycle[capture_k0 + case_align + 255] + 1 != f_edge)
+      fail($sformatf("%s: the capture window is not the case's, or F is not at edge %0d", what, f_edge));
+  endtask
+
+  // Full update on the case's burst, polled with ignored ABORTs and held to the case's
+  // coefficients and SINGULAR bit for bit
+  task automatic case_update_polled(logic [31:0] start_ctrl, int shift, string what);
+    longint first;
+    longint f_edge;
+    start_quiet(start_ctrl, what);
+    first = cycle + 4;
+    replay_case(first, int'(case_plan[1]));
+    f_edge = case_f_edge(first);
+    check_case_capture(f_edge, what);
+    finish_case_update(f_edge, shift, what);
+  endtask
+
+  task automatic finish_case_update(longint f_edge, int shift, string what);
+    int set_index;
+    logic [31:0] data;
+    finish_polled(f_edge, shift, 1, 1, 1, config_set, what, set_index);
+    wait (case_next == case_stop);
+    case_on = 0;
+    compare_case_coefficients(swap_sets[set_index], what);
+    ahb_read(SINGULAR, data);
+    if (data !== case_expect[192])
+      fail($sformatf("%s: SINGULAR reads %h, model %h", what, data, case_expect[192]));
+  endtask
+
+  // The case's burst placed so that a CTRL write at a slot acts offset edges after F
+  task automatic case_update_abort(int offset, logic [31:0] ctrl, int state, int stop, string what,
+                                   output longint f_edge);
+    longint slot_ps;
+    longint slot_cycle;
+    longint first;
+    longint hi;
+    longint lo;
+    longint read_hi;
+    logic [31:0] status;
+    slot_ps = next_slot(cycle + case_f_edge(0) + 200 + offset);
+    slot_cycle = edges_before(slot_ps);
+    f_edge = slot_cycle + start_delay - offset;
+    first = f_edge - case_f_edge(0);
+    start_quiet(32'd3, what);
+    if (first < cycle + 4)
+      fail($sformatf("%s: case burst placed too early", what));
+    replay_case(first, stop);
+    ctrl_at_slot(slot_ps, ctrl, what, hi);
+    read_after_abort(hi, state, 0, what, status, lo, read_hi);
+    check_case_capture(f_edge, what);
+  endtask
+
+  // The canceller goes on across an aborted update with the coefficients that it had. The
+  // workload case's burst is replayed from its START beat: a full update that must give the
+  // case's coefficients, an ABORT of 5 while the burst is stored, during which the replay goes
+  // on and is cancelled with the old set, an ABORT at F + 3 that the update ignores, one of 4 at
+  // F + 2 that also disables the canceller, and a last full update. Every full update must give
+  // the case's coefficients bit for bit, so neither the stopped capture nor the stopped clearing
+  // of its set leaves anything behind.
+  task automatic abort_continuity();
+    bit ok;
+    int pairs;
+    int warm;
+    int total;
+    int beat;
+    longint first;
+    longint f_edge;
+    longint lo;
+    longint hi;
+    logic [31:0] address;
+    logic [31:0] value;
+    logic [31:0] status;
+    real rx_power[2];
+    real clean_power[2];
+    real depth;
+    real smallest;
+
+    if (!abort_acts) begin
+      $display("revision 1.0: cancellation across a software abort not run");
+      return;
+    end
+    load_case("workload", ok);
+    if (!ok)
+      return;
+    warm = int'(case_plan[0]);
+    total = int'(case_plan[2]);
+
+    // the case's registers and snapshot, with the canceller enabled last
+    ahb_write(CTRL, 32'd0);
+    config_set = new();
+    case_align = 0;
+    pairs = 0;
+    while (pairs < 32 && case_regs[2 * pairs] != '1) begin
+      address = case_regs[2 * pairs];
+      value = case_regs[2 * pairs + 1];
+      if (address[15:0] != CTRL)
+        ahb_write(address[15:0], value);
+      if (address[15:0] >= THR0 && address[15:0] < THR0 + 16'd28)
+        config_set.thr[(address[15:0] - THR0) / 4] = int'(value[15:0]);
+      for (int t = 0; t < 8; t++) begin
+        if (address[15:0] == SHIFT3)
+          config_set.s3[t] = int'(value[4 * t +: 4]);
+        if (address[15:0] == SHIFT5)
+          config_set.s5[t] = int'(value[4 * t +: 4]);
+      end
+      if (address[15:0] == ALIGN)
+        case_align = int'(value[4:0]);
+      if (address[15:0] == LAMBDA)
+        lambda_bits = value;
+      if (address[15:0] == PIVOT_FLOOR)
+        floor_bits = value;
+      pairs++;
+    end
+    measure_ctrl_delay(case_align);
+    set_receive_lead(0);
+    ahb_write(CTRL, 32'd1);
+
+    case_update_polled(32'd3, 0, "workload case, first update");
+
+    // ABORT of 5 while the burst is stored and the set is being cleared
+    start_quiet(32'd3, "workload case, ABORT while the burst is stored");
+    first = cycle + 4;
+    replay_case(first, total);
+    while (cycle < first + 60)
+      @(posedge clk);
+    abort_and_read(32'd5, ABORT_CAPTURE, 0, 1, "workload case, ABORT of 5 while the burst is stored", status, lo, hi);
+    expect_read(CTRL, 32'hFFFFFFFF, 32'd1, "CTRL after an ABORT of 5");
+    expect_read(SINGULAR, 32'hFFFFFFFF, case_expect[192], "SINGULAR after an ABORT while the burst is stored");
+    expect_banks_unchanged("coefficient banks after an ABORT while the burst is stored");
+    wait (case_next == total);
+    wait_cycles(12);
+    case_on = 0;
+
+    // receive over cleaned power from the first beat whose estimate has its taps from the replay
+    beat = 0;
+    rx_power = '{0.0, 0.0};
+    clean_power = '{0.0, 0.0};
+    for (longint at = first; at < cycle; at++)
+      if (trace_clean_valid[at]) begin
+        if (beat >= case_align + 2 && warm + beat < total)
+          for (int q = 0; q < 4; q++) begin
+            rx_power[q / 2] += real'(part(case_rx[warm + beat], q)) ** 2;
+            clean_power[q / 2] += real'(part(trace_clean_data[at], q)) ** 2;
+          end
+        beat++;
+      end
+    if (beat != total - warm)
+      fail($sformatf("workload case across an ABORT: %0d cleaned beats for %0d receive beats", beat, total - warm));
+    smallest = 1000.0;
+    for (int p = 0; p < 2; p++) begin
+      depth = (clean_power[p] > 0.0) ? 10.0 * $log10(rx_power[p] / clean_power[p]) : 1000.0;
+      $display("workload case across an ABORT: path %0d receive over cleaned power %0.1f dB", p, depth);
+      if (depth < smallest)
+        smallest = depth;
+    end
+    $display("FIGURE abort_depth_db %0.1f", smallest);
+    if (smallest < depth_limit_db)
+      fail($sformatf("cancellation depth across an ABORT %0.1f dB, specification %0.1f dB", smallest, depth_limit_db));
+
+    // ABORT at F + 3: ignored, and the next START must run
+    case_update_abort(3, 32'd5, ABORT_PAST, int'(case_plan[1]), "workload case, ABORT at F+3", f_edge);
+    finish_case_update(f_edge, 11, "workload case, update with an ABORT at F+3");
+
+    // ABORT of 4 at F + 2: stopped, and the replay goes on uncorrected
+    case_update_abort(2, 32'd4, ABORT_CAPTURE, total, "workload case, ABORT of 4 at F+2", f_edge);
+    expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL after an ABORT of 4");
+    expect_read(SINGULAR, 32'hFFFFFFFF, case_expect[192], "SINGULAR after an ABORT at F+2");
+    wait (case_next == total);
+    wait_cycles(12);
+    case_on = 0;
+    ahb_write(CTRL, 32'd1);
+
+    // START and ABORT in one write with BUSY clear: the update runs
+    case_update_polled(32'd7, 17, "workload case, write of 7 after an ABORT at F+2");
+    check_counters("workload case across ABORTs");
+    check_stream();
+    report_abort_words(0);
+  endtask
+
   // Watchdog
   initial begin
     #(190000.0);
@@ -3377,6 +4289,10 @@
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.943;
+    if ($value$plusargs("revision=%s", revision))
+      abort_acts = (revision != "1.0");
+    else
+      abort_acts = 1;
     hclk_period_ns = 2.5;
     depth_limit_db = 25.0;
     void'($urandom(seed));
@@ -3442,8 +4358,11 @@
     hresetn_low_edges = 0;
     ahb_data_phase = 0;
     ahb_error_first = 0;
+    abort_words = '{0, 0, 0, 0};
+    abort_idle_cycles = -1;
+    burst_zero = 0;
 
-    $display("run %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
+    $display("run %s seed %0d clk %0.3f ns, revision %s", test_name, seed, period_ns, abort_acts ? "1.1" : "1.0");
     power_up();
     selected = 0;
     case (test_name)
