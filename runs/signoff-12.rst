Release 1.8 sign-off
====================

Release 1.8 keeps the RTL, the model and the testbench of release 1.7
and plans the clk distribution from the hub to the clock gates
(``clock-5.rst``). It was built from a clean checkout of commit 00566f9
with an empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=7``,
which synthesized the RTL, laid it out to GDS, wrote the hand-off views,
ran the sign-off command on ``signoff/acu.toml`` and then the project's
own checks, in 40 minutes. ``signoff run signoff/acu.toml
--release -j 6 --out build/signoff/acu_release`` ran beside it once the
views existed, and took 32 minutes.

The final DEF has the same content (md5 2e8e36bb...) as the seed 3 run
of ``clock-5.rst``, on which the figures were recorded with ``--record``
(committed as cfb83f4).

Routing margin
--------------

Release 1.7's fresh global route of the final placement kept 2 tracks at
x 3,090 to 3,215 um, y 460 to 570 um, beside group 2's slots. The nets
in that box were read on release 1.7's layout: 917 nets have guides
there, 707 of them with a pin in the box, mostly the merge compares
(179 xor2, 43 nor4, 27 nand4). Both edges were horizontal met1, one track
over its capacity of 14 and 17:

.. code-block:: text

   bbox = (3208.5, 462.3) - (3215.4, 469.2)  capacity:14 usage:15
   bbox = (3091.2, 558.9) - (3098.1, 565.8)  capacity:17 usage:18

None of the ECO stage's 27 changed cells lay in the box, and none of its
nets crossed either edge. Applying only some of the ECO's changes to the
finish stage's placement gave 1 or 2 tracks elsewhere, and met3 above the
box had room (6 or 7 nets against about 10 tracks). With
met1's reserve at 36% in place of 30%, 13 of the finish stage's 15
overflowing edges lay in or beside the box. The cause was no single cell
but the thinnest met1 margin of the layout, about 1%, so any change of
the netlist moved the single tracks: the ECO, the seed or, in this
release, the new clock tree, which put several of them near one of the
H-tree's branch points (x 1,160 to 1,280 um on seeds 3, 4 and 6).

Two changes give the margin back, both in the capacity that the router
and the placer aim at, not in padding:

* The global route keeps 25% of met1 for the cells' pins, in place of
  30%. The detailed router still leaves no violation. The handed-on route
  then had no overflow on all five seeds (it had 1 and 2 tracks on seeds
  5 and 1 before).
* The placer aims its routability at 0.85 of the capacity, in place of
  0.9. A fresh route of the final placement then has no overflow on all
  five seeds.

Each row is the committed flow with the one change, from synthesis to the
ECO stage on seeds 3, 4 and 6, ``make route_overflow`` (tracks handed on,
then on a fresh route):

==============================================  ===========  ===========  ===========
flow                                            seed 3       seed 4       seed 6
==============================================  ===========  ===========  ===========
met1 reserve 25% (commit 48006a9)               0, 2         0, 3         0, 7
and met2 reserve 15% in place of 20%            0, 1         0, 1         0, 1
and branch-point drivers 12 um apart            0, 0         1, 4         1, 2
and routability aim 0.85 (release)              0, 0         0, 0         0, 0
==============================================  ===========  ===========  ===========

The ECO stage's setup aim of 0.6 ns in place of 0.2 ns was tried on top
of the release's settings to win back setup: seed 3 came to +0.634 ns
but its fresh route kept 1 track and seed 6's 2, so it was not kept.

The congestion pictures are drawn by ``make congestion_picture`` from the
final DEFs with their fresh routes' reports: release 1.7 (2 markers, near
the middle of the strip's east half) and release 1.8 (none):

.. image:: congestion-route-8-before.png
.. image:: congestion-route-8.png

Hold buffers
------------

``make hold_buffers`` counts the final layout's hold buffers by what they
pad:

==========================  ===========  ===========  ===========
padded path                 release 1.5  release 1.7  release 1.8
==========================  ===========  ===========  ===========
``probe_data`` inputs       71           90           73
other inputs                1            4            3
between registers           73           44           61
total                       145          138          137
==========================  ===========  ===========  ===========

The other inputs are ``probe_valid`` (1) and ``scan_in`` (2) in release
1.8. Besides these, 72 port buffers were sized down to delay cells by
hold repair (65 in release 1.7), which the count leaves out.

Most of the port padding still sits behind ``probe_data``. It is needed:
on release 1.7's layout, removing the 90 buffers that pad ``probe_data``
by name in a working session left 42 of its 128 paths below zero at
sign-off's fast corner, the worst at -0.099 ns (``probe_data[92]``). The
flow's 0.06 ns port margin is not what makes them: hold repair keeps its
own 0.05 ns margin, and on release 1.7 only 2 of the 49 padded paths lay
between 0.05 and 0.11 ns without their buffers, so the port margin added
about two buffers. It stays, because the flow's reference register and
sign-off's can differ (up to 40 ps in release 1.2, and 3 ps the unsafe
way on ``ahb_hwdata`` in release 1.7). On release 1.8 sign-off reads the
worst ``probe_data`` hold at +0.145 ns (``probe_data[48]``) and the worst
input at +0.119 ns (``ahb_hwdata[23]``).

