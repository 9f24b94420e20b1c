// Four-state reset check of the RTL: no control output unknown once the resets have acted
`timescale 1ps / 1ps

module four_state_tb;

  localparam int ResetCycles = 20;
  localparam int IdleCycles = 300;
  localparam int ReadTimeout = 20;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        hresetn = 1'bx;
  logic [63:0] tx_tdata = 'x;
  logic        tx_tvalid = 1'bx;
  logic [63:0] rx_tdata = 'x;
  logic        rx_tvalid = 1'bx;
  logic        ahb_hsel = 1'bx;
  logic [15:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 'x;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [63:0] clean_tdata;
  wire         clean_tvalid;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [7:0]  scan_out;

  // One slave on the bus, so its own ready is the bus ready
  wire ahb_hready = ahb_hreadyout;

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
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, 943 ps and 2.5 ns, unrelated phases
  initial begin
    #317;
    forever begin
      clk = 1'b1;
      #471;
      clk = 1'b0;
      #472;
    end
  end

  always #1250 hclk = ~hclk;

  // Checks
  // A domain's outputs are checked from the third edge of its clock after its reset falls
  // (two synchronizer flops, then the output register). A withheld reset starts the count
  // when the reset would have ended.
  int core_edges = 0;
  int bus_edges = 0;
  bit core_armed = 0;
  bit bus_armed = 0;
  bit core_checked = 0;
  bit bus_checked = 0;
  int unknown_control = 0;
  int wrong_in_reset = 0;
  int unknown_valid_data = 0;
  int unknown_idle_data = 0;
  int unknown_hrdata = 0;
  int core_samples = 0;
  int bus_samples = 0;

  task automatic complain(input string what);
    if (unknown_control + wrong_in_reset + unknown_valid_data < 10) begin
      $display("%0t ps: %s", $time, what);
    end
  endtask

  always @(posedge clk) begin
    if (core_armed && core_edges < 3) begin
      core_edges++;
    end
    if (core_edges == 3) begin
      core_checked <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (bus_armed && bus_edges < 3) begin
      bus_edges++;
    end
    if (bus_edges == 3) begin
      bus_checked <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(clean_tvalid)) begin
        unknown_control++;
        complain($sformatf("clean_tvalid is %b", clean_tvalid));
      end else if (clean_tvalid && $isunknown(clean_tdata)) begin
        unknown_valid_data++;
        complain($sformatf("clean_tdata is %h with clean_tvalid high", clean_tdata));
      end else if (!clean_tvalid && $isunknown(clean_tdata)) begin
        unknown_idle_data++;
      end
      if ($isunknown(scan_out)) begin
        unknown_control++;
        complain($sformatf("scan_out is %b", scan_out));
      end
      if (!rst_n && clean_tvalid !== 1'b0) begin
        wrong_in_reset++;
        complain($sformatf("clean_tvalid is %b during the core reset", clean_tvalid));
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_checked) begin
      bus_samples++;
      // Icarus 13 keeps a stale result for $isunknown of a concatenation, so each bit is
      // tested alone.
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        unknown_control++;
        complain($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if ($isunknown(ahb_hrdata)) begin
        unknown_hrdata++;
      end
      if (!hresetn && {ahb_hreadyout, ahb_hresp, ahb_hrdata} !== {2'b10, 32'd0}) begin
        wrong_in_reset++;
        complain($sformatf("ahb_hreadyout %b, ahb_hresp %b, ahb_hrdata %h during the bus reset",
                           ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    end
  end

  // Bus master
  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  task automatic bus_idle();
    ahb_hsel = 1'($urandom);
    ahb_htrans = 2'b00;
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'd2;
    ahb_hwdata = random_word();
  endtask

  int reads = 0;
  int read_errors = 0;

  // Single transfer, driven and sampled at falling edges of hclk
  task automatic bus_access(input logic [15:0] address, input logic [2:0] size, input logic write,
                            input logic [31:0] wdata, output logic [31:0] rdata, output logic response);
    int waited;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < ReadTimeout) begin
      @(negedge hclk);
      waited++;
    end
    if (waited == ReadTimeout) begin
      rdata = 'x;
      response = 1'bx;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    bus_idle();
    ahb_hsel = 1'b0;
    ahb_hwdata = wdata;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < ReadTimeout) begin
      @(negedge hclk);
      waited++;
    end
    rdata = ahb_hrdata;
    response = ahb_hresp;
    if (waited == ReadTimeout) begin
      response = 1'bx;
    end
    @(negedge hclk);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic response;
    bus_access(address, 3'd2, 1'b0, 32'd0, rdata, response);
    reads++;
    if (response !== 1'b0 || rdata !== expected) begin
      read_errors++;
      $display("read %h: response %b, data %h, expected OKAY %h", address, response, rdata, expected);
    end
  endtask

  task automatic check_error(input logic [15:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    logic response;
    bus_access(address, size, 1'b0, 32'd0, rdata, response);
    reads++;
    if (response !== 1'b1) begin
      read_errors++;
      $display("access %h size %0d: response %b, expected ERROR", address, size, response);
    end
  endtask

  // Streams
  bit beats = 0;
  int core_cycle = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      core_cycle++;
      tx_tvalid = beats && (core_cycle % 4 == 0);
      tx_tdata = {random_word(), random_word()};
      rx_tvalid = beats && (core_cycle % 4 == 2);
      rx_tdata = {random_word(), random_word()};
    end
  end

  // Watchdog
  initial begin
    #20us;
    $display("FOUR STATE FAIL (bench timed out)");
    $finish;
  end

  // Sequence
  initial begin
    int failed;

    repeat (3) @(negedge hclk);

`ifndef WITHHOLD_CORE_RESET
    rst_n = 1'b0;
    core_armed = 1'b1;
