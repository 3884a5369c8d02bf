Runs
====

Each row is one run of the flow. Slack is at the slow corner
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
