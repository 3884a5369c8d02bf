Sign-off of the routed block
============================

The third full sign-off run (``signoff run signoff/acu.toml -j 10
--record``) read the layout built by ``make gds`` at commit 1bfef82 with the
testbench of commit 875ace7; no flow or RTL file changed between the two.
It ended with SIGNOFF PASS, and its figures are in ``signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 37 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  crossings    8 of 8 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  electrical   19 of 19 items passed, 277 s
           note: 186 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        45 of 45 items passed, 286 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8
           are estimates: the timing views are typical only
   PASS  power        4 of 4 items passed, 498 s
   PASS  rtl          6 of 6 items passed, 590 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  mutants      2 of 2 items passed, 876 s
   PASS  gatesim      24 of 24 items passed, 1011 s
   PASS  lvs          11 of 11 items passed, 1279 s
   PASS  drc          3 of 3 items passed, 2098 s
           note: density was not checked
   figures: bench_frame_cycles=4 bench_fail_latency_cycles=10 synth_cells=47038
   die_area_um2=5.6574e+06 core_area_um2=5.4968e+06 cell_area_um2=6.8789e+05
   power_mw=104.17 period_ns=13.333 setup_slack_ns=0.32859 hold_slack_ns=0.068201
   SIGNOFF PASS acu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Other figures of the run: static IR drop 0.43% (7.7 mV), clock latency
8.07 ns, port skew 0.205 ns, 64,985 placed cells at 49.9% utilization, no
router violation, 6.2 m of wire (met1 2.36, met2 1.63, met3 1.51, met4
0.70 m). Power is 104 mW in the workload, of which 78 mW is the SRAMs' share
(an estimate, from their views and the specification's figures).

Between the second and the third run:

* the second run (stopped after its timing and function checks) failed the
  gate-level runs and the power workload on every netlist with
  ``ahb_hreadyout high during hresetn``. The simulator that the sign-off
  command builds the bench with kept a term fed only by pins, the reset
  bypass (``hresetn`` and ``test_mode``), at its first value. The bench now
  drives the block from copies of its pins, and all 24 gate-level items
  pass;
* the structure check named the unread ``ahb_htrans[0]``, which AHB-Lite
  does not need; it is listed under ``[[allow]]`` with its reason.

Not run by the command and checked by the project's own scripts on the same
layout: the scan shift through all eight chains (pass), the four-state reset
run on the RTL and the routed netlist (pass), the bench's bus and latency
runs on the routed netlist in the team's simulator (pass), the floorplan
and scan targets (pass), and clock skew, insertion delay and clock-pin slew
(open, see below).

Open after this run:

* clk skew is 0.821 ns at the slow corner (0.307 ns fast), against the
  project's own limit of 0.75 ns. About 0.4 ns of it is the delay put on
  the spawn's ``compare_pc`` registers on purpose; the tree alone spreads
  about 0.6 ns. Sign-off's own clock check (registers at ports within their
  bounds of the mean arrival) passes.
* Global routing ends with 131 tracks of overflow, all at the corners of
  the two history SRAMs that face the hub, where about 70 port-0 pins on
  met4 meet the fixed pin inverters. The detailed router finishes without a
  violation.
* DRC density was not checked by the command, and the SRAMs are black boxes
  to DRC and LVS.
