Release 1.7 sign-off
====================

Release 1.7 fixes design review F1 in the RTL and lays the block out again
from synthesis. It was built from a clean checkout of commit b7c48c3 with
an empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=7``, which
synthesized the RTL, laid it out to GDS, wrote the hand-off views, ran the
sign-off command on ``signoff/acu.toml`` and then the project's own
checks, in 43 minutes. ``signoff run signoff/acu.toml --release
-j 6 --out build/signoff/acu_release`` ran beside it once the views
existed, and took 38 minutes.

The final DEF has the same content (md5 a6c169d4...) as the seed 3 trial
of ``clock-4.rst``, on which the figures were recorded with ``--record``
(committed as 83ed10c).

The fault and its fix
---------------------

The bridge's clk half reads ``rst_n`` through two flops, so that none of
its registers samples the reset as it falls. For those two cycles it can
still start an access, and release 1.6 passed a microcode request on to
the groups without any term of the core reset. Every other target of a
bus request is a register that ``rst_n`` clears and holds, so only the
microcode, which no reset clears, took the write. The transfer then
ended with ERROR, since the access never completed.

``acu_regs`` now holds ``core_running``, a register that ``rst_n`` clears
at once and that is set in the first cycle after the reset, and the
microcode request carries it as one more AND term. The bridge starts no
access until two cycles after ``rst_n`` rises, so no request is left over.
The specification's reset section lists what cuts each bus request on
each reset (design review G1).

The ``ahb_reset`` run's summary line, with ``rst_n`` at each point in ns
from the start of the write's cycle, and what copy 0 holds after it
(each point twice, with a minimum and a held reset):

.. code-block:: text

   release 1.6 (run signoff-10), BENCH FAIL: 4 errors in test ahb_reset
   -26.87 old ERROR -26.87 old ERROR -13.53 new ERROR -13.53 new ERROR
   -0.20 new ERROR -0.20 new ERROR 0.50 new ERROR 0.50 new ERROR 7.17 new
   ERROR 7.17 new ERROR 13.13 new ERROR 13.13 new ERROR 13.53 new ERROR
   13.53 new ERROR; 0 cuts repeated after W moved

   release 1.7 (this run), BENCH PASS
   -26.87 old ERROR -26.87 old ERROR -13.53 old ERROR -13.53 old ERROR
   -0.20 old ERROR -0.20 old ERROR 0.50 old ERROR 0.50 old ERROR 7.17 old
   ERROR 7.17 old ERROR 13.13 old ERROR 13.13 old ERROR 13.53 new ERROR
   13.53 new ERROR; 0 cuts repeated after W moved

The count of repeated cuts reads 0 in both because of the sign-off
bench's simulator (tool notes); the run's compiled build counts one.

The reset in silicon
--------------------

``make reset_cut`` times ``rst_n`` from a ``clk`` edge at the pin,
through the synchronizer's clear arcs, the reset tree and
``core_running``, to each microcode macro's port 0 select and to the
enable of its port clock gate, at ss with the setup uncertainty:

.. code-block:: text

   pin       arrival    slack     lead  endpoint
   csb0       13.351    4.928    8.405  u_threads.g_group[0].u_group.u_microcode.u_macro/csb0
   csb0       13.673    4.417    8.916  u_threads.g_group[5].u_group.u_microcode.u_macro/csb0
   GATE       12.244    5.357    7.976  u_threads.g_group[3].u_group.u_microcode.u_clock_gate0.u_gate/GATE
   GATE       12.847    4.239    9.094  u_threads.g_group[5].u_group.u_microcode.u_clock_gate0.u_gate/GATE
   reset_cut: 12 pins, rst_n must fall 9.094 ns ahead of the clk edge at ss

(four of the twelve lines). On the latest path the fall leaves the
synchronizer's second stage at 4.60 ns, the root of the reset tree at
5.93 ns and ``core_running`` at 8.69 ns, and reaches the gate of group 5
at 12.85 ns: about 4.1 ns from the west-edge pin to the synchronizer at
the hub, 4.6 ns through the synchronizer's clear, the mux, the reset tree
and the clear of ``core_running``, and 4.2 ns from ``core_running`` to the
far end of the strip. ``rst_n`` must therefore fall 9.09 ns ahead of the edge that ends a
microcode write's cycle for that write to be cut, and closer to the edge
the word may be old, new or in doubt (specification, Bus requests and the
resets). Of the ``ahb_reset`` run's points, those 40.20 to 12.83 ns ahead
of that edge lie outside this window, and those 6.17 and 0.20 ns ahead
inside it. On release 1.6's layout the script stops: "no single
core_running register".

