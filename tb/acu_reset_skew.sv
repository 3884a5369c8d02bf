`timescale 1ns/1ps

module acu_reset_skew_tb;

  localparam real CLK_PERIOD   = 13.333;
  localparam real HCLK_PERIOD  = 20.0;
  localparam int  RESET_CYCLES = 4;        // minimum length of rst_n
  localparam int  BUS_LIMIT    = 100;      // hclk cycles that a data phase may last here

  // The bridge acknowledges two clk cycles after it takes a result at E, the acknowledge
  // crosses two flops into hclk, the slave's registered outputs answer on the next hclk edge,
  // and an ERROR lasts two cycles. The data phase must therefore end within
  // 2 * 13.333 + 5 * 20 = 126.7 ns of E.
  localparam real ANSWER_BOUND = 2.0 * CLK_PERIOD + 5.0 * HCLK_PERIOD;

  // REGISTER ADDRESSES
  localparam logic [15:0] CONFIG       = 16'h0020;
  localparam logic [15:0] READ_TARGET  = 16'h0100 + 16'(8 * 3 + 4);    // PRED_VALUE[3]
  localparam logic [15:0] WRITE_TARGET = 16'h0100 + 16'(8 * 4 + 4);    // PRED_VALUE[4]
  localparam logic [31:0] READ_VALUE   = 32'h6B29_D4C7;

  // PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         test_mode = 1'b1;
  logic         trace_valid;
  logic [31:0]  trace_data;
  logic [3:0]   xtrig_out;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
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
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  // Each case stretches one low phase of hclk by HCLK_SHIFT, so that the cases meet the
  // acknowledge at phases of hclk against clk about HCLK_SHIFT apart.
  localparam real HCLK_SHIFT = 1.9;
  bit             hclk_stretch = 0;

  initial begin
    #3.1;
    forever begin
      #(HCLK_PERIOD / 2);
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      if (hclk_stretch) #(HCLK_SHIFT);
      hclk_stretch = 0;
      hclk = 1'b0;
    end
  end

  // AHB MASTER
  // Drives at the falling edge of hclk and samples there, half a cycle after the slave's
  // registered outputs change. The end is the rising edge that closes the last data cycle.
  typedef struct {
    bit          error;
    bit          answered;
    bit          shape_ok;
    logic [31:0] data;
    realtime     end_time;
  } response_t;

  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output response_t response);
    int waited;
    bit first_error;
    response          = '{default: 0};
    response.shape_ok = 1;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel    = 1'b0;
    ahb_htrans  = 2'b00;
    ahb_hwdata  = data;
    waited      = 0;
    first_error = 0;
    while (ahb_hreadyout !== 1'b1 && waited < BUS_LIMIT) begin
      if (ahb_hreadyout !== 1'b0 || first_error) response.shape_ok = 0;
      first_error = ahb_hresp === 1'b1;
      @(negedge hclk);
      ahb_hwdata = ~data;
      waited++;
    end
    response.answered = ahb_hreadyout === 1'b1;
    response.error    = ahb_hresp === 1'b1;
    response.data     = ahb_hrdata;
    response.end_time = $realtime + HCLK_PERIOD / 2;
    if (response.answered && ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) response.shape_ok = 0;
    if (response.error != first_error) response.shape_ok = 0;
    ahb_hwdata = '0;
  endtask

  // SKEWED CLEAR
  // Each result register is either cleared with rst_n or keeps its value until 1 ns after E,
  // as where the reset tree reaches it after the edge.
  logic        held_done;
  logic        held_error;
  logic [31:0] held_read_data;

  task automatic skew_results(input logic [2:0] cleared);
    held_done      = dut.u_regs.access_done;
    held_error     = dut.u_regs.access_error;
    held_read_data = dut.u_regs.access_read_data;
    if (cleared[0]) force dut.u_regs.access_done = 1'b0;
    else force dut.u_regs.access_done = held_done;
    if (cleared[1]) force dut.u_regs.access_error = 1'b0;
    else force dut.u_regs.access_error = held_error;
    if (cleared[2]) force dut.u_regs.access_read_data = '0;
    else force dut.u_regs.access_read_data = held_read_data;
  endtask

  task automatic release_results();
    release dut.u_regs.access_done;
    release dut.u_regs.access_error;
    release dut.u_regs.access_read_data;
  endtask

  // CASES
  // An access is a read of CONFIG, a read of PRED_VALUE[3] or a write of PRED_VALUE[4].
  int          cases    = 0;
  int          failures = 0;
  int          slots    = 0;
  real         offsets[5] = '{-6.0, -3.0, -1.0, -0.2, 0.2};   // ns from E
  string       access_names[3] = '{"CONFIG read", "PRED_VALUE read", "PRED_VALUE write"};
  realtime     normal_answer[3];
  realtime     slowest_answer = 0;

  function automatic string case_text(int access, real offset, logic [2:0] cleared);
    return $sformatf("%s, rst_n %0.1f ns %s E, done %s, error flag %s, read word %s", access_names[access],
                     (offset < 0.0) ? -offset : offset, (offset < 0.0) ? "before" : "after",
                     cleared[0] ? "cleared" : "held", cleared[1] ? "cleared" : "held",
                     cleared[2] ? "cleared" : "held");
  endfunction

  function automatic logic [15:0] access_address(int access);
    return (access == 0) ? CONFIG : (access == 1) ? READ_TARGET : WRITE_TARGET;
  endfunction

  function automatic logic [31:0] right_word(int access);
    return (access == 0) ? 32'(slots) : (access == 1) ? READ_VALUE : 32'h0;
  endfunction

  task automatic prepare();
    response_t response;
    bus_transfer(1, READ_TARGET, READ_VALUE, response);
    if (!response.answered || response.error) begin
      $display("reset_skew: FAIL, setting PRED_VALUE[3] ended %s", response.answered ? "with ERROR" : "without an answer");
      failures++;
    end
  endtask

  // E is the edge that ends the cycle after the one in which the core performs the access.
  realtime take_edge;

  task automatic find_take_edge();
    realtime fall;
    take_edge = 0;
    do @(negedge clk); while (dut.u_regs.access_go !== 1'b1);
    fall = $realtime;
    @(posedge clk);
    take_edge = $realtime + 2.0 * ($realtime - fall);
  endtask

  task automatic run_case(int access, real offset, logic [2:0] cleared);
    response_t   response;
    response_t   after;
    realtime     edge_time;
    logic [31:0] data;
    string       problem;

    cases++;
    problem      = "";
    hclk_stretch = 1;
    @(negedge hclk);
    data    = 32'h3C00_0000 | 32'(cases);
    if (access == 1) prepare();

    fork
      bus_transfer(access == 2, access_address(access), data, response);
      begin
        find_take_edge();
        #(take_edge + offset - $realtime);
        skew_results(cleared);
        rst_n = 1'b0;
        fork
          begin
            #(take_edge + 1.0 - $realtime);
            release_results();
          end
          begin
            #(RESET_CYCLES * CLK_PERIOD);
            rst_n = 1'b1;
          end
        join
      end
    join
    edge_time = take_edge;

    // RESPONSE
    if (!response.answered) begin
      problem = $sformatf("no answer within %0d hclk cycles", BUS_LIMIT);
    end else if (!response.shape_ok) begin
      problem = "the data phase is not a wait followed by OKAY or by a two-cycle ERROR";
    end else if (response.end_time - edge_time > ANSWER_BOUND) begin
      problem = $sformatf("answered %0.1f ns after E, bound %0.1f ns", response.end_time - edge_time, ANSWER_BOUND);
    end else if (!response.error && access != 2 && response.data !== right_word(access)) begin
      problem = $sformatf("OKAY with 0x%08h, expected 0x%08h", response.data, right_word(access));
    end else if (offset < 0.0 && !response.error) begin
      problem = "OKAY with the right word, although rst_n fell before the bridge took the result";
    end else if (offset > 0.0 && response.error) begin
      problem = "ERROR, although the bridge took the result before rst_n fell";
    end
    if (response.answered && response.end_time - edge_time > slowest_answer) begin
      slowest_answer = response.end_time - edge_time;
    end

    // NEXT ACCESS
    // The reset clears PRED_VALUE, and CONFIG holds the slot count.
    wait (rst_n === 1'b1);
    bus_transfer(0, access_address(access), '0, after);
    if (problem == "" && (!after.answered || after.error || after.data !== ((access == 0) ? 32'(slots) : 32'h0))) begin
      problem = $sformatf("the next access ended %s with 0x%08h, expected OKAY with 0x%08h",
                          !after.answered ? "without an answer" : after.error ? "ERROR" : "OKAY", after.data,
                          (access == 0) ? 32'(slots) : 32'h0);
    end

    if (problem != "") begin
      failures++;
      $display("reset_skew: FAIL %s: %s", case_text(access, offset, cleared), problem);
    end
    repeat (4) @(negedge hclk);
  endtask

  // POWER-UP
  // test_mode holds the reset synchronizers open while both resets fall from X, so every
  // register with a reset starts known.
  task automatic power_up();
    response_t response;
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(negedge clk);
    test_mode = 1'b0;
    repeat (6) @(negedge clk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge hclk);
    bus_transfer(0, CONFIG, '0, response);
    slots = int'(response.data);
    if (!response.answered || response.error || !(slots == 36 || slots == 42 || slots == 48)) begin
      $display("reset_skew: FAIL, CONFIG reads %0d slots", slots);
      failures++;
    end
  endtask

  // The same accesses without a reset give the time from E to the answer for comparison.
  task automatic normal_accesses();
    response_t response;
    prepare();
    for (int access = 0; access < 3; access++) begin
      fork
        bus_transfer(access == 2, access_address(access), 32'h5A00_0000, response);
        find_take_edge();
      join
      normal_answer[access] = response.end_time - take_edge;
      if (!response.answered || response.error || (access != 2 && response.data !== right_word(access))) begin
        $display("reset_skew: FAIL, %s without a reset ended %s with 0x%08h", access_names[access],
                 response.error ? "ERROR" : "OKAY", response.data);
        failures++;
      end
    end
    $display("reset_skew: without a reset the answers end %0.1f, %0.1f and %0.1f ns after E",
             normal_answer[0], normal_answer[1], normal_answer[2]);
  endtask

  initial begin
    power_up();
    normal_accesses();
    for (int access = 0; access < 3; access++) begin
      foreach (offsets[point]) begin
        for (int cleared = 0; cleared < 8; cleared++) run_case(access, offsets[point], 3'(cleared));
      end
    end
    $display("reset_skew: the slowest answer after a reset ends %0.1f ns after E", slowest_answer);
    if (failures > 0) begin
      $display("reset_skew: FAIL, %0d of %0d cases", failures, cases);
      $fatal(1, "reset_skew failed");
    end
    $display("reset_skew: PASS, %0d cases", cases);
    $finish;
  end

  initial begin
    #2ms;
    $display("reset_skew: FAIL, time-out after %0d cases", cases);
    $fatal(1, "reset_skew timed out");
  end

endmodule
