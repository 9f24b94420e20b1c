// Control, status and configuration registers, and the core half of the AHB handshake.
// A rising edge of the synchronized request copies the held address and write data, the
// access is decoded and executed in the next cycle, and the result is held for the hclk side
// while the acknowledge level is high. Coefficient reads wait for a free cycle of their bank.
module regs (
  input  logic         clk,
  input  logic         rst,

  // request from the hclk side, not yet synchronized
  input  logic         req,
  input  logic [15:2]  req_addr,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,

  // control and configuration
  output logic         enable,
  output logic         start,
  output logic         stop,
  output logic [4:0]   align,
  output logic [31:0]  lambda,
  output logic [31:0]  floor,
  output logic [31:0]  s3,
  output logic [31:0]  s5,
  output logic [111:0] thr,

  // status
  input  logic         busy,
  input  logic         coef_valid,
  input  logic         active_bank,
  input  logic         next_set,
  input  logic         aborted,
  input  logic [15:0]  updates,
  input  logic         unmatched_inc,
  input  logic         overrun_inc,
  input  logic         singular_load,
  input  logic [15:0]  singular,

  // coefficient readback
  output logic         rb_req,
  output logic         rb_bank,
  output logic [3:0]   rb_addr,
  input  logic         rb_ack,
  input  logic [255:0] rb_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;
  localparam logic [1:0] READBACK = 2'd2;

  logic [1:0]  phase;
  logic        req_sync;
  logic        req_last;
  logic [15:2] addr;
  logic        write;
  logic [31:0] wdata;
  logic [31:0] unmatched;
  logic [31:0] overrun;
  logic [15:0] singular_bits;

  // Request edge
  // The history resets high, so a request that is still high when reset ends is not new.
  sync_bit u_sync_req (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      req_last <= 1'b1;
    end else begin
      req_last <= req_sync;
    end
  end

  // Copy of the held fields
  always_ff @(posedge clk) begin
    if (phase == IDLE && req_sync && !req_last && !ack) begin
      addr <= req_addr;
      write <= req_write;
      wdata <= req_wdata;
    end
  end

  // Address decode
  logic       coef_window;
  logic [3:0] word;
  logic       reg_window;
  logic       readable;
  logic       writable;

  assign coef_window = addr[15:11] == 5'b00010;
  assign reg_window = addr[15:7] == 9'd0;
  assign word = addr[5:2];

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    if (reg_window && !addr[6]) begin
      readable = (!addr[5] && word != 4'd7) || (addr[5] && word != 4'd15);
      writable = readable && word != 4'd1;
    end
    if (reg_window && addr[6]) begin
      readable = word <= 4'd2;
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (!addr[6] && !addr[5]) begin
      case (word[2:0])
        3'd0: read_data = {31'd0, enable};
        3'd1: read_data = {updates, 11'd0, aborted, next_set, active_bank, coef_valid, busy};
        3'd2: read_data = {27'd0, align};
        3'd3: read_data = lambda;
        3'd4: read_data = floor;
        3'd5: read_data = s3;
        3'd6: read_data = s5;
        default: read_data = '0;
      endcase
    end
    if (!addr[6] && addr[5] && word[2:0] != 3'd7) begin
      read_data = {16'd0, thr[16 * word[2:0] +: 16]};
    end
    if (addr[6]) begin
      case (word[1:0])
        2'd0: read_data = unmatched;
        2'd1: read_data = overrun;
        default: read_data = {16'd0, singular_bits};
      endcase
    end
  end

  // Coefficient field
  // addr[5:2] = {k, part}; k = 6 and 7 lie past the six coefficients and read zero.
  logic [19:0] field;

  always_comb begin
    field = '0;
    for (int i = 0; i < 12; i++) begin
      if (word == 4'(i)) begin
        field = rb_data[20 * i +: 20];
      end
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      ack <= 1'b0;
      rb_req <= 1'b0;
      start <= 1'b0;
      stop <= 1'b0;
      enable <= 1'b0;
      align <= '0;
      lambda <= '0;
      floor <= 32'h3F80_0000;
      s3 <= '0;
      s5 <= '0;
      thr <= {7{16'hFFFF}};
    end else begin
      start <= 1'b0;
      stop <= 1'b0;

      if (ack && !req_sync) begin
        ack <= 1'b0;
      end

      case (phase)
        IDLE: begin
          if (req_sync && !req_last && !ack) begin
            phase <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!write && coef_window) begin
            rb_req <= 1'b1;
            phase <= READBACK;
          end else begin
            ack <= 1'b1;
            phase <= IDLE;
          end

          if (write && writable) begin
            if (!addr[5]) begin
              case (word[2:0])
                3'd0: begin
                  enable <= wdata[0];
                  start <= wdata[1];
                  stop <= wdata[2];
                end
                3'd2: begin
                  if (!enable) begin
                    align <= wdata[4:0];
                  end
                end
                3'd3: lambda <= wdata;
                3'd4: floor <= wdata;
                3'd5: s3 <= wdata;
                3'd6: s5 <= wdata;
                default: ;
              endcase
            end else begin
              // a constant part-select per threshold: Yosys drops variable-index writes here
              for (int k = 0; k < 7; k++) begin
                if (word[2:0] == 3'(k)) begin
                  thr[16 * k +: 16] <= wdata[15:0];
                end
              end
            end
          end
        end

        READBACK: begin
          if (rb_ack) begin
            rb_req <= 1'b0;
            ack <= 1'b1;
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign rb_bank = addr[10];
  assign rb_addr = addr[9:6];

  // Response held for the hclk side
  always_ff @(posedge clk) begin
    if (phase == EXECUTE && !(!write && coef_window)) begin
      ack_rdata <= read_data;
      ack_error <= write ? !writable : !readable;
    end
    if (phase == READBACK && rb_ack) begin
      ack_rdata <= {{12{field[19]}}, field};
      ack_error <= 1'b0;
    end
  end

  // Status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      unmatched <= '0;
      overrun <= '0;
      singular_bits <= '0;
    end else begin
      if (unmatched_inc) begin
        unmatched <= unmatched + 32'd1;
      end
      if (overrun_inc) begin
        overrun <= overrun + 32'd1;
      end
      if (singular_load) begin
        singular_bits <= singular;
      end
    end
  end

endmodule
