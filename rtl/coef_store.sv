// Active and shadow coefficient banks with the active-bank pointer.
// Each bank serves one access per cycle: a canceller read first, then a solver write to the
// shadow bank, then an AHB readback, which waits for a free cycle of its bank. The pointer
// flips at the swap edge, and a bank reads back as zero until it has been made active once.
module coef_store (
  input  logic         clk,
  input  logic         rst,

  // canceller read
  input  logic         rd_en,
  input  logic         rd_bank,
  input  logic [3:0]   rd_addr,
  output logic [255:0] rd_data,

  // solver write to the shadow bank
  input  logic         wr_en,
  input  logic [3:0]   wr_addr,
  input  logic [255:0] wr_data,

  // AHB readback
  input  logic         rb_req,
  input  logic         rb_bank,
  input  logic [3:0]   rb_addr,
  output logic         rb_ack,
  output logic [255:0] rb_data,

  input  logic         swap,
  output logic         active_bank,
  output logic         coef_valid
);

  logic [1:0]   cancel_hit;
  logic [1:0]   write_hit;
  logic [1:0]   readback_hit;
  logic [1:0]   ce;
  logic [5:0]   bank_addr [2];
  logic [255:0] bank_rdata [2];
  logic [1:0]   bank_valid;
  logic         rd_bank_last;
  logic         rb_bank_last;

  // Per-bank priority
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cancel_hit[b] = rd_en && (rd_bank == 1'(b));
      write_hit[b] = wr_en && (active_bank != 1'(b)) && !cancel_hit[b];
      readback_hit[b] = rb_req && !rb_ack && (rb_bank == 1'(b)) && !cancel_hit[b] && !write_hit[b];
      ce[b] = cancel_hit[b] || write_hit[b] || readback_hit[b];
      if (cancel_hit[b]) begin
        bank_addr[b] = {2'b00, rd_addr};
      end else if (write_hit[b]) begin
        bank_addr[b] = {2'b00, wr_addr};
      end else begin
        bank_addr[b] = {2'b00, rb_addr};
      end
    end
  end

  coef_bank u_coef_bank0 (
    .clk(clk),
    .ce(ce[0]),
    .we(write_hit[0]),
    .addr(bank_addr[0]),
    .wdata(wr_data),
    .rdata(bank_rdata[0])
  );

  coef_bank u_coef_bank1 (
    .clk(clk),
    .ce(ce[1]),
    .we(write_hit[1]),
    .addr(bank_addr[1]),
    .wdata(wr_data),
    .rdata(bank_rdata[1])
  );

  // Read data return
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_bank_last <= rd_bank;
    end
    if (readback_hit != 2'b00) begin
      rb_bank_last <= rb_bank;
    end
  end

  assign rd_data = rd_bank_last ? bank_rdata[1] : bank_rdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_ack <= 1'b0;
    end else begin
      rb_ack <= readback_hit != 2'b00;
    end
  end

  // Readback data is valid in the cycle of rb_ack only
  assign rb_data = bank_valid[rb_bank_last] ? bank_rdata[rb_bank_last] : '0;

  // Active-bank pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      active_bank <= 1'b0;
      coef_valid <= 1'b0;
      bank_valid <= 2'b00;
    end else if (swap) begin
      active_bank <= !active_bank;
      coef_valid <= 1'b1;
      bank_valid[!active_bank] <= 1'b1;
    end
  end

endmodule
