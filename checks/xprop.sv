// Four-state reset testbench: from an unknown start, no control output may be X once both resets have run.
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD   = 13.333;
  localparam real HCLK_PERIOD  = 20.0;
  localparam int  RESET_CYCLES = 4;      // minimum length of each reset
  localparam int  RUN_CYCLES   = 400;

  // REGISTER ADDRESSES
  localparam logic [15:0] CTRL        = 16'h0000;
  localparam logic [15:0] STATUS      = 16'h0004;
  localparam logic [15:0] TIME        = 16'h000C;
  localparam logic [15:0] HIST_STATUS = 16'h0014;
  localparam logic [15:0] RECORD      = 16'h001C;
  localparam logic [15:0] CONFIG      = 16'h0020;

  // PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic         trace_valid;
  logic [31:0]  trace_data;
  logic [3:0]   xtrig_out;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  acu dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .probe_valid   (1'b0),
    .probe_data    (128'd0),
    .trace_valid   (trace_valid),
    .trace_data    (trace_data),
    .trace_ready   (1'b1),
    .xtrig_out     (xtrig_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  initial $timeformat(-9, 3, " ns", 0);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // RESETS
  // Both resets start at X and fall at 1 ns, before the first clock edge.
  // A reset that is 0 from time 0 makes no falling edge, and a flop without
  // a reset then takes a known value at the first clock edge, which hides
  // the fault that this test looks for. Each reset is released after
  // exactly its minimum length, away from its own clock edge.
  logic core_checked = 1'b0;
  logic bus_checked  = 1'b0;

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    #1;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    bus_checked = 1'b1;
  end

  // CHECKS
  // The outputs are sampled just before each rising edge of their clock.
  // trace_data is free while trace_valid is low. ahb_hrdata is 0 outside
  // the last cycle of a read, so it must never be X.
  int errors = 0;
  int core_samples = 0;
  int bus_samples = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(trace_valid) || $isunknown(xtrig_out) || (trace_valid === 1'b1 && $isunknown(trace_data))) begin
        errors++;
        if (errors <= 10) begin
          $display("xprop: FAIL at %t, trace_valid %b xtrig_out %b trace_data %h",
                   $realtime, trace_valid, xtrig_out, trace_data);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_checked) begin
      bus_samples++;
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(ahb_hrdata)) begin
        errors++;
        if (errors <= 10) begin
          $display("xprop: FAIL at %t, ahb_hreadyout %b ahb_hresp %b ahb_hrdata %h",
                   $realtime, ahb_hreadyout, ahb_hresp, ahb_hrdata);
        end
      end
    end
  end

  // AHB READS
  // The master works on falling edges, so it sees each registered output
  // half a cycle after it changes.
  task automatic bus_read(input logic [15:0] address);
    int waited = 0;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < 100) begin
      @(negedge hclk);
      waited++;
    end
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1 && waited < 100) begin
      @(negedge hclk);
      waited++;
    end
    if (waited >= 100) begin
      errors++;
      $display("xprop: FAIL, read of %h did not end", address);
    end else begin
      $display("xprop: read %h gives %h, response %b", address, ahb_hrdata, ahb_hresp);
    end
  endtask

  // STIMULUS
  initial begin
    wait (core_checked && bus_checked);
    repeat (100) @(posedge clk);
    bus_read(CTRL);
    bus_read(STATUS);
    bus_read(TIME);
    bus_read(HIST_STATUS);
    bus_read(RECORD);
    bus_read(CONFIG);
    repeat (RUN_CYCLES) @(posedge clk);

    $display("xprop: %0d clk and %0d hclk cycles checked", core_samples, bus_samples);
    if (errors > 0) begin
      $display("xprop: FAIL, %0d unknown samples", errors);
      $fatal(1, "xprop: %0d unknown samples", errors);
    end
    $display("xprop: PASS");
    $finish;
  end

endmodule
