`timescale 1ns/1ps

module acu_tb;

  import acu_bench_pkg::*;

  acu_tb_pins pins ();

  acu dut (
    .clk           (pins.clk),
    .hclk          (pins.hclk),
    .rst_n         (pins.rst_n),
    .hresetn       (pins.hresetn),
    .probe_valid   (pins.probe_valid),
    .probe_data    (pins.probe_data),
    .trace_valid   (pins.trace_valid),
    .trace_data    (pins.trace_data),
    .trace_ready   (pins.trace_ready),
    .xtrig_out     (pins.xtrig_out),
    .ahb_hsel      (pins.ahb_hsel),
    .ahb_haddr     (pins.ahb_haddr),
    .ahb_htrans    (pins.ahb_htrans),
    .ahb_hwrite    (pins.ahb_hwrite),
    .ahb_hsize     (pins.ahb_hsize),
    .ahb_hwdata    (pins.ahb_hwdata),
    .ahb_hready    (pins.ahb_hready),
    .ahb_hreadyout (pins.ahb_hreadyout),
    .ahb_hrdata    (pins.ahb_hrdata),
    .ahb_hresp     (pins.ahb_hresp),
    .scan_en       (pins.scan_en),
    .test_mode     (pins.test_mode),
    .scan_in       (pins.scan_in),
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
