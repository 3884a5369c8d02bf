First placement
===============

The first layout of the full netlist (47,047 cells at six slots per group,
commit 8b178bd) ran from the floorplan through repair and detailed placement
at a target density of 0.45.

================================  ================
figure                            value
================================  ================
die                               4,722.8 x 1,202.2 um
core                              4,695.2 x 1,175.0 um
starting utilization              45.8%
utilization after repair          48.0%
clk WNS, slow corner, ideal       +0.647 ns
hclk WNS, slow corner, ideal      +5.988 ns
global-route estimate             1,325 tracks of overflow
================================  ================

The placement met the specification's bar of being within 5% of each period, but
the picture showed every group's logic drawn into the middle 2.4 mm of the
strip, away from its own SRAM. The broadcast nets (predicate vector, pair
keys, spawn sets and placement) each reach the hub and all six groups, so
their length falls when the groups pack together, and they outweigh the
roughly 120 nets between a group and its SRAM. At a density of 0.6 the
estimate overflowed 3,021 tracks with a WNS of -0.48 ns.

Fences that held each group's registers under its SRAM were tried and
dropped: the logic between the fenced registers stayed in the middle, and
the slow corner missed by about 20 ns with 41% of the die congested.

Not run at this stage: hold repair (after the clock tree) and IR drop.
