Planned clk distribution
========================

Release 1.7's hub tree followed the placer's draw. Of five placer seeds
only seed 3 kept the 6.3 ns insertion budget and a handed-on route without
overflow (``clock-4.rst``). This record gives the cause, found on the
release 1.7 netlist at the clock-tree stage, the planned distribution
that replaces the tree builder's hub tree, and the five seeds run on the
committed flow.

Diagnosis
---------

The tree builder clusters the hub net's sinks and then joins the clusters
into a tree of its own shape. Its sinks are the 460 clock gates and gate
copies (18 of them the SRAM port gates) and the 699 ungated registers,
over about 3.0 by 0.72 mm of the strip. A walk of the tree at the
clock-tree stage (``make clock_picture``) gives on seeds 3 and 5:

====================================  ===============  ===============
                                      seed 3           seed 5
====================================  ===============  ===============
hub tree cells                        278              309
buffers on levels 1 to 6              1, 2, 4, 9,      1, 2, 3, 3,
                                      21, 38           3, 7
cells with one buffer below them      33               39
levels from the root to a gate        6 to 9           9 to 12
levels from the root to a register    8 to 10          11 to 13
builder's latency from the hub (ps)   3,175 to 3,507   3,861 to 4,183
====================================  ===============  ===============

* **Levels that carry no branch.** On seed 5 levels 3 to 5 hold three
  cells each, and on levels 3 and 4 each drives one buffer only. On level
  7, 16 of 17 cells drive one buffer. The builder gives every level
  of its topology a cell, also where a branch has a single child, so a
  sparse part of the sink set costs whole stages on every path through
  it. Its log says so in two lines: ``-distance_between_buffers is not
  kept ... Cells stand up to 853 um apart`` and ``The tree is deep. Paths
  lose less if cells that lie far apart are joined in twos to fours``.
* **The turn back west.** The branch points lie at the centres of their
  sinks, weighted by count, not at the centres of regions. East of the hub
  the sinks crowd at x 2,400 to 2,900 um, so the east half's branch point stood at x 2,777 and its
  western child's at x 2,596, back west. On seed 5 the latest branch ran
  2,362, 2,577, 2,777, 2,596, 2,598 (a level without a move, 0.34 ns),
  2,833, 2,862, 2,821, 3,093, 3,042 um to a gate at x 3,240 um: about
  2.0 mm of path for 0.9 mm of distance, nine cells deep.
* **The gate copies set the clusters.** Each copy sits at the centre of
  its registers, and the ungated registers sit where the placer put the
  hub logic. The clusters of up to 24 sinks within 120 um therefore form
  round the placer's dense knots, and their number and centres, and so the
  tree's shape above them, change with the draw.

The pictures show the two trees, each edge coloured by its level:

.. image:: clock-5-seed3-before.png
.. image:: clock-5-seed5-before.png

Plan
----

The distribution from the hub to the clock gates is now planned and
placed by the clock-tree script, and the tree builder only makes the
local trees below it. The specification's section on clock insertion
delay gives the structure and its budget:

* an H-tree of clkbuf_16 over the box of the hub's sinks, centred on the
  hub, two halvings along the strip and then two in both directions, up to
  64 taps of about 190 by 180 um;
* a driver of its own for every arm at its branch point, and a repeater
  halfway along each of the two first arms, so that a path from the hub
  to any tap passes six clkbuf_16 and about 1.7 mm of wire;
* the cells fixed and kept out of repair, the arms of the first two levels
  on the trunk's double rule;
* balance after the local trees: clkbuf_16 pads at the taps, until each
  tap's midway arrival lies within half a stage of the latest tap's, and
  clkbuf_2 pads at the inputs of leaf drivers whose latest register comes
  more than 0.25 ns ahead of the block's latest register.

The trunk, the gate copies within 400 um, the SRAM port gates beside their
macros and the 0.3 ns edge at the gates' clock pins stay as in release
1.7. The diagnosis gave no reason to change them. Copies within 200 um
were tried and took the latest register 0.09 ns earlier at the clock-tree
stage, with 0.07 ns more skew, so they were not kept.

The release layout's tree (seed 3) has 87 arm cells and 63 taps, 133
clkbuf_16 pads at taps and 535 clkbuf_2 pads at leaf drivers. The tap
balance took six rounds, from taps centred 4.36 to 5.60 ns against the
reference of 5.54 ns to 5.43 to 5.64 ns, and the leaf step three. In the
picture the pads count as levels, so the sinks lie at levels 7 to 14:

