Cells per unit, releases 1.3 to 1.5
===================================

``make unit_cells`` synthesizes each unit alone as its own top, at its
clock (clk 13.333 ns, hclk 20 ns), with the approved cell list and the
slow corner. The same target with ``UNIT_RTL_DIR`` set to the RTL of
commit 640f8e7 gave the release 1.3 column. Paths through a unit's ports
have no delay in such a build and are built for area, so the units do not
add up to the flat netlist. Only the spawn unit changed.

================  ===========  ===========  =========  ===========
unit              1.3 cells    1.4 cells    change     flip-flops
================  ===========  ===========  =========  ===========
acu_probe         405          405          0          211
acu_predicates    4,709        4,709        0          0
acu_spawn         4,182        3,806        -376       287
acu_alloc         3,802        3,802        0          605
acu_group (one)   5,401        5,401        0          905
acu_report        1,941        1,941        0          752
acu_regs          6,085        6,085        0          2,787
acu_ahb           151          151          0          88
================  ===========  ===========  =========  ===========

The spawn unit is 9% smaller. Its S(N) registers and their values are
the same in both releases (``make spawn_equiv``), so the difference is the
lookup alone: the one-hot AND-OR trees of four ranks and the fifth read at
the rotation, against four reads by assertion number.

The flat synthesis of the whole block (``make synth``, with the func
constraints) gives 47,786 cells, 9,072 flip-flops, 298 clock gates and
nine SRAMs, and 2,476,470 um2, at 36 slots. Release 1.3 gave 47,842 cells
and the RTL freeze 47,047, the plan's figure for 36 slots. The flat count
falls by 56 cells only, against 376 in the unit build. A walk of the two
flat netlists back from the S(N) registers (a working script, not
committed) counts 1,857 cells in 1.3 and 2,189 in 1.4 behind the
assertion number, valid and drop registers, and 3,071 and 3,088 behind
the start PC and pass registers. The two cones share the pick. The
assertion number now also selects the reads and lies on the spawn path,
and the counts fit a build that spends the cells saved in the reads on a
faster pick.

Release 1.5
-----------

The same build of each unit from the release 1.5 RTL, against the RTL of
release 1.4 (``UNIT_RTL_DIR`` at commit 5c51c75):

================  ===========  ===========  =========  ===========
unit              1.4 cells    1.5 cells    change     flip-flops
================  ===========  ===========  =========  ===========
acu_probe         405          405          0          211
acu_predicates    4,709        4,709        0          0
acu_spawn         3,806        3,806        0          287
acu_alloc         3,802        3,802        0          605
acu_group (one)   5,401        5,453        +52        907
acu_report        1,941        1,961        +20        752
acu_regs          6,085        6,085        0          2,787
acu_ahb           151          151          0          88
================  ===========  ===========  =========  ===========

A group gains the two port gates of its microcode copy, the two
registers of the ports' fetches (``fetched``) and the request logic, and
the report unit the six port gates of the record FIFO and the two history
SRAMs. The flat synthesis gives 47,049 cells, 9,084 flip-flops, 316
clock gates and nine SRAMs, and 2,470,921 um2: 737 cells and 5,549 um2
fewer than release 1.4, though every unit build but two is unchanged and
those two grew. Synthesis of the whole block is not the sum of the units,
and which logic it built otherwise was not traced. The check in
``acu_group`` that a slot steps on a fetched word holds a register that
feeds only an assertion, which synthesis removes.
