First routed layout and its sign-off
====================================

The first run to GDS (commit 1705916 for the flow, RTL at 7028a24) added the
clock trees, global and detailed routing, fill and two ECO rounds. After the
tree, with the logic still packed at the middle of the strip, global routing
overflowed about 8,000 tracks (met1 3,968, met2 2,022, met3 1,972). Three
changes took it to 168 tracks:

* placement density 0.30 in place of 0.45;
* a density cap of 20% under the west half of the record FIFO, where the
  hub's wiring to the FIFO and the trace pins meets the probe wiring;
* soft blockages 20 um wide round every macro, so that the channel mouths
  stay free for the SRAM pins.

The router then finished with no violation. The full sign-off run on that
layout (``build/so_full1``) gave:

.. code-block:: text

   ERROR rtl          yosys: Cannot add cell `...u_address0_drive_feed1' because a
                      signal with the same name was already created
   FAIL  electrical   slew/func/ss_100C_1v60: 18 pins over; worst
                      ...g_mask_drive[0].u_mask0_drive_feed3/A 1.941 ns (at most 1.5)
   FAIL  parasitics   11 of 64532 loaded nets have no or partial parasitics
   FAIL  slack        setup/func/ss_100C_1v60: -0.49815 ns, u_threads.u_spawn.predicates[0]
                      to u_threads.u_spawn.compare_pc[11]; 36 of 18889 endpoints miss
   FAIL  gatesim      synth/test=bus: fails from seed1, seed2, seed3, ones
   PASS  drc, lvs, routing, antenna, placement, macros, clocks, sdc, coverage, mutants

Causes and fixes:

* The floorplan put a fixed chain of three feed cells in front of each SRAM
  pin inverter, to keep its input edge under 0.08 ns. Each feed cell had the
  name of a net, which stopped every check that reads the netlist, and the
  first cell's input net, held from repair, reached 1.94 ns. The chain was
  dropped; the inverter stays fixed at its pin and repair drives its input.
* The spawn path (predicate register, antecedent match, pick of four, start
  PC) holds about 12.9 ns of logic at the slow corner. Two clock buffers
  now delay the ``compare_pc`` registers by about 0.4 ns, which their own
  outputs can spare (over 2 ns of slack), and sign-off's setup slack went
  from -0.206 to +0.120 ns on the layout with the fixes above.
* Freeing ``test_mode`` in the layout flow timed the reset bypass into every
  asynchronous reset, about 5,600 paths that missed by 2.2 ns and took most
  of the repair effort. The flow now holds it, as every sign-off mode does.
* The gate-level failure of the bus run is a fault of the simulator that the
  sign-off command builds the bench with (see ``route-2.rst``).
* One tie cell fed the mask inputs of all nine SRAMs across the die, at
  1.8 ns of slew; each load now has its own. 41 AHB ports had no buffer;
  placement now adds them.
