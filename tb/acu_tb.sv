`timescale 1ns/1ps

module acu_tb;

  import acu_bench_pkg::*;

  acu_tb_pins pins ();

  // DUT INPUTS
  // The block reads copies of the pins that a process here keeps up to date.
  // A simulator that builds the bench may evaluate logic fed only by pins
  // that a class writes through a virtual interface once at time 0 and never
  // again, and a netlist keeps such logic apart from any register.
  logic dut_rst_n;
  logic dut_hresetn;
  logic dut_probe_valid;
  logic [127:0] dut_probe_data;
  logic dut_trace_ready;
  logic dut_ahb_hsel;
  logic [15:0] dut_ahb_haddr;
  logic [1:0] dut_ahb_htrans;
  logic dut_ahb_hwrite;
  logic [2:0] dut_ahb_hsize;
  logic [31:0] dut_ahb_hwdata;
  logic dut_ahb_hready;
  logic dut_scan_en;
  logic dut_test_mode;
  logic [7:0] dut_scan_in;

  initial begin
    forever begin
      dut_rst_n = pins.rst_n;
      dut_hresetn = pins.hresetn;
      dut_probe_valid = pins.probe_valid;
      dut_probe_data = pins.probe_data;
      dut_trace_ready = pins.trace_ready;
      dut_ahb_hsel = pins.ahb_hsel;
      dut_ahb_haddr = pins.ahb_haddr;
      dut_ahb_htrans = pins.ahb_htrans;
      dut_ahb_hwrite = pins.ahb_hwrite;
      dut_ahb_hsize = pins.ahb_hsize;
      dut_ahb_hwdata = pins.ahb_hwdata;
      dut_ahb_hready = pins.ahb_hready;
      dut_scan_en = pins.scan_en;
      dut_test_mode = pins.test_mode;
      dut_scan_in = pins.scan_in;
      @(pins.rst_n or pins.hresetn or pins.probe_valid or pins.probe_data or pins.trace_ready or pins.ahb_hsel or pins.ahb_haddr or pins.ahb_htrans or pins.ahb_hwrite or pins.ahb_hsize or pins.ahb_hwdata or pins.ahb_hready or pins.scan_en or pins.test_mode or pins.scan_in);
    end
  end

  acu dut (
    .clk           (pins.clk),
    .hclk          (pins.hclk),
    .rst_n         (dut_rst_n),
    .hresetn       (dut_hresetn),
    .probe_valid   (dut_probe_valid),
    .probe_data    (dut_probe_data),
    .trace_valid   (pins.trace_valid),
    .trace_data    (pins.trace_data),
    .trace_ready   (dut_trace_ready),
    .xtrig_out     (pins.xtrig_out),
    .ahb_hsel      (dut_ahb_hsel),
    .ahb_haddr     (dut_ahb_haddr),
    .ahb_htrans    (dut_ahb_htrans),
    .ahb_hwrite    (dut_ahb_hwrite),
    .ahb_hsize     (dut_ahb_hsize),
    .ahb_hwdata    (dut_ahb_hwdata),
    .ahb_hready    (dut_ahb_hready),
    .ahb_hreadyout (pins.ahb_hreadyout),
    .ahb_hrdata    (pins.ahb_hrdata),
    .ahb_hresp     (pins.ahb_hresp),
    .scan_en       (dut_scan_en),
    .test_mode     (dut_test_mode),
    .scan_in       (dut_scan_in),
    .scan_out      (pins.scan_out)
  );

  real       clk_period  = 13.333;
  real       hclk_period = 20.0;
  int        seed        = 1;
  string     test_name   = "workload";
  acu_bench  bench;

  // CLOCKS
  // hclk starts at a phase that the seed sets, since the two clocks are asynchronous.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      pins.cycle++;
      pins.last_rise = $realtime;
      pins.clk = 1'b1;
      #(clk_period - clk_period / 2.0);
      pins.last_fall = $realtime;
      pins.clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1.0 + 0.37 * (seed % 23));
    forever begin
      #(hclk_period / 2.0);
      pins.hclk_cycle++;
      pins.hclk = 1'b1;
      #(hclk_period / 2.0);
      pins.hclk = 1'b0;
    end
  end

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    bench = new(pins, test_name, seed, clk_period, hclk_period);
    bench.run();
  end

  // WATCHDOG
  initial begin
    #1;
    #(bench.watchdog_us * 1000.0);
    bench.fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, bench.watchdog_us));
    bench.finish_run();
  end

endmodule
