Integration notes
=================

The ACU is delivered as one hard block, ``acu``, for the debug strip between
the debug fabric tap (south) and the trace buffer (north). These notes cover
what the top level needs from it. The ports and registers are in the
interface description, and the behaviour in the specification.

The hand-off views are those of release 1.2, the layout of release 1.1
with the cross-trigger hold added in the metal layers. Release 1.2 keeps
1.1's cells, placement, pins, outline, supply grid and clock tree, so the
figures of 1.1 (run ``signoff-5``, commit 8a97f94) still hold for those.
Figures of release 1.2 name run ``signoff-6``, and those marked *views-1*
come from the views of the routed layout of run ``route-2`` (run record
views-1).

Views
-----

``make xtrig_views`` writes the hand-off views into ``build/views`` from
the final database of the ECO (``build/xtrig/layout``, stage
``12_xtrig``), and ``make signoff`` writes release 1.1's into
``build/views-1.1``. ``make views_check`` checks views against sign-off,
and ``make views_model`` compares the timing models with the netlist;
both take ``LAYOUT_DIR``, ``FINAL_STAGE`` and ``VIEWS_DIR`` for the layout
and views in question.

==================  =========================================================
file                content
==================  =========================================================
``acu.gds``         the layout, merged with the kit's cell and SRAM GDS, with
                    the pin shapes on datatypes 16 and 20
``acu.lef``         abstract with pins, antenna figures and obstructions
``acu_slow.lib``    timing model at ss_100C_1v60, written in its own session
``acu_fast.lib``    timing model at ff_n40C_1v95, written in its own session
``acu.v``           routed netlist, without taps, decaps and fill
``acu_slow.spef``   parasitics with the kit's largest extraction rules
``acu_fast.spef``   parasitics with the smallest rules
``acu_slow.sdc``    the functional constraints for the slow corner, standalone
``acu_fast.sdc``    the same for the fast corner
==================  =========================================================

The parasitics are extracted from the final DEF by OpenROAD with the cut
resistances of the kit's nominal technology LEF, as sign-off extracts them,
so the netlist with these files times as sign-off does.

The SRAMs have a typical timing view only. Every figure that runs through
them, in the timing models too, is an estimate, and sign-off derates those
macros by 10%.

Outline and pins
----------------

The die is 4,716.38 by 1,199.52 um (5.66 mm2), long side east-west. The
probe pins are on the south edge under the middle of the block, the trace
and cross-trigger pins on the north edge above the record FIFO, and the
clocks, resets, AHB and test pins on the west edge, with ``clk`` at the
middle of that edge. Signal pins are on met2 (north and south) and met3
(west). Inside, signals use met1 to met4 and the power grid met4 and met5.

The table is printed by ``make pin_table`` (``flow/pin_table.tcl``) from the
LEF of release 1.1. Positions are the centres of the pin shapes, from the
block's lower left corner.

=================  =========  =============  =====  =============================
pin                direction  edge           layer  position (um)
=================  =========  =============  =====  =============================
scan_in[7:0]       input      west           met3   y 20.74 to 1176.74
ahb_haddr[15:0]    input      west           met3   y 100.98 to 537.54
ahb_hrdata[31:0]   output     west           met3   y 469.54 to 521.22
hclk               input      west           met3   y 523.94
ahb_hwrite         input      west           met3   y 526.66
ahb_hsel           input      west           met3   y 528.02
ahb_hresp          output     west           met3   y 529.38
ahb_hready         input      west           met3   y 530.74
ahb_htrans[1:0]    input      west           met3   y 532.10 to 1178.10
ahb_hreadyout      output     west           met3   y 533.46
ahb_hsize[2:0]     input      west           met3   y 536.18 to 540.26
hresetn            input      west           met3   y 541.62
test_mode          input      west           met3   y 542.98
rst_n              input      west           met3   y 545.70
clk                input      west           met3   y 600.10
ahb_hwdata[31:0]   input      west           met3   y 615.06 to 737.46
scan_en            input      west           met3   y 699.38
scan_out[7:0]      output     west           met3   y 738.82 to 748.34
xtrig_out[3:0]     output     north          met2   x 2016.87 to 2072.07
trace_data[31:0]   output     north          met2   x 2018.71 to 2197.19
trace_valid        output     north          met2   x 2037.11
trace_ready        input      north          met2   x 2063.79
probe_data[127:0]  input      south          met2   x 1876.11 to 1992.95
probe_valid        input      south          met2   x 1993.87
VGND               inout      east and west  met5   y 27.20 to 1169.60, 86 shapes
VPWR               inout      east and west  met5   y 40.80 to 1183.20, 86 shapes
=================  =========  =============  =====  =============================

Keep-out
~~~~~~~~

