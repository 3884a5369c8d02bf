Core reset tree
===============

The core reset release leaves ``u_core_reset_sync`` through its test
bypass mux and reaches 8,153 pins: 8,146 RESET_B and 6 SET_B pins of the
``clk`` registers and the D pin of the bridge's copy of it. Up to release
1.2 nothing planned this net. Timing-driven global placement buffered it
for load, and the buffers came out as chains along the strip: 18 deep in
release 1.1, and 546 buffers up to 31 deep when release 1.2's flow placed
the folded RTL (run ``route-5a``, commit 73ded38). The same placement left
the synchronizer's two stages 2 mm apart, stage 0 at x 918 um and stage 1
at x 2,971 um.

Fix
---

Global placement now leaves the net alone (dont_touch), and detailed
placement builds the tree from the placed registers before any repair
(``flow/reset_tree.tcl``, net found by query from the synchronizer). Each
level cuts the core into a grid of tiles and drives the loads in each tile
from buffers of its own, with at most a given number of loads each, placed
on the load nearest to the middle of their loads. The synchronizer's two
stages, its bypass mux and the root buffer go to the reset pin nearest to
the middle of the level below the root. The tree's cells and nets stay
dont_touch, so repair keeps its shape.

=======  ======  ===========  ============  =======
level    cell    tiles        loads, most   count
=======  ======  ===========  ============  =======
root     buf_16  one          all halves    1
half     buf_16  2 by 1       8             2
trunk    buf_16  4 by 2       8             10
branch   buf_16  16 by 4      8             48
leaf     buf_8   32 by 8      40 pins       262
=======  ======  ===========  ============  =======

Every reset pin is five buffers from the mux. The root stands at x 2,342,
y 468 um, beside the hub.

Before and after
----------------

Sign-off's timing on the final layouts (``signoff run --only timing``; the
before column on ``route-5a``, the after column on run ``signoff-7``'s
layout). Recovery and removal are the worst over the core reset's
registers; the bus reset's registers are listed apart, since their nets
did not change.

===================================  ==========  ==========
figure                               before      after
===================================  ==========  ==========
buffers on the net                   546         323
depth (buffers from the mux)         up to 31    5
latest pin after the mux, ss         8.78 ns     3.87 ns
latest pin after the mux, ff         3.14 ns     1.33 ns
recovery func, ss                    +3.268 ns   +7.751 ns
recovery func, ff                    +9.437 ns   +11.072 ns
removal func, ss                     +0.880 ns   +2.328 ns
removal func, ff                     +0.354 ns   +0.844 ns
recovery shift, ss (from ``rst_n``)  +30.422 ns  +32.701 ns
recovery shift, ff (from ``rst_n``)  +36.497 ns  +37.357 ns
bus reset removal func, ff           +0.125 ns   +0.121 ns
===================================  ==========  ==========

In shift the bypass passes ``rst_n`` straight to the tree, which the
constraints bound by one shift period with no hold check, so shift has no
removal figure. The latest pin after the mux is the worst recovery path's,
from the flow's extraction (``11_eco.slow.spef`` and ``fast.spef``)::

    Corner: slow
       0.000    5.979 ^ u_core_reset_sync.stage[1]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
       0.787    6.766 ^ u_core_reset_sync.stage[1]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
       0.438    7.204 ^ _067880_/X (sky130_fd_sc_hd__mux2_1)
       0.595    7.799 ^ reset_tree_root/X (sky130_fd_sc_hd__buf_16)
       0.906    8.705 ^ reset_tree_half_1/X (sky130_fd_sc_hd__buf_16)
       0.737    9.442 ^ reset_tree_trunk_6/X (sky130_fd_sc_hd__buf_16)
       0.982   10.424 ^ reset_tree_branch_39/X (sky130_fd_sc_hd__buf_16)
       0.617   11.041 ^ reset_tree_leaf_216/X (sky130_fd_sc_hd__buf_8)
       0.034   11.075 ^ u_threads.u_spawn.place_assertion[5]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_4)
                7.571   slack (MET)

The first build of the tree drove the trunks from a root beside the mux
wherever placement had put it, with 8 by 2 branch tiles and no limit on
their loads. One branch buffer then drove 60 leaf buffers through 1.0 pF
at a slew of 1.51 ns at ss, over the library's 1.5 ns. Limiting every
level to eight loads and adding the half level brought the worst slew in
the tree to 0.62 ns at the global-route stage.

The tree's nets first had the names of their buffers, and sign-off's
parasitics check then found 318 nets without full parasitics. With
``_net`` appended to each net name the check passes.

The bus reset (41 pins, one buffer) and the bridge reset (11 pins, none)
are shallow and were left to repair.

Not checked
-----------

The reset tests of the bench run on the RTL and on the routed netlist
without timing. The tree's skew between registers is not a figure of its
own; recovery and removal cover it.
