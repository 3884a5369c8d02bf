Release 1.6 sign-off
====================

Release 1.6 keeps the RTL and the flow of release 1.5 and adds the tests
that the design review still wanted. It was built from a clean checkout of
commit c68133c with an empty build folder: ``make signoff THREADS=4
SIGNOFF_JOBS=7``. That synthesized the RTL, laid it out to GDS, wrote the
hand-off views, ran the sign-off command on ``signoff/acu.toml`` and then
the project's own checks. It ran for 40 minutes.
``signoff run signoff/acu.toml --release -j 6 --out
build/signoff/acu_release`` ran beside it once the views existed, and took
31 minutes.

The layout is that of release 1.5: the final DEF (``11_eco.def``) has the
same content (md5 03a33103...) as the release 1.5 build, and the record
check passes on the figures that release 1.5 recorded.

Verdicts
--------

The new ``ahb_reset`` case (design review E9) fails on the released RTL,
so the block is not signed off in full. A microcode write that reaches the
core in the two cycles after ``rst_n`` falls is performed in all six
copies, and the transfer ends with ERROR (design review F1). The case
stays in, and ``signoff/pending`` lists what it fails:

* the bench's ``ahb_reset`` run, and the same run on the synthesized and
  the final netlist (gatesim);
* coverage and mutants, which the sign-off command judges only where
  every run passes (design review F6);
* ``ahb_reset`` at 42 and 48 slots in ``make bench_slots``.

The two runs gave these verdicts.

* ``make signoff``: the sign-off command gives SIGNOFF OPEN (27 checks
  passed; open: bench, coverage, mutants, gatesim; record 18 of 18, goals
  6 of 6, faults 2 of 2), and every own check passes but ``bench_slots``,
  which is open on the listed runs: ``signoff: open items remain
  (signoff/pending)``.
* ``signoff run signoff/acu.toml --release``: SIGNOFF FAIL on the same
  four checks, which a release run does not let stand open. Everything
  else passes, the faults and goals included.
* Setup slack +0.554 ns at ss, hold +0.081 ns at ff, power 72.1 mW,
  the clock report, SRAM pin slew, route overflow (0 and 0 on a fresh
  route), floorplan, exceptions and views read-back (0.52 and 0.38 ps)
  give release 1.5's figures, since the layout is the same
  (``signoff-9.rst`` has the worst paths).

The release run:

