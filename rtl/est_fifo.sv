// Estimate FIFO of the canceller: 32 entries of {beat number mod 64, valid,
// estimate} in push order, with live bits and a write pointer. The lookup for
// a receive beat runs in the cycle before that beat is sampled and is kept as a
// pending discard mask, which is applied one cycle later only if the beat came.
// An entry pushed at the edge that samples a receive beat is not seen by it,
// a push into a full FIFO overwrites the oldest entry, and every cycle with the
// canceller disabled empties the FIFO.
module est_fifo (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [5:0]  push_num,
  input  logic        push_valid,
  input  logic [63:0] push_est,

  input  logic        beat_taken,
  input  logic [5:0]  look_num,
  input  logic        look_enable,

  output logic        match_enable,
  output logic        match_hit,
  output logic [63:0] match_est
);

  localparam int DEPTH = 32;

  logic [DEPTH-1:0]       live;
  logic [4:0]             write_slot;
  logic [DEPTH-1:0][5:0]  entry_num;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][63:0] entry_est;
  logic [DEPTH-1:0]       pending_clear;

  // State after the previous lookup: its discards count if the receive beat
  // came, and a disabled cycle flushes every landed entry whether or not it came.
  logic [DEPTH-1:0] live_now;

  assign live_now = live & ~((beat_taken | !match_enable) ? pending_clear : '0);

  // per-entry compare against the receive beat's transmit number
  logic [DEPTH-1:0] older;
  logic [DEPTH-1:0] keep;
  logic [DEPTH-1:0] same_number;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [5:0] distance;
      distance = look_num - entry_num[i];
      older[i] = live_now[i] & (distance != 6'd0) & !distance[5];
      same_number[i] = (distance == 6'd0) & entry_valid[i];
    end
  end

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

  logic        hit;
  logic [63:0] grant_est;

  always_comb begin
    grant_est = '0;
    for (int i = 0; i < DEPTH; i++) begin
      grant_est = grant_est | (grant[i] ? entry_est[i] : 64'd0);
    end
  end

  assign hit = |(grant & same_number);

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
      match_est <= (look_enable & hit) ? grant_est : '0;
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