F7
--

The difference between the compiled mode and the sign-off bench's
simulator lies in the testbench, and the RTL is not involved. A monitor
bound into both builds at 36 slots printed the ports and chosen internal
nets after every edge. Both agreed up to cycle 3,150 of the ``workload``
run; in cycle 3,151 ``probe_data`` differed in its upper three words:

.. code-block:: text

   sign-off bench  C 3151 pv=1 pd=288bcb27_31aef571_50394067_cd795203
   compiled mode   C 3151 pv=1 pd=50394067_288bcb27_31aef571_cd795203

``random_frame()`` draws the four words as operands of one concatenation,
and the two simulators evaluate them in different orders. The first
record that differs follows in cycle 3,241. No option of either build
(seed, x-initial, models, defines, optimization) moved the outcome, and a
copy of the testbench with each draw in a statement of its own gave the
same lines in both simulators in all twelve runs. That patch is
``tb/draw_order.patch``, for the next testbench release. The tool notes
hold the two smallest cases, this one and a count that the sign-off
bench's simulator loses.

Layout
------

The netlist grew by 569 cells in synthesis, and on release 1.5's placer
seed the hub tree came three levels deeper, its latest register 6.54 ns
after the pin at ss against the budget of 6.3 ns, and a fresh global
route kept 2 tracks. ``clock-4.rst`` has the trials; the release takes
seed 3. Its worst paths at sign-off:

.. code-block:: text

   setup/func/ss_100C_1v60  +0.766 ns  u_report.u_record_fifo.u_macro/dout1[31]
                                       to u_report.u_entry1_gate.u_gate_copy1/GATE
   hold/func/ff_n40C_1v95   +0.085 ns  u_report.history_read_data[8]$_DFF_PP0_/Q
                                       to u_report.history_frame[91]$_DFF_P_/SCD
   recovery/func/ss         +8.365 ns  u_core_reset_sync.stage[1] to a group 5
                                       instruction register's RESET_B

The setup path is release 1.5's, the FIFO's read data into the trace
queue's gates in half a cycle, now with 0.21 ns more slack. Its endpoint
is a copy of the second entry's gate, which the clock-tree script made
for registers more than 400 um apart; why the path gained was not traced.
The hold path ends at a scan input in ``u_report``.

Peak power
----------

``make power_peak`` measured the microcode port duty of the twelve runs
on the RTL and took the ``stall`` run, 71.5% of its cycles (the workload
6.0%, ``merge`` 14.1%, all others under 6%). Over 4,000 cycles of its
counter sweep every port fetches in three cycles of four with all 36
slots live. The final netlist ran that window and the whole workload, and
every pin took its activity from the dumps:

.. code-block:: text

   run            total     logic     clock sequential combinational  SRAM lib allowance
   workload      71.978    21.248    11.197     4.036     6.015     2.730    48.000
   stall        100.076    39.014    15.088     7.134    16.792    13.062    48.000

The workload's 71.98 mW lies 0.04 mW from sign-off's 71.94 mW. The sweep
sends one frame again and again, so the figure is no bound.

Verdicts
--------

The release run:

.. code-block:: text

   signoff 1.6d: acu (block, sky130hd); logs in build/signoff/acu_release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  antenna      1 of 1 items passed, 247 s
   PASS  parasitics   3 of 3 items passed, 327 s
   PASS  electrical   19 of 19 items passed, 328 s
   PASS  slack        45 of 45 items passed, 331 s
   PASS  crossings    8 of 8 items passed, 338 s
   PASS  corners      12 of 12 items passed, 340 s
   PASS  placement    4 of 4 items passed, 342 s
   PASS  macros       11 of 11 items passed, 405 s
   PASS  power        4 of 4 items passed, 462 s
   PASS  constrained  19 of 19 items passed, 545 s
   PASS  clocks       16 of 16 items passed, 545 s
   PASS  sdc          21 of 21 items passed, 545 s
   PASS  exceptions   3 of 3 items passed, 545 s
   PASS  rtl          6 of 6 items passed, 561 s
   PASS  routing      6 of 6 items passed, 607 s
   PASS  lvs          11 of 11 items passed, 1011 s
   PASS  ir           2 of 2 items passed, 1020 s
   PASS  gatesim      24 of 24 items passed, 1164 s
   PASS  mutants      2 of 2 items passed, 1229 s
   PASS  drc          3 of 3 items passed, 2177 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 87 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acu: 31 passed; not applicable: frozen, rebuilt, levels

