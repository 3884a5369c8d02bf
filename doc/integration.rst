Integration notes
=================

The ACU is delivered as one hard block, ``acu``, for the debug strip between
the debug fabric tap (south) and the trace buffer (north). These notes cover
what the top level needs from it. The ports and registers are in the
interface description, and the behaviour in the specification.

The hand-off views are those of release 2.1, a new layout of the RTL of
release 2.0, whose bus bridge takes the core's answer only from registers
that the core reset does not clear, and whose AHB slave answers a
transfer addressed in its exit from reset (design review J1 and J2). The
behaviour at the ports is that of release 1.4, but for bus accesses
around either reset (Resets below) and a register read that takes one
hclk cycle longer. The outline, supply grid, port budgets and every pin
(edge, layer, position and shape) are those of release 1.3. Placement,
the clock tree and the cells that repair adds are new. Figures of
release 2.1 name run ``signoff-15``.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the
final database (``build/layout``, stage ``11_eco``), and ``make signoff``
builds them before it runs sign-off. ``make views_check`` checks the views
against sign-off, and ``make views_model`` compares the timing models with
the netlist.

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

The pins have not changed since release 1.3. The floorplan places every
signal pin from a pin plan generated from the release 1.3 layout, and
``make floorplan_check`` fails on a pin away from it, so the top level's
wiring to the block stays valid. The pin shapes, layers and directions of
the release 1.4 LEF are those of release 1.3's, and only the antenna
figures differ. The table is printed by ``make pin_table``
(``flow/pin_table.tcl``) from the LEF of release 1.4. Positions are the
centres of the pin shapes, from the block's lower left corner. Release
1.3 had moved the pins along their edges against release 1.2, by up to
385 um on the west edge.

=================  =========  =============  =====  =============================
pin                direction  edge           layer  position (um)
=================  =========  =============  =====  =============================
scan_in[7:0]       input      west           met3   y 20.74 to 1176.74
ahb_hwdata[31:0]   input      west           met3   y 445.06 to 734.74
ahb_hrdata[31:0]   output     west           met3   y 465.46 to 529.38
ahb_haddr[15:0]    input      west           met3   y 485.86 to 526.66
ahb_hready         input      west           met3   y 530.74
ahb_hsel           input      west           met3   y 532.10
ahb_hsize[2:0]     input      west           met3   y 533.46 to 538.90
ahb_hreadyout      output     west           met3   y 536.18
ahb_hresp          output     west           met3   y 537.54
ahb_htrans[1:0]    input      west           met3   y 540.26 to 1178.10
ahb_hwrite         input      west           met3   y 542.98
hclk               input      west           met3   y 544.34
hresetn            input      west           met3   y 545.70
test_mode          input      west           met3   y 547.06
rst_n              input      west           met3   y 549.78
scan_en            input      west           met3   y 560.66
clk                input      west           met3   y 600.10
scan_out[7:0]      output     west           met3   y 685.78 to 710.26
trace_data[31:0]   output     north          met2   x 2016.87 to 2084.03
trace_ready        input      north          met2   x 2035.27
trace_valid        output     north          met2   x 2037.11
xtrig_out[3:0]     output     north          met2   x 2038.95 to 2090.47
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
densest 100 um holds 71 pins (release 1.3), under half the met3 tracks,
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

The static drop inside the block was 0.31% (5.5 mV) at sign-off (run
``signoff-15``; 0.31% in release 2.0, 0.30% in releases 1.5 and 1.7, 0.43% in release 1.4), with the supply fed only at the
strap ends and the SRAM power taken from the specification's figures, so
it is an estimate. The
drops of the two levels add up against the 3% per rail of the
specification. We claim 1% (18 mV) for the block, which leaves 2% (36 mV)
for the chip grid from its pads to the strap ends.

Power
-----

Sign-off estimates 76.3 mW for its workload at the typical corner (run
``signoff-15``; release 2.0: 77.1 mW, release 1.8: 78.9 mW, release 1.7:
71.9 mW, release 1.5: 72.1 mW, release 1.4: 105.3 mW): 50.6 mW in the
nine SRAMs, of which 48.0 mW is the specification's fixed share per
macro, and 25.7 mW of logic, 15.7 mW of it clock power, as sign-off's
report groups them. Since release 2.0 the workload runs 5% longer than on
release 1.9, as its bus reads take a cycle more. The planned clk
distribution of release 1.8 added about 7 mW of clock power, most of it
in the H-tree's fixed cells and in the pads that balance its taps
(``runs/signoff-12.rst``). The SRAMs'
part follows the ports' use, since each port's clock now passes only in
the cycles in which the port is requested. A use that requests every port
in every cycle would add about 27 mW, as in release 1.4
(``runs/power-1.rst``). Every power figure is an estimate, since the SRAMs
have typical views only.

