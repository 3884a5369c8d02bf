interface acu_tb_pins;

  // CLOCKS AND RESETS
  logic    clk        = 1'b0;
  logic    hclk       = 1'b0;
  logic    rst_n      = 1'b1;
  logic    hresetn    = 1'b1;
  longint  cycle      = 0;      // rising edges of clk so far
  longint  hclk_cycle = 0;
  realtime last_rise  = 0;
  realtime last_fall  = 0;

  // PROBE, TRACE AND CROSS-TRIGGERS
  logic         probe_valid = 1'b0;
  logic [127:0] probe_data  = '0;
  logic         trace_valid;
  logic [31:0]  trace_data;
  logic         trace_ready = 1'b1;
  logic [3:0]   xtrig_out;

  // AHB-LITE
  logic         ahb_hsel   = 1'b0;
  logic [15:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         other_ready = 1'b1;   // another slave's data phase holds the bus
  logic         ahb_hready  = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // TEST
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b1;   // dropped during power-up
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

endinterface
