Release 2.1 sign-off
====================

Release 2.1 is release 2.0's RTL laid out again, with global placement
aiming at 0.80 of the routing capacity (was 0.85), so that a fresh global
route of the final placement has no overflow. It also gives every run of
``make bench_slots`` 30 minutes and starts the ``stall`` runs first. It
was built from a clean checkout of commit 8168dc2 with an empty build
folder: ``make signoff THREADS=4 SIGNOFF_JOBS=7``, which synthesized the
RTL, laid it out to GDS, wrote the hand-off views, ran the sign-off
command on ``signoff/acu.toml`` and then the project's own checks, in
120 minutes. ``signoff run signoff/acu.toml --release -j 6 --out
build/signoff/acu_release`` ran beside it once the GDS existed, and took
88 minutes. The final DEF (md5 b38be9d5...) is the one that
layout trial b below ended with.

The fresh-route overflow of release 2.0
---------------------------------------

``make route_overflow`` of release 2.0 (run ``signoff-14``) read "0
tracks handed on, 1 on a fresh route": one met2 gcell edge at 3636 to
3643 um by 214 to 221 um, with 12 of its 12 tracks in use. A fresh global
route of the same placement before the ECO stage (``10_finish``) had
none, and neither had that of trial d of release 2.0, whose ECO result
differs from the release's in 29 cells, none within 100 um of the gcell.
The placement was at the margin there, and which cells the ECO stage
changed decided the last track.

The gcell lies in the column of group 4's merge compares, between x
3,600 and 3,700 um from y 60 to 480 um: about 560 xor2, 140 nand4 and
110 nor4 cells. The twelve nets through the edge are key and state nets
of that group (for example ``net246``, 15 pins from a rebuffer at x 3,431
um to the D pins of nand4 cells from y 96 to 284 um at x 3,635 to
3,643 um), each running north to south along the column. The cells there
fill only 20 to 26% of the area in windows of 7 to 56 um around the
gcell, so the demand is the vertical wiring of the column, not its
cells.

Two changes were laid out from global placement with release 2.0's
netlist, each through the ECO stage, in working builds:

=====  ========================================  ======  ======  ======================================
trial  change                                    setup   hold    result
=====  ========================================  ======  ======  ======================================
a      three sites of padding on each side of    +0.342  +0.054  fresh route 0; sign-off slack and
       the merge compare cells (was two), to                     electrical pass, setup +0.345, hold
       widen the column                                          +0.057
b      the placer's routability target at 0.80   +0.422  +0.056  fresh route 0; sign-off slack and
       of the capacity (was 0.85), so that                       electrical pass, setup +0.424, hold
       every region keeps more spare tracks                      +0.064; ``make clock_report`` and
                                                                 ``make sram_pin_slew`` pass
=====  ========================================  ======  ======  ======================================

Setup and hold are the flow's, at the end of the ECO stage. Both fresh
routes of the final placement end with no overflow. The first rounds of
the fresh route overflow by about as much as release 2.0's (9,495 and
8,584 tracks against 8,866), so the margin that each change gives is
small, and neither was tried on other placer seeds. The flow takes b,
which keeps more setup slack (+0.424 ns against +0.402 ns in release 2.0
and +0.623 ns in release 1.9). Its cell area (684,650 against
694,472 um2), wire length (5,669,062 against 5,722,562 um) and power (76.3 against
77.1 mW) lie within 2% of the recorded figures, so the record was not
renewed.

The bench time-out in CI
------------------------

A CI run of release 2.0's tree (commit 5774fe7) failed ``make
bench_slots``: the 48-slot ``stall`` run was stopped at the 600 s
time-out (exit 124), while the other 35 runs passed. The run is long, not
stuck: its counter sweep saturates DROPS over 65,535 frames, and the
simulator's compiled mode took 223 s at 36 slots and 567 s at 48 slots
on an idle machine with three such runs side by side (release 1.9's tree:
521 s at 48 slots), against 38 s for the sign-off bench's 36-slot run.
Each run now has 1,800 s, and the ``stall`` runs start first, since they
no longer overlap with the others when they start last. The list fails
when design.json has no ``stall`` run (seen on a copy without one). A
CI run of 8168dc2 then passed in 26.5 minutes on a loaded machine, and
one of 034776b in 29 minutes with nothing else on the machine, over the
20 minutes that CI aims at: there ``make bench_slots`` took 13 minutes,
12.8 of them in its 48-slot ``stall`` run, with four runs side by side
(567 s with three, above).

