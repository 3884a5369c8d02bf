// Scan shift testbench: pushes walking and pseudo-random bits through every chain of a netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS   = 8;
  localparam real PERIOD   = 40.0;  // shift mode, both clocks
  localparam int  WALKING  = 32;
  localparam int  RANDOM   = 96;
  localparam int  TRAILING = 8;
  localparam int  PATTERN  = 2 * WALKING + RANDOM;

  // PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         trace_valid;
  logic [31:0]  trace_data;
  logic [3:0]   xtrig_out;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  acu dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .probe_valid   (1'b0),
    .probe_data    (128'd0),
    .trace_valid   (trace_valid),
    .trace_data    (trace_data),
    .trace_ready   (1'b0),
    .xtrig_out     (xtrig_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERNS
  // A single one in zeros, a single zero in ones, then a 16-bit LFSR with
  // its own seed per chain.
  logic [PATTERN-1:0] pattern [CHAINS];
  int                 chain_length [CHAINS];

  function automatic logic [PATTERN-1:0] make_pattern(int chain);
    logic [PATTERN-1:0] bits;
    logic [15:0]        lfsr;
    bits = '0;
    bits[0] = 1'b1;
    for (int i = WALKING + 1; i < 2 * WALKING; i++) begin
      bits[i] = 1'b1;
    end
    lfsr = 16'hACE1 ^ (16'h1021 * (chain + 1));
    for (int i = 2 * WALKING; i < PATTERN; i++) begin
      bits[i] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    return bits;
  endfunction

  function automatic logic sent_bit(int chain, int index);
    if (index < 0 || index >= PATTERN) begin
      return 1'b0;
    end
    return pattern[chain][index];
  endfunction

  // SCAN ENABLE PROTOCOL
  // The layout times scan_en to one shift period, so no clock may rise
  // within a shift period after it changes.
  realtime scan_en_changed = -1.0e9;
  always @(scan_en) scan_en_changed = $realtime;

  always @(posedge clk or posedge hclk) begin
    if ($realtime - scan_en_changed < PERIOD) begin
      $display("scan_shift: FAIL, a clock rose %0.3f ns after scan_en changed", $realtime - scan_en_changed);
      $fatal(1, "scan_shift: scan_en changed within a shift period of a clock edge");
    end
  end

  // SHIFT AND COMPARE
  // After rising edge k the last flop of a chain of length L holds the bit
  // sent in cycle k-L+1. A chain of another length puts the walking one in
  // the wrong cycle, or shows X where the one is expected.
  int correct     [CHAINS];
  int inverted    [CHAINS];
  int unknown_bits[CHAINS];
  int first_wrong [CHAINS];
  int longest;
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $display("scan_shift: FAIL, chain %0d has no length", chain);
        $fatal(1, "scan_shift: missing +length%0d", chain);
      end
      pattern[chain]      = make_pattern(chain);
      correct[chain]      = 0;
      inverted[chain]     = 0;
      unknown_bits[chain] = 0;
      first_wrong[chain]  = -1;
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end

    // Shift starts a full shift period after scan_en rises.
    #1;
    scan_en = 1'b1;
    #(PERIOD);

    for (int cycle = 0; cycle < longest + PATTERN + TRAILING; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent_bit(chain, cycle);
      end
      #(PERIOD / 2);
      clk  = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2);
      clk  = 1'b0;
      hclk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - chain_length[chain] + 1;
        if (index >= 0 && index < PATTERN + TRAILING) begin
          if ($isunknown(scan_out[chain])) begin
            unknown_bits[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = index;
          end else if (scan_out[chain] === sent_bit(chain, index)) begin
            correct[chain]++;
          end else begin
            inverted[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = index;
          end
        end
      end
    end

    // VERDICT
    // A chain with an odd number of inverters in its path passes when every
    // bit comes out inverted.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int checked = PATTERN + TRAILING;
      if (correct[chain] == checked) begin
        $display("scan_shift: PASS chain %0d length %0d, %0d bits", chain, chain_length[chain], checked);
      end else if (inverted[chain] == checked) begin
        $display("scan_shift: PASS chain %0d length %0d, %0d bits, inverted", chain, chain_length[chain], checked);
      end else begin
        failures++;
        $display("scan_shift: FAIL chain %0d length %0d, %0d of %0d bits right, %0d unknown, first wrong bit %0d",
                 chain, chain_length[chain], correct[chain], checked, unknown_bits[chain], first_wrong[chain]);
      end
    end

    if (failures > 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan_shift: %0d chains failed", failures);
    end
    $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
