// Clock gate for one register bank, built on the kit's scan-enabled gate cell.
module acu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en: opens the gate during shift
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