For an upper figure, ``make power_peak`` takes the activity of the bench
run that keeps the most microcode ports fetching. It measures each run's
port duty on the RTL, and the ``stall`` run leads by far (72% of its
cycles against 6% in the workload), because its counter sweep holds all
36 slots live and every port then fetches in three cycles of four. The
final netlist runs over 4,000 cycles of that sweep (200.000 to 253.332
us), and the layout tool reads the dump with the final database and its
slow-corner parasitics and reports the power at the typical corner, as
sign-off does. The same script gives the workload's figure beside it,
within 0.3 mW of sign-off's. On the release 2.1 layout (a working build
whose final DEF is that of run ``signoff-15``):

=============================  ==========  ==========
figure (mW)                    workload    ``stall``
                                           sweep
=============================  ==========  ==========
total                          76.1        104.1
SRAMs (views and fixed share)  50.6        61.1
logic                          25.5        43.0
clock (part of logic)          16.2        20.1
=============================  ==========  ==========

The sweep sends the same frame in every cycle, so the predicate compares
and the history data toggle less than under changing frames, and the
figure is not a bound. The target judges nothing.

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
clk    ss      5.414          5.143 early, 5.684 late
clk    ff      2.045          1.943 early, 2.147 late
hclk   ss      1.934          1.823 early, 2.014 late
hclk   ff      0.714          0.677 early, 0.749 late
=====  ======  =============  ===========================

The table gives the figures of release 2.1, from its generated SDC files
(run ``signoff-15``). The clk distribution from the pin to the clock gates
is planned (specification, Clock insertion delay): a trunk to the hub and
an H-tree of fixed cells to 63 taps, six stages from the hub to every tap,
with the tree builder's trees only below the taps. The latest clk register
arrives at 5.86 ns at ss and 2.16 ns at ff, against the budgets of 6.3 and
2.6 ns, with 0.44 and 0.16 ns of skew (``make clock_report``). On five
placer seeds of release 1.8 the latest register lay within 5.77 to
6.05 ns at ss (``runs/clock-5.rst``), so an ECO or a derivative moves the
insertion delay by a few tenths of a ns at most. The 18 SRAM clock pins,
each behind its port's gate, arrive within 0.25 ns of the registers' mean
at both corners, which ``make clock_report`` holds (-0.22 to +0.07 ns at
ss).

The top should clock its own registers that talk to the block at the
block's mean arrival. Its tree therefore reaches the block's ``clk`` pin
5.41 ns (ss) or 2.04 ns (ff) before those registers, and the ``hclk`` pin
1.93 ns or 0.71 ns before. The timing models carry the insertion delay as
clock-tree arcs (min and max over the registers, 5.15 and 5.55 ns for a
rising ``clk`` with a sharp edge at ss, without derates) for a tree
builder that reads them. The
block's delay scales by 2.6 between the corners, which the top's tree will not match exactly. We balance at the slow
corner and check hold at the fast corner, because every ``-min`` budget is 0
and a top register clocked after the block's mean arrival loses that much
hold at the port.

Cross-trigger outputs
~~~~~~~~~~~~~~~~~~~~~

Since release 1.2 every ``xtrig_out`` pulse lasts at least four ``clk``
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
Every ``-min`` delay is 0. The inputs keep at least 0.05 ns of hold
slack at ff in both modes (specification, Clocks and test), so a top
register clocked up to that much after the block's mean arrival still
meets hold at the port.

======================  ==============  ==========================
inputs                  hold slack, ff  setup slack, ss
======================  ==============  ==========================
probe_data              +0.119 ns       +4.772 ns
probe_valid             +0.180 ns       +2.917 ns
trace_ready             +0.307 ns       +2.615 ns
ahb_hwdata              +0.139 ns       +8.656 ns
ahb_haddr               +0.138 ns       +5.819 ns
other AHB inputs        +0.137 ns       +5.205 ns
scan_in                 +0.114 ns       +5.419 ns
======================  ==============  ==========================

The figures are sign-off's (run ``signoff-15``), which the views'
netlist and parasitics under the standalone SDC read back within 0.56 ps;
sign-off's ``shift`` gives the same hold slack.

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
asserted together, each is held for at least its own minimum length, and
they may be released in either order. The block bounds each
from its pin to its synchronizer at 13.333 ns and has no hold check on
them, so the top needs no timing of its own for them beyond the minimum
lengths.

Inside, the core reset release runs through a planned tree of five buffer
levels from its synchronizer to all 8,132 reset pins of the core
registers (specification, Reset distribution). Recovery slack is +8.175 ns
(ss) and removal slack +0.764 ns (ff) on those pins in ``func`` (run
``signoff-15``), so the release takes
effect on one clock edge everywhere. In ``shift``,
``rst_n`` reaches the registers through the same tree within one shift
period.

Up to release 1.6 a microcode write that reached the core within two
cycles after ``rst_n`` fell was performed in all six copies while the
transfer ended with ERROR (design review F1). Release 1.7 cuts that
request with the core reset. In silicon ``rst_n`` must fall at least
8.514 ns ahead of the ``clk`` edge that ends the write's cycle
(specification, Bus requests and the resets). A write whose cycle ends
closer to the fall can leave the old word, the new word or a word in
doubt, and its transfer ends with ERROR, as does a write whose result the
bridge had not yet taken when ``rst_n`` fell. Software that sees ERROR on a microcode
write around a core reset should therefore read the word back, or write
the microcode again, before it arms the block. Every other word keeps its
value.

