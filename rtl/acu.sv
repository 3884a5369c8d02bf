// Assertion checker unit: 48 thread slots watching the debug fabric's observation frames.
module acu #(
  parameter int SLOTS_PER_GROUP = 8
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // PROBE, SOUTH
  input  logic         probe_valid,
  input  logic [127:0] probe_data,

  // TRACE STREAM AND CROSS-TRIGGERS, NORTH
  output logic         trace_valid,
  output logic [31:0]  trace_data,
  input  logic         trace_ready,
  output logic [3:0]   xtrig_out,

  // AHB-LITE, WEST
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // TEST, WEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
