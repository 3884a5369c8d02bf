`timescale 1ns/1ps

module power_dump;

  acu_tb bench ();

  // WINDOW
  // The dump opens at +window_from_ns. With +window_to_ns the run ends as
  // the window closes, so the bench prints no verdict. Without it the dump
  // goes on to the end of the run.
  real   window_from;
  real   window_to = -1.0;
  string vcd_file;

  initial begin
    if (!$value$plusargs("vcd_file=%s", vcd_file) || !$value$plusargs("window_from_ns=%f", window_from)) begin
      $fatal(1, "power_dump: give +vcd_file and +window_from_ns");
    end
    void'($value$plusargs("window_to_ns=%f", window_to));
    if (window_to >= 0.0 && window_to <= window_from) begin
      $fatal(1, "power_dump: the window must close after it opens");
    end

    #(window_from);
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut);
    $display("power_dump: window opens at %0.3f ns, cycle %0d", $realtime, bench.pins.cycle);

    if (window_to >= 0.0) begin
      #(window_to - window_from);
      $dumpflush;
      $display("power_dump: window closes at %0.3f ns, cycle %0d", $realtime, bench.pins.cycle);
      $finish;
    end
  end

  final begin
    $display("power_dump: run ends at %0.3f ns, cycle %0d", $realtime, bench.pins.cycle);
  end

endmodule
