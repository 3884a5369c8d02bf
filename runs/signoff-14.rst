Release 2.0 sign-off
====================

Release 2.0 mends two faults in the bus bridge and the AHB slave that were
found against release 1.9, and lays the block out again. It was built from
a clean checkout of commit 4f5676d with an empty build folder: ``make
signoff THREADS=4 SIGNOFF_JOBS=7``, which synthesized the RTL, laid it out
to GDS, wrote the hand-off views, ran the sign-off command on
``signoff/acu.toml`` and then the project's own checks, in 112
minutes, with the release run and CI on the machine beside it. ``signoff run signoff/acu.toml --release -j 6 --out
build/signoff/acu_release`` ran beside it once the GDS existed, and took
78 minutes. The final DEF (md5 ac916ac1...) is the one that the
layout trials below ended with.

The core reset against the bridge
---------------------------------

The clk half of the bus bridge, which ``rst_n`` does not reset, took the
core's answer from three registers that ``rst_n`` clears: the done flag,
the error flag and the read word. The reset reaches them through its tree
at slightly different times, so with ``rst_n`` falling a few ns before the
edge at which the bridge takes an answer, the bridge could clear its busy
flag without toggling the acknowledge (the slave then waits until
``hresetn``, and every master on the shared HREADY with it), answer OKAY
with a cleared word, or acknowledge twice. A simulation without delays
cannot show this, and the sign-off command's crossing check does not judge
reset-domain crossings. The comment in the RTL, design review rows F1 and
I1 and run record ``signoff-11`` claimed that no bridge register samples
the reset as it falls; that held only for ``core_active``.

Two checks were written for it and run on release 1.9's RTL and
synthesized netlist first:

* ``make reset_skew`` reads registers and writes one, and at the edge E at
  which the bridge takes the answer drops ``rst_n`` 6, 3, 1 and 0.2 ns
  before E and 0.2 ns after, while each of the three registers is either
  cleared at once or held until 1 ns after E, in every combination (120
  cases). On release 1.9's RTL:

  .. code-block:: text

     FAIL PRED_VALUE read, rst_n 0.2 ns before E, done held, error flag held, read word cleared: OKAY with 0x00000000, expected 0x6b29d4c7
     reset_skew: FAIL, 48 of 120 cases

  Sixteen cases end OKAY with a cleared word, and the other 32, every
  case in which the done flag holds, end OKAY although ``rst_n`` fell
  before the bridge took the answer.
* ``make reset_crossing`` walks the netlist back from every register of the
  bridge's clk half and of the slave to the registers that start those
  paths, and fails where one of them is cleared by the core reset. On
  release 1.9's synthesized netlist:

  .. code-block:: text

     violation: u_regs.acknowledge_toggle samples u_regs.access_done (data)
     violation: u_regs.bridge_busy samples u_regs.access_done (data)
     violation: u_regs.response_data[*] samples u_regs.access_read_data[*] (data, 32 paths)
     violation: u_regs.response_data[*] samples u_regs.access_done (gate enable, 32 paths)
     violation: u_regs.response_error samples u_regs.access_done (data)
     violation: u_regs.response_error samples u_regs.access_error (data)
     reset_crossing: FAIL, 68 violations and 3 other faults, 178 registers of the bridge and bus halves, 1174 paths walked

