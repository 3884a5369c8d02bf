Hand-off views of the second routed layout
==========================================

Run ``views-1`` built the hand-off views from the routed database of run
``route-2`` (``build/layout/11_eco``, layout of commit 1bfef82) with the
functional constraints whose exceptions name the synchronizer and bridge
pins, and checked them:

.. code-block:: text

   make views       VIEWS_DIR=build/views-dev/views LAYOUT_THREADS=2 THREADS=2
   make views_check VIEWS_DIR=build/views-dev/views VIEWS_SIGNOFF_DIR=build/views-dev/signoff
   make views_model VIEWS_DIR=build/views-dev/views

Each make call took ``-o`` on the database and the GDS, so that the layout
was not rebuilt. The views took about 2 minutes, the checks 1 min 18 s and
the model comparison 2 min 18 s, on two threads. The reference for the
read-back was a sign-off run on the same layout and constraints:

.. code-block:: text

   signoff run signoff/acu.toml --only slack,constrained --out build/views-dev/signoff -j 2
   PASS  slack        45 of 45 items passed, 383 s
   PASS  constrained  19 of 19 items passed, 726 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   figures: period_ns=13.333 setup_slack_ns=0.32859 hold_slack_ns=0.068201 timed_endpoints=54312

Parasitics
----------

A first comparison in OpenSTA used the functional constraints and the
layout's own SPEF files, which the router extracts with the kit's rules.
Against a sign-off run made before the exceptions were narrowed (hence 587
paths), its port-path slack was up to 0.187 ns away at ss, and 547 paths
differed by more than 5 ps. The same netlist and constraints with
sign-off's SPEF agreed within 0.8 ps, so the difference lies in the
extraction. The router's SPEF gives the net behind the ``probe_data[5]``
input buffer 9.3 fF, and sign-off's 8.3 fF. Setting the kit's cut
resistances on the router's extraction did not close the gap.

The views now extract both corners with OpenROAD from the final DEF, with
the cut resistances of the kit's nominal technology LEF, as sign-off does
(``flow/views_parasitics.tcl``).

==================================  ==========  ==============  =============
SPEF of the read-back (ss)          port paths  over 5 ps       largest (ps)
==================================  ==========  ==============  =============
router's extraction (layout stage)  587         547             187.4
OpenROAD from the DEF (views)       584         0               1.45
==================================  ==========  ==============  =============

Standalone SDC
--------------

The views write ``acu_slow.sdc`` and ``acu_fast.sdc`` from the constraints
as they stand. Each port delay that counted from ``at_mean_arrival`` gets
the late arrival of the reference register of at_mean_arrival for ``-max`` and the
early one for ``-min``, as the timer uses a reference pin (the reports show
no reconvergence credit on such paths, so plain numbers give the same
slack). The mean alone would have put every port path of ``clk`` about
0.40 ns off sign-off at ss (the late arrival less the mean).

.. code-block:: text

   views: clk mean arrival 8.0700 ns, early 7.6664 ns, late 8.4734 ns at u_threads.g_group[2].u_group.record_offer_assertion[3]$_DFF_PP0_/CLK
   views: hclk mean arrival 1.1954 ns, early 1.1388 ns, late 1.2587 ns at u_ahb.ahb_hrdata[0]$_DFF_PP0_/CLK
   views: clk mean arrival 2.9678 ns, early 2.8194 ns, late 3.1162 ns at u_regs.g_assertion[25].antecedent_q[6]$_DFF_PP0_/CLK
   views: hclk mean arrival 0.4352 ns, early 0.4018 ns, late 0.4441 ns at u_ahb.held_write_data[19]$_DFF_P_/CLK

The read-back in OpenSTA (``checks/views_readback.tcl``) read each file
with the netlist and the SPEF of its corner, found no unmatched name, and
no unconstrained endpoint but the first flop of ``u_bridge_reset_sync``,
which only the ``hresetn`` bound reaches and which the timer lists all the
same. Every setup and hold path that sign-off reports with a port at one
end was timed again from the same start to the same end.

======  ==========  ================  ============  ==========
corner  port paths  largest (ps)      tolerance     result
======  ==========  ================  ============  ==========
ss      584         1.45              5 ps          pass
ff      584         0.28              5 ps          pass
======  ==========  ================  ============  ==========

Timing models
-------------

The models of the earlier views were written with ideal clocks, because
the constraints were read without ``clock_tree_built`` and at_mean_arrival then
leaves the clocks ideal. The clock-to-output arc of ``trace_data[5]`` started at
2.16 ns in the ss model, where the netlist gives 10.88 ns from the clock
pin. The views now set it and propagate the clocks before the models are
written.

``checks/views_model.tcl`` times the netlist with its SPEF, and the model as
the one cell of a wrapper with the same ports, under the same standalone
SDC, and compares the worst setup and hold slack of every port (model less
netlist, so a positive figure is where the model is the more optimistic).

======  ====================  =======================  =======================
corner  model                 ports compared           largest difference
======  ====================  =======================  =======================
ss      earlier views         544                      8,539 ps
ss      views-1               544                      22.6 ps
ff      earlier views         544                      3,185 ps
ff      views-1               544                      4.4 ps
======  ====================  =======================  =======================