A core reset alone never leaves the bus waiting. The slave answers every
access that the bridge started: with OKAY and the right word when the
bridge took the core's result before ``rst_n`` fell, and with ERROR
otherwise (specification, Resets).

An AHB reset alone leaves the core running, so a ``RECORD`` read that it
cuts ends with ERROR while the core has still taken out the word that it
read. That word is lost. When it was a time word that the bus reader made
for itself, the bus reader counts it as received, and the next records
come without it. Software that sees ERROR on a ``RECORD`` read around an
AHB reset should therefore take bits 31:25 of the following records'
start times as unknown until the bus reader's next time word.

``hresetn`` should be asserted together with the reset of the AHB masters
and the decoder, or else only while no master addresses the block, IDLE
transfers included. During its reset the slave holds ``ahb_hreadyout``
low, so a data phase addressed to it, even an IDLE, waits until the exit
and then ends with ERROR. The reset also clears the slave's port registers
as it falls, between hclk edges, so a reset in the middle of a data phase
can change ``ahb_hreadyout`` and ``ahb_hresp`` outside an edge.

A master may address the block in any cycle after ``hresetn`` rises.
Counting hclk cycles from the rise (one later where the synchronizer
takes the rise an edge late), a NONSEQ or SEQ whose address phase
completes in cycles 1 to 4 gets a two-cycle ERROR and is not performed, and
one in cycle 5 or later, or in cycle 4 after an IDLE or BUSY to the block in
cycle 3, is performed. An IDLE or BUSY gets a zero-wait OKAY
from cycle 3 on; in cycles 1 and 2 the slave is still in reset and answers
it with the two-cycle ERROR (specification, Resets).

Test
----

* Eight scan chains, ``scan_in[i]`` to ``scan_out[i]``: chain 0 holds the 90
  hclk flops, chains 1 to 7 hold 1,285 or 1,286 clk flops each. Every
  register is in a chain, the cross-trigger hold counts too, so a test
  program masks nothing. Hold ``test_mode``
  at 1 and ``scan_en`` at 1 to shift. Both clocks then run at 25 MHz.
* ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` opens
  every clock gate, the SRAM port gates too, and holds the SRAM chip
  selects off, so the macros take clock edges in shift but no access.
* In function both are held at 0. The SDCs hold them there by case
  analysis, so the shift paths are not in the timing models.
* ``scan_en`` must change only at the shift rate, with no clock edge within
  one shift period (40 ns) after a change. The layout times it into the
  scan enables to that period and no faster.

Spare cells
-----------

The netlist holds 462 spare cells in 22 sets, each with its own tie cell,
all named ``spare_*`` (specification, Spare cells). None is used. They have
no function, with inputs tied and outputs open, and a change in the metal
layers alone can connect them. Every register region has a set of its
own within 300 um of its registers, the north port registers that drive
the trace and cross-trigger outputs too (``make floorplan_check``):

=====================  ====  ====================================
region                 sets  nearest spare from the registers
=====================  ====  ====================================
group 0 to group 5     12    two sets each, west and east part
hub                    2     west and east part
``u_regs``             1
``u_probe``            2     west and east part
``u_report``           2     west and east part
``u_ahb``              1     on ``hclk``
north port registers   1     0.9 um from their centroid
record FIFO            1     30.5 um outside its pin edge
=====================  ====  ====================================

The 66 spare flops are clocked, 44 of them straight from the tree and 22
through the 22 spare clock gates, which are held open, and the spares take
a small share of the clock power. They are not in the scan chains.

Constraints and timing models
-----------------------------

``acu_slow.sdc`` and ``acu_fast.sdc`` are generated by ``flow/views.tcl``
from the functional constraints as they stand, with their comments, and
need nothing outside the file. The functional constraints count port
delays from the mean clock arrival through ``at_mean_arrival``, a
procedure of the sign-off command. The generated files write the arrival
into each port delay as a number instead, so each corner has its own file.
Read back with the netlist and parasitics of the same corner, they gave
the port-path slack of sign-off within 0.82 ps at ss and 0.50 ps at ff on
588 and 589 port paths (release 1.7, ``make views_check``). The
clocks are propagated.

The timing models were compared with the netlist at every port under the
same SDC (``make views_model``). On the views of release 1.7 they agree
within 9.5 ps at ss and 3.0 ps at ff over 544 port checks (release 1.5:
10.5 and 4.9 ps, release 1.4: 42.6 and 17.0 ps). The largest difference
is now at an output, ``trace_data[2]`` at ss, and the inputs agree within
5.6 ps. A model holds a port's wire only as a lumped capacitance, which
in release 1.4 gave 42.6 ps at an input with a resistive wire,
``ahb_haddr[14]`` (``runs/views-2.rst``). The comparison also shows what
the models hold.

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
