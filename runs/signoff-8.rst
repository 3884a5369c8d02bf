Release 1.4 sign-off
====================

Release 1.4 was built from a clean checkout of commit 4dd71c9 with an
empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=7``. That
synthesized the RTL with the spawn reads by number, laid it out to GDS,
wrote the hand-off views into ``build/views``, ran the sign-off command on
``signoff/acu.toml`` and then the project's own checks on the final
layout. It ran for 39 minutes. ``signoff run signoff/acu.toml --release
-j 6 --out build/signoff/acu_release`` ran beside it once the views
existed, and took 31 minutes.

The layout repeats that of the working build exactly: the final DEF
(``11_eco.def``) has the same content (md5 be3714ea...) as the build on
which the figures of ``runs/signoff.csv`` were recorded (``--record``,
committed as 2e279fb), and the release run passes the record check, 18 of
18.

Verdicts
--------

* ``make signoff``: the sign-off command gives SIGNOFF PASS (30 checks),
  and every own check passes, ``route_overflow`` among them: ``signoff:
  the sign-off command and every own check passed``.
* ``signoff run signoff/acu.toml --release``: SIGNOFF PASS, release true,
  nothing left unrun.
* The power aim of the release, release 1.3's 102.2 mW, is missed: the
  estimate is 105.3 mW. It stands in ``signoff/pending`` as a row of the
  project's own, which the command does not judge, so the block is not
  signed off in full (``clock-2.rst``).

The release run:

.. code-block:: text

   signoff 1.6d: acu (block, sky130hd); logs in build/signoff/acu_release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  antenna      1 of 1 items passed, 213 s
   PASS  grid         7 of 7 items passed, 213 s
   PASS  bench        16 of 16 items passed, 276 s
   PASS  crossings    8 of 8 items passed, 280 s
   PASS  parasitics   3 of 3 items passed, 370 s
   PASS  electrical   19 of 19 items passed, 372 s
   PASS  slack        45 of 45 items passed, 375 s
   PASS  corners      12 of 12 items passed, 389 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  rtl          6 of 6 items passed, 403 s
   PASS  placement    4 of 4 items passed, 424 s
   PASS  macros       11 of 11 items passed, 474 s
   PASS  constrained  19 of 19 items passed, 524 s
   PASS  clocks       16 of 16 items passed, 524 s
   PASS  exceptions   3 of 3 items passed, 524 s
   PASS  sdc          21 of 21 items passed, 524 s
   PASS  power        4 of 4 items passed, 650 s
   PASS  routing      6 of 6 items passed, 852 s
   PASS  lvs          11 of 11 items passed, 972 s
   PASS  ir           2 of 2 items passed, 1454 s
   PASS  gatesim      24 of 24 items passed, 1652 s
   PASS  mutants      2 of 2 items passed, 1711 s
   PASS  drc          3 of 3 items passed, 1833 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_frame_cycles=4 bench_xtrig_min_pulse_cycles=4 bench_fail_latency_cycles=10 synth_cells=47777 die_area_um2=5.6574e+06 core_area_um2=5.4968e+06 cell_area_um2=6.9679e+05 wire_length_um=5.6922e+06 power_mw=105.27 period_ns=13.333 setup_slack_ns=0.85927 hold_slack_ns=0.075493 timed_endpoints=54590 exceptions=20 excepted_endpoints=16766 max_delays_ns=73.333
   SIGNOFF PASS acu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The notes that the command prints under its checks are those of release
1.3 (``signoff-7.rst``) but one: the bench no longer runs over the 40 s
that the command advises (40 s in the CI run, 47 s in release 1.3's
release run). Coverage is 99.7% of lines and 99.3% of
branches, and every mutant is caught (100% and 100% of the control
mutants), in the function run of the new RTL.

Worst paths
-----------

The worst path of each clock and mode from the release run's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), setup at ss and hold
at ff. The clk setup path is again a read of the record FIFO's second
port, launched on the falling edge, into a clock gate's enable, so it has
half a cycle; it rests on the SRAM's typical view and is an estimate.

