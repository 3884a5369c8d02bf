Release 1.2 sign-off
====================

Release 1.2 was built from a clean checkout of commit 9b6ce3c with an
empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=8``. That
synthesized the RTL, laid out release 1.1 to GDS and wrote its views into
``build/views-1.1``, applied ``eco/xtrig.patch`` to a copy under
``build/xtrig/src``, synthesized the patched RTL and the new unit, ran the
ECO on 1.1's final database, wrote the ECO's GDS and views into
``build/views``, and then ran the sign-off command on both configurations
and the project's own checks on both layouts. It ran for 93 minutes, of
which synthesis, both layouts and both sets of views took about ten.
``signoff run signoff/acu_xtrig.toml --release -j 6 --out
build/signoff/acu_xtrig_release`` ran beside it once the ECO's views
existed, and took 42 minutes.

Both layouts repeat those of the working checkout's build exactly:
release 1.1's final DEF (``11_eco.def``) and the ECO's (``12_xtrig.def``)
have the same content (md5) as there, and the ECO configuration's
figures in ``runs/signoff.csv`` were recorded on that build
(``--record``, committed as 9b6ce3c). Release 1.1's configuration passes
its record check with the figures of the release 1.1 sign-off, equal to
the last digit printed.

Release 1.1: ``signoff/acu.toml``
---------------------------------

.. code-block:: text

   signoff 1.6d: acu (block, sky130hd); logs in /var/cache/acu-rel12/build/signoff/acu
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 33 s
           note: unread inputs that are listed: 1
   PASS  bench        16 of 16 items passed, 85 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 188 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], 
       scan_out[4] and 3 more
   PASS  antenna      1 of 1 items passed, 192 s
   PASS  grid         7 of 7 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 308 s
   PASS  electrical   19 of 19 items passed, 308 s
           note: 186 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        45 of 45 items passed, 312 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, 
       sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
   PASS  corners      12 of 12 items passed, 320 s
   PASS  crossings    8 of 8 items passed, 333 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a 
       [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the 
       bench
   PASS  coverage     3 of 3 items passed, 334 s
   PASS  placement    4 of 4 items passed, 402 s
   PASS  exceptions   3 of 3 items passed, 588 s
   PASS  clocks       16 of 16 items passed, 588 s
   PASS  constrained  19 of 19 items passed, 589 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  sdc          21 of 21 items passed, 589 s
   PASS  power        4 of 4 items passed, 655 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 
       is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          6 of 6 items passed, 680 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], 
       scan_out[4] and 3 more
   PASS  ir           2 of 2 items passed, 992 s
           note: static, with ideal supplies: VGND over its 86 pin shapes on met5; VPWR over its 86 
       pin shapes on met5
   PASS  routing      6 of 6 items passed, 1059 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       11 of 11 items passed, 1074 s
   PASS  gatesim      24 of 24 items passed, 1188 s
   PASS  mutants      2 of 2 items passed, 1270 s
   PASS  lvs          11 of 11 items passed, 1287 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, 
       sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  drc          3 of 3 items passed, 2404 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, 
       sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
           note: the design's goal.claimed (4) is not judged
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=4 bench_fail_latency_cycles=10 synth_cells=47788 
       die_area_um2=5.6574e+06 core_area_um2=5.4968e+06 cell_area_um2=6.581e+05 wire_length_um=5.6318e+06 
       power_mw=103.11 period_ns=13.333 setup_slack_ns=0.32554 hold_slack_ns=0.014523 
       timed_endpoints=54436 exceptions=20 excepted_endpoints=16750 max_delays_ns=73.333
   SIGNOFF PASS acu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2: ``signoff/acu_xtrig.toml``
---------------------------------------

