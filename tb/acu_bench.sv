`timescale 1ns/1ps

package acu_bench_pkg;

  import acu_model_pkg::*;

  // CROSS-TRIGGER ACCOUNTS
  // Failures that the cross-trigger outputs still have to show, in one of the cycles from
  // first to last, with the XTRIG bits of their assertions as they stand in the cycle before.
  typedef struct {
    longint      first;
    longint      last;
    logic [31:0] assertions;
  } xtrig_failure_t;

  // One account of the failures to come and of the hold that the outputs have reached.
  class acu_xtrig_guess;
    acu_xtrig_hold  hold;
    xtrig_failure_t waiting[$];
    bit             cut;        // a disarm in flight has removed the failures to come

    function new();
      hold = new();
    endfunction

    function acu_xtrig_guess copy();
      acu_xtrig_guess other;
      other         = new();
      other.hold    = hold.copy();
      other.waiting = waiting;
      other.cut     = cut;
      return other;
    endfunction

    function string key();
      string text;
      text = $sformatf("%0d %0d %0d %0d %0d", cut, hold.remaining[0], hold.remaining[1],
                       hold.remaining[2], hold.remaining[3]);
      foreach (waiting[i]) text = {text, $sformatf(" %0d-%0d:%h", waiting[i].first, waiting[i].last, waiting[i].assertions)};
      return text;
    endfunction
  endclass

  class acu_bench;

    virtual acu_tb_pins pins;
    acu_model           model;

    // RUN CONTROL
    string     test_name;
    int        seed;
    real       clk_period;
    real       hclk_period;
    real       watchdog_us = 2000.0;
    int        errors      = 0;
    bit [63:0] random_state;

    function new(virtual acu_tb_pins pins, string test_name, int seed, real clk_period, real hclk_period);
      this.pins        = pins;
      this.test_name   = test_name;
      this.seed        = seed;
      this.clk_period  = clk_period;
      this.hclk_period = hclk_period;
      random_state     = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      model            = new();
      void'($value$plusargs("watch=%d", model.watch));
      set_watchdog(test_name);
    endfunction

    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    // The words are drawn one statement at a time, most significant first,
    // because the order in which a simulator evaluates the operands of a
    // concatenation is not defined.
    function logic [127:0] random_frame();
      logic [127:0] frame;
      for (int word = 3; word >= 0; word--) begin
        frame[32 * word +: 32] = random_word();
      end
      return frame;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, pins.cycle, text);
      if (errors >= 25) finish_run();
    endfunction

    function void finish_run();
      $display("merges: %0d with a known survivor, %0d with any start time accepted", model.exact_merges, model.loose_merges);
      $display("cross-triggers: %0d pulses, %0d failures with XTRIG bits in a known pair and %0d in an open one",
               xtrig_runs.size(), xtrig_known_fails, xtrig_open_fails);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $error("test %s failed", test_name);
      end
      $finish;
    endfunction

    task run();
      $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
      xtrig_restart();
      fork
        serve_bus();
        drive_ready();
        monitor_bus();
        watch_bus_reset();
        monitor_core();
      join_none
      run_test(test_name);
      finish_run();
    endtask

    `include "acu_tb_bus.svh"
    `include "acu_tb_check.svh"
    `include "acu_tb_tests.svh"

  endclass

endpackage
