// Reference arithmetic, beat trace and replay model for the top-level testbench
`timescale 1ns / 1ps
package thornback_tb_pkg;

  // The replay takes the estimate latency that the run's trace shows, from the design value up to
  // the specification's limit, because a pipeline stage may yet be added to the canceller.
  localparam int ESTIMATE_LATENCY_DESIGN = 11;
  localparam int ESTIMATE_LATENCY_LIMIT = 12;
  int estimate_latency = ESTIMATE_LATENCY_DESIGN;
  localparam int RX_LATENCY = 2;
  localparam int BEAT_NUMBERS = 65536;
  localparam int LANE_CYCLES_PER_SAMPLE = 27;
  localparam int TRACE_CYCLES = 200000;

  // Fixed-point helpers

  function automatic longint rs(longint value, int k);
    longint half;
    half = longint'(1) <<< (k - 1);
    return (value + half) >>> k;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic int part(logic [63:0] beat, int index);
    return int'($signed(beat[16*index +: 16]));
  endfunction

  function automatic logic [63:0] pack_beat(int p0i, int p0q, int p1i, int p1q);
    logic [63:0] beat;
    beat[15:0] = p0i[15:0];
    beat[31:16] = p0q[15:0];
    beat[47:32] = p1i[15:0];
    beat[63:48] = p1q[15:0];
    return beat;
  endfunction

  // One coefficient set with the thresholds and shifts that travel with it
  class CoefSet;
    bit valid;
    int thr[7];
    int s3[8];
    int s5[8];
    int cre[2][8][6];
    int cim[2][8][6];

    function new();
      valid = 0;
      foreach (thr[k])
        thr[k] = 16'hFFFF;
      foreach (s3[k]) begin
        s3[k] = 0;
        s5[k] = 0;
      end
      foreach (cre[p, s, k]) begin
        cre[p][s][k] = 0;
        cim[p][s][k] = 0;
      end
    endfunction

    function CoefSet copy();
      CoefSet other;
      other = new();
      other.valid = valid;
      other.thr = thr;
      other.s3 = s3;
      other.s5 = s5;
      other.cre = cre;
      other.cim = cim;
      return other;
    endfunction
  endclass

  // Canceller arithmetic of both paths with their tap history
  class Canceller;
    int hist[2][8];
    int last_seg[2];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (hist[p, k])
        hist[p][k] = 0;
      last_seg[0] = 0;
      last_seg[1] = 0;
    endfunction

    // Estimate of one sample; the taps advance in every case
    function void sample(int path, int xi, int xq, CoefSet set, output int est_i, output int est_q);
      longint energy;
      longint m;
      longint m2;
      longint t3i;
      longint t3q;
      longint t5i;
      longint t5q;
      longint pr[6];
      longint pq[6];
      longint acc_i;
      longint acc_q;
      int seg;

      energy = longint'(xi) * xi + longint'(xq) * xq;
      m = rs(energy, 15);
      if (m > 65535)
        m = 65535;
      seg = 0;
      for (int k = 0; k < 7; k++)
        if (m >= set.thr[k])
          seg++;
      m2 = rs(m * m, 15);
      t3i = sat(rs(xi * m, 15), 18);
      t3q = sat(rs(xq * m, 15), 18);
      t5i = sat(rs(xi * m2, 15), 18);
      t5q = sat(rs(xq * m2, 15), 18);

      pr[0] = sat(t3i <<< set.s3[seg], 18);
      pq[0] = sat(t3q <<< set.s3[seg], 18);
      pr[1] = hist[path][0];
      pq[1] = hist[path][1];
      pr[2] = hist[path][2];
      pq[2] = hist[path][3];
      pr[3] = sat(t5i <<< set.s5[seg], 18);
      pq[3] = sat(t5q <<< set.s5[seg], 18);
      pr[4] = hist[path][4];
      pq[4] = hist[path][5];
      pr[5] = hist[path][6];
      pq[5] = hist[path][7];

      hist[path][2] = hist[path][0];
      hist[path][3] = hist[path][1];
      hist[path][0] = int'(t3i);
      hist[path][1] = int'(t3q);
      hist[path][6] = hist[path][4];
      hist[path][7] = hist[path][5];
      hist[path][4] = int'(t5i);
      hist[path][5] = int'(t5q);
      last_seg[path] = seg;

      est_i = 0;
      est_q = 0;
      if (!set.valid)
        return;
      acc_i = 0;
      acc_q = 0;
      for (int k = 0; k < 6; k++) begin
        acc_i += longint'(set.cre[path][seg][k]) * pr[k] - longint'(set.cim[path][seg][k]) * pq[k];
        acc_q += longint'(set.cre[path][seg][k]) * pq[k] + longint'(set.cim[path][seg][k]) * pr[k];
      end
      est_i = int'(sat(rs(acc_i, 18), 16));
      est_q = int'(sat(rs(acc_q, 18), 16));
    endfunction

    // Estimate beat of a transmit beat
    function logic [63:0] beat(logic [63:0] tx, CoefSet set);
      int e0i;
      int e0q;
      int e1i;
      int e1q;
      sample(0, part(tx, 0), part(tx, 1), set, e0i, e0q);
      sample(1, part(tx, 2), part(tx, 3), set, e1i, e1q);
      return pack_beat(e0i, e0q, e1i, e1q);
    endfunction
  endclass

  // Tap-n third-order term and segment of one sample, as the lanes form them
  function automatic void tap_third(int xi, int xq, CoefSet set, output longint pr, output longint pq,
                                    output int seg);
    longint m;
    m = rs(longint'(xi) * xi + longint'(xq) * xq, 15);
    if (m > 65535)
      m = 65535;
    seg = 0;
    for (int k = 0; k < 7; k++)
      if (m >= set.thr[k])
        seg++;
    pr = sat(sat(rs(xi * m, 15), 18) <<< set.s3[seg], 18);
    pq = sat(sat(rs(xq * m, 15), 18) <<< set.s3[seg], 18);
  endfunction

  function automatic logic [63:0] subtract(logic [63:0] rx, logic [63:0] est);
    int q[4];
    for (int k = 0; k < 4; k++)
      q[k] = int'(sat(longint'(part(rx, k)) - part(est, k), 16));
    return pack_beat(q[0], q[1], q[2], q[3]);
  endfunction

  // Trace of the stream ports, one entry per clk at
  bit trace_tx_valid[];
  logic [63:0] trace_tx_data[];
  bit trace_rx_valid[];
  logic [63:0] trace_rx_data[];
  bit trace_clean_valid[];
  logic [63:0] trace_clean_data[];
  logic [63:0] trace_pim[];
  logic [63:0] trace_noise[];
  bit trace_pim_known[];

  // Coefficient sets seen at swaps, index 0 is the empty set
  CoefSet swap_sets[$];

  // Events whose effective at is known only within a window
  typedef enum int {EV_RESET_ON, EV_RESET_OFF, EV_ENABLE, EV_ALIGN, EV_SWAP, EV_COUNTERS} event_kind_t;

  class Event;
    event_kind_t kind;
    longint lo;
    longint hi;
    int value;
    int value2;
    string name;
  endclass

  Event events[$];

  // Canceller state as the specification defines it
  class Replay;
    Canceller arith;
    bit in_reset;
    bit enable;
    int align;
    int tx_count;
    int rx_count;
    bit tx_started;
    bit rx_started;
    bit have_processed;
    longint last_processed;
    int active;
    int bank_set[2];
    int unmatched;
    int overrun;
    int fifo_num[$];
    bit fifo_valid[$];
    longint fifo_visible[$];
    logic [63:0] fifo_est[$];
    logic [63:0] table_est[64];
    longint table_edge[64];
    int table_number[64];
    bit table_valid[64];
    longint choices[$];
    int mismatches;
    string first_error;

    // statistics of the final pass
    bit collect;
    longint stat_lo;
    longint stat_hi;
    int matched_beats;
    longint first_clean;
    longint last_clean;
    real pim_power;
    real residual_power;
    int depth_beats;
    int lead_corrected[64];
    int lead_uncorrected[64];

    function new();
      arith = new();
      in_reset = 1;
      reset_state();
      choices = {};
      mismatches = 0;
      first_error = "";
      collect = 0;
      matched_beats = 0;
      first_clean = -1;
      last_clean = -1;
      pim_power = 0.0;
      residual_power = 0.0;
      depth_beats = 0;
      foreach (lead_corrected[k]) begin
        lead_corrected[k] = 0;
        lead_uncorrected[k] = 0;
      end
    endfunction

    function void reset_state();
      arith.clear();
      enable = 0;
      align = 0;
      tx_count = 0;
      rx_count = 0;
      tx_started = 0;
      rx_started = 0;
      have_processed = 0;
      last_processed = 0;
      active = 0;
      bank_set[0] = 0;
      bank_set[1] = 0;
      unmatched = 0;
      overrun = 0;
      flush();
      foreach (table_valid[k])
        table_valid[k] = 0;
    endfunction

    function void flush();
      fifo_num.delete();
      fifo_valid.delete();
      fifo_visible.delete();
      fifo_est.delete();
    endfunction

    function Replay copy();
      Replay other;
      other = new();
      other.arith.hist = arith.hist;
      other.in_reset = in_reset;
      other.enable = enable;
      other.align = align;
      other.tx_count = tx_count;
      other.rx_count = rx_count;
      other.tx_started = tx_started;
      other.rx_started = rx_started;
      other.have_processed = have_processed;
      other.last_processed = last_processed;
      other.active = active;
      other.bank_set = bank_set;
      other.unmatched = unmatched;
      other.overrun = overrun;
      other.fifo_num = fifo_num;
      other.fifo_valid = fifo_valid;
      other.fifo_visible = fifo_visible;
      other.fifo_est = fifo_est;
      other.table_est = table_est;
      other.table_edge = table_edge;
      other.table_number = table_number;
      other.table_valid = table_valid;
      other.choices = choices;
      return other;
    endfunction

    function bit same(Replay other);
      if (other.in_reset != in_reset || other.enable != enable || other.align != align)
        return 0;
      if (other.tx_count != tx_count || other.rx_count != rx_count)
        return 0;
      if (other.tx_started != tx_started || other.rx_started != rx_started)
        return 0;
      if (other.have_processed != have_processed || other.last_processed != last_processed)
        return 0;
      if (other.active != active || other.bank_set[0] != bank_set[0] || other.bank_set[1] != bank_set[1])
        return 0;
      if (other.unmatched != unmatched || other.overrun != overrun)
        return 0;
      foreach (arith.hist[p, k])
        if (other.arith.hist[p][k] != arith.hist[p][k])
          return 0;
      if (other.fifo_num.size() != fifo_num.size())
        return 0;
      foreach (fifo_num[k])
        if (other.fifo_num[k] != fifo_num[k] || other.fifo_valid[k] != fifo_valid[k] ||
            other.fifo_visible[k] != fifo_visible[k] || other.fifo_est[k] !== fifo_est[k])
          return 0;
      return 1;
    endfunction

    function void error(longint at, string text);
      if (mismatches == 0)
        first_error = $sformatf("at %0d: %s", at, text);
      mismatches++;
    endfunction

    function void apply(Event ev, longint at);
      choices.push_back(at);
      case (ev.kind)
        EV_RESET_ON: begin
          in_reset = 1;
          reset_state();
        end
        EV_RESET_OFF:
          in_reset = 0;
        EV_ENABLE: begin
          if (ev.value != 0 && !enable)
            flush();
          enable = (ev.value != 0);
        end
        EV_ALIGN:
          if (!enable)
            align = ev.value;
        EV_SWAP: begin
          active = active ^ 1;
          bank_set[active] = ev.value;
        end
        EV_COUNTERS: begin
          if (unmatched != ev.value)
            error(at, $sformatf("UNMATCHED reads %0d, expected %0d", ev.value, unmatched));
          if (overrun != ev.value2)
            error(at, $sformatf("OVERRUN reads %0d, expected %0d", ev.value2, overrun));
        end
        default: ;
      endcase
    endfunction

    function void transmit(longint at);
      int number;
      logic [63:0] est;
      number = tx_count % BEAT_NUMBERS;
      tx_count++;
      tx_started = 1;
      if (!enable)
        return;
      if (have_processed && at - last_processed < 4) begin
        overrun++;
        fifo_num.push_back(number);
        fifo_valid.push_back(0);
        fifo_visible.push_back(at + estimate_latency);
        fifo_est.push_back('0);
        table_valid[number % 64] = 0;
        return;
      end
      have_processed = 1;
      last_processed = at;
      est = arith.beat(trace_tx_data[at], swap_sets[bank_set[active]]);
      fifo_num.push_back(number);
      fifo_valid.push_back(1);
      fifo_visible.push_back(at + estimate_latency);
      fifo_est.push_back(est);
      table_est[number % 64] = est;
      table_edge[number % 64] = at;
      table_number[number % 64] = number;
      table_valid[number % 64] = 1;
    endfunction

    // Returns the cleaned beat the specification gives for a receive beat
    function logic [63:0] receive(longint at, output bit matched, output int number);
      logic [63:0] rx;
      int k;
      int distance;
      int landed;
      rx = trace_rx_data[at];
      matched = 0;
      number = -1;
      if (!rx_started && tx_started) begin
        rx_started = 1;
        rx_count = 0;
      end
      if (rx_started) begin
        number = rx_count % BEAT_NUMBERS;
        rx_count++;
      end
      if (!enable) begin
        flush();
        return rx;
      end
      if (number < 0) begin
        unmatched++;
        return rx;
      end
      k = (number - align + BEAT_NUMBERS) % BEAT_NUMBERS;

      // A push into a full FIFO overwrites the oldest entry, so no more than 32 have landed
      landed = 0;
      while (landed < fifo_num.size() && fifo_visible[landed] <= at)
        landed++;
      for (int drop = 32; drop < landed; drop++) begin
        void'(fifo_num.pop_front());
        void'(fifo_valid.pop_front());
        void'(fifo_visible.pop_front());
        void'(fifo_est.pop_front());
      end

      // The head is older than k when k is 1 to 32,767 numbers past it
      while (fifo_num.size() > 0 && fifo_visible[0] <= at) begin
        distance = (k - fifo_num[0] + BEAT_NUMBERS) % BEAT_NUMBERS;
        if (distance < 1 || distance >= BEAT_NUMBERS / 2)
          break;
        void'(fifo_num.pop_front());
        void'(fifo_valid.pop_front());
        void'(fifo_visible.pop_front());
        void'(fifo_est.pop_front());
      end
      if (fifo_num.size() > 0 && fifo_visible[0] <= at && fifo_num[0] == k && fifo_valid[0]) begin
        matched = 1;
        void'(fifo_num.pop_front());
        void'(fifo_valid.pop_front());
        void'(fifo_visible.pop_front());
        return subtract(rx, fifo_est.pop_front());
      end
      unmatched++;
      return rx;
    endfunction

    // One clk at: transmit first, so a receive beat in the same cycle counts after it
    function void step(longint at, bit boundary);
      logic [63:0] expect_beat;
      bit matched;
      int number;
      bit tx_taken;
      bit rx_taken;
      bit out_valid;
      longint out_at;
      out_at = at + RX_LATENCY;
      tx_taken = !in_reset && trace_tx_valid[at];
      rx_taken = !in_reset && trace_rx_valid[at];
      out_valid = trace_clean_valid[out_at];
      if (tx_taken)
        transmit(at);
      if (!rx_taken) begin
        if (out_valid)
          error(out_at, $sformatf("cleaned beat without a receive beat at %0d", at));
        return;
      end
      expect_beat = receive(at, matched, number);
      if (!out_valid) begin
        if (!boundary)
          error(out_at, $sformatf("no cleaned beat for the receive beat of %0d", at));
      end else if (trace_clean_data[out_at] !== expect_beat) begin
        error(out_at, $sformatf("cleaned %h, expected %h (rx %h, beat %0d, %s)",
              trace_clean_data[out_at], expect_beat, trace_rx_data[at], number,
              matched ? "corrected" : "uncorrected"));
      end
      if (collect && at >= stat_lo && at < stat_hi)
        gather(at, matched, number);
    endfunction

    function void gather(longint at, bit matched, int number);
      int k;
      longint lead;
      logic [63:0] corrected;
      real residual;
      if (matched) begin
        matched_beats++;
        if (first_clean < 0)
          first_clean = at;
        last_clean = at;
      end
      if (trace_pim_known[at]) begin
        for (int q = 0; q < 4; q++) begin
          pim_power += real'(part(trace_pim[at], q)) ** 2;
          residual = real'(part(trace_clean_data[at + RX_LATENCY], q) - part(trace_noise[at], q));
          residual_power += residual ** 2;
        end
        depth_beats++;
      end
      if (number < 0)
        return;
      k = (number - align + BEAT_NUMBERS) % BEAT_NUMBERS;
      if (!table_valid[k % 64] || table_number[k % 64] != k)
        return;
      lead = at - table_edge[k % 64];
      if (lead < 0 || lead > 63)
        return;
      // both paths must carry an estimate, so the later path 1 sets the latency
      if (table_est[k % 64][31:0] == '0 || table_est[k % 64][63:32] == '0)
        return;
      corrected = subtract(trace_rx_data[at], table_est[k % 64]);
      if (corrected[31:0] == trace_rx_data[at][31:0] || corrected[63:32] == trace_rx_data[at][63:32])
        return;
      if (trace_clean_data[at + RX_LATENCY] === corrected)
        lead_corrected[lead]++;
      else
        lead_uncorrected[lead]++;
    endfunction

    function void run(longint from_edge, longint to_edge, longint boundary_lo, longint boundary_hi);
      for (longint at = from_edge; at < to_edge; at++)
        step(at, at >= boundary_lo && at < boundary_hi);
    endfunction
  endclass

  // Resolves every windowed event against the trace and keeps the states that fit
  class StreamJudge;
    Replay beam[$];
    Replay best;
    longint start_edge;
    longint end_edge;
    string failure;
    int max_beam;

    function new(longint from_edge, longint to_edge);
      Replay first;
      first = new();
      beam.push_back(first);
      start_edge = from_edge;
      end_edge = to_edge;
      failure = "";
      max_beam = 0;
    endfunction

    // Beats within a few edges of a core reset at may or may not come out
    function void boundary_of(Event ev, longint at, output longint lo, output longint hi);
      lo = 0;
      hi = 0;
      if (ev.kind == EV_RESET_ON) begin
        lo = at - RX_LATENCY - 1;
        hi = at + 1;
      end
    endfunction


    // One event at one candidate at, then on to the next window
    function void advance(Replay state, Event ev, longint at, longint segment_end);
      longint blo;
      longint bhi;
      boundary_of(ev, at, blo, bhi);
      state.run(ev.lo, at, blo, bhi);
      state.apply(ev, at);
      state.run(at, segment_end, blo, bhi);
    endfunction

    function longint segment_end_of(int i);
      longint segment_end;
      segment_end = (i + 1 < events.size()) ? events[i + 1].lo : end_edge;
      if (segment_end > end_edge)
        segment_end = end_edge;
      return segment_end;
    endfunction

    function bit resolve();
      Replay next[$];
      Replay trial;
      bit duplicate;
      int best_mismatches;
      longint segment_end;
      longint first_end;
      first_end = (events.size() > 0) ? events[0].lo : end_edge;
      beam[0].run(start_edge, first_end, 0, 0);
      if (beam[0].mismatches != 0) begin
        failure = beam[0].first_error;
        return 0;
      end
      for (int i = 0; i < events.size(); i++) begin
        Event ev;
        ev = events[i];
        segment_end = segment_end_of(i);
        next = {};
        best_mismatches = 1 << 30;
        foreach (beam[b]) begin
          for (longint at = ev.lo; at == ev.lo || (at <= ev.hi && at < segment_end); at++) begin
            trial = beam[b].copy();
            advance(trial, ev, at, segment_end);
            if (trial.mismatches == 0) begin
              duplicate = 0;
              foreach (next[n])
                if (next[n].same(trial))
                  duplicate = 1;
              if (!duplicate)
                next.push_back(trial);
            end else if (trial.mismatches < best_mismatches) begin
              best_mismatches = trial.mismatches;
              best = trial;
            end
          end
        end
        if (next.size() == 0) begin
          failure = $sformatf("%s (window %0d..%0d): %0d mismatches, first at %s",
                              ev.name, ev.lo, ev.hi, best_mismatches, best.first_error);
          return 0;
        end
        beam = next;
        if (beam.size() > max_beam)
          max_beam = beam.size();
      end
      return 1;
    endfunction

    // Replays the first surviving state's choices once more with statistics on
    function Replay statistics(longint lo, longint hi);
      Replay final_pass;
      longint first_end;
      final_pass = new();
      final_pass.collect = 1;
      final_pass.stat_lo = lo;
      final_pass.stat_hi = hi;
      first_end = (events.size() > 0) ? events[0].lo : end_edge;
      final_pass.run(start_edge, first_end, 0, 0);
      for (int i = 0; i < events.size(); i++)
        advance(final_pass, events[i], beam[0].choices[i], segment_end_of(i));
      return final_pass;
    endfunction
  endclass

endpackage