`endif
`ifndef WITHHOLD_BUS_RESET
    hresetn = 1'b0;
    bus_armed = 1'b1;
`endif
    repeat (ResetCycles) @(negedge hclk);

    // Core reset ends first, away from both clock edges
    #300;
    rst_n = 1'b1;
    core_armed = 1'b1;
    tx_tvalid = 1'b0;
    rx_tvalid = 1'b0;
    tx_tdata = '0;
    rx_tdata = '0;
    repeat (2) @(negedge hclk);
    #700;
    hresetn = 1'b1;
    bus_armed = 1'b1;
    bus_idle();
    ahb_hsel = 1'b0;

    // Idle bus transfers, streams quiet and then with a beat every four cycles
    repeat (2) @(negedge hclk);
    for (int cycle = 0; cycle < IdleCycles; cycle++) begin
      if (cycle == IdleCycles / 2) begin
        beats = 1'b1;
      end
      bus_idle();
      @(negedge hclk);
    end

    // Reads of reset values and two ERROR responses
    check_read(16'h0000, 32'h0000_0000);
    check_read(16'h0004, 32'h0000_0000);
    check_read(16'h0008, 32'h0000_0000);
    check_read(16'h000C, 32'h0000_0000);
    check_read(16'h0010, 32'h3F80_0000);
    check_read(16'h0014, 32'h0000_0000);
    check_read(16'h0018, 32'h0000_0000);
    for (int k = 0; k < 7; k++) begin
      check_read(16'h0020 + 16'(4 * k), 32'h0000_FFFF);
    end
    check_read(16'h0040, 32'h0000_0000);
    check_read(16'h0044, 32'h0000_0000);
    check_read(16'h0048, 32'h0000_0000);
    check_read(16'h1000, 32'h0000_0000);
    check_read(16'h1400, 32'h0000_0000);
    check_error(16'h0000, 3'd0);
    check_error(16'h001C, 3'd2);
    repeat (20) @(negedge hclk);

    // Verdict
    failed = unknown_control + wrong_in_reset + unknown_valid_data + read_errors;
    if (core_samples == 0 || bus_samples == 0) begin
      failed++;
    end
    $display("clk samples %0d, hclk samples %0d", core_samples, bus_samples);
    $display("control outputs unknown: %0d", unknown_control);
    $display("values against the reset table during reset: %0d wrong", wrong_in_reset);
    $display("clean_tdata unknown with clean_tvalid high: %0d", unknown_valid_data);
    $display("clean_tdata unknown with clean_tvalid low (not reset by the specification): %0d",
             unknown_idle_data);
    $display("ahb_hrdata unknown outside reads (not reset by the specification after reset): %0d",
             unknown_hrdata);
    $display("register reads and errors: %0d, %0d wrong", reads, read_errors);
    if (failed == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
