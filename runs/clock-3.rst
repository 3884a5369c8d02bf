Clock trees of release 1.5
==========================

Release 1.5 puts a clock gate in front of each of the 18 SRAM clock pins
(specification, memories), and its layout is new from synthesis on. This
record covers two things: where the plain buffers in the gated trees came
from, and why the hub tree came too late on the new placements, with the
fix for each.

Buffers outside the tree builder's list
---------------------------------------

Release 1.4's gated trees held buf_16, buf_8 and buf_12, though the tree
builder gets clkbuf_8 and clkbuf_16 alone. A working copy of the clock
tree script counted the cells named by the tree builder after each step,
on one placement of release 1.5:

=====================================  =========  ========  ======  ======  ======
after                                  clkbuf_16  clkbuf_8  buf_16  buf_12  buf_8
=====================================  =========  ========  ======  ======  ======
the trees behind the gates             1,563      311       0       0       0
the hub and hclk trees                 98         161       1,804   29      41
setup repair                           98         161       1,804   29      41
=====================================  =========  ========  ======  ======  ======

The second call, which builds the hub tree and balances it against the
gated branches, resizes the buffers of those branches and takes the
library's plain buffers to do so. Nothing later changes them. The clock
tree script now swaps each of them back to the clock buffer of at least
its drive (buf_8 to clkbuf_8, buf_12 and buf_16 to clkbuf_16) before the
tree is legalized: 1,764 cells in the release layout. On the same
placement the swap moved the latest register by 17 ps (6.913 against
6.896 ns at ss) and the skew by 1 ps. The release layout's clock network
holds clkbuf_16 (2,014), clkbuf_8 (61) and the clock gates, and two
cells that antenna repair hung on clock nets as loads (a buf_1 and a
clkinv_1, with open outputs); ``make clock_report`` now skips such loads,
where it had stopped on their missing output net.

A late hub tree
---------------

With release 1.4's tree settings the latest clk register came 6.5 to 7.8
ns after the pin at ss on the new placements, against the budget of 6.3
ns; release 1.4 had 5.90 ns. The time was in the hub tree, which reached
every register about 1 ns later, the earliest ones too (6.49 against
5.49 ns), with the same skew. On the latest branch of one placement the
hub tree took nine levels after the trunk's 2.25 ns, and its clkbuf_8
stages took 0.46 to 0.50 ns each against 0.20 to 0.35 ns for a
clkbuf_16. Its cells wandered west and east along the strip, up to 600 um
apart (x 2,127 to 1,587 to 1,540 to 1,906 um for a register at 1,817 um).
The depth that the tree builder chose varied from placement to placement,
9 to 12 levels on some and 14 to 19 on others.

The hub and hclk trees are now built from clkbuf_16 alone, with no two
cells more than 400 um apart, about half of what a clkbuf_16 drives in
0.5 ns on the double-width rule (specification, clock insertion delay).
Each row below is a layout to the ECO stage (``make clock_report``); the
settings of ``route-7.rst`` were in place for all of them:

===========================================  ====  ==========  ========  ========
hub tree                                     seed  latest, ss  skew, ss  overflow
                                             (ns)  (ns)        (ns)      (tracks)
===========================================  ====  ==========  ========  ========
release 1.4's settings                       3     6.913       0.425     0
the same, without the buffer swap            3     6.896       0.424     0
a 0.30 ns skew bound                         3     6.004       0.518     0
no wait for a later tree                     3     6.913       0.425     0
400 um between cells                         3     5.865       0.366     2
400 um between cells                         1     7.847       0.421     0
400 um between cells                         4     7.020       0.532     4
400 um between cells                         5     6.540       0.432     0
400 um between cells                         6     6.610       0.453     0
clkbuf_16 alone                              3     5.975       0.444     3
clkbuf_16 alone, 400 um (release, seed 5)    5     5.924       0.366     0
clkbuf_16 alone, 400 um                      3     5.904       0.489     0
===========================================  ====  ==========  ========  ========

The distance alone helped one placement and hurt another, while clkbuf_16
alone brought the latest register under the budget in each of the three
layouts in which it ran, on two placements. The release takes both, on
seed 5.

Results
-------

The release layout (``make clock_report``, run ``signoff-9``)::

    clock corner  sinks  min (ns) mean (ns)  max (ns)     skew    macros     slew
    clk   slow    9075     5.558     5.752     5.924    0.366    -0.023    0.530
    clk   fast    9075     2.038     2.113     2.171    0.133    -0.010    0.235
    hclk  slow      93     1.854     1.885     1.937    0.083              0.194
    hclk  fast      93     0.670     0.692     0.699    0.030              0.082
    CLOCK PASS

=====================================  ===========  ===========
figure                                 release 1.4  release 1.5
=====================================  ===========  ===========
clk skew, ss                           0.417        0.366
clk skew, ff                           0.160        0.133
latest clk register, ss                5.903        5.924
latest clk register, ff                2.161        2.171
clock-pin slew, ss                     0.473        0.530
hub tree buffers                       456          297
clock gate copies                      115          135
clock tree cells (``cell_growth``)     2,467        2,075
=====================================  ===========  ===========

The latest register lies behind a predicate configuration gate in
``u_regs``, after the trunk, eight levels of the hub tree and the gate.
The clock-pin slew of 0.530 ns lies within the 0.75 ns limit of ``make
clock_report``.

``make clock_report`` now also lists each SRAM clock pin against the mean
of the clk registers, since a late macro clock shortens the half cycle
from the macro's read data. Behind their gates the 18 pins lie between
0.194 ns before and 0.144 ns after the mean at ss (0.075 ns before and
0.043 ns after at ff).

Power
-----

Power figures are sign-off's estimates for its workload
(``power-1.rst``). The hub tree, the trunk and hub buffers, takes 8.4 mW
(302 clkbuf_16) against 8.7 mW in release 1.4 (461 buffers). The trees
behind the gates take 1.1 mW against 2.0 mW, since the gates in front of
the SRAM clock pins and the instruction registers pass fewer edges.

Not checked
-----------

* The hub tree was judged on two placements with its final settings and
  on five with earlier ones. The tree builder's depth still varies with
  the placement, and a netlist change can move the latest register again.
* The skew between each SRAM clock pin and the registers that read its
  data was not taken path by path; sign-off times those paths.
