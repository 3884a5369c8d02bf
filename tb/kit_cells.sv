module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  // The latch is open while CLK is low, so a flop on the gated clock never sees it change.
  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latch <= GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sky130_fd_sc_hd__inv_16 (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