* ``make signoff``: "SIGNOFF PASS acu: 31 passed; not applicable: frozen,
  rebuilt, levels", then "own checks passed: scan_shift xprop
  bench_netlist bench_slots clock_report sram_pin_slew route_overflow
  floorplan_check exceptions views_check" and "signoff: the sign-off
  command and every own check passed".
* The release run: SIGNOFF PASS with ``release`` true in its report, the
  faults included.
* The bench's twelve runs took 28.0 s in ``make signoff`` and 31.7 s in
  the release run, where the two ran side by side.
* Faults 2 of 2, goals 6 of 6 (power 71.939 mW against 85), record 18 of
  18.
* ``make bench_slots``: 24 of 24 runs pass at 42 and 48 slots, with no
  listed run.
* ``make clock_report``: latest clk register 5.854 ns at ss and 2.139 ns
  at ff, skew 0.439 and 0.145 ns, clock-pin slew 0.474 ns.
* ``make route_overflow``: 0 tracks handed on (1 on the first route), 2
  on a fresh route.

Before and after
----------------

=====================================  ===========  ===========  ===========
figure                                 signoff-9    signoff-10   signoff-11
                                       (1.5)        (1.6)        (1.7)
=====================================  ===========  ===========  ===========
sign-off verdict                       PASS         OPEN         PASS
release run                            PASS         FAIL         PASS
bench runs passing                     12 of 12     11 of 12     12 of 12
coverage, lines and branches (%)       99.7, 99.3   not judged   99.743,
                                                                 99.338
mutants caught                         30/30,       not judged   30/30,
                                       20/20                     20/20
setup slack, ss (ns)                   +0.554       +0.554       +0.766
hold slack, ff (ns)                    +0.081       +0.081       +0.085
synthesized cells (sign-off's count)   47,040       47,040       47,609
cell area (um2)                        680,789      680,789      699,948
latest clk register, ss (ns)           5.924        5.924        5.854
clk skew, ss and ff (ns)               0.366,       0.366,       0.439,
                                       0.133        0.133        0.145
overflow handed on, fresh (tracks)     0, 0         0, 0         0, 2
power, workload (mW)                   72.1         72.1         71.9
power, ``stall`` sweep (mW)            not run      not run      100.1
static IR drop (%)                     0.30         0.30         0.30
recovery ss, removal ff (ns)           +8.11,       +8.11,       +8.36,
                                       +0.78        +0.78        +0.75
reset lead for a microcode write (ns)  none, F1     none, F1     9.09
bench, release run (s)                 42           26.1         31.7
=====================================  ===========  ===========  ===========

Release 1.6 has release 1.5's layout, so its layout figures repeat.

Not run or not checked
----------------------

* No new testbench case: the testbench is locked in this release. G1 and
  G2 of the design review (a register write cut by ``rst_n``, a
  ``RECORD`` read across an AHB reset) and F2 wait for its next release.
* The reset lead rests on the macros' typical views, and the cases inside
  it are simulated without delays only.
* The fresh route's 2 tracks stay; the flow's handed-on route, which
  ``make route_overflow`` judges, has none. A fresh route of the same
  layout's earlier stages, run after the release with ``make
  route_overflow FRESH_ROUTE_DB=...``, gave 3 tracks on the global-route
  stage's placement and 0 on those of detailed routing and of the finish
  stage. The ECO stage then changed 27 cells (9 resized, 9 buffers for
  slew and load, 1 hold buffer), and the fresh route of its result has
  the 2 tracks. The routing margin is therefore a few cells wide at
  these edges.
* DRC density and the SRAMs' interiors, and SRAM figures beyond their
  typical views, as in release 1.5.