.. code-block:: text

   signoff 1.6d: acu_xtrig (block, sky130hd); logs in /var/cache/acu-rel12/build/signoff/acu_xtrig
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 35 s
           note: unread inputs that are listed: 1
   PASS  bench        16 of 16 items passed, 77 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  antenna      1 of 1 items passed, 174 s
   PASS  grid         7 of 7 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 211 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], 
       scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 271 s
   PASS  electrical   19 of 19 items passed, 272 s
           note: 186 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        45 of 45 items passed, 278 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, 
       sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
   PASS  macros       11 of 11 items passed, 292 s
   PASS  corners      12 of 12 items passed, 300 s
   PASS  frozen       6 of 6 items passed, 442 s
   PASS  crossings    8 of 8 items passed, 453 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a 
       [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the 
       bench
   PASS  clocks       16 of 16 items passed, 455 s
   PASS  constrained  19 of 19 items passed, 456 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  exceptions   3 of 3 items passed, 456 s
   PASS  sdc          21 of 21 items passed, 456 s
   PASS  placement    4 of 4 items passed, 456 s
   PASS  rtl          6 of 6 items passed, 484 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], 
       scan_out[4] and 3 more
   PASS  coverage     3 of 3 items passed, 514 s
   PASS  power        4 of 4 items passed, 638 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 
       is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 659 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 741 s
           note: static, with ideal supplies: VGND over its 86 pin shapes on met5; VPWR over its 86 
       pin shapes on met5
   PASS  gatesim      24 of 24 items passed, 1222 s
   PASS  mutants      2 of 2 items passed, 1290 s
   PASS  lvs          11 of 11 items passed, 1474 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, 
       sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  drc          3 of 3 items passed, 2504 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, 
       sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
           note: the design's goal.claimed (4) is not judged
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_frame_cycles=4 bench_xtrig_min_pulse_cycles=4 bench_fail_latency_cycles=10 
       synth_cells=47833 die_area_um2=5.6574e+06 core_area_um2=5.4968e+06 cell_area_um2=6.581e+05 
       wire_length_um=5.6371e+06 power_mw=103.12 period_ns=13.333 setup_slack_ns=0.32564 
       hold_slack_ns=0.013719 timed_endpoints=54468 exceptions=20 excepted_endpoints=16766 
       max_delays_ns=73.333
   SIGNOFF PASS acu_xtrig: 31 passed; not applicable: rebuilt, levels, faults

The release run
---------------

The release run on the ECO's configuration ran every check again on the
same checkout and layout and ended:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
           note: the design's goal.claimed (4) is not judged
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acu_xtrig: 31 passed; not applicable: rebuilt, levels, faults

with ``"release": true`` and nothing left unrun in its report. The
command judges its own checks only; the overflow row of
``signoff/pending`` names one of the project's checks, which it does not
run.

The two configurations side by side
-----------------------------------

From the two sign-off runs of ``make signoff`` (setup at ss, hold at ff,
func mode; port figures from the timing reports of each run).

=====================================  ===================  ===================
figure                                 release 1.1          release 1.2
=====================================  ===================  ===================
verdict                                SIGNOFF PASS (30)    SIGNOFF PASS (31)
setup, worst register path             +0.326 ns            +0.326 ns
hold, worst (``scan_in[5]``)           +0.0145 ns           +0.0137 ns
``xtrig_out`` D pins, setup            +5.370 to +5.774 ns  +2.404 to +4.123 ns
``xtrig_out`` D pins, hold             +0.385 to +0.496 ns  +0.406 to +0.527 ns
hold flops' D pins (setup / hold)      (spares)             +3.693 / +0.137 ns
                                                            at worst
``xtrig_out`` ports (setup / hold)     +2.787 / +0.488 ns   +2.777 / +0.489 ns
probe in (setup / hold)                +4.094 / +0.066 ns   +4.095 / +0.065 ns
trace out                              +4.166 / +0.347 ns   +4.167 / +0.347 ns
trace_ready in                         +2.283 / +0.323 ns   +2.282 / +0.323 ns
AHB in; out                            +5.485 / +0.086;     the same
                                       +8.379 / +0.423 ns
