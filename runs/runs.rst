Runs
====

Each row is one run of the flow; cells are those of the synthesized
netlist, and the area column gives the synthesized area, or the die once a
layout exists. Slack is at the slow corner
(ss_100C_1v60) in mode func; hold is at the fast corner (ff_n40C_1v95).
Records of runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk WNS (ns)
     - clk TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - synth-48
     - 2080d50
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 54,957
     - 2,546,985
     - slot-count.rst
   * - synth-36
     - 2080d50
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 47,047
     - 2,471,320
     - slot-count.rst
   * - place-1
     - 8b178bd
     - detailed placement
     - +0.647
     - 0
     - 
     - 1,325 (estimate)
     - 
     - 47,047
     - 2,471,320
     - place-1.rst
   * - route-1
     - 1705916
     - GDS, sign-off
     - -0.498 (sign-off)
     - -9.006 (sign-off)
     - 
     - 168
     - 0
     - 47,047
     - 5,677,963 (die)
     - route-1.rst
   * - route-2
     - 1bfef82
     - GDS, sign-off
     - +0.329 (sign-off)
     - 0
     - +0.068
     - 131
     - 0
     - 47,038
     - 5,657,392 (die)
     - route-2.rst, signoff-3.rst

Generated files here: ``signoff.csv`` is written by the sign-off command's
``--record`` option (run ``signoff-3``). ``congestion.png`` and the README's
``doc/acu_layout.png`` are drawn from the DEFs of run ``route-2`` by
``make congestion_picture`` and ``make layout_picture`` (``flow/``), at
3,000 and 1,200 pixels wide.
