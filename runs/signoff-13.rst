Release 1.9 sign-off
====================

Release 1.9 keeps the RTL and the layout flow of release 1.8 and changes
the testbench: the random draws are fixed so that both simulators give the
same runs, a comparison holds them to that, and kept tests cover design
review F2, G1 and G2 and the rows that the review of the new tests found
(I1 to I5). It was built from a clean checkout of commit 12831e9 with an
empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=7``, which
synthesized the RTL, laid it out to GDS, wrote the hand-off views, ran the
sign-off command on ``signoff/acu.toml`` and then the project's own
checks, in 44 minutes. ``signoff run signoff/acu.toml --release -j 6
--out build/signoff/acu_release`` ran beside it once the GDS existed, and
took 35 minutes.

The final DEF has the same content as release 1.8's (md5 2e8e36bb...),
as the unchanged RTL and flow require.

Draw order and the second simulator
-----------------------------------

Until release 1.8 the testbench drew a random frame as the concatenation
of four calls that each change the generator's state, and six calls in
the tests took two draws as arguments of one call. The language leaves
the order of such operands open, and the sign-off bench's simulator took
them in another order than the compiled mode that ``make bench_slots``
runs (design review F7), so the two gave the block different frames. Every
draw is now a statement of its own. The repeated cuts of the
``ahb_reset`` run are counted in a loop of their own, since the sign-off
bench's simulator lost an increment made just ahead of a ``continue``.

Each run now prints every word that moves on the trace stream and every
change of ``xtrig_out`` with its cycle. ``make bench_slots`` also builds the
block at 36 slots, and ``make bench_compare`` holds those twelve runs to the
sign-off bench's runs, bench line by bench line, in ``make ci`` and ``make
signoff``. It fails on the first difference in a run, on a missing run
and on a run without its last ``BENCH`` line, which was seen on a copy of
the logs with one run removed and one cut short. On release 1.8's
testbench (commit 00566f9's ``tb/`` and ``model/`` in a copy of this
release) it fails in five runs:

.. code-block:: text

   bench_compare: test=workload: FAIL, bench line 3 differs
     sign-off bench: workload: 600 frames in 2396 cycles, 2393 records, 2394 words on the trace
     compiled mode:  workload: 600 frames in 2396 cycles, 2396 records, 2397 words on the trace
   bench_compare: test=reset: FAIL, bench line 4 differs
   bench_compare: test=ahb_reset: FAIL, bench line 2 differs
     sign-off bench: ... 13.53 new ERROR 13.53 new ERROR; 0 cuts repeated after W moved
     compiled mode:  ... 13.53 new ERROR 13.53 new ERROR; 1 cuts repeated after W moved
   bench_compare: test=random,seed=1: FAIL, bench line 2 differs
   bench_compare: test=random,seed=2: FAIL, bench line 2 differs
   bench_compare: FAIL, 5 of 12 runs differ or are missing

On this release's testbench all twelve runs give the same lines. The
count that the sign-off bench's simulator printed as 0 in ``ahb_reset``
is now the same in both, so no line is left out.

While the new cases were written, the comparison found a third
difference. The AHB reset points of the ``ahb_reset`` run worked out the
next clk edge as ``2 * $realtime - previous``, which the sign-off bench's
simulator takes with ``$realtime`` in whole nanoseconds, so one round put
``hresetn`` 12 ns later there than in the compiled mode, and the trace
words after it came three cycles apart. The bench now takes the edge times
from its clock process. The tool notes give the smallest case
(``tests/cases/realtime_product.sv``).

New cases
---------

Each case was run on a copy of the released RTL with the behaviour that it
checks removed, with the final testbench, through the sign-off bench
(``signoff run --only bench``). The line is the first error of the new
case in that run:

===============  =========================================  ===========================================
case             copy of the RTL                            failing line
===============  =========================================  ===========================================
F2, arm          ``acu_probe``: the frame is taken on the   ``xtrig``: trace: unexpected pass record of
                 armed state of its own cycle               assertion 31, start time 0x010000c9
F2, disarm       ``acu_probe``: armed one cycle longer at   ``xtrig``: bus: 0x0008 reads 0x0000000a,
                 the disarm                                 expected 0x00000009
F2, history      ``acu_report``: the history writes a       ``xtrig``: bus: 0x0014 reads 0x00000008,
                 frame whose E+4 is disarmed                expected 0x00000007
G1, registers    ``acu_regs``: ``UCODE_SELECT`` without     ``ahb_reset``: bus: 0x0010 reads 0x00000005,
                 its reset                                  expected 0x00000000
G1, reads        ``acu_regs``: a read that meets the core   ``ahb_reset``: read of 0x1220 with rst_n in
                 in reset ends OKAY                         R-2 ended OKAY with 0x00000003
G1, microcode    ``acu_regs``: ``core_running`` taken out   ``ahb_reset``: microcode word 109 reads new
                 of the microcode request                   in copies 0 to 5 after rst_n 20.00 ns ahead
I1               ``acu_regs``: the bridge's response        ``ahb_reset``: read of 0x1348 with rst_n in
                 register reset by ``rst_n``                R+5 ended OKAY with 0x00000000
G2               ``acu``: the bridge's reset six clk        ``ahb_reset``: STATUS reads 0x00220000
                 flops deep, so a cleared toggle comes      after hresetn in R+2, expected 0x00230000
                 first and the read is repeated
G2, time word    ``acu_report``: a made time word takes     ``ahb_reset``: STATUS reads 0x00020000
                 a word out while the trace is enabled      after hresetn in R+0 against a time word
