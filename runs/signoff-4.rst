Release 1.0 sign-off
====================

Release 1.0 was built from a clean checkout of commit 0aab147 with an
empty build folder: ``make signoff`` (synthesis, layout to GDS, the
hand-off views, the sign-off command with ``-j 4`` and the project's own
checks), followed by ``signoff run signoff/acu.toml --release``. The flow
reproduced the layout of run ``route-3`` (the same slack at every stage,
84 clock gate copies, 24 tracks of global-route overflow) in 4 minutes of
synthesis and layout.

Sign-off command
----------------

.. code-block:: text

   signoff 1.6d: acu (block, sky130hd); logs in /var/cache/acu-release/build/signoff/acu
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  antenna      1 of 1 items passed, 170 s
   PASS  grid         7 of 7 items passed, 180 s
   PASS  placement    4 of 4 items passed, 400 s
   PASS  crossings    8 of 8 items passed, 407 s
           note: listed with a reason, and not verified: other/rst_n
   PASS  rtl          6 of 6 items passed, 564 s
   PASS  parasitics   3 of 3 items passed, 605 s
   PASS  electrical   19 of 19 items passed, 605 s
           note: 186 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        45 of 45 items passed, 607 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8
           are estimates: the timing views are typical only
   PASS  corners      12 of 12 items passed, 609 s
   PASS  coverage     3 of 3 items passed, 609 s
   PASS  power        4 of 4 items passed, 670 s
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 is
           only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed, 918 s
   PASS  routing      6 of 6 items passed, 968 s
   PASS  bench        16 of 16 items passed, 1164 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  lvs          11 of 11 items passed, 1187 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
           sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  clocks       16 of 16 items passed, 1206 s
   PASS  constrained  19 of 19 items passed, 1206 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  exceptions   3 of 3 items passed, 1206 s
   PASS  sdc          21 of 21 items passed, 1206 s
   PASS  ir           2 of 2 items passed, 1245 s
   PASS  drc          3 of 3 items passed, 2318 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
           sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2844 s
   PASS  gatesim      24 of 24 items passed, 2857 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=4 bench_fail_latency_cycles=10 synth_cells=47788
           die_area_um2=5.6574e+06 core_area_um2=5.4968e+06 cell_area_um2=6.6642e+05
           wire_length_um=6.0879e+06 power_mw=107.69 period_ns=13.333 setup_slack_ns=0.23448
           hold_slack_ns=0.10818 timed_endpoints=54480 exceptions=20 excepted_endpoints=16750
           max_delays_ns=73.333
   SIGNOFF PASS acu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Other figures of the run: static IR drop 0.43% (7.8 mV, estimate), clk
