Global-route overflow of release 1.3
====================================

Release 1.3 is a new layout of the RTL with the cross-trigger hold folded
in. Built with release 1.2's flow scripts (run ``route-5a``, a clean build
of commit 73ded38), global routing ended with 44 tracks of overflow on 42
gcell edges, against 7 on release 1.1's layout::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            757269        267047           35.26%             1 /  0 / 17
    met2            752258        251958           33.49%             0 /  1 / 17
    met3            581724        231622           39.82%             1 /  0 / 10
    met4            388993         70211           18.05%             0 /  0 /  0
    [INFO GRT-9010] 44 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1918.2, 289.8) (1945.8, 317.4) um: 108% of what detailed routing can fill; 0.4% of the die is above 100%.

Cause
-----

Thirty-six of the edges lay in one spot at x 1,840 to 1,940 um and y 230
to 400 um, against the west edge of the hub crossing (the band below the
record FIFO that global placement holds to 20%). The cells there were 423
o22ai and 167 a22oi out of about 1,400, and tracing their outputs led to
``u_spawn.compare_pc`` and ``compare_assertion`` and their inputs to the
``cfg_q`` registers of ``u_regs.g_assertion``. They are the 32-way AND-OR
trees that pick one assertion's start PC, cross-trigger bits and flags for
the spawn unit, the report unit and the bus read. Release 1.1's four edges
at ``u_regs`` were the same trees, then placed at the south edge near
x 1,250 um. Each tree cell takes two register bits from anywhere in the
configuration bank, so the trees pull hundreds of wires into a small area.
Once the trees were spread, the next spot was the merge compares (about
5,800 XORs between the groups' ``key_data`` registers and the slot fields,
which gather at the allocator in the hub), with 16 edges at x 2,450 to
2,700 um in one trial.

Fix
---

Global placement now gives one site of padding on each side of every cell
between the assertion configuration registers and the next registers, and
of every cell between the groups' key registers and the next registers,
both found by a walk from the registers (``flow/global_place.tcl``, 15,104
cells). The planned reset tree (``reset-1.rst``) is part of the same
layout and changed the placement too.

Trials
------

Each trial ran from the floorplan to global route on the same synthesized
netlist. Except for the kept change, their scripts were working copies,
not committed as such.

==================================================  ========
change (on top of the one before unless noted)      overflow
==================================================  ========
release 1.2 flow (``route-5a``)                     44
reset tree alone                                    28
two sites on the tree cells that the                41
configuration registers drive directly
a shoulder 150 um wide at 25% west of the crossing  80
(on the reset tree alone)
routability-driven global placement, density cap    25
0.40 (on the reset tree alone)
the same with the two-site padding                  45
one site on every cell of the configuration trees   12
two sites on every cell of the configuration trees  40
one site on the configuration trees and the merge   6
compares (kept)
two sites on both                                   14
two sites on the trees, one on the compares         11
the kept padding with the crossing at 30%           15
the kept padding without timing-driven placement    13
the kept padding, global router without slack       4
weights
the kept padding, 300 router rounds, not 100         5
==================================================  ========

The global router ends after its sixth round of overflow removal in every
run, whatever the limit, so more rounds change nothing. A lower global
density is raised back by the placer (0.28 gave the same placement as
0.30): the cells already fill what the keep-outs leave at about 33%, so
padding only moves cells within the same room. Each local change moved
the remaining edges rather than removing them.

After
-----

The layout of release 1.3 (flow of commit 222c894, runs ``route-5`` and
``signoff-7``) ends global routing with 5 tracks on 5 edges::

    met1            757294        263750           34.83%             1 /  0 /  2
    met2            752258        249511           33.17%             0 /  0 /  0
    met3            581724        231652           39.82%             1 /  0 /  3
    met4            388993         65838           16.93%             0 /  0 /  0
    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

Two edges lie at the core of the configuration trees (x 1,849 to 1,884,
y 269 to 311 um) and three at a cluster of merge compares near x 3,440,
y 400 um, one track over on each, all horizontal. The detailed router
finishes with no violation. ``make route_overflow`` therefore still fails,
and its row stays in ``signoff/pending`` with this figure.

The congestion pictures are ``congestion-route-5-before.png`` (run
``route-5a``) and ``congestion-route-5.png`` (this layout).

Not checked
-----------

No partial blockage drawn over the trees after a first placement was
tried, nor any change to the global router's layer adjustments, which
would move the limit rather than the demand.