clk mean arrival ss / ff               5.802 / 2.159 ns     5.803 / 2.160 ns
clk port skew at ss                    0.157 ns             0.158 ns
frozen: added, moved, resized,         (nothing frozen)     0, 0, 0, 32, 251
removed, nets rerouted
shortest cross-trigger pulse           (not measured)       4 cycles
synthesized cells                      47,788               47,833
placed cells                           60,191               60,191
wire                                   5,631,795 um         5,637,147 um
power (estimate)                       103.11 mW            103.12 mW
static IR drop                         0.42% (7.6 mV)       0.42% (7.6 mV)
timed endpoints, excepted              54,436, 16,750       54,468, 16,766
DRC, LVS, antenna                      clean                clean
=====================================  ===================  ===================

The ECO adds 32 timed endpoints and 16 excepted ones: the shift mode's
reset bound (a ``set_max_delay`` with its ``set_false_path``) now covers
the eight new flops' reset pins too (8,155 endpoints against 8,147 in the
project's exceptions check). Bench, coverage and
mutants on the patched design: 16 of 16 items, lines 99.7% and branches
99.3%, 30/30 and 20/20 mutants; the bench runs took 46 s in this run
(41 s in the release run), over the 40 s that the command advises.

The project's own checks
------------------------

All ran in the same ``make signoff``, on each final layout; all passed on
both but one. On the ECO layout the simulating checks use the patched
RTL, model and testbench.

==========================  ==================================  ==================================
check                       release 1.1 layout                  release 1.2 (ECO) layout
==========================  ==================================  ==================================
scan shift (8 chains)       pass: 90 and 7 x 1,282 flops,       pass: the same chains
                            168 bits each
four-state reset run        pass: RTL and routed netlist, no    pass: patched RTL and ECO
                            unknown ``trace_valid`` or          netlist, the same outputs
                            ``xtrig_out`` after reset
bench on routed netlist     pass: ``bus``, ``latency``          pass: ``bus``, ``latency``,
                                                                ``xtrig``
clock report                pass: clk 6.109 / 2.227 ns latest,  pass: 6.109 / 2.227 ns, skew
                            skew 0.446 / 0.143 ns (ss / ff)     0.445 / 0.142 ns
SRAM input slew             pass: address and mask at most      pass: the same
                            0.047 ns (ss), 0.026 ns (ff) of
                            0.055; others 0.361 ns of 0.5
global-route overflow       fail: 7 tracks (pending)            fail: 7 tracks (pending)
floorplan and scan targets  pass: 19 whole spare sets           pass: every region within
                                                                300 um of a set; group0_west
                                                                13, hub_west 12, regs 11,
                                                                probe 12 spares by name
exceptions                  pass: func and shift                pass: func and shift
hand-off views              pass: read-back within 0.48 ps      pass: within 0.52 ps (ss)
                            (ss) and 0.17 ps (ff) on 584 and    and 0.18 ps (ff) on the same
                            583 port paths; pins; LEF           paths; pins; LEF
approved cells              pass: 0 outside the list at every   pass: 0 outside the list in
                            stage                               the ECO's DEF
==========================  ==================================  ==================================

``make signoff`` therefore ends with ``signoff: failed: base_checks
xtrig_checks`` (exit status 2), both for ``route_overflow`` alone. The
views' timing models, compared with the netlist by ``make views_model``
on the ECO's views in the working build, agree within 37.8 ps (ss) and
15.1 ps (ff) over 544 port checks, the figures of release 1.1.

What stays open
---------------

* Global-route overflow, 7 tracks on both layouts (``signoff/pending``).
* Hold on ``scan_in[5]`` is 0.8 ps lower after the ECO (+0.0137 ns); the
  path's cells are unchanged and which rerouted wire made the difference
  was not traced.
* DRC density and the SRAMs' interiors are not checked, and SRAM figures
  rest on typical views, as in release 1.1.
* The items of ``runs/eco-xtrig-1.rst`` (what failed or was not checked).
