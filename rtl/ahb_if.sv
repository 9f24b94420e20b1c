// AHB-Lite slave on hclk and the hclk half of the register request handshake.
// An access that is well formed is held in address, direction and write data registers and
// offered to the core by a request level; the data phase stalls until the synchronized
// acknowledge returns with read data and response. Byte and halfword accesses, unaligned
// addresses and any access while the core is in reset end with the two-cycle ERROR response.
// A write's data word is taken at the first data-phase edge and offered to the core only once
// the bus reset synchronizer shows that hresetn was still high at that edge.
module ahb_if (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        core_rst,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // request to the core
  output logic        req,
  output logic [15:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,

  // acknowledge from the core, not yet synchronized
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // State bits are the response outputs: {hresp, hreadyout}
  localparam logic [1:0] WAIT  = 2'b00;
  localparam logic [1:0] READY = 2'b01;
  localparam logic [1:0] ERROR_FIRST = 2'b10;
  localparam logic [1:0] ERROR_LAST  = 2'b11;

  logic [1:0]  state;
  logic        ack_sync;
  logic        take;
  logic        malformed;
  logic        load;
  logic [15:2] addr_phase;
  logic        write_phase;
  logic [31:0] wdata_phase;
  logic [1:0]  data_edges;
  logic        data_settled;

  sync_bit u_sync_ack (
    .clk(hclk),
    .d(ack),
    .q(ack_sync)
  );

  assign hreadyout = state[0];
  assign hresp = state[1];

  // Address phase
  assign take = hsel && hready && htrans[1] && state[0];
  assign malformed = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || core_rst;

  always_ff @(posedge hclk) begin
    if (take) begin
      addr_phase <= haddr[15:2];
      write_phase <= hwrite;
    end
  end

  // Write data
  // A master in reset may drive anything on hwdata from the fall of hresetn, and the fall
  // reaches hrst two edges late. The word is therefore held from the first data-phase edge,
  // and a write waits for two more edges, after which a clear hrst means that hresetn was high
  // when the word was taken.
  always_ff @(posedge hclk) begin
    if (state == WAIT && data_edges == 2'b00) begin
      wdata_phase <= hwdata;
    end
  end

  assign data_settled = data_edges[1] || !write_phase;

  // Held request fields
  // They load only while request and acknowledge are both low and never reset, so the core
  // never sees them change under a request level it may still be acting on.
  assign load = (state == WAIT) && data_settled && !req && !ack_sync && !core_rst && !hrst;

  always_ff @(posedge hclk) begin
    if (load) begin
      req_addr <= addr_phase;
      req_write <= write_phase;
      req_wdata <= wdata_phase;
    end
  end

  // Transfer sequence
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= READY;
      req <= 1'b0;
      hrdata <= '0;
      data_edges <= '0;
    end else begin
      data_edges <= (state == WAIT) ? {data_edges[0], 1'b1} : 2'b00;
      case (state)
        WAIT: begin
          if (core_rst) begin
            state <= ERROR_FIRST;
            req <= 1'b0;
          end else if (req && ack_sync) begin
            state <= ack_error ? ERROR_FIRST : READY;
            req <= 1'b0;
            hrdata <= ack_rdata;
          end else if (load) begin
            req <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          if (take) begin
            state <= malformed ? ERROR_FIRST : WAIT;
          end else begin
            state <= READY;
          end
        end
      endcase
    end
  end

endmodule