.. code-block:: text

   mode   corner         check  clock  slack (ns)  path
   func   ss_100C_1v60   setup  clk      +0.8593   u_report.u_record_fifo.u_macro -> u_report.u_entry1_gate.u_gate
   func   ss_100C_1v60   setup  hclk     +5.4653   ahb_haddr[1] -> u_ahb.ahb_hrdata[3]$_DFF_PP0_
   func   ff_n40C_1v95   hold   clk      +0.0755   u_report.g_side[1].launch_data[1]$_DFF_P_ -> u_report.g_side[1].far_data[1]$_DFF_P_
   func   ff_n40C_1v95   hold   hclk     +0.1368   ahb_hwdata[7] -> u_ahb.held_write_data[7]$_DFF_P_
   shift  ss_100C_1v60   setup  clk     +14.1928   u_report.u_record_fifo.u_macro -> u_report.u_entry1_gate.u_gate
   shift  ss_100C_1v60   setup  hclk    +18.4653   ahb_haddr[1] -> u_ahb.ahb_hrdata[3]$_DFF_PP0_
   shift  ff_n40C_1v95   hold   clk      +0.0755   as in func
   shift  ff_n40C_1v95   hold   hclk     +0.1368   as in func

The clk setup path at ss, with the clock tree's cells left out:

.. code-block:: text

   Startpoint: u_report.u_record_fifo.u_macro
               (falling edge-triggered flip-flop clocked by clk)
   Endpoint: u_report.u_entry1_gate.u_gate
             (rising clock gating-check end-point clocked by clk)
                       0.0662    0.0003   12.1989 v u_report.u_record_fifo.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
        1   12.2438    0.0078    0.4865   12.6854 ^ u_report.u_record_fifo.u_macro/dout1[31] (sky130_sram_2kbyte_1rw1r_32x512_8)
       11  219.7222    0.2471    0.2364   13.1364 v rebuffer48/Y (sky130_fd_sc_hd__clkinv_16)
        2    7.8544    0.1137    0.5648   13.7012 v _046788_/X (sky130_fd_sc_hd__a22o_1)
        1   14.5060    0.1493    0.6092   15.0411 ^ _046791_/X (sky130_fd_sc_hd__and4_4)
        2   15.1895    0.0920    0.1325   16.2088 v _072410_/Y (sky130_fd_sc_hd__nand2_4)
        1    7.0145    0.1265    0.2074   16.4162 ^ _072412_/Y (sky130_fd_sc_hd__nor2b_4)
                       0.1265    0.0004   16.4166 ^ u_report.u_entry1_gate.u_gate/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                          17.2759   data required time
                                           0.8593   slack (MET)

Release 1.3 had +0.368 ns of setup at ss on the same path; release 1.4
has +0.859 ns. The spawn path from the predicate register to the S(N)
start PC registers, which the reads by number lengthen, has +1.484 ns
(release 1.3: +1.734 ns).

Own checks
----------

==========================  ======  ================================================
check                       result  figures
==========================  ======  ================================================
scan_shift                  PASS    8 chains: 90 flops in chain 0, 1,283 or 1,284
                                    in chains 1 to 7
xprop (RTL and netlist)     PASS    no unknown control output after reset
bench_netlist               PASS    bus, latency and xtrig runs on the routed
                                    netlist; 33 pulses in the xtrig run
clock_report                PASS    clk latest 5.903 ns ss, 2.161 ns ff; skew
                                    0.417 ns ss, 0.160 ns ff; clock-pin slew
                                    0.473 ns ss; hclk latest 1.684 and 0.612 ns
sram_pin_slew               PASS    501 pins; address and mask at most 0.048 ns
                                    (ss) and 0.026 ns (ff) of 0.055 ns
route_overflow              PASS    0 tracks (``route-6.rst``)
floorplan_check             PASS    every target; 279 pins on the pin plan, 0
                                    away; 22 spare sets, each region with a
                                    set of its own
exceptions                  PASS    func and shift
views_check                 PASS    read-back within 0.65 ps (ss) and 0.37 ps
                                    (ff) on 591 port paths; pins; LEF
==========================  ======  ================================================

``make views_model`` ran on the views of the working build, whose DEF is
the same: the timing models agree with the netlist within 42.6 ps at ss
and 17.0 ps at ff over 544 port checks, the largest at ``ahb_haddr[14]``
(release 1.3: 13.5 and 6.4 ps). The growth was not traced.

Power
-----

The sign-off workload estimate is 105.3 mW at the typical corner: 78.0 mW
in the SRAMs and 27.3 mW of logic, of which 12.1 mW is clock power
(release 1.3: 102.2, 78.0, 24.2 and 9.0 mW). The static IR drop is 0.43%
(7.7 mV) on both rails.

Not run
-------

* The power aim stays open, so the block is not signed off in full.
* DRC density and the SRAMs' interiors are not checked by the sign-off
  command, and every SRAM figure rests on their typical views.
* A fresh global route of the final placement was not part of the flow;
  run by hand it ends with 4 tracks (``route-6.rst``).