arrival 6.01 ns at ss and 2.24 ns at ff (mean), clock skew at the port
registers 0.426 ns, port skew 0.125 ns, 62,783 placed cells at 49.5%
utilization, 6.09 m of wire, power 107.7 mW (estimate; the SRAMs' share
rests on their views and the specification's figures). The bench's runs
took 43 s in all on the loaded machine, over the 40 s that keeps gatesim
and mutants quick; the command noted it and passed.

The project's own checks
------------------------

All ran in the same ``make signoff`` on the final layout; all passed but
one.

==========================  ========  =================================================
check                       result    figures
==========================  ========  =================================================
scan shift (8 chains)       pass      90 and 7 x 1,282 flops, 168 bits each
four-state reset run        pass      RTL and routed netlist, 592 clk and 394 hclk
                                      cycles, no unknown control output
bench on routed netlist     pass      runs ``bus`` and ``latency`` in the team's
                                      simulator
clock report                pass      clk latest 6.190 ns (ss), 2.223 ns (ff), budgets
                                      6.3 and 2.6 ns; skew 0.463 and 0.133 ns
global-route overflow       fail      24 tracks (pending)
floorplan and scan targets  pass      all items
exceptions                  pass      func and shift
hand-off views              pass      read-back within 0.34 ps (ss) and 0.63 ps (ff)
                                      of sign-off on 584 port paths; pins and LEF
approved cells              pass      0 outside the list at every stage
==========================  ========  =================================================

``make signoff`` therefore ends with ``own checks failed: route_overflow``
(exit status 2). It ran for 55 minutes.

The release run
---------------

``signoff run signoff/acu.toml --release -j 4 --out
build/signoff/release`` on the same checkout and layout ran every check
again and ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acu: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``"release": true`` and nothing left unrun in its report. The
command judges its own checks only; the overflow row of
``signoff/pending`` names one of the project's checks, which it does not
run. The release run was started once the layout and views existed, while
``make signoff`` was still in its sign-off run, and took 52 minutes.

Timing of the flow against sign-off
-----------------------------------

The flow's last stage ends at +0.169 ns setup (ss) and +0.132 ns hold
(ff) on its own extraction (the router's extraction with the kit's
largest and smallest rules). Sign-off, which extracts the final DEF with
OpenROAD and the kit's via resistances, reads +0.234 and +0.108 ns. On
the same endpoints:

===============================================================  =========  =========
endpoint (setup at ss)                                           flow (ns)  sign-off
===============================================================  =========  =========
``u_threads.g_group[5].u_group.u_microcode.u_macro/addr1[7]``    +0.169     +0.625
``u_report.u_entry1_gate.u_gate/GATE``                           +0.202     +0.234
``u_threads.u_spawn.compare_pc[16]$_DFF_PP0_/D``                 +0.206     +0.728
``u_threads.u_spawn.compare_pc[15]$_DFF_PP0_/D``                 +0.207     +0.733
``u_threads.u_spawn.newest_report_pass[2]$_DFF_PP0_/D``          +0.214     +0.633
===============================================================  =========  =========

====================================================  =========  =========
endpoint (hold at ff)                                 flow (ns)  sign-off
====================================================  =========  =========
``u_report.g_side[1].launch_data[26]$_DFF_P_/SCD``    +0.132     +0.130
``u_report.skid_data[30]$_DFF_P_/SCD``                +0.138     +0.138
``u_ahb.held_write_data[16]$_DFF_P_/D``               +0.145     +0.108
====================================================  =========  =========

On the spawn path the two timers agree on the clock (launch at 6.15 and
6.23 ns, 0.42 ns of reconvergence credit in both) and differ in the data
path: 11.97 ns in the flow against 11.46 ns in sign-off over 31 cells. The
difference lies in the wire delays that the two extractions give, so the
flow reads long paths pessimistic by up to 0.5 ns, and paths with short wires (the record FIFO
read, the hold paths) within 0.04 ns. Sign-off's worst setup endpoint is
the record FIFO read into the gate of ``u_entry1_gate``, which the flow
also finds within 0.03 ns. The flow's margin is therefore its own, and
the views take their parasitics from OpenROAD's extraction, as sign-off
does (``views-1.rst``).

Worst paths
-----------

From ``make worst_paths`` on the final database (the flow's extraction;
setup at ss, hold at ff; depth in cells on the data path, with the
buffers and inverters among them). Sign-off's slack on the same endpoint
is in the table above where it differs.

.. code-block:: text

   group  corner kind    slack  arrival deep bufs  start -> end
   clk    slow  max     0.169   18.581   29    9  u_threads.u_alloc.stage[4]$_DFF_PP0_ -> u_threads.g_group[5].u_group.u_microcode.u_macro/addr1[7]
   clk    slow  max     0.202   17.307   14    3  u_report.u_record_fifo.u_macro -> u_report.u_entry1_gate.u_gate/GATE
   clk    slow  max     0.206   18.113   31    7  u_threads.u_spawn.predicates[19]$_DFF_PP0_ -> u_threads.u_spawn.compare_pc[16]$_DFF_PP0_/D
   ucode  slow  max     1.560   16.380    6    6  u_threads.g_group[2].u_group.u_microcode.u_macro -> u_threads.g_group[2].u_group.g_instruction[0].g_present.g_odd.odd_q[17]$_DFF_PP0_/D
   hclk   slow  max     5.527   14.808   13    6   -> u_ahb.ahb_hrdata[19]$_DFF_PP0_/D
   hclk   slow  max     5.639   14.714   13    6   -> u_ahb.ahb_hrdata[23]$_DFF_PP0_/D
   asynchronous slow  max     1.484   17.658   39   38  u_core_reset_sync.stage[1]$_DFF_PN0_ -> u_threads.g_group[4].u_group.record_offer_assertion[3]$_DFF_PP0_/RESET_B
   clk    fast  min     0.132    2.251    0    0  u_threads.u_spawn.newest_time[2]$_DFF_PP0_ -> u_report.g_side[1].launch_data[26]$_DFF_P_/SCD
   clk    fast  min     0.138    2.245    0    0  u_report.first_word[8]$_DFF_P_ -> u_report.skid_data[30]$_DFF_P_/SCD
   hclk   fast  min     0.145    0.633    1    1   -> u_ahb.held_write_data[16]$_DFF_P_/D

The microcode reads start at the falling edge and have half a cycle; the
worst one meets it with 1.56 ns to spare through six cells, all inverters
and buffers that carry the SRAM's read data across the group.
The reset release reaches the far registers through a chain of 39 buffers
with +1.48 ns of recovery slack; no buffer tree is built for that net.

Open after this run
-------------------

* Global routing ends with 24 tracks of overflow (``route-3.rst``), in
  ``signoff/pending``. The project's own check fails on it, so the block
  is not signed off in full although both runs of the command pass.
* Not checked by the command: DRC density; the SRAMs' interiors, which
  DRC and LVS read as black boxes; SRAM timing and power beyond their
  typical views, so every figure through them is an estimate.