The LEF closes met1 to met4 over the whole outline, and met5 over the 86
supply straps, so the top can route across the block only on met5 between
the straps. Our own cells and rails stop 13.8 um (west, east) and 13.6 um
(north, south) inside the outline, so no rule asks for space between the
top's rows and the block.

We ask for a placement halo of 10 um on every side. On the west edge the
densest 100 um holds 72 pins (release 1.1), under half the met3 tracks,
and the halo leaves the top's router room to turn them before its own
cells. On the east and west edges it also keeps the strap ends free for
the chip grid.

Supply and IR drop
------------------

``VPWR`` and ``VGND`` are the ends of the met5 straps on the west and east
edges, 3.2 um wide at a pitch of 27.2 um per net, 43 straps each. The chip
grid must join every strap end on both edges. Placing the block so that its
straps continue the chip's met5 straps at the same pitch does that without
extra shapes.

The static drop inside the block was 0.42% (7.6 mV) at sign-off (run
``signoff-5``), with the supply fed only at the strap ends and the SRAM
power taken from the specification's figures, so it is an estimate. The
drops of the two levels add up against the 3% per rail of the
specification. We claim 1% (18 mV) for the block, which leaves 2% (36 mV)
for the chip grid from its pads to the strap ends.

Clocks
------

``clk`` is 75 MHz and ``hclk`` 50 MHz. They are asynchronous, and only the
AHB bridge crosses between them. Both enter from the west.

The insertion delay is the mean clock arrival at the registers, taken
midway between the early and late arrival under the 5% derates. Sign-off
counts the port budgets from the register nearest that mean, with its late
arrival for a ``-max`` delay and its early arrival for a ``-min`` delay, and
the standalone SDCs carry those figures.

=====  ======  =============  ===========================
clock  corner  mean (ns)      reference register (ns)
=====  ======  =============  ===========================
clk    ss      5.804          5.514 early, 6.094 late
clk    ff      2.160          2.052 early, 2.268 late
hclk   ss      1.523          1.440 early, 1.592 late
hclk   ff      0.568          0.540 early, 0.597 late
=====  ======  =============  ===========================

The table gives the figures of release 1.2, from its generated SDC files
(run ``signoff-6``). Release 1.1's clk means are 1.4 ps (ss) and 0.5 ps
(ff) lower on the same tree cells; the ECO routed 251 nets again, and
which of their wires moved the mean was not traced. The clock tree is
built to the budget in the specification (Clock insertion delay): the
latest clk register arrives at 6.11 ns at ss and 2.23 ns at ff on both
releases, against 6.3 and 2.6 ns, with 0.45 and 0.14 ns of skew (``make
clock_report``). The
``hclk`` reference register at ss is a spare flop of the bridge's set,
which the tree clocks like any other.

The top should clock its own registers that talk to the block at the
block's mean arrival. Its tree therefore reaches the block's ``clk`` pin
5.80 ns (ss) or 2.16 ns (ff) before those registers, and the ``hclk`` pin
1.52 ns or 0.57 ns before. The timing models carry the insertion delay as
clock-tree arcs (min and max over the registers, 5.52 and 6.00 ns for
``clk`` at ss without derates) for a tree builder that reads them. The
block's delay scales by 2.7 between the corners, which the top's tree will not match exactly. We balance at the slow
corner and check hold at the fast corner, because every ``-min`` budget is 0
and a top register clocked after the block's mean arrival loses that much
hold at the port.

Cross-trigger outputs
~~~~~~~~~~~~~~~~~~~~~

From release 1.2 every ``xtrig_out`` pulse lasts at least four ``clk``
cycles (53.3 ns), so a matrix that samples with the 50 MHz fabric clock
sees each one on at least two edges. A pulse rises in the same cycle as the
one-cycle pulse of release 1.1 and falls four cycles after the last
failure that it reports. Two pulses with a single low cycle between them
(13.3 ns) may reach a 20 ns sampler as one. The outputs stay registered,
with the same 7.3 ns budget, and a core reset drives them low at once
(interface description, cross-triggers).

Port budgets
~~~~~~~~~~~~

Each budget counts from the mean clock arrival at the block's registers.
Every ``-min`` delay is 0.

======================================  =====  ==================  ===================
ports                                   clock  input max (ns)      output max (ns)
======================================  =====  ==================  ===================
probe_valid, probe_data                 clk    5.3
trace_ready                             clk    6.0
trace_valid, trace_data                 clk                        6.0
xtrig_out                               clk                        7.3
AHB inputs and outputs                  hclk   9.0                 9.0
scan_in[7:1], scan_out[7:1]             clk    5.333               5.333
scan_in[0], scan_out[0]                 hclk   8.0                 8.0
======================================  =====  ==================  ===================

Resets
------

