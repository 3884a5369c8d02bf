Where the layout's cells come from
==================================

Synthesis gives 47,788 cells, and the final layout of release 1.0 held
62,783 (taps and fill aside) at 49.5% utilization, against the 46.0% that
sized the core. ``make cell_growth`` reads the database of every layout
stage and counts each kind of cell and its area. It classifies by the
names that each step gives its cells, by master, and by connectivity (a
buffer on a clock net is a tree cell), and prints anything else as
``other``. It gives the sign-off command's count and area on the final
database. A missing stage database fails it.

Release 1.0
-----------

Cells per kind at the end of each stage (``make cell_growth`` on the
databases of run ``signoff-4``):

==================  ======  ===========================  ====================  =============  =======  =====  ======  ===========
kind                synth   scan                         gpl                   dpl            tree     grt    eco     area (um2)
==================  ======  ===========================  ====================  =============  =======  =====  ======  ===========
logic               38,238  =                            37,717 36,406 36,312  36,310 36,310  235,181
flops               9,064   =                            =                     =              =        =      9,064   280,943
clock gates         298     =                            =                     =              =        =      298     6,711
gate copies         0       0                            0                     0              84       84     84      1,884
clock tree          0       0                            0                     0              2,305    2,305  2,305   51,812
SRAM pin drivers    186     =                            =                     =              =        =      186     3,724
tie cells           2       2                            2                     41             41       41     41      154
port buffers        0       0                            0                     273            273      273    273     1,353
placement buffers   0       0                            9,716                 7,332          7,159    7,138  7,138   40,852
slew and load       0       0                            0                     301            293      309    318     2,764
setup repair        0       0                            0                     1,417          4,532    4,600  4,600   29,213
rebuilt logic       0       0                            0                     1,465          1,503    1,502  1,502   8,288
hold buffers        0       0                            0                     0              157      409    494     2,629
antenna buffers     0       0                            0                     0              0        85     103     742
antenna diodes      0       0                            0                     0              0        8      67      168
**all**             47,788  47,788 56,983 56,783 62,207  62,612 62,783         666,417
==================  ======  ===========================  ====================  =============  =======  =====  ======  ===========

The 46.0% start counts the scan-size cells and the macros but no taps.
Sign-off's 49.51% counts the taps, which are 1.04 points of it. The other
2.43 points are the clock tree (0.94), the placer's buffers (0.74), setup
repair and rebuilt logic (0.68), hold buffers (0.05) and small kinds.

Causes
------

* **The scan enable tree, 3,397 cells (22,788 um2).** The layout frees
  ``scan_en`` so that repair sees the shift paths, and timed it against
  the 13.333 ns clk period into 9,446 scan enables along the strip. Setup
  repair after the tree added 3,228 buffers to it, and 3,283 of the 4,600
  setup-repair buffers of the final layout sat on that tree. Sign-off
  holds ``scan_en`` in both modes and never times it, and the tester
  changes it only at the shift rate.
