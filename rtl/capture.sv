// Capture of one burst for an update: 256 transmit beats from k0 and 256
// receive beats from k0 + ALIGN, one beat per buffer address. k0 is the second
// transmit beat seen after the start pulse, so it is known one beat ahead. A
// receive count already past k0 + ALIGN at that point means the window was
// missed, and the capture aborts instead of filling the buffer in part. A stop
// pulse from software ends a busy capture with the same abort. Writes
// go through one register stage to the buffers, which run on the free clock and
// serve the lanes' read port once the capture is done.
module capture (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst,

  input  logic        start,
  input  logic        stop,
  input  logic [4:0]  align,
  output logic        done,
  output logic        abort,
  output logic        busy,

  input  logic        tx_beat_valid,
  input  logic [63:0] tx_beat_data,
  input  logic [15:0] tx_beat_num,
  input  logic        rx_beat_valid,
  input  logic [63:0] rx_beat_data,
  input  logic [15:0] rx_beat_num,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_tx,
  output logic [63:0] rd_rx
);

  logic        first_seen;
  logic [15:0] rx_first;
  logic [4:0]  align_start;
  logic [7:0]  tx_next;
  logic        tx_complete;
  logic        rx_complete;
  logic        rx_started;

  // beat selection
  logic        tx_take;
  logic        rx_take;
  logic        rx_missed;
  logic [15:0] rx_offset;

  // The receive count is the number of the next receive beat when no beat is valid. Before
  // the window starts, an offset in the lower half of the 16-bit range therefore means that
  // beat k0 + ALIGN has already gone by. Once the first beat is taken the count steps with
  // every beat, so the rest of the window follows without a gap.
  assign tx_take = busy & first_seen & !tx_complete & tx_beat_valid;
  assign rx_offset = rx_beat_num - rx_first;
  assign rx_take = busy & first_seen & !rx_complete & rx_beat_valid & (rx_started | rx_offset == 16'd0);
  assign rx_missed = busy & first_seen & !rx_started & !rx_offset[15] & (rx_offset != 16'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      abort <= 1'b0;
      first_seen <= 1'b0;
      tx_complete <= 1'b0;
      rx_complete <= 1'b0;
      rx_started <= 1'b0;
      tx_next <= '0;
    end else begin
      done <= 1'b0;
      abort <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        first_seen <= 1'b0;
        tx_complete <= 1'b0;
        rx_complete <= 1'b0;
        rx_started <= 1'b0;
        tx_next <= '0;
      end else if (rx_missed) begin
        busy <= 1'b0;
        abort <= 1'b1;
      end else if (busy) begin
        if (!first_seen && tx_beat_valid) begin
          first_seen <= 1'b1;
        end
        if (tx_take) begin
          tx_next <= tx_next + 8'd1;
          if (tx_next == 8'd255) begin
            tx_complete <= 1'b1;
          end
        end
        if (rx_take) begin
          rx_started <= 1'b1;
        end
        if (rx_take && rx_offset[7:0] == 8'd255) begin
          rx_complete <= 1'b1;
        end
        if (tx_complete && rx_complete) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        // A stop ends the capture without its done pulse, even at its last edge. It acts only
        // while busy: an abort pulse at an idle edge would be held by the stopped clock.
        if (stop) begin
          busy <= 1'b0;
          done <= 1'b0;
          abort <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      align_start <= align;
    end
    if (busy && !first_seen && tx_beat_valid) begin
      rx_first <= tx_beat_num + 16'd1 + 16'(align_start);
    end
  end

  // write register stage
  logic        tx_write;
  logic [7:0]  tx_write_addr;
  logic [63:0] tx_write_data;
  logic        rx_write;
  logic [7:0]  rx_write_addr;
  logic [63:0] rx_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_write <= 1'b0;
      rx_write <= 1'b0;
    end else begin
      tx_write <= tx_take;
      rx_write <= rx_take;
    end
    tx_write_addr <= tx_next;
    tx_write_data <= tx_beat_data;
    rx_write_addr <= rx_offset[7:0];
    rx_write_data <= rx_beat_data;
  end

  // buffers, a pending write wins over a lane read
  cap_buf tx_buffer (
    .clk  (clk_free),
    .ce   (tx_write | rd_en),
    .we   (tx_write),
    .addr (tx_write ? tx_write_addr : rd_addr),
    .wdata(tx_write_data),
    .rdata(rd_tx)
  );

  cap_buf rx_buffer (
    .clk  (clk_free),
    .ce   (rx_write | rd_en),
    .we   (rx_write),
    .addr (rx_write ? rx_write_addr : rd_addr),
    .wdata(rx_write_data),
    .rdata(rd_rx)
  );

endmodule
