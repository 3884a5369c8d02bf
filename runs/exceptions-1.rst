Timing exceptions narrowed
==========================

The third sign-off run counted 20 exceptions covering 16,756 of 54,315
timed endpoints. We counted what each one covers with ``make exceptions``
(``checks/exceptions.tcl``) on the routed database of that run
(build/layout/11_eco.odb, layout of commit 1bfef82), first with the
constraints of commit eae3367 (folder build/exceptions/before_run), then
with the narrowed ones (build/exceptions/make). The layout flow's view of
the func constraints, with ``scan_en`` free, was counted as a third mode
(``flow``), and the synthesized netlist was read with the same script
(build/exceptions/synth).

Nearly all of the 16,756 are the shift mode's reset bounds, which reach
every reset and set pin through the ``test_mode`` bypass. Those are the
pins that the bounds were written for, so they stay. Two bounds reached
more than they were written for:

* Without ``-to``, the reset bounds in func also ended at the bypass mux
  inputs that ``test_mode`` = 0 shuts off, pins of no register (one for
  ``rst_n``, two for ``hresetn``).
* From clock to clock, the crossing bounds matched the bridge alone in both
  sign-off modes, but in the layout flow's view they also covered every
  path from the scan enable's delay against one clock into the registers of
  the other, 9,336 endpoints from hclk into clk where the bridge has 48.
  A new path between the clocks would have passed under them unnoticed.

.. code-block:: text

   FAIL func/acu_func.sdc:75: set_max_delay covers 3 endpoints (->clk 2, ->- 1), 0 inside one clock, 1 at no register, 0 not bounded by it
   FAIL func/acu_func.sdc:77: set_max_delay covers 5 endpoints (->hclk 2, ->clk 1, ->- 2), 0 inside one clock, 2 at no register, 0 not bounded by it
   PASS flow/acu_func.sdc:85: set_max_delay covers 9336 endpoints (hclk>clk 9336), 0 inside one clock, 0 at no register, 0 not bounded by it

The fix names the pins. The reset bounds end at the reset pins of the
synchronizers and at the first flops that sample a raw reset
(``u_bridge_reset_sync`` in both modes, ``u_core_sync`` in shift), and in
shift at every reset and set pin. The crossing bounds run from the
launching clock to the first flop of each toggle synchronizer and to the
bridge's capture registers. The layout flow gets two bounds of its own for
the scan enable's copies, because the same pins are timed against their
own clock there. Every name resolves in the synthesized netlist, the placed
DEF and the routed database.

.. code-block:: text

   PASS func/acu_func.sdc:77: set_max_delay covers 2 endpoints (->clk 2), 0 inside one clock, 0 at no register, 0 not bounded by it
   PASS func/acu_func.sdc:79: set_max_delay covers 3 endpoints (->hclk 2, ->clk 1), 0 inside one clock, 0 at no register, 0 not bounded by it
   PASS flow/acu_func.sdc:100: set_max_delay covers 9288 endpoints (hclk>clk 9288), 0 inside one clock, 0 at no register, 0 not bounded by it
   PASS removed/shift: 8215 of 8215 register paths that case analysis removes in shift are timed in func

Endpoints covered, for each bound together with its hold false path, and
for each case analysis the fan-out of the held port:

====================================  =====  ======  =====
exception                             mode   before  after
====================================  =====  ======  =====
test_mode = 0                         func   8,197   8,197
scan_en = 0                           func   9,380   9,380
rst_n, 13.333 ns                      func   3       2
hresetn, 13.333 ns                    func   5       3
hclk to clk, 13.333 ns                func   48      48
clk to hclk, 20 ns                    func   36      36
scan_en = 1                           shift  9,380   9,380
test_mode = 1                         shift  8,197   8,197
rst_n, 40 ns                          shift  8,147   8,147
hresetn, 40 ns                        shift  55      55
hclk to clk, 40 ns                    shift  48      48
clk to hclk, 40 ns                    shift  36      36
hclk to clk, 13.333 ns                flow   9,336   48
clk to hclk, 20 ns                    flow   128     36
scan_en copies, hclk to clk           flow           9,288
scan_en copies, clk to hclk           flow           92
====================================  =====  ======  =====

No bound covers a path launched and captured by the same clock, before or
after. The case analyses of shift remove 8,215 register paths inside one
clock (the synchronized reset release and the SRAM chip selects), and func
times every one of them.

The sign-off command's own count, from ``signoff run signoff/acu.toml
--only sdc,constrained,exceptions,crossings,slack`` (build/exceptions/signoff),
went from 16,756 to 16,750 excepted endpoints and from 54,315 to 54,312
timed ones, with 20 exceptions. Its count for each SDC line equals the
script's. Every check of that run passed, and so did
the early run on build/layout/6_detail_place.def (build/exceptions/early).

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 749 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  exceptions   3 of 3 items passed, 749 s
   figures: period_ns=13.333 setup_slack_ns=0.32859 hold_slack_ns=0.068201 timed_endpoints=54312 exceptions=20 excepted_endpoints=16750 max_delays_ns=73.333

The script was seen to fail on the constraints of eae3367 (the four FAIL
lines above), and on a copy of the func constraints with three planted
faults (build/exceptions/bad): a name that matches nothing, a bound from clk
into a clk register, and a full false path.

Left open or unchecked:

* ``check_setup`` is not clean by the timer's own measure in either version.
  It reports ``rst_n`` and ``hresetn`` without an input delay, and the
  first flops of ``u_bridge_reset_sync`` and, in shift, ``u_core_sync`` as
  unconstrained. The script passes these only because a reset bound covers
  each one.
* The scan enable's own timing into the scan flops and clock gates is held
  by case analysis in both sign-off modes, so only the layout flow times it.
* The layout was not rebuilt. Synthesis and every layout stage name the
  func constraints as an input, so the next ``make`` redoes them.
