Spawn path without deliberate skew
==================================

The deepest clk path of the frozen RTL (commit 7028a24) ran from the
predicate register through the trigger, a barrel rotation of the triggered
vector, the pick of four (a prefix count), an index encoder, the index
plus the rotation and a 32-way start-PC multiplexer into ``compare_pc``.
The layout of commit 1bfef82 closed it only with 0.4 ns of delay put on
the capture registers in the clock tree, and that delay was most of the
0.821 ns clk skew.

Fix
---

Commit 81170ec changes ``acu_spawn`` alone. The prefix count now runs
over the triggered assertions from the rotation upward followed by those
below it (64 positions), so each rank's hit is one-hot on its assertion
and selects the start PC, the report-pass bit and the drop directly. The
rotation only decodes into a threshold mask, off the predicate path. An
empty rank keeps the values at the rotation, so every register holds what
it held before, and the frame schedule is unchanged.

Yosys's ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` proved the
new module equal to the old one at its ports and registers (350 points,
3 minutes). The same script on a copy with ``>=`` turned into ``>`` in the
threshold mask left 88 points unproven and failed. The script was run by
hand and is not part of the flow; the whole design is proved against its
RTL by the equivalence check of the flow and of sign-off.

Figures
-------

Synthesis of the new RTL gives 47,797 cells and 2,473,780 um2 (47,047 and
2,471,320 um2 before). Its estimate, by ideal clocks and fan-out wires
before any repair, still names a spawn path as the latest (worst slack
-2.44 ns, against -2.12 ns for the old RTL); the one-hot selects load each
hit with 14 pins, which that estimate prices high. After placement and
repair the path is shorter and no longer the worst:

=========================================  ================  ================
detailed placement, ss, ideal clocks       1bfef82           route-3
=========================================  ================  ================
cells on the predicate to compare_pc path  49 (16 buffers)   37 (12 buffers)
its arrival                                10.99 ns          10.54 ns
its slack                                  +1.256 ns         +1.697 ns
worst clk path                             the same          record FIFO read
=========================================  ================  ================

Worst paths at detailed placement of run ``route-3`` (``make worst_paths``
on its 6_detail_place.odb, placed at commit 8642863; setup at ss, hold at
ff; depth in cells between the launching and the capturing pin, and the
buffers and inverters among them):

.. code-block:: text

   group  corner kind    slack  arrival deep bufs  start -> end
   clk    slow  max     0.791   11.649   15    6  u_report.u_record_fifo.u_macro -> u_report.first_epoch[2]$_DFF_P_/D
   clk    slow  max     0.845   11.609   15    6  u_report.u_record_fifo.u_macro -> u_report.first_word[2]$_DFF_P_/D
   clk    slow  max     1.650   10.578   34    9  u_regs.g_assertion[16].antecedent_q[19]$_DFF_PP0_ -> u_threads.u_spawn.newest_report_pass[0]$_DFF_PP0_/D
   clk    slow  max     1.697   10.535   37   12  u_threads.u_spawn.predicates[22]$_DFF_PP0_ -> u_threads.u_spawn.compare_pc[4]$_DFF_PP0_/D
   ucode  slow  max     1.712   10.414    5    5  u_threads.g_group[0].u_group.u_microcode.u_macro -> u_threads.g_group[0].u_group.g_instruction[0].g_present.g_odd.odd_q[21]$_DFF_PP0_/D
   hclk   slow  max     5.236   13.791   12    5   -> u_ahb.ahb_hrdata[19]$_DFF_PP0_/D
   asynchronous slow  max     2.145   11.047   39   38  u_core_reset_sync.stage[1]$_DFF_PN0_ -> u_threads.g_group[4].u_group.key_data[1][7]$_DFF_PP0_/RESET_B
   clk    fast  min     0.044    0.054    1    1   -> u_probe.frame_data[58]$_DFF_P_/D
   hclk   fast  min     0.146    0.146    1    1   -> u_ahb.held_write_data[20]$_DFF_P_/D

The record FIFO and microcode reads start at the falling edge (6.667 ns),
so the FIFO read uses 4.98 ns of its 6.67 ns and the microcode read 3.75
ns. The longest full-cycle clk path arrives at 10.58 ns, 79% of the
period. The reset release from the core reset synchronizer reaches the
far registers through a chain of about 40 buffers that repair builds, at
11.05 ns (83%) with +2.15 ns of recovery slack; a buffer tree for that net
is not built and stays open.

The clock tree no longer has the ``spawn_skew`` buffers (commit e431802),
and the layouts since have met setup at every stage without them
(``clock-1.rst``, ``signoff-4.rst``).

Not run: the bench, coverage and mutants on the RTL of this change alone;
they ran on the final RTL and bench (``signoff-4.rst``).
