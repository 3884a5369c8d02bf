diff -ruN a/model/acu_model.sv b/model/acu_model.sv
--- a/model/acu_model.sv
+++ b/model/acu_model.sv
@@ -83,6 +83,41 @@
     return {value[15:0], mask[15:0]};
   endfunction
 
+  // CROSS-TRIGGER HOLD
+  // An output is high in each cycle in which a failure of one of its assertions shows, and in
+  // the three cycles after the last one.
+  localparam int XTRIG_HOLD = 4;
+
+  class acu_xtrig_hold;
+    int remaining[4];   // high cycles left after the current one, by bit
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      foreach (remaining[i]) remaining[i] = 0;
+    endfunction
+
+    function acu_xtrig_hold copy();
+      acu_xtrig_hold other;
+      other = new();
+      foreach (remaining[i]) other.remaining[i] = remaining[i];
+      return other;
+    endfunction
+
+    // Outputs of one cycle, given the bits that one-cycle pulses would raise in it.
+    function logic [3:0] step(logic [3:0] hit);
+      logic [3:0] outputs;
+      for (int i = 0; i < 4; i++) begin
+        outputs[i] = hit[i] || remaining[i] > 0;
+        if (hit[i]) remaining[i] = XTRIG_HOLD - 1;
+        else if (remaining[i] > 0) remaining[i]--;
+      end
+      return outputs;
+    endfunction
+  endclass
+
   // Decodes an address into a register and its index; REG_NONE for anything outside the map.
   function automatic register_t decode(logic [15:0] address, output int index);
     index = 0;
@@ -168,6 +203,7 @@
     longint slot_ready[48];        // cycle from which the group can hand the record on
     longint slot_free_at[48];      // pending slot is free from this cycle, 0 when not known
     longint slot_free_early[48];   // pending slot is not free before this cycle
+    bit     slot_known[48];        // the block holds this attempt in this slot too
 
     // RECORD HAND-OFF
     // A group hands a record on in the cycle in which its slot ends when the group offers
@@ -189,7 +225,8 @@
 
     // RESULTS OF THE LAST FRAME
     acu_record   records[$];
-    logic [31:0] fail_by_pair[4];
+    logic [31:0] fail_by_pair[4];      // failures of slots that the block holds in the same pair
+    int          fail_open[$];         // assertions of failing slots whose pair is not known
     int          picks[$];
     int          pick_slot[$];         // slot placed, -1 merged, -2 dropped
     int          pick_merge_slot[$];   // survivor that a merged pick joined
@@ -508,6 +545,7 @@
       pick_slot.delete();
       pick_merge_slot.delete();
       foreach (fail_by_pair[k]) fail_by_pair[k] = '0;
+      fail_open.delete();
       any_fail = 0;
       spacing  = (cycle - last_frame_cycle > 1000) ? 1000 : int'(cycle - last_frame_cycle);
       last_frame_cycle = cycle;
@@ -609,6 +647,7 @@
               join_starts(keeper, removed);
               loose_merges++;
             end
+            slot_known[keeper]   = slot_known[keeper] && slot_known[removed];
             slot_live[removed]   = 0;
             slot_starts[removed] = {};
           end else begin
@@ -729,6 +768,7 @@
       slot_report_pass[slot] = assert_cfg[assertion][1];
       slot_starts[slot]      = '{index};
       slot_early_frame[slot] = (slot_pair(slot) < 3) ? index : -1;
+      slot_known[slot]       = map_sure;
     endfunction
 
     function void end_attempt(int slot, bit failed, int index);
@@ -749,7 +789,8 @@
         slot_end_frame[slot]  = index;
         slot_failed[slot]     = failed;
       end
-      if (failed) fail_by_pair[slot_pair(slot)][assertion] = 1;
+      if (failed && slot_known[slot]) fail_by_pair[slot_pair(slot)][assertion] = 1;
+      else if (failed) fail_open.push_back(assertion);
       slot_starts[slot] = {};
     endfunction
 
diff -ruN a/rtl/acu_report.sv b/rtl/acu_report.sv
--- a/rtl/acu_report.sv
+++ b/rtl/acu_report.sv
@@ -137,6 +137,7 @@
 
   // CROSS-TRIGGERS
   logic [3:0]   xtrig_hit;
+  logic [3:0]   xtrig_pulse;
 
   // HISTORY
   logic [2:0]   frame_delay;             // frame_go in E+2, E+3, E+4
@@ -461,11 +462,20 @@
     end
   end
 
+  // A failure can last one cycle, shorter than a period of the fabric
+  // clock that samples these outputs, so each pulse is held for four.
+  acu_xtrig_hold u_xtrig_hold (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .hit   (xtrig_hit),
+    .pulse (xtrig_pulse)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       xtrig_out <= '0;
     end else begin
-      xtrig_out <= xtrig_hit;
+      xtrig_out <= xtrig_pulse;
     end
   end
 
diff -ruN a/rtl/acu_xtrig_hold.sv b/rtl/acu_xtrig_hold.sv
--- a/rtl/acu_xtrig_hold.sv
+++ b/rtl/acu_xtrig_hold.sv
@@ -0,0 +1,33 @@
+// Holds each cross-trigger request high for three cycles after its last hit.
+module acu_xtrig_hold (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic [3:0] hit,
+  output logic [3:0] pulse
+);
+
+  logic [1:0] remaining [4];     // hold cycles left after this one
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int i = 0; i < 4; i++) begin
+        remaining[i] <= 2'd0;
+      end
+    end else begin
+      for (int i = 0; i < 4; i++) begin
+        if (hit[i]) begin
+          remaining[i] <= 2'd3;
+        end else if (remaining[i] != 2'd0) begin
+          remaining[i] <= remaining[i] - 2'd1;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      pulse[i] = hit[i] | (remaining[i] != 2'd0);
+    end
+  end
+
+endmodule
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,7 +15,8 @@
   specification's placement rules, so drops that depend on which pair holds
   a free slot are exact, and it merges attempts by the slot that stepped
   first, so each record carries the start time of the attempt that
