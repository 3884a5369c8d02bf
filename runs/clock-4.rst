Hub tree and routing of release 1.7
===================================

Release 1.7 adds one register and one AND term to the core (design review
F1), and synthesis then gave 47,618 cells against release 1.5's 47,049,
with its latest path moved from the groups to the spawn unit. The
placement that follows is a new draw, and on release 1.5's placer seed the
layout missed two of release 1.5's results. This record gives the cause,
the trials and the choice of seed.

Every trial ran from synthesis to the ECO stage on the release 1.7 RTL at
four threads, then ``make clock_report`` and, where that passed, ``make
route_overflow``. Each was a working copy of the flow with the one change
named below. Slack and hold are the flow's own at the ECO stage.

Before
------

The first layout of the fixed RTL (release 1.5's settings, seed 5) passed
the sign-off command but for the record of its moved figures, and failed
``make clock_report``::

    clock corner  sinks  min (ns) mean (ns)  max (ns)     skew    macros     slew
    clk   slow    9076     6.104     6.317     6.541    0.438    +0.002    0.485
    clock_report: clk insertion delay 6.54139 ns at slow is over 6.3 ns

A fresh global route of its final placement ended with 2 tracks of
overflow (release 1.5: 0), while the route that the flow hands on had
none.

Cause
-----

* The whole hub tree came about 0.6 ns later, the earliest register too
  (6.10 against 5.56 ns at ss), with the same skew. The tree builder
  reported paths of 11 to 14 cells from the hub's root against 8 to 12 in
  release 1.5, and the clock gates sat 9 to 12 cells deep against 6 to 10
  (counted by a walk of the tree in a working script). The latest branch
  took nine levels of the hub tree, three more than release 1.5's, and
  turned back west once on its way east (x 2,362, 2,576, 2,776, 2,595 um).
* The depth follows the placement, which follows the placer's draw, as
  ``clock-3.rst`` found on release 1.5's netlist. Neither cluster size
  changed it the right way: on the same placement clusters of 32 within
  160 um gave 12 to 15 levels and 16 within 80 um gave 10 to 14. Without
  the 400 um bound between tree cells the latest register came 0.24 ns
  earlier at the tree stage.
* The fresh route's edges are single tracks. On seed 3 both lay at x 3,090
  to 3,215 um, y 460 to 570 um, beside group 2's slots, in the box where
  the merge compares that feed the allocator's removal registers gathered
  in release 1.5 (``route-7.rst``). The cells there fill 23 to 41% of a
  40 um box, so the demand is in wires that cross it.

Trials
------

===================================  ====  ==========  ========  ===========  =====  ======  =====
flow change                          seed  latest,     skew, ss  first route  fresh  setup   hold
                                           ss (ns)     (ns)      / handed on  route  (ns)    (ns)
===================================  ====  ==========  ========  ===========  =====  ======  =====
none (release 1.5's settings)        5     6.541       0.438     1 / 0        2      +0.825  +0.047
no bound between tree cells          5     6.367       0.361     5 / 0        -      +0.349  +0.058
three sites of padding on the        5     7.113       0.389     22 / 13      -      +0.132  +0.055
merge compares
three sites on the cells before the  5     6.027       0.466     8 / 3        3      +0.617  +0.062
removal registers
none                                 1     6.912       0.389     5 / 2        -      +0.511  +0.051
none                                 3     5.854       0.439     1 / 0        2      +0.751  +0.060
no bound between tree cells          3     6.163       0.449     1 / 1        2      +0.765  +0.054
three sites on the merge compares    3     6.692       0.497     2 / 2        -      +0.828  +0.053
three sites before the removal       3     6.429       0.433     7 / 5        -      +0.630  +0.036
registers
none                                 4     6.866       0.445     2 / 0        -      +0.718  +0.052
none                                 6     6.185       0.534     6 / 5        10     +0.804  +0.054
===================================  ====  ==========  ========  ===========  =====  ======  =====

A dash is a fresh route that was not run, because ``make clock_report``
had failed first. The cells before the removal registers came to 9,785,
nearly the whole set of the merge compares (9,806), so that trial only
repeated the wider padding. Wider padding took area from the band and
made both the tree and the routes worse on both seeds.

Fix
---

The release takes seed 3 with release 1.5's settings, the one draw of the
five that keeps both the insertion budget and a handed-on route without
overflow. Its hub tree is 8 to 12 cells deep, as in release 1.5.

This is a choice among draws and not a cure. The tree builder's depth and
the single tracks of overflow still follow the draw, and the layout's
margin against both is thin. Seeds 1, 4 and 5 missed the budget by 0.24
to 0.61 ns, and seed 6 met it with 0.53 ns of skew, over the 0.50 ns aim,
and 5 tracks handed on. The fresh route of the release layout keeps 2 tracks,
where release 1.5 had none; no setting that we tried removed them without
costing the tree or the handed-on route.

Not checked
-----------

* The trials' scripts were working copies and were not committed as
  such. Only the seed went into the flow.
* Fresh routes of the trials that failed ``make clock_report`` were not
  run.
* No trial moved the clock gate copies or the hub's position, and none
  tried the tree builder's other options.
