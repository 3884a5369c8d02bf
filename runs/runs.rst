Runs
====

Each row is one run of the flow; cells are those of the synthesized
netlist, and the area column gives the synthesized area, or the die once a
layout exists. Slack is at the slow corner
(ss_100C_1v60) in mode func; hold is at the fast corner (ff_n40C_1v95).
Records of runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk WNS (ns)
     - clk TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - synth-48
     - 2080d50
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 54,957
     - 2,546,985
     - slot-count.rst
   * - synth-36
     - 2080d50
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 47,047
     - 2,471,320
     - slot-count.rst
   * - place-1
     - 8b178bd
     - detailed placement
     - +0.647
     - 0
     - 
     - 1,325 (estimate)
     - 
     - 47,047
     - 2,471,320
     - place-1.rst
   * - route-1
     - 1705916
     - GDS, sign-off
     - -0.498 (sign-off)
     - -9.006 (sign-off)
     - 
     - 168
     - 0
     - 47,047
     - 5,677,963 (die)
     - route-1.rst
   * - route-2
     - 1bfef82
     - GDS, sign-off
     - +0.329 (sign-off)
     - 0
     - +0.068
     - 131
     - 0
     - 47,038
     - 5,657,392 (die)
     - route-2.rst, signoff-3.rst
   * - route-2b
     - 81170ec
     - global route (old floorplan)
     - +0.284
     - 0
     - +0.111
     - 298
     - 
     - 47,797
     - 5,657,392 (die)
     - route-3.rst
   * - keep-out 1
     - 81170ec + pockets
     - global route
     - +0.194
     - 0
     - +0.110
     - 95
     - 
     - 47,797
     - 5,657,392 (die)
     - route-3.rst
   * - keep-out 2
     - 81170ec + pockets, north channel
     - global route
     - -0.065
     - -0.065
     - +0.108
     - 662
     - 
     - 47,797
     - 5,657,392 (die)
     - route-3.rst
   * - keep-out 3
     - 81170ec + dead ends
     - global route
     - +0.166
     - 0
     - +0.112
     - 75
     - 
     - 47,797
     - 5,657,392 (die)
     - route-3.rst
   * - keep-out 4
     - 81170ec + dead ends, north channel
     - ECO (no GDS)
     - +0.042
     - 0
     - +0.120
     - 19
     - 0
     - 47,797
     - 5,657,392 (die)
     - route-3.rst, clock-1.rst
   * - keep-out 5
     - keep-out 4 + cell padding
     - global route
     - +0.111
     - 0
     - +0.104
     - 28
     - 
     - 47,797
     - 5,657,392 (die)
     - route-3.rst
   * - route-3a
     - 8642863
     - GDS
     - +0.182
     - 0
     - +0.139
     - 28
     - 0
     - 47,788
     - 5,657,392 (die)
     - clock-1.rst
   * - route-3
     - 7347f39 (release 0aab147)
     - GDS, sign-off
     - +0.234 (sign-off)
     - 0
     - +0.108
     - 24
     - 0
     - 47,788
     - 5,657,392 (die)
     - route-3.rst, signoff-4.rst
   * - route-4a
     - a8c460e
     - GDS
     - +0.517
     - 0
     - +0.057
     - 37
     - 0
     - 47,788
     - 5,657,392 (die)
     - route-4.rst
   * - route-4b
     - 6c2af82
     - GDS, sign-off (stopped)
     - +0.509
     - 0
     - +0.053
     - 36
     - 0
     - 47,788
     - 5,657,392 (die)
     - route-4.rst
   * - route-4c
     - 7284211, hold margin 0.1 ns (trial)
     - GDS
     - +0.330
     - 0
     - +0.101
     - 11
     - 0
     - 47,788
     - 5,657,392 (die)
     - signoff-5.rst
   * - route-4
     - 8a97f94 (release 1.1)
     - GDS, sign-off
     - +0.326 (sign-off)
     - 0
     - +0.015
     - 7
     - 0
     - 47,788
     - 5,657,392 (die)
     - route-4.rst, signoff-5.rst
   * - eco-xtrig-1
     - b4e0bcf
     - metal-only ECO on route-4's final database, GDS, sign-off
     - +0.326 (sign-off)
     - 0
     - +0.014
     - 7
     - 0
     - 47,833
     - 5,657,392 (die)
     - eco-xtrig-1.rst
   * - signoff-6
     - 9b6ce3c (release 1.2)
     - route-4 and eco-xtrig-1 rebuilt from a clean checkout, sign-off of both
     - +0.326 (sign-off, both)
     - 0
     - +0.015 (1.1), +0.014 (1.2)
     - 7 (both)
     - 0
     - 47,788 (1.1), 47,833 (1.2)
     - 5,657,392 (die)
     - signoff-6.rst
   * - route-5a
     - 73ded38
     - GDS, release 1.2's flow on the folded RTL
     - +0.522
     - 0
     - +0.065
     - 44
     - 0
     - 47,833
     - 5,657,392 (die)
     - route-5.rst, reset-1.rst
   * - route-5
     - 222c894
     - GDS, reset tree, padding, port hold margin, new spares, clock trunk and slew aim
     - +0.402
     - 0
     - +0.053
     - 5
     - 0
     - 47,833
     - 5,657,392 (die)
     - route-5.rst, reset-1.rst
   * - signoff-7
     - 640f8e7 (release 1.3)
     - route-5 rebuilt from a clean checkout, sign-off and release run
     - +0.368 (sign-off)
     - 0
     - +0.074
     - 5
     - 0
     - 47,833
     - 5,657,392 (die)
     - signoff-7.rst
   * - clock-2
     - 13a1f75
     - ECO stage, clock report, sign-off's slack, electrical, clocks and corners groups
     - +0.536 (sign-off)
     - 0
     - +0.074
     - 5
     - 0
     - 47,833
     - 5,657,392 (die)
     - clock-2.rst
   * - route-6a
     - b2c1d32
     - global route, spawn reads by number, pin plan, release 1.3's paddings (trial t1)
     - 
     - 
     - 
     - 10
     - 
     - 47,786
     - 5,657,392 (die)
     - route-6.rst
   * - route-6
     - 80849ea
     - GDS, compares alone padded, clock tree of clock-2, routes handed on from the first route
     - +0.826
     - 0
     - +0.049
     - 0
     - 0
     - 47,786
     - 5,657,392 (die)
     - route-6.rst, clock-2.rst
   * - clock-2b
     - 80849ea
     - ECO stage, ten hub trees against the power aim (trials)
     - +0.641 to +1.070
     - 0
     - +0.043 to +0.060
     - 0 to 3
     - 
     - 47,786
     - 5,657,392 (die)
     - clock-2.rst
   * - signoff-8
     - 4dd71c9 (release 1.4)
     - route-6 rebuilt from a clean checkout, sign-off and release run
     - +0.859 (sign-off)
     - 0
     - +0.075
     - 0
     - 0
     - 47,786
     - 5,657,392 (die)
     - signoff-8.rst
   * - route-7a
     - 6d10b84 and a working copy
     - global route, SRAM port gates, release 1.4's flow (trial t0)
     - +0.929
     - 0
     - +0.052
     - 10
     - 
     - 47,049
     - 5,657,392 (die)
     - route-7.rst
   * - route-7b
     - 3fb1d4b and working copies
     - global route or ECO stage, placement settings and seeds (trials)
     - +0.25 to +1.08
     - 0
     - +0.051 to +0.075
     - 0 to 18
     - 0
     - 47,049
     - 5,657,392 (die)
     - route-7.rst
   * - clock-3
     - 3fb1d4b and working copies
     - ECO stage, hub tree settings (trials)
     - +0.25 to +1.08
     - 0
     - +0.051 to +0.075
     - 0 to 4
     - 0
     - 47,049
     - 5,657,392 (die)
     - clock-3.rst
   * - route-7
     - 4838976
     - ECO stage and GDS, the release layout
     - +0.606
     - 0
     - +0.058
     - 0
     - 0
     - 47,049
     - 5,657,392 (die)
     - route-7.rst
   * - signoff-9
     - 4838976 (release 1.5)
     - route-7 rebuilt from a clean checkout, sign-off and release run
     - +0.554 (sign-off)
     - 0
     - +0.081
     - 0
     - 0
     - 47,049
     - 5,657,392 (die)
     - signoff-9.rst
   * - signoff-10
     - c68133c (release 1.6)
     - release 1.5's layout rebuilt from a clean checkout (same final DEF),
       sign-off with the new bench, faults and goal, and release run
     - +0.554 (sign-off)
     - 0
     - +0.081
     - 0
     - 0
     - 47,049
     - 5,657,392 (die)
     - signoff-10.rst
   * - clock-4
     - 83ed10c's flow and working copies
     - ECO stage, release 1.7's netlist on five seeds and three flow
       changes (trials)
     - +0.132 to +0.828
     - 0
     - +0.036 to +0.062
     - 0 to 13
     - 0
     - 47,618
     - 5,657,392 (die)
     - clock-4.rst
   * - signoff-11
     - b7c48c3 (release 1.7)
     - new layout of the fixed RTL from a clean checkout, sign-off and
       release run
     - +0.766 (sign-off)
     - 0
     - +0.085
     - 0
     - 0
     - 47,618
     - 5,657,392 (die)
     - signoff-11.rst
   * - clock-5
     - b846df5
     - ECO stage, the planned clk distribution on five placer seeds,
       and the trials before it
     - +0.413 to +0.713
     - 0
     - +0.027 to +0.065
     - 0 (handed on and fresh, five seeds)
     - 0
     - 47,618
     - 5,657,392 (die)
     - clock-5.rst
   * - signoff-12
     - 00566f9 (release 1.8)
     - planned clk distribution from a clean checkout, sign-off and
       release run
     - +0.623 (sign-off)
     - 0
     - +0.084
     - 0
     - 0
     - 47,618
     - 5,657,392 (die)
     - signoff-12.rst
   * - signoff-13
     - 12831e9 (release 1.9)
     - kept tests and the draw order on release 1.8's layout, from a
       clean checkout, sign-off and release run
     - +0.623 (sign-off)
     - 0
     - +0.084
     - 0
     - 0
     - 47,618
     - 5,657,392 (die)
     - signoff-13.rst
   * - layout-20a
     - e8e4e46
     - new RTL, release 1.9's flow, to the ECO stage
     - +0.294
     - 0
     - +0.037
     - 0
     - 0
     - 47,591
     - 5,657,392 (die)
     - signoff-14.rst
   * - layout-20b
     - 3db794f
     - no leaf pad on SRAM ports; clock_report fails (-0.261 ns at a macro pin); sign-off +0.634 / +0.072
     - +0.688
     - 0
     - +0.056
     - 0
     - 0
     - 47,294
     - 5,657,392 (die)
     - signoff-14.rst
   * - layout-20c
     - 960ec04
     - SRAM ports padded by their bound; sign-off electrical fails (test_mode net 1.811 ns)
     - +0.448
     - 0
     - +0.016
     - 0
     - 0
     - 47,294
     - 5,657,392 (die)
     - signoff-14.rst
   * - layout-20d
     - dcb043a
     - repair sees test_mode; sign-off electrical fails (102.8 fF on a 102.5 fF limit)
     - +0.404
     - 0
     - +0.061
     - 0
     - 0
     - 47,294
     - 5,657,392 (die)
     - signoff-14.rst
   * - layout-20e
     - 08eb87c
     - ECO rounds on sign-off's extraction; sign-off timing and electrical pass
     - +0.400
     - 0
     - +0.052
     - 0
     - 0
     - 47,294
     - 5,657,392 (die)
     - signoff-14.rst
   * - signoff-14
     - release 2.0
     - the bridge and the AHB exit mended, new layout, from a clean
       checkout, sign-off and release run
     - +0.402 (sign-off)
     - 0
     - +0.067
     - 0 (1 on a fresh route)
     - 0
     - 47,294
     - 5,657,392 (die)
     - signoff-14.rst
   * - layout-21a
     - 63d4213
     - three sites of padding on the merge compares (not committed), to the
       ECO stage; fresh route 0; sign-off +0.345 / +0.057
     - +0.342
     - 0
     - +0.054
     - 0
     - 0
     - 47,294
     - 5,657,392 (die)
     - signoff-15.rst
   * - layout-21b
     - 8168dc2
     - placer's routability target 0.80, to the ECO stage; fresh route 0;
       sign-off +0.424 / +0.064
     - +0.422
     - 0
     - +0.056
     - 0
     - 0
     - 47,294
     - 5,657,392 (die)
     - signoff-15.rst
   * - signoff-15
     - release 2.1
     - release 2.0's RTL, placement at 0.80 of the routing capacity, from a
       clean checkout, sign-off and release run
     - +0.424 (sign-off)
     - 0
     - +0.064
     - 0 (0 on a fresh route)
     - 0
     - 47,294
     - 5,657,392 (die)
     - signoff-15.rst