Worst paths
-----------

.. code-block:: text

   setup/func/ss_100C_1v60  +0.623 ns  u_report.u_record_fifo.u_macro/dout1[31]
                                       to u_report.u_entry1_gate.u_gate/GATE
   hold/func/ff_n40C_1v95   +0.084 ns  u_report.g_side[1].launch_data[18]$_DFF_P_/Q
                                       to u_report.g_side[1].far_data[18]$_DFF_P_/D
   recovery/func/ss         +8.104 ns  u_core_reset_sync.stage[1] to a group 0
                                       key register's RESET_B

* **Setup** is 0.143 ns below release 1.7's +0.766 ns, more than the
  0.1 ns that the release allows without a reason. The path is the one of
  releases 1.4 to 1.7: the record FIFO's read data into the trace queue's
  second-entry gate in half a cycle. The FIFO's read clock reaches the
  macro as in release 1.7 (12.399 against 12.401 ns on the falling edge's
  path), and the gate's clock pin 0.02 ns earlier (17.654 against
  17.673 ns). The data path from ``dout1[31]`` to the gate takes 4.167 ns
  against 4.027 ns: the new placement put the trace queue's logic further
  from the FIFO. Next come a copy of the same gate and the first entry's
  gate (+0.730 and +0.764 ns). The flow's own worst path differs (group 0's microcode
  address at +0.59 ns in the flow's extraction, +1.66 ns at sign-off for
  the worst address pin).
* **Hold** is 0.8 ps below release 1.7's +0.085 ns. The path is a
  register-to-register hop with no cell between, in the history's side 1
  pipeline. Hold repair aims at 0.05 ns on the flow's extraction, which
  sign-off reads about 30 ps better, so the worst hold slack lands near
  +0.08 ns in every release; its place moved with the clock tree.

Clocks and power
----------------

``make clock_report`` gives the latest clk register at 5.973 ns at ss and
2.210 ns at ff, with 0.351 and 0.143 ns of skew and a clock-pin slew of
0.381 ns. The 18 SRAM clock pins lie -0.157 to +0.065 ns from the
register mean at ss.

Sign-off's workload power is 78.9 mW against the goal of 85 mW (release
1.7: 71.9 mW). The clock's share is 17.6 mW against 10.6 mW. By a
report of each class of cell in a working session with the workload's
dump (typical corner):

========================================  =====  ============
cells                                     count  power (mW)
========================================  =====  ============
H-tree arms (clkbuf_16)                   87     2.50
taps (clkbuf_16)                          63     1.05
tap balance pads (clkbuf_16)              133    3.17
leaf driver pads (clkbuf_2)               535    0.50
trunk                                     5      0.23
tree builder's trees below the taps       2,318  9.66
clock gates and copies                    464    1.21
========================================  =====  ============

Release 1.7's tree builder cells (2,139, the hub tree included) took
9.75 mW, its clock gates 1.21 mW and its trunk 0.24 mW. The planned tree
therefore costs about 7 mW, 3.2 mW of it in the tap pads, which balance
every tap to the slowest one. Making the later pads of each tap clkbuf_2
took 0.9 mW off on seed 3 but cost seed 5 a track of handed-on overflow
and seeds 4 and 6 up to 0.3 ns of setup, so it was reverted (commit
b846df5).

``make power_peak`` on the release layout:

.. code-block:: text

   run            total     logic     clock sequential combinational  SRAM lib allowance
   workload      79.076    28.347    18.320     4.031     5.996     2.729    48.000
   stall        107.110    46.047    22.202     7.114    16.731    13.063    48.000

``make reset_cut`` gives 12 pins and a lead of 8.631 ns at ss, the latest
at group 1's microcode select (release 1.7: 9.094 ns at group 5's gate).

Verdicts
--------

The release run:

.. code-block:: text

   signoff 1.6d: acu (block, sky130hd); logs in build/signoff/acu_release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  grid         7 of 7 items passed, 219 s
   PASS  crossings    8 of 8 items passed, 303 s
   PASS  placement    4 of 4 items passed, 305 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  rtl          6 of 6 items passed, 313 s
   PASS  parasitics   3 of 3 items passed, 399 s
   PASS  electrical   19 of 19 items passed, 403 s
   PASS  slack        45 of 45 items passed, 409 s
   PASS  corners      12 of 12 items passed, 418 s
   PASS  macros       11 of 11 items passed, 420 s
   PASS  power        4 of 4 items passed, 436 s
   PASS  clocks       16 of 16 items passed, 615 s
   PASS  constrained  19 of 19 items passed, 615 s
   PASS  exceptions   3 of 3 items passed, 615 s
   PASS  sdc          21 of 21 items passed, 615 s
   PASS  lvs          11 of 11 items passed, 988 s
   PASS  ir           2 of 2 items passed, 996 s
   PASS  routing      6 of 6 items passed, 1078 s
   PASS  mutants      2 of 2 items passed, 1294 s
   PASS  gatesim      24 of 24 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 1840 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 94 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acu: 31 passed; not applicable: frozen, rebuilt, levels