I2               ``acu_report``: a stored time word read    ``ahb_reset``: STATUS reads 0x00020000
                 by the bus stays in the FIFO               after hresetn in R+0 against a stored time
                                                            word, expected 0x00010000
===============  =========================================  ===========================================

On the F2 history, G1 microcode and G2 copies an older case fails too
(the disarm after a failing step, the release 1.6 microcode points, and
the ``hresetn`` cuts of a microcode write). Every copy passes the other runs except the G2 time-word copy,
which also fails ``stall``, ``timewords`` and both ``random`` runs.

No new case showed the RTL wrong against the specification. Two showed
the specification silent where the block has a rule, and the text now
gives it: a disarm abandons the frames whose E+4 is disarmed, which the
history then leaves out (I4), and ``RECORD`` receives a word when the core
performs the read, so a time word that an AHB reset cuts counts as
received (I2). The model needed no change. It works at frame level, so at
an aligned disarm the bench sets its history back, as the older disarm
cases already did.

The arm and disarm rounds first failed at 42 and 48 slots, where an
aligned write's landing moved by a cycle inside a round. Each half of the
clk period is rounded to the picosecond, so the applied period is
13.334 ns and the clocks drift by 2 ps every 40 ns, and the landing moves
where the drift takes an ``hclk`` edge past a ``clk`` edge. Each round now
measures the landing ahead of its arm and its disarm, and waits first
where such a crossing could come within the next 0.6 ns of drift.

Results
-------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 473 s
   PASS  mutants      2 of 2 items passed, 1376 s
   PASS  gatesim      24 of 24 items passed, 1516 s
   PASS  faults       2 of 2 items passed, 94 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acu: 31 passed; not applicable: frozen, rebuilt, levels

* ``make signoff``: "SIGNOFF PASS acu: 31 passed; not applicable: frozen,
  rebuilt, levels", then "own checks passed: scan_shift xprop
  bench_netlist bench_slots bench_compare clock_report sram_pin_slew
  route_overflow floorplan_check exceptions views_check" and "signoff:
  the sign-off command and every own check passed". The lines above are
  the release run's.
* The release run: SIGNOFF PASS with ``release`` true in its report.
  ``signoff/pending`` is empty, and the lock check passed.
* The bench's twelve runs took 32.8 s in ``make signoff`` and
  30.1 s in the release run, where the two ran side by side
  (release 1.8: 26.5 and 31.8 s). ``stall`` took 20.3 and 19.1 s of them.
* Coverage 99.743% of lines and 99.338% of branches, mutants 30 of 30
  and 20 of 20, gatesim 24 of 24, faults 2 of 2, goals 6 of 6 (power
  78.901 mW against 85), record 18 of 18. ``signoff lock`` passed.
* ``make bench_slots``: 36 of 36 runs pass at 36, 42 and 48 slots, the
  ``merge`` run's D7 case among them. ``make bench_compare``: 12 of 12.
* CI: ``.ci/run`` on a fresh clone of 39b2135 passed in 10.7 minutes
  with an empty HOME, ``make bench_slots`` and ``make bench_compare``
  included.
* ``make power_peak`` on this release's build: workload 79.076 mW, stall
  107.110 mW, as release 1.8's. The four-state simulator that it runs took
  the draws in order before, so its stimulus did not change.

Power
-----

The workload's power was recorded with ``signoff run signoff/acu.toml
--record -j 6`` on a working build of the same layout (DEF md5 2e8e36bb)
with this release's workload (commit fcf925f's testbench, whose
``workload`` run is the same as the release's). Only ``power_mw`` moved:
78.8828 to 78.9012 mW. The clock's share, read on both builds with the
same script (OpenROAD's ``report_power`` with sign-off's activity, the
typical parasitics and the ``func`` clocks), is 18.865 mW on release 1.8
and 18.874 mW on release 1.9. Run ``signoff-12`` gave 17.6 mW for release
1.8 from a working session whose settings were not kept, so the two
figures are not comparable.

Before and after
----------------

=====================================  ===========  ===========
figure                                 signoff-12   signoff-13
                                       (1.8)        (1.9)
=====================================  ===========  ===========
sign-off verdict                       PASS         PASS
release run                            PASS         PASS
bench runs passing                     12 of 12     12 of 12
compiled-mode runs passing             24 of 24     36 of 36
                                       (42, 48)     (36, 42, 48)
runs alike in both simulators          7 of 12      12 of 12
coverage, lines and branches (%)       99.743,      99.743,
                                       99.338       99.338
mutants caught                         30/30,       30/30,
                                       20/20        20/20
setup slack, ss (ns)                   +0.623       +0.623
hold slack, ff (ns)                    +0.084       +0.084
final DEF md5                          2e8e36bb     2e8e36bb
power, workload (mW)                   78.883       78.901
clock power by one script (mW)         18.865       18.874
bench, release run (s)                 31.8         30.1
=====================================  ===========  ===========

Not run or not checked
----------------------

* The design review's list of what is still not tested
  (``doc/design_review.rst``, Release 1.9 review).
* The mutant copies were run through the sign-off bench only, not at 42
  or 48 slots and not on netlists.
* The new cases ran on one seed in the sign-off bench. The ``xtrig`` and
  ``ahb_reset`` runs also passed with seeds 2 to 7 and 2 to 5 in working
  runs.
* Only the RTL and the layout of release 1.8 were signed off again; no
  layout figure was expected to move, and none is judged here beyond the
  sign-off command's own checks.
