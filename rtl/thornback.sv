// Thornback PIM canceller top: the canceller datapath, the adaptation engine and the AHB port.
// The canceller runs on clk all the time; capture, lanes and solver run on gated copies of clk
// only during an update. The eight accumulator banks are shared by the set clearing, the lanes
// and the solver through the multiplexers below, which pick the banks of the set in use.
module thornback #(
  parameter int ACC_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [63:0] tx_tdata,
  input  logic        tx_tvalid,
  input  logic [63:0] rx_tdata,
  input  logic        rx_tvalid,
  output logic [63:0] clean_tdata,
  output logic        clean_tvalid,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset synchronizers
  logic rst_n_sync;
  logic rst;
  logic hresetn_sync;
  logic hrst;
  logic core_rst_n_hclk;
  logic core_rst_hclk;

  sync_bit u_sync_rst (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  sync_bit u_sync_hrst (
    .clk(hclk),
    .d(hresetn),
    .q(hresetn_sync)
  );

  sync_bit u_sync_core_rst (
    .clk(hclk),
    .d(rst_n_sync),
    .q(core_rst_n_hclk)
  );

  assign rst = !rst_n_sync;
  assign hrst = !hresetn_sync;
  assign core_rst_hclk = !core_rst_n_hclk;

  // AHB crossing
  logic        req;
  logic [15:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  ahb_if u_ahb_if (
    .hclk(hclk),
    .hrst(hrst),
    .core_rst(core_rst_hclk),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error)
  );

  // Registers
  logic         enable;
  logic         update_start;
  logic         update_stop;
  logic [4:0]   align;
  logic [31:0]  lambda;
  logic [31:0]  floor;
  logic [31:0]  s3;
  logic [31:0]  s5;
  logic [111:0] thr;
  logic         busy;
  logic         coef_valid;
  logic         active_bank;
  logic         set;
  logic         aborted;
  logic [15:0]  updates;
  logic         unmatched_inc;
  logic         overrun_inc;
  logic         solver_done;
  logic [15:0]  singular;
  logic         rb_req;
  logic         rb_bank;
  logic [3:0]   rb_addr;
  logic         rb_ack;
  logic [255:0] rb_data;

  regs u_regs (
    .clk(clk),
    .rst(rst),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .enable(enable),
    .start(update_start),
    .stop(update_stop),
    .align(align),
    .lambda(lambda),
    .floor(floor),
    .s3(s3),
    .s5(s5),
    .thr(thr),
    .busy(busy),
    .coef_valid(coef_valid),
    .active_bank(active_bank),
    .next_set(set),
    .aborted(aborted),
    .updates(updates),
    .unmatched_inc(unmatched_inc),
    .overrun_inc(overrun_inc),
    .singular_load(solver_done),
    .singular(singular),
    .rb_req(rb_req),
    .rb_bank(rb_bank),
    .rb_addr(rb_addr),
    .rb_ack(rb_ack),
    .rb_data(rb_data)
  );

  // Update sequencer
  logic [111:0]         snap_thr;
  logic [31:0]          snap_s3;
  logic [31:0]          snap_s5;
  logic                 capture_start;
  logic                 capture_done;
  logic                 capture_abort;
  logic                 capture_enable;
  logic                 clear_wen;
  logic [6:0]           clear_addr;
  logic                 lane_start;
  logic [ACC_LANES-1:0] lane_done;
  logic [ACC_LANES-1:0] lane_path0_done;
  logic [ACC_LANES-1:0] lane_enable;
  logic                 solver_start;
  logic                 path1_ready;
  logic                 solver_enable;
  logic                 swap;

  update_ctrl #(
    .ACC_LANES(ACC_LANES)
  ) u_update_ctrl (
    .clk(clk),
    .rst(rst),
    .start(update_start),
    .thr(thr),
    .s3(s3),
    .s5(s5),
    .snap_thr(snap_thr),
    .snap_s3(snap_s3),
    .snap_s5(snap_s5),
    .capture_start(capture_start),
    .capture_done(capture_done),
    .capture_abort(capture_abort),
    .capture_enable(capture_enable),
    .clear_wen(clear_wen),
    .clear_addr(clear_addr),
    .set(set),
    .lane_start(lane_start),
    .lane_done(lane_done),
    .lane_path0_done(lane_path0_done),
    .lane_enable(lane_enable),
    .solver_start(solver_start),
    .path1_ready(path1_ready),
    .solver_done(solver_done),
    .solver_enable(solver_enable),
    .swap(swap),
    .busy(busy),
    .aborted(aborted),
    .updates(updates)
  );

  // Canceller
  logic         coef_rd_en;
  logic         coef_rd_bank;
  logic [3:0]   coef_rd_addr;
  logic [255:0] coef_rd_data;
  logic         tx_beat_valid;
  logic [63:0]  tx_beat_data;
  logic [15:0]  tx_beat_num;
  logic         rx_beat_valid;
  logic [63:0]  rx_beat_data;
  logic [15:0]  rx_beat_num;

  canceller u_canceller (
    .clk(clk),
    .rst(rst),
    .tx_tdata(tx_tdata),
    .tx_tvalid(tx_tvalid),
    .rx_tdata(rx_tdata),
    .rx_tvalid(rx_tvalid),
    .clean_tdata(clean_tdata),
    .clean_tvalid(clean_tvalid),
    .enable(enable),
    .align(align),
    .active_bank(active_bank),
    .coef_valid(coef_valid),
    .swap(swap),
    .swap_thr(snap_thr),
    .swap_s3(snap_s3),
    .swap_s5(snap_s5),
    .coef_rd_en(coef_rd_en),
    .coef_rd_bank(coef_rd_bank),
    .coef_rd_addr(coef_rd_addr),
    .coef_rd_data(coef_rd_data),
    .unmatched_inc(unmatched_inc),
    .overrun_inc(overrun_inc),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_data(tx_beat_data),
    .tx_beat_num(tx_beat_num),
    .rx_beat_valid(rx_beat_valid),
    .rx_beat_data(rx_beat_data),
    .rx_beat_num(rx_beat_num)
  );

  // Capture
  logic        capture_clk;
  logic        capture_busy;
  logic        cap_rd_en [ACC_LANES];
  logic [7:0]  cap_rd_addr [ACC_LANES];
  logic [63:0] cap_rd_tx;
  logic [63:0] cap_rd_rx;

  clk_gate u_gate_capture (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  capture u_capture (
    .clk(capture_clk),
    .clk_free(clk),
    .rst(rst),
    .start(capture_start),
    .stop(update_stop),
    .align(align),
    .done(capture_done),
    .abort(capture_abort),
    .busy(capture_busy),
    .tx_beat_valid(tx_beat_valid),
    .tx_beat_data(tx_beat_data),
    .tx_beat_num(tx_beat_num),
    .rx_beat_valid(rx_beat_valid),
    .rx_beat_data(rx_beat_data),
    .rx_beat_num(rx_beat_num),
    .rd_en(cap_rd_en[0]),
    .rd_addr(cap_rd_addr[0]),
    .rd_tx(cap_rd_tx),
    .rd_rx(cap_rd_rx)
  );

  // Accumulator lanes
  // The lanes run in lockstep, so lane 0 alone addresses the capture buffers.
  logic        lane_ren [ACC_LANES];
  logic [6:0]  lane_raddr [ACC_LANES];
  logic        lane_wen [ACC_LANES];
  logic [6:0]  lane_waddr [ACC_LANES];
  logic [63:0] lane_wdata [ACC_LANES];
  logic        lane_b [ACC_LANES];
  logic        lane_path [ACC_LANES];
  logic [63:0] lane_rdata [ACC_LANES];

  for (genvar l = 0; l < ACC_LANES; l++) begin : g_lane
    localparam int PATH_FIRST = ACC_LANES == 4 ? l / 2 : (ACC_LANES == 2 ? l : 0);
    localparam int PATH_LAST = ACC_LANES == 4 ? l / 2 : (ACC_LANES == 2 ? l : 1);
    localparam int ENTRY_FIRST = ACC_LANES == 4 && l % 2 == 1 ? 14 : 0;
    localparam int ENTRY_LAST = ACC_LANES == 4 && l % 2 == 0 ? 13 : 26;

    logic lane_clk;

    clk_gate u_gate (
      .clk(clk),
      .enable(lane_enable[l]),
      .test_enable(scan_en),
      .gclk(lane_clk)
    );

    acc_lane #(
      .PATH_FIRST(PATH_FIRST),
      .PATH_LAST(PATH_LAST),
      .ENTRY_FIRST(ENTRY_FIRST),
      .ENTRY_LAST(ENTRY_LAST)
    ) u_lane (
      .clk(lane_clk),
      .rst(rst),
      .start(lane_start),
      .thr(snap_thr),
      .s3(snap_s3),
      .s5(snap_s5),
      .done(lane_done[l]),
      .path0_done(lane_path0_done[l]),
      .cap_rd_en(cap_rd_en[l]),
      .cap_rd_addr(cap_rd_addr[l]),
      .cap_rd_tx(cap_rd_tx),
      .cap_rd_rx(cap_rd_rx),
      .bank_ren(lane_ren[l]),
      .bank_raddr(lane_raddr[l]),
      .bank_wen(lane_wen[l]),
      .bank_waddr(lane_waddr[l]),
      .bank_wdata(lane_wdata[l]),
      .bank_b(lane_b[l]),
      .bank_path(lane_path[l]),
      .bank_rdata(lane_rdata[l])
    );
  end

  // Solver
  logic         solver_clk;
  logic         acc_rd_en;
  logic [1:0]   acc_rd_bank;
  logic [6:0]   acc_rd_addr;
  logic [63:0]  acc_rd_data;
  logic         coef_wr_en;
  logic [3:0]   coef_wr_addr;
  logic [255:0] coef_wr_data;
  logic [3:0]   scratch_ren;
  logic [27:0]  scratch_raddr;
  logic [255:0] scratch_rdata;
  logic         scratch_wen;
  logic [6:0]   scratch_waddr;
  logic [63:0]  scratch_wdata;

  clk_gate u_gate_solver (
    .clk(clk),
    .enable(solver_enable),
    .test_enable(scan_en),
    .gclk(solver_clk)
  );

  solver u_solver (
    .clk(solver_clk),
    .rst(rst),
    .start(solver_start),
    .path1_ready(path1_ready),
    .thr(snap_thr),
    .s3(snap_s3),
    .s5(snap_s5),
    .lambda(lambda),
    .floor(floor),
    .done(solver_done),
    .singular(singular),
    .acc_rd_en(acc_rd_en),
    .acc_rd_bank(acc_rd_bank),
    .acc_rd_addr(acc_rd_addr),
    .acc_rd_data(acc_rd_data),
    .coef_wr_en(coef_wr_en),
    .coef_wr_addr(coef_wr_addr),
    .coef_wr_data(coef_wr_data),
    .scratch_ren(scratch_ren),
    .scratch_raddr(scratch_raddr),
    .scratch_rdata(scratch_rdata),
    .scratch_wen(scratch_wen),
    .scratch_waddr(scratch_waddr),
    .scratch_wdata(scratch_wdata)
  );

  // Coefficient store
  // Solver writes count only while its clock runs, because a stopped unit holds its outputs.
  coef_store u_coef_store (
    .clk(clk),
    .rst(rst),
    .rd_en(coef_rd_en),
    .rd_bank(coef_rd_bank),
    .rd_addr(coef_rd_addr),
    .rd_data(coef_rd_data),
    .wr_en(coef_wr_en && solver_enable),
    .wr_addr(coef_wr_addr),
    .wr_data(coef_wr_data),
    .rb_req(rb_req),
    .rb_bank(rb_bank),
    .rb_addr(rb_addr),
    .rb_ack(rb_ack),
    .rb_data(rb_data),
    .swap(swap),
    .active_bank(active_bank),
    .coef_valid(coef_valid)
  );

  // Accumulator bank ports
  // Bank index is {path, set, b}. The banks of the set in use are driven by the clearing during
  // the capture, then by the lanes and the solver's reads. While the solver runs, the four banks
  // of the other set are its scratch memory: scratch port {path, b} reads bank {path, !set, b},
  // and every write goes to all four, so each holds the same copy. The next update clears
  // that set before its lanes use it. With one lane the solver reads path 0's banks while the
  // lane still works on path 1's, and the ports below are plain ORs, so the sequencer must
  // never let two users reach one bank in the same cycle.
  logic [7:0]  bank_ren;
  logic [6:0]  bank_raddr [8];
  logic [7:0]  bank_wen;
  logic [6:0]  bank_waddr [8];
  logic [63:0] bank_wdata [8];
  logic [63:0] bank_rdata [8];
  logic [7:0]  lane_read_hit [ACC_LANES];
  logic [7:0]  lane_write_hit [ACC_LANES];
  logic [7:0]  solver_read_hit;
  logic [7:0]  scratch_hit;

  // Banks a lane can reach
  // Fixing these at elaboration keeps the read data mux in the lane's add loop small.
  function automatic logic lane_reaches(int lane, int bank);
    if (ACC_LANES == 4) begin
      return bank / 4 == lane / 2 && bank % 2 == lane % 2;
    end
    if (ACC_LANES == 2) begin
      return bank / 4 == lane;
    end
    return 1'b1;
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int l = 0; l < ACC_LANES; l++) begin
        lane_read_hit[l][i] = lane_reaches(l, i) && lane_enable[l] && lane_ren[l] && lane_path[l] == i[2] && set == i[1] && lane_b[l] == i[0];
        lane_write_hit[l][i] = lane_reaches(l, i) && lane_enable[l] && lane_wen[l] && lane_path[l] == i[2] && set == i[1] && lane_b[l] == i[0];
      end
      solver_read_hit[i] = solver_enable && acc_rd_en && acc_rd_bank == {i[2], i[0]} && set == i[1];
      scratch_hit[i] = solver_enable && set != i[1];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bank_ren[i] = solver_read_hit[i] || (scratch_hit[i] && scratch_ren[{i[2], i[0]}]);
      bank_raddr[i] = (acc_rd_addr & {7{solver_read_hit[i]}})
                    | (scratch_raddr[7 * {i[2], i[0]} +: 7] & {7{scratch_hit[i]}});
      bank_wen[i] = (clear_wen && set == i[1]) || (scratch_hit[i] && scratch_wen);
      bank_waddr[i] = (clear_addr & {7{clear_wen}}) | (scratch_waddr & {7{scratch_hit[i]}});
      bank_wdata[i] = scratch_wdata & {64{scratch_hit[i]}};
      for (int l = 0; l < ACC_LANES; l++) begin
        bank_ren[i] = bank_ren[i] || lane_read_hit[l][i];
        bank_raddr[i] = bank_raddr[i] | (lane_raddr[l] & {7{lane_read_hit[l][i]}});
        bank_wen[i] = bank_wen[i] || lane_write_hit[l][i];
        bank_waddr[i] = bank_waddr[i] | (lane_waddr[l] & {7{lane_write_hit[l][i]}});
        bank_wdata[i] = bank_wdata[i] | (lane_wdata[l] & {64{lane_write_hit[l][i]}});
      end
    end
  end

  acc_bank u_acc_bank_p0_s0_a (
    .clk(clk),
    .ren(bank_ren[0]),
    .raddr(bank_raddr[0]),
    .wen(bank_wen[0]),
    .waddr(bank_waddr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  acc_bank u_acc_bank_p0_s0_b (
    .clk(clk),
    .ren(bank_ren[1]),
    .raddr(bank_raddr[1]),
    .wen(bank_wen[1]),
    .waddr(bank_waddr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  acc_bank u_acc_bank_p0_s1_a (
    .clk(clk),
    .ren(bank_ren[2]),
    .raddr(bank_raddr[2]),
    .wen(bank_wen[2]),
    .waddr(bank_waddr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  acc_bank u_acc_bank_p0_s1_b (
    .clk(clk),
    .ren(bank_ren[3]),
    .raddr(bank_raddr[3]),
    .wen(bank_wen[3]),
    .waddr(bank_waddr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  acc_bank u_acc_bank_p1_s0_a (
    .clk(clk),
    .ren(bank_ren[4]),
    .raddr(bank_raddr[4]),
    .wen(bank_wen[4]),
    .waddr(bank_waddr[4]),
    .wdata(bank_wdata[4]),
    .rdata(bank_rdata[4])
  );

  acc_bank u_acc_bank_p1_s0_b (
    .clk(clk),
    .ren(bank_ren[5]),
    .raddr(bank_raddr[5]),
    .wen(bank_wen[5]),
    .waddr(bank_waddr[5]),
    .wdata(bank_wdata[5]),
    .rdata(bank_rdata[5])
  );

  acc_bank u_acc_bank_p1_s1_a (
    .clk(clk),
    .ren(bank_ren[6]),
    .raddr(bank_raddr[6]),
    .wen(bank_wen[6]),
    .waddr(bank_waddr[6]),
    .wdata(bank_wdata[6]),
    .rdata(bank_rdata[6])
  );

  acc_bank u_acc_bank_p1_s1_b (
    .clk(clk),
    .ren(bank_ren[7]),
    .raddr(bank_raddr[7]),
    .wen(bank_wen[7]),
    .waddr(bank_waddr[7]),
    .wdata(bank_wdata[7]),
    .rdata(bank_rdata[7])
  );

  // Read data return
  // The bank read by each port is registered with the read, because a lane may move to the
  // other bank in the cycle its last read data returns.
  logic [7:0] lane_read_bank [ACC_LANES];
  logic [7:0] solver_read_bank;

  always_ff @(posedge clk) begin
    for (int l = 0; l < ACC_LANES; l++) begin
      if (lane_read_hit[l] != 8'd0) begin
        lane_read_bank[l] <= lane_read_hit[l];
      end
    end
    if (solver_read_hit != 8'd0) begin
      solver_read_bank <= solver_read_hit;
    end
  end

  always_comb begin
    acc_rd_data = '0;
    for (int i = 0; i < 8; i++) begin
      acc_rd_data = acc_rd_data | (bank_rdata[i] & {64{solver_read_bank[i]}});
    end
    for (int k = 0; k < 4; k++) begin
      scratch_rdata[64 * k +: 64] = set ? bank_rdata[{k[1], 1'b0, k[0]}] : bank_rdata[{k[1], 1'b1, k[0]}];
    end
    for (int l = 0; l < ACC_LANES; l++) begin
      lane_rdata[l] = '0;
      for (int i = 0; i < 8; i++) begin
        lane_rdata[l] = lane_rdata[l] | (bank_rdata[i] & {64{lane_read_bank[l][i]}});
      end
    end
  end

endmodule
