Integration notes
=================

The ACU is delivered as one hard block, ``acu``, for the debug strip between
the debug fabric tap (south) and the trace buffer (north). These notes cover
what the top level needs from it. The ports and registers are in the
interface description, and the behaviour in the specification.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
database of the layout (stage ``11_eco``).

=================  =========================================================
file               content
=================  =========================================================
``acu.gds``        the layout, merged with the kit's cell and SRAM GDS; pin
                   shapes are on datatypes 16 and 20
``acu.lef``        abstract with pins and obstructions on met1 to met5
``acu_slow.lib``   timing model at ss_100C_1v60, from extracted parasitics
``acu_fast.lib``   timing model at ff_n40C_1v95, written in its own session
``acu.v``          routed netlist, without taps, decaps and fill
``acu_slow.spef``  parasitics with the kit's largest extraction rules
``acu_fast.spef``  parasitics with the smallest rules
``acu.sdc``        the functional constraints of the block
=================  =========================================================

The SRAMs have a typical timing view only. Every figure that runs through
them, in the timing models too, is an estimate; sign-off derates those
macros by 10%. The timing models leave out the exceptions that name inner
pins (the bounded clock crossings), so they can be slightly tight.

Outline and pins
----------------

* Die 4,716.4 by 1,199.5 um (5.66 mm2), long side east-west.
* The probe pins (``probe_valid``, ``probe_data``) are on the south edge
  under the middle of the block, the trace and cross-trigger pins on the
  north edge above the record FIFO, and the clocks, resets, AHB and test
  pins on the west edge, with ``clk`` at the middle of that edge.
* Signal pins are on met2 (north and south) and met3 (west). Signals inside
  use met1 to met4 only; met5 carries the power grid.
* Supply pins (``VPWR``, ``VGND``) are the ends of the met5 straps on the
  west and east edges, where the chip grid must join them. The static drop
  inside the block is judged with the supply fed there alone, so the chip
  grid's own drop adds to it.

Clocks and resets
-----------------

* ``clk`` is 75 MHz and ``hclk`` 50 MHz; they are asynchronous, and only
  the AHB bridge crosses between them. Both enter from the west.
* The clk tree has an insertion delay of about 8.1 ns at the slow corner and
  2.9 ns at the fast corner (mean at the registers), and hclk about 1.2 ns
  and 0.43 ns. The port budgets of the block count from the mean arrival at
  its registers, so the top level should balance the block's clock pin to
  that arrival.
* ``rst_n`` and ``hresetn`` are asynchronous, active low, and each has its
  own synchronizer inside. Their minimum lengths are in the specification.

Test
----

* Eight scan chains, ``scan_in[i]`` to ``scan_out[i]``: chain 0 holds the 90
  hclk flops, chains 1 to 7 about 1,282 clk flops each. Hold ``test_mode``
  at 1 and ``scan_en`` at 1 to shift; both clocks then run at 25 MHz.
* ``test_mode`` bypasses the reset synchronizers; ``scan_en`` opens every
  clock gate and holds the SRAM chip selects off.

Constraints at the top
----------------------

``acu.sdc`` uses the helper ``at_mean_arrival`` of the sign-off command
(``/opt/signoff/sdc.tcl``) to count port delays from the mean clock
arrival. A top level that does not have it must replace those lines with
``-clock`` and the block's measured insertion delay.
