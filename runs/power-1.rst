Power of the SRAM clocks
========================

Release 1.4's sign-off workload estimate was 105.3 mW against release
1.3's 102.2 mW, and most of it was the nine SRAMs. Release 1.5 gates each
SRAM port's clock by the port's request and requests the microcode ports
only for placements and live slots (specification, memories). This record
gives the figures before and after. Every power figure here is an
estimate: sign-off's power check on its workload (the testbench's
``workload`` run on the final netlist, 83.6 us at 75 MHz), at the typical
corner, from the views' internal and switching power, with glitches left
out. The SRAMs have typical views only.

Where the power went
--------------------

The command's SRAM figure is the macros' Liberty power plus
``power.macro_mw`` of the limits, 6 mW for each microcode SRAM and 4 mW
for each FIFO or history SRAM, 48.0 mW in all. Only the Liberty part
depends on the design. In release 1.4 it was 30.0 mW, nearly all of it
internal power at the clock pins, whose views give the same energy for
every rising edge whether the port is selected or not. Every clock pin
took every edge of ``clk``, while the chip selects were active in 38 to
39% of the cycles at the microcode and FIFO ports, 0.1% at the history
write ports and never at the history read ports.

Each macro in the workload, from the activity of sign-off's power run
(``activity/activity.tcl``: the share of cycles with a rising edge at the
clock pin and with the chip select active) and the power of each instance
(``power/instances.tsv``). Release 1.4 is run ``signoff-8``, release 1.5
run ``signoff-9``:

=========================  ===========  ===================  ===========  ===================
macro                      1.4 (mW)     1.4 edges, selected  1.5 (mW)     1.5 edges, selected
                                        port 0 / port 1                   port 0 / port 1
=========================  ===========  ===================  ===========  ===================
microcode, group 0         2.912        100 / 100 %,         0.222        8.0 / 6.6 %
                                        39.3 / 38.4 %
microcode, group 1         2.909        as group 0           0.218        7.8 / 6.4 %
microcode, group 2         2.907        as group 0           0.209        7.6 / 6.0 %
microcode, group 3         2.907        as group 0           0.204        7.2 / 6.1 %
microcode, group 4         2.910        as group 0           0.178        6.8 / 4.7 %
microcode, group 5         2.914        as group 0           0.068        3.6 / 0.4 %
record FIFO                4.177        100 / 100 %,         1.615        38.2 / 38.2 %
                                        38.2 / 38.2 %
history 0                  4.160        100 / 100 %,         0.019        0.1 / 0 %
                                        0.1 / 0 %
history 1                  4.160        as history 0         0.019        0.1 / 0 %
**Liberty part**           **29.955**                        **2.753**
with ``power.macro_mw``    77.955                            50.753
=========================  ===========  ===================  ===========  ===================

In release 1.5 every clock pin takes an edge exactly in the cycles in
which its chip select is active. The microcode ports fetch in 4 to 8% of
the cycles instead of 39%, because the workload keeps most attempts in
pair 0 and leaves pairs 1 and 2 free (slots 2 to 5 of group 0 never
hold an attempt in the run), and those pairs no longer fetch. The record
FIFO's ports still work in 38% of the cycles, and the history ports are
almost idle.

The logic
---------

Sign-off's breakdown of the whole block:

========================================  ===========  ===========
figure (mW)                               release 1.4  release 1.5
========================================  ===========  ===========
total                                     105.269      72.101
SRAMs (Liberty part and macro_mw)         77.955       50.753
logic                                     27.314       21.347
clock                                     12.063       10.924
sequential                                4.359        3.954
combinational                             10.891       6.469
leakage                                   0.111        0.111
========================================  ===========  ===========

The clock power of each tree, summed over its cells from
``power/instances.tsv`` (the trunk and hub buffers, the hclk tree, the
buffers behind the clock gates, and the gates themselves):

=============================  ==========  ===========  ==========  ===========
part                           1.4 cells   1.4 (mW)     1.5 cells   1.5 (mW)
=============================  ==========  ===========  ==========  ===========
trunk                          5           0.190        5           0.199
hub tree                       456         8.558        297         8.213
hclk tree                      10          0.122        9           0.146
trees behind the gates         1,996       2.013        1,764       1.139
SRAM port gates                0           0            18          0.050
other clock gates              435         1.181        455         1.176
=============================  ==========  ===========  ==========  ===========

The rest of the logic, registers and gates outside the clock network,
takes 10.4 mW against 15.3 mW. The instruction registers now load only
after a fetch, and the SRAM address and data nets and their drivers
switch only with a request.

The new gates' own power is 2 to 5 uW each, 0.050 mW for the 18: about
2 uW at the clock pin of a gate that stays shut, and up to 5.4 uW at the
record FIFO's write port gate, which opens in 38% of the cycles.

A workload that requests every port in every cycle
--------------------------------------------------

The views give each SRAM the same energy for every edge at a clock pin,
whether the port is selected or not. A workload in which every port is
requested in every cycle would therefore give every clock pin an edge in
every cycle, as release 1.4 did, and the Liberty part would return to
release 1.4's 30.0 mW, 27.2 mW above release 1.5's workload. Each port
gate would then pass every edge. Scaled from the FIFO gates, which pass
38% of the edges at 4.5 to 5.4 uW, each would take about 10 uW, about
0.2 mW for the 18. The logic of such a workload was not run.

Result
------

The sign-off workload estimate is 72.101 mW against the aim of at
most 85 mW, with ``power.macro_mw`` unchanged (run ``signoff-9``). The
``power_budget`` row leaves ``signoff/pending``.

Not checked
-----------

* Every figure rests on the SRAMs' typical views and on
  ``power.macro_mw``. Whether the real macros spend energy at an
  unselected edge, and what a stopped clock saves in them, is what the
  views say and no more.
* One workload was run. A workload that keeps more slots live fetches more
  often and costs more.