* ``make signoff``: "SIGNOFF PASS acu: 31 passed; not applicable: frozen,
  rebuilt, levels", then "own checks passed: scan_shift xprop
  bench_netlist bench_slots clock_report sram_pin_slew route_overflow
  floorplan_check exceptions views_check" and "signoff: the sign-off
  command and every own check passed".
* The release run: SIGNOFF PASS with ``release`` true in its report, the
  faults included. ``signoff/pending`` is empty, and the lock check passed
  3 of 3.
* The bench's twelve runs took 26.5 s in ``make signoff`` and 31.8 s in
  the release run, where the two ran side by side.
* Coverage 99.743% of lines and 99.338% of branches, mutants 30 of 30 and
  20 of 20, gatesim 24 of 24, faults 2 of 2, goals 6 of 6 (power
  78.883 mW against 85), record 18 of 18.
* ``make bench_slots``: 24 of 24 runs pass at 42 and 48 slots.
* ``make clock_report``: latest clk register 5.973 ns at ss and 2.210 ns
  at ff, skew 0.351 and 0.143 ns, clock-pin slew 0.381 ns, SRAM clock
  pins within the 0.25 ns limit.
* ``make route_overflow``: 0 tracks handed on (0 on the first route), 0 on
  a fresh route (63,237 of 63,237 nets).
* ``make floorplan_check``: 279 pins on the plan, 0 away; 22 spare sets.
* ``make sram_pin_slew``: 501 pins within their limits, address and mask
  pins at most 0.048 ns of 0.055.
* ``make views_check``: the standalone SDCs read back within 0.38 ps
  (ss) and 0.62 ps (ff) of sign-off on 584 port paths.
* ``make scan_shift``: 8 chains (90 and 7 of 1,285 flops).
* CI: ``.ci/run`` on a fresh clone of e4a62da passed in 9.4 minutes with
  an empty HOME.

Before and after
----------------

=====================================  ===========  ===========  ===========
figure                                 signoff-9    signoff-11   signoff-12
                                       (1.5)        (1.7)        (1.8)
=====================================  ===========  ===========  ===========
sign-off verdict                       PASS         PASS         PASS
release run                            PASS         PASS         PASS
bench runs passing                     12 of 12     12 of 12     12 of 12
coverage, lines and branches (%)       99.7, 99.3   99.743,      99.743,
                                                    99.338       99.338
mutants caught                         30/30,       30/30,       30/30,
                                       20/20        20/20        20/20
setup slack, ss (ns)                   +0.554       +0.766       +0.623
hold slack, ff (ns)                    +0.081       +0.085       +0.084
cell area (um2)                        680,789      699,948      707,721
placed cells                           62,200       61,887       62,996
latest clk register, ss and ff (ns)    5.924,       5.854,       5.973,
                                       2.171        2.139        2.210
clk skew, ss and ff (ns)               0.366,       0.439,       0.351,
                                       0.133        0.145        0.143
placer seeds within the budgets        not run      1 of 5       5 of 5
overflow handed on, fresh (tracks)     0, 0         0, 2         0, 0
power, workload (mW)                   72.1         71.9         78.9
clock power, workload (mW)             10.9         10.6         17.6
power, ``stall`` sweep (mW)            not run      100.1        107.1
static IR drop (%)                     0.30         0.30         0.31
recovery ss, removal ff (ns)           +8.11,       +8.36,       +8.10,
                                       +0.78        +0.75        +0.79
reset lead for a microcode write (ns)  none, F1     9.09         8.63
hold buffers                           145          138          137
bench, release run (s)                 42           31.7         31.8
=====================================  ===========  ===========  ===========

Not run or not checked
----------------------

* No new testbench case: the testbench is locked in this release. F2, G1
  and G2 and ``tb/draw_order.patch`` wait for its next release.
* Only seed 3's layout was signed off. The other seeds' figures are the
  flow's own and ``make clock_report``'s (``clock-5.rst``).
* The power of each class of clock cell comes from a working session, not
  a committed target, and the stall sweep's figure is no bound.
* The need for the ``probe_data`` hold buffers and the port margin's share
  of them were measured on release 1.7's layout in working sessions, not
  on release 1.8's.
* The design review of the new structure ran after the flow change had
  been committed, not before it; its findings changed the text and
  ``make clock_report``, and none asked for a change of the layout.
* The reset lead rests on the macros' typical views, and the cases inside
  it are simulated without delays only.
* DRC density and the SRAMs' interiors, and SRAM figures beyond their
  typical views, as in release 1.7.