The worst few of views-1:

======  =================  ======  ====  ============  ==========  =========
corner  port               dir     side  netlist (ns)  model (ns)  diff (ps)
======  =================  ======  ====  ============  ==========  =========
ss      trace_data[8]      output  max   4.7190        4.6964      -22.6
ss      trace_valid        output  max   4.3111        4.2892      -21.9
ss      scan_out[4]        output  max   5.5092        5.4892      -20.0
ss      probe_data[36]     input   min   1.0532        1.0412      -12.1
ff      scan_out[6]        output  max   6.7634        6.7590      -4.4
ff      trace_data[17]     output  max   6.1713        6.1669      -4.4
ff      scan_in[5]         input   min   0.2620        0.2589      -3.1
======  =================  ======  ====  ============  ==========  =========

By group at ss, the inputs' setup slack is 7.6 ps more optimistic in the
model on average and their hold slack 8.5 ps less, the outputs' setup slack
11.5 ps less and their hold slack 2.7 ps more. Dropping the derates from
the wrapper's SDC moved the outputs by about 0.33 ns and the inputs by
under 0.02 ns, and dropping the uncertainty moved the input setup slack by
0.47 ns. So the input checks carry the block's derates, the clock-to-output
arcs are nominal and take the top's derates, and no arc holds uncertainty.

What the models leave out is every exception with ``-to`` on inner pins,
as the router warns when it writes them. In the wrapper these names match
nothing. For the ports this is the bound of ``rst_n`` and ``hresetn`` to
their synchronizers. The netlist times them under that bound (slack 13.26
and 12.46 ns at ss), and the models have no path from them. The models
still hold setup and hold arcs of both resets against ``clk`` (hold 8.4 ns
at ss, about the clock's insertion delay), which only a top that gives them
an input delay would use. The crossing bounds lie
inside the block and change no port.

Pins and LEF
------------

``checks/views_pins.tcl`` found the same 279 signal bits, directions and ten
buses in the netlist, the LEF and both models, the supply pins ``VPWR`` and
``VGND`` in the LEF and both models, and every ``get_ports`` name of both
SDCs on a port of the right direction.

``checks/views_lef.tcl`` found the SIZE equal to the planned die and to the
DEF (4,716.38 by 1,199.52 um), all 281 pins on their planned edges and
layers, ``clk`` 0.34 um from the middle of the west edge, met1 to met4
closed over the die, and the met5 obstruction equal to the 86 straps of the
grid. The earlier abstract closed met5 over the whole die, which kept the
top from routing across the block at all. The views now write the straps
alone.

Bad inputs
----------

Each check was run on a copy of the views with one fault, and failed.

* ``probe_valid`` misspelled ``probe_vaild`` in a copy of ``acu_slow.sdc``.
  The read-back at ss failed on the name, on the endpoint that lost its
  input delay and on the four sign-off paths that it no longer finds, and
  the pin check failed on the name:

  .. code-block:: text

     readback: FAIL Warning 366: acu_slow.sdc line 35, port 'probe_vaild' not found.
     readback: FAIL unconstrained endpoint u_probe.probe_valid_q$_DFF_PP0_/D
     readback: FAIL no max path from probe_valid to u_probe.probe_valid_q$_DFF_PP0_/D
     readback: FAIL slow (acu_slow.sdc, 7 problems)
     pins: FAIL acu_slow.sdc: get_ports probe_vaild matches no port

* ``trace_ready`` renamed ``trace_rdy`` in a copy of ``acu.lef``:

  .. code-block:: text

     pins: FAIL 1 ports of acu.v are not in acu.lef: trace_ready
     pins: FAIL 1 ports of acu.lef are not in acu.v: trace_rdy

* The abstract of the earlier views, with met5 closed over the die:

  .. code-block:: text

     lef: FAIL obstruction met5: 1 rectangles, 86 met5 straps in the layout, 1 rectangles that are no strap, 0 straps left open

* ``clk`` moved to met2 in a copy of ``acu.lef``:

  .. code-block:: text

     lef: FAIL pin edges and layers: 281 pins, 1 off their planned edge or layer
     lef:   clk on met2 at (0 599.95 0.8 600.25), planned met3 on the west edge

* The read-back pointed at a folder without a sign-off run:

  .. code-block:: text

     readback: FAIL no sign-off timing report at build/views-dev/no_signoff/timing/func/ss_100C_1v60/sta.tsv

``make views_check`` ended with ``views_check: FAIL`` and exit status 2 in
each of the first three cases, and with ``views_check: PASS`` on the views.
The last two cases ran the check scripts alone, which exited with 1.

Not checked
-----------

* The comparison with sign-off covers the port paths that sign-off reports,
  which is the worst path of each endpoint. A port path that is not the
  worst at its endpoint is compared only through the model comparison.
* The model comparison has no limit of its own and judges nothing.
* The SRAM figures rest on typical views and are estimates.
* No top level has read these views.