.. code-block:: text

   signoff 1.6d: acu (block, sky130hd); logs in build/signoff/acu_release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 32 s
   FAIL  bench        15 of 16 items passed, 79 s
   ERROR coverage     1 of 2 items passed, 86 s
   PASS  antenna      1 of 1 items passed, 175 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  crossings    8 of 8 items passed, 228 s
   PASS  placement    4 of 4 items passed, 275 s
   PASS  parasitics   3 of 3 items passed, 330 s
   PASS  electrical   19 of 19 items passed, 333 s
   PASS  slack        45 of 45 items passed, 360 s
   PASS  power        4 of 4 items passed, 368 s
   PASS  corners      12 of 12 items passed, 376 s
   PASS  macros       11 of 11 items passed, 396 s
   PASS  clocks       16 of 16 items passed, 491 s
   PASS  exceptions   3 of 3 items passed, 491 s
   PASS  constrained  19 of 19 items passed, 491 s
   PASS  sdc          21 of 21 items passed, 491 s
   PASS  ir           2 of 2 items passed, 510 s
   PASS  rtl          6 of 6 items passed, 541 s
   ERROR mutants      0 of 1 items passed, 580 s
   PASS  routing      6 of 6 items passed, 734 s
   PASS  lvs          11 of 11 items passed, 1018 s
   FAIL  gatesim      22 of 24 items passed, 1420 s
   PASS  drc          3 of 3 items passed, 1746 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 81 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL acu (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels

Bench
-----

The twelve runs took 27.8 s in ``make signoff`` (release 1.5: 47 s)
and 26.1 s in the release run, where the two ran side by side.
The bench now wakes its pin processes only at clock edges and pin
changes, writes a pin only when its value changes, and ends the wait after
the full-FIFO case once the stream is idle. That made every run about 18%
cheaper in instructions, and every run but ``stall`` prints the same lines
and ends at the same simulated time as before, the ``workload`` run
included. ``stall`` spends 93% of its time saturating ``DROPS``, which
takes 65,535 frames at four cycles each and is as short as the counters
allow.

The walltimes of each run, in seconds. The failing ``ahb_reset`` run
prints no time, so its figure comes from its command run again on the
same build (2.9 s); the sign-off command's total of 24.9 and 23.2 s leaves
it out. The release 1.5 column is the ``make signoff`` run of ``signoff-9``.

==============  ==========  ======================  ===============  ===========
run             release     ``make signoff``        release run      simulated
                1.5 (s)     (s)                     (s)              (us)
==============  ==========  ======================  ===============  ===========
workload        0.73        0.31                    0.31             84
latency         0.25        0.09                    0.14             30
xtrig           0.42        0.50                    0.40             132 (97)
reset           1.58        0.89                    0.90             284
ahb_reset       3.71        2.9 (fails)             2.9 (fails)      721 (652)
bus             1.24        0.57                    0.80             210
stall           33.75       18.30                   17.23            about 4,000
history         0.88        0.62                    0.58             151
merge           3.46        1.50                    1.32             363 (313)
timewords       0.51        0.34                    0.34             87
random seed 1   1.72        0.95                    0.79             237
random seed 2   1.53        0.82                    0.83             239
==============  ==========  ======================  ===============  ===========

Simulated times in brackets are release 1.5's where a run grew.

New cases
---------

Each case states its outcome from the specification in the bench and was
seen failing once on a throw-away copy of the RTL or the model with the
behaviour removed. The copies were not kept.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - row
     - run
     - case and expected outcome
     - seen failing on a copy
   * - C1
     - ``xtrig``
     - Aligned disarm, failing step at D-3: record, a four-cycle pulse
       from D+1 and the history frozen on that frame. At D-2 and D-1: the
       record but no pulse and no freeze. At D: nothing.
     - Armed state taken in two registers on the failure path: "disarm
       after a failing step in D - 2: pulses 0@6+4, expected (none)". The
       old disarm sweep passes that copy. Record offer without the armed
       state, history commit without it: both fail.
   * - D1
     - ``merge``
     - Frames back to back, a placement cancelled by a pair 2 key in the
       cycle of its first step (pair 1 of each group) or after it (two
       slots of pair 0), with a failing and a waiting first step: no
       record, mark or live key from the cancelled step, and the survivor's
       record with its own start time.
     - Failure path keeping the cancelled step: "xtrig_out is 0100,
       expected 0000" at E+7 in each group. Key broadcast keeping it:
       unexpected fail record of 15 and ``DROPS[15]`` 0 against 6.
   * - D2
     - ``merge``
     - ``REPORT_PASS`` written from 1 to 0 and from 0 to 1 while an
       attempt waits, a new attempt merged into it: the record follows the
       waiting attempt's flag.
     - Flag read from the current register: "record lost: pass of
       assertion 14" and an unexpected pass record.
   * - D3
     - ``xtrig``
     - An aligned ``XTRIG`` write that holds 4 to 6+L cycles after a frame
       failing in pairs 0 and L: each mark takes the bits of E+5+\ *k*.
     - ``XTRIG`` read one cycle late: "pulses 0@6+4 2@8+4, expected
       2@6+6". The bench's old accounts (bits of the frame's entry) fail on
       the released RTL, which is why they were corrected.
   * - D7
     - ``merge`` at 42 and 48 slots (``make bench_slots``)
     - Frame N places four attempts in pair 3 while F3 of frame N+1 is
       counted: F3 is 0, all four of N+1 go early and no drop is counted.
     - F3 counted before the previous frame's pair 3 placements: "DROPS[0]
       reads 1, model 0" at 42 and 48 slots; passes at 36, as it must.
   * - E9
     - ``ahb_reset``
     - ``rst_n`` at seven points around the cycle of a microcode write,
       each with a minimum and a held reset: ahead of the cycle the old
       word and ERROR, inside it any value, after it the new word; every
       other word of the six copies unchanged.
     - Wrong address, cleared word, a second word, a lost write, OKAY in
       reset, a write performed in reset, the first write after reset
       dropped: each fails. The released RTL fails too (F1).
   * - re-arm
     - ``xtrig``
     - A disarm in mid-pulse, the arm at the earliest cycle that the bus
       allows (D+16), then a failure: ``0@6+6 1@8+4 0@33+4``. An arm before
       the hold runs out cannot be made at the ports (F3).
     - Counts cleared while disarmed: "0@6+3 1@8+1 0@33+4, expected 0@6+6
       1@8+4 0@33+4".

Two rules of the model and the bench were corrected by the new cases. The
cross-trigger accounts now take a failure's ``XTRIG`` bits in E+5+\ *k*
(specification, failure signals), and the model keeps the key of a pair 0
placement cancelled at E+7 for the next frame's merge (specification,
merging and placement; design review F5).

