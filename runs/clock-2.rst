Clock skew and hold growth of release 1.3
=========================================

Release 1.3 reached the budget for the latest clk register (5.873 ns at
ss against 6.3 ns), but its skew grew to 0.639 ns at ss against release
1.2's 0.446 ns, and hold repair added 142 buffers against 25. We traced
both on the release database (run ``signoff-7``) and rebuilt the tree.
The rebuild of commit f5381fb with ``THREADS=4`` and ``ROUTE_THREADS=4``
gives the release figures exactly, and it serves as the before column.

Cause of the skew
-----------------

Both ends of the spread are gated registers at the same depth of the hub
tree (five buffers below the trunk). The earliest is
``u_threads.u_alloc.g_counter[11].count[12]`` (5.234 ns), whose counter
gate drives its 16 registers within 67 um through one buffer. The latest
is ``u_threads.g_group[3].u_group.key_data[0][4]`` (5.873 ns), behind
group 3's key gate, whose 28 registers span 547 um of the core's height
and get two buffer levels.

The skew was already 0.472 ns at the tree stage, before any repair, and
routing added 0.17 ns. The tree builder's own report gave 477 ps for the
hub tree. Its leaves shared one arrival between sinks that needed
different ones:

* With the 0.5 ns slew aim the hub leaves drove up to 45 loads, and the
  edges at the clock pins of the gates reached 0.6 ns. The delay of a
  sdlclkp_4 grows by about 0.5 ns per ns of slew at its clock pin, and it
  ranged from 0.33 to 0.79 ns over the gates.
* One leaf at x 1673, y 238 um drove 25 gates (counter and configuration
  gates) with a 0.58 ns edge. Their branches ended between 4.952 and
  5.277 ns, and three further buffers on the same net carried other
  counter gates and ungated registers up to 5.42 ns. That one net held
  the whole 0.47 ns.
* The insertion delay behind a gate ran from 0.33 to 1.53 ns. The deep
  branches belong to copies that the 500 um rule along the strip left
  spanning the full height of the core, such as the slot place gates (35
  registers over 450 by 400 um), with three levels behind the gate.

We changed one factor at a time on the release placement and measured at
the tree stage, with estimated wires, before repair:

====================================================  ==========  ==========
tree                                                  skew ss     latest ss
====================================================  ==========  ==========
release 1.3                                           0.472       5.424
no slew aim on the hub tree                           0.320       6.503
trunk ends at the pin's height (no turn)              0.459       5.829
hub sink clusters of 8 in place of 24                 0.487       5.554
skew bound of 0.6 ns on the hub tree                  0.744       5.893
ungated registers behind branch buffers of their own  0.559       5.862
gate copies within 250 um in both directions          0.730       6.234
0.3 ns slew limit at the hub tree's sinks             0.291       5.999
gate copies within 400 um in both directions          0.504       5.426
limit and copies within 400 um (kept)                 0.283       5.559
limit and copies within 350 um                        0.355       5.534
limit and copies within 250 um                        0.257       6.674
====================================================  ==========  ==========

The slew aim made the difference. Without it the skew falls to 0.32 ns,
but the tree is 1.1 ns later, which is why release 1.3 took the aim. The
turn of the trunk moves the whole tree (0.4 ns earlier) and leaves the
skew alone. Smaller sink clusters and a looser skew bound do not help,
and the tree builder's repair of a standing tree changed no cell. The
placement of release 1.3 made the tree without the aim too late, so it
is the cause behind the aim. The gate copies cause no skew of their own,
but once the sinks have sharp edges their deepest branches set the latest
register. A copy span of 250 um gave 579 gates to balance and a hub tree
of 12 to 16 levels.

Hold buffers
------------

Of the 142 hold buffers, 9 sit on input-port paths (8 at probe_data D
pins and one at a port buffer). The other 133 lie between registers of
two different clock gates, with the capture register clocked 0.025 to
0.187 ns later than the launch register at ff (0.111 ns on average).
106 of them pad scan data pins, where a chain passes from one gate's
registers to a neighbour's, and 30 pad D pins, 24 of them between the
probe's frame gate and the spawn unit's newest gate. None sits between
registers of one gate. They follow the skew between neighbouring gates,
which the shared hub leaves above set.

