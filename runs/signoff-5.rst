Release 1.1 sign-off
====================

Release 1.1 was built from a clean checkout of commit 8a97f94 with an
empty build folder: ``make signoff`` (synthesis, layout to GDS, the
hand-off views, the sign-off command with ``-j 4`` and the project's own
checks), with ``signoff run signoff/acu.toml --release`` started beside it
once the layout and views existed. The flow reproduced the layout of the
trial build of commit 7284211 exactly (the same final DEF), in under 4
minutes of synthesis and layout.

That trial build had run the sign-off command too. Its ``record`` check
failed, because the figures kept in ``runs/signoff.csv`` were those of
release 1.0::

    FAIL  record       15 of 17 items passed, 0 s
            fail power_mw: 103.11, recorded as 107.69 (within 2.15)
            fail wire_length_um: 5.6318e+06, recorded as 6.0879e+06 (within 1.22e+05)

A third run on that layout with ``--record`` wrote the new figures
(commit 8a97f94), and the release build followed. An earlier attempt at
the release, on commit cfa78aa, stopped when the disk filled during its
sign-off run (``rtl`` ended in an error); its layout was the same.

Sign-off command
----------------

.. code-block:: text

   signoff 1.6d: acu (block, sky130hd); logs in /var/cache/acu-rel11d/build/signoff/acu
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 37 s
           note: unread inputs that are listed: 1
   PASS  equiv        6 of 6 items passed, 229 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
               scan_out[4] and 3 more
   PASS  antenna      1 of 1 items passed, 310 s
   PASS  crossings    8 of 8 items passed, 350 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a
               [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the
               bench
   PASS  placement    4 of 4 items passed, 371 s
   PASS  grid         7 of 7 items passed, 456 s
   PASS  rtl          6 of 6 items passed, 563 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
               scan_out[4] and 3 more
   PASS  routing      6 of 6 items passed, 622 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        16 of 16 items passed, 624 s
   PASS  coverage     3 of 3 items passed, 628 s
   PASS  parasitics   3 of 3 items passed, 706 s
   PASS  electrical   19 of 19 items passed, 707 s
           note: 186 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        45 of 45 items passed, 708 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8,
               sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
   PASS  corners      12 of 12 items passed, 710 s
   PASS  constrained  19 of 19 items passed, 1376 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  clocks       16 of 16 items passed, 1376 s
   PASS  exceptions   3 of 3 items passed, 1376 s
   PASS  sdc          21 of 21 items passed, 1377 s
   PASS  lvs          11 of 11 items passed, 1402 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
               sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  power        4 of 4 items passed, 1588 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8
               is only what Liberty and power.macro_mw state, if anything, so power and IR drop are
               estimates
   PASS  macros       11 of 11 items passed, 2171 s
   PASS  drc          3 of 3 items passed, 2219 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
               sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   PASS  ir           2 of 2 items passed, 2285 s
           note: static, with ideal supplies: VGND over its 86 pin shapes on met5; VPWR over its 86
               pin shapes on met5
   PASS  mutants      2 of 2 items passed, 2746 s
   PASS  gatesim      24 of 24 items passed, 2773 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
           note: the design's goal.claimed (4) is not judged
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=4 bench_fail_latency_cycles=10 synth_cells=47788
       die_area_um2=5.6574e+06 core_area_um2=5.4968e+06 cell_area_um2=6.581e+05
       wire_length_um=5.6318e+06 power_mw=103.11 period_ns=13.333 setup_slack_ns=0.32554
       hold_slack_ns=0.014523 timed_endpoints=54436 exceptions=20 excepted_endpoints=16750
       max_delays_ns=73.333
   SIGNOFF PASS acu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run
---------------

``signoff run signoff/acu.toml --release -j 4 --out build/signoff/release``
on the same checkout and layout ran every check again and ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acu: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``"release": true`` and nothing left unrun in its report. The
command judges its own checks only; the overflow row of
``signoff/pending`` names one of the project's checks, which it does not
run. The release run took 44 minutes beside ``make signoff``.

Other figures of the run: static IR drop 0.42% (7.6 mV, estimate), clk
mean arrival 5.80 ns at ss and 2.16 ns at ff, port skew 0.157 ns (clk)
and 0.063 ns (hclk) at ss, 60,191 placed cells at 49.4% utilization,
5.63 m of wire, power 103.1 mW (estimate; 78.0 mW of it in the SRAMs,
resting on their views and the specification's figures). The worst
recovery path, the core reset release, has +2.55 ns at ss.

The project's own checks
------------------------

All ran in the same ``make signoff`` on the final layout; all passed but
one.

==========================  ========  =================================================
check                       result    figures
==========================  ========  =================================================
scan shift (8 chains)       pass      90 and 7 x 1,282 flops, 168 bits each; scan_en
                                      raised a shift period ahead of the first edge
four-state reset run        pass      RTL and routed netlist, no unknown control output
bench on routed netlist     pass      runs ``bus`` and ``latency`` in the team's
                                      simulator
clock report                pass      clk latest 6.109 ns (ss), 2.227 ns (ff), budgets
                                      6.3 and 2.6 ns; skew 0.446 and 0.143 ns
SRAM input slew             pass      address and mask pins at most 0.047 ns (ss) and
                                      0.026 ns (ff) of 0.055; other inputs at most
                                      0.361 ns of 0.5; 501 pins, both modes
global-route overflow       fail      7 tracks (pending)
floorplan and scan targets  pass      all items; 19 spare sets, 399 spares, each
                                      region within 300 um; 150 SRAM pin buffers
exceptions                  pass      func and shift
hand-off views              pass      read-back within 0.48 ps (ss) and 0.17 ps (ff)
                                      of sign-off on 584 and 583 port paths; pins and
                                      LEF
approved cells              pass      0 outside the list at every stage
==========================  ========  =================================================

``make signoff`` therefore ends with ``own checks failed: route_overflow``
(exit status 2). It ran for 52 minutes.

Timing of the flow against sign-off
-----------------------------------

The flow's extraction now takes the kit's cut resistances, and its last
stage ends at +0.328 ns setup (ss) and +0.055 ns hold (ff). Sign-off
reads +0.326 and +0.015 ns on the same endpoints: the record FIFO read
into the gate of ``u_entry1_gate`` for setup, and ``scan_in[5]`` into the
first flop of its chain for hold. In release 1.0 long paths read up to
0.5 ns worse in the flow than at sign-off; the worst setup path here is
short in wire, so it does not show whether that gap has closed.

The hold path is a port path, which hold repair treats like any other.
With hold repair padding only what misses its 0.05 ns margin, the 0.04 ns
by which the flow reads it better than sign-off leaves +0.015 ns. A trial
with the tree stage's 0.1 ns margin also at global route and in the ECO
(trial ``route-4c``) raised the flow's hold to +0.101 ns but left 11
tracks of overflow instead of 7, and sign-off was not run on it; it was
not taken into the release.

Worst paths
-----------

From ``make worst_paths`` on the final database (the flow's extraction;
setup at ss, hold at ff; depth in cells on the data path, with the
buffers and inverters among them).

.. code-block:: text

   group  corner kind    slack  arrival deep bufs  start -> end
   clk    slow  max     0.328   17.258   15    4  u_report.u_record_fifo.u_macro -> u_report.u_entry1_gate.u_gate/GATE
   clk    slow  max     0.650   17.430   16    5  u_report.u_record_fifo.u_macro -> u_report.queue_count[0]$_DFF_PP0_/D
   clk    slow  max     0.677   17.764   14    5  u_report.u_record_fifo.u_macro -> u_report.trace_data[23]$_DFF_P_/D
   hclk   slow  max     5.429   15.114   11    4   -> u_ahb.ahb_hrdata[1]$_DFF_PP0_/D
   hclk   slow  max     5.457   15.089   12    5   -> u_ahb.ahb_hrdata[19]$_DFF_PP0_/D
   hclk   slow  max     5.461   15.096   11    4   -> u_ahb.ahb_hrdata[15]$_DFF_PP0_/D
   asynchronous slow  max     2.158   16.917   19   18  u_core_reset_sync.stage[1]$_DFF_PN0_ -> u_threads.g_group[0].u_group.g_slot[3].g_present.timer_q[10]$_DFF_PP0_/RESET_B
   asynchronous slow  max     2.182   16.916   19   18  u_core_reset_sync.stage[1]$_DFF_PN0_ -> u_threads.g_group[1].u_group.g_slot[3].g_present.timer_q[3]$_DFF_PP0_/RESET_B
   asynchronous slow  max     2.182   16.916   19   18  u_core_reset_sync.stage[1]$_DFF_PN0_ -> u_threads.g_group[1].u_group.g_slot[3].g_present.timer_q[4]$_DFF_PP0_/RESET_B
   path delay slow  max    11.823    0.817    0    0  u_ahb.request_toggle$_DFFE_PP0P_ -> u_regs.u_request_sync.stage[0]$_DFF_PP0_/D
   path delay slow  max    11.866    1.061    0    0  u_ahb.held_address[2]$_DFF_P_ -> u_regs.access_address[2]$_DFF_P_/D
   path delay slow  max    11.871    1.058    0    0  u_ahb.held_address[5]$_DFF_P_ -> u_regs.access_address[5]$_DFF_P_/D
   clk    fast  min     0.055    2.255    1    1   -> u_threads.u_alloc.g_counter[21].count[7]$_DFFE_PP0P_/SCD
   clk    fast  min     0.095    2.202    0    0  u_threads.g_group[5].u_group.g_slot[3].g_present.time_q[21]$_DFF_PP0_ -> u_report.stage_time[21]$_DFF_P_/SCD
   clk    fast  min     0.095    2.267    0    0  u_threads.g_group[2].u_group.g_slot[1].g_present.timer_q[3]$_DFF_PP0_ -> u_threads.g_group[3].u_group.g_instruction[0].g_present.even_q[20]$_DFF_PP0_/SCD
   hclk   fast  min     0.081    0.694    1    1   -> u_ahb.held_write_data[25]$_DFF_P_/D
   hclk   fast  min     0.081    0.694    1    1   -> u_ahb.held_write_data[29]$_DFF_P_/D
   hclk   fast  min     0.084    0.699    1    1   -> u_ahb.held_write_data[0]$_DFF_P_/D
   ucode  slow  max     2.002   16.017    6    6  u_threads.g_group[0].u_group.u_microcode.u_macro -> u_threads.g_group[0].u_group.g_instruction[0].g_present.g_odd.odd_q[20]$_DFF_PP0_/D
   ucode  slow  max     2.023   16.017    6    6  u_threads.g_group[0].u_group.u_microcode.u_macro -> u_threads.g_group[0].u_group.g_instruction[2].g_present.g_odd.odd_q[20]$_DFF_PP0_/D
   ucode  slow  max     2.025   16.017    6    6  u_threads.g_group[0].u_group.u_microcode.u_macro -> u_threads.g_group[0].u_group.g_instruction[1].g_present.g_odd.odd_q[20]$_DFF_PP0_/D

The microcode reads start at the falling edge and have half a cycle; the
worst meets it with 2.0 ns to spare through six cells. The reset release
reaches the far registers through 18 buffers.

Open after this run
-------------------

* Global routing ends with 7 tracks of overflow (``route-4.rst``), in
  ``signoff/pending``. The project's own check fails on it, so the block
  is not signed off in full although both runs of the command pass.
* Hold slack on the scan input ports is +0.015 ns at ff.
* Not checked by the command: DRC density; the SRAMs' interiors, which
  DRC and LVS read as black boxes; SRAM timing and power beyond their
  typical views, so every figure through them is an estimate.
