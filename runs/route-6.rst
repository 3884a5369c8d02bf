Global-route overflow of release 1.4
====================================

Release 1.3 ended global routing with 5 tracks of overflow (``route-5``):
two edges at the 32-way trees that read the assertion configuration bank
for the spawn unit, and three at a cluster of merge compares. Release 1.4
reads that bank by assertion number (specification, spawn lookups), keeps
the pins of release 1.3 from a pin plan, and has a new clock tree
(``clock-2.rst``). This record follows the overflow through those changes
to 0 tracks.

Every trial below ran from the floorplan to global route on the same
synthesized netlist of the new RTL (commit b2c1d32, 47,786 cells), at four
threads. The overflow is the one that the global route stage hands on.
Until the last change that was a fresh route of every net after the
repairs; the first route's figure is given beside it.

Before
------

The new RTL with release 1.3's flow and its pin placer gave 15 tracks.
With the pin plan and both paddings of release 1.3 (trial ``t1``, picture
``congestion-route-6-before.png``) it gave 10, none of them at the
configuration trees any more. The edges lay in the group band east of the
record FIFO (slot, key and placement nets), below the north SRAM row
(instruction registers and the groups' predicate registers), and at the
south edge just west of the probe pins, where the 129 probe pins of
release 1.3 sit within 118 um (x 1,876 to 1,994 um).

Cause
-----

* The configuration trees are gone as a hot spot. No overflowing edge of
  any trial lay at the configuration bank, and the padding that had spread
  the trees made things worse: 10 tracks with it, 3 without it
  (``t1``, ``t3``).
* The merge compares sit beside their own slots. In trial ``t2`` the
  median position of each group's compare XORs lay 17 to 82 um east or
  west of the median of its slot registers. The groups themselves fill a
  band about 1 mm long east of the FIFO around the allocator, which the
  one-cycle compare and placement paths ask for, so the RTL was left as
  it is. One site of padding on the compares still lowers the count
  (``t2`` against ``t3``).
* What is left is a handful of single tracks whose place moves from trial
  to trial. The one spot seen in most trials is the south edge west of
  the probe pins (x 1,835 to 1,863 um, y 69 to 97 um), which the router
  rates at 110% of what detailed routing can fill. There the pin nets and
  the frame's copies for the history leave the pins westward through the
  spawn unit's pick logic. Holding the probe port registers in a box above
  the pins, or holding the band to 20% during placement, gave 7 to 37
  tracks instead.
* The stage routed every net afresh after the timing and antenna repairs.
  That route ended with more overflow than the last incremental update of
  the first route in each of eight trials (below), because the router
  stops after its sixth round once every edge over its adjusted capacity
  still has free tracks.

================  ===========  =====================  =============
trial             first route  updates (repair,       fresh route
                                antennas)
================  ===========  =====================  =============
``t1``            9            9, 6                   10
``t2``            4            2, 1                   5
``t3``            3            2, 2                   3
``t4``            13           9, 8                   11
``t5``            0            1, 0                   7
``t6``            9            7, 7                   11
``t7``            31           30, 29                 37
``t8``            5            5, 2                   7
================  ===========  =====================  =============

Fix
---

* The RTL reads the configuration bank by number (commit b2c1d32), and
  global placement pads only the merge compares (``flow/global_place.tcl``).
* The clock tree of ``clock-2.rst`` (gate copies within 400 um both ways,
  0.3 ns at the hub tree's sinks) came next, and its layout routed with 0
  tracks in the first route.
* The global route stage now hands on the first route together with the
  incremental updates of the repairs, and counts the overflow of those
  routes from the router's congestion markers, which it clears before the
  last update and writes to ``congestion.rpt``
  (``flow/global_route.tcl``). With the two paddings of release 1.3 put
  back (trial ``t10``) the count reads 7 tracks, as the router's own
  message for that update does, and ``make route_overflow`` fails.

Trials
------

Only the kept changes were committed; the others were working copies.

==========================================================  ========
change                                                      overflow
==========================================================  ========
new RTL, release 1.3 flow and pin placer                    15
``t1``: pin plan, both paddings                             10
``t2``: pin plan, no padding                                5
``t3``: pin plan, compares padded only (kept)               3
``t4``: ``t3`` and the probe port registers in a box 218    11
by 31 um above the pins
``t5``: ``t3`` and the new clock tree (kept)                7
``t6``: ``t5`` and one site on the spawn pick logic         11
``t7``: ``t5`` and the probe registers in a box 158 by      37
130 um
``t8``: ``t5`` and the cells held to 20% in a band 100 um   7
high west of the probe pins
``t9``: ``t5`` and the routes handed on from the first      0
route (kept)
``t10``: ``t9`` with both paddings of release 1.3           7
==========================================================  ========

After
-----

The layout of this flow (``t9``, the same as the working build) routes
with no overflow in its first route::

    met1            757160        263310           34.78%             0 /  0 /  0
    met2            752258        247474           32.90%             0 /  0 /  0
    met3            581724        233606           40.16%             0 /  0 /  0
    met4            388993         65072           16.73%             0 /  0 /  0
    Total          2480135        809462           32.64%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1835.4, 69.0) (1863.0, 96.6) um: 110% of what detailed routing can fill; 0.4% of the die is above 100%.

The timing repair's update left one edge one track over, the antenna
repair's update none, and the stage prints ``global_route: overflow 0
tracks``. The detailed router finishes with no violation. The picture is
``congestion-route-6.png``; it has no marker.

Not checked
-----------

A fresh global route of every net on the final placement, which the
stage no longer runs, ends with 4 tracks on 4 edges, each with free
tracks. The margin is thin: the count rests on the routes that the stage
hands on, and another placement can give a track or two. The south spot
west of the probe pins stays the tightest area. No change was tried to
the pins, which the top level fixes, or to the router's layer
adjustments.