-  survived.
+  survived. Its cross-trigger hold steps once a cycle and gives the outputs
+  for the failures that show in that cycle.
 * ``tb/acu_bench.sv`` holds the bench as a class. The files that it includes
   hold the AHB master and its monitor (``acu_tb_bus.svh``), the scoreboard
   and the stream monitors (``acu_tb_check.svh``) and the tests
@@ -84,15 +85,31 @@
 microcode word 255) gives a record with one start time, which fixes the
 offset. Tests keep assertion 31 and word 255 for this.
 
+Cross-triggers are compared with the model in every cycle, in reset too,
+and an unknown output is an error. A failure in pair *k* of the frame that
+is on the pins in cycle E shows in cycle E+6+\ *k* on the ``XTRIG`` bits of
+its assertion. An output is high in each cycle in which a failure shows and
+in the three cycles after the last one, and a core reset clears this hold.
+
+The model cannot always tell in which cycle a failure shows:
+
+* When a placement depended on the cycle in which a record was handed on,
+  the model does not know which slot holds the attempt, so its failure can
+  show in the cycle of any pair.
+* A disarm removes the failures that would show after some cycle close to
+  its own, and the bench knows that cycle only to within the bus transfer.
+
+The monitor then keeps one account of the outputs for each outcome, drops
+each account that the outputs of a cycle contradict, and fails when none is
+left. Every run prints its number of pulses and how many failures had a
+known pair. The ``xtrig`` run also compares each pulse of its directed
+cases with a start cycle and length worked out by hand.
+
 The other checks run on every cycle:
 
 * the trace word holds while ``trace_valid`` waits, and no status word is
   sent;
