// Twice the time after a clock edge, less an earlier edge time, in a class task.
`timescale 1ns/1ps
module realtime_product;

  logic clk = 1'b0;

  always #6.667 clk = ~clk;

  class sampler;
    task run();
      realtime previous;
      realtime opening;
      @(posedge clk);
      previous = $realtime;
      @(posedge clk);
      opening = 2 * $realtime - previous;
      $display("%0.3f %0.3f %0.3f", previous, $realtime, opening);
    endtask
  endclass

  sampler probe;

  initial begin
    probe = new();
    probe.run();
    $finish;
  end

endmodule