``rst_n`` and ``hresetn`` are asynchronous, active low, and each has its own
two-flop synchronizer inside. ``rst_n`` must be held low for at least 4 clk
cycles (54 ns) and ``hresetn`` for 4 hclk cycles (80 ns). When both are
asserted together, the longer of the two applies. The block bounds each
from its pin to its synchronizer at 13.333 ns and has no hold check on
them, so the top needs no timing of its own for them beyond the minimum
lengths.

Test
----

* Eight scan chains, ``scan_in[i]`` to ``scan_out[i]``: chain 0 holds the 90
  hclk flops, chains 1 to 7 hold 1,282 clk flops each. Hold ``test_mode``
  at 1 and ``scan_en`` at 1 to shift. Both clocks then run at 25 MHz.
* ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` opens
  every clock gate and holds the SRAM chip selects off.
* In function both are held at 0. The SDCs hold them there by case
  analysis, so the shift paths are not in the timing models.
* ``scan_en`` must change only at the shift rate, with no clock edge within
  one shift period (40 ns) after a change. The layout times it into the
  scan enables to that period and no faster.
* Release 1.2 adds eight flops outside the chains, the hold counts of the
  cross-triggers (spare flops). In a capture cycle the four ``xtrig_out``
  scan flops take them, so a test program must mask those four captured
  bits. The 197 cells of the hit logic behind them and the 36 cells of the
  change then go unobserved by single-capture patterns, about 0.3% of the
  block's cell inputs.

Spare cells
-----------

The netlist holds 399 spare cells in 19 sets, each with its own tie cell,
all named ``spare_*`` (specification, Spare cells). Unused ones have no
function, with inputs tied and outputs open, and a change in the metal
layers alone can connect them. Release 1.2 used 36 of them for the
cross-trigger hold, in the sets ``group0_west``, ``regs``, ``hub_west``
and ``probe``, which keep 10 to 12 spares each (NAND, NOR, XOR, mux and
the plain flop among them) and no free reset flop; the other 15 sets are
whole, 359 spares in all (specification, Use of spares). The 57 spare
flops are clocked, 38 of them straight from the tree and 19 through the 19
spare clock gates, which are held open, so
the block has 9,046 ``clk`` and 93 ``hclk`` register clock pins rather
than 8,992 and 90, and the spares take a small share of the clock power.
They are not in the scan chains, whose lengths are unchanged.

Constraints and timing models
-----------------------------

``acu_slow.sdc`` and ``acu_fast.sdc`` are generated by ``flow/views.tcl``
from the functional constraints as they stand, with their comments, and
need nothing outside the file. The functional constraints count port
delays from the mean clock arrival through ``at_mean_arrival``, a
procedure of the sign-off command. The generated files write the arrival
into each port delay as a number instead, so each corner has its own file.
Read back with the netlist and parasitics of the same corner, they gave
the port-path slack of sign-off within 0.52 ps at ss and 0.18 ps at ff on
584 and 583 port paths (release 1.2, run ``signoff-6``, ``make
views_check``; 0.48 and 0.17 ps on release 1.1). The clocks are
propagated.

The timing models were compared with the netlist at every port under the
same SDC (``make views_model``). On the views of release 1.2 they agree
within 37.8 ps at ss and 15.1 ps at ff over 544 port checks, the same
figures and ports as on release 1.1 (11.6 and 2.7 ps on release 1.0).
The eight largest differences at ss all lie at four ``ahb_hwdata``
inputs, where the model reads setup up to 38 ps worse and hold up to
34 ps better than the netlist (``ahb_hwdata[15]``, with 0.47 ns of hold
slack in the netlist). The outputs agree within 8.6 ps. Why those inputs
differ was not traced. The comparison also shows what the models hold.

* The setup and hold arcs at the inputs carry the block's derates.
* The clock-to-output and clock-tree arcs are nominal, so the top's own 5%
  derates must reach the ``acu`` instance, as they do unless excluded.
* No arc holds clock uncertainty, so the top's own applies.

The models leave out every exception that names inner pins: the bounds of
``rst_n`` and ``hresetn`` to their synchronizers and the bounds of the
clock crossings, which lie inside the block. At the top ``rst_n`` and
``hresetn`` therefore have no timed path through the models. The
crossings stay inside the block, so they do not affect the top.

Not checked
-----------

* DRC density was not checked by sign-off, and the SRAMs are black boxes to
  DRC and LVS, so their interiors are not checked.
* The SRAMs have a typical view only. Every timing figure that runs through
  them is an estimate, and so is the IR drop, which rests on their power
  from the specification.
* No top level has been built with these views, so the keep-out, the
  supply connection and the clock balance above are not yet tried.
* The antenna figures of the LEF come from the abstract writer and were not
  checked against the GDS.