Fix
---

* The hub and hclk trees keep the 0.5 ns aim, and their sinks get a
  0.3 ns slew limit, so the leaves aim at 0.24 ns while the levels above
  keep the long stages (tool settings, commit f72e6cf).
* Each clock gate is split into copies whose registers lie within 400 um
  of each other in both directions, by halving the longer side of the
  registers' box until it fits (``flow/cts.tcl``, commit 13a1f75). The
  spans follow the placed registers, found by query, so the next
  placement gets its own copies. The layout has 103 copies against 76.

The limit alone made the tree 0.57 ns later at the tree stage, because
the deep gated branches then decided the latest register. The 2-D copies
take those branches down a level and win back 0.44 ns.

Results
-------

Routed layouts after the ECO stage, extracted with the kit's largest and
smallest rules (``make clock_report``). The after column is the build of
commit 13a1f75 with ``THREADS=4 ROUTE_THREADS=4``::

    clock corner  sinks  min (ns) mean (ns)  max (ns)     skew    macros     slew
    clk   slow    9063     5.510     5.743     5.971    0.461    -0.101    0.574
    clk   fast    9063     2.005     2.091     2.170    0.165    -0.025    0.261
    hclk  slow      93     1.640     1.662     1.690    0.050              0.286
    hclk  fast      93     0.592     0.605     0.615    0.023              0.141
    CLOCK PASS

========================================  ===========  ==========
figure                                    release 1.3  clock-2
========================================  ===========  ==========
clk skew, ss                              0.639        0.461
clk skew, ff                              0.227        0.165
latest clk register, ss                   5.873        5.971
earliest clk register, ss                 5.234        5.510
latest clk register, ff                   2.133        2.170
earliest clk register, ff                 1.906        2.005
largest slew on the clk tree, ss          0.685        0.574
largest slew on the clk tree, ff          0.326        0.261
hclk skew, ss                             0.025        0.050
hold buffers                              142          77
clock gate copies                         76           103
clk setup WNS, flow, ss                   +0.402       +0.542
hold WNS, flow, ff                        +0.053       +0.058
setup WNS, sign-off, ss                   +0.368       +0.536
hold WNS, sign-off, ff                    +0.074       +0.074
global-route overflow (tracks)            5            5
router violations                         0            0
========================================  ===========  ==========

The latest register now lies 0.33 ns inside the ss budget and 0.43 ns
inside the ff budget. The skew at ss grew from 0.281 ns at the tree stage
to 0.461 ns after routing. The trunk takes 0.15 ns of that growth, common
to every register, and the branches below the hub 0.02 to 0.30 ns each.

Of the 77 hold buffers, 21 lie between registers, 4 of them on scan data
pins, with at most 0.088 ns between launch and capture at ff. The other
56 sit on input-port paths, 53 of them at the D pins of the probe's
input registers. At the tree stage the register behind probe_data[96]
received clk 0.149 ns after the register that the port budgets are
measured from (ff), against 0.119 ns, so the flow's 0.06 ns port margin
wants more delay there (hold WNS at the tree stage -0.233 against
-0.143 ns). Release 1.3 met part of that by turning port buffers into
delay cells (``input11786`` behind probe_data[96] became a
dlygate4sd3_1), which the count leaves out. This layout adds delay cells
behind them instead.

Release 1.4 layout
------------------

The same rules on the new RTL's placement (spawn reads by number, the
merge compares alone padded, the pin plan), in the working build whose
final DEF the release run repeats, at the flow's default thread counts::

    clock corner  sinks  min (ns) mean (ns)  max (ns)     skew    macros     slew
    clk   slow    9063     5.486     5.714     5.903    0.417    -0.105    0.473
    clk   fast    9063     2.001     2.093     2.161    0.160    -0.027    0.222
    hclk  slow      93     1.637     1.658     1.684    0.047              0.220
    hclk  fast      93     0.588     0.605     0.612    0.025              0.109

