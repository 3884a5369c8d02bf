Release 1.3 sign-off
====================

Release 1.3 was built from a clean checkout of commit 640f8e7 with an
empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=7``. That
synthesized the RTL with the cross-trigger hold folded in, laid it out to
GDS, wrote the hand-off views into ``build/views``, ran the sign-off
command on ``signoff/acu.toml`` and then the project's own checks on the
final layout. It ran for 48 minutes, of which synthesis, layout and views
took about six. ``signoff run signoff/acu.toml --release -j 6 --out
build/signoff/acu_release`` ran beside it once the views existed, and took
39 minutes.

The layout repeats that of the working checkout's build exactly: the final
DEF (``11_eco.def``) has the same content (md5 659ce6b4...) as the build
on which the figures of ``runs/signoff.csv`` were recorded (``--record``,
committed as c4ee564), and both runs pass the record check, 18 of 18.

Verdicts
--------

* ``make signoff``: the sign-off command gives SIGNOFF PASS (30 checks),
  and every own check passes but ``route_overflow``, so the target ends
  with ``own checks failed: route_overflow`` and exit code 2.
* ``signoff run signoff/acu.toml --release``: SIGNOFF PASS, release true,
  nothing left unrun.

The release run:

.. code-block:: text

   signoff 1.6d: acu (block, sky130hd); logs in build/signoff/acu_release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 46 s
           note: unread inputs that are listed: 1
   PASS  bench        16 of 16 items passed, 243 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 246 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    8 of 8 items passed, 359 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 360 s
   PASS  placement    4 of 4 items passed, 412 s
   PASS  electrical   19 of 19 items passed, 423 s
           note: 186 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  parasitics   3 of 3 items passed, 424 s
   PASS  slack        45 of 45 items passed, 426 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
   PASS  corners      12 of 12 items passed, 487 s
   PASS  power        4 of 4 items passed, 542 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  constrained  19 of 19 items passed, 659 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  clocks       16 of 16 items passed, 659 s
   PASS  exceptions   3 of 3 items passed, 659 s
   PASS  sdc          21 of 21 items passed, 659 s
   PASS  grid         7 of 7 items passed, 661 s
   PASS  routing      6 of 6 items passed, 723 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 730 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  antenna      1 of 1 items passed, 877 s
   PASS  lvs          11 of 11 items passed, 1256 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  macros       11 of 11 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1427 s
           note: static, with ideal supplies: VGND over its 86 pin shapes on met5; VPWR over its 86 pin shapes on met5
   PASS  mutants      2 of 2 items passed, 1809 s
   PASS  gatesim      24 of 24 items passed, 1856 s
   PASS  drc          3 of 3 items passed, 2310 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
           note: the design's goal.claimed (4) is not judged
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst paths
-----------

The worst path of each clock and mode from the sign-off reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), setup at ss and hold
at ff. The clk setup path is a read of the record FIFO's second port,
launched on the falling edge, into a clock gate's enable, so it has half
a cycle; it rests on the SRAM's typical view and is an estimate.

.. code-block:: text

   mode   corner         check  clock  slack (ns)  path
   func   ss_100C_1v60   setup  clk      +0.3679   u_report.u_record_fifo.u_macro -> u_report.u_entry1_gate.u_gate
   func   ss_100C_1v60   setup  hclk     +5.6884   ahb_hsize[2] -> u_ahb.ahb_hrdata[25]$_DFF_PP0_
   func   ff_n40C_1v95   hold   clk      +0.0737   u_report.g_side[1].far_data[25]$_DFF_P_ -> u_threads.g_group[4].u_group.g_slot[5].g_present.time_q[27]$_DFF_PP0_ (SCD)
   func   ff_n40C_1v95   hold   hclk     +0.1275   ahb_hwdata[13] -> u_ahb.held_write_data[13]$_DFF_P_
   shift  ss_100C_1v60   setup  clk     +13.7014   u_report.u_record_fifo.u_macro -> u_report.u_entry1_gate.u_gate
   shift  ss_100C_1v60   setup  hclk    +18.6884   ahb_hsize[2] -> u_ahb.ahb_hrdata[25]$_DFF_PP0_
   shift  ff_n40C_1v95   hold   clk      +0.0737   as in func
   shift  ff_n40C_1v95   hold   hclk     +0.1275   as in func

The clk setup path at ss, with the clock tree's cells left out:

.. code-block:: text

   Startpoint: u_report.u_record_fifo.u_macro
               (falling edge-triggered flip-flop clocked by clk)
   Endpoint: u_report.u_entry1_gate.u_gate
             (rising clock gating-check end-point clocked by clk)
                       0.0676    0.0003   12.0604 v u_report.u_record_fifo.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
        1   15.7619    0.0097    0.5084   12.5688 ^ u_report.u_record_fifo.u_macro/dout1[31] (sky130_sram_2kbyte_1rw1r_32x512_8)
       15  253.7118    0.3508    0.2798   12.9044 ^ rebuffer54/Y (sky130_fd_sc_hd__inv_16)
        2    7.2505    0.1086    0.4313   13.5165 v _060939_/X (sky130_fd_sc_hd__a22o_1)
        1   14.0095    0.1471    0.6251   14.8794 ^ _060948_/X (sky130_fd_sc_hd__and4_4)
        2   31.6991    0.2277    0.2896   16.5728 ^ _067574_/Y (sky130_fd_sc_hd__nor2_8)
                       0.2278    0.0021   16.5748 ^ u_report.u_entry1_gate.u_gate/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                          16.9428   data required time
                                           0.3679   slack (MET)

Release 1.2 had +0.326 ns of setup at ss; release 1.3 has +0.368 ns.

Own checks
----------

==========================  ======  ================================================
check                       result  figures
==========================  ======  ================================================
scan_shift                  PASS    8 chains: 90 flops in chain 0, 1,283 or 1,284
                                    in chains 1 to 7, 168 bits each way
xprop (RTL and netlist)     PASS    no unknown control output after reset
bench_netlist               PASS    bus, latency and xtrig runs on the routed
                                    netlist; 33 pulses in the xtrig run
clock_report                PASS    clk latest 5.873 ns ss, 2.133 ns ff; skew
                                    0.639 ns ss, 0.227 ns ff; clock-pin slew
                                    0.685 ns ss; hclk latest 1.727 and 0.632 ns
sram_pin_slew               PASS    501 pins; address and mask at most 0.047 ns
                                    (ss) and 0.027 ns (ff) of 0.055 ns
route_overflow              FAIL    5 tracks (``runs/route-5.rst``, pending)
floorplan_check             PASS    every target; 22 spare sets, each region
                                    with a set of its own
exceptions                  PASS    func and shift
views_check                 PASS    read-back within 1.08 ps (ss) and 0.36 ps
                                    (ff) on 587 and 586 port paths; pins; LEF
==========================  ======  ================================================

``make views_model`` ran on the views of the working build, whose DEF is
the same: the timing models agree with the netlist within 13.5 ps at ss
and 6.4 ps at ff over 544 port checks.

Not run
-------

* Global-route overflow stays open at 5 tracks, so the block is not signed
  off in full.
* DRC density and the SRAMs' interiors are not checked by the sign-off
  command, and every SRAM figure rests on their typical views.
* The bench took 47 s in the release run, over the 40 s that the command
  advises.