The RTL now keeps the three registers out of the reset's reach: the
bridge reset clears the two flags, and the word, which the bridge takes
only with the done flag, has no reset. They can still take a mixed answer
when ``rst_n`` falls just before the edge that loads them, so the bridge
keeps what it took and acknowledges two cycles later, with the error flag
set when ``core_active`` shows that ``rst_n`` was already low at the edge
on which it took the answer (specification, Resets). A register read now
takes 11 hclk cycles from its address phase to its last data cycle, one
more than before, and a ``RECORD`` answer reaches the slave from R+13
where it came from R+10 (``ahb_reset``'s own lines). On this release
``make reset_skew`` gives "reset_skew: PASS, 120 cases" and ``make
reset_crossing`` "PASS, 214 registers of the bridge and bus halves, 5442
paths walked", on the synthesized and the final netlist.

The AHB slave's reset exit
--------------------------

After ``hresetn`` the slave leaves reset through a two-cycle ERROR. A
transfer addressed to it in the cycle of the first ERROR cycle, with the
bus's ready from another slave, was ignored, so its data phase met the
second ERROR cycle alone, a one-cycle ERROR, and an IDLE got ERROR. The
``ahb_reset`` run now puts a NONSEQ read, a NONSEQ write and an IDLE on the
bus in each cycle of the exit. On release 1.9's RTL it fails with nine
errors, among them:

.. code-block:: text

   bus: cycle 5 after hresetn rose has ahb_hreadyout 1 and ahb_hresp 1, expected the first ERROR cycle of the NONSEQ of cycle 4
   bus: read in cycle 4 of the AHB reset exit has the data phase E, expected eE
   bus: IDLE in cycle 3 of the AHB reset exit has the data phase eE, expected O
   bus: IDLE in cycle 4 of the AHB reset exit has the data phase E, expected O

On this release, with ``e`` and ``E`` the two ERROR cycles, ``O`` an OKAY
and ``-`` a wait:

.. code-block:: text

   ahb_reset: read -2:-----eE -1:----eE 0:---eE 1:--eE 2:-eE 3:eE 4:eE 5:---------O 6:---------O 7:---------O
   ahb_reset: IDLE -2:-----eE -1:----eE 0:---eE 1:--eE 2:-eE 3:O 4:O 5:O 6:O 7:O

A NONSEQ or SEQ addressed in the release cycle or the first ERROR cycle
now gets both ERROR cycles and is not performed, and an IDLE or BUSY gets
a zero-wait OKAY. The specification gives the exit as a table.

Review
------

The changed bridge and exit were reviewed on the requirements and the
specification alone (design review, Release 2.0 review). The review found
no case in which the two changes misbehave, but six places where the text
was missing or could be read wrongly, among them the access that a core reset
cuts before it has a result (the RTL ends it through ``core_active``, the
text did not say so) and the cycle in which either answer can come. The
specification now states them, with the cycle R+\ *k* for each kind of
access. Two rows stay open: during its reset the slave holds
``ahb_hreadyout`` low, so an IDLE parked on it waits (J6), and ``hresetn``
clears the port registers between edges (J8). The integration notes ask
for ``hresetn`` together with the masters' reset, or only while no master
addresses the block.

Layout
------

The new RTL synthesizes to 47,285 cells (release 1.9: 47,609) and 9,087
registers (9,085). Its layout took five trials, each started from the
stage that a fix changed; their rows are in the run table. The worst
setup path is in every trial the half-cycle path from the record FIFO's
read word to the entry 1 clock gate of the trace queue, which synthesis
now also names as its latest path, where release 1.9's was a spawn path.

=====  ========================================  ======  ======  ======================================
trial  change                                    setup   hold    result
=====  ========================================  ======  ======  ======================================
a      the new RTL, with the result word         +0.294  +0.037  a leaf pad put the FIFO's read clock
       on the bridge reset, and release                          0.12 ns later on the worst path
       1.9's flow
b      no leaf pad on any SRAM port              +0.688  +0.056  ``make clock_report`` fails: group
                                                                 1's microcode port 1 lies 0.261 ns
                                                                 ahead of the register mean (limit
                                                                 0.25); sign-off +0.634 / +0.072
c      an SRAM port gets a pad only when its     +0.448  +0.016  sign-off electrical fails: 1.811 ns
       pin lies 0.15 ns ahead of the mean                        at a reset bypass mux's select, at
                                                                 the end of the ``test_mode`` net
d      repair sees the ``test_mode`` net         +0.404  +0.061  sign-off electrical fails: 102.8 fF
                                                                 on a 102.5 fF limit at
                                                                 ``probe_data[17]``'s delay cell
e      the ECO stage reads sign-off's            +0.400  +0.052  sign-off's timing and electrical
       extraction                                                checks pass
=====  ========================================  ======  ======  ======================================

Setup and hold are the flow's, at the end of the ECO stage. The causes:

* Trial a. The leaf balancing of the clock tree put a clkbuf_2 ahead of
  the FIFO's read-port buffer. An SRAM's read data leaves after the
  falling edge and has half a cycle to its registers, so the pad went
  straight off that path. SRAM port drivers are now padded only when
  their pin comes more than 0.15 ns ahead of the register mean, against
  the 0.25 ns that ``make clock_report`` allows; four of 18 were padded.
* Trial c. ``test_mode`` is held by case analysis, and the timer gives a
  held net no slew, so repair never buffered its 2.4 mm run from the west
  edge to the three reset bypass muxes (the flow read 1.24 ns there,
  sign-off 1.82). The global-route and ECO repairs now run with the port
  free. Release 1.9's layout has the same single buffer on that net and
  passed by the draw of its routes.
* Trial d. The router's own extraction read a third less load than
  sign-off's OpenROAD extraction on the 560 um wire from
  ``probe_data[17]``'s input buffer, which hold repair had made a
  dlygate4sd1_1 (70 against 101 fF, the couplings to its neighbours). A
  second design repair after hold repair on the router's extraction saw
  nothing and left the DEF unchanged; a last round that repaired load on
  OpenROAD's extraction alone made the cell a buf_2 again, and hold then
  missed by 0.033 ns. The ECO stage now reads the block as sign-off does
  in every round, extracted by OpenROAD from a DEF, so that hold repair
  chooses its cells against the load that sign-off reads.

The setup slack is about 0.2 ns below release 1.9's on the same path.
Between trials b and c only the clock tree's pads changed, and the path's
slack moved by 0.24 ns with the placement and routes around it; its
synthesized logic is also new (an a22o_1 and an and4_4 take 1.1 ns of
it). No trial reached release 1.9's figure with every check passing, and
no further draw was tried.

Results
-------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 496 s
   PASS  coverage     3 of 3 items passed, 692 s
   PASS  mutants      2 of 2 items passed, 1891 s
   PASS  lvs          11 of 11 items passed, 2284 s
   PASS  drc          3 of 3 items passed, 4533 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acu: 31 passed; not applicable: frozen, rebuilt, levels

* The sign-off command gave SIGNOFF PASS with 31 checks in both runs, and
  the release run's report has ``release`` true. ``signoff lock`` passed.
  The lines above are the release run's.
* ``make signoff`` then ran the own checks. Every one passed but one:

  .. code-block:: text

     fresh_route: overflow 1 tracks in a fresh global route of 11_eco.odb (63609 of 63609 signal nets)
     global_route: overflow 0 tracks, 0 antenna violations
     route_overflow: FAIL, 0 tracks handed on, 1 on a fresh route
     own checks failed: route_overflow
     signoff: failed: own_checks

  The one track is a single met2 gcell at 3636 to 3643 um by 214 to
  221 um, among the merge compares of a group, with 12 tracks used of 12.
  The route that the flow hands on has no overflow and detailed routing
  is clean. Trials b and d, whose ECO stages still read the router's
  extraction, have none on a fresh route (trial d has the same placement,
  clock tree and routes up to the ECO stage), so the new ECO stage's
  changes are the cause. The two ECO results differ in 29 cells, none of
  them within 100 um of that gcell, so the fresh route moved other nets
  through it; which change did that was not traced, and no layout run was
  made for it. The item stands in ``signoff/pending``, and the
  release is not signed off in full.
* Own checks that passed: ``scan_shift`` (8 chains, 90 and 1,285 or
  1,286 flops), ``xprop`` (RTL and final netlist), ``reset_skew`` (120
  cases), ``bench_netlist`` (bus, latency, xtrig), ``bench_slots`` (36
  runs at 6, 7 and 8 slots a group), ``bench_compare`` (12 runs),
  ``clock_report`` (latest register 5.935 ns at ss and 2.187 ns at ff,
  skew 0.384 and 0.133 ns, SRAM clock pins -0.194 to +0.013 ns from the
  register mean), ``sram_pin_slew`` (address and mask pins at most
  0.047 ns), ``floorplan_check`` (279 pins on the plan, spares in every
  region), ``exceptions``, ``reset_crossing`` (214 registers, 5,442
  paths) and ``views_check`` (590 port paths within 0.44 ps at ss and
  0.58 ps at ff).
* ``make reset_cut`` on the release build: ``rst_n`` must fall 8.375 ns
  ahead of the edge, at group 4's port 0 clock gate.
* ``make power_peak`` on the release build (with ``POWER_SPEF`` set to the
  ECO stage's last extraction, the default of the later commit cc7884c):
  workload 76.899 mW, ``stall`` sweep 105.062 mW (release 1.8 and 1.9:
  79.076 and 107.110 mW).
* The bench's twelve runs took 51.5 s in the release run and 60.9 s in
  ``make signoff``, over the advised 40 s; ``stall`` took 30.2 and 35.7 s
  of them and ``ahb_reset`` 9.4 and 9.7 s. Both sign-off runs and CI
  shared the machine then. Release 1.9's runs took 30.1 and 32.8 s with
  one sign-off run beside the other.
* Coverage 99.746% of lines and 99.355% of branches, mutants 30 of 30 and
  20 of 20, gatesim 24 of 24, faults 2 of 2, goals 6 of 6 (power
  77.10 mW against 85), record 18 of 18 after the figures were recorded
  with ``--record`` on a working build of the same layout (DEF md5
  ac916ac1 in both; that run also gave SIGNOFF PASS).
* CI: ``.ci/run`` on a fresh clone of 4f5676d with an empty HOME passed
  in 23 minutes, with both sign-off runs on the machine; the landing
  checks include ``make reset_skew`` and ``make reset_crossing`` now.

Before and after
----------------

=====================================  ============  ============
figure                                 signoff-13    signoff-14
                                       (1.9)         (2.0)
=====================================  ============  ============
sign-off verdict                       PASS          PASS
release run                            PASS          PASS
bench runs passing                     12 of 12      12 of 12
``make reset_skew`` cases passing      72 of 120     120 of 120
                                       (1.9's RTL)
``make reset_crossing``                68            0
                                       violations
register read, hclk cycles             10            11
setup slack, ss (ns)                   +0.623        +0.402
hold slack, ff (ns)                    +0.084        +0.067
recovery / removal, core tree (ns)     +8.104 /      +8.365 /
                                       +0.788        +0.682
``rst_n`` lead for a microcode         8.63          8.375
write (ns)
synthesized cells (``synth_cells``)    47,609        47,285
registers                              9,085         9,087
placed cells                           62,996        63,367
cell area (um2)                        707,721       694,472
core reset pins                        8,166         8,132
excepted endpoints                     16,792        16,732
power, workload (mW)                   78.90         77.10
clock power, sign-off's group (mW)     17.56         16.47
workload length (ns) / energy (nJ)     83,621 /      87,921 /
                                       6,598         6,779
coverage, lines and branches (%)       99.743,       99.746,
                                       99.338        99.355
mutants caught                         30/30,        30/30,
                                       20/20         20/20
final DEF md5                          2e8e36bb      ac916ac1
=====================================  ============  ============

The release 1.9 power groups, workload length and energy come from
``signoff run signoff/acu.toml --only power`` on a build of release 1.9
made in this release's working session (its DEF has the release's md5,
and it repeats 78.901 mW); run ``signoff-13`` did not print them. The
``rst_n`` lead of release 1.9 was read on the router's extraction, that
of release 2.0 on sign-off's, since the ECO stage now leaves that one.

Not run or not checked
----------------------

* ``make reset_skew`` emulates the clear on the RTL only, for register
  accesses, and freezes a late register at its value where silicon would
  still load its input at the edge. A split inside the bridge's own
  registers cannot be emulated this way; ``make reset_crossing`` shows
  that its cause, a bridge register that samples a register the reset
  clears, is absent, and judges structure only.
* The exit rounds raise ``hresetn`` at one hclk phase, so the case of
  the synchronizer taking the rise an edge late is not simulated, and no
  SEQ or BUSY transfer is driven. Only those rounds take the bus's ready
  from the slave that owns the data phase.
* Design review J6 and J8 (the slave in its reset against AHB-Lite's
  rules) have no RTL change and no test.
* The timing models were not compared with the netlist again (``make
  views_model``); ``make views_check`` compared the views with sign-off.
* The setup slack stays 0.2 ns below release 1.9's. No further layout
  trial was made for it.
* As before: DRC density and the SRAMs' interiors are not checked, and
  every SRAM figure rests on typical views.