Faults and goals
----------------

``signoff/acu.toml`` now holds two faults and the power goal.

=======================  =============================  ==========================================
entry                    what it plants                 what caught it
=======================  =============================  ==========================================
xtrig_hold_no_reset      no reset on the hold counts    ``make xprop_rtl``: "xprop: FAIL, 589
                                                        unknown samples"
odd_port_live_fetch      the odd microcode port         the check in ``acu_group`` stops the
                         fetches only for placements    ``workload`` run (it stops 8 of 12)
goal power_mw            at most 85 mW                  release 1.4's layout and RTL, whose ports
                                                        take every edge: "fail power_mw: 105.27
                                                        (at most 85)"
=======================  =============================  ==========================================

The fault entry names the ``workload`` run because the bench as a whole
already fails on ``ahb_reset``. The goal was shown failing by ``signoff
run --only power,goals`` on the release 1.4 build with the goal added.

From the report of ``make signoff``:

.. code-block:: text

   xtrig_hold_no_reset  pass  the command exited with 2 and printed 'unknown samples'
   odd_port_live_fetch  pass  caught by bench:run/test=workload: %Error: acu_group.sv:649:
                              Assertion failed in acu_tb.dut.u_threads.g_group[0].u_group
   power_mw             pass  72.101 (at most 85)

Trial with the fix of F1
------------------------

A copy of the project with one change in ``acu_regs``, a register that
``rst_n`` clears and that gates the microcode request, was run with
``--only design,bench,coverage,mutants``. It is a trial for the next
release and not part of this one.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 190 s

Every run passes, ``ahb_reset`` included. Coverage is 99.743% of lines
(777 of 779) and 99.338% of branches (300 of 302), with the same places
unreached as in release 1.5. The draw of mutants is the same as release
1.5's, and all are caught (30 of 30, 20 of 20 in control logic). These are
the figures that the sign-off command cannot give on the released RTL
while ``ahb_reset`` fails.

Own checks
----------

==========================  ======  ================================================
check                       result  figures
==========================  ======  ================================================
scan_shift                  PASS    8 chains, as in release 1.5
xprop (RTL and netlist)     PASS    no unknown control output after reset
bench_netlist               PASS    bus, latency and xtrig runs on the routed
                                    netlist
bench_slots                 OPEN    22 of 24 runs pass at 42 and 48 slots; the
                                    two ``ahb_reset`` runs fail as listed (F1)
clock_report                PASS    clk latest 5.924 ns ss, 2.171 ns ff; skew
                                    0.366 and 0.133 ns
sram_pin_slew               PASS    address and mask at most 0.047 ns (ss)
route_overflow              PASS    0 tracks handed on, 0 on a fresh route
                                    (62,453 of 62,453 nets)
floorplan_check             PASS    279 pins on the plan; 22 spare sets
exceptions                  PASS    func and shift
views_check                 PASS    read-back within 0.52 ps (ss) and 0.38 ps
                                    (ff); pins; LEF
==========================  ======  ================================================

``make bench_slots`` took 4 min 20 s with four jobs in a separate run,
and ``make ci`` runs it too. A copy of the model made wrong at seven
slots failed four of its runs, and a row in ``signoff/pending`` whose run
passes fails the check (seen with ``latency`` listed).

Not run
-------

* Coverage and mutants on the released RTL, for the reason above.
* A frame on the pins in the last disarmed cycle before an arm is
  accepted, one cycle from the specification's text (F2). It was seen on a
  throw-away bench and has no kept test.
* D7 has no guard inside the sign-off command, which builds the block at
  36 slots only. ``make bench_slots`` runs it in CI and in ``make
  signoff``.
* ``make bench_slots`` runs in the simulator's compiled mode, whose
  outcomes differ from the sign-off bench's in the ``workload`` run from
  cycle 3,241, both passing against the model (F7).
* DRC density and the SRAMs' interiors, and SRAM figures beyond their
  typical views, as in release 1.5.
