// Top-level testbench of thornback
`timescale 1ns / 1ps

module thornback_tb;
  import thornback_tb_pkg::*;

  // Run settings
  string test_name;
  string revision;
  int seed;
  real period_ns;
  real hclk_period_ns;
  int failures;
  real depth_limit_db;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  longint cycle;
  longint hcycle;

  // Stream ports
  logic [63:0] tx_tdata;
  logic tx_tvalid;
  logic [63:0] rx_tdata;
  logic rx_tvalid;
  logic [63:0] clean_tdata;
  logic clean_tvalid;

  // AHB ports
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Scan ports
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  // A master in reset drives IDLE and its reset value of HWDATA from the moment hresetn falls
  logic [1:0] bus_htrans;
  logic [31:0] bus_hwdata;
  assign bus_htrans = (hresetn !== 1'b1) ? 2'b00 : ahb_htrans;
  assign bus_hwdata = (hresetn !== 1'b1) ? 32'd0 : ahb_hwdata;

  thornback dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tx_tdata(tx_tdata),
    .tx_tvalid(tx_tvalid),
    .rx_tdata(rx_tdata),
    .rx_tvalid(rx_tvalid),
    .clean_tdata(clean_tdata),
    .clean_tvalid(clean_tvalid),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(bus_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(bus_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] ALIGN = 16'h0008;
  localparam logic [15:0] LAMBDA = 16'h000C;
  localparam logic [15:0] PIVOT_FLOOR = 16'h0010;
  localparam logic [15:0] SHIFT3 = 16'h0014;
  localparam logic [15:0] SHIFT5 = 16'h0018;
  localparam logic [15:0] THR0 = 16'h0020;
  localparam logic [15:0] UNMATCHED = 16'h0040;
  localparam logic [15:0] OVERRUN = 16'h0044;
  localparam logic [15:0] SINGULAR = 16'h0048;
  localparam logic [15:0] COEF = 16'h1000;

  // Transmit stimulus
  localparam int STIM_LOG_UNIFORM = 0;
  localparam int STIM_MULTITONE = 1;
  localparam int STIM_TWO_BAND = 2;

  // Failure reporting

  task automatic fail(string text);
    failures++;
    $display("BENCH FAIL %s: %s", test_name, text);
  endtask

  task automatic finish_run();
    $display("run %s ends at cycle %0d", test_name, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  // Clocks
  // Both start low from their declarations. A random power-up value set to zero at time 0 would
  // give a falling edge that runs the stimulus process once more and shifts every later random draw.

  initial
    forever #(period_ns / 2.0) clk = ~clk;

  initial begin
    #(0.001 * real'($urandom_range(2500, 1)));
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // Trace of the stream ports, taken half a cycle ahead of the edge that samples them
  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Receive beat count as the design keeps it: from the first receive beat in the cycle of, or
  // after, the first transmit beat since the core reset
  int rx_count;
  bit tx_seen;

  // Trace cycle of every transmit beat and of every counted receive beat, by beat number
  longint tx_beat_cycle[$];
  longint rx_beat_cycle[$];

  always @(negedge clk) begin
    #(period_ns / 8.0);
    if (tx_tvalid === 1'b1) begin
      tx_seen = 1;
      tx_beat_cycle.push_back(cycle);
    end
    if (rx_tvalid === 1'b1 && tx_seen) begin
      rx_count++;
      rx_beat_cycle.push_back(cycle);
    end
    if (cycle < TRACE_CYCLES - 8) begin
      trace_tx_valid[cycle] = tx_tvalid;
      trace_tx_data[cycle] = tx_tdata;
      trace_rx_valid[cycle] = rx_tvalid;
      trace_rx_data[cycle] = rx_tdata;
      trace_clean_valid[cycle] = (clean_tvalid === 1'b1);
      trace_clean_data[cycle] = clean_tdata;
    end
  end

  initial hcycle = 0;
  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // Edge times in ps, for AHB transfers placed at one phase of hclk against clk. The periods are
  // measured over 100 edges once both clocks run, so they are the ones the simulator applies.
  longint clk_reference_ps = -1;
  longint clk_period_ps = 0;
  longint hclk_reference_ps = -1;
  longint hclk_period_ps = 0;

  // $realtime goes through a real first, because Verilator takes it in an expression as whole ns
  function automatic longint now_ps();
    real at;
    at = $realtime;
    return longint'(at * 1000.0);
  endfunction

  // The edge that makes cycle 10 is the reference
  always @(posedge clk)
    if (cycle == 9)
      clk_reference_ps = now_ps();
    else if (cycle == 109)
      clk_period_ps = (now_ps() - clk_reference_ps) / 100;

  always @(posedge hclk)
    if (hcycle == 9)
      hclk_reference_ps = now_ps();
    else if (hcycle == 109)
      hclk_period_ps = (now_ps() - hclk_reference_ps) / 100;

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_hclk(int n);
    repeat (n) @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------
  // Stream generator
  // ---------------------------------------------------------------------

  typedef struct {
    longint at;
    logic [63:0] data;
    logic [63:0] pim;
    logic [63:0] noise;
    bit known;
  } rx_item_t;

  rx_item_t rx_pending[$];

  // Case files of the model
  logic [31:0] case_regs[0:63];
  logic [31:0] case_plan[0:5];
  logic [63:0] case_tx[0:1023];
  logic [63:0] case_rx[0:1023];
  logic [63:0] case_clean[0:1023];
  logic [31:0] case_expect[0:194];
  bit case_on;
  int case_next;
  int case_stop;
  longint next_case_edge;
  longint case_gap_numerator;
  int case_align;
  longint case_gap_denominator;
  Canceller injector;
  CoefSet inject_set;

  bit flood_on;
  bit gen_on;
  bit gen_hold;
  int gen_mode;
  int gen_lead;
  longint next_tx_edge;
  longint last_rx_edge;
  int gen_fraction;
  int gen_extra_gap;
  int gen_overrun_offset;
  longint overrun_edge;
  int gen_late_every;
  int gen_fillers;
  int gen_beats;
  int noise_amplitude;
  real amplitude_min;
  real amplitude_max;
  bit tone;
  int stimulus;
  int gen_sample;
  int multitone_part[2][256][2];
  logic [63:0] tx_log[$];
  real natural_re[2][8][6];
  real natural_im[2][8][6];
  real tone_step;
  real tone_phase;
  real tone_amplitude;
  bit random_idle_data;
  longint lone_tx_edge = -1;
  longint spike_beat = -1;
  logic [31:0] spike_path0;
  longint tx_burst_from = -1;
  longint tx_burst_to = -2;
  longint rx_burst_from = -1;
  longint rx_burst_to = -2;
  bit burst_zero;

  // Beat gap: every four cycles, or four and five averaging 4.3125
  function automatic int next_gap();
    int gap;
    gap = 4;
    if (gen_mode == 1) begin
      gen_fraction += 5;
      if (gen_fraction >= 16) begin
        gen_fraction -= 16;
        gap = 5;
      end
    end
    gap += gen_extra_gap;
    gen_extra_gap = 0;
    return gap;
  endfunction

  function automatic int sample_part(real value);
    int v;
    v = int'(value);
    if (v > 32767)
      v = 32767;
    if (v < -32768)
      v = -32768;
    return v;
  endfunction

  function automatic logic [63:0] new_tx_beat();
    int parts[4];
    real r;
    real angle;
    for (int p = 0; p < 2; p++) begin
      if (tone) begin
        angle = tone_phase + p * 0.7;
        parts[2 * p] = sample_part(tone_amplitude * $cos(angle));
        parts[2 * p + 1] = sample_part(tone_amplitude * $sin(angle));
      end else if (stimulus == STIM_MULTITONE) begin
        parts[2 * p] = multitone_part[p][gen_sample % 256][0];
        parts[2 * p + 1] = multitone_part[p][gen_sample % 256][1];
      end else if (stimulus == STIM_TWO_BAND) begin
        if ($urandom_range(1, 0) == 0)
          r = -9.5 + 3.0 * real'($urandom_range(1000000, 0)) / 1000000.0;
        else
          r = -3.5 + 3.0 * real'($urandom_range(1000000, 0)) / 1000000.0;
        r = 32768.0 * (10.0 ** (r / 20.0));
        angle = 6.283185307 * real'($urandom_range(1000000, 0)) / 1000000.0;
        parts[2 * p] = sample_part(r * $cos(angle));
        parts[2 * p + 1] = sample_part(r * $sin(angle));
      end else begin
        r = amplitude_min * $exp($ln(amplitude_max / amplitude_min) * real'($urandom_range(1000000, 0)) / 1000000.0);
        angle = 6.283185307 * real'($urandom_range(1000000, 0)) / 1000000.0;
        parts[2 * p] = sample_part(r * 32768.0 * $cos(angle));
        parts[2 * p + 1] = sample_part(r * 32768.0 * $sin(angle));
      end
    end
    tone_phase += tone_step;
    gen_sample++;
    return pack_beat(parts[0], parts[1], parts[2], parts[3]);
  endfunction

  // Nine tones on the 256-beat grid per path, random bins and phases, envelope peak -4 dBFS
  function automatic void make_multitone();
    int tone_bin[9];
    real phases[9];
    real zr[256];
    real zi[256];
    real peak;
    real scale;
    bit used;
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 9; t++) begin
        do begin
          tone_bin[t] = $urandom_range(80, 0) - 40;
          used = 0;
          for (int u = 0; u < t; u++)
            if (tone_bin[u] == tone_bin[t])
              used = 1;
        end while (used);
        phases[t] = 6.283185307 * real'($urandom_range(1000000, 0)) / 1000000.0;
      end
      peak = 0.0;
      for (int n = 0; n < 256; n++) begin
        zr[n] = 0.0;
        zi[n] = 0.0;
        for (int t = 0; t < 9; t++) begin
          zr[n] += $cos(6.283185307179586 * tone_bin[t] * n / 256.0 + phases[t]);
          zi[n] += $sin(6.283185307179586 * tone_bin[t] * n / 256.0 + phases[t]);
        end
        if (zr[n] * zr[n] + zi[n] * zi[n] > peak)
          peak = zr[n] * zr[n] + zi[n] * zi[n];
      end
      scale = 32768.0 * (10.0 ** (-4.0 / 20.0)) / $sqrt(peak);
      for (int n = 0; n < 256; n++) begin
        multitone_part[p][n][0] = sample_part(scale * zr[n]);
        multitone_part[p][n][1] = sample_part(scale * zi[n]);
      end
    end
  endfunction

  // One natural-unit model per path for every segment
  function automatic void natural_constant(int path, real re[6], real im[6]);
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 6; k++) begin
        natural_re[path][s][k] = re[k];
        natural_im[path][s][k] = im[k];
      end
  endfunction

  // The reference workload's PIM, about 33 dB below the multitone
  function automatic void natural_workload();
    natural_constant(0, '{0.12, -0.018, 0.006, -0.048, 0.0, 0.0}, '{0.06, 0.012, -0.003, 0.024, 0.003, 0.0});
    natural_constant(1, '{-0.09, 0.018, 0.0, 0.036, -0.003, 0.0}, '{0.12, 0.012, -0.006, -0.018, 0.0018, 0.0});
  endfunction

  // Natural coefficients in the canceller's Q.18 format for the segments and shifts of a set
  function automatic CoefSet natural_in(CoefSet settings);
    CoefSet set;
    int shift;
    set = settings.copy();
    set.valid = 1;
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 6; k++) begin
          shift = (k == 0) ? settings.s3[s] : ((k == 3) ? settings.s5[s] : 0);
          set.cre[p][s][k] = int'(sat(longint'(natural_re[p][s][k] * (2.0 ** (18 - shift))), 20));
          set.cim[p][s][k] = int'(sat(longint'(natural_im[p][s][k] * (2.0 ** (18 - shift))), 20));
        end
    return set;
  endfunction

  function automatic logic [63:0] new_noise();
    int parts[4];
    for (int k = 0; k < 4; k++)
      parts[k] = $urandom_range(2 * noise_amplitude, 0) - noise_amplitude;
    return pack_beat(parts[0], parts[1], parts[2], parts[3]);
  endfunction

  function automatic logic [63:0] add_beats(logic [63:0] a, logic [63:0] b);
    int parts[4];
    for (int k = 0; k < 4; k++)
      parts[k] = int'(sat(longint'(part(a, k)) + part(b, k), 16));
    return pack_beat(parts[0], parts[1], parts[2], parts[3]);
  endfunction

  function automatic void schedule_rx(longint at, logic [63:0] pim, logic [63:0] noise, bit known);
    rx_item_t item;
    if (at <= last_rx_edge)
      at = last_rx_edge + 1;
    item.at = at;
    item.pim = pim;
    item.noise = noise;
    item.data = add_beats(noise, pim);
    item.known = known;
    rx_pending.push_back(item);
    last_rx_edge = at;
  endfunction

  // Inputs change at the falling edge, so every rising edge sees settled values
  always @(negedge clk) begin
    longint at;
    logic [63:0] beat;
    logic [63:0] pim;
    int lead;
    at = cycle;
    tx_tvalid = 1'b0;
    rx_tvalid = 1'b0;
    if (random_idle_data) begin
      tx_tdata = {$urandom, $urandom};
      rx_tdata = {$urandom, $urandom};
    end

    // transmit
    if (gen_on && !gen_hold && at >= next_tx_edge) begin
      beat = new_tx_beat();
      if (tx_log.size() == spike_beat)
        beat[31:0] = spike_path0;
      tx_tvalid = 1'b1;
      tx_tdata = beat;
      tx_log.push_back(beat);
      pim = injector.beat(beat, inject_set);
      gen_beats++;
      for (int k = 0; k < gen_fillers; k++)
        schedule_rx(at + 1 + k, '0, new_noise(), 1'b0);
      gen_fillers = 0;
      lead = gen_lead;
      if (gen_late_every > 0 && gen_beats % gen_late_every == 0)
        lead = gen_lead - 1;
      schedule_rx(at + lead, pim, new_noise(), 1'b1);
      if (gen_overrun_offset > 0) begin
        overrun_edge = at + gen_overrun_offset;
        gen_overrun_offset = 0;
      end
      next_tx_edge = at + next_gap();
    end else if (gen_on && at == overrun_edge) begin
      beat = new_tx_beat();
      tx_tvalid = 1'b1;
      tx_tdata = beat;
      tx_log.push_back(beat);
      pim = injector.beat(beat, inject_set);
      schedule_rx(at + gen_lead, pim, new_noise(), 1'b0);
    end else if (gen_hold && at >= next_tx_edge) begin
      next_tx_edge = at + 1;
    end

    // beats in every cycle of a window
    if (at >= tx_burst_from && at <= tx_burst_to) begin
      beat = burst_zero ? '0 : new_tx_beat();
      tx_tvalid = 1'b1;
      tx_tdata = beat;
      tx_log.push_back(beat);
    end
    if (at >= rx_burst_from && at <= rx_burst_to) begin
      rx_tvalid = 1'b1;
      rx_tdata = '0;
    end

    // lone transmit beat at a set edge
    if (at == lone_tx_edge) begin
      beat = new_tx_beat();
      tx_tvalid = 1'b1;
      tx_tdata = beat;
      tx_log.push_back(beat);
    end

    // receive
    if (rx_pending.size() > 0 && rx_pending[0].at <= at) begin
      rx_item_t item;
      item = rx_pending.pop_front();
      rx_tvalid = 1'b1;
      rx_tdata = item.data;
      if (at < TRACE_CYCLES - 8) begin
        trace_pim[at] = item.pim;
        trace_noise[at] = item.noise;
        trace_pim_known[at] = item.known;
      end
    end

    // case replay: transmit beat i and receive beat i together, at the case's beat spacing
    if (case_on && at >= next_case_edge && case_next < case_stop) begin
      tx_tvalid = 1'b1;
      tx_tdata = case_tx[case_next];
      rx_tvalid = 1'b1;
      rx_tdata = case_rx[case_next];
      tx_log.push_back(case_tx[case_next]);
      next_case_edge = at + case_gap(case_next);
      case_next++;
    end

    // both streams in every cycle, with the canceller disabled
    if (flood_on) begin
      tx_tvalid = 1'b1;
      tx_tdata = {$urandom, $urandom};
      tx_log.push_back(tx_tdata);
      rx_tvalid = 1'b1;
      rx_tdata = {$urandom, $urandom};
    end
  end

  // Gap after case beat i, a Bresenham pattern of the plan's numerator over its denominator
  function automatic longint case_gap(int beat);
    return (longint'(beat + 1) * case_gap_numerator) / case_gap_denominator
           - (longint'(beat) * case_gap_numerator) / case_gap_denominator;
  endfunction

  task automatic stream_start(int mode, int lead);
    gen_mode = mode;
    gen_lead = lead;
    gen_fraction = 0;
    next_tx_edge = cycle + 2;
    gen_on = 1;
  endtask

  // Stops transmit beats and waits until every receive beat has gone out
  task automatic stream_drain();
    gen_on = 0;
    while (rx_pending.size() > 0)
      @(posedge clk);
    wait_cycles(8);
  endtask

  // Restarts the pairing after a drain: fillers bring the receive count ALIGN beats ahead
  task automatic stream_resync(int fillers, int mode, int lead);
    injector.clear();
    gen_fillers = fillers;
    stream_start(mode, lead);
  endtask

  task automatic stream_beats(int n);
    int target;
    target = gen_beats + n;
    while (gen_beats < target)
      @(posedge clk);
  endtask

  // The receive stream stops at once for the given cycles while transmit runs on, then resumes
  // at its pace that much further behind
  task automatic receive_stall(int cycles);
    foreach (rx_pending[k])
      rx_pending[k].at += cycles;
    last_rx_edge += cycles;
    gen_lead += cycles;
  endtask

  // Receive beats held back leave one per cycle from now on, until the stream is back at lead
  task automatic receive_catch_up(int lead);
    foreach (rx_pending[k])
      rx_pending[k].at = cycle + 1 + k;
    last_rx_edge = cycle + rx_pending.size();
    gen_lead = lead;
  endtask

  // The transmit stream stops alone for the given beat periods while receive beats without a
  // partner keep arriving every four cycles
  task automatic transmit_stall(int beats);
    gen_hold = 1;
    for (int k = 0; k < beats; k++)
      schedule_rx(last_rx_edge + 4, '0, new_noise(), 1'b0);
    wait_cycles(4 * beats);
    gen_hold = 0;
  endtask

  // ---------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------

  bit ahb_checks_on;
  int ahb_timeout_hclk;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hwdata = $urandom;
  endtask

  // One transfer; lo and hi bound the clk edge at which the core can act on it.
  // A single master process runs every transfer, so the bench stays small when built.
  bit request_pending;
  bit request_done;
  bit request_now;
  bit request_write;
  logic [15:0] request_address;
  logic [2:0] request_size;
  logic [31:0] request_wdata;
  logic [31:0] result_rdata;
  bit result_error;
  longint result_lo;
  longint result_hi;
  bit result_aborted;
  int result_waits;
  bit request_behind;
  logic [31:0] ahead_rdata;
  bit ahead_error;
  event address_phase_edge;

  task automatic ahb_request(input bit now, input bit write, input logic [15:0] address, input logic [2:0] size,
                             input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                             output longint lo, output longint hi, output bit aborted);
    request_now = now;
    request_write = write;
    request_address = address;
    request_size = size;
    request_wdata = wdata;
    request_done = 0;
    request_pending = 1;
    wait (request_done);
    rdata = result_rdata;
    error = result_error;
    lo = result_lo;
    hi = result_hi;
    aborted = result_aborted;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                              output longint lo, output longint hi, output bit aborted);
    ahb_request(0, write, address, size, wdata, rdata, error, lo, hi, aborted);
  endtask

  // Address phase offered in the data phase of a STATUS read that goes just before it. The read's
  // word and response are left in ahead_rdata and ahead_error.
  task automatic ahb_transfer_behind_read(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                          output logic [31:0] rdata, output bit error,
                                          output longint lo, output longint hi, output bit aborted);
    request_behind = 1;
    ahb_request(0, write, address, 3'd2, wdata, rdata, error, lo, hi, aborted);
  endtask

  // Address phase sampled by the next rising edge, for the first cycle after a reset
  task automatic ahb_transfer_now(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                  output logic [31:0] rdata, output bit error,
                                  output longint lo, output longint hi, output bit aborted);
    ahb_request(1, write, address, 3'd2, wdata, rdata, error, lo, hi, aborted);
  endtask

  initial begin
    request_pending = 0;
    request_done = 0;
    request_behind = 0;
    forever begin
      wait (request_pending);
      request_pending = 0;
      if (!request_now)
        @(negedge hclk);
      if (request_behind) begin
        request_behind = 0;
        ahb_read_ahead();
      end
      ahb_transfer_body(request_write, request_address, request_size, request_wdata,
                        result_rdata, result_error, result_lo, result_hi, result_aborted);
      request_done = 1;
    end
  end

  // STATUS read left in its data phase
  task automatic ahb_read_ahead();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = STATUS;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = $urandom;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    @(posedge hclk);
    @(negedge hclk);
  endtask

  task automatic ahb_transfer_body(input bit write, input logic [15:0] address, input logic [2:0] size,
                                   input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                                   output longint lo, output longint hi, output bit aborted);
    int waits;
    aborted = 0;
    error = 0;
    rdata = '0;
    lo = cycle;
    hi = cycle;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = $urandom;

    // address phase
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < ahb_timeout_hclk) begin
      waits++;
      @(negedge hclk);
    end
    ahead_rdata = ahb_hrdata;
    ahead_error = (ahb_hresp === 1'b1);
    @(posedge hclk);
    lo = cycle;
    -> address_phase_edge;
    if (hresetn !== 1'b1) begin
      aborted = 1;
      @(negedge hclk);
      ahb_idle();
      return;
    end
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = wdata;

    // data phase
    waits = 0;
    forever begin
      if (hresetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > ahb_timeout_hclk) begin
        fail($sformatf("AHB transfer to %h never completes", address));
        aborted = 1;
        break;
      end
      @(negedge hclk);
    end
    result_waits = waits;
    rdata = ahb_hrdata;
    error = (ahb_hresp === 1'b1);
    @(posedge hclk);
    hi = cycle;
    @(negedge hclk);
    ahb_hwdata = $urandom;
  endtask

  task automatic record_write_event(logic [15:0] address, logic [31:0] data, longint lo, longint hi);
    Event ev;
    if (address != CTRL && address != ALIGN)
      return;
    ev = new();
    ev.kind = (address == CTRL) ? EV_ENABLE : EV_ALIGN;
    ev.lo = lo;
    ev.hi = hi;
    ev.value = (address == CTRL) ? int'(data[0]) : int'(data[4:0]);
    ev.name = $sformatf("write of %h to %s at %0t", data, address == CTRL ? "CTRL" : "ALIGN", $time);
    events.push_back(ev);
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    longint lo;
    longint hi;
    ahb_transfer(1, address, 3'd2, data, rdata, error, lo, hi, aborted);
    if (error || aborted)
      fail($sformatf("write of %h to %h: %s", data, address, error ? "ERROR response" : "aborted"));
    else
      record_write_event(address, data, lo, hi);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    longint lo;
    longint hi;
    ahb_transfer(0, address, 3'd2, $urandom, data, error, lo, hi, aborted);
    if (error || aborted)
      fail($sformatf("read of %h: %s", address, error ? "ERROR response" : "aborted"));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
  endtask

  task automatic expect_error(bit write, logic [15:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    longint lo;
    longint hi;
    ahb_transfer(write, address, size, $urandom, data, error, lo, hi, aborted);
    if (!error)
      fail($sformatf("%s: %s of %h size %0d gave OKAY, expected ERROR", what, write ? "write" : "read", address, size));
  endtask

  // Response shape per AHB-Lite: OKAY when idle, ERROR for exactly two cycles
  bit ahb_data_phase;
  bit ahb_error_first;
  int hresetn_low_edges;
  always @(negedge hclk) begin
    #(hclk_period_ns / 8.0);
    if (hresetn !== 1'b1) begin
      hresetn_low_edges++;
      if (ahb_checks_on && hresetn_low_edges > 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b during hclk reset", ahb_hreadyout, ahb_hresp));
      ahb_data_phase = 0;
      ahb_error_first = 0;
    end else begin
      hresetn_low_edges = 0;
      if (ahb_checks_on) begin
        if (!ahb_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
        if (ahb_data_phase) begin
          if (ahb_error_first && (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1))
            fail($sformatf("ERROR response not held for its second cycle (hresp %b hreadyout %b)", ahb_hresp, ahb_hreadyout));
          if (!ahb_error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
            fail("ERROR response of one cycle");
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
            fail("hresp unknown in a data phase");
        end
      end
      ahb_error_first = ahb_data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      if (ahb_hreadyout === 1'b1)
        ahb_data_phase = (ahb_hsel === 1'b1 && bus_htrans[1] === 1'b1);
    end
  end

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  task automatic record_reset_event(event_kind_t kind, string name);
    Event ev;
    ev = new();
    ev.kind = kind;
    ev.lo = cycle + 1;
    ev.hi = cycle + 5;
    ev.name = name;
    events.push_back(ev);
  endtask

  task automatic core_reset_on();
    rst_n = 1'b0;
    tx_log.delete();
    tx_beat_cycle.delete();
    rx_beat_cycle.delete();
    rx_count = 0;
    tx_seen = 0;
    record_reset_event(EV_RESET_ON, $sformatf("core reset at %0t", $time));
  endtask

  task automatic core_reset_off();
    rst_n = 1'b1;
    record_reset_event(EV_RESET_OFF, $sformatf("core reset release at %0t", $time));
  endtask

  // Random instant inside the current hclk cycle
  task automatic random_delay();
    #(0.001 * real'($urandom_range(2400, 1)));
  endtask

  // Both resets at their minimum length from whatever state the design starts in
  task automatic power_up();
    int order;
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_idle();
    order = $urandom_range(2, 0);
    wait_hclk(16);
    random_delay();
    case (order)
      0: begin
        rst_n = 1'b1;
        hresetn = 1'b1;
      end
      1: begin
        hresetn = 1'b1;
        wait_hclk($urandom_range(5, 1));
        random_delay();
        rst_n = 1'b1;
      end
      default: begin
        rst_n = 1'b1;
        wait_hclk($urandom_range(5, 1));
        random_delay();
        hresetn = 1'b1;
      end
    endcase
    record_reset_event(EV_RESET_OFF, "power-up reset release");
    wait_hclk(6);
    ahb_checks_on = 1;
    wait_cycles(8);
  endtask

  // ---------------------------------------------------------------------
  // Configuration and coefficient readback
  // ---------------------------------------------------------------------

  CoefSet config_set;
  CoefSet empty_set;
  logic [31:0] lambda_bits;
  logic [31:0] floor_bits;

  function automatic logic [31:0] packed_shift(int shifts[8]);
    logic [31:0] value;
    for (int s = 0; s < 8; s++)
      value[4 * s +: 4] = shifts[s][3:0];
    return value;
  endfunction

  task automatic write_config(CoefSet set);
    for (int k = 0; k < 7; k++)
      ahb_write(THR0 + 16'(4 * k), 32'(set.thr[k]));
    ahb_write(SHIFT3, packed_shift(set.s3));
    ahb_write(SHIFT5, packed_shift(set.s5));
    ahb_write(LAMBDA, lambda_bits);
    ahb_write(PIVOT_FLOOR, floor_bits);
  endtask

  task automatic read_bank(int bank, CoefSet set);
    logic [31:0] data;
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 8; k++)
          for (int q = 0; q < 2; q++) begin
            ahb_read(COEF + 16'(bank * 'h400 + p * 'h200 + s * 'h40 + k * 8 + q * 4), data);
            if (k >= 6) begin
              if (data !== 32'd0)
                fail($sformatf("coefficient word %0d of path %0d segment %0d reads %h", k, p, s, data));
            end else begin
              if (data[31:20] !== {12{data[19]}})
                fail($sformatf("coefficient %0d.%0d.%0d part %0d not sign-extended: %h", p, s, k, q, data));
              if (q == 0)
                set.cre[p][s][k] = int'($signed(data[19:0]));
              else
                set.cim[p][s][k] = int'($signed(data[19:0]));
            end
          end
  endtask

  // One update takes about 19,400 cycles with one accumulator lane; twice that is a hang
  localparam longint UPDATE_WATCHDOG_CYCLES = 40000;

  int updates_seen;
  longint update_cycles;
  longint update_cycles_min;
  int capture_k0;
  longint start_lo;
  longint previous_lo;
  longint start_done;

  // Starts an update with the current configuration as its snapshot
  task automatic start_update(bit hold_stream);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit enable_bit;
    longint start_hi;
    ahb_read(CTRL, rdata);
    enable_bit = rdata[0];
    if (hold_stream)
      gen_hold = 1;
    ahb_transfer(1, CTRL, 3'd2, {30'd0, 1'b1, enable_bit}, rdata, error, start_lo, start_hi, aborted);
    capture_k0 = tx_log.size() + 1;
    gen_hold = 0;
    if (error || aborted) begin
      fail("START write refused");
      return;
    end
    record_write_event(CTRL, {30'd0, 1'b1, enable_bit}, start_lo, start_hi);
    previous_lo = start_lo;
    start_done = start_hi;
  endtask

  // Polls STATUS until the swap, then reads the new active bank back
  task automatic finish_update(CoefSet snapshot, output int set_index);
    logic [31:0] status;
    longint poll_hi;
    bit error;
    bit aborted;
    CoefSet read_set;
    Event ev;
    set_index = 0;
    forever begin
      longint lo;
      ahb_transfer(0, STATUS, 3'd2, 0, status, error, lo, poll_hi, aborted);
      if (error || aborted) begin
        fail("STATUS poll refused");
        return;
      end
      if (status[31:16] != 16'(updates_seen)) begin
        if (status[15:1] !== {11'd0, 1'b0, 1'(updates_seen + 1), 1'(updates_seen + 1), 1'b1})
          fail($sformatf("first STATUS with UPDATES %0d is %h: SET, ACTIVE_BANK and COEF_VALID not changed with it",
                         status[31:16], status));
        break;
      end
      if (status !== {16'(updates_seen), 11'd0, 1'b0, 1'(updates_seen), 1'(updates_seen), updates_seen > 0, 1'b1})
        fail($sformatf("STATUS during update %0d is %h", updates_seen + 1, status));
      previous_lo = lo;
      if (lo - start_lo > UPDATE_WATCHDOG_CYCLES) begin
        fail($sformatf("update not finished %0d cycles after START", lo - start_lo));
        return;
      end
    end
    updates_seen++;
    if (status[31:16] != 16'(updates_seen))
      fail($sformatf("STATUS.UPDATES jumped to %0d", status[31:16]));

    // The START write takes effect no earlier than the edge that ends its address phase
    // (start_lo) and no later than its completion (start_done). The swap comes after the execution of the
    // last poll that read the old count (not before its address phase ended, previous_lo) and
    // no later than the completion of the first poll that reads the new count (poll_hi).
    // With back-to-back polls the two bounds are about two transfers apart.
    update_cycles = poll_hi - start_lo;
    update_cycles_min = previous_lo - start_done;

    ahb_read(STATUS, status);
    if (status[1] !== 1'b1 || status[0] !== 1'b0 || status[2] !== 1'(updates_seen) || status[3] !== 1'(updates_seen))
      fail($sformatf("after update %0d STATUS is %h", updates_seen, status));
    read_set = snapshot.copy();
    read_set.valid = 1;
    read_bank(int'(status[2]), read_set);
    swap_sets.push_back(read_set);
    set_index = swap_sets.size() - 1;

    ev = new();
    ev.kind = EV_SWAP;
    ev.lo = previous_lo;
    ev.hi = poll_hi;
    ev.value = set_index;
    ev.name = $sformatf("swap %0d", updates_seen);
    events.push_back(ev);
  endtask

  task automatic run_update(CoefSet snapshot, bit hold_stream, output int set_index);
    start_update(hold_stream);
    finish_update(snapshot, set_index);
  endtask

  // Counters are read with the streams quiet, so their values are exact
  task automatic check_counters(string what);
    logic [31:0] unmatched_count;
    logic [31:0] overrun_count;
    Event ev;
    ahb_read(UNMATCHED, unmatched_count);
    ahb_read(OVERRUN, overrun_count);
    ev = new();
    ev.kind = EV_COUNTERS;
    ev.lo = cycle;
    ev.hi = cycle;
    ev.value = int'(unmatched_count);
    ev.value2 = int'(overrun_count);
    ev.name = $sformatf("counters after %s", what);
    events.push_back(ev);
    $display("counters after %s: UNMATCHED %0d OVERRUN %0d", what, unmatched_count, overrun_count);
  endtask

  // ---------------------------------------------------------------------
  // Stimulus sets
  // ---------------------------------------------------------------------

  // Thresholds spread over the envelope, with shifts that lift the low segments to full range
  function automatic CoefSet spread_config();
    CoefSet set;
    int thresholds[7];
    logic [31:0] shift3;
    logic [31:0] shift5;
    set = new();
    thresholds = '{3, 10, 33, 104, 654, 2068, 5193};
    shift3 = 32'h157AEFFF;
    shift5 = 32'h08BFFFFF;
    for (int k = 0; k < 7; k++)
      set.thr[k] = thresholds[k];
    for (int s = 0; s < 8; s++) begin
      set.s3[s] = int'(shift3[4 * s +: 4]);
      set.s5[s] = int'(shift5[4 * s +: 4]);
    end
    return set;
  endfunction

  // Thresholds and SHIFT5 of segment s + n move to segment s. The top segments take thresholds
  // above the multitone's envelope and no shift. THR6 is a power of two, so the penalty weight
  // of segment 7 is exact (run swap).
  function automatic void raise_segments(CoefSet set, int n);
    int top[3];
    top = '{8000, 12000, 16384};
    for (int k = 0; k < 7; k++)
      set.thr[k] = (k + n < 7) ? set.thr[k + n] : top[k + n - 7];
    for (int s = 0; s < 8; s++)
      set.s5[s] = (s + n < 8) ? set.s5[s + n] : 0;
  endfunction

  // The workload's PIM with every term scaled by 0.5 to 1.5 and turned by a random angle
  function automatic void natural_random();
    real gain;
    real angle;
    real re;
    real im;
    natural_workload();
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 6; k++) begin
        gain = 0.5 + real'($urandom_range(1000, 0)) / 1000.0;
        angle = 6.283185307 * real'($urandom_range(1000, 0)) / 1000.0;
        re = gain * (natural_re[p][0][k] * $cos(angle) - natural_im[p][0][k] * $sin(angle));
        im = gain * (natural_re[p][0][k] * $sin(angle) + natural_im[p][0][k] * $cos(angle));
        for (int s = 0; s < 8; s++) begin
          natural_re[p][s][k] = re;
          natural_im[p][s][k] = im;
        end
      end
  endfunction

  // Multitone transmit, the workload's PIM, LAMBDA 4.0 and PIVOT_FLOOR 16.0
  function automatic void workload_stimulus();
    stimulus = STIM_MULTITONE;
    make_multitone();
    natural_workload();
    lambda_bits = 32'h40800000;
    floor_bits = 32'h41800000;
  endfunction

  // ---------------------------------------------------------------------
  // Final check of the cleaned stream
  // ---------------------------------------------------------------------

  longint check_from;
  longint depth_lo;
  longint depth_hi;
  Replay outcome;
  StreamJudge stream_judge;

  // Replays the trace at the design's estimate latency and then at each one up to the limit,
  // and keeps the first that explains every cleaned beat
  task automatic judge_trace(longint from_edge, longint to_edge, output StreamJudge judge);
    string failures[$];
    for (int latency = ESTIMATE_LATENCY_DESIGN; latency <= ESTIMATE_LATENCY_LIMIT; latency++) begin
      estimate_latency = latency;
      judge = new(from_edge, to_edge);
      if (judge.resolve()) begin
        $display("cleaned stream replayed with an estimate latency of %0d cycles", latency);
        return;
      end
      failures.push_back($sformatf("at an estimate latency of %0d cycles: %s", latency, judge.failure));
    end
    foreach (failures[k])
      fail({"cleaned stream ", failures[k]});
    estimate_latency = ESTIMATE_LATENCY_DESIGN;
    judge = null;
  endtask

  task automatic check_stream();
    StreamJudge judge;
    judge_trace(check_from, cycle - 4, judge);
    if (judge == null) begin
      outcome = null;
      return;
    end
    stream_judge = judge;
    outcome = judge.statistics(depth_lo, depth_hi);
    if (outcome.mismatches != 0)
      fail($sformatf("cleaned stream, final pass: %s", outcome.first_error));
    $display("cleaned stream matches the specification: %0d events, beam at most %0d",
             events.size(), judge.max_beam);
  endtask

  task automatic check_depth(string what);
    real depth;
    if (outcome == null)
      return;
    if (outcome.depth_beats < 100 || outcome.residual_power <= 0.0) begin
      if (outcome.depth_beats < 100)
        fail($sformatf("%s: only %0d beats for the cancellation depth", what, outcome.depth_beats));
      else
        $display("%s: cancellation depth unlimited over %0d beats", what, outcome.depth_beats);
      return;
    end
    depth = 10.0 * $log10(outcome.pim_power / outcome.residual_power);
    $display("%s: cancellation depth %0.1f dB over %0d beats", what, depth, outcome.depth_beats);
    if (depth < depth_limit_db)
      fail($sformatf("%s: cancellation depth %0.1f dB, specification %0.1f dB", what, depth, depth_limit_db));
  endtask

  // Depth over a second window of the judged stream
  task automatic check_window_depth(longint lo, longint hi, string what);
    Replay saved;
    if (stream_judge == null)
      return;
    saved = outcome;
    outcome = stream_judge.statistics(lo, hi);
    check_depth(what);
    outcome = saved;
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  // Measures the rx_tvalid to clean_tvalid delay at the first receive beat of the run
  function automatic longint first_rx_latency(longint from_edge);
    for (longint at = from_edge; at < cycle; at++)
      if (trace_rx_valid[at]) begin
        for (longint out = at; out < at + 16 && out < cycle; out++)
          if (trace_clean_valid[out])
            return out - at;
        return -1;
      end
    return -1;
  endfunction

  function automatic bit same_coefficients(CoefSet set, int p, int s, int t);
    for (int k = 0; k < 6; k++)
      if (set.cre[p][s][k] != set.cre[p][t][k] || set.cim[p][s][k] != set.cim[p][t][k])
        return 0;
    return 1;
  endfunction

  // G(0,0) sums of every path and segment over the captured burst
  function automatic void first_entries(int k0, CoefSet settings, output longint g00[2][8]);
    longint pr;
    longint pq;
    int seg;
    foreach (g00[p, t])
      g00[p][t] = 0;
    for (int n = 2; n < 256; n++)
      for (int p = 0; p < 2; p++) begin
        tap_third(part(tx_log[k0 + n], 2 * p), part(tx_log[k0 + n], 2 * p + 1), settings, pr, pq, seg);
        g00[p][seg] += rs(pr * pr + pq * pq, 12);
      end
  endfunction

  // A segment is singular when its G(0,0) sum over the captured burst is not above PIVOT_FLOOR.
  // LAMBDA >= 0 only adds to the first pivot, so this G(0,0) test decides alone.
  function automatic logic [15:0] expected_singular(int k0, CoefSet settings, real floor);
    longint g00[2][8];
    logic [15:0] bits;
    first_entries(k0, settings, g00);
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 8; t++)
        bits[8 * p + t] = !(real'(g00[p][t]) > floor);
    return bits;
  endfunction

  // SINGULAR under a large negative LAMBDA: the first segment above the floor in each path is
  // solved without a penalty, and the penalty makes the first pivot of every later one fail.
  function automatic logic [15:0] penalised_singular(logic [15:0] plain);
    logic [15:0] bits;
    bits = '1;
    for (int p = 0; p < 2; p++)
      for (int t = 7; t >= 0; t--)
        if (!plain[8 * p + t]) begin
          bits[8 * p +: 8] = '1;
          bits[8 * p + t] = 1'b0;
        end
    return bits;
  endfunction

  // Coefficient k of segment t carried to segment s: shift-scaled for the tap-n terms, so a
  // rounding of up to half the scale step is allowed there
  task automatic carried(CoefSet set, int p, int s, int t, string what);
    int d;
    real want;
    real slack;
    int got;
    for (int k = 0; k < 6; k++)
      for (int q = 0; q < 2; q++) begin
        got = q ? set.cim[p][s][k] : set.cre[p][s][k];
        want = q ? set.cim[p][t][k] : set.cre[p][t][k];
        d = (k == 0) ? set.s3[t] - set.s3[s] : ((k == 3) ? set.s5[t] - set.s5[s] : 0);
        want = want * (2.0 ** d);
        if (want > 524287.0)
          want = 524287.0;
        if (want < -524288.0)
          want = -524288.0;
        slack = (k == 0 || k == 3) ? ((d > 0) ? 2.0 ** (d - 1) + 1.0 : 1.0) : 0.0;
        if (real'(got) - want > slack || want - real'(got) > slack) begin
          fail($sformatf("%s: path %0d segment %0d term %0d %s reads %0d, segment %0d carried gives %0.1f",
                         what, p, s, k, q ? "im" : "re", got, t, want));
          return;
        end
      end
  endtask

  // Singular segments take the previous segment's coefficients; those before the first
  // valid one take its coefficients; a path without a valid segment is all zero
  task automatic check_singular_fill(CoefSet set, logic [15:0] bits, string what);
    int first;
    for (int p = 0; p < 2; p++) begin
      first = -1;
      for (int t = 0; t < 8; t++)
        if (first < 0 && !bits[8 * p + t])
          first = t;
      if (first < 0) begin
        for (int t = 0; t < 8; t++)
          for (int k = 0; k < 6; k++)
            if (set.cre[p][t][k] != 0 || set.cim[p][t][k] != 0)
              fail($sformatf("%s: path %0d has no valid segment, segment %0d term %0d is not zero", what, p, t, k));
        continue;
      end
      for (int t = 0; t < first; t++)
        carried(set, p, t, first, what);
      for (int t = first + 1; t < 8; t++)
        if (bits[8 * p + t])
          carried(set, p, t, t - 1, what);
    end
  endtask

  // Read-back coefficients against the natural-unit model, in natural units
  function automatic real natural_size(int p, int s, int k);
    return $sqrt(natural_re[p][s][k] ** 2 + natural_im[p][s][k] ** 2);
  endfunction

  task automatic check_natural(CoefSet set, int p, int s, int k, real limit, string what);
    int shift;
    real got_re;
    real got_im;
    real error;
    shift = (k == 0) ? set.s3[s] : ((k == 3) ? set.s5[s] : 0);
    got_re = real'(set.cre[p][s][k]) * (2.0 ** (shift - 18));
    got_im = real'(set.cim[p][s][k]) * (2.0 ** (shift - 18));
    error = $sqrt((got_re - natural_re[p][s][k]) ** 2 + (got_im - natural_im[p][s][k]) ** 2);
    if (error > limit)
      fail($sformatf("%s: path %0d segment %0d term %0d is %0.5f, %0.5fj, model %0.5f, %0.5fj",
                     what, p, s, k, got_re, got_im, natural_re[p][s][k], natural_im[p][s][k]));
  endtask

  real bound_share;

  task automatic check_bounded(CoefSet set, int p, int s, int k, real limit, string what);
    int shift;
    real error;
    if (!(limit > 0.0)) begin
      fail($sformatf("%s: path %0d segment %0d term %0d: the captured burst gives no error bound", what, p, s, k));
      return;
    end
    check_natural(set, p, s, k, limit, what);
    shift = (k == 0) ? set.s3[s] : ((k == 3) ? set.s5[s] : 0);
    error = $sqrt((real'(set.cre[p][s][k]) * (2.0 ** (shift - 18)) - natural_re[p][s][k]) ** 2
                + (real'(set.cim[p][s][k]) * (2.0 ** (shift - 18)) - natural_im[p][s][k]) ** 2);
    if (error / limit > bound_share)
      bound_share = error / limit;
  endtask

  // Value of a binary32 pattern, decoded by hand because Verilator 5.046 reads the argument of
  // $bitstoshortreal as a 64-bit double (1e9 came out as 6.5e-315)
  function automatic real binary32_value(logic [31:0] bits);
    real magnitude;
    int exponent;
    if (bits[30:23] == 8'd0)
      return 0.0;
    exponent = bits[30:23];
    magnitude = 1.0 + real'(bits[22:0]) / 8388608.0;
    magnitude = magnitude * (2.0 ** (exponent - 127));
    return bits[31] ? -magnitude : magnitude;
  endfunction

  // Binary32 pattern of a positive sum, rounded to nearest even as the solver converts it
  function automatic logic [31:0] binary32_bits(longint value);
    int top;
    longint mantissa;
    longint rest;
    longint half;
    top = 62;
    while (top > 0 && !value[top])
      top--;
    if (top <= 23)
      return {1'b0, 8'(127 + top), 23'(value << (23 - top))};
    mantissa = value >>> (top - 23);
    rest = value & ((64'd1 << (top - 23)) - 1);
    half = 64'd1 << (top - 24);
    if (rest > half || (rest == half && mantissa[0]))
      mantissa++;
    if (mantissa[24]) begin
      mantissa = mantissa >>> 1;
      top++;
    end
    return {1'b0, 8'(127 + top), mantissa[22:0]};
  endfunction

  // A real rounded to binary32 as the solver rounds: nearest even, subnormals flushed to 0
  function automatic real binary32_round(real value);
    real magnitude;
    real scaled;
    real whole;
    int exponent;
    if (value == 0.0)
      return 0.0;
    magnitude = value < 0.0 ? -value : value;
    exponent = 0;
    while (magnitude >= 2.0) begin
      magnitude = magnitude / 2.0;
      exponent++;
    end
    while (magnitude < 1.0) begin
      magnitude = magnitude * 2.0;
      exponent--;
    end
    scaled = magnitude * 8388608.0;
    whole = $floor(scaled);
    if (scaled - whole > 0.5 || (scaled - whole == 0.5 && $rtoi(whole) % 2 == 1))
      whole = whole + 1.0;
    magnitude = whole * (2.0 ** (exponent - 23));
    if (magnitude < 2.0 ** -126)
      return 0.0;
    return value < 0.0 ? -magnitude : magnitude;
  endfunction

  // Pattern of a real that binary32 holds exactly
  function automatic logic [31:0] binary32_pattern(real value);
    real magnitude;
    int exponent;
    if (value == 0.0)
      return 32'd0;
    magnitude = value < 0.0 ? -value : value;
    exponent = 0;
    while (magnitude >= 2.0) begin
      magnitude = magnitude / 2.0;
      exponent++;
    end
    while (magnitude < 1.0) begin
      magnitude = magnitude * 2.0;
      exponent--;
    end
    return {value < 0.0, 8'(exponent + 127), 23'($rtoi((magnitude - 1.0) * 8388608.0))};
  endfunction

  // SINGULAR for any LAMBDA and floor. After the first valid segment of a path, the first pivot
  // is G(0,0) + (LAMBDA w0) w0 with w0 = THR(s-1) 2^(SHIFT3(s) - 15), every product and the sum
  // rounded, and it must be above the floor too.
  function automatic logic [15:0] pivot_singular(int k0, CoefSet settings, logic [31:0] lambda_word,
                                                 logic [31:0] floor_word);
    longint g00[2][8];
    logic [15:0] bits;
    real floor_value;
    real first;
    real weight;
    real penalty;
    bit have_prev;
    first_entries(k0, settings, g00);
    floor_value = binary32_value(floor_word);
    for (int p = 0; p < 2; p++) begin
      have_prev = 0;
      for (int t = 0; t < 8; t++) begin
        first = g00[p][t] == 0 ? 0.0 : binary32_value(binary32_bits(g00[p][t]));
        if (have_prev) begin
          weight = real'(settings.thr[t - 1]) * (2.0 ** (settings.s3[t] - 15));
          penalty = binary32_round(binary32_round(binary32_value(lambda_word) * weight) * weight);
          bits[8 * p + t] = !(first > floor_value) || !(binary32_round(first + penalty) > floor_value);
        end else
          bits[8 * p + t] = !(first > floor_value);
        have_prev |= !bits[8 * p + t];
      end
    end
    return bits;
  endfunction

  // Gram matrix of segment s of path p over the captured burst, in G-entry units; returns the
  // number of samples in the segment
  function automatic int burst_gram(int p, int s, CoefSet settings, output real gr[6][6], output real gi[6][6]);
    real phi_re[6];
    real phi_im[6];
    longint history[8];
    longint m;
    longint m2;
    longint t3i;
    longint t3q;
    longint t5i;
    longint t5q;
    int xi;
    int xq;
    int seg;
    int count;
    foreach (gr[i, j]) begin
      gr[i][j] = 0.0;
      gi[i][j] = 0.0;
    end
    foreach (history[h])
      history[h] = 0;
    count = 0;
    for (int n = 0; n < 256; n++) begin
      xi = part(tx_log[capture_k0 + n], 2 * p);
      xq = part(tx_log[capture_k0 + n], 2 * p + 1);
      m = rs(longint'(xi) * xi + longint'(xq) * xq, 15);
      if (m > 65535)
        m = 65535;
      seg = 0;
      for (int t = 0; t < 7; t++)
        if (m >= settings.thr[t])
          seg++;
      m2 = rs(m * m, 15);
      t3i = sat(rs(xi * m, 15), 18);
      t3q = sat(rs(xq * m, 15), 18);
      t5i = sat(rs(xi * m2, 15), 18);
      t5q = sat(rs(xq * m2, 15), 18);
      phi_re[0] = real'(sat(t3i <<< settings.s3[seg], 18));
      phi_im[0] = real'(sat(t3q <<< settings.s3[seg], 18));
      phi_re[3] = real'(sat(t5i <<< settings.s5[seg], 18));
      phi_im[3] = real'(sat(t5q <<< settings.s5[seg], 18));
      for (int d = 0; d < 2; d++) begin
        phi_re[1 + d] = real'(history[2 * d]);
        phi_im[1 + d] = real'(history[2 * d + 1]);
        phi_re[4 + d] = real'(history[4 + 2 * d]);
        phi_im[4 + d] = real'(history[5 + 2 * d]);
      end
      history[2] = history[0];
      history[3] = history[1];
      history[0] = t3i;
      history[1] = t3q;
      history[6] = history[4];
      history[7] = history[5];
      history[4] = t5i;
      history[5] = t5q;
      if (n < 2 || seg != s)
        continue;
      count++;
      for (int i = 0; i < 6; i++)
        for (int j = 0; j < 6; j++) begin
          gr[i][j] += (phi_re[i] * phi_re[j] + phi_im[i] * phi_im[j]) / 4096.0;
          gi[i][j] += (phi_re[i] * phi_im[j] - phi_im[i] * phi_re[j]) / 4096.0;
        end
    end
    return count;
  endfunction

  // Inverse of a Hermitian positive definite matrix by Gauss-Jordan, without a pivot search
  function automatic void hermitian_inverse(input real ar[6][6], input real ai[6][6],
                                            output real br[6][6], output real bi[6][6]);
    real wr[6][12];
    real wi[6][12];
    real pivot;
    real factor_re;
    real factor_im;
    real new_re;
    foreach (wr[i, j]) begin
      wr[i][j] = (j < 6) ? ar[i][j] : ((j == i + 6) ? 1.0 : 0.0);
      wi[i][j] = (j < 6) ? ai[i][j] : 0.0;
    end
    for (int j = 0; j < 6; j++) begin
      pivot = wr[j][j];
      for (int c = 0; c < 12; c++) begin
        wr[j][c] /= pivot;
        wi[j][c] /= pivot;
      end
      for (int i = 0; i < 6; i++) begin
        if (i == j)
          continue;
        factor_re = wr[i][j];
        factor_im = wi[i][j];
        for (int c = 0; c < 12; c++) begin
          new_re = wr[i][c] - (factor_re * wr[j][c] - factor_im * wi[j][c]);
          wi[i][c] = wi[i][c] - (factor_re * wi[j][c] + factor_im * wr[j][c]);
          wr[i][c] = new_re;
        end
      end
    end
    foreach (br[i, j]) begin
      br[i][j] = wr[i][j + 6];
      bi[i][j] = wi[i][j + 6];
    end
  endfunction

  // c = a b, or a b^H when conjugate is set
  function automatic void complex_product(input real ar[6][6], input real ai[6][6],
                                          input real br[6][6], input real bi[6][6], input bit conjugate,
                                          output real cr[6][6], output real ci[6][6]);
    real xr;
    real xi;
    foreach (cr[i, j]) begin
      cr[i][j] = 0.0;
      ci[i][j] = 0.0;
      for (int k = 0; k < 6; k++) begin
        xr = conjugate ? br[j][k] : br[k][j];
        xi = conjugate ? -bi[j][k] : bi[k][j];
        cr[i][j] += ar[i][k] * xr - ai[i][k] * xi;
        ci[i][j] += ar[i][k] * xi + ai[i][k] * xr;
      end
    end
  endfunction

  // Error bounds, in natural units, of segments first to last of path p when segment first is
  // the first valid one and every later one is penalised towards the one before it. Each
  // segment's own error comes from the receive rounding and noise and from the fixed shifts of
  // 10 and 12 that round every p and G product. A penalised segment also inherits the previous
  // segment's error through (G + P)^-1 P, and the rounding of the injected words leaves a small
  // jump at the threshold that the penalty pulls on. The bound is that pull plus four standard
  // deviations, plus one stored LSB per part for the injected and the solved word. Zero means
  // that a segment is empty.
  function automatic void chain_bounds(int p, int first, int last, CoefSet settings, output real bound[8][6]);
    real gr[6][6];
    real gi[6][6];
    real mr[6][6];
    real mi[6][6];
    real sr[6][6];
    real si[6][6];
    real tr[6][6];
    real ti[6][6];
    real nr[6][6];
    real ni[6][6];
    real kr[6][6];
    real ki[6][6];
    real cr[6][6];
    real ci[6][6];
    real penalty[6][6];
    real star_re[8][6];
    real star_im[8][6];
    real jump_re[6];
    real jump_im[6];
    real scaling[6];
    real bias_re;
    real bias_im;
    real lambda;
    real boundary;
    real w0;
    real w3;
    real receive_variance;
    real model_power;
    int count;
    int shift;

    foreach (bound[s, k])
      bound[s][k] = 0.0;
    foreach (star_re[s, k]) begin
      star_re[s][k] = real'(inject_set.cre[p][s][k]) / 65536.0;
      star_im[s][k] = real'(inject_set.cim[p][s][k]) / 65536.0;
    end
    lambda = binary32_value(lambda_bits);
    receive_variance = 1.0 / 12.0 + noise_amplitude * (noise_amplitude + 1) / 3.0;

    for (int s = first; s <= last; s++) begin
      count = burst_gram(p, s, settings, gr, gi);
      if (count == 0)
        return;

      // covariance of this segment's own error in p - G c
      model_power = 0.0;
      for (int k = 0; k < 6; k++)
        model_power += star_re[s][k] ** 2 + star_im[s][k] ** 2;
      foreach (sr[i, j]) begin
        sr[i][j] = 2.0 * receive_variance / 256.0 * gr[i][j] + ((i == j) ? 2.0 / 12.0 * count * (1.0 + model_power) : 0.0);
        si[i][j] = 2.0 * receive_variance / 256.0 * gi[i][j];
      end

      // penalty of the boundary at THR[s-1], and the previous segment moved to this scaling
      foreach (penalty[i, j])
        penalty[i][j] = 0.0;
      foreach (scaling[k])
        scaling[k] = 1.0;
      if (s > first) begin
        boundary = real'(settings.thr[s - 1]);
        w0 = boundary * (2.0 ** (settings.s3[s] - 15));
        w3 = boundary * boundary * (2.0 ** (settings.s5[s] - 30));
        penalty[0][0] = lambda * w0 * w0;
        penalty[0][3] = lambda * w0 * w3;
        penalty[3][0] = lambda * w0 * w3;
        penalty[3][3] = lambda * w3 * w3;
        for (int k = 1; k < 6; k++)
          if (k != 3)
            penalty[k][k] = lambda;
        scaling[0] = 2.0 ** (settings.s3[s - 1] - settings.s3[s]);
        scaling[3] = 2.0 ** (settings.s5[s - 1] - settings.s5[s]);
      end
      foreach (tr[i, j]) begin
        tr[i][j] = gr[i][j] + penalty[i][j];
        ti[i][j] = gi[i][j];
      end
      hermitian_inverse(tr, ti, mr, mi);

      // own error M S M, then the inherited K C K^H with K = M P D
      complex_product(mr, mi, sr, si, 0, tr, ti);
      complex_product(tr, ti, mr, mi, 1, nr, ni);
      foreach (jump_re[k]) begin
        jump_re[k] = 0.0;
        jump_im[k] = 0.0;
      end
      if (s > first) begin
        foreach (tr[i, j]) begin
          tr[i][j] = penalty[i][j] * scaling[j];
          ti[i][j] = 0.0;
        end
        complex_product(mr, mi, tr, ti, 0, kr, ki);
        complex_product(kr, ki, cr, ci, 0, tr, ti);
        complex_product(tr, ti, kr, ki, 1, sr, si);
        foreach (nr[i, j]) begin
          nr[i][j] += sr[i][j];
          ni[i][j] += si[i][j];
        end
        for (int i = 0; i < 6; i++)
          for (int j = 0; j < 6; j++) begin
            jump_re[i] += penalty[i][j] * (scaling[j] * star_re[s - 1][j] - star_re[s][j]);
            jump_im[i] += penalty[i][j] * (scaling[j] * star_im[s - 1][j] - star_im[s][j]);
          end
      end
      cr = nr;
      ci = ni;

      for (int k = 0; k < 6; k++) begin
        bias_re = 0.0;
        bias_im = 0.0;
        for (int j = 0; j < 6; j++) begin
          bias_re += mr[k][j] * jump_re[j] - mi[k][j] * jump_im[j];
          bias_im += mr[k][j] * jump_im[j] + mi[k][j] * jump_re[j];
        end
        shift = (k == 0) ? settings.s3[s] : ((k == 3) ? settings.s5[s] : 0);
        if (!(nr[k][k] > 0.0 && nr[k][k] < 1.0e30))
          return;
        bound[s][k] = ($sqrt(bias_re ** 2 + bias_im ** 2) + 4.0 * $sqrt(nr[k][k])) * (2.0 ** (shift - 2))
                    + $sqrt(2.0) * (2.0 ** (shift - 18));
      end
    end
  endfunction

  // Read-back coefficients against the case's expected words, bit for bit
  task automatic compare_case_coefficients(CoefSet read_set, string what);
    int got;
    int want;
    int mismatches;
    mismatches = 0;
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 8; t++)
        for (int k = 0; k < 6; k++)
          for (int q = 0; q < 2; q++) begin
            got = q ? read_set.cim[p][t][k] : read_set.cre[p][t][k];
            want = int'($signed(case_expect[96 * p + 12 * t + 2 * k + q]));
            if (got != want) begin
              if (mismatches < 8)
                fail($sformatf("%s: COEF path %0d segment %0d term %0d %s reads %0d, model %0d",
                               what, p, t, k, q ? "im" : "re", got, want));
              mismatches++;
            end
          end
    if (mismatches > 0)
      fail($sformatf("%s: %0d of 192 coefficient parts differ from the model", what, mismatches));
  endtask

  // Reads one of the model's bench cases into the case arrays
  task automatic load_case(string name, output bit ok);
    string stem;
    stem = {"tests/cases/", name};
    // Unread words keep an all-ones marker, because a two-state simulator has no X
    foreach (case_regs[k])
      case_regs[k] = '1;
    foreach (case_plan[k])
      case_plan[k] = '1;
    foreach (case_expect[k])
      case_expect[k] = '1;
    $readmemh({stem, "_regs.hex"}, case_regs);
    $readmemh({stem, "_plan.hex"}, case_plan);
    $readmemh({stem, "_tx.hex"}, case_tx);
    $readmemh({stem, "_rx.hex"}, case_rx);
    $readmemh({stem, "_clean.hex"}, case_clean);
    $readmemh({stem, "_expect.hex"}, case_expect);
    case_gap_numerator = longint'(case_plan[4]);
    case_gap_denominator = longint'(case_plan[5]);
    ok = !(case_plan[5] == '1 || case_plan[2] < case_plan[1] || case_plan[2] > 1024 || case_expect[194] == '1 ||
           case_gap_denominator == 0 || case_gap_numerator < 4 * case_gap_denominator);
    if (!ok)
      fail($sformatf("case %s: files missing or unreadable", name));
  endtask

  // Replays one of the model's bench cases and checks it bit for bit
  task automatic run_case(string name);
    bit ok;
    int pairs;
    int warm;
    int before_swap;
    int total;
    int set_index;
    int got;
    int mismatches;
    int beat;
    int align;
    longint case_from;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] data;
    real rx_power[2];
    real clean_power[2];
    real depth;
    CoefSet read_set;

    load_case(name, ok);
    if (!ok)
      return;
    warm = int'(case_plan[0]);
    before_swap = int'(case_plan[1]);
    total = int'(case_plan[2]);

    // registers in file order; the snapshot follows the writes
    config_set = new();
    align = 0;
    pairs = 0;
    while (pairs < 32 && case_regs[2 * pairs] != '1) begin
      address = case_regs[2 * pairs];
      value = case_regs[2 * pairs + 1];
      ahb_write(address[15:0], value);
      if (address[15:0] >= THR0 && address[15:0] < THR0 + 16'd28)
        config_set.thr[(address[15:0] - THR0) / 4] = int'(value[15:0]);
      if (address[15:0] == SHIFT3 || address[15:0] == SHIFT5)
        for (int t = 0; t < 8; t++)
          if (address[15:0] == SHIFT3)
            config_set.s3[t] = int'(value[4 * t +: 4]);
          else
            config_set.s5[t] = int'(value[4 * t +: 4]);
      if (address[15:0] == ALIGN)
        align = int'(value[4:0]);
      pairs++;
    end
    case_align = align;

    // warm beats, START with both streams idle, beats up to the swap wait
    case_from = cycle;
    case_next = 0;
    case_stop = warm;
    next_case_edge = cycle + 2;
    case_on = 1;
    wait (case_next == warm);
    wait_cycles(8);
    start_update(0);
    if (capture_k0 != int'(case_plan[3]))
      fail($sformatf("case %s: capture would start at transmit beat %0d, the case has k0 %0d",
                     name, capture_k0, case_plan[3]));
    case_stop = before_swap;
    wait (case_next == before_swap);
    finish_update(config_set, set_index);
    read_set = swap_sets[set_index];

    // coefficients and SINGULAR
    compare_case_coefficients(read_set, {"case ", name});
    ahb_read(SINGULAR, data);
    $display("case %s: SINGULAR %h, update %0d to %0d cycles", name, data[15:0], update_cycles_min, update_cycles);
    if (data !== case_expect[192])
      fail($sformatf("case %s: SINGULAR reads %h, model %h", name, data, case_expect[192]));

    // beats after the swap, then counters and every cleaned beat
    case_stop = total;
    wait (case_next == total);
    wait_cycles(12);
    case_on = 0;
    ahb_read(UNMATCHED, data);
    if (data !== case_expect[193])
      fail($sformatf("case %s: UNMATCHED reads %0d, model %0d", name, data, case_expect[193]));
    ahb_read(OVERRUN, data);
    if (data !== case_expect[194])
      fail($sformatf("case %s: OVERRUN reads %0d, model %0d", name, data, case_expect[194]));
    check_counters({"case ", name});

    beat = 0;
    mismatches = 0;
    rx_power = '{0.0, 0.0};
    clean_power = '{0.0, 0.0};
    for (longint at = case_from; at < cycle; at++)
      if (trace_clean_valid[at]) begin
        if (beat < total && trace_clean_data[at] !== case_clean[beat]) begin
          if (mismatches < 8)
            fail($sformatf("case %s: clean beat %0d is %h, model %h", name, beat, trace_clean_data[at], case_clean[beat]));
          mismatches++;
        end
        if (beat >= before_swap + align && beat < total)
          for (int q = 0; q < 4; q++) begin
            rx_power[q / 2] += real'(part(case_rx[beat], q)) ** 2;
            clean_power[q / 2] += real'(part(trace_clean_data[at], q)) ** 2;
          end
        beat++;
      end
    if (beat != total)
      fail($sformatf("case %s: %0d cleaned beats for %0d receive beats", name, beat, total));
    if (mismatches > 0)
      fail($sformatf("case %s: %0d of %0d cleaned beats differ from the model", name, mismatches, total));

    // The case files carry receive beats only, so the noise counts as residual here and the
    // figure is a lower bound of the PIM-to-residual depth.
    for (int p = 0; p < 2; p++) begin
      if (clean_power[p] <= 0.0 || rx_power[p] <= 0.0)
        continue;
      depth = 10.0 * $log10(rx_power[p] / clean_power[p]);
      $display("case %s: path %0d receive over cleaned power %0.1f dB after the swap", name, p, depth);
      if (depth_limit_db > 0.0 && depth < depth_limit_db)
        fail($sformatf("case %s: path %0d cancellation depth %0.1f dB, specification %0.1f dB", name, p, depth, depth_limit_db));
    end
  endtask

  // The model's workload case, then rate and latency phases on the learned coefficients
  task automatic run_workload();
    longint rate_lo;
    longint rate_hi;
    longint sweep_lo;
    longint sweep_hi;
    longint latency;
    Replay stats;
    StreamJudge judge;
    int smallest;

    run_case("workload");
    $display("FIGURE update_cycles %0d", update_cycles);

    latency = first_rx_latency(check_from);
    $display("FIGURE rx_latency_cycles %0d", latency);
    if (latency != RX_LATENCY)
      fail($sformatf("rx_tvalid to clean_tvalid is %0d cycles, specification %0d", latency, RX_LATENCY));

    // the generator continues the pairing: ALIGN filler receive beats first
    stimulus = STIM_MULTITONE;
    make_multitone();
    natural_workload();
    inject_set = natural_in(config_set);
    gen_fillers = 5;
    stream_start(0, 13);
    stream_beats(4);
    rate_lo = cycle;
    stream_beats(400);
    rate_hi = cycle;

    sweep_lo = cycle;
    for (int lead = 8; lead <= 14; lead++) begin
      gen_lead = lead;
      stream_beats(24);
    end
    sweep_hi = cycle;
    stream_drain();
    check_counters("workload");

    judge_trace(check_from, cycle - 4, judge);
    if (judge == null)
      return;

    stats = judge.statistics(rate_lo, rate_hi);
    if (stats.matched_beats < 300)
      fail($sformatf("only %0d corrected beats at one beat every four cycles", stats.matched_beats));
    $display("FIGURE cycles_per_sample %0.2f",
             real'(stats.last_clean - stats.first_clean + 4) / (2.0 * stats.matched_beats));

    stats = judge.statistics(sweep_lo, sweep_hi);
    smallest = -1;
    for (int lead = 14; lead >= 8; lead--) begin
      $display("lead %0d: %0d corrected, %0d uncorrected", lead, stats.lead_corrected[lead], stats.lead_uncorrected[lead]);
      if (stats.lead_uncorrected[lead] == 0 && stats.lead_corrected[lead] > 0 && (smallest < 0 || smallest == lead + 1))
        smallest = lead;
    end
    $display("FIGURE estimate_latency_cycles %0d", smallest);
    if (smallest < 0 || smallest > ESTIMATE_LATENCY_LIMIT)
      fail($sformatf("estimate latency %0d cycles, specification's limit %0d", smallest, ESTIMATE_LATENCY_LIMIT));
    else if (smallest != estimate_latency)
      fail($sformatf("estimate latency %0d cycles in the lead sweep, %0d in the replay", smallest, estimate_latency));
  endtask

  // The longest update: ALIGN 31, beats 4 or 5 cycles apart at 4.31 on average, and every
  // segment of both paths solved in full. The figure is taken as in the workload run. Then
  // updates aborted by a receive stream that leads, and the recovery.
  task automatic run_worstcase();
    run_case("worstcase");
    $display("FIGURE update_cycles %0d", update_cycles);
    if (case_expect[192] !== 32'd0 || case_align != 31 || case_gap_numerator * 100 / case_gap_denominator != 431)
      fail("worstcase: the case needs ALIGN 31, beats 4.31 cycles apart and no singular segment");
    receive_leads_capture();
    capture_edges();
    check_stream();
    check_depth("update after an aborted one");
  endtask

  // Receive stream ahead of the capture window

  task automatic read_status(output logic [31:0] status, output longint lo, output longint hi);
    bit error;
    bit aborted;
    ahb_transfer(0, STATUS, 3'd2, 0, status, error, lo, hi, aborted);
    if (error || aborted)
      fail("STATUS read refused");
  endtask

  // BUSY, ABORTED and the fields that an abort must leave alone, UPDATES included
  task automatic expect_status(logic [31:0] status, bit busy, bit aborted, string what);
    logic [31:0] want;
    want = {16'(updates_seen), 11'd0, aborted, 1'(updates_seen), 1'(updates_seen), updates_seen > 0, busy};
    if (status !== want)
      fail($sformatf("%s: STATUS is %h, expected %h", what, status, want));
  endtask

  // Stops the transmit stream, lets every receive beat out, then adds receive beats alone
  task automatic pause_transmit(int receive_beats);
    stream_drain();
    for (int k = 0; k < receive_beats; k++)
      schedule_rx(cycle + 2 + 4 * k, '0, new_noise(), 1'b0);
    while (rx_pending.size() > 0)
      @(posedge clk);
    wait_cycles(8);
  endtask

  // START with both streams idle, then transmit beat k0-1 with its receive partner in the same
  // cycle. Returns the trace cycle of beat k0-1 and the first STATUS read after the third edge.
  task automatic start_beside_receive(output longint beat_edge, output logic [31:0] status);
    longint lo;
    longint hi;
    start_update(0);
    read_status(status, lo, hi);
    expect_status(status, 1, 0, "START with both streams idle");
    stream_start(1, 0);
    stream_beats(1);
    gen_lead = 12;
    beat_edge = -1;
    for (longint at = start_done; at <= cycle && beat_edge < 0; at++)
      if (trace_tx_valid[at])
        beat_edge = at;
    if (beat_edge < 0 || !trace_rx_valid[beat_edge]) begin
      fail("transmit beat k0-1 and its receive partner not in one cycle");
      return;
    end

    // The abort is due at the third edge after the one that samples beat k0-1. The trace holds
    // that beat at cycle beat_edge and the edge that ends that cycle samples it, so a read whose
    // address phase comes once cycle reaches beat_edge + 4 executes after the abort.
    while (cycle < beat_edge + 4)
      @(posedge clk);
    read_status(status, lo, hi);
  endtask

  task automatic expect_banks_unchanged(string what);
    CoefSet read_set;
    CoefSet want;
    for (int bank = 0; bank < 2; bank++) begin
      read_set = config_set.copy();
      read_bank(bank, read_set);
      want = (updates_seen > 0 && bank == (updates_seen & 1)) ? swap_sets[swap_sets.size() - 1] : empty_set;
      foreach (want.cre[p, t, k])
        if (read_set.cre[p][t][k] != want.cre[p][t][k] || read_set.cim[p][t][k] != want.cim[p][t][k]) begin
          fail($sformatf("%s: bank %0d path %0d segment %0d term %0d reads %0d, %0dj, expected %0d, %0dj", what,
                         bank, p, t, k, read_set.cre[p][t][k], read_set.cim[p][t][k], want.cre[p][t][k], want.cim[p][t][k]));
          return;
        end
    end
  endtask

  // Receive beat k0+ALIGN in the cycle of transmit beat k0-1 aborts the update. Software then
  // moves ALIGN by the lead, starts again, and the update at the edge of the test (receive beat
  // k0+ALIGN-1 in that cycle) completes. A later abort is cleared by a core reset.
  task automatic receive_leads_capture();
    int set_index;
    longint beat_edge;
    longint lo;
    longint hi;
    logic [31:0] status;
    logic [31:0] singular_before;
    logic [31:0] singular_bits;
    logic [15:0] predicted;

    // spread thresholds and the workload signal, receive partners two beats ahead in number
    ahb_write(CTRL, 32'd0);
    ahb_write(ALIGN, 32'd2);
    config_set = spread_config();
    workload_stimulus();
    inject_set = natural_in(config_set);
    write_config(config_set);
    ahb_write(CTRL, 32'd1);
    stream_resync(2, 1, 12);
    stream_beats(100);
    ahb_read(SINGULAR, singular_before);

    // a transmit pause with one receive beat puts the receive stream one beat ahead
    pause_transmit(1);
    start_beside_receive(beat_edge, status);
    expect_status(status, 0, 1, "receive beat k0+ALIGN in the cycle of transmit beat k0-1");
    if (status[0] !== 1'b0)
      return;
    stream_beats(40);
    expect_read(SINGULAR, 32'hFFFFFFFF, singular_before, "SINGULAR after an aborted update");
    expect_banks_unchanged("coefficient banks after an aborted update");
    read_status(status, lo, hi);
    expect_status(status, 0, 1, "STATUS while software corrects ALIGN");

    // recovery without a core reset
    ahb_write(CTRL, 32'd0);
    ahb_write(ALIGN, 32'd3);
    ahb_write(CTRL, 32'd1);
    expect_read(ALIGN, 32'h1F, 32'd3, "ALIGN moved by the receive lead");
    read_status(status, lo, hi);
    expect_status(status, 0, 1, "ABORTED held until the next START");
    stream_beats(40);
    pause_transmit(0);
    start_beside_receive(beat_edge, status);
    expect_status(status, 1, 0, "receive beat k0+ALIGN-1 in the cycle of transmit beat k0-1");
    finish_update(config_set, set_index);
    predicted = expected_singular(capture_k0, config_set, 16.0);
    ahb_read(SINGULAR, singular_bits);
    $display("update after an aborted one: %0d cycles, SINGULAR %h, expected %h", update_cycles, singular_bits, predicted);
    if (singular_bits !== {16'd0, predicted})
      fail($sformatf("update after an aborted one: SINGULAR reads %h, expected %h", singular_bits, predicted));
    read_status(status, lo, hi);
    expect_status(status, 0, 0, "after the update that follows an aborted one");
    depth_lo = cycle;
    stream_beats(300);
    depth_hi = cycle;

    // abort once more, then a core reset clears ABORTED
    pause_transmit(1);
    start_beside_receive(beat_edge, status);
    expect_status(status, 0, 1, "second abort");
    stream_drain();
    check_counters("aborted updates");
    random_delay();
    core_reset_on();
    wait_hclk(16);
    random_delay();
    core_reset_off();
    wait_hclk(6);
    updates_seen = 0;
    expect_read(STATUS, 32'hFFFFFFFF, 32'd0, "STATUS after a core reset that follows an aborted update");
  endtask

  // Capture test at its edges

  // A core reset, then ALIGN, the configuration, ENABLE and 40 beats in step. It also ends an
  // update that waits in its capture.
  task automatic restart_core(int align);
    stream_drain();
    random_delay();
    core_reset_on();
    wait_hclk(16);
    random_delay();
    core_reset_off();
    wait_hclk(6);
    updates_seen = 0;
    ahb_write(ALIGN, 32'(align));
    write_config(config_set);
    ahb_write(CTRL, 32'd1);
    expect_read(STATUS, 32'hFFFFFFFF, 32'd0, "STATUS after a core reset");
    stream_resync(0, 1, 0);
    stream_beats(40);
    stream_drain();
  endtask

  // Receive beats alone, or transmit beats alone, until the receive count is the transmit
  // count plus lead. Streams idle before and after.
  task automatic set_receive_lead(int lead);
    int gap;
    while (rx_count - tx_log.size() < lead) begin
      gap = (lead - (rx_count - tx_log.size()) > 64) ? 1 : 4;
      schedule_rx(cycle + gap, '0, new_noise(), 1'b0);
      while (rx_pending.size() > 0)
        @(posedge clk);
    end
    while (rx_count - tx_log.size() > lead) begin
      lone_tx_edge = cycle + 4;
      while (cycle <= lone_tx_edge + 1)
        @(posedge clk);
    end
    wait_cycles(8);
  endtask

  // STATUS words that an abort and a restart allow, read back to back from now to cycle stop.
  // Beat k0-1 is in the trace at cycle beat_edge, so a read taken at edge E+n has n from
  // lo - beat_edge - 1 to hi - beat_edge - 1. Until the abort edge E+3 only BUSY = 1, ABORTED = 0
  // is allowed, from it on only BUSY = 0, ABORTED = 1, each with the other fields unchanged.
  task automatic poll_status(longint beat_edge, longint stop, bit abort_due, string what);
    logic [31:0] status;
    logic [31:0] busy_word;
    logic [31:0] aborted_word;
    longint lo;
    longint hi;
    bit error;
    bit aborted;
    bit seen_after;
    int reads;
    busy_word = {16'(updates_seen), 11'd0, 1'b0, 1'(updates_seen), 1'(updates_seen), updates_seen > 0, 1'b1};
    aborted_word = {16'(updates_seen), 11'd0, 1'b1, 1'(updates_seen), 1'(updates_seen), updates_seen > 0, 1'b0};
    seen_after = 0;
    reads = 0;
    while (cycle < stop) begin
      ahb_transfer_now(0, STATUS, 0, status, error, lo, hi, aborted);
      reads++;
      if (error || aborted)
        fail($sformatf("%s: STATUS poll refused", what));
      else if (status !== busy_word && status !== aborted_word)
        fail($sformatf("%s: STATUS poll %0d reads %h, only %h or %h allowed", what, reads, status, busy_word, aborted_word));
      else if (status === aborted_word && !abort_due)
        fail($sformatf("%s: STATUS poll %0d reads %h, an abort that is not due", what, reads, status));
      else if (status === aborted_word && beat_edge >= 0 && hi - beat_edge - 1 <= 2)
        fail($sformatf("%s: STATUS poll %0d taken by edge E+%0d shows the abort", what, reads, hi - beat_edge - 1));
      else if (status === busy_word && abort_due && beat_edge >= 0 && lo - beat_edge - 1 >= 3)
        fail($sformatf("%s: STATUS poll %0d taken at E+%0d or later shows no abort", what, reads, lo - beat_edge - 1));
      else if (status === busy_word && seen_after)
        fail($sformatf("%s: STATUS poll %0d reads %h after the abort", what, reads, status));
      if (status === aborted_word)
        seen_after = 1;
    end
    if (abort_due && !seen_after)
      fail($sformatf("%s: no STATUS poll shows the abort", what));
    $display("%s: %0d STATUS polls back to back", what, reads);
  endtask

  // Brings the receive count to k0 + ALIGN + ahead with the streams idle, starts an update, and
  // sends transmit beat k0-1 alone at trace cycle c and the next receive beat alone at c + offset.
  // The test then finds v = ahead + 1 for an offset of 0 or less, and v = ahead otherwise.
  task automatic capture_trial(int align, int ahead, int offset, bit abort_due, bit poll, string what,
                               output longint beat_edge, input int delay = 0);
    longint lo;
    longint hi;
    logic [31:0] status;
    set_receive_lead(align + ahead + 1);
    start_update(0);
    beat_edge = cycle + 8 + delay;
    lone_tx_edge = beat_edge;
    schedule_rx(beat_edge + offset, '0, new_noise(), 1'b0);
    if (poll)
      poll_status(beat_edge, beat_edge + 60, abort_due, what);
    while (cycle < beat_edge + 4 || rx_pending.size() > 0)
      @(posedge clk);
    if (!trace_tx_valid[beat_edge] || !trace_rx_valid[beat_edge + offset] || capture_k0 != tx_log.size())
      fail($sformatf("%s: transmit beat k0-1 or the receive beat not where placed", what));
    read_status(status, lo, hi);
    expect_status(status, !abort_due, abort_due, what);
    $display("%s: k0 %0d, receive count %0d after E, %s", what, capture_k0,
             rx_count, status[4] ? "aborted" : "capture waits");
  endtask

  // The stated outcomes at the edges of the capture test. Transmit pauses at ALIGN 31 with the
  // streams otherwise in step (receive beat n in the cycle of transmit beat n), then receive
  // beat k0+ALIGN stepped from E-1 to E+2 at ALIGN 0 and 31, and a trail of one beat (v = 65,535).
  // Updates that must not abort are checked busy past E+3 and ended by a core reset, except the
  // two that the interface lists as completing, which run to their swap.
  task automatic capture_edges();
    int set_index;
    longint beat_edge;
    longint lo;
    longint hi;
    logic [31:0] status;

    restart_core(31);

    // transmit pause of 20 receive beats: v = 20 - 31, the capture waits 11 beats and completes
    capture_trial(31, -12, 0, 0, 0, "transmit pause of 20 beats at ALIGN 31", beat_edge);
    stream_start(1, 0);
    finish_update(config_set, set_index);
    read_status(status, lo, hi);
    expect_status(status, 0, 0, "after the update with a transmit pause of 20 beats");
    stream_drain();

    // transmit pause of 32 receive beats: v = 1, aborted. STATUS polled through the abort, with
    // beat k0-1 stepped over one poll period against the START.
    set_receive_lead(0);
    for (int delay = 0; delay < 20; delay++)
      capture_trial(31, 0, 0, 1, 1, $sformatf("transmit pause of 32 beats at ALIGN 31, beat k0-1 %0d cycles later", delay),
                    beat_edge, delay);

    // restart polled from its START, then a transmit pause of 20 beats after transmit beat k0-1
    capture_trial(31, -32, 0, 0, 1, "restart after the abort", beat_edge);
    for (int k = 0; k < 20; k++)
      schedule_rx(cycle + 2 + 4 * k, '0, new_noise(), 1'b0);
    while (rx_pending.size() > 0)
      @(posedge clk);
    stream_start(1, 0);
    finish_update(config_set, set_index);
    read_status(status, lo, hi);
    expect_status(status, 0, 0, "after the update with a transmit pause after beat k0-1");
    stream_drain();

    // receive beat k0+ALIGN from E-1 to E+2, and v = 65,535
    for (int align = 0; align <= 31; align += 31) begin
      restart_core(align);
      for (int offset = -1; offset <= 2; offset++) begin
        capture_trial(align, 0, offset, offset <= 0, 0,
                      $sformatf("receive beat k0+ALIGN at E%s%0d, ALIGN %0d", offset < 0 ? "" : "+", offset, align),
                      beat_edge);
        if (offset > 0) begin
          wait_cycles(400);
          read_status(status, lo, hi);
          expect_status(status, 1, 0, "capture still waiting 400 cycles after E");
          restart_core(align);
        end
      end
    end
    capture_trial(31, -2, 0, 0, 0, "receive count trailing by one beat (v = 65,535)", beat_edge);
    restart_core(31);
  endtask

  // Transmit on the eight 45-degree directions, thresholds whose squares are rounding ties and
  // LAMBDA 1e9. Some imaginary products in the solver cancel exactly and the penalty weight of
  // every boundary rounds to even, so those results are held to the model bit for bit.
  task automatic run_grid();
    run_case("grid");
    check_stream();
  endtask

  // The full-scale case (constant envelope near full scale, every sample in segment 7), then the
  // same capture again once both beat counts are past 32,768. The second update fills the other
  // coefficient bank, so both banks are held to the model.
  task automatic run_recapture();
    int set_index;
    int warm;
    int before_swap;
    logic [31:0] data;
    CoefSet shadow_set;

    depth_limit_db = 0.0;
    run_case("fullscale");
    check_stream();
    warm = int'(case_plan[0]);
    before_swap = int'(case_plan[1]);

    // beat counts past bit 15
    ahb_write(CTRL, 32'd0);
    flood_on = 1;
    while (tx_log.size() < 32768 + 512)
      @(posedge clk);
    flood_on = 0;
    wait_cycles(8);
    $display("recapture: %0d transmit beats before the second START", tx_log.size());

    // identical capture: the beat before the window first, START with both streams idle
    case_next = warm;
    case_stop = warm;
    next_case_edge = cycle + 2;
    case_on = 1;
    wait_cycles(8);
    start_update(0);
    case_stop = before_swap;
    wait (case_next == before_swap);
    finish_update(config_set, set_index);
    case_on = 0;
    if (updates_seen != 2)
      return;
    compare_case_coefficients(swap_sets[set_index], "second update on the same capture, bank 0");
    ahb_read(SINGULAR, data);
    if (data !== case_expect[192])
      fail($sformatf("second update on the same capture: SINGULAR reads %h, model %h", data, case_expect[192]));

    // bank 1 still holds the first update's words
    shadow_set = config_set.copy();
    read_bank(1, shadow_set);
    compare_case_coefficients(shadow_set, "first update, bank 1 as shadow");
  endtask

  // An update with the receive stream about 1,000 beats late, outside the stream conditions of
  // the update cycle budget, so it prints no figure. The capture must wait for the late window
  // with its pairs right, and only the update time grows: the swap comes after the lane's 13,839
  // cycles from F + 3, and within path 1's solve of about 3,200 cycles (taken here as at most
  // 4,000) after that. The receive stream then catches up at a beat per cycle, and the depth of
  // the learned coefficients is judged once it has.
  localparam int LAG_BEATS = 1000;
  localparam int LANE_BOTH_PATHS = 13839;
  localparam int PATH1_SOLVE_BOUND = 4000;
  longint lag_depth_lo;
  longint lag_depth_hi;

  task automatic lagging_receive_update(int align);
    int set_index;
    int k0;
    int received;
    longint f_edge;
    longint swap_lo;
    longint swap_hi;

    gen_lead = 12 + int'(real'(LAG_BEATS) * 4.3125);
    stream_beats(LAG_BEATS + 40);
    start_update(1);
    k0 = capture_k0;
    while (tx_beat_cycle.size() < k0 + 256 || rx_beat_cycle.size() < k0 + align + 256)
      @(posedge clk);
    f_edge = tx_beat_cycle[k0 + 255];
    if (rx_beat_cycle[k0 + align + 255] > f_edge)
      f_edge = rx_beat_cycle[k0 + align + 255];
    f_edge++;
    received = 0;
    foreach (rx_beat_cycle[n])
      if (rx_beat_cycle[n] <= tx_beat_cycle[k0 - 1])
        received = n + 1;
    gen_lead = 12;

    finish_update(config_set, set_index);
    swap_lo = previous_lo + 1;
    swap_hi = update_cycles + start_lo;
    $display("lagging receive: trail of %0d beats at E, update %0d to %0d cycles (no figure), swap %0d to %0d cycles after F",
             k0 + align - received, update_cycles_min, update_cycles, swap_lo - f_edge, swap_hi - f_edge);
    if (k0 + align - received < LAG_BEATS - 10)
      fail($sformatf("lagging receive: trail of only %0d beats at E", k0 + align - received));
    if (swap_hi <= f_edge + 3 + LANE_BOTH_PATHS)
      fail($sformatf("lagging receive: swap by %0d cycles after F, before the lane can have finished the late window",
                     swap_hi - f_edge));
    if (swap_lo > f_edge + 3 + LANE_BOTH_PATHS + PATH1_SOLVE_BOUND)
      fail($sformatf("lagging receive: swap %0d cycles after F, more than the lane and path 1's solve", swap_lo - f_edge));

    while (rx_pending.size() > 4)
      @(posedge clk);
    stream_beats(40);
    lag_depth_lo = cycle;
    stream_beats(400);
    lag_depth_hi = cycle;
  endtask

  // Enable phases, overruns, late estimates, ALIGN while enabled, hclk reset in traffic, and
  // pauses of one stream alone
  task automatic run_stream();
    int set_index;
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    longint lo;
    longint hi;

    config_set = spread_config();
    workload_stimulus();
    inject_set = natural_in(config_set);
    write_config(config_set);
    ahb_write(ALIGN, 32'd2);
    ahb_write(CTRL, 32'd1);
    stream_resync(2, 1, 12);
    stream_beats(300);
    run_update(config_set, 0, set_index);
    depth_lo = cycle;
    stream_beats(200);
    depth_hi = cycle;
    lagging_receive_update(2);

    // enable at each phase of a beat
    gen_mode = 0;
    for (int i = 0; i < 12; i++) begin
      ahb_write(CTRL, 32'd0);
      stream_beats(5);
      wait_cycles(i % 8);
      ahb_write(CTRL, 32'd1);
      stream_beats(10);
    end

    // transmit overruns
    for (int i = 0; i < 12; i++) begin
      gen_overrun_offset = 1 + i % 3;
      stream_beats(3);
    end
    // One overrun every two beats at the shortest lead, so each receive beat looks up an entry
    // that landed one cycle earlier and must see that entry's own valid bit. The pattern repeats
    // every three entries, which 32 does not divide, so within 128 entries every FIFO slot takes
    // a valid entry after an invalid one and an invalid entry after a valid one.
    for (int i = 0; i < 44; i++) begin
      gen_overrun_offset = 1 + i % 3;
      stream_beats(2);
    end
    // One overrun every two beats moves the invalid entry through every FIFO slot. The longer
    // lead keeps about six entries waiting, so later pushes land beside live invalid entries.
    gen_lead = 24;
    for (int i = 0; i < 34; i++) begin
      gen_overrun_offset = 1 + i % 3;
      stream_beats(2);
    end
    gen_lead = 12;
    stream_beats(8);
    stream_drain();
    check_counters("overruns");

    // one-cycle-late estimates
    stream_start(1, 11);
    gen_late_every = 5;
    stream_beats(60);
    gen_late_every = 0;
    stream_beats(20);
    stream_drain();
    check_counters("late estimates");

    // ALIGN is ignored while enabled, then moved while disabled
    stream_start(1, 12);
    stream_beats(20);
    ahb_write(ALIGN, 32'd7);
    expect_read(ALIGN, 32'h1F, 32'd2, "ALIGN written while enabled");
    stream_beats(20);
    stream_drain();
    ahb_write(CTRL, 32'd0);
    ahb_write(ALIGN, 32'd5);
    expect_read(ALIGN, 32'h1F, 32'd5, "ALIGN written while disabled");
    ahb_write(CTRL, 32'd1);
    gen_fillers = 3;
    stream_start(1, 12);
    stream_beats(60);

    // hclk reset alone in traffic, then a write in the first cycle after it ends. The reset
    // ends at the second rising edge of hclk after hresetn rises (its synchronizer), and the
    // master presents nothing before then.
    ahb_write(LAMBDA, 32'h11111111);
    random_delay();
    hresetn = 1'b0;
    wait_hclk(16 + $urandom_range(8, 0));
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    wait_hclk(2);
    #0.1;
    ahb_transfer_now(1, LAMBDA, 32'h2222CCCC, rdata, error, lo, hi, aborted);
    if (error || aborted)
      fail($sformatf("write in the first cycle after an hclk reset: %s", error ? "ERROR response" : "aborted"));
    expect_read(LAMBDA, 32'hFFFFFFFF, 32'h2222CCCC, "write in the first cycle after an hclk reset");
    expect_read(CTRL, 32'h3, 32'd1, "CTRL across an hclk reset");
    expect_read(ALIGN, 32'h1F, 32'd5, "ALIGN across an hclk reset");
    expect_read(THR0, 32'hFFFF, 32'(config_set.thr[0]), "THR0 across an hclk reset");
    stream_beats(40);

    // and a read in the first cycle after another one
    random_delay();
    hresetn = 1'b0;
    wait_hclk(16);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    wait_hclk(2);
    #0.1;
    ahb_transfer_now(0, ALIGN, 32'd0, rdata, error, lo, hi, aborted);
    if (error || aborted || rdata[4:0] !== 5'd5)
      fail($sformatf("read in the first cycle after an hclk reset: %s, data %h, ALIGN holds 5",
                     error ? "ERROR" : (aborted ? "aborted" : "OKAY"), rdata));
    stream_beats(40);
    stream_drain();
    check_counters("stream");
    paused_streams();

    check_stream();
    check_depth("stream");
    check_window_depth(lag_depth_lo, lag_depth_hi, "update with a lagging receive stream");
  endtask

  // Both streams restarted in step with the canceller disabled: receive beat n comes in the
  // cycle of transmit beat n, so each receive beat follows its partner by ALIGN beats
  task automatic restart_in_step(int align);
    stream_drain();
    ahb_write(CTRL, 32'd0);
    ahb_write(ALIGN, 32'(align));
    set_receive_lead(align);
    injector.clear();
    stream_start(0, 4 * align);
  endtask

  // One stream paused alone, with coefficients in place. The replay judges every receive beat
  // by its number, so a beat whose partner was dropped or is not yet processed must pass
  // unchanged and count as unmatched, and one whose partner waits must take its estimate.
  task automatic paused_streams();
    int trail;
    int lead;

    // receive stream stopped until it trails by 64 to 100 beats, then caught up
    restart_in_step(8);
    ahb_write(CTRL, 32'd1);
    stream_beats(40);
    trail = 0;
    for (int next = 64 + $urandom_range(8, 0); next <= 100; next += 9) begin
      receive_stall(4 * (next - trail));
      stream_beats(next - trail + 24);
      trail = next;
    end
    $display("receive stream trailing by up to %0d beats at ALIGN 8", trail);
    receive_catch_up(4 * 8);
    stream_beats(80);
    stream_drain();
    check_counters("receive stream trailing");

    // transmit stream stopped until the receive stream leads by 33 to 100 beats, then back in step
    restart_in_step(7);
    ahb_write(CTRL, 32'd1);
    stream_beats(40);
    lead = 0;
    for (int next = 33 + $urandom_range(8, 0); next <= 100; next += 9) begin
      transmit_stall(next - lead);
      stream_beats(24);
      lead = next;
    end
    $display("receive stream leading by up to %0d beats at ALIGN 7", lead);
    receive_stall(4 * lead);
    stream_beats(lead + 40);
    stream_drain();
    check_counters("receive stream leading");

    // ENABLE set while the receive stream trails, which then stops for 600 cycles and catches up
    for (int form = 0; form < 2; form++) begin
      restart_in_step(form ? 26 : 31);
      receive_stall(4 * (form ? 11 : 10));
      stream_beats(40);
      ahb_write(CTRL, 32'd1);
      receive_stall(600);
      wait_cycles(600);
      receive_catch_up(4 * (form ? 26 : 31));
      stream_beats(100);
      stream_drain();
      check_counters($sformatf("ENABLE with the receive stream %0d beats behind at ALIGN %0d",
                               form ? 11 : 10, form ? 26 : 31));
    end
  endtask

  // Segment 7 of path 0 holds one strong beat alone, and THR6 and SHIFT3 make its penalty weight
  // w0 a power of two, so a LAMBDA written after the capture sets its penalised first pivot
  // exactly: G(0,0) + LAMBDA w0^2 = 2^17 - 2^-8. That is half a unit in the last place under
  // 2^17, which rounds up to 2^17 with a carry out of the significand, and the floor is 2^17.
  localparam logic [31:0] FLOOR_CARRY = 32'h48000000;
  localparam logic [31:0] SPIKE_PATH0 = {16'd0, 16'd24000};

  task automatic carry_pivot_writes(int k0, CoefSet settings, output logic [31:0] lambda_word);
    longint g00[2][8];
    real weight;
    real offset;
    real lambda_value;
    while (tx_log.size() < k0 + 256)
      @(posedge clk);
    first_entries(k0, settings, g00);
    weight = real'(settings.thr[6]) * (2.0 ** (settings.s3[7] - 15));
    offset = real'(g00[0][7]) - 131072.0 + 2.0 ** -8;
    lambda_value = -offset / (weight * weight);
    lambda_word = binary32_pattern(lambda_value);
    $display("swap: segment 7 of path 0 has G(0,0) %0d, w0 %0.6f, LAMBDA %h", g00[0][7], weight, lambda_word);
    if (g00[0][7] <= 131072 || g00[0][7] >= 196608 || binary32_round(lambda_value) != lambda_value
        || binary32_round(binary32_round(lambda_value * weight) * weight) != -offset)
      fail("swap: the strong beat does not set the first pivot of segment 7 to 2^17 - 2^-8");
    ahb_write(LAMBDA, lambda_word);
    ahb_write(PIVOT_FLOOR, FLOOR_CARRY);
  endtask

  // Four updates, with the beat grid moved one cycle further against the swap each time
  task automatic run_swap();
    int set_index;
    int carry_k0;
    logic [31:0] carry_lambda;
    logic [31:0] singular_bits;
    logic [15:0] predicted;
    CoefSet snapshot;

    config_set = spread_config();
    ahb_write(ALIGN, 32'd1);
    ahb_write(CTRL, 32'd1);

    // The bus driver draws a filler word in every wait cycle, so the number of draws before
    // this point follows the block's wait states. The stimulus draws start from the run's seed
    // instead, so that the run judges the same signal whatever the bus timing.
    void'($urandom(seed));
    workload_stimulus();
    inject_set = natural_in(config_set);
    write_config(config_set);
    stream_resync(1, 0, 12);
    stream_beats(300);
    for (int u = 0; u < 4; u++) begin
      snapshot = config_set.copy();
      void'($urandom(seed + 1 + u));
      natural_random();
      inject_set = natural_in(snapshot);

      // Update 2 is judged on its exact burst, so the transmit stream holds while its START is
      // in flight. A beat sampled between the START edge and the write's completion would move
      // k0 without the bench knowing.
      start_update(u == 1);
      if (u == 1) begin
        carry_k0 = capture_k0;
        spike_beat = carry_k0 + 128;
        spike_path0 = SPIKE_PATH0;
      end

      // The update must keep the thresholds and shifts of its start. Every other set moves the
      // thresholds and SHIFT5 up by three segments, so each swap rebins most beats and loads
      // both banks' shift registers with new values (segment 3 takes SHIFT5 8 and 15 in turn).
      config_set = spread_config();
      if (u % 2 == 0)
        raise_segments(config_set, 3);
      for (int k = 0; k < 7; k++)
        config_set.thr[k] += (config_set.thr[k] / 8) * ((u + k) % 3);
      for (int s = 0; s < 8; s++)
        config_set.s3[s] = (snapshot.s3[s] + u) % 3;
      lambda_bits = (u % 2) ? 32'h447A0000 : 32'd0;
      write_config(config_set);

      wait_cycles(2600);
      gen_extra_gap = u;
      if (u == 1)
        carry_pivot_writes(carry_k0, snapshot, carry_lambda);
      finish_update(snapshot, set_index);
      $display("update %0d: %0d cycles, beat grid moved %0d cycles before the swap", u + 1, update_cycles, u);

      // The rounded pivot equals the floor, so segment 7 of path 0 must be singular.
      if (u == 1) begin
        predicted = pivot_singular(carry_k0, snapshot, carry_lambda, FLOOR_CARRY);
        ahb_read(SINGULAR, singular_bits);
        $display("swap: update 2 SINGULAR %h, expected %h", singular_bits, predicted);
        if (!predicted[7])
          fail("swap: the rounded first pivot of segment 7 does not leave it singular");
        if (singular_bits !== {16'd0, predicted})
          fail($sformatf("swap: update 2 SINGULAR reads %h, expected %h with the first pivot of path 0 segment 7 rounded up to the floor",
                         singular_bits, predicted));
        check_singular_fill(swap_sets[set_index], predicted, "swap, update 2");
      end
      stream_beats(60);
    end
    depth_lo = cycle;
    stream_beats(400);
    depth_hi = cycle;
    stream_drain();
    check_counters("swaps");
    check_stream();
    check_depth("swap");
  endtask

  // Core reset in the middle of an update, then a full update on the set it left
  task automatic run_core_reset();
    int set_index;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    longint lo;
    longint hi;

    config_set = spread_config();
    workload_stimulus();
    inject_set = natural_in(config_set);
    write_config(config_set);
    ahb_write(CTRL, 32'd1);
    stream_resync(0, 1, 12);
    stream_beats(200);
    start_update(0);
    wait_cycles(3500);

    random_delay();
    core_reset_on();
    wait_hclk(8);
    expect_error(0, STATUS, 3'd2, "read during a core reset");
    expect_error(1, ALIGN, 3'd2, "write during a core reset");
    stream_drain();
    wait_hclk(10);
    @(posedge hclk);
    #0.1;
    core_reset_off();
    ahb_transfer_now(1, ALIGN, 32'd9, rdata, error, lo, hi, aborted);
    if (!error)
      record_write_event(ALIGN, 32'd9, lo, hi);
    expect_read(ALIGN, 32'h1F, error ? 32'd0 : 32'd9,
                $sformatf("write in the first cycle after a core reset (%s)", error ? "ERROR" : "OKAY"));
    updates_seen = 0;
    expect_read(STATUS, 32'hFFFF000F, 32'd0, "STATUS after a core reset");
    expect_read(CTRL, 32'h3, 32'd0, "CTRL after a core reset");
    expect_read(THR0, 32'hFFFF, 32'hFFFF, "THR0 after a core reset");
    expect_read(PIVOT_FLOOR, 32'hFFFFFFFF, 32'h3F800000, "PIVOT_FLOOR after a core reset");
    expect_read(UNMATCHED, 32'hFFFFFFFF, 32'd0, "UNMATCHED after a core reset");

    ahb_write(ALIGN, 32'd0);
    write_config(config_set);
    ahb_write(CTRL, 32'd1);
    stream_resync(0, 1, 12);
    stream_beats(300);
    run_update(config_set, 0, set_index);
    $display("update after the core reset: %0d cycles", update_cycles);
    depth_lo = cycle;
    stream_beats(500);
    depth_hi = cycle;
    stream_drain();
    check_counters("core reset");
    check_stream();
    check_depth("update after a core reset");
  endtask

  // Resets of minimum length in each cycle of an AHB write and read
  task automatic run_reset_ahb();
    logic [31:0] old_lambda;
    logic [31:0] new_lambda;
    logic [31:0] pivot;
    logic [31:0] shift;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit done;
    longint lo;
    longint hi;
    string what;

    stream_resync(0, 1, 12);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 9; offset++)
        for (int write = 1; write >= 0; write--) begin
          what = $sformatf("%s reset %0d hclk cycles into a %s",
                           kind == 0 ? "core" : (kind == 1 ? "hclk" : "both"), offset, write ? "write" : "read");
          old_lambda = $urandom;
          new_lambda = ~old_lambda;
          pivot = $urandom;
          shift = $urandom;
          ahb_write(LAMBDA, old_lambda);
          ahb_write(PIVOT_FLOOR, pivot);
          ahb_write(SHIFT3, shift);
          done = 0;
          error = 0;
          aborted = 0;
          fork
            begin
              if (write)
                ahb_transfer(1, LAMBDA, 3'd2, new_lambda, rdata, error, lo, hi, aborted);
              else
                ahb_transfer(0, PIVOT_FLOOR, 3'd2, 0, rdata, error, lo, hi, aborted);
              done = !aborted;
            end
            begin
              wait_hclk(1 + offset);
              random_delay();
              if (kind != 1)
                core_reset_on();
              if (kind != 0)
                hresetn = 1'b0;
              wait_hclk(16);
              random_delay();
              if (kind != 1)
                core_reset_off();
              if (kind != 0)
                hresetn = 1'b1;
            end
          join
          wait_hclk(4);

          if (!write && done && !error && rdata !== pivot)
            fail($sformatf("%s: read returned %h with OKAY, register holds %h", what, rdata, pivot));
          if (kind == 1) begin
            // A write whose data phase the reset cuts may take effect or not. If it does, it
            // stores the word sampled at the first data-phase edge with hresetn still high,
            // which is the master's write data and never the zero it drives in reset.
            if (write && done && !error)
              expect_read(LAMBDA, 32'hFFFFFFFF, new_lambda, what);
            else begin
              ahb_read(LAMBDA, rdata);
              if (rdata !== old_lambda && rdata !== new_lambda)
                fail($sformatf("%s: LAMBDA reads %h, neither old %h nor written %h",
                               what, rdata, old_lambda, new_lambda));
            end
            expect_read(PIVOT_FLOOR, 32'hFFFFFFFF, pivot, what);
            expect_read(SHIFT3, 32'hFFFFFFFF, shift, what);
          end else begin
            if (write && done && error == 0 && kind == 0)
              $display("%s: write completed before the reset", what);
            expect_read(LAMBDA, 32'hFFFFFFFF, 32'd0, what);
            expect_read(PIVOT_FLOOR, 32'hFFFFFFFF, 32'h3F800000, what);
            expect_read(SHIFT3, 32'hFFFFFFFF, 32'd0, what);
            expect_read(STATUS, 32'hFFFF000F, 32'd0, what);
          end
          ahb_write(SHIFT3, ~shift);
          expect_read(SHIFT3, 32'hFFFFFFFF, ~shift, {what, ", next write"});
          expect_read(PIVOT_FLOOR, 32'hFFFFFFFF, (kind == 1) ? pivot : 32'h3F800000, {what, ", next read"});
        end
    cut_writes();
    stream_drain();
    abort_resets();
    check_stream();
  endtask

  // Writes to THR1 cut by an hclk reset in each cycle of their data phase, isolated and with the
  // address phase inside the data phase of a STATUS read. The master drives zero on HWDATA from
  // the fall, so THR1 must read its old value or the written word, never zero.
  localparam logic [15:0] THR1 = THR0 + 16'd4;
  localparam logic [31:0] THR1_OLD = 32'h0000FFFF;
  localparam logic [31:0] THR1_WRITTEN = 32'h000067FB;

  task automatic cut_write(bit behind, int data_cycle, string what, output int waits);
    logic [31:0] rdata;
    logic [31:0] data;
    bit error;
    bit aborted;
    longint lo;
    longint hi;

    ahb_write(THR1, THR1_OLD);
    fork
      begin
        if (behind)
          ahb_transfer_behind_read(1, THR1, THR1_WRITTEN, rdata, error, lo, hi, aborted);
        else
          ahb_transfer(1, THR1, 3'd2, THR1_WRITTEN, rdata, error, lo, hi, aborted);
        waits = result_waits;
      end
      if (data_cycle > 0) begin
        @(address_phase_edge);
        wait_hclk(data_cycle - 1);
        random_delay();
        hresetn = 1'b0;
        wait_hclk(16);
        random_delay();
        hresetn = 1'b1;
      end
    join
    wait_hclk(4);

    if (behind && ahead_error)
      fail($sformatf("%s: STATUS read ahead of the write got ERROR", what));
    else if (behind)
      expect_status(ahead_rdata, 0, 0, {what, ", STATUS read ahead of the write"});
    ahb_read(THR1, data);
    if (!aborted && !error && data !== THR1_WRITTEN)
      fail($sformatf("%s: write completed with OKAY, THR1 reads %h", what, data));
    else if (data !== THR1_OLD && data !== THR1_WRITTEN)
      fail($sformatf("%s: THR1 reads %h, neither its old value %h nor the written %h", what, data, THR1_OLD, THR1_WRITTEN));
  endtask

  task automatic cut_writes();
    int waits;
    int data_cycles;
    int cut_waits;
    string where;

    for (int behind = 0; behind < 2; behind++) begin
      where = behind ? "write behind a STATUS read" : "isolated write";
      cut_write(behind, 0, where, waits);
      $display("%s: %0d wait states", where, waits);
      data_cycles = waits + 1;
      for (int data_cycle = 1; data_cycle <= data_cycles; data_cycle++)
        for (int trial = 0; trial < 2; trial++)
          cut_write(behind, data_cycle, $sformatf("%s cut by hresetn in data-phase cycle %0d", where, data_cycle),
                    cut_waits);
    end
  endtask

  // Full-scale constant-envelope tone, all in segment 7
  task automatic run_tone();
    int set_index;
    logic [31:0] singular_bits;
    logic [15:0] predicted;
    CoefSet set;

    config_set = new();
    for (int k = 0; k < 7; k++)
      config_set.thr[k] = 2000 * (k + 1);
    natural_workload();
    inject_set = natural_in(config_set);
    tone = 1;
    tone_amplitude = 32767.0;
    noise_amplitude = 200;
    write_config(config_set);
    ahb_write(CTRL, 32'd1);
    stream_resync(0, 1, 12);
    stream_beats(300);
    run_update(config_set, 1, set_index);
    set = swap_sets[set_index];
    predicted = expected_singular(capture_k0, config_set, 1.0);
    ahb_read(SINGULAR, singular_bits);
    $display("tone: SINGULAR %h, expected %h", singular_bits, predicted);
    if (predicted !== 16'h7F7F)
      fail($sformatf("tone: stimulus leaves SINGULAR %h, the run needs 7f7f", predicted));
    if (singular_bits !== {16'd0, predicted})
      fail($sformatf("tone: SINGULAR reads %h, expected %h (segments 0 to 6 empty, segment 7 full)", singular_bits, predicted));
    check_singular_fill(set, predicted, "tone");
    stream_beats(300);
    stream_drain();
    check_counters("tone");
    abort_edges(0);
    check_stream();
  endtask

  // Empty segments at the bottom, in the middle and at the top
  task automatic run_singular();
    int set_index;
    logic [31:0] singular_bits;
    logic [15:0] predicted;
    CoefSet set;

    config_set = spread_config();
    config_set.thr[2] = config_set.thr[1];
    config_set.thr[6] = 16'hFFFF;
    config_set.s3[7] = config_set.s3[6];
    config_set.s5[7] = config_set.s5[6];
    amplitude_min = 0.012;
    natural_workload();
    lambda_bits = 32'h40800000;
    floor_bits = 32'h41800000;
    inject_set = natural_in(config_set);
    write_config(config_set);
    ahb_write(CTRL, 32'd1);
    stream_resync(0, 1, 12);
    stream_beats(300);
    run_update(config_set, 1, set_index);
    set = swap_sets[set_index];
    predicted = expected_singular(capture_k0, config_set, 16.0);
    ahb_read(SINGULAR, singular_bits);
    $display("singular: SINGULAR %h, expected %h", singular_bits, predicted);
    if ((predicted & 16'h8585) !== 16'h8585 || (predicted & 16'h7070) !== 16'h0000)
      fail($sformatf("singular: stimulus gives %h, the run needs segments 0, 2, 7 empty and 4 to 6 full", predicted));
    if (singular_bits !== {16'd0, predicted})
      fail($sformatf("SINGULAR reads %h, expected %h", singular_bits, predicted));
    check_singular_fill(set, predicted, "singular");
    for (int p = 0; p < 2; p++)
      if (same_coefficients(set, p, 4, 5))
        fail($sformatf("path %0d: segment 4 equals segment 5", p));
    depth_lo = cycle;
    stream_beats(500);
    depth_hi = cycle;
    copy_edge_updates(0);
    stream_drain();
    check_counters("singular");
    check_stream();
    check_depth("singular");
  endtask

  // LAMBDA and PIVOT_FLOOR around the solver's copy of them, F + 6,931 with one lane (F the edge
  // that samples the last beat of the capture window). The first update gets a negative LAMBDA
  // and a higher floor in writes that complete by F + 6,930, and the old values back in writes
  // whose address phase comes at F + 6,931 or later. The second update gets no write. SINGULAR
  // shows the pair that each one used, because a LAMBDA of -1e30 fails the penalised first
  // pivot of every segment after the first valid one.
  localparam int COPY_AFTER_F = 6931;
  localparam logic [31:0] LAMBDA_NEGATIVE = 32'hF149F2CA;
  localparam logic [31:0] LAMBDA_FOUR = 32'h40800000;
  localparam logic [31:0] FLOOR_SIXTEEN = 32'h41800000;

  // Cycles from F to the copy outside the 256 samples of path 0: the capture ends at F + 2, the
  // lane starts at F + 3, 15 cycles of pipeline fill, and the copy one edge after the solver starts
  localparam int COPY_OVERHEAD = 19;

  task automatic copy_edge_updates(int align);
    int set_index;
    int k0;
    longint g00[2][8];
    logic [31:0] pivot;
    longint f_edge;
    longint copy_edge;
    longint before_lo;
    longint before_hi;
    longint after_lo;
    longint after_hi;
    logic [31:0] rdata;
    logic [31:0] floor_mid;
    logic [31:0] singular_bits;
    logic [15:0] plain_16;
    logic [15:0] plain_mid;
    logic [15:0] penalised_16;
    logic [15:0] penalised_mid;
    bit error;
    bit aborted;
    real lower;
    real upper;

    // Without shifts the first entry grows with the segment, so a higher floor moves the first
    // valid segment up and leaves later ones valid.
    config_set = config_set.copy();
    for (int t = 0; t < 8; t++) begin
      config_set.s3[t] = 0;
      config_set.s5[t] = 0;
    end
    ahb_write(SHIFT3, 32'd0);
    ahb_write(SHIFT5, 32'd0);

    // first update: F from the trace once the window is in. A burst in which no floor tells the
    // four pairs apart gives no measurement, so its update ends with the values as they are and
    // the next capture is tried.
    for (int attempt = 1; ; attempt++) begin
      start_update(1);
      k0 = capture_k0;
      while (tx_beat_cycle.size() < k0 + 256 || rx_beat_cycle.size() < k0 + align + 256)
        @(posedge clk);
      f_edge = tx_beat_cycle[k0 + 255];
      if (rx_beat_cycle[k0 + align + 255] > f_edge)
        f_edge = rx_beat_cycle[k0 + align + 255];
      f_edge++;
      copy_edge = f_edge + COPY_AFTER_F;

      // The floor lies just under the first entry of a segment that it leaves first valid in its
      // path, the lowest such entry at which all four pairs of old and new values give different
      // SINGULAR words. Bit 19 of the entry is set and bits 19 to 0 of the floor are 0x7FFFF, so the
      // pivot compare has to resolve that bit to keep the segment.
      plain_16 = expected_singular(k0, config_set, 16.0);
      penalised_16 = penalised_singular(plain_16);
      first_entries(k0, config_set, g00);
      floor_mid = '1;
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 8; t++) begin
          logic [15:0] plain;
          logic [15:0] penalised;
          logic [31:0] candidate;
          bit first_valid;
          pivot = binary32_bits(g00[p][t]);
          if (g00[p][t] == 0 || !pivot[19])
            continue;
          candidate = {pivot[31:20], 20'h7FFFF};
          if (candidate >= floor_mid)
            continue;
          plain = expected_singular(k0, config_set, binary32_value(candidate));
          penalised = penalised_singular(plain);
          first_valid = !plain[8 * p + t];
          for (int s = 0; s < t; s++)
            first_valid &= plain[8 * p + s];
          if (!first_valid)
            continue;
          if (penalised == plain_16 || penalised == plain || penalised == penalised_16)
            continue;
          floor_mid = candidate;
          plain_mid = plain;
          penalised_mid = penalised;
        end
      $display("copy edge: F at edge %0d, copy due at %0d, floor %h, SINGULAR %h (old pair), %h (new floor), %h (new LAMBDA), %h (both)",
               f_edge, copy_edge, floor_mid, plain_16, plain_mid, penalised_16, penalised_mid);
      if (floor_mid != '1)
        break;
      if (attempt == 4) begin
        fail("copy edge: four captures in a row do not tell the four LAMBDA and floor pairs apart");
        return;
      end
      $display("copy edge: the capture from transmit beat %0d does not tell the four pairs apart, next capture", k0);
      finish_update(config_set, set_index);
    end

    // writes that complete by F + 6,930
    while (cycle < copy_edge - 71)
      @(posedge clk);
    ahb_write(LAMBDA, LAMBDA_NEGATIVE);

    // An isolated write completes within 9.5 hclk cycles (26 clk cycles) of being issued: the
    // wait for a falling edge, its address phase and a data phase of seven wait states.
    while (cycle < copy_edge - 30)
      @(posedge clk);
    ahb_transfer(1, PIVOT_FLOOR, 3'd2, floor_mid, rdata, error, before_lo, before_hi, aborted);
    if (error || aborted || before_hi > copy_edge - 1)
      fail($sformatf("copy edge: the floor write completed at %0d, after F + %0d", before_hi, COPY_AFTER_F - 1));

    // writes whose address phase comes at F + 6,931 or later
    while (cycle < copy_edge - 1)
      @(posedge clk);
    ahb_transfer(1, LAMBDA, 3'd2, LAMBDA_FOUR, rdata, error, after_lo, after_hi, aborted);
    if (error || aborted || after_lo < copy_edge - 1)
      fail($sformatf("copy edge: the LAMBDA write was taken at %0d, before F + %0d", after_lo + 1, COPY_AFTER_F));
    ahb_write(PIVOT_FLOOR, FLOOR_SIXTEEN);
    $display("copy edge: last write before taken from %0d to %0d, first write after from %0d to %0d",
             before_lo + 1, before_hi, after_lo + 1, after_hi);

    finish_update(config_set, set_index);
    ahb_read(SINGULAR, singular_bits);
    $display("copy edge: first update SINGULAR %h, expected %h", singular_bits, penalised_mid);
    if (singular_bits !== {16'd0, penalised_mid})
      fail($sformatf("copy edge: SINGULAR reads %h, expected %h for the LAMBDA and floor written by F + %0d",
                     singular_bits, penalised_mid, COPY_AFTER_F - 1));
    else begin
      // The copy came after the last write before and no later than the first write after.
      lower = real'(before_lo + 2 - f_edge - COPY_OVERHEAD) / 256.0;
      upper = real'(after_hi - f_edge - COPY_OVERHEAD) / 256.0;
      $display("FIGURE lane_cycles_per_sample %0.2f", (lower + upper) / 2.0);
      $display("lane cycles per path and sample between %0.3f and %0.3f", lower, upper);
      if (lower > real'(LANE_CYCLES_PER_SAMPLE) || upper < real'(LANE_CYCLES_PER_SAMPLE) || upper - lower >= 1.0)
        fail($sformatf("lane cycles per path and sample %0.3f to %0.3f, specification %0d",
                       lower, upper, LANE_CYCLES_PER_SAMPLE));
    end
    check_singular_fill(swap_sets[set_index], penalised_mid, "copy edge, first update");

    // second update: the values written after the copy, from the first capture that tells the
    // pairs apart
    for (int attempt = 1; ; attempt++) begin
      start_update(1);
      k0 = capture_k0;
      finish_update(config_set, set_index);
      plain_16 = expected_singular(k0, config_set, 16.0);
      penalised_16 = penalised_singular(plain_16);
      plain_mid = expected_singular(k0, config_set, binary32_value(floor_mid));
      penalised_mid = penalised_singular(plain_mid);
      ahb_read(SINGULAR, singular_bits);
      $display("copy edge: second update SINGULAR %h, expected %h", singular_bits, plain_16);
      if (plain_16 != penalised_16 && plain_16 != plain_mid && plain_16 != penalised_mid)
        break;
      if (attempt == 4) begin
        fail("copy edge: four captures in a row after the copy do not tell the LAMBDA and floor pairs apart");
        return;
      end
      $display("copy edge: the capture from transmit beat %0d does not tell the pairs apart, next capture", k0);
    end
    if (singular_bits !== {16'd0, plain_16})
      fail($sformatf("copy edge: second update SINGULAR reads %h, expected %h for the LAMBDA and floor written after the copy",
                     singular_bits, plain_16));
    check_singular_fill(swap_sets[set_index], plain_16, "copy edge, second update");
  endtask

  // Continuity at large LAMBDA: a constant model with segment 0 empty, then a model that is
  // continuous at the one threshold between two full segments
  task automatic run_continuity();
    int set_index;
    logic [31:0] singular_bits;
    CoefSet set;
    real a_re;
    real a_im;
    real b_re;
    real b_im;
    real boundary;
    real limits[8][6];

    stimulus = STIM_TWO_BAND;
    noise_amplitude = 0;
    lambda_bits = 32'h4E6E6B28;
    floor_bits = 32'h40800000;
    natural_constant(0, '{0.12, -0.02, 0.006, -0.05, 0.0, -0.002}, '{0.06, 0.01, -0.003, 0.02, 0.004, 0.001});
    natural_constant(1, '{-0.09, 0.018, 0.0, 0.036, -0.003, 0.0}, '{0.12, 0.012, -0.006, -0.018, 0.0018, 0.001});

    // segment 0 empty (THR0 = 0), segments 1 and 2 hold the two bands, 3 to 7 empty
    config_set = new();
    config_set.thr = '{0, 8231, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
    config_set.s3 = '{15, 4, 1, 1, 1, 1, 1, 1};
    config_set.s5 = '{15, 6, 0, 0, 0, 0, 0, 0};
    inject_set = natural_in(config_set);
    write_config(config_set);
    ahb_write(ALIGN, 32'd2);
    ahb_write(CTRL, 32'd1);
    stream_resync(2, 1, 12);
    stream_beats(300);
    run_update(config_set, 1, set_index);
    set = swap_sets[set_index];
    ahb_read(SINGULAR, singular_bits);
    $display("continuity, empty segment 0: SINGULAR %h", singular_bits);
    if (singular_bits !== 32'hF9F9)
      fail($sformatf("empty segment 0: SINGULAR reads %h, expected f9f9", singular_bits));
    check_singular_fill(set, 16'hF9F9, "empty segment 0");

    // segment 1 is the first valid one, so a plain fit, and segment 2 is penalised towards it
    bound_share = 0.0;
    for (int p = 0; p < 2; p++) begin
      chain_bounds(p, 1, 2, config_set, limits);
      for (int s = 1; s <= 2; s++)
        foreach (natural_re[0][0][k])
          check_bounded(set, p, s, k, limits[s][k], "empty segment 0");
    end
    $display("continuity, empty segment 0: largest error %0.2f of its bound", bound_share);
    depth_lo = cycle;
    stream_beats(200);
    depth_hi = cycle;
    stream_drain();
    check_counters("empty segment 0");
    check_stream();
    check_depth("empty segment 0");

    // (a, 0) below the threshold and (a - bT, b) above it, so continuous at T
    config_set = new();
    config_set.thr = '{0, 0, 0, 0, 0, 0, 10362};
    config_set.s3 = '{15, 15, 15, 15, 15, 15, 4, 1};
    config_set.s5 = '{15, 15, 15, 15, 15, 15, 6, 0};
    boundary = 10362.0 / 32768.0;
    for (int p = 0; p < 2; p++) begin
      a_re = natural_re[p][0][0];
      a_im = natural_im[p][0][0];
      b_re = natural_re[p][0][3];
      b_im = natural_im[p][0][3];
      for (int s = 0; s < 7; s++) begin
        natural_re[p][s][3] = 0.0;
        natural_im[p][s][3] = 0.0;
      end
      natural_re[p][7][0] = a_re - b_re * boundary;
      natural_im[p][7][0] = a_im - b_im * boundary;
    end
    inject_set = natural_in(config_set);
    write_config(config_set);
    stream_start(1, 12);
    stream_beats(300);
    run_update(config_set, 1, set_index);
    set = swap_sets[set_index];
    ahb_read(SINGULAR, singular_bits);
    $display("continuity, continuous model: SINGULAR %h", singular_bits);
    if (singular_bits !== 32'h3F3F)
      fail($sformatf("continuous model: SINGULAR reads %h, expected 3f3f", singular_bits));
    check_singular_fill(set, 16'h3F3F, "continuous model");

    // segment 6 is the first valid one, so a plain fit, and segment 7 is penalised towards it
    bound_share = 0.0;
    for (int p = 0; p < 2; p++) begin
      chain_bounds(p, 6, 7, config_set, limits);
      for (int s = 6; s <= 7; s++)
        foreach (natural_re[0][0][k])
          check_bounded(set, p, s, k, limits[s][k], "continuous model at large LAMBDA");
    end
    $display("continuity, continuous model at large LAMBDA: largest error %0.2f of its bound", bound_share);
    depth_lo = cycle;
    stream_beats(300);
    depth_hi = cycle;
    stream_drain();
    check_counters("continuous model");
    check_stream();
    check_depth("continuous model");
    abort_continuity();
  endtask

  // Write to LAMBDA with a one-cycle core reset in the sixth hclk cycle of its data phase. The
  // write reaches the core from the third data-phase edge, so the pulse lands after the core
  // has executed it and before the acknowledge is back. The pulse runs in its own process beside
  // the master. It is outside the specification, whose core reset lasts at least 16 hclk cycles.
  bit outlast_armed;

  initial begin
    realtime taken;
    realtime window_lo;
    realtime window_hi;
    outlast_armed = 0;
    forever begin
      wait (outlast_armed);

      // the bus is idle, so the first hclk edge with the address phase driven takes it
      wait (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
      @(posedge hclk);
      taken = $realtime;

      // the core reset spans [E2, E3); keep it clear of the hclk edges at taken + 12.5 and + 15
      window_lo = taken + 5.0 * hclk_period_ns + 0.15;
      window_hi = taken + 6.0 * hclk_period_ns - period_ns - 0.15;
      forever begin
        @(posedge clk);
        if ($realtime + 2.0 * period_ns > window_lo && $realtime + 2.0 * period_ns < window_hi)
          break;
      end
      #0.05;
      core_reset_on();
      @(posedge clk);
      #0.05;
      core_reset_off();

      // the write completes, or the core ignores the request and an hclk reset ends it
      for (int k = 0; k < 40 && !request_done; k++)
        @(posedge hclk);
      if (!request_done) begin
        random_delay();
        hresetn = 1'b0;
        wait_hclk(16);
        random_delay();
        hresetn = 1'b1;
      end
      outlast_armed = 0;
    end
  end

  task automatic request_outlasts_core_reset();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    longint lo;
    longint hi;
    outlast_armed = 1;
    ahb_transfer(1, LAMBDA, 3'd2, 32'h5EED0F0D, rdata, error, lo, hi, aborted);
    wait (!outlast_armed);
    $display("write outlasting a core reset: %s", aborted ? "ended by an hclk reset" : (error ? "ERROR" : "OKAY"));
    wait_hclk(4);
  endtask

  // START at the abort edge
  // The bench cannot see the edge at which a START write takes effect, because the write crosses
  // from hclk. In a zero-delay simulation the crossing takes the same number of clk edges every
  // time that the address phase is sampled at one phase of hclk against clk, which recurs every
  // common multiple of the two periods (590 ns at 944 and 2,500 ps). That number is measured
  // first with the capture rule: with transmit beats in every cycle, beat k0-1 is the beat of
  // the cycle that ends at the START edge S, so k0 and the abort test follow S. STARTs are then
  // placed at E+2, E+3 and E+4 of an update that aborts at E+3.
  longint slot_reference_ps = -1;
  int start_delay = -1;

  // clk edges before a time that lies between two of them
  function automatic longint edges_before(longint at_ps);
    return 10 + (at_ps - clk_reference_ps - 1) / clk_period_ps;
  endfunction

  // Next hclk edge after a given cycle at the phase of the first one chosen. The first is kept
  // at least 150 ps from every clk edge.
  function automatic longint next_slot(longint after_cycle);
    longint at;
    longint phase;
    at = hclk_reference_ps + hclk_period_ps * ((now_ps() - hclk_reference_ps) / hclk_period_ps + 1);
    forever begin
      phase = (at - clk_reference_ps) % clk_period_ps;
      if (edges_before(at) > after_cycle) begin
        if (slot_reference_ps < 0 && phase >= 150 && phase <= clk_period_ps - 150)
          slot_reference_ps = at;
        if (slot_reference_ps >= 0 && (at - slot_reference_ps) % clk_period_ps == 0)
          return at;
      end
      at += hclk_period_ps;
    end
  endfunction

  // START write whose address phase is sampled at the hclk edge at slot_ps
  task automatic start_at_slot(longint slot_ps, output longint lo);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    longint hi;
    while (now_ps() < slot_ps - hclk_period_ps / 2)
      @(negedge hclk);
    if (now_ps() != slot_ps - hclk_period_ps / 2)
      fail("START slot missed");
    ahb_transfer_now(1, CTRL, 32'd2, rdata, error, lo, hi, aborted);
    if (error || aborted)
      fail("START at a slot refused");
    else
      record_write_event(CTRL, 32'd2, lo, hi);
    if (lo != edges_before(slot_ps))
      fail($sformatf("START slot sampled at cycle %0d, expected %0d", lo, edges_before(slot_ps)));
  endtask

  // STATUS read whose address phase is sampled at the hclk edge at slot_ps
  task automatic read_at_slot(longint slot_ps, output logic [31:0] status);
    bit error;
    bit aborted;
    longint lo;
    longint hi;
    while (now_ps() < slot_ps - hclk_period_ps / 2)
      @(negedge hclk);
    if (now_ps() != slot_ps - hclk_period_ps / 2)
      fail("read slot missed");
    ahb_transfer_now(0, STATUS, 32'd0, status, error, lo, hi, aborted);
    if (error || aborted)
      fail("STATUS read at a slot refused");
    if (lo != edges_before(slot_ps))
      fail($sformatf("read slot sampled at cycle %0d, expected %0d", lo, edges_before(slot_ps)));
  endtask

  // One START at a slot with transmit beats in every cycle from 12 before it, and the receive
  // count set so that the test finds v = 1 exactly when S is delay edges after the slot's
  // cycle. Returns whether the update aborted; one that waits is ended by a core reset.
  task automatic start_delay_trial(int delay, int align, output bit aborted_seen);
    longint slot_ps;
    longint slot_cycle;
    longint lo;
    longint hi;
    logic [31:0] status;
    set_receive_lead(delay + 14 + align);
    slot_ps = next_slot(cycle + 40);
    slot_cycle = edges_before(slot_ps);
    tx_burst_from = slot_cycle - 12;
    tx_burst_to = slot_cycle + 60;
    start_at_slot(slot_ps, lo);
    while (cycle < tx_burst_to + 16)
      @(posedge clk);
    read_status(status, lo, hi);
    aborted_seen = status[4];
    $display("START at the slot with v = 1 for S at %0d edges after it: %s", delay, aborted_seen ? "aborted" : "capture waits");
    expect_status(status, !aborted_seen, aborted_seen, $sformatf("START delay trial at %0d edges", delay));
    if (!aborted_seen) begin
      restart_core(align);
      ahb_write(CTRL, 32'd0);
    end
  endtask

  task automatic start_at_abort_edge(int align);
    int low;
    int high;
    int middle;
    bit aborted_seen;
    longint slot_ps;
    longint slot_cycle;
    longint start_edge;
    longint lo;
    longint hi;
    logic [31:0] status;

    // both beat counts running, canceller disabled
    restart_core(align);
    ahb_write(CTRL, 32'd0);

    // smallest delay at which the trial aborts, then both sides again
    low = 0;
    high = 47;
    while (low < high) begin
      middle = (low + high) / 2;
      start_delay_trial(middle, align, aborted_seen);
      if (aborted_seen)
        high = middle;
      else
        low = middle + 1;
    end
    start_delay = low;
    start_delay_trial(start_delay, align, aborted_seen);
    if (!aborted_seen)
      fail($sformatf("START delay %0d not repeated", start_delay));
    start_delay_trial(start_delay - 1, align, aborted_seen);
    if (aborted_seen)
      fail($sformatf("START delay %0d not repeated", start_delay));
    $display("START takes effect %0d clk edges after its address phase at the slot phase", start_delay);

    // update 1 aborts at E+3; the second START takes effect at E+2, E+3 or E+4
    for (int offset = 2; offset <= 4; offset++) begin
      set_receive_lead(align + 2);
      start_update(0);
      slot_ps = next_slot(cycle + 40);
      slot_cycle = edges_before(slot_ps);
      start_edge = slot_cycle + start_delay;
      lone_tx_edge = start_edge - offset - 1;
      start_at_slot(slot_ps, lo);
      while (cycle < start_edge + 40)
        @(posedge clk);
      read_status(status, lo, hi);
      $display("START at E+%0d of an update that aborts at E+3: STATUS %h", offset, status);
      expect_status(status, offset == 4, offset < 4, $sformatf("START at E+%0d of an update that aborts at E+3", offset));
      if (offset < 4) begin
        wait_cycles(200);
        read_status(status, lo, hi);
        expect_status(status, 0, 1, $sformatf("STATUS 200 cycles after a START at E+%0d", offset));
      end else begin
        restart_core(align);
        ahb_write(CTRL, 32'd0);
      end
    end
  endtask

  // START at the guard's last edge
  // The swap edge is found exactly from STATUS reads at the slot phase: the clk edge at which
  // such a read is taken is measured against the abort edge E+3, and updates on an all-zero
  // burst, which all take the same time from F to the swap, are read once each at a chosen
  // edge after F. STARTs are then placed at the 15th and 16th edge after the swap edge.
  int read_delay = -1;
  int zero_swap_after_f = -1;

  // Aborts the update at the slot's cycle plus delay and reads STATUS at the slot
  task automatic read_delay_trial(int delay, int align, output bit aborted_seen);
    longint slot_ps;
    longint slot_cycle;
    longint lo;
    longint hi;
    logic [31:0] status;
    set_receive_lead(align + 2);
    start_update(0);
    slot_ps = next_slot(cycle + 60);
    slot_cycle = edges_before(slot_ps);
    lone_tx_edge = slot_cycle + delay - 4;
    read_at_slot(slot_ps, status);
    aborted_seen = status[4];
    $display("STATUS read at the slot, abort at %0d edges after it: %h", delay, status);
    expect_status(status, !aborted_seen, aborted_seen, $sformatf("read delay trial at %0d edges", delay));
    while (cycle < slot_cycle + 60)
      @(posedge clk);
    read_status(status, lo, hi);
    expect_status(status, 0, 1, "after a read delay trial");
  endtask

  // An update on 257 zero transmit and 256 zero receive beats in consecutive cycles, placed so
  // that a read or START at a slot acts offset edges after F. Returns the read's word.
  task automatic zero_update(int offset, bit start_probe, int align, output logic [31:0] status,
                             output longint f_edge);
    longint slot_ps;
    longint slot_cycle;
    longint first;
    longint lo;
    longint hi;
    int k0;
    set_receive_lead(align + 1);
    slot_ps = next_slot(cycle + 400 + offset);
    slot_cycle = edges_before(slot_ps);
    f_edge = slot_cycle + (start_probe ? start_delay : read_delay) - offset;
    first = f_edge - 257;
    start_update(0);
    k0 = capture_k0;
    if (first < cycle + 20)
      fail("zero update: burst placed too early");
    burst_zero = 1;
    tx_burst_from = first;
    tx_burst_to = first + 256;
    rx_burst_from = first + 1;
    rx_burst_to = first + 256;
    if (start_probe) begin
      start_at_slot(slot_ps, lo);
      status = '0;
    end else
      read_at_slot(slot_ps, status);
    if (tx_beat_cycle[k0 + 255] + 1 != f_edge || rx_beat_cycle[k0 + align + 255] + 1 != f_edge)
      fail($sformatf("zero update: F not at edge %0d as placed", f_edge));
    burst_zero = 0;
  endtask

  // Polls STATUS until the update has swapped and its guard has ended
  task automatic wait_update_done(string what);
    logic [31:0] status;
    longint lo;
    longint hi;
    longint start;
    start = cycle;
    do begin
      read_status(status, lo, hi);
      if (cycle - start > UPDATE_WATCHDOG_CYCLES) begin
        fail($sformatf("%s: no swap", what));
        return;
      end
    end while (status[0] || status[31:16] == 16'(updates_seen));
    updates_seen++;
    expect_status(status, 0, 0, what);
  endtask

  task automatic start_at_guard_end(int align);
    int low;
    int high;
    int middle;
    int swap_after_f;
    bit aborted_seen;
    logic [31:0] status;
    longint f_edge;
    longint previous_lo;
    longint lo;
    longint hi;

    // read delay: the largest at which the read shows the abort at E+3
    low = 0;
    high = 47;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      read_delay_trial(middle, align, aborted_seen);
      if (aborted_seen)
        low = middle;
      else
        high = middle - 1;
    end
    read_delay = low;
    read_delay_trial(read_delay, align, aborted_seen);
    if (!aborted_seen)
      fail($sformatf("read delay %0d not repeated", read_delay));
    read_delay_trial(read_delay + 1, align, aborted_seen);
    if (aborted_seen)
      fail($sformatf("read delay %0d not repeated", read_delay));
    $display("STATUS read takes the register after the edge %0d clk edges after its address phase at the slot phase", read_delay);

    // Swap edge, first to within the polls, then exactly. A read at the swap edge or later
    // shows the new UPDATES, and none can come before the lane's 13,839 cycles from F + 3.
    zero_update(13000, 0, align, status, f_edge);
    if (status[31:16] != 16'(updates_seen))
      fail("zero update: swap within 13,000 cycles of F");
    lo = cycle;
    do begin
      previous_lo = lo;
      read_status(status, lo, hi);
    end while (status[31:16] == 16'(updates_seen) && cycle - f_edge < UPDATE_WATCHDOG_CYCLES);
    low = int'(previous_lo + 1 - f_edge);
    high = int'(hi - f_edge);
    wait_update_done("zero update");
    while (low < high) begin
      middle = (low + high) / 2;
      zero_update(middle, 0, align, status, f_edge);
      $display("STATUS read %0d edges after F: %h", middle, status);
      if (status[31:16] != 16'(updates_seen))
        high = middle;
      else
        low = middle + 1;
      wait_update_done("zero update");
    end
    swap_after_f = low;
    zero_swap_after_f = low;
    $display("zero update: swap edge %0d edges after F", swap_after_f);

    // START at the 15th edge after the swap edge is ignored
    zero_update(swap_after_f + 15, 1, align, status, f_edge);
    while (cycle < f_edge + swap_after_f + 60)
      @(posedge clk);
    updates_seen++;
    read_status(status, lo, hi);
    $display("START at the 15th edge after the swap edge: STATUS %h", status);
    expect_status(status, 0, 0, "START at the guard's last edge");

    // one edge later it starts an update, which then waits for its beats
    zero_update(swap_after_f + 16, 1, align, status, f_edge);
    while (cycle < f_edge + swap_after_f + 60)
      @(posedge clk);
    updates_seen++;
    read_status(status, lo, hi);
    $display("START at the 16th edge after the swap edge: STATUS %h", status);
    expect_status(status, 1, 0, "START one edge after the guard");
    restart_core(align);
    ahb_write(CTRL, 32'd0);
  endtask

  // Register reset values, masks, error responses and accesses around a core reset
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    longint lo;
    longint hi;

    expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL reset value");
    expect_read(STATUS, 32'hFFFFFFFF, 32'd0, "STATUS reset value");
    expect_read(ALIGN, 32'hFFFFFFFF, 32'd0, "ALIGN reset value");
    expect_read(LAMBDA, 32'hFFFFFFFF, 32'd0, "LAMBDA reset value");
    expect_read(PIVOT_FLOOR, 32'hFFFFFFFF, 32'h3F800000, "PIVOT_FLOOR reset value");
    expect_read(SHIFT3, 32'hFFFFFFFF, 32'd0, "SHIFT3 reset value");
    expect_read(SHIFT5, 32'hFFFFFFFF, 32'd0, "SHIFT5 reset value");
    for (int k = 0; k < 7; k++)
      expect_read(THR0 + 16'(4 * k), 32'hFFFFFFFF, 32'h0000FFFF, "THR reset value");
    expect_read(UNMATCHED, 32'hFFFFFFFF, 32'd0, "UNMATCHED reset value");
    expect_read(OVERRUN, 32'hFFFFFFFF, 32'd0, "OVERRUN reset value");
    expect_read(SINGULAR, 32'hFFFFFFFF, 32'd0, "SINGULAR reset value");

    // widths of the writable fields
    ahb_write(ALIGN, 32'hFFFFFFFF);
    expect_read(ALIGN, 32'hFFFFFFFF, 32'h1F, "ALIGN field");
    ahb_write(ALIGN, 32'hFFFFFFEA);
    expect_read(ALIGN, 32'hFFFFFFFF, 32'h0A, "ALIGN field");
    for (int k = 0; k < 7; k++) begin
      ahb_write(THR0 + 16'(4 * k), 32'hABCD0000 | 32'(4660 * (k + 1)));
      expect_read(THR0 + 16'(4 * k), 32'hFFFFFFFF, 32'(16'(4660 * (k + 1))), "THR field");
    end
    ahb_write(LAMBDA, 32'h5A5AA5A5);
    ahb_write(PIVOT_FLOOR, 32'hC3A5A53C);
    ahb_write(SHIFT3, 32'h76543210);
    ahb_write(SHIFT5, 32'hFEDCBA98);
    expect_read(LAMBDA, 32'hFFFFFFFF, 32'h5A5AA5A5, "LAMBDA");
    expect_read(PIVOT_FLOOR, 32'hFFFFFFFF, 32'hC3A5A53C, "PIVOT_FLOOR");
    expect_read(SHIFT3, 32'hFFFFFFFF, 32'h76543210, "SHIFT3");
    expect_read(SHIFT5, 32'hFFFFFFFF, 32'hFEDCBA98, "SHIFT5");

    // ALIGN holds while enabled
    ahb_write(CTRL, 32'd1);
    expect_read(CTRL, 32'hFFFFFFFF, 32'd1, "CTRL.ENABLE");
    ahb_write(ALIGN, 32'd3);
    expect_read(ALIGN, 32'hFFFFFFFF, 32'h0A, "ALIGN written while enabled");
    ahb_write(CTRL, 32'd0);
    ahb_write(ALIGN, 32'd3);
    expect_read(ALIGN, 32'hFFFFFFFF, 32'd3, "ALIGN written while disabled");

    // errors, and no side effect from any of them
    expect_error(1, CTRL, 3'd0, "byte write");
    expect_error(1, CTRL, 3'd1, "halfword write");
    expect_error(0, ALIGN, 3'd0, "byte read");
    expect_error(0, ALIGN, 3'd1, "halfword read");
    expect_error(1, ALIGN, 3'd0, "byte write");
    expect_error(0, 16'h0002, 3'd2, "unaligned read");
    expect_error(1, 16'h0009, 3'd2, "unaligned write");
    expect_error(0, 16'h001C, 3'd2, "unmapped read");
    expect_error(1, 16'h003C, 3'd2, "unmapped write");
    expect_error(0, 16'h004C, 3'd2, "unmapped read");
    expect_error(0, 16'h0800, 3'd2, "unmapped read");
    expect_error(0, 16'h1800, 3'd2, "unmapped read");
    expect_error(1, 16'hFFFC, 3'd2, "unmapped write");
    expect_error(1, STATUS, 3'd2, "write to STATUS");
    expect_error(1, UNMATCHED, 3'd2, "write to UNMATCHED");
    expect_error(1, OVERRUN, 3'd2, "write to OVERRUN");
    expect_error(1, SINGULAR, 3'd2, "write to SINGULAR");
    expect_error(1, COEF, 3'd2, "write to the coefficient window");
    expect_error(1, COEF + 16'h7FC, 3'd2, "write to the coefficient window");
    expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL after refused writes");
    expect_read(ALIGN, 32'hFFFFFFFF, 32'd3, "ALIGN after refused writes");
    expect_read(STATUS, 32'hFFFFFFFF, 32'd0, "STATUS after refused writes");

    // coefficient window, words 6 and 7 read zero
    for (int bank = 0; bank < 2; bank++) begin
      expect_read(COEF + 16'(bank * 'h400 + 'h030), 32'hFFFFFFFF, 32'd0, "coefficient word 6");
      expect_read(COEF + 16'(bank * 'h400 + 'h3FC), 32'hFFFFFFFF, 32'd0, "coefficient word 7");
    end
    ahb_read(COEF + 16'h0200, data);
    if (data[31:20] !== {12{data[19]}})
      fail($sformatf("coefficient readback not sign-extended: %h", data));

    // START with idle streams: the capture waits, a second START is ignored
    ahb_write(CTRL, 32'd2);
    expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL.START reads 0");
    expect_read(STATUS, 32'hFFFF000F, 32'h00000001, "STATUS while an update waits for beats");
    ahb_write(CTRL, 32'd2);
    expect_read(STATUS, 32'hFFFF000F, 32'h00000001, "STATUS after a second START");

    // accesses during a core reset, and in the first cycle after it
    random_delay();
    core_reset_on();
    wait_hclk(6);
    expect_error(0, CTRL, 3'd2, "read during a core reset");
    expect_error(1, LAMBDA, 3'd2, "write during a core reset");
    wait_hclk(4);
    @(posedge hclk);
    #0.1;
    core_reset_off();
    ahb_transfer_now(0, PIVOT_FLOOR, 32'd0, rdata, error, lo, hi, aborted);
    if (!error && rdata !== 32'h3F800000)
      fail($sformatf("read in the first cycle after a core reset returned %h with OKAY", rdata));
    expect_read(STATUS, 32'hFFFFFFFF, 32'd0, "STATUS after a core reset");
    expect_read(LAMBDA, 32'hFFFFFFFF, 32'd0, "LAMBDA after a core reset");
    expect_read(ALIGN, 32'hFFFFFFFF, 32'd0, "ALIGN after a core reset");

    // A request still high when a core reset ends is not executed again. Outside the
    // specification: the core reset here lasts one clk cycle, against a minimum of 16 hclk
    // cycles. No legal reset can leave the request high, because ahb_if sees the core reset
    // within about three hclk cycles, ends the access with ERROR and drops the request, and
    // sees the release two hclk flops after the core does. Only a reset shorter than that
    // chain reaches the edge detector's reset-high history, so the pulse is placed between two
    // hclk edges, after the core has executed the write and before the acknowledge has
    // returned. The write is then undone by the reset and must stay undone. Minimum-length
    // resets in every cycle of a write are in the reset_ahb run.
    request_outlasts_core_reset();
    expect_read(LAMBDA, 32'hFFFFFFFF, 32'd0, "LAMBDA after a core reset that a write request outlasts");
    expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL after a core reset that a write request outlasts");
    expect_read(STATUS, 32'hFFFFFFFF, 32'd0, "STATUS after a core reset that a write request outlasts");
    ahb_write(LAMBDA, 32'h13579BDF);
    expect_read(LAMBDA, 32'hFFFFFFFF, 32'h13579BDF, "write after a core reset that a request outlasts");
    start_at_abort_edge(0);
    start_at_guard_end(0);
    abort_registers();

    // disabled stream passes unchanged
    stream_resync(0, 1, 12);
    stream_beats(100);
    stream_drain();
    check_counters("registers");
    check_stream();
  endtask

  // ---------------------------------------------------------------------
  // Software abort
  // ---------------------------------------------------------------------

  // Revision 1.1 stops an update with CTRL.ABORT and 1.0 ignores the bit. The revision cannot be
  // read at the ports, so the run option +revision=1.0 selects the older outcome.
  bit abort_acts;

  // State of the update at the edge that samples an ABORT
  localparam int ABORT_IDLE = 0;
  localparam int ABORT_CAPTURE = 1;
  localparam int ABORT_PAST = 2;
  localparam int ABORT_OWN = 3;

  // STATUS words read after an ABORT: stopped, running, swapped and idle
  int abort_words[4];
  longint abort_idle_cycles = -1;

  function automatic logic [31:0] status_word(int updates, bit busy, bit aborted);
    return {16'(updates), 11'd0, aborted, 1'(updates), 1'(updates), updates > 0, busy};
  endfunction

  // The word must be one that the interface lists for the state of the update at the ABORT edge.
  // was_aborted is ABORTED before the write. The capture's own abort (ABORT_OWN) ends the update
  // by the time of the read in both revisions.
  task automatic check_abort_word(logic [31:0] status, int state, bit was_aborted, longint write_hi,
                                  longint read_hi, string what);
    logic [31:0] stopped;
    logic [31:0] running;
    logic [31:0] running_swapped;
    logic [31:0] swapped;
    logic [31:0] idle;
    stopped = status_word(updates_seen, 0, 1);
    running = status_word(updates_seen, 1, 0);
    running_swapped = status_word(updates_seen + 1, 1, 0);
    swapped = status_word(updates_seen + 1, 0, 0);
    idle = status_word(updates_seen, 0, was_aborted);
    case (state)
      ABORT_IDLE: begin
        if (status !== idle)
          fail($sformatf("%s: STATUS after the ABORT is %h, expected %h with no update running", what, status, idle));
        else
          abort_words[3]++;
      end
      ABORT_CAPTURE, ABORT_OWN: begin
        if (abort_acts || state == ABORT_OWN) begin
          if (status !== stopped)
            fail($sformatf("%s: STATUS after the ABORT is %h, expected %h (stopped)", what, status, stopped));
          else begin
            abort_words[0]++;
            if (state == ABORT_CAPTURE && read_hi - write_hi > abort_idle_cycles)
              abort_idle_cycles = read_hi - write_hi;
          end
        end else if (status !== running)
          fail($sformatf("%s: STATUS after the ABORT is %h, revision 1.0 expects %h", what, status, running));
        else
          abort_words[1]++;
      end
      default: begin
        if (status === running || status === running_swapped)
          abort_words[1]++;
        else if (status === swapped)
          abort_words[2]++;
        else
          fail($sformatf("%s: STATUS after the ABORT is %h, only %h, %h or %h allowed past the capture",
                         what, status, running, running_swapped, swapped));
      end
    endcase
  endtask

  // STATUS read whose address phase follows the ABORT write at once
  task automatic read_after_abort(longint write_hi, int state, bit was_aborted, string what,
                                  output logic [31:0] status, output longint lo, output longint hi);
    bit error;
    bit cut;
    ahb_transfer_now(0, STATUS, 32'd0, status, error, lo, hi, cut);
    if (error || cut)
      fail($sformatf("%s: STATUS read after the ABORT refused", what));
    else
      check_abort_word(status, state, was_aborted, write_hi, hi, what);
  endtask

  // ABORT write and the STATUS read after it. A write that leaves ENABLE as it was need not be
  // recorded for the stream judge (record clear), which keeps the judge's events in time order
  // while a swap is pending.
  task automatic abort_and_read(logic [31:0] ctrl, int state, bit was_aborted, bit record, string what,
                                output logic [31:0] status, output longint read_lo, output longint read_hi);
    logic [31:0] rdata;
    bit error;
    bit cut;
    longint lo;
    longint hi;
    ahb_transfer(1, CTRL, 3'd2, ctrl, rdata, error, lo, hi, cut);
    if (error || cut) begin
      fail($sformatf("%s: write of %0d to CTRL refused", what, ctrl));
      status = '0;
      read_lo = cycle;
      read_hi = cycle;
      return;
    end
    if (record)
      record_write_event(CTRL, ctrl, lo, hi);
    read_after_abort(hi, state, was_aborted, what, status, read_lo, read_hi);
  endtask

  task automatic report_abort_words(bit all_four);
    $display("STATUS words after an ABORT: %0d stopped, %0d running, %0d swapped, %0d idle",
             abort_words[0], abort_words[1], abort_words[2], abort_words[3]);
    if (abort_idle_cycles >= 0)
      $display("FIGURE abort_idle_cycles %0d", abort_idle_cycles);
    if (all_four && (abort_words[0] == 0 || abort_words[1] == 0 || abort_words[2] == 0 || abort_words[3] == 0))
      fail("not every STATUS word that the interface lists after an ABORT was seen");
  endtask

  // CTRL write whose address phase is sampled at the hclk edge at slot_ps. It takes effect at the
  // slot's cycle plus start_delay, as a START does.
  task automatic ctrl_at_slot(longint slot_ps, logic [31:0] ctrl, string what, output longint hi);
    logic [31:0] rdata;
    bit error;
    bit cut;
    longint lo;
    while (now_ps() < slot_ps - hclk_period_ps / 2)
      @(negedge hclk);
    if (now_ps() != slot_ps - hclk_period_ps / 2)
      fail($sformatf("%s: CTRL slot missed", what));
    ahb_transfer_now(1, CTRL, ctrl, rdata, error, lo, hi, cut);
    if (error || cut)
      fail($sformatf("%s: write of %0d to CTRL at a slot refused", what, ctrl));
    else
      record_write_event(CTRL, ctrl, lo, hi);
    if (lo != edges_before(slot_ps))
      fail($sformatf("%s: CTRL slot sampled at cycle %0d, expected %0d", what, lo, edges_before(slot_ps)));
  endtask

  // START with both streams idle and a STATUS read right after it, which must show the update
  // running. An abort pulse that an earlier update left behind would end it at once.
  task automatic start_quiet(logic [31:0] ctrl, string what);
    logic [31:0] status;
    bit error;
    bit cut;
    longint lo;
    longint hi;
    ahb_transfer(1, CTRL, 3'd2, ctrl, status, error, start_lo, start_done, cut);
    capture_k0 = tx_log.size() + 1;
    if (error || cut) begin
      fail($sformatf("%s: START write refused", what));
      return;
    end
    record_write_event(CTRL, ctrl, start_lo, start_done);
    previous_lo = start_lo;
    ahb_transfer_now(0, STATUS, 32'd0, status, error, lo, hi, cut);
    if (error || cut)
      fail($sformatf("%s: STATUS read after the START refused", what));
    else
      expect_status(status, 1, 0, $sformatf("%s: STATUS right after the START", what));
  endtask

  // Slot calibration
  // Receive beats in every cycle and no transmit beat: a receive beat sampled while ENABLE is set
  // counts as unmatched, from the edge after the one that executes the write, which is also where
  // a START or ABORT of that write takes effect.
  task automatic enable_edge_delay(output int delay);
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint slot_ps;
    longint slot_cycle;
    longint hi;
    int count;
    ahb_read(UNMATCHED, count_before);
    slot_ps = next_slot(cycle + 40);
    slot_cycle = edges_before(slot_ps);
    rx_burst_from = slot_cycle - 10;
    rx_burst_to = slot_cycle + 30;
    ctrl_at_slot(slot_ps, 32'd1, "ENABLE at a slot", hi);
    while (cycle < rx_burst_to + 4)
      @(posedge clk);
    ahb_write(CTRL, 32'd0);
    ahb_read(UNMATCHED, count_after);
    check_counters("ENABLE at a slot");
    // the last beat counted is sampled at edge rx_burst_to + 1, the first at the START edge
    count = int'(count_after - count_before);
    delay = int'(rx_burst_to + 2 - count - slot_cycle);
    $display("ENABLE at the slot: %0d receive beats unmatched, CTRL acts %0d clk edges after its address phase",
             count, delay);
    if (count < 1 || count > 40)
      fail($sformatf("ENABLE at a slot: %0d receive beats unmatched out of 41", count));
  endtask

  // The ENABLE figure, confirmed by two STARTs with the capture rule
  task automatic measure_ctrl_delay(int align);
    bit aborted_seen;
    int delay;
    enable_edge_delay(delay);
    start_delay = delay;
    start_delay_trial(delay, align, aborted_seen);
    if (!aborted_seen)
      fail($sformatf("START at %0d edges after the slot not confirmed", delay));
    start_delay_trial(delay - 1, align, aborted_seen);
    if (aborted_seen)
      fail($sformatf("START at %0d edges after the slot not confirmed", delay - 1));
    ahb_write(CTRL, 32'd0);
  endtask

  // Runs an update that is past its capture to its end with ignored ABORT writes, each with a
  // STATUS read after it: a few in the accumulation and the solve of path 0, the first two with
  // START set as well, then back to back from late in the accumulation of path 1 (F + 13,700 plus
  // shift) through the solve of path 1, the swap and the guard. SINGULAR is loaded only when the
  // solve ends, so reads during the solve of path 0 must show the value from before it. The new
  // bank is read back when read_coefficients is set, otherwise the set is taken as all zero, as
  // a zero burst gives. The stream judge gets the swap only when record_swap is set, for a
  // canceller that is enabled.
  localparam int POLL_DENSE_AFTER_F = 13700;
  localparam int SWAP_WINDOW_MAX = 200;

  task automatic finish_polled(longint f_edge, int shift, bit enable, bit read_coefficients, bit record_swap,
                               CoefSet snapshot, string what, output int set_index);
    longint sparse[5];
    logic [31:0] status;
    logic [31:0] ctrl;
    longint due;
    longint lo;
    longint hi;
    longint before_lo;
    longint after_hi;
    bit swapped;
    bit singular_early;
    int pairs;
    logic [31:0] singular_before;
    logic [31:0] singular_now;
    CoefSet read_set;
    Event ev;
    sparse = '{100, 3000, 7000, 10000, 13000};
    singular_early = 0;
    swapped = 0;
    before_lo = start_lo;
    after_hi = -1;
    pairs = 0;
    set_index = 0;
    forever begin
      due = (pairs < 5) ? f_edge + sparse[pairs] : f_edge + POLL_DENSE_AFTER_F + shift;
      while (cycle < due)
        @(posedge clk);
      // START with the ABORT only well before the guard, where it cannot start the next update
      ctrl = {29'd0, 1'b1, pairs < 2 && cycle < f_edge + 4000, enable};
      abort_and_read(ctrl, ABORT_PAST, 0, 0, what, status, lo, hi);
      if (pairs == 0) begin
        singular_early = cycle < f_edge + 3000;
        ahb_read(SINGULAR, singular_before);
      end else if (singular_early && (pairs == 2 || pairs == 3) && status[31:16] == 16'(updates_seen)) begin
        ahb_read(SINGULAR, singular_now);
        if (singular_now !== singular_before)
          fail($sformatf("%s: SINGULAR reads %h during the solve, %h before it", what, singular_now, singular_before));
      end
      pairs++;
      if (status[31:16] == 16'(updates_seen))
        before_lo = lo;
      else if (!swapped) begin
        swapped = 1;
        after_hi = hi;
      end
      if (swapped && status[0] === 1'b0)
        break;
      if (cycle - f_edge > UPDATE_WATCHDOG_CYCLES) begin
        fail($sformatf("%s: no swap %0d cycles after F", what, cycle - f_edge));
        return;
      end
    end
    updates_seen++;
    expect_status(status, 0, 0, $sformatf("%s: STATUS at the end of the update", what));
    read_set = snapshot.copy();
    read_set.valid = 1;
    if (read_coefficients)
      read_bank(int'(status[2]), read_set);
    swap_sets.push_back(read_set);
    set_index = swap_sets.size() - 1;
    if (record_swap) begin
      if (after_hi - before_lo > SWAP_WINDOW_MAX)
        fail($sformatf("%s: swap bounded only to %0d cycles", what, after_hi - before_lo));
      ev = new();
      ev.kind = EV_SWAP;
      ev.lo = before_lo;
      ev.hi = after_hi;
      ev.value = set_index;
      ev.name = $sformatf("swap of %s", what);
      events.push_back(ev);
    end
    $display("%s: %0d ABORT writes ignored, swap between cycles %0d and %0d (F + %0d to F + %0d)", what, pairs,
             before_lo, after_hi, before_lo - f_edge, after_hi - f_edge);
  endtask

  // Zero burst in consecutive cycles for the update just started: transmit beat k0-1 in trace
  // cycle first, then 256 transmit and receive beats, so F is first + 257. The receive count
  // must lead by ALIGN + 1.
  task automatic zero_burst(longint first);
    burst_zero = 1;
    tx_burst_from = first;
    tx_burst_to = first + 256;
    rx_burst_from = first + 1;
    rx_burst_to = first + 256;
  endtask

  task automatic check_zero_burst(longint f_edge, int align, string what);
    while (cycle < f_edge + 2)
      @(posedge clk);
    burst_zero = 0;
    if (tx_beat_cycle[capture_k0 - 1] + 257 != f_edge || tx_beat_cycle[capture_k0 + 255] + 1 != f_edge ||
        rx_beat_cycle[capture_k0 + align + 255] + 1 != f_edge)
      fail($sformatf("%s: F not at edge %0d as placed", what, f_edge));
  endtask

  // Update on a zero burst placed so that a CTRL write at a slot acts offset edges after F, with
  // a STATUS read right after the write
  task automatic zero_update_abort(int offset, logic [31:0] start_ctrl, logic [31:0] ctrl, int state, int align,
                                   string what, output longint f_edge);
    longint slot_ps;
    longint slot_cycle;
    longint first;
    longint hi;
    longint lo;
    longint read_hi;
    logic [31:0] status;
    set_receive_lead(align + 1);
    slot_ps = next_slot(cycle + 400 + offset);
    slot_cycle = edges_before(slot_ps);
    f_edge = slot_cycle + start_delay - offset;
    first = f_edge - 257;
    start_quiet(start_ctrl, what);
    if (first < cycle + 4)
      fail($sformatf("%s: zero burst placed too early", what));
    zero_burst(first);
    ctrl_at_slot(slot_ps, ctrl, what, hi);
    read_after_abort(hi, state, 0, what, status, lo, read_hi);
    check_zero_burst(f_edge, align, what);
  endtask

  // Full update on a zero burst sent right after the START, polled with ignored ABORTs
  task automatic zero_update_polled(int align, int shift, bit read_coefficients, string what);
    longint first;
    longint f_edge;
    int set_index;
    set_receive_lead(align + 1);
    start_quiet(32'd2, what);
    first = cycle + 8;
    zero_burst(first);
    f_edge = first + 257;
    check_zero_burst(f_edge, align, what);
    finish_polled(f_edge, shift, 0, read_coefficients, 0, config_set, what, set_index);
    expect_read(SINGULAR, 32'hFFFFFFFF, 32'h0000FFFF, {what, ": SINGULAR after a zero burst"});
    if (read_coefficients) begin
      int nonzero;
      nonzero = 0;
      foreach (swap_sets[set_index].cre[p, s, k])
        if (swap_sets[set_index].cre[p][s][k] != 0 || swap_sets[set_index].cim[p][s][k] != 0)
          nonzero++;
      if (nonzero > 0)
        fail($sformatf("%s: %0d coefficients of a zero burst are not zero", what, nonzero));
    end
  endtask

  // Register writes back to back, ENABLE set and then cleared, with receive beats in every cycle
  // and no transmit beat. The receive beats sampled while ENABLE is set count as unmatched, so
  // the count is the number of clk edges between the edges that execute the two writes.
  localparam int SPACING_TRIALS = 24;
  localparam int WRITE_SPACING_MIN = 17;

  task automatic write_spacing();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] rdata;
    bit error;
    bit cut;
    longint lo;
    longint hi;
    int spacing;
    int smallest;
    smallest = 1 << 30;
    for (int trial = 0; trial < SPACING_TRIALS; trial++) begin
      wait_cycles($urandom_range(40, 0));
      ahb_read(UNMATCHED, count_before);
      rx_burst_from = cycle + 2;
      rx_burst_to = cycle + 1000000;
      ahb_write(CTRL, 32'd1);
      ahb_transfer_now(1, CTRL, 32'd0, rdata, error, lo, hi, cut);
      rx_burst_to = cycle;
      if (error || cut)
        fail("second of two writes back to back refused");
      else
        record_write_event(CTRL, 32'd0, lo, hi);
      ahb_read(UNMATCHED, count_after);
      check_counters($sformatf("writes back to back, trial %0d", trial));
      spacing = int'(count_after - count_before);
      if (spacing < smallest)
        smallest = spacing;
      if (spacing < WRITE_SPACING_MIN)
        fail($sformatf("two register writes took effect %0d clk edges apart, specification at least %0d",
                       spacing, WRITE_SPACING_MIN));
    end
    wait_cycles(8);
    $display("FIGURE write_spacing_cycles %0d", smallest);
  endtask

  // CTRL.ABORT at register level: with no update running, together with START, with ENABLE, and
  // at the swap edge and the guard's last edge of a zero update. Both streams are idle, the
  // canceller is disabled and the slot figures come from start_at_abort_edge and
  // start_at_guard_end.
  task automatic abort_registers();
    logic [31:0] status;
    longint lo;
    longint hi;
    longint f_edge;
    int delay;
    int set_index;

    enable_edge_delay(delay);
    if (delay != start_delay)
      fail($sformatf("ENABLE acts %0d clk edges after the slot and START %0d", delay, start_delay));

    // no update running, ABORTED clear
    abort_and_read(32'd4, ABORT_IDLE, 0, 1, "ABORT of 4 with BUSY clear", status, lo, hi);
    expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL after an ABORT of 4");
    abort_and_read(32'd5, ABORT_IDLE, 0, 1, "ABORT of 5 with BUSY clear", status, lo, hi);
    expect_read(CTRL, 32'hFFFFFFFF, 32'd1, "CTRL after an ABORT of 5");

    // START and ABORT in one write: the update starts while idle and stops while its capture waits
    start_quiet(32'd7, "write of 7 with BUSY clear");
    expect_read(CTRL, 32'hFFFFFFFF, 32'd1, "CTRL after a write of 7");
    abort_and_read(32'd7, ABORT_CAPTURE, 0, 1, "write of 7 while the capture waits for beats", status, lo, hi);
    expect_read(CTRL, 32'hFFFFFFFF, 32'd1, "CTRL after a second write of 7");
    if (!abort_acts) begin
      restart_core(0);
      ahb_write(CTRL, 32'd0);
    end else begin
      // ABORTED stays set through ABORTs with no update running
      abort_and_read(32'd5, ABORT_IDLE, 1, 1, "ABORT of 5 after an aborted update", status, lo, hi);
      abort_and_read(32'd4, ABORT_IDLE, 1, 1, "ABORT of 4 after an aborted update", status, lo, hi);
      expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL after an ABORT of 4");
    end

    // ABORT at the swap edge
    if (zero_swap_after_f < 0) begin
      fail("swap edge of a zero update not measured");
      return;
    end
    zero_update_abort(zero_swap_after_f, 32'd2, 32'd4, ABORT_PAST, 0, "ABORT at the swap edge", f_edge);
    finish_polled(f_edge, 0, 0, 0, 0, config_set, "update with an ABORT at its swap edge", set_index);

    // START and ABORT at the guard's last edge, where BUSY clears: both ignored
    zero_update_abort(zero_swap_after_f + 15, 32'd6, 32'd6, ABORT_PAST, 0,
                      "START and ABORT at the guard's last edge", f_edge);
    finish_polled(f_edge, 0, 0, 0, 0, config_set, "update with START and ABORT at its guard's last edge", set_index);
    wait_cycles(200);
    read_status(status, lo, hi);
    expect_status(status, 0, 0, "200 cycles after START and ABORT at the guard's last edge");
    check_counters("CTRL.ABORT at register level");
    report_abort_words(0);
  endtask

  // ABORT writes cut by resets of minimum length in each hclk cycle of the write, during a capture
  // that waits with both streams idle, and an ABORT write as the first access after each reset.
  // A core reset wins, and an ABORT after it acts on no update, so STATUS reads 0 and CTRL holds
  // ENABLE only when that write got OKAY. A write that an hclk reset cuts executes whole or not at
  // all: its ENABLE and its stop go together. A full update follows the last stopped one.
  task automatic abort_resets();
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] control;
    bit error;
    bit cut;
    bit first_error;
    bit first_cut;
    longint lo;
    longint hi;
    longint first_lo;
    longint first_hi;
    int edge_number;
    int set_index;
    string what;

    write_spacing();
    if (!abort_acts) begin
      $display("revision 1.0: ABORT writes cut by resets not run");
      return;
    end
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 9; offset++) begin
        what = $sformatf("ABORT write with a %s reset %0d hclk cycles into it",
                         kind == 0 ? "core" : (kind == 1 ? "hclk" : "core and hclk"), offset);
        start_quiet(32'd2, what);
        fork
          ahb_transfer(1, CTRL, 3'd2, 32'd5, rdata, error, lo, hi, cut);
          begin
            wait_hclk(1 + offset);
            random_delay();
            if (kind != 1)
              core_reset_on();
            if (kind != 0)
              hresetn = 1'b0;
            wait_hclk(16);
            @(posedge hclk);
            #0.1;
            if (kind != 1)
              core_reset_off();
            if (kind != 0)
              hresetn = 1'b1;
          end
        join

        // first access: ABORT at hclk edge 1 to 4 after a core reset alone, at edge 3 after an
        // hclk reset, where the master may start again
        edge_number = (kind == 0) ? 1 + offset % 4 : 3;
        repeat (edge_number - 1)
          @(posedge hclk);
        if (edge_number > 1)
          #0.1;
        if (kind == 1 && offset % 2 == 1) begin
          ahb_transfer_now(0, STATUS, 32'd0, status, first_error, first_lo, first_hi, first_cut);
          ahb_read(CTRL, control);
          if (first_error || first_cut)
            fail($sformatf("%s: STATUS read in the first cycle after the reset refused", what));
          else if (!((status === status_word(updates_seen, 0, 1) && control === 32'd1) ||
                     (status === status_word(updates_seen, 1, 0) && control === 32'd0)))
            fail($sformatf("%s: STATUS %h with CTRL %h, neither the whole write nor none of it", what, status, control));
          if (control === 32'd1)
            record_write_event(CTRL, 32'd5, lo, cycle);
          abort_and_read(32'd5, status[0] ? ABORT_CAPTURE : ABORT_IDLE, 1, 1, {what, ", ABORT after it"},
                         status, lo, hi);
          expect_read(CTRL, 32'hFFFFFFFF, 32'd1, what);
        end else begin
          ahb_transfer_now(1, CTRL, 32'd5, rdata, first_error, first_lo, first_hi, first_cut);
          if (first_cut)
            fail($sformatf("%s: ABORT in the first access after the reset cut", what));
          else if (kind == 0 && edge_number <= 2 && !first_error)
            fail($sformatf("%s: ABORT at hclk edge %0d after the core reset gave OKAY, expected ERROR", what, edge_number));
          else if (kind != 2 && edge_number >= 4 && first_error)
            fail($sformatf("%s: ABORT at hclk edge %0d after the reset gave ERROR", what, edge_number));
          else if (kind == 1 && first_error)
            fail($sformatf("%s: ABORT in the first access after an hclk reset gave ERROR", what));
          if (!first_error)
            record_write_event(CTRL, 32'd5, first_lo, first_hi);
          if (kind == 1) begin
            // stopped by the cut write or by this one; the two words are the same
            read_after_abort(first_hi, ABORT_CAPTURE, 1, {what, ", ABORT after it"}, status, lo, hi);
            expect_read(CTRL, 32'hFFFFFFFF, 32'd1, what);
          end else begin
            updates_seen = 0;
            $display("%s: first access at hclk edge %0d after the reset, %s", what, edge_number,
                     first_error ? "ERROR" : "OKAY");
            expect_read(STATUS, 32'hFFFFFFFF, 32'd0, {what, ", STATUS after the reset and an ABORT"});
            expect_read(CTRL, 32'hFFFFFFFF, first_error ? 32'd0 : 32'd1, {what, ", CTRL after the reset and an ABORT"});
            expect_read(ALIGN, 32'hFFFFFFFF, 32'd0, {what, ", ALIGN after the reset"});
            expect_read(LAMBDA, 32'hFFFFFFFF, 32'd0, {what, ", LAMBDA after the reset"});
          end
        end
        ahb_write(CTRL, 32'd0);
      end

    // a full update after the stopped ones
    config_set = new();
    write_config(config_set);
    ahb_write(CTRL, 32'd1);
    stream_resync(0, 1, 12);
    stream_beats(300);
    run_update(config_set, 0, set_index);
    stream_beats(100);
    stream_drain();
    check_counters("ABORT writes cut by resets");
    report_abort_words(0);
  endtask

  // ABORT at the edges of the capture, on zero bursts with the canceller disabled. Each stopped
  // update is followed by a full one, polled with ignored ABORTs whose back-to-back reads are
  // moved against the swap by a few cycles each time. The ABORTs at F + 3 and E + 3 meet the
  // capture clocked but idle, where an abort pulse would be held until the next START.
  task automatic abort_edges(int align);
    logic [31:0] status;
    longint lo;
    longint hi;
    longint f_edge;
    int set_index;

    if (!abort_acts) begin
      $display("revision 1.0: ABORT at the capture's edges not run");
      return;
    end
    ahb_write(CTRL, 32'd0);
    measure_ctrl_delay(align);
    abort_and_read(32'd4, ABORT_IDLE, 0, 1, "ABORT with no update running", status, lo, hi);

    // receive stream trailing by eight beats at E, so the capture waits for its window
    set_receive_lead(align + 1 - 8);
    start_quiet(32'd2, "capture waiting for its receive window");
    burst_zero = 1;
    tx_burst_from = cycle + 8;
    tx_burst_to = tx_burst_from + 299;
    while (cycle < tx_burst_to + 20)
      @(posedge clk);
    burst_zero = 0;
    abort_and_read(32'd4, ABORT_CAPTURE, 0, 1, "ABORT while the capture waits for its receive window", status, lo, hi);

    zero_update_abort(4, 32'd2, 32'd4, ABORT_PAST, align, "ABORT at F+4", f_edge);
    finish_polled(f_edge, 0, 0, 0, 0, config_set, "update with an ABORT at F+4", set_index);
    abort_beside_own_abort(1, align, "ABORT at E+1, own abort at E+2");
    zero_update_abort(3, 32'd2, 32'd4, ABORT_PAST, align, "ABORT at F+3", f_edge);
    finish_polled(f_edge, 7, 0, 0, 0, config_set, "update with an ABORT at F+3", set_index);
    abort_beside_own_abort(2, align, "ABORT at E+2, own abort at the same edge");
    zero_update_polled(align, 14, 0, "update after an ABORT at E+2");
    abort_beside_own_abort(3, align, "ABORT at E+3, after the own abort");
    zero_update_polled(align, 21, 0, "update after an ABORT at E+3");
    zero_update_abort(1, 32'd2, 32'd4, ABORT_CAPTURE, align, "ABORT at F+1", f_edge);
    zero_update_polled(align, 28, 1, "update after an ABORT at F+1");
    check_counters("ABORT at the capture's edges");
    report_abort_words(1);
  endtask

  // ABORT n edges after E of an update whose own test aborts at E + 2: the receive count leads
  // by ALIGN + 2 when transmit beat k0-1 arrives alone at E.
  task automatic abort_beside_own_abort(int n, int align, string what);
    longint slot_ps;
    longint slot_cycle;
    longint hi;
    longint lo;
    longint read_hi;
    logic [31:0] status;
    set_receive_lead(align + 2);
    start_quiet(32'd2, what);
    slot_ps = next_slot(cycle + 40);
    slot_cycle = edges_before(slot_ps);
    lone_tx_edge = slot_cycle + start_delay - n - 1;
    ctrl_at_slot(slot_ps, 32'd4, what, hi);
    read_after_abort(hi, ABORT_OWN, 0, what, status, lo, read_hi);
    if (!trace_tx_valid[lone_tx_edge] || capture_k0 != tx_log.size())
      fail($sformatf("%s: transmit beat k0-1 not where placed", what));
  endtask

  // Trace cycles from case beat from to case beat beat at the case's spacing
  function automatic longint case_offset(int from, int beat);
    longint offset;
    offset = 0;
    for (int i = from; i < beat; i++)
      offset += case_gap(i);
    return offset;
  endfunction

  // Replays the case's beats from its START beat (k0-1) on, the first in trace cycle first
  task automatic replay_case(longint first, int stop);
    case_next = int'(case_plan[0]);
    case_stop = stop;
    next_case_edge = first;
    case_on = 1;
  endtask

  // Edge F of a case replay that began in trace cycle first: the last receive beat of the window
  function automatic longint case_f_edge(longint first);
    return first + case_offset(int'(case_plan[0]), int'(case_plan[3]) + case_align + 255) + 1;
  endfunction

  task automatic check_case_capture(longint f_edge, string what);
    while (cycle < f_edge + 2)
      @(posedge clk);
    if (tx_log[capture_k0 - 1] !== case_tx[case_plan[0]] || tx_log[capture_k0] !== case_tx[case_plan[3]] ||
        tx_beat_cycle[capture_k0 + 255] >= f_edge || rx_beat_cycle[capture_k0 + case_align + 255] + 1 != f_edge)
      fail($sformatf("%s: the capture window is not the case's, or F is not at edge %0d", what, f_edge));
  endtask

  // Full update on the case's burst, polled with ignored ABORTs and held to the case's
  // coefficients and SINGULAR bit for bit
  task automatic case_update_polled(logic [31:0] start_ctrl, int shift, string what);
    longint first;
    longint f_edge;
    start_quiet(start_ctrl, what);
    first = cycle + 4;
    replay_case(first, int'(case_plan[1]));
    f_edge = case_f_edge(first);
    check_case_capture(f_edge, what);
    finish_case_update(f_edge, shift, what);
  endtask

  task automatic finish_case_update(longint f_edge, int shift, string what);
    int set_index;
    logic [31:0] data;
    finish_polled(f_edge, shift, 1, 1, 1, config_set, what, set_index);
    wait (case_next == case_stop);
    case_on = 0;
    compare_case_coefficients(swap_sets[set_index], what);
    ahb_read(SINGULAR, data);
    if (data !== case_expect[192])
      fail($sformatf("%s: SINGULAR reads %h, model %h", what, data, case_expect[192]));
  endtask

  // The case's burst placed so that a CTRL write at a slot acts offset edges after F
  task automatic case_update_abort(int offset, logic [31:0] ctrl, int state, int stop, string what,
                                   output longint f_edge);
    longint slot_ps;
    longint slot_cycle;
    longint first;
    longint hi;
    longint lo;
    longint read_hi;
    logic [31:0] status;
    slot_ps = next_slot(cycle + case_f_edge(0) + 200 + offset);
    slot_cycle = edges_before(slot_ps);
    f_edge = slot_cycle + start_delay - offset;
    first = f_edge - case_f_edge(0);
    start_quiet(32'd3, what);
    if (first < cycle + 4)
      fail($sformatf("%s: case burst placed too early", what));
    replay_case(first, stop);
    ctrl_at_slot(slot_ps, ctrl, what, hi);
    read_after_abort(hi, state, 0, what, status, lo, read_hi);
    check_case_capture(f_edge, what);
  endtask

  // The canceller goes on across an aborted update with the coefficients that it had. The
  // workload case's burst is replayed from its START beat: a full update that must give the
  // case's coefficients, an ABORT of 5 while the burst is stored, during which the replay goes
  // on and is cancelled with the old set, an ABORT at F + 3 that the update ignores, one of 4 at
  // F + 2 that also disables the canceller, and a last full update. Every full update must give
  // the case's coefficients bit for bit, so neither the stopped capture nor the stopped clearing
  // of its set leaves anything behind.
  task automatic abort_continuity();
    bit ok;
    int pairs;
    int warm;
    int total;
    int beat;
    longint first;
    longint f_edge;
    longint lo;
    longint hi;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] status;
    real rx_power[2];
    real clean_power[2];
    real depth;
    real smallest;

    if (!abort_acts) begin
      $display("revision 1.0: cancellation across a software abort not run");
      return;
    end
    load_case("workload", ok);
    if (!ok)
      return;
    warm = int'(case_plan[0]);
    total = int'(case_plan[2]);

    // the case's registers and snapshot, with the canceller enabled last
    ahb_write(CTRL, 32'd0);
    config_set = new();
    case_align = 0;
    pairs = 0;
    while (pairs < 32 && case_regs[2 * pairs] != '1) begin
      address = case_regs[2 * pairs];
      value = case_regs[2 * pairs + 1];
      if (address[15:0] != CTRL)
        ahb_write(address[15:0], value);
      if (address[15:0] >= THR0 && address[15:0] < THR0 + 16'd28)
        config_set.thr[(address[15:0] - THR0) / 4] = int'(value[15:0]);
      for (int t = 0; t < 8; t++) begin
        if (address[15:0] == SHIFT3)
          config_set.s3[t] = int'(value[4 * t +: 4]);
        if (address[15:0] == SHIFT5)
          config_set.s5[t] = int'(value[4 * t +: 4]);
      end
      if (address[15:0] == ALIGN)
        case_align = int'(value[4:0]);
      if (address[15:0] == LAMBDA)
        lambda_bits = value;
      if (address[15:0] == PIVOT_FLOOR)
        floor_bits = value;
      pairs++;
    end
    measure_ctrl_delay(case_align);
    set_receive_lead(0);
    ahb_write(CTRL, 32'd1);

    case_update_polled(32'd3, 0, "workload case, first update");

    // ABORT of 5 while the burst is stored and the set is being cleared
    start_quiet(32'd3, "workload case, ABORT while the burst is stored");
    first = cycle + 4;
    replay_case(first, total);
    while (cycle < first + 60)
      @(posedge clk);
    abort_and_read(32'd5, ABORT_CAPTURE, 0, 1, "workload case, ABORT of 5 while the burst is stored", status, lo, hi);
    expect_read(CTRL, 32'hFFFFFFFF, 32'd1, "CTRL after an ABORT of 5");
    expect_read(SINGULAR, 32'hFFFFFFFF, case_expect[192], "SINGULAR after an ABORT while the burst is stored");
    expect_banks_unchanged("coefficient banks after an ABORT while the burst is stored");
    wait (case_next == total);
    wait_cycles(12);
    case_on = 0;

    // receive over cleaned power from the first beat whose estimate has its taps from the replay
    beat = 0;
    rx_power = '{0.0, 0.0};
    clean_power = '{0.0, 0.0};
    for (longint at = first; at < cycle; at++)
      if (trace_clean_valid[at]) begin
        if (beat >= case_align + 2 && warm + beat < total)
          for (int q = 0; q < 4; q++) begin
            rx_power[q / 2] += real'(part(case_rx[warm + beat], q)) ** 2;
            clean_power[q / 2] += real'(part(trace_clean_data[at], q)) ** 2;
          end
        beat++;
      end
    if (beat != total - warm)
      fail($sformatf("workload case across an ABORT: %0d cleaned beats for %0d receive beats", beat, total - warm));
    smallest = 1000.0;
    for (int p = 0; p < 2; p++) begin
      depth = (clean_power[p] > 0.0) ? 10.0 * $log10(rx_power[p] / clean_power[p]) : 1000.0;
      $display("workload case across an ABORT: path %0d receive over cleaned power %0.1f dB", p, depth);
      if (depth < smallest)
        smallest = depth;
    end
    $display("FIGURE abort_depth_db %0.1f", smallest);
    if (smallest < depth_limit_db)
      fail($sformatf("cancellation depth across an ABORT %0.1f dB, specification %0.1f dB", smallest, depth_limit_db));

    // ABORT at F + 3: ignored, and the next START must run
    case_update_abort(3, 32'd5, ABORT_PAST, int'(case_plan[1]), "workload case, ABORT at F+3", f_edge);
    finish_case_update(f_edge, 11, "workload case, update with an ABORT at F+3");

    // ABORT of 4 at F + 2: stopped, and the replay goes on uncorrected
    case_update_abort(2, 32'd4, ABORT_CAPTURE, total, "workload case, ABORT of 4 at F+2", f_edge);
    expect_read(CTRL, 32'hFFFFFFFF, 32'd0, "CTRL after an ABORT of 4");
    expect_read(SINGULAR, 32'hFFFFFFFF, case_expect[192], "SINGULAR after an ABORT at F+2");
    wait (case_next == total);
    wait_cycles(12);
    case_on = 0;
    ahb_write(CTRL, 32'd1);

    // START and ABORT in one write with BUSY clear: the update runs
    case_update_polled(32'd7, 17, "workload case, write of 7 after an ABORT at F+2");
    check_counters("workload case across ABORTs");
    check_stream();
    report_abort_words(0);
  endtask

  // Watchdog
  initial begin
    #(190000.0);
    fail("watchdog: run did not finish");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if ($value$plusargs("revision=%s", revision))
      abort_acts = (revision != "1.0");
    else
      abort_acts = 1;
    hclk_period_ns = 2.5;
    depth_limit_db = 25.0;
    void'($urandom(seed));
    failures = 0;

    trace_tx_valid = new[TRACE_CYCLES];
    trace_tx_data = new[TRACE_CYCLES];
    trace_rx_valid = new[TRACE_CYCLES];
    trace_rx_data = new[TRACE_CYCLES];
    trace_clean_valid = new[TRACE_CYCLES];
    trace_clean_data = new[TRACE_CYCLES];
    trace_pim = new[TRACE_CYCLES];
    trace_noise = new[TRACE_CYCLES];
    trace_pim_known = new[TRACE_CYCLES];
    empty_set = new();
    swap_sets.push_back(empty_set);

    injector = new();
    inject_set = new();
    config_set = new();
    lambda_bits = 32'd0;
    floor_bits = 32'h3F800000;
    flood_on = 0;
    gen_on = 0;
    gen_hold = 0;
    gen_extra_gap = 0;
    gen_overrun_offset = 0;
    overrun_edge = -1;
    gen_late_every = 0;
    gen_fillers = 0;
    gen_beats = 0;
    last_rx_edge = 0;
    noise_amplitude = 3;
    amplitude_min = 0.004;
    amplitude_max = 0.55;
    tone = 0;
    stimulus = STIM_LOG_UNIFORM;
    gen_sample = 0;
    case_on = 0;
    case_next = 0;
    case_stop = 0;
    next_case_edge = 0;
    case_gap_numerator = 4;
    case_gap_denominator = 1;
    capture_k0 = 0;
    tone_phase = 0.0;
    tone_step = 0.3;
    tone_amplitude = 32767.0;
    random_idle_data = 1;
    ahb_checks_on = 0;
    ahb_timeout_hclk = 200;
    updates_seen = 0;
    check_from = 12;
    depth_lo = 0;
    depth_hi = 0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    tx_tvalid = 1'b0;
    rx_tvalid = 1'b0;
    tx_tdata = '0;
    rx_tdata = '0;
    hresetn_low_edges = 0;
    ahb_data_phase = 0;
    ahb_error_first = 0;
    abort_words = '{0, 0, 0, 0};
    abort_idle_cycles = -1;
    burst_zero = 0;

    $display("run %s seed %0d clk %0.3f ns, revision %s", test_name, seed, period_ns, abort_acts ? "1.1" : "1.0");
    power_up();
    selected = 0;
    case (test_name)
      "workload": selected = 1;
      "stream": selected = 2;
      "swap": selected = 3;
      "core_reset": selected = 4;
      "reset_ahb": selected = 5;
      "tone": selected = 6;
      "singular": selected = 7;
      "registers": selected = 8;
      "worstcase": selected = 9;
      "continuity": selected = 10;
      "recapture": selected = 11;
      "grid": selected = 12;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    wait (run_done);
    finish_run();
  end

  // Each run in its own process keeps the built bench small
  int selected;
  bit run_done;
  initial begin
    wait (selected == 1);
    run_workload();
    run_done = 1;
  end
  initial begin
    wait (selected == 2);
    run_stream();
    run_done = 1;
  end
  initial begin
    wait (selected == 3);
    run_swap();
    run_done = 1;
  end
  initial begin
    wait (selected == 4);
    run_core_reset();
    run_done = 1;
  end
  initial begin
    wait (selected == 5);
    run_reset_ahb();
    run_done = 1;
  end
  initial begin
    wait (selected == 6);
    run_tone();
    run_done = 1;
  end
  initial begin
    wait (selected == 7);
    run_singular();
    run_done = 1;
  end
  initial begin
    wait (selected == 8);
    run_registers();
    run_done = 1;
  end
  initial begin
    wait (selected == 9);
    run_worstcase();
    run_done = 1;
  end
  initial begin
    wait (selected == 10);
    run_continuity();
    run_done = 1;
  end
  initial begin
    wait (selected == 11);
    run_recapture();
    run_done = 1;
  end
  initial begin
    wait (selected == 12);
    run_grid();
    run_done = 1;
  end

endmodule