Results
-------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 506 s
   PASS  slack        45 of 45 items passed, 989 s
   PASS  power        4 of 4 items passed, 1986 s
   PASS  mutants      2 of 2 items passed, 2274 s
   PASS  lvs          11 of 11 items passed, 2445 s
   PASS  drc          3 of 3 items passed, 5052 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acu: 31 passed; not applicable: frozen, rebuilt, levels

* The sign-off command gave SIGNOFF PASS with 31 checks in both runs, and
  the release run's report has ``release`` true. The lines above are the
  release run's. ``signoff/pending`` is empty.
* ``make signoff`` then ran the own checks, and every one passed; its last
  line reads "signoff: the sign-off command and every own check passed".

  .. code-block:: text

     fresh_route: overflow 0 tracks in a fresh global route of 11_eco.odb (63762 of 63762 signal nets)
     global_route: overflow 0 tracks, 0 antenna violations
     route_overflow: PASS

* The other own checks: ``scan_shift`` (8 chains, 90 and 1,285 or 1,286
  flops), ``xprop`` (RTL and final netlist), ``reset_skew`` (120 cases),
  ``bench_netlist`` (bus, latency, xtrig), ``bench_slots`` (36 runs at 6,
  7 and 8 slots a group), ``bench_compare`` (12 runs), ``clock_report``
  (latest register 5.855 ns at ss and 2.159 ns at ff, skew 0.435 and
  0.162 ns, SRAM clock pins -0.224 to +0.069 ns from the register mean at
  ss), ``sram_pin_slew`` (address and mask pins at most 0.048 ns),
  ``floorplan_check`` (279 pins on the plan, spares in every region),
  ``exceptions`` (``scan_en`` now covers 9,544 endpoints, one more clock
  gate copy than in release 2.0), ``reset_crossing`` (214 registers,
  5,442 paths) and ``views_check`` (624 and 623 port paths within 0.56
  and 0.55 ps at ss and ff).
* The bench's twelve runs took 48 s in the release run, over the advised
  40 s; ``stall`` took 27.9 s of it, with the other sign-off run beside
  it.
* Coverage 99.746% of lines and 99.355% of branches, mutants 30 of 30 and
  20 of 20, gatesim 24 of 24, faults 2 of 2, goals 6 of 6 (power
  76.32 mW against 85), record 18 of 18 against the figures recorded for
  release 2.0.
* The static IR drop is 0.31% (5.53 mV on VPWR) at the record FIFO.

Before and after
----------------

=====================================  ============  ============
figure                                 signoff-14    signoff-15
                                       (2.0)         (2.1)
=====================================  ============  ============
sign-off verdict                       PASS          PASS
release run                            PASS          PASS
own checks                             12 of 13      13 of 13
fresh global route overflow (tracks)   1             0
setup slack, ss (ns)                   +0.402        +0.424
hold slack, ff (ns)                    +0.067        +0.064
recovery / removal, core tree (ns)     +8.365 /      +8.175 /
                                       +0.682        +0.764
``rst_n`` lead for a microcode         8.375         8.514
write (ns)
latest clk register, ss / ff (ns)      5.935 /       5.855 /
                                       2.187         2.159
clk skew, ss / ff (ns)                 0.384 /       0.435 /
                                       0.133         0.162
cell area (um2)                        694,472       684,650
wire length (um)                       5,722,562     5,669,062
power, workload (mW)                   77.10         76.32
clock power, sign-off's group (mW)     16.47         15.73
power, ``stall`` sweep (mW)            105.1         104.1
static IR drop                         0.31%         0.31%
final DEF md5                          ac916ac1      b38be9d5
=====================================  ============  ============

The ``stall`` sweep figures come from ``make power_peak`` on the working
build of trial b, whose final DEF has the release's md5, and the ``rst_n``
lead from ``make reset_cut`` on the same build.

Not run or not checked
----------------------

* Neither placement change was tried on other placer seeds, and the first
  rounds of the fresh route show that the margin stays thin.
* The timing models were not compared with the netlist again (``make
  views_model``); ``make views_check`` compared the views with sign-off.
* The setup slack stays 0.2 ns below release 1.9's.
* Everything that run ``signoff-14`` lists as not tested stays so, since
  the RTL and the tests are release 2.0's.
* As before: DRC density and the SRAMs' interiors are not checked, and
  every SRAM figure rests on typical views.
