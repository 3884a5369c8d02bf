Fourth routed layout
====================

The fourth run to GDS (``route-4``) is the layout of release 1.1, built by
``make signoff`` from a clean checkout of commit 8a97f94 (run
``signoff-5``), whose layout scripts are those of commit cfa78aa. The RTL
is that of release 1.0. It adds the buf_16 ahead of each SRAM address and
mask driver, the run-time SRAM views and the kit's cut resistances
(``sram-pins-1.rst``), the spare cells, the shift-period timing of
``scan_en``, hold repair without padding (``growth-1.rst``), sink clusters
in the tree builder and keep-outs beside the ends of the north row.
Synthesis to GDS took under 4 minutes on four threads (eight for routing).

================  =========  =========  ==========  =========  ==========
stage             clk WNS    clk TNS    hold WNS    overflow   router
                  (ns)       (ns)       (ns, ff)    (tracks)   violations
================  =========  =========  ==========  =========  ==========
detailed place    +0.968     0          n/a
clock tree        +0.440     0          +0.101
global route      +0.330     0          +0.059      7
detailed route    +0.345     0          +0.055                 0
finish            +0.328     0          +0.055                 0
ECO (2 rounds)    +0.328     0          +0.055                 0
================  =========  =========  ==========  =========  ==========

The ECO stage found nothing to repair. The figures are the flow's own, on
its extraction with the kit's cut resistances. Two earlier builds of the
revision are named below: ``route-4a`` (a clean build of commit a8c460e,
before the sink clusters) and ``route-4b`` (a clean ``make signoff`` of
commit 6c2af82, before the end keep-outs). The sign-off run of
``route-4b`` had passed 24 checks, DRC, LVS and IR drop among them, when
it was stopped, because the layout was to change.

Clock tree
----------

With the spares and the new placement the hub tree came out about ten
levels deep in ``route-4a``, and the latest clk register arrived 7.08 ns
after the pin at ss, over the specification's 6.3 ns. The hub net has
about 1,000 sinks (clock gates, gate copies and ungated registers), and
the tree gave most of them a buffer of their own. Sinks now go to the
lowest level in clusters of up to 24 within 120 um.

=====  ======  ==========  ==========  ==========
clock  corner  route-4a    route-4b    route-4
=====  ======  ==========  ==========  ==========
clk    ss      7.079 ns    6.136 ns    6.109 ns
clk    ff      2.594 ns    2.233 ns    2.227 ns
skew   ss      0.556 ns    0.408 ns    0.446 ns
=====  ======  ==========  ==========  ==========

The first rows give the latest register (``make clock_report``). Two
other settings were tried on the placement of ``route-4a`` at the tree
stage: clusters of 32 within 160 um gave 5.97 ns but 0.57 ns of skew, and
a slew aim of 0.5 ns gave 5.56 ns with 0.63 ns of skew. A longer distance
between buffers, a looser skew bound and no tree balancing changed
nothing.

Global-route overflow
---------------------

``route-4b`` ended global routing with 36 tracks of overflow on 34 gcell
edges, against 24 in release 1.0. Its tightest area was the corner of
microcode 0 facing the west pins::

    [INFO GRT-9010] 34 gcell edges exceed the adjusted capacity by 36 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (138.0, 731.4) (165.6, 759.0) um: 111% of what detailed routing can fill; 0.2% of the die is above 100%.

The bus bridge's registers had settled in the column between the west
edge and microcode 0, a dead end beside the north row that the keep-outs
of ``route-3.rst`` left open, and its wires to the rest of the block
turned out past that corner. The floorplan now keeps global placement out
of the columns beside both ends of the north row. The bridge moved into
the band between the west SRAMs, the total routing demand fell by 8%
(867,530 to 800,432 tracks), and the overflow fell to 7 tracks on 7 edges
(``congestion-route-4.png``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1            757170        259454           34.27%             1 /  0 /  1
    met2            752258        244899           32.56%             0 /  1 /  3
    met3            581724        228980           39.36%             1 /  0 /  3
    met4            388993         67099           17.25%             0 /  0 /  0
    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1283.4, 138.0) (1311.0, 165.6) um: 106% of what detailed routing can fill; 0.2% of the die is above 100%.

Four of the seven edges lie at the south edge of the band between x 1,228
and 1,304 um, where the assertion configuration registers of ``u_regs``
sit with their read multiplexer, and one track over each. The others are
single edges in the middle band. The detailed router finished with no
violation.

Before the end keep-outs the count moved with each change: 59 with the
SRAM pin buffers alone, 68 with the spares added, 32 with the run-time
SRAM views and cut resistances (these three were trials on working copies
whose scripts were not committed as such), 37 with the ``scan_en`` and
hold changes (``route-4a``), and 36 and 33 with the two cluster settings.
The row in ``signoff/pending`` stays, with the new figure.

Not checked
-----------

Nothing was tried on the seven edges left at ``u_regs``.