-* ``trace_valid`` and ``xtrig_out`` are low while ``rst_n`` is low;
-* each frame with a failure of an assertion with ``XTRIG`` bits has a pulse on
-  each bit in cycles E+3 to E+9, every pulse belongs to such a frame, and,
-  where frames are spaced, each pair with such a failure gives its own pulse
-  cycle;
+* ``trace_valid`` is low while ``rst_n`` is low;
 * the AHB slave gives a two-cycle ERROR, holds ``ahb_hreadyout`` low in reset
   and leaves reset through an ERROR whose first cycle starts on the third
   ``hclk`` edge after ``hresetn`` rises (two synchronizer edges and the
@@ -116,7 +133,9 @@
      - review
    * - workload
      - 600 frames back to back, four attempts a frame, every record
-       enabled, ``trace_ready`` high; prints ``FIGURE frame_cycles``
+       enabled, ``trace_ready`` high; prints ``FIGURE frame_cycles`` and
+       ``FIGURE xtrig_min_pulse_cycles``, the shortest cross-trigger pulse,
+       which must be at least 4
      - R3
    * - latency
      - a failure in each slot pair on back-to-back and on spaced frames;
@@ -124,9 +143,12 @@
        before passes of the same cycle
      - R5
    * - xtrig
-     - pulses per pair, failures in one cycle and in consecutive cycles,
-       an assertion without ``XTRIG`` bits; the four predicate operations
-       at their boundaries, on every field
+     - a single failure, two failures in one cycle, failures one to five
+       cycles apart on one bit in one frame and over two frames, each pair
+       on its own bit and all four bits together, an assertion without
+       ``XTRIG`` bits; a core reset in mid-pulse and the first cycle after
+       it; a disarm moved across a failure one cycle at a time; the four
+       predicate operations at their boundaries, on every field
      -
    * - reset
      - each reset alone and both in mid-traffic with an access in the
@@ -199,8 +221,18 @@
   that it joined (seeds 1 and 2 give 0 and 3 merges with a known survivor
   against 349 and 275). The survivor cases of the ``merge`` run check the
   start time in every slot.
-* Saturating DROPS takes 65,535 frames, so the ``stall`` run took 22 of the
-  bench's 37 s of Verilator time in the last sign-off bench run.
+* In the ``workload``, ``reset`` and ``random`` runs most failures come
+  from slots whose pair the model does not know, so each of their pulses may
+  begin in any of three cycles. Of the failures with ``XTRIG`` bits, this
+  holds for 354 of 356 in the workload, 187 of 190 in the reset run, and 695
+  of 703 and 721 of 725 in the random runs. The ``xtrig``, ``latency``,
+  ``merge`` and ``stall`` runs know the pair of every failure.
+* The disarm case takes the disarm to reach the core at the same offset in
+  every round. It prints its outcomes by offset, and fails unless seven
+  pulses precede the first absent one.
+* Saturating DROPS takes 65,535 frames, so the ``stall`` run takes over
+  half of the bench's Verilator time, which was 41 s in the last sign-off
+  bench run.
 * Three ``clk`` periods of 13.333 ns are 1 ps short of two ``hclk``
   periods, so the clocks drift by about 1 ns over the 42 clears that are
   checked to the cycle. Where an edge of each clock comes that close,
diff -ruN a/tb/acu_bench.sv b/tb/acu_bench.sv
--- a/tb/acu_bench.sv
+++ b/tb/acu_bench.sv
@@ -4,6 +4,43 @@
 
   import acu_model_pkg::*;
 
+  // CROSS-TRIGGER ACCOUNTS
+  // A failure that the cross-trigger outputs still have to show, in one of the cycles from
+  // first to last.
+  typedef struct {
+    longint     first;
+    longint     last;
+    logic [3:0] bits;
+  } xtrig_failure_t;
+
+  // One account of the failures to come and of the hold that the outputs have reached.
+  class acu_xtrig_guess;
+    acu_xtrig_hold  hold;
+    xtrig_failure_t waiting[$];
+    bit             cut;        // a disarm in flight has removed the failures to come
+
+    function new();
+      hold = new();
+    endfunction
+
+    function acu_xtrig_guess copy();
+      acu_xtrig_guess other;
+      other         = new();
+      other.hold    = hold.copy();
+      other.waiting = waiting;
+      other.cut     = cut;
+      return other;
+    endfunction
+
+    function string key();
+      string text;
+      text = $sformatf("%0d %0d %0d %0d %0d", cut, hold.remaining[0], hold.remaining[1],
+                       hold.remaining[2], hold.remaining[3]);
+      foreach (waiting[i]) text = {text, $sformatf(" %0d-%0d:%h", waiting[i].first, waiting[i].last, waiting[i].bits)};
+      return text;
+    endfunction
+  endclass
+
   class acu_bench;
 
     virtual acu_tb_pins pins;
@@ -53,6 +90,8 @@
 
     function void finish_run();
       $display("merges: %0d with a known survivor, %0d with any start time accepted", model.exact_merges, model.loose_merges);
+      $display("cross-triggers: %0d pulses, %0d failures with XTRIG bits in a known pair and %0d in an open one",
+               xtrig_runs.size(), xtrig_known_fails, xtrig_open_fails);
       if (errors == 0) begin
         $display("BENCH PASS");
       end else begin
@@ -64,6 +103,7 @@
 
     task run();
       $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
+      xtrig_restart();
       fork
         serve_bus();
         drive_ready();
diff -ruN a/tb/acu_tb_bus.svh b/tb/acu_tb_bus.svh
--- a/tb/acu_tb_bus.svh
+++ b/tb/acu_tb_bus.svh
@@ -155,6 +155,26 @@
     end
   endtask
 
+  // ALIGNED WRITE
+  // The address phase waits behind another slave's data phase for ALIGN_WAIT hclk cycles,
+  // counted from an even hclk edge, so that the write reaches the core in the same cycle after
+  // that edge every time. base is the core cycle of the edge.
+  localparam int ALIGN_WAIT = 8;
+
+  task post_aligned(input logic [15:0] address, input logic [31:0] data, output longint base,
+                    output int ticket);
+    while (bus_done != bus_posted) @(negedge pins.hclk);
+    do @(negedge pins.hclk); while (pins.hclk_cycle % 2 != 0);
+    base = pins.cycle;
+
+    // The bus process takes the request at the next falling edge and presents the address
+    // phase at the one after, so hready rises ALIGN_WAIT + 2 falling edges after the base.
+    @(posedge pins.hclk);
+    #2;
+    other_wait = ALIGN_WAIT;
+    ticket     = bus_post(1, address, data, 3'd2);
+  endtask
+
   // BUS READY
   // ahb_hready is this slave's ready unless another slave's data phase holds the bus. It is
   // driven 1 ns after each rising edge of hclk, once the slave's port register has changed.
@@ -180,13 +200,17 @@
     logic [31:0] unused;
     bit error;
     bit expect_error;
+    bit disarming;
     expect_error = model.access_error(1, address, 3'd2);
+    disarming    = address == ADDR_CTRL && !data[0] && model.armed();
+    if (disarming) xtrig_disarm_begin();
     bus_access(1, address, data, 3'd2, unused, error);
     if (error != expect_error) begin
       fail($sformatf("bus: write 0x%08h to 0x%04h gave %s, expected %s", data, address,
                      error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
     end
     if (!error) model.write(address, data);
+    if (disarming) xtrig_disarm_end();
   endtask
 
   task bus_read(input logic [15:0] address, output logic [31:0] data);
diff -ruN a/tb/acu_tb_check.svh b/tb/acu_tb_check.svh
--- a/tb/acu_tb_check.svh
+++ b/tb/acu_tb_check.svh
@@ -306,7 +306,6 @@
     pins.trace_ready = !(trace_stall || low);
     if (pins.rst_n !== 1'b1) begin
       if (pins.trace_valid !== 1'b0) fail("trace: trace_valid high during rst_n");
-      if (pins.xtrig_out !== 4'b0000) fail("xtrig: xtrig_out high during rst_n");
       trace_waiting = 0;
     end else if (!core_busy()) begin
       if (pins.trace_valid === 1'bx || pins.trace_valid === 1'bz) fail("trace: trace_valid unknown");
@@ -328,77 +327,195 @@
   endtask
 
   // CROSS-TRIGGER MONITOR
-  // Each frame with failures of XTRIG assertions expects pulses in cycles E+3 to E+9.
-  // In exact mode every pair with such a failure gives its own pulse cycle.
+  // xtrig_out is compared in every cycle with the hold of the one-cycle pulses that the model's
+  // failures give, in cycle E+6+k for a failure in pair k. Where the model does not know the pair
+  // of a failing slot, or a disarm in flight may remove the failures to come, one account is kept
+  // for each outcome, and those that the pins contradict are dropped.
+  localparam int XTRIG_SHOW     = 6;     // cycles from a frame on the pins to its pair 0 pulse
+  localparam int XTRIG_ACCOUNTS = 256;
+
   typedef struct {
-    longint cycle;
-    logic [3:0] bits;
-    int expected_pulses[4];
-    int seen_pulses[4];
-  } xtrig_entry_t;
-
-  xtrig_entry_t xtrig_open[$];
-  bit           xtrig_exact  = 0;
-  int           xtrig_pulses = 0;
+    int     bit_index;
+    longint start;
+    int     length;
+  } xtrig_run_t;
 
-  function void expect_xtrig(longint frame_cycle);
-    xtrig_entry_t entry;
-    entry.cycle = frame_cycle;
-    entry.bits  = '0;
-    for (int bit_index = 0; bit_index < 4; bit_index++) begin
-      entry.expected_pulses[bit_index] = 0;
-      entry.seen_pulses[bit_index]     = 0;
+  acu_xtrig_guess xtrig_guesses[$];
+  bit             xtrig_cutting     = 0;
+  longint         xtrig_cut_until;            // last cycle in which the disarm can cut
+  realtime        core_reset_time   = -1;
+  int             xtrig_run[4];               // cycles high so far, by bit
+  xtrig_run_t     xtrig_runs[$];
+  int             xtrig_shortest    = 0;
+  int             xtrig_known_fails = 0;
+  int             xtrig_open_fails  = 0;
+
+  function void xtrig_restart();
+    acu_xtrig_guess guess;
+    guess = new();
+    xtrig_guesses.delete();
+    xtrig_guesses.push_back(guess);
+    xtrig_cutting = 0;
+  endfunction
+
+  function void xtrig_add(longint first, longint last, logic [3:0] bits);
+    if (bits == 0) return;
+    foreach (xtrig_guesses[g]) begin
+      if (!xtrig_guesses[g].cut) xtrig_guesses[g].waiting.push_back('{first: first, last: last, bits: bits});
     end
+  endfunction
+
+  function void expect_xtrig(longint frame_cycle);
     for (int pair = 0; pair < 4; pair++) begin
-      logic [3:0] pair_bits;
-      pair_bits = '0;
+      logic [3:0] bits;
+      bits = '0;
       for (int a = 0; a < 32; a++) begin
-        if (model.fail_by_pair[pair][a]) pair_bits |= model.assert_cfg[a][7:4];
-      end
-      for (int bit_index = 0; bit_index < 4; bit_index++) begin
-        if (pair_bits[bit_index]) entry.expected_pulses[bit_index]++;
+        if (!model.fail_by_pair[pair][a] || model.assert_cfg[a][7:4] == 0) continue;
+        bits |= model.assert_cfg[a][7:4];
+        xtrig_known_fails++;
       end
-      entry.bits |= pair_bits;
+      xtrig_add(frame_cycle + XTRIG_SHOW + pair, frame_cycle + XTRIG_SHOW + pair, bits);
     end
-    if (entry.bits != 0) xtrig_open.push_back(entry);
+    foreach (model.fail_open[i]) begin
+      if (model.assert_cfg[model.fail_open[i]][7:4] != 0) xtrig_open_fails++;
+      xtrig_add(frame_cycle + XTRIG_SHOW, frame_cycle + XTRIG_SHOW + model.last_pair(),
+                model.assert_cfg[model.fail_open[i]][7:4]);
+    end
+  endfunction
+
+  // The core performs a disarm in some cycle of its bus transfer. A frame accepted before that
+  // cycle shows its last pulse at most nine cycles later, so a cut is possible until ten cycles
+  // after the transfer ends.
+  function void xtrig_disarm_begin();
+    xtrig_cutting   = 1;
+    xtrig_cut_until = 1 << 40;
   endfunction
 
-  task monitor_xtrig();
-    if (!core_busy()) begin
-      for (int bit_index = 0; bit_index < 4; bit_index++) begin
-        if (pins.xtrig_out[bit_index] === 1'b1) begin
-          bit found;
-          found = 0;
-          xtrig_pulses++;
-          foreach (xtrig_open[i]) begin
-            if (xtrig_open[i].bits[bit_index] && pins.cycle >= xtrig_open[i].cycle + 3 &&
-                pins.cycle <= xtrig_open[i].cycle + 9) begin
-              xtrig_open[i].seen_pulses[bit_index]++;
-              found = 1;
-              break;
-            end
-          end
-          if (!found) fail($sformatf("xtrig: unexpected pulse on bit %0d", bit_index));
-        end else if (pins.xtrig_out[bit_index] !== 1'b0) begin
-          fail($sformatf("xtrig: bit %0d unknown", bit_index));
+  function void xtrig_disarm_end();
+    xtrig_cut_until = pins.cycle + 10;
+  endfunction
+
+  function void monitor_xtrig();
+    logic [3:0]     seen;
+    logic [3:0]     expected;
+    acu_xtrig_guess first_option;
+    acu_xtrig_guess next[$];
+    bit             keys[string];
+    int             count;
+
+    // A reset that falls in this time step may not have reached the outputs yet.
+    if (pins.rst_n !== 1'b1 && $realtime == core_reset_time) begin
+      foreach (xtrig_run[i]) xtrig_run[i] = 0;
+      return;
+    end
+    for (int i = 0; i < 4; i++) seen[i] = (pins.xtrig_out[i] === 1'b1);
+    if ($isunknown(pins.xtrig_out)) fail($sformatf("xtrig: xtrig_out is %b", pins.xtrig_out));
+
+    // PULSE LENGTHS
+    for (int i = 0; i < 4; i++) begin
+      if (seen[i]) begin
+        xtrig_run[i]++;
+      end else if (xtrig_run[i] > 0) begin
+        if (pins.rst_n === 1'b1) begin
+          xtrig_runs.push_back('{bit_index: i, start: pins.cycle - xtrig_run[i], length: xtrig_run[i]});
+          if (xtrig_shortest == 0 || xtrig_run[i] < xtrig_shortest) xtrig_shortest = xtrig_run[i];
         end
+        xtrig_run[i] = 0;
       end
-      while (xtrig_open.size() > 0 && pins.cycle > xtrig_open[0].cycle + 9) begin
-        for (int bit_index = 0; bit_index < 4; bit_index++) begin
-          if (!xtrig_open[0].bits[bit_index]) continue;
-          if (xtrig_open[0].seen_pulses[bit_index] == 0) begin
-            fail($sformatf("xtrig: no pulse on bit %0d within 9 cycles of the frame at cycle %0d",
-                           bit_index, xtrig_open[0].cycle));
-          end else if (xtrig_exact && xtrig_open[0].seen_pulses[bit_index] != xtrig_open[0].expected_pulses[bit_index]) begin
-            fail($sformatf("xtrig: %0d pulse cycles on bit %0d for the frame at cycle %0d, expected %0d",
-                           xtrig_open[0].seen_pulses[bit_index], bit_index, xtrig_open[0].cycle,
-                           xtrig_open[0].expected_pulses[bit_index]));
-          end
+    end
+
+    // CUTS BY A DISARM
+    if (xtrig_cutting) begin
+      count = xtrig_guesses.size();
+      for (int g = 0; g < count; g++) begin
+        acu_xtrig_guess cut;
+        if (xtrig_guesses[g].cut || xtrig_guesses[g].waiting.size() == 0) continue;
+        cut     = xtrig_guesses[g].copy();
+        cut.cut = 1;
+        cut.waiting.delete();
+        xtrig_guesses.push_back(cut);
+      end
+    end
+
+    // OUTCOMES OF THIS CYCLE
+    // A failure due now shows; one whose window is still open shows now or later.
+    foreach (xtrig_guesses[g]) begin
+      acu_xtrig_guess guess;
+      int             role[$];
+      int             open;
+      guess = xtrig_guesses[g];
+      open  = 0;
+      foreach (guess.waiting[i]) begin
+        if (guess.waiting[i].first > pins.cycle) begin
+          role.push_back(-1);
+        end else if (guess.waiting[i].last <= pins.cycle) begin
+          role.push_back(-2);
+        end else if (open == 8) begin
+          fail("bench: more than eight failures may show in one cycle");
+          role.push_back(-2);
+        end else begin
+          role.push_back(open++);
+        end
+      end
+      for (int choice = 0; choice < (1 << open); choice++) begin
+        acu_xtrig_guess option;
+        xtrig_failure_t later[$];
+        logic [3:0]     hit;
+        logic [3:0]     outputs;
+        hit = '0;
+        foreach (guess.waiting[i]) begin
+          if (role[i] == -2 || (role[i] >= 0 && choice[role[i]])) hit |= guess.waiting[i].bits;
+          else later.push_back(guess.waiting[i]);
         end
-        void'(xtrig_open.pop_front());
+
+        // An account with one outcome steps in place, which spares a copy in nearly every cycle.
+        option         = (open == 0) ? guess : guess.copy();
+        option.waiting = later;
+        outputs        = option.hold.step(hit);
+        if (first_option == null) begin
+          first_option = option;
+          expected     = outputs;
+        end
+        if (outputs == seen) next.push_back(option);
       end
     end
-  endtask
+
+    if (next.size() == 0) begin
+      string detail;
+      detail = "";
+      if (pins.rst_n !== 1'b1) detail = " in reset";
+      if (xtrig_guesses.size() > 1) detail = {detail, $sformatf(", with %0d other accounts open", xtrig_guesses.size() - 1)};
+      fail($sformatf("xtrig: xtrig_out is %b, expected %b%s", seen, expected, detail));
+      for (int i = 0; i < 4; i++) begin
+        if (seen[i] != expected[i]) first_option.hold.remaining[i] = seen[i] ? XTRIG_HOLD - 1 : 0;
+      end
+      next.push_back(first_option);
+    end
+
+    // Once the disarm has surely been performed, no failure that still waits can show.
+    if (xtrig_cutting && pins.cycle >= xtrig_cut_until) begin
+      foreach (next[g]) begin
+        next[g].waiting.delete();
+        next[g].cut = 0;
+      end
+      xtrig_cutting = 0;
+    end
+
+    xtrig_guesses.delete();
+    foreach (next[g]) begin
+      string key;
+      if (next.size() > 1) begin
+        key = next[g].key();
+        if (keys.exists(key)) continue;
+        keys[key] = 1;
+      end
+      xtrig_guesses.push_back(next[g]);
+    end
+    if (xtrig_guesses.size() > XTRIG_ACCOUNTS) begin
+      fail($sformatf("bench: %0d cross-trigger accounts open", xtrig_guesses.size()));
+      xtrig_guesses = xtrig_guesses[0:XTRIG_ACCOUNTS - 1];
+    end
+  endfunction
 
   task monitor_core();
     forever begin
@@ -436,6 +553,15 @@
     repeat (gap - 1) @(negedge pins.clk);
   endtask
 
+  // Drives a frame in the given cycle and takes probe_valid down in the next.
+  task frame_at(longint cycle, logic [127:0] data);
+    while (pins.cycle < cycle) @(negedge pins.clk);
+    if (pins.cycle != cycle) fail($sformatf("bench: cycle %0d has passed", cycle));
+    frame_now(data);
+    @(negedge pins.clk);
+    pins.probe_valid = 1'b0;
+  endtask
+
   task idle(int cycles);
     repeat (cycles) @(negedge pins.clk);
   endtask
@@ -447,7 +573,8 @@
     settle_offsets(1);
     model.reset_core();
     expected.delete();
-    xtrig_open.delete();
+    core_reset_time  = $realtime;
+    xtrig_restart();
     reset_readers();
   endfunction
 
diff -ruN a/tb/acu_tb_tests.svh b/tb/acu_tb_tests.svh
--- a/tb/acu_tb_tests.svh
+++ b/tb/acu_tb_tests.svh
@@ -301,6 +301,10 @@
     $display("workload: %0d frames in %0d cycles, %0d records, %0d words on the trace",
              accepted, last_cycle - first_cycle, records_seen[TRACE], words_seen[TRACE]);
     if (frame_cycles != 4) fail($sformatf("frame_cycles is %0d, expected 4", frame_cycles));
+    $display("FIGURE xtrig_min_pulse_cycles %0d", xtrig_shortest);
+    $display("workload: %0d cross-trigger pulses", xtrig_runs.size());
+    if (xtrig_runs.size() == 0) fail("workload: no cross-trigger pulse");
+    else if (xtrig_shortest < XTRIG_HOLD) fail($sformatf("workload: a cross-trigger pulse of %0d cycles", xtrig_shortest));
     if (model.tight) fail("bench: the workload ran short of free slots in the model");
     check_counters();
     bus_check(ADDR_HIST_STATUS);
@@ -320,7 +324,6 @@
     set_ucode(16, instruction(9, 0, FAIL, FAIL, FAIL, 0, 0));
     set_assertion(8, 32'h100, 0, 4'b0001, 16);
     measure_latency = 1;
-    xtrig_exact     = 1;
 
     gaps = '{4, 24};
     foreach (gaps[g]) begin
@@ -371,12 +374,23 @@
   endtask
 
   // CROSS-TRIGGERS
-  // Each case places waiting attempts in chosen pairs and fails them all on one frame.
-  // Assertions 8 to 14 wait unbounded for bit 9 and then fail; their XTRIG bits differ.
-  task xtrig_case(int assertions[$], int pairs[$]);
+  // Each case places waiting attempts in chosen pairs and fails them on two frames gap cycles
+  // apart. Assertions 8 to 14 wait unbounded for bit 9, which the first frame carries, and 15
+  // for bit 8, which the second carries. Their XTRIG bits differ.
+  task xtrig_setup();
+    int xtrig_bits[8];
+    bit_predicates(0, 17);
+    bit_predicates(NEVER_BIT, NEVER_BIT);
+    setup_fillers(0, 0, 4);
+    set_ucode(20, instruction(9, 0, FAIL, WAIT, FAIL, 0, 0));
+    set_ucode(21, instruction(8, 0, FAIL, WAIT, FAIL, 0, 0));
+    xtrig_bits = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0010, 4'b0000, 4'b0001};
+    for (int i = 0; i < 8; i++) set_assertion(8 + i, 32'(1) << (10 + i), 1, xtrig_bits[i], (i < 7) ? 20 : 21);
+  endtask
+
+  task xtrig_place(int assertions[$], int pairs[$]);
     int order[4];
     order = '{3, 0, 1, 2};
-    rearm();
     foreach (order[o]) begin
       foreach (assertions[i]) begin
         if (pairs[i] != order[o]) continue;
@@ -388,44 +402,154 @@
         end
       end
     end
-    send_frame(bits_frame(32'h200), 4);
-    send_frame(bits_frame(32'h0), 30);
+  endtask
+
+  // Compares the pulses seen since run index first, in order of start and bit, with a list of
+  // {bit, start, length}, where start counts from the given cycle.
+  function void check_pulses(string name, int first, longint base, int pulses[$]);
+    xtrig_run_t seen[$];
+    string      seen_text;
+    string      expected_text;
+    for (int i = first; i < xtrig_runs.size(); i++) seen.push_back(xtrig_runs[i]);
+    seen.sort() with (item.start * 4 + item.bit_index);
+    seen_text = "";
+    foreach (seen[i]) begin
+      seen_text = {seen_text, $sformatf(" %0d@%0d+%0d", seen[i].bit_index, seen[i].start - base, seen[i].length)};
+    end
+    expected_text = "";
+    for (int i = 0; i + 2 < pulses.size(); i += 3) begin
+      expected_text = {expected_text, $sformatf(" %0d@%0d+%0d", pulses[i], pulses[i + 1], pulses[i + 2])};
+    end
+    if (seen_text != expected_text) begin
+      fail($sformatf("xtrig: %s: pulses (bit@start+length)%s, expected%s", name, seen_text, expected_text));
+    end
+  endfunction
+
+  task xtrig_case(string name, int assertions[$], int pairs[$], int pulses[$], int gap = 4);
+    int     first;
+    longint base;
+    rearm();
+    xtrig_place(assertions, pairs);
+    first = xtrig_runs.size();
+    send_frame(bits_frame(32'h200), gap);
+    base = frames[frames.size() - 1].cycle;
+    send_frame(bits_frame(32'h100), 30);
     drain(200);
+    check_pulses(name, first, base, pulses);
+  endtask
+
+  // CORE RESET IN MID-PULSE
+  // rst_n falls for the minimum length while bits 0 and 1 are high with cycles of their hold
+  // left. The outputs must fall with it and stay low after the release, and the configuration
+  // that the reset cleared is then written again for a new failure.
+  task xtrig_reset_case();
+    longint base;
+    rearm();
+    xtrig_place('{8, 9}, '{0, 2});
+    send_frame(bits_frame(32'h200), 1);
+    base = frames[frames.size() - 1].cycle;
+    while (pins.cycle < base + 8) @(negedge pins.clk);
+    if (pins.xtrig_out !== 4'b0011) fail($sformatf("xtrig: xtrig_out is %b before the core reset, expected 0011", pins.xtrig_out));
+    #3;
+    fork
+      core_reset(4 * clk_period);
+      begin
+        #0.5;
+        if (pins.xtrig_out !== 4'b0000) fail($sformatf("xtrig: xtrig_out is %b 0.5 ns after rst_n fell", pins.xtrig_out));
+      end
+    join
+    @(negedge pins.clk);
+    if (pins.xtrig_out !== 4'b0000) fail($sformatf("xtrig: xtrig_out is %b in the first cycle after the core reset", pins.xtrig_out));
+    xtrig_setup();
+    arm();
+    calibrate();
+    xtrig_case("single failure after a core reset", '{8}, '{0}, '{0, 6, 4});
+  endtask
+
+  // DISARM IN MID-PULSE
+  // The disarm is an aligned write, so it reaches the core in the same cycle D after its base in
+  // every round, and the frame that fails assertion 8 in pair 0 moves across D one offset at a
+  // time. Where the failure survives the disarm its pulse must last four cycles, and otherwise
+  // there must be none, with a single change between the two. A frame on the pins in D or later
+  // is ignored, and a pulse that has begun is never removed, so the first offset without a pulse
+  // lies between D - 6 and D. The seven offsets before it therefore include D - 7, whose pulse
+  // begins in the cycle before the disarm and still has three cycles of its hold to run.
+  localparam int DISARM_FIRST = 9;
+  localparam int DISARM_LAST  = 22;
+
+  task xtrig_disarm_case();
+    string outcome;
+    int    kept;
+    int    absent;
+    loose_records = 1;
+    outcome       = "";
+    kept          = 0;
+    absent        = 0;
+    for (int offset = DISARM_FIRST; offset <= DISARM_LAST; offset++) begin
+      int          first;
+      longint      base;
+      int          ticket;
+      logic [31:0] unused;
+      bit          error;
+      rearm();
+      xtrig_place('{8}, '{0});
+      first = xtrig_runs.size();
+      xtrig_disarm_begin();
+      post_aligned(ADDR_CTRL, CTRL_TRACE_EN, base, ticket);
+      frame_at(base + offset, bits_frame(32'h200));
+      bus_wait(ticket, unused, error);
+      model.write(ADDR_CTRL, CTRL_TRACE_EN);
+      xtrig_disarm_end();
+      idle(20);
+      expected.delete();
+      if (xtrig_runs.size() > first) begin
+        outcome = {outcome, "1"};
+        if (absent > 0) fail($sformatf("xtrig: a pulse at offset %0d after an absent one (%s)", offset, outcome));
+        kept++;
+      end else begin
+        outcome = {outcome, "0"};
+        absent++;
+      end
+    end
+    loose_records = 0;
+    if (kept < 7 || absent < 2) fail($sformatf("xtrig: disarm offsets %0d to %0d gave %s, expected seven pulses, then two or more absent",
+                                                  DISARM_FIRST, DISARM_LAST, outcome));
+    $display("xtrig: disarm at offsets %0d to %0d, pulses %s", DISARM_FIRST, DISARM_LAST, outcome);
   endtask
 
   task test_xtrig();
-    int xtrig_bits[7];
     int last;
     power_on();
-    bit_predicates(0, 16);
-    bit_predicates(NEVER_BIT, NEVER_BIT);
-    setup_fillers(0, 0, 4);
-    set_ucode(20, instruction(9, 0, FAIL, WAIT, FAIL, 0, 0));
-    xtrig_bits = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0010, 4'b0000};
-    for (int i = 0; i < 7; i++) set_assertion(8 + i, 32'(1) << (10 + i), 1, xtrig_bits[i], 20);
-    xtrig_exact = 1;
-
+    xtrig_setup();
     last = model.last_pair();
 
-    // one cycle: two failures on bit 0, one pulse
-    xtrig_case('{8, 12}, '{last, last});
-    // consecutive pairs on one bit: a pulse two cycles long
-    xtrig_case('{9, 13}, '{last - 1, last});
-    // every pair its own bit
-    xtrig_case('{8, 9, 10, 11}, '{0, 1, 2, last});
-    // pairs 0 and 2 on bit 1 give two pulses; assertion 14 has no XTRIG bit
-    xtrig_case('{9, 13, 14}, '{0, 2, 1});
+    // ONE FRAME
+    xtrig_case("single failure", '{8}, '{0}, '{0, 6, 4});
+    xtrig_case("two failures in one cycle", '{8, 12}, '{last, last}, '{0, 6 + last, 4, 1, 6 + last, 4});
+    xtrig_case("pairs one cycle apart", '{9, 13}, '{last - 1, last}, '{1, 5 + last, 5});
+    xtrig_case("pairs two cycles apart, no XTRIG bits", '{9, 13, 14}, '{0, 2, 1}, '{1, 6, 6});
+    xtrig_case("every pair its own bit", '{8, 9, 10, 11}, '{0, 1, 2, last},
+               '{0, 6, 4, 1, 7, 4, 2, 8, 4, 3, 6 + last, 4});
+    xtrig_case("all four bits", '{8, 9, 10, 11}, '{1, 1, 1, 1}, '{0, 7, 4, 1, 7, 4, 2, 7, 4, 3, 7, 4});
+
+    // TWO FRAMES
+    xtrig_case("two cycles apart", '{8, 15}, '{2, 0}, '{0, 8, 6});
+    xtrig_case("three cycles apart", '{8, 15}, '{1, 0}, '{0, 7, 7});
+    xtrig_case("four cycles apart", '{8, 15}, '{0, 0}, '{0, 6, 8});
+    xtrig_case("five cycles apart", '{8, 15}, '{0, 1}, '{0, 6, 4, 0, 11, 4});
+    xtrig_case("five cycles apart, frames five apart", '{8, 15}, '{0, 0}, '{0, 6, 4, 0, 11, 4}, 5);
 
     // failures on back-to-back frames, whose windows overlap
-    xtrig_exact = 0;
     rearm();
     send_frame(bits_frame(32'h400), 4);
     send_frame(bits_frame(32'h0A00), 4);
     send_frame(bits_frame(32'h0200), 4);
     send_frame(bits_frame(32'h0), 30);
     drain(200);
-    if (xtrig_pulses == 0) fail("xtrig: no pulse seen");
-    $display("xtrig: %0d pulse cycles", xtrig_pulses);
+
+    xtrig_disarm_case();
+    xtrig_reset_case();
+    $display("xtrig: %0d pulses", xtrig_runs.size());
 
     // PREDICATE OPERATIONS
     // Predicate 16 + p compares field p with 0x1230 by operation p % 4, through mask 0xFFF0
@@ -1132,19 +1256,9 @@
   // when the increment comes in or before the clear's cycle and 1 when it comes after, and a
   // reading above 1 means that an increment won over the clear. The offsets run across the
   // turn from 0 to 1, so one of them meets the clear in its own cycle.
-  localparam int CLEAR_WAIT   = 8;
   localparam int FIRST_OFFSET = 14;
   localparam int LAST_OFFSET  = 34;
 
-  // Drives a frame in the given cycle and takes probe_valid down in the next.
-  task frame_at(longint cycle, logic [127:0] data);
-    while (pins.cycle < cycle) @(negedge pins.clk);
-    if (pins.cycle != cycle) fail($sformatf("bench: cycle %0d has passed", cycle));
-    frame_now(data);
-    @(negedge pins.clk);
-    pins.probe_valid = 1'b0;
-  endtask
-
   task clear_at_offset(bit drop, int offset, output int reading);
     logic [15:0] address;
     longint      base;
@@ -1152,16 +1266,7 @@
     logic [31:0] value;
     bit          error;
     address = drop ? ADDR_ASSERT + 16'(16 * 7 + 8) : ADDR_OVERRUNS;
-    while (bus_done != bus_posted) @(negedge pins.hclk);
-    do @(negedge pins.hclk); while (pins.hclk_cycle % 2 != 0);
-    base = pins.cycle;
-
-    // The bus process takes the request at the next falling edge and presents the address
-    // phase at the one after, so hready rises CLEAR_WAIT + 2 falling edges after the base.
-    @(posedge pins.hclk);
-    #2;
-    other_wait = CLEAR_WAIT;
-    ticket     = bus_post(1, address, '0, 3'd2);
+    post_aligned(address, '0, base, ticket);
 
     // One increment before the clear, and the one at the offset. An overrun is counted in the
     // cycle after its frame, and a drop eight cycles after the frame that triggers it.
@@ -1307,8 +1412,9 @@
     // FIFO FULL
     // trace_ready is held low for 2,000 cycles at four records a frame. Records wait in their
     // slots, new attempts are dropped and counted, and a failure still freezes the history and
-    // pulses its cross-triggers.
-    xtrig_exact = 1;
+    // pulses its cross-triggers. An empty frame first lets the model take its slot map as the
+    // block's again, so that the pair of the failing slot is known.
+    send_frame(bits_frame(32'h0), 20);
     send_frame(bits_frame(32'h10), 8);
     loose_records        = 1;
     model.report_blocked = 1;