The skew at ss is 0.417 ns, 0.08 ns inside the 0.50 ns aim, and the
latest register comes at 5.903 ns (ss) and 2.161 ns (ff) against the
budget of 6.3 and 2.6 ns. It sits behind a copy of a slot's placement
gate in group 1, after the trunk, nine levels of the hub tree and the
gate. The layout has 115 gate copies and 134 hold buffers, 114 of them on
input-port paths (``growth-1.rst``).

Power of the tree
-----------------

The sharper tree costs power. Sign-off's workload estimate of the release
1.4 layout is 105.3 mW, against 102.2 mW in release 1.3; the SRAMs take
78.0 mW of both. Its clock power is 12.1 mW against 9.0 mW, and the hub
tree alone (trunk and hub buffers) 8.7 mW against 5.8 mW: 461
buffers against 231, of which 169 against 34 sit above the leaves. The
rest of the logic moved by less than 0.2 mW.

Each of the ten trees below was laid out from the floorplan to the ECO
stage on the release 1.4 netlist. Its hub tree power is an estimate: the
power of the hub buffers at ss with their clock activity, in a working
script, scaled by 1.20, the ratio of sign-off's figure to that estimate on
both the release 1.3 and the release 1.4 layout. The total adds the rest
of the logic and the SRAMs of release 1.4.

=====================================  ==========  =========  ========  ========  ========
hub tree                               skew, ss    latest,    hub       total     overflow
                                       (ns)        ss (ns)    (mW)      (mW)      (tracks)
=====================================  ==========  =========  ========  ========  ========
0.3 ns at the sinks (release 1.4)      0.417       5.903      8.7       105.3     0
0.35 ns at the sinks                   0.456       6.277      6.9       103.4     3
0.40 ns at the sinks                   0.505       6.691      7.7       104.2     3
0.45 ns at the sinks                   0.672       6.325      6.1       102.6     2
0.3 ns and a 0.30 ns skew bound        0.469       5.789      6.7       103.3     2
0.3 ns and a 0.40 ns skew bound        0.488       5.768      6.7       103.2     2
0.3 ns and a 0.50 ns skew bound        0.737       5.772      6.6       103.1     3
0.3 ns with clkbuf_4 allowed           0.369       5.892      8.6       105.2     2
release 1.3's settings                 0.532       5.926      5.9       102.4     2
the same with clkbuf_4 allowed         0.704       6.263      5.7       102.2     2
=====================================  ==========  =========  ========  ========  ========

None of these trees keeps both the skew aim of 0.50 ns and release 1.3's
power, and only the kept one ends global routing without overflow. The
release keeps the 0.3 ns tree, and the power aim stays open in
``signoff/pending``. The balancing buffers above the leaves are the part
to work on next: a looser skew bound took 186 buffers out of the hub
tree for 2.0 mW, and bounds of 0.40 and 0.50 ns took out no more.

Not checked
-----------

* Sign-off ran only its slack, electrical, clocks and corners groups on
  this layout (all passed). The full run, the equivalence of the routed
  netlist with its new gate copies and the bench on the routed netlist
  were not run.
* No second placement was tried. The rules follow the placement, but the
  figures rest on this one, and with 0.04 ns left to the 0.50 ns aim the
  next placement may need more margin. The growth from the tree stage to
  routing is the next lever, and it is not traced further.
* The gated trees still use cells that the tree builder picks outside its
  cell list: 1,851 buf_16, 58 buf_8 and 25 buf_12, against 1,919 buf_16,
  27 buf_8 and 3 clkbuf_1 in release 1.3. Only the trunk and the hub tree
  are clkbuf_8 and clkbuf_16.
* The figures of the section before rest on the release 1.3 placement
  only; the release 1.4 layout is the second placement, above.
