Release 1.5 sign-off
====================

Release 1.5 was built from a clean checkout of commit 4838976 with an
empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=7``. That
synthesized the RTL with the SRAM port gates, laid it out to GDS, wrote
the hand-off views into ``build/views``, ran the sign-off command on
``signoff/acu.toml`` and then the project's own checks on the final
layout. It ran for 45 minutes. ``signoff run signoff/acu.toml
--release -j 6 --out build/signoff/acu_release`` ran beside it once the
views existed, and took 40 minutes.

The layout repeats that of the working build exactly: the final DEF
(``11_eco.def``) has the same content (md5 03a33103...) as the build on
which the figures of ``runs/signoff.csv`` were recorded (``--record``,
committed with the release commit), and the release run passes the record
check.

Verdicts
--------

* ``make signoff``: the sign-off command gives SIGNOFF PASS (30 checks,
  record 18 of 18), and every own check passes: ``signoff: the sign-off
  command and every own check passed``.
* ``signoff run signoff/acu.toml --release``: SIGNOFF PASS, release true,
  nothing left unrun.
* The power aim of the release, at most 85 mW, is met: the estimate is
  72.1 mW. ``signoff/pending`` is empty, so the block is signed off.

Coverage is 99.7% of lines (772 of 774) and 99.3% of branches (298 of
300), and every mutant is caught (30 of 30 and 20 of 20 in control
logic). The bench took 47 s in ``make signoff`` and 42 s in the release
run, where the two ran side by side, over the 40 s that the command
advises.

The release run:

.. code-block:: text

   signoff 1.6d: acu (block, sky130hd); logs in /var/cache/acu-rel15/build/signoff/acu_release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 188 s
   PASS  grid         7 of 7 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  bench        16 of 16 items passed, 278 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  placement    4 of 4 items passed, 360 s
   PASS  parasitics   3 of 3 items passed, 364 s
   PASS  electrical   19 of 19 items passed, 366 s
   PASS  slack        45 of 45 items passed, 392 s
   PASS  crossings    8 of 8 items passed, 394 s
   PASS  corners      12 of 12 items passed, 400 s
   PASS  rtl          6 of 6 items passed, 467 s
   PASS  macros       11 of 11 items passed, 480 s
   PASS  exceptions   3 of 3 items passed, 596 s
   PASS  clocks       16 of 16 items passed, 596 s
   PASS  constrained  19 of 19 items passed, 596 s
   PASS  sdc          21 of 21 items passed, 597 s
   PASS  power        4 of 4 items passed, 677 s
   PASS  lvs          11 of 11 items passed, 1295 s
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  routing      6 of 6 items passed, 1517 s
   PASS  mutants      2 of 2 items passed, 1779 s
   PASS  gatesim      24 of 24 items passed, 1841 s
   PASS  drc          3 of 3 items passed, 2390 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_frame_cycles=4 bench_xtrig_min_pulse_cycles=4 bench_fail_latency_cycles=10 synth_cells=47040 die_area_um2=5.6574e+06 core_area_um2=5.4968e+06 cell_area_um2=6.8079e+05 wire_length_um=5.7091e+06 power_mw=72.101 period_ns=13.333 setup_slack_ns=0.55429 hold_slack_ns=0.081221 timed_endpoints=54738 exceptions=20 excepted_endpoints=16790 max_delays_ns=73.333
   SIGNOFF PASS acu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst paths
-----------

The worst path of each clock and mode from the release run's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), setup at ss and hold
at ff. The clk setup path is again a read of the record FIFO's second
port, launched on the falling edge, into a clock gate's enable, so it has
half a cycle; it rests on the SRAM's typical view and is an estimate.

.. code-block:: text

   mode   corner         check  clock  slack (ns)  path
   func   ss_100C_1v60   setup  clk      +0.5543   u_report.u_record_fifo.u_macro -> u_report.u_entry1_gate.u_gate_copy1
   func   ss_100C_1v60   setup  hclk     +5.8725   ahb_hsize[0] -> u_ahb.ahb_hreadyout$_DFF_PP0_
   func   ff_n40C_1v95   hold   clk      +0.0812   u_threads.g_group[4].u_group.g_slot[2].g_present.time_q[29]$_DFF_PP0_ -> u_threads.g_group[4].u_group.g_slot[4].g_present.time_q[0]$_DFF_PP0_
   func   ff_n40C_1v95   hold   hclk     +0.1249   ahb_hwdata[13] -> u_ahb.held_write_data[13]$_DFF_P_
   shift  ss_100C_1v60   setup  clk     +13.8878   u_report.u_record_fifo.u_macro -> u_report.u_entry1_gate.u_gate_copy1
   shift  ss_100C_1v60   setup  hclk    +18.8725   ahb_hsize[0] -> u_ahb.ahb_hreadyout$_DFF_PP0_
   shift  ff_n40C_1v95   hold   clk      +0.0812   as in func
   shift  ff_n40C_1v95   hold   hclk     +0.1249   as in func