* **Hold padding, 334 of 494 hold buffers.** Hold repair at global route
  and in the ECO added 249 and 85 buffers after reporting no hold
  violation (RSZ-9495, "endpoints meet hold too narrowly ... They are
  padded"). 246 hold buffers sat on scan data pins, all of them where a
  chain passes between registers under different clock gates; no link
  within one gate got any.
* **The core reset release, 39 buffers deep.** The synchronizer sits by
  ``rst_n`` at the west end and releases about 9,000 reset pins along
  4.7 mm. The placer buffered the net as a chain of 20 hops of 330 to
  1,210 um, and repair after placement cut the hops with repeaters every
  250 to 300 um. Recovery was met with 1.71 ns to spare. Rebuilding the
  net from its loads with repair alone gave 22 levels at the tree stage,
  and a tree from the tree builder 10 to 16 levels at three times the
  area.
* **The placer's buffers, 7,138 cells.** These sit on the broadcast nets
  of the strip: register outputs that fan out to every group (``key_data``
  733, AHB ``access_data`` 450, probe ``frame_data`` 261, ``pc_q`` 257),
  the SRAM outputs (962) and the reset release (557). A lower area price
  for repair and a placement without the placer's repair were tried; the
  first changed nothing, and the second overflowed global routing by 86
  tracks. They stay.
* **The clock tree, 2,305 cells.** The hub tree gave most of its 1,034
  sinks a buffer of their own, about ten levels deep.

Fixes
-----

* The layout times ``scan_en`` to one shift period, three clk and two hclk
  periods (specification, Timing exceptions). The scan shift testbench
  raises it a shift period ahead of the first clock edge and stops on a
  clock edge within a shift period of a change.
* Hold repair pads only the endpoints that miss its margin.
* The tree builder groups up to 24 sinks within 120 um at its lowest
  level. This one was made for insertion delay, not for the count: with
  the spares and the new placement the latest register came 7.08 ns
  after the clk pin at ss, and 6.14 ns with the clusters.
* The reset release is left to the placer and repair, since recovery is
  met. It came out 18 buffers deep in release 1.1.

Release 1.1
-----------

The same count on the layout of run ``signoff-5`` (``make cell_growth``
with ``LAYOUT_DIR`` on that build). The SRAM pin drivers now include the
150 buf_16 ahead of them, and the spares and their ties are counted as
one kind.

==================  ======  ===========================  ====================  =============  =======  =====  ======  ===========
kind                synth   scan                         gpl                   dpl            tree     grt    eco     area (um2)
==================  ======  ===========================  ====================  =============  =======  =====  ======  ===========
logic               38,238  =                            37,687 36,823 36,787  36,787 36,787  240,740
flops               9,064   =                            =                     =              =        =      9,064   280,540
clock gates         298     =                            =                     =              =        =      298     6,708
gate copies         0       0                            0                     0              62       62     62      1,396
clock tree          0       0                            0                     0              2,244    2,244  2,244   56,279
SRAM pin drivers    336     =                            =                     =              =        =      336     7,853
tie cells           2       2                            2                     41             41       41     41      154
port buffers        0       0                            0                     267            267      267    267     2,240
placement buffers   0       0                            9,694                 7,871          7,656    7,656  7,656   41,425
slew and load       0       0                            0                     326            297      320    321     2,090
setup repair        0       0                            0                     870            1,126    1,126  1,126   7,063
rebuilt logic       0       0                            0                     1,046          1,042    1,042  1,042   5,674
hold buffers        0       0                            0                     0              22       25     25      148
antenna buffers     0       0                            0                     0              0        58     67      584
antenna diodes      0       0                            0                     0              0        13     57      143
spares and ties     0       0                            0                     798            798      798    798     5,064
**all**             47,938  47,938 57,081 57,740 60,040  60,137 60,191         658,099
==================  ======  ===========================  ====================  =============  =======  =====  ======  ===========

=============================  ===========  ===========
figure                         release 1.0  release 1.1
=============================  ===========  ===========
cells                          62,783       60,191
cells without spares and ties  62,783       59,393
area (um2)                     666,417      658,099
utilization with taps          49.51%       49.36%
scan enable tree               3,397        657
setup-repair buffers           4,600        1,126
hold buffers                   494          25
clock tree cells               2,305        2,244
reset release depth            39           19
=============================  ===========  ===========

The scan enable tree fell to 657 cells (3,593 um2), setup repair to 1,126
buffers and hold repair to 25. The area saved went mostly to the spares
(5,064 um2), the SRAM pin buffers (4,129 um2) and the clock tree, which
has fewer but larger cells with the sink clusters (56,279 against 51,812
um2). The reset release came out 19 cells deep (18 buffers, recovery
+2.16 ns on the flow's extraction) with no change aimed at it, so its
depth follows the placement rather than a fix.

The first build of the revision (commit 6c2af82, before the floorplan
kept the end columns of the north row clear) held 61,161 cells at 49.57%,
with 225 hold buffers and 1,358 setup-repair buffers
(``make cell_growth`` on that build).

Release 1.3
-----------

The same count on the layout of release 1.3 (``make cell_growth`` on the
build of run ``signoff-7``), a new layout of the folded RTL. The reset
tree is counted as a kind of its own.

==================  ======  ===========================  ====================  =======  ======  =======  ======  ===========
kind                synth   scan                         gpl                   dpl      tree    grt      eco     area (um2)
==================  ======  ===========================  ====================  =======  ======  =======  ======  ===========
logic               38,275  =                            37,816 35,713 35,486  =        35,486  233,075
flops               9,072   =                            =                     =        =       =        9,072   280,623
clock gates         298     =                            =                     =        =       =        298     6,708
gate copies         0       0                            0                     0        76      76       76      1,708
clock tree          0       0                            0                     0        2,200   2,200    2,200   57,634
SRAM pin drivers    336     =                            =                     =        =       =        336     7,853
tie cells           2       2                            2                     42       42      42       42      158
port buffers        0       0                            0                     272      272     272      272     2,064
reset tree          0       0                            0                     323      323     323      323     5,613
placement buffers   0       0                            9,353                 7,239    6,980   6,980    6,980   38,655
slew and load       0       0                            0                     273      256     260      262     1,762
setup repair        0       0                            0                     1,104    1,433   1,433    1,433   9,263
rebuilt logic       0       0                            0                     3,243    3,308   3,308    3,308   19,499
hold buffers        0       0                            0                     1        120     142      142     664
antenna buffers     0       0                            0                     0        0       50       60      539
antenna diodes      0       0                            0                     0        0       11       48      120
spares and ties     0       0                            0                     924      924     924      924     5,863
**all**             47,983  47,983 56,877 58,840 61,126  61,213 61,262         671,799
==================  ======  ===========================  ====================  =======  ======  =======  ======  ===========

=============================  ===========  ===========
figure                         release 1.1  release 1.3
=============================  ===========  ===========
cells                          60,191       61,262
cells without spares and ties  59,393       60,338
area (um2)                     658,099      671,799
utilization with taps          49.36%       49.61%
setup-repair buffers           1,126        1,433
hold buffers                   25           142
clock tree cells               2,244        2,200
reset release depth            19           6
=============================  ===========  ===========

The area grew by 13,700 um2 (2.1%). The RTL adds 45 cells. The planned
reset tree (323 buffers, 5,613 um2) takes the place of repair's chains,
which were counted among the placement buffers (6,980 against 7,656).
Setup repair and the logic that it rebuilds grew by 307 buffers and
2,266 cells (about 15,300 um2): the padding of the configuration trees and
merge compares spreads them, and their paths grew longer. Hold repair
added 142 buffers, 9 of them on input-port paths for the flow's port
margin. The others lie on register paths, and we take them to follow the
larger skew of the hub tree at its 0.5 ns slew aim (0.64 against 0.45 ns at
ss), which was not traced further. The reset release is now the mux and
five buffers deep on every path.

Release 1.4
-----------

The same count on the layout of release 1.4 (``make cell_growth`` on the
working build whose final DEF the release run repeats), with the spawn
reads by number, the merge compares alone padded, the clock tree of
``clock-2.rst`` and the routes of ``route-6.rst``.

==================  ======  ======  ======  ======  ======  ======  ======  ===========
kind                synth   scan    gpl     dpl     tree    grt     eco     area (um2)
==================  ======  ======  ======  ======  ======  ======  ======  ===========
logic               38,219  =       37,651  34,591  34,548  =       34,548  231,987
flops               9,072   =       =       =       =       =       9,072   281,716
clock gates         298     =       =       =       =       =       298     6,711
gate copies         0       0       0       0       115     115     115     2,579
clock tree          0       0       0       0       2,467   2,467   2,467   61,697
SRAM pin drivers    336     =       =       =       =       =       336     7,853
tie cells           2       2       2       42      42      42      42      158
port buffers        0       0       0       271     271     271     271     1,794
reset tree          0       0       0       315     315     315     315     5,480
placement buffers   0       0       9,668   7,639   7,335   7,335   7,335   40,902
slew and load       0       0       0       312     287     294     313     1,997
setup repair        0       0       0       1,165   1,408   1,408   1,408   9,953
rebuilt logic       0       0       0       5,247   5,172   5,172   5,172   36,645
hold buffers        0       0       0       1       120     133     134     922
antenna buffers     0       0       0       0       0       42      54      428
antenna diodes      0       0       0       0       0       9       42      105
spares and ties     0       0       0       924     924     924     924     5,863
**all**             47,927  47,927  57,027  60,213  62,710  62,781  62,846  696,791
==================  ======  ======  ======  ======  ======  ======  ======  ===========

=============================  ===========  ===========
figure                         release 1.3  release 1.4
=============================  ===========  ===========
cells                          61,262       62,846
cells without spares and ties  60,338       61,922
area (um2)                     671,799      696,791
utilization with taps          49.61%       50.07%
setup-repair buffers           1,433        1,408
hold buffers                   142          134
clock tree cells               2,200        2,467
clock gate copies              76           115
reset release depth            6            6
=============================  ===========  ===========

The area grew by 25,000 um2 (3.7%). The clock tree and its gate copies
take 4,900 um2 of it: the gates are copied within 400 um in both
directions, and the hub tree's sinks get sharper edges. The logic that
repair rebuilds grew from 3,308 to 5,172 cells and by 17,100 um2, which
was not traced to its paths; the spawn reads by number lie on one of the
longest paths, and the configuration trees are no longer padded. Of the
134 hold buffers, 114 lie on input-port paths (108 behind ``probe_data``,
5 behind ``scan_in``, one behind ``probe_valid``), 19 between registers
and one on a reset pin, counted by a walk of the final netlist (a working
script). The port paths take the flow's 0.06 ns port margin against
registers that receive clk after the reference register, as in
``clock-2.rst``.

Release 1.5
-----------

The same count on the release 1.5 layout (``make cell_growth`` on the
working build whose final DEF the release run repeats), with the SRAM
port gates, the placement of ``route-7.rst`` and the clock trees of
``clock-3.rst``. The first column is the floorplan's netlist, which is the
synthesized one.

==================  ======  ======  ======  ======  ======  ======  ======  ===========
kind                synth   scan    gpl     dpl     tree    grt     eco     area (um2)
==================  ======  ======  ======  ======  ======  ======  ======  ===========
logic               37,452  =       37,027  34,635  34,596  =       34,596  231,712
flops               9,084   =       =       =       =       =       9,084   281,304
clock gates         316     =       =       =       =       =       316     7,064
gate copies         0       0       0       0       135     135     135     3,029
clock tree          0       0       0       0       2,075   2,075   2,075   51,238
SRAM pin drivers    336     =       =       =       =       =       336     7,853
tie cells           2       2       2       42      42      42      42      158
port buffers        0       0       0       271     271     271     271     1,789
reset tree          0       0       0       318     318     318     318     5,525
placement buffers   0       0       10,079  7,856   7,537   7,537   7,537   41,850
slew and load       0       0       0       387     369     377     377     2,492
setup repair        0       0       0       1,371   1,731   1,731   1,731   11,201
rebuilt logic       0       0       0       4,275   4,227   4,227   4,227   28,419
hold buffers        0       0       0       1       135     145     145     812
antenna buffers     0       0       0       0       0       34      43      373
antenna diodes      0       0       0       0       0       4       43      108
spares and ties     0       0       0       924     924     924     924     5,863
**all**             47,190  47,190  56,844  59,816  62,096  62,152  62,200  680,789
==================  ======  ======  ======  ======  ======  ======  ======  ===========

=============================  ===========  ===========
figure                         release 1.4  release 1.5
=============================  ===========  ===========
cells                          62,846       62,200
cells without spares and ties  61,922       61,276
area (um2)                     696,791      680,789
utilization with taps          50.07%       49.77%
setup-repair buffers           1,408        1,731
hold buffers                   134          145
clock tree cells               2,467        2,075
clock gate copies              115          135
=============================  ===========  ===========

The area fell by 16,000 um2 (2.3%). The clock tree takes 10,500 um2 less:
the hub tree has 297 buffers against 456, all clkbuf_16, and the gated
trees have fewer cells. The logic that repair rebuilds fell from 5,172 to
4,227 cells, while setup repair added 1,731 buffers and sizes against
1,408. The synthesized netlist has 737 fewer cells than release 1.4's
(``units-1.rst``). The 18 SRAM port gates count with the clock gates
(316 against 298).

Not checked
-----------

The scan enable count follows the net from the port through buffers,
inverters and delay cells, in a scratch script on both final databases.
Whether the tester keeps ``scan_en`` steady for a shift period is an
assumption of the test plan that the scan shift testbench states; no
silicon test exists.
