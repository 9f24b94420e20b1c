// Estimate FIFO of the canceller: 32 entries of {16-bit beat number, valid,
// estimate} in push order, with live bits and a write pointer. The lookup for
// a receive beat runs in the cycle before that beat is sampled and is kept as a
// pending discard mask, which is applied one cycle later only if the beat came.
// Each entry's age and match flags against the look number and the number after
// it are registered a cycle early, so the lookup starts from flops. An entry is
// older than the look number when their distance modulo 2^16 is 1 to 32767.
// An entry pushed at the edge that samples a receive beat is not seen by it,
// a push into a full FIFO overwrites the oldest entry, and every cycle with the
// canceller disabled empties the FIFO.
module est_fifo (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [15:0] push_num,
  input  logic        push_valid,
  input  logic [63:0] push_est,

  input  logic        beat_taken,
  input  logic [15:0] look_base_next,
  input  logic        look_step,
  input  logic        look_enable,

  output logic        match_enable,
  output logic        match_hit,
  output logic [63:0] match_est
);

  localparam int DEPTH = 32;

  logic [DEPTH-1:0]       live;
  logic [4:0]             write_slot;
  logic [DEPTH-1:0][15:0] entry_num;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][63:0] entry_est;
  logic [DEPTH-1:0]       pending_clear;

  // State after the previous lookup: its discards count if the receive beat
  // came, and a disabled cycle flushes every landed entry whether or not it came.
  logic [DEPTH-1:0] live_now;

  assign live_now = live & ~((beat_taken | !match_enable) ? pending_clear : '0);

  // Age and match flags for the next cycle, against the look base and base + 1.
  // The receive count adds look_step to the base at the lookup.
  logic [DEPTH-1:0] older_base;
  logic [DEPTH-1:0] older_step;
  logic [DEPTH-1:0] same_base;
  logic [DEPTH-1:0] same_step;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [15:0] number;
      logic        number_valid;
      logic [15:0] distance_base;
      logic [15:0] distance_step;
      number = (push && (write_slot == 5'(i))) ? push_num : entry_num[i];
      number_valid = (push && (write_slot == 5'(i))) ? push_valid : entry_valid[i];
      distance_base = look_base_next - number;
      distance_step = look_base_next + 16'd1 - number;
      older_base[i] <= (distance_base != 16'd0) & !distance_base[15];
      older_step[i] <= (distance_step != 16'd0) & !distance_step[15];
      same_base[i] <= (distance_base == 16'd0) & number_valid;
      same_step[i] <= (distance_step == 16'd0) & number_valid;
    end
  end

  logic [DEPTH-1:0] older;
  logic [DEPTH-1:0] keep;
  logic [DEPTH-1:0] same_number;

  assign older = live_now & (look_step ? older_step : older_base);
  assign same_number = look_step ? same_step : same_base;

  assign keep = live_now & ~older;

  // first kept entry from the oldest one
  logic [2*DEPTH-1:0] from_oldest;
  logic [2*DEPTH-1:0] request;
  logic [2*DEPTH-1:0] seen;
  logic [2*DEPTH-1:0] first;
  logic [2*DEPTH-1:0] ahead;
  logic [DEPTH-1:0]   grant;
  logic [DEPTH-1:0]   discard;

  assign from_oldest = ~((64'd1 << write_slot) - 64'd1);
  assign request = {keep, keep} & from_oldest;

  // prefix OR, log depth
  always_comb begin
    seen = request;
    for (int step = 1; step < 2 * DEPTH; step = step * 2) begin
      seen = seen | (seen << step);
    end
  end

  assign first = request & ~(seen << 1);
  assign ahead = from_oldest & ~seen;
  assign grant = first[DEPTH-1:0] | first[2*DEPTH-1:DEPTH];
  assign discard = (ahead[DEPTH-1:0] | ahead[2*DEPTH-1:DEPTH]) & live_now;

  // The granted entry is read only when it matches, so the estimate mux needs
  // no hit gate behind it.
  logic             hit;
  logic [DEPTH-1:0] read_select;
  logic [63:0]      match_est_next;

  assign read_select = grant & same_number & {DEPTH{look_enable}};
  assign hit = |(grant & same_number);

  always_comb begin
    match_est_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      match_est_next = match_est_next | (read_select[i] ? entry_est[i] : 64'd0);
    end
  end

  // lookup result and pending discards
  logic [DEPTH-1:0] clear_mask;
  logic [DEPTH-1:0] push_slot;

  assign clear_mask = look_enable ? (discard | (hit ? grant : '0)) : live_now;
  assign push_slot = push ? (32'd1 << write_slot) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      write_slot <= '0;
      pending_clear <= '0;
      match_enable <= 1'b0;
      match_hit <= 1'b0;
      match_est <= '0;
    end else begin
      live <= live_now | push_slot;
      write_slot <= write_slot + 5'(push);
      pending_clear <= clear_mask & ~push_slot;
      match_enable <= look_enable;
      match_hit <= look_enable & hit;
      match_est <= match_est_next;
    end
  end

  // entry storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_num[write_slot] <= push_num;
      entry_valid[write_slot] <= push_valid;
      entry_est[write_slot] <= push_est;
    end
  end

endmodule
