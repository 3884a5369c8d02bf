Third routed layout
===================

The third run to GDS (``route-3``) carries the new spawn RTL
(``spawn-1.rst``), the clock tree built to its budget (``clock-1.rst``),
the narrowed exceptions (``exceptions-1.rst``), the keep-outs below and
the ECO stage that judges each round with its fill. Its placement was made
at commit 8642863 (run ``route-3a``); the tree and the later stages were
run again on it at commit 7347f39, whose placement scripts are the same.
Synthesis to GDS takes about 9 minutes on four threads (eight for
routing).

================  =========  =========  ==========  =========  ==========
stage             clk WNS    clk TNS    hold WNS    overflow   router
                  (ns)       (ns)       (ns, ff)    (tracks)   violations
================  =========  =========  ==========  =========  ==========
detailed place    +0.791     0          n/a
clock tree        +0.241     0          +0.100
global route      +0.219     0          +0.113      24
detailed route    +0.103     0          +0.100                 0
finish            -0.017     -0.021     +0.102                 0
ECO (2 rounds)    +0.169     0          +0.132                 0
================  =========  =========  ==========  =========  ==========

Global-route overflow
---------------------

The second layout left 131 tracks of overflow at the two history SRAMs'
hub-facing corners. On the new RTL with the old floorplan the same flow
left 298 tracks (``route-2b``), nearly all horizontal in the band over the
east history SRAM's north-west corner (x 3,800 to 3,950 um, y 400 to
800 um). That band is the only way out of the pocket between the SRAM and
the north row, and the placer had filled the pocket with group logic, so
every wire of those cells crossed it next to the SRAM's port-0 pins and
their drivers. The same held for the channel over the north row, the
columns beside the history SRAMs and the channels under them.

======================================================  =========
placement keep-outs (soft, global placement only)       overflow
======================================================  =========
none (``route-2b``)                                     298
the two pockets over the history SRAMs                  95
pockets and the channel over the north row              662
every dead end beside and under the history SRAMs       75
dead ends and the channel over the north row            19
the same, with one site of padding on every cell        28
the same, router rounds to their limit, no timing       19
weights
release layout, placer given the router's layer         31
adjustments
the same, with full routability-driven swelling         30
======================================================  =========

With the pockets alone, cells moved into the west column and the overflow
moved to the channel under the west history SRAM (472 tracks there with
the north channel also closed). Keeping the placer out of every dead end
left single tracks scattered in the middle band, each over the router's
adjusted capacity in a gcell that still has free tracks (GRT-9010). The
router stops there whatever the round limit. The kept floorplan closes
every dead end (commit f566ec2). The final layout has 24 tracks over, one on each of 24
gcell edges, and detailed routing ends with no violation.

Two later trials on the placement of the release layout let the placer
judge congestion against the router's layer adjustments, once as it stands
and once with full routability-driven swelling of the cells; neither moved
the count (31 and 30 tracks). A global route with met1 and met2 adjusted
down to 0.25 and 0.15 still left 6.

Global-route overflow therefore stays open after these attempts (pocket
keep-outs, dead-end keep-outs, cell padding, congestion-aware placement),
with 24 tracks as the final figure and 19 as the best. The congestion maps are
``congestion-route-2.png`` (second layout) and ``congestion-route-3.png``
(this one), drawn by ``make congestion_picture``.

Timing at the flow's own extraction
-----------------------------------

The ECO stage now places its fill before it judges a round, because the
decaps took 0.12 ns of setup slack after the last repair (the stage
ended at -0.010 ns in a trial). It ends at +0.169 ns setup and +0.132 ns
hold. The comparison with sign-off on the same endpoints is in
``signoff-4.rst``.