.. image:: clock-5-release.png

Seeds
-----

The release's seed was named as 3 before these runs. Each run is the
committed flow at commit b846df5, changed in nothing but ``PLACE_SEED``,
from synthesis to the ECO stage at four threads (``make eco THREADS=4
PLACE_SEED=n LAYOUT_DIR=build/seed-n``), then ``make clock_report`` and
``make route_overflow``. Latest register, skew and clock-pin slew are
``make clock_report``'s; setup and hold are the ECO stage's own.

======  =========  =========  ======  ======  =====  =======  =====  ======  ======
seed    latest     latest     skew,   skew,   slew,  handed   fresh  setup,  hold,
        ss (ns)    ff (ns)    ss      ff      ss     on       route  ss      ff
======  =========  =========  ======  ======  =====  =======  =====  ======  ======
3       5.973      2.210      0.351   0.143   0.381  0        0      +0.602  +0.050
1       6.050      2.235      0.359   0.134   0.436  0        0      +0.413  +0.027
4       5.952      2.193      0.364   0.135   0.373  0        0      +0.713  +0.056
5       5.773      2.134      0.368   0.142   0.403  0        0      +0.571  +0.052
6       5.855      2.173      0.307   0.131   0.368  0        0      +0.606  +0.065
======  =========  =========  ======  ======  =====  =======  =====  ======  ======

Every seed meets the insertion budgets of 6.3 and 2.6 ns, the skew aim of
0.5 ns at both corners, which ``make clock_report`` now holds, and leaves
no overflow either in the route that the flow hands on or in a fresh
global route of the final placement. No seed misses. The latest register
lies within 0.28 ns across the seeds, against 1.06 ns for release 1.7's
hub tree on the same seeds (``clock-4.rst``: 5.854 to 6.912 ns), and the
skew within 0.06 ns, against 0.15 ns. Slew is the largest edge at any pin
of the clk tree at ss (limit 0.75 ns). Each run took 129 to 152 s.

Setup and hold are the flow's own and follow the draw as before: seed 1's
worst setup path is 0.19 ns below seed 3's. Its hold of +0.027 ns at ff is
the flow's margin after repair, which sign-off reads a few tens of ps
better (``signoff-12.rst``); the seeds other than 3 were not signed off.

What failed
-----------

Each of these was a working copy of the flow, judged at the clock-tree
stage on seed 3's placement or from synthesis to the ECO stage on the
seeds named.

* **One buffer at each branch point.** The first H-tree drove both arms
  of a level from one clkbuf_16, the first level's 1.5 mm from the hub
  buffer. After routing those two stages took 0.69 and 0.74 ns at ss, and
  the latest register came at 6.48 ns. Each arm now has its own driver,
  and the first level a repeater.
* **Stages that follow the box.** With repeaters every 400 um, seed 1's
  wider box (3.23 mm) gave the first arms a third stage, and its latest
  register came at 6.52 ns. The stage count of each level is now fixed,
  and the stages stretch with the box.
* **Tap balance alone.** Skew came to 0.53 and 0.54 ns on seeds 5 and 1,
  from branches inside a tap that the tree builder left up to 0.41 ns
  apart. The leaf-driver step was added. Padding every leaf driver to the
  block's latest register took 0.41 to 0.29 ns of skew at the clock-tree
  stage but took 2,274 pads. The 0.25 ns window took 403 to 1,202 on the
  five seeds.
* **Other settings** (clock-tree stage, seed 3, against 5.49 ns and
  0.41 ns of skew): a 0.05 ns skew bound on the tap trees, 5.96 and
  0.71 ns; a fifth level (120 taps), 5.77 and 0.43 ns; gate copies within
  200 um, 5.39 and 0.48 ns; within 280 um, 5.54 and 0.47 ns.
* **Routing.** The planned tree moved the single tracks of overflow, but
  did not remove them. On the committed flow before the last change, the
  handed-on route had none on all five seeds and a fresh route of the
  final placement had 2, 0, 3, 0 and 7 tracks on seeds 3, 1, 4, 5 and 6.
  ``signoff-12.rst`` gives the trials and the fix, the placer's
  routability aim of 0.85.

Not checked
-----------

* Sign-off ran on the seed 3 layout alone. The other seeds' figures are
  the flow's and ``make clock_report``'s.
* The trials' working copies were not committed. The pictures come from
  ``make clock_picture`` on the clock-tree stage's database of each
  layout (release 1.7 seeds 3 and 5) and on the final database of the
  release.