The clk setup path at ss, with the clock tree's cells left out:

.. code-block:: text

   Startpoint: u_report.u_record_fifo.u_macro
               (falling edge-triggered flip-flop clocked by clk)
   Endpoint: u_report.u_entry1_gate.u_gate_copy1
             (rising clock gating-check end-point clocked by clk)
        1    9.5995    0.0639    0.3896   12.0537 v u_report.u_record_fifo.u_clock_gate1.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        2   61.0589    0.0927    0.3018   12.3555 v clkbuf_0__000579_/X (sky130_fd_sc_hd__clkbuf_16)
                       0.1428    0.0296   12.3852 v u_report.u_record_fifo.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
        1   14.6634    0.0091    0.5016   12.8868 v u_report.u_record_fifo.u_macro/dout1[31] (sky130_sram_2kbyte_1rw1r_32x512_8)
       16  269.7592    0.2953    0.2795   13.2912 v _045355_/Y (sky130_fd_sc_hd__clkinv_16)
        2    5.2796    0.0928    0.5217   13.8128 v _045366_/X (sky130_fd_sc_hd__a22o_1)
        1   10.8062    0.2897    0.3290   14.6147 ^ _045368_/Y (sky130_fd_sc_hd__xnor2_2)
        2   22.2237    0.1229    0.1454   16.3030 v _046211_/Y (sky130_fd_sc_hd__nand2_4)
        1   56.4543    0.1189    0.2809   16.7964 ^ rebuffer12367/X (sky130_fd_sc_hd__buf_12)
                       0.1192    0.0048   16.8012 ^ u_report.u_entry1_gate.u_gate_copy1/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                          17.3555   data required time
                                           0.5543   slack (MET)

The path is the same as in release 1.4 (+0.859 ns). The FIFO's read
clock now passes its port gate and a buffer behind it and reaches the
macro at 5.719 ns after the falling edge (5.532 ns in release 1.4), and
the data takes 3.914 ns from the macro's output to the gate's enable
(3.731 ns). The ECO stage, aimed at 0.9 ns in a trial, gained 0.07 ns on
it and was left at its aim. Every other clk endpoint has at least +0.79
ns.

Own checks
----------

==========================  ======  ================================================
check                       result  figures
==========================  ======  ================================================
scan_shift                  PASS    8 chains: 90 flops in chain 0, 1,284 or 1,285
                                    in chains 1 to 7
xprop (RTL and netlist)     PASS    no unknown control output after reset
bench_netlist               PASS    bus, latency and xtrig runs on the routed
                                    netlist
clock_report                PASS    clk latest 5.924 ns ss, 2.171 ns ff; skew
                                    0.366 ns ss, 0.133 ns ff; clock-pin slew
                                    0.530 ns ss; hclk latest 1.937 and 0.699 ns;
                                    SRAM clock pins within 0.194 ns of the
                                    register mean (ss)
sram_pin_slew               PASS    501 pins; address and mask at most 0.047 ns
                                    (ss) and 0.027 ns (ff) of 0.055 ns
route_overflow              PASS    0 tracks handed on; 0 tracks on a fresh
                                    global route of the final placement (62,453
                                    of 62,453 signal nets)
floorplan_check             PASS    every target; 279 pins on the pin plan, 0
                                    away; 22 spare sets, each region with a
                                    set of its own
exceptions                  PASS    func and shift
views_check                 PASS    read-back within 0.52 ps (ss) and 0.38 ps
                                    (ff) on 592 and 593 port paths; pins; LEF
==========================  ======  ================================================

``make views_model`` ran on the views of the working build, whose DEF is
the same: the timing models agree with the netlist within 10.5 ps at ss
and 4.9 ps at ff over 544 port checks (release 1.4: 42.6 and 17.0 ps;
``views-2.rst``).

Power
-----

The sign-off workload estimate is 72.1 mW at the typical corner: 50.8 mW
in the SRAMs and 21.3 mW of logic, of which 10.9 mW is clock power
(release 1.4: 105.3, 78.0, 27.3 and 12.1 mW). The aim was at most 85 mW.
The static IR drop is 0.30% (5.4 mV). ``power-1.rst`` gives each macro
and tree.

Not run
-------

* DRC density and the SRAMs' interiors are not checked by the sign-off
  command, and every SRAM figure rests on their typical views.
* The design review rows E2, E6 and E9 and the earlier D1, D2, D3 and D7
  want tests that the locked bench does not have.
