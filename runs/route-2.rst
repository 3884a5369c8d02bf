Second routed layout
====================

The second run to GDS (``make gds`` at commit 1bfef82, RTL at 7028a24) took
the fixes of the first sign-off (``route-1.rst``): no feed cells in front of
the SRAM pin inverters, ``test_mode`` held in the layout constraints, a tie
cell for each SRAM mask pin, port buffers, and the kit's extraction rules
in the flow. The whole flow from synthesis to GDS took about 8 minutes of
wall time on four threads (eight for routing).

================  =========  =========  ==========  =========  ==========
stage             clk WNS    clk TNS    hold WNS    overflow   router
                  (ns)       (ns)       (ns, ff)    (tracks)   violations
================  =========  =========  ==========  =========  ==========
detailed place    +1.123     0          n/a
clock tree        +0.494     0          +0.100
global route      +0.088     0          +0.061      131
detailed route    -0.039     -0.039     +0.098                 0
finish            -0.137     -0.331     +0.097                 0
ECO (2 rounds)    -0.093     -0.291     +0.130                 0
================  =========  =========  ==========  =========  ==========

The flow's timer uses the kit's largest extraction rules and reads about
0.3 ns more pessimistic than sign-off, which found +0.329 ns on the same
layout. Before these fixes the first routed layout read -0.694 ns after its
ECO, and sign-off -0.498 ns.

The congestion picture of the global route is ``congestion-route-2.png`` beside
this file. Every stage's DEF passed the approved-cell check (11 of 11).