Slack before sign-off is the flow's own, at the stage reached. The
keep-out runs are trials of the global placement keep-outs of
``route-3.rst`` on the RTL of commit 81170ec; their scripts were not
committed as such.

Generated files here: ``signoff.csv`` is written by the sign-off command's
``--record`` option (its ``acu`` rows on the layout of runs ``signoff-12``
and ``signoff-13``, recorded in a working build of that layout with
release 1.9's workload and committed as 5c60e29, its ``acu_xtrig`` rows on
that of run ``eco-xtrig-1``).
``congestion-route-2.png`` to ``congestion-route-4.png``,
``congestion-route-5.png`` and ``congestion-route-6.png`` are drawn from the
global-route DEFs of runs ``route-2`` to ``route-6``,
``congestion-route-5-before.png`` from that of run ``route-5a`` and
``congestion-route-6-before.png`` from that of run ``route-6a`` and
``congestion-route-7-before.png`` from that of run ``route-7a``, by ``make
congestion_picture``, all 3,000 pixels wide. ``congestion-route-8-before.png``
and ``congestion-route-8.png`` are drawn by the same script from the final
DEFs of runs ``signoff-11`` and ``signoff-12`` with the reports of their
fresh global routes. ``clock-5-seed3-before.png`` and
``clock-5-seed5-before.png`` are drawn by ``make clock_picture`` from the
clock-tree stage's databases of release 1.7's seed 3 and seed 5 layouts,
and ``clock-5-release.png`` from the final database of run
``signoff-12``, 2,400 pixels wide. The README's
``doc/acu_layout.png`` is drawn from the final DEF of run ``signoff-12``,
1,200 pixels wide, by ``make layout_picture
PICTURE_DEF=build/layout/11_eco.def PICTURE_PNG=doc/acu_layout.png
PICTURE_WIDTH=1200`` (``flow/``).
