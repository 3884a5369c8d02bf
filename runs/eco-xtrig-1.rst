Cross-trigger hold as a metal-only ECO
======================================

Release 1.2 holds each cross-trigger pulse for four cycles. The change is
made on release 1.1's final database (stage ``11_eco``, the layout of
commit 8a97f94) in the metal layers, with the spare cells that 1.1
placed. Run ``eco-xtrig-1`` is ``make xtrig`` at commit b4e0bcf, whose
final DEF equals that of every later build of the ECO; the figures below
come from its log (``build/xtrig/layout/12_xtrig.log``) and from the
sign-off run of ``signoff/acu_xtrig.toml`` on it.

The patch
---------

``eco/xtrig.patch`` changes two RTL files, the model and the testbench;
``make xtrig_src`` applies it to a copy under ``build/xtrig/src``.

* ``rtl/acu_xtrig_hold.sv`` (new) keeps a two-bit count of hold cycles for
  each output, loaded with 3 on a hit and counted down, and gives the
  output register the hit OR a count above 0.
* ``rtl/acu_report.sv`` feeds ``xtrig_out`` from that unit instead of from
  the hit vector.
* The model steps the same hold once a cycle. The testbench compares all
  four outputs with it on every cycle and adds the directed cases of the
  ``xtrig`` run (``tb/README.rst``). The workload prints
  ``FIGURE xtrig_min_pulse_cycles``, 4.

In the sign-off runs of the ECO configuration (the record run on this
layout and the release build ``signoff-6``) the patched bench passes its 12
runs (41 to 46 s together, against the 40 s that the command advises), coverage reaches 99.7% of lines and 99.3% of branches, and the
mutants give 30/30 and 20/20. Its per-cycle check fails on the release 1.1
RTL and on a hold of three cycles (8 runs of 12 each), which was seen when
the patch was written; those two failing runs are not repeated by
``make``.

Cone and spares
---------------

The new unit, synthesized alone in the cells of a spare set, has 32 cells
of 300 um2: 8 dfrtp, 8 a21oi, 12 inv and 4 nand2. Each output bit needs
two flops, two a21oi, three inverters and a nand2. The ECO script finds the
cross-trigger registers from the ports, the reset tree from their reset
pins and the free spares by their ties, and gives each bit one set: the
nearest with two free reset flops, whose gates then come from the same
set.

=====  ============  =================  ====================================
bit    set           from the register  cells
=====  ============  =================  ====================================
0      group0_west   77 to 112 um       2 dfrtp, a21oi, a22oi, 3 inv, nand2
1      regs          315 to 351 um      the same, and the buf_2 and buf_4
                                        that repeat the hits of bits 2 and 3
2      hub_west      510 to 547 um      the same as bit 0, and a buf_4
                                        that repeats the output
3      probe         642 to 685 um      the same as bit 2
=====  ============  =================  ====================================

Within a set the farthest load of a used cell lies 8 to 43 um away. The
nand2 that drives a bit's output reaches its register 49 to 325 um away,
and the repeaters 487 um (hub_west), 701 um (probe), 560 um (regs, buf_2)
and 861 um (regs, buf_4). The hit of bits 1 to 3 comes from or4_1 gates at
the south edge, about 380 um from the nearest set.

Four things had to change before the cone met timing and left the base
layers alone. The trials ran the script from working copies, and each fix
went into the committed script:

* Only 18 spare reset flops are clocked straight from the tree, one a set,
  so the bits first spread over eight sets, bit 3 up to 1,196 um from its
  register. The flop behind each set's clock gate, which its tie holds
  open, serves as well, which gives two a set.
* With one a21oi a set, the second a21oi of each bit came from another set
  up to 1,151 um away, and the path through it missed setup by 5.723 ns at
  ``spare_hub_west_dfrtp_0/D`` (8.2 ns of slew on the a21oi_1 output). An
  a22oi with B2 held high by its own tie now stands in, so each bit stays
  in one set: worst setup +1.453 ns.
* The or4_1 hit gates then drove 556 and 763 um to the hub_west and probe
  sets: 1.73 and 2.55 ns of slew against 1.5 ns, and 0.12 and 0.18 pF
  against their 0.11 pF. The script now repeats every changed net over
  1.2 ns or its driver's limit with the nearest free spare buffer, longest
  net first and a buf_4 before a buf_2. One round of four repeaters left
  no net over.
* The detailed router cured two antenna violations with diodes put in
  place of two fill_2 cells, which sign-off's frozen check failed
  (``base_layers``: 4 changes). It now cures them with metal bridges only
  (5 bridges in two rounds, 0 antenna violations left).

Routing
-------

50 nets were routed again: the cone's 32 new nets, the four hit vectors,
the four tie nets that hold the a22oi inputs, six nets of the reset tree
that the new flops joined, and the four nets into the repeaters.
40 tie nets of used spares were removed with their wires. The changed nets
hold 2,386 um of met1, 2,213 um of met2, 1,365 um of met3 and 1,205 um of
met4. The router moved 251 nets in all, neighbours included. It ended with
0 violations, and every net routed globally afresh on the ECO layout gives
7 tracks of overflow, the same count as release 1.1's global route (the
same measurement on 1.1's final database gives 5).

Frozen figures
--------------

Sign-off's frozen check against 1.1's final DEF keeps ports, pins, pin
order, outline, clock tree and base layers, and all six pass.

===============  =====
figure           value
===============  =====
cells_added      0
cells_moved      0
cells_resized    0
cells_removed    32
nets_rerouted    251
===============  =====

``cells_removed`` counts the 32 tie cells whose spares left them with both
outputs open. They stay in the layout, and the base layers check counts
them there. The four a22oi keep their tie's high output on B2.

Timing of the changed paths
---------------------------

Slack at the cross-trigger registers' D pins and at the new flops, setup
at ss and hold at ff in mode func. *ECO* is the script's own extraction
with the kit's rules, before and after the change; *sign-off* is the
sign-off command's timing of release 1.1 (before) and of the ECO
configuration (after), both from run ``signoff-6``.

.. list-table::
   :header-rows: 1

   * - endpoint
     - ECO before
     - ECO after
     - sign-off before
     - sign-off after
   * - xtrig_out[0]/D
     - +5.133 / +0.508
     - +3.713 / +0.416
     - +5.463 / +0.496
     - +4.123 / +0.406
   * - xtrig_out[1]/D
     - +5.491 / +0.408
     - +2.961 / +0.497
     - +5.774 / +0.391
     - +3.152 / +0.527
   * - xtrig_out[2]/D
     - +5.005 / +0.401
     - +1.915 / +0.478
     - +5.370 / +0.395
     - +2.404 / +0.477
   * - xtrig_out[3]/D
     - +5.307 / +0.399
     - +2.157 / +0.463
     - +5.707 / +0.385
     - +2.711 / +0.444
   * - 8 hold flops' D
     - (new)
     - +3.201 to +4.622 / +0.169 to +0.358
     - (new)
     - +3.693 to +4.950 / +0.137 to +0.347

All figures in ns, setup / hold. Sign-off reads the changed setup paths
0.2 to 0.5 ns better than the script's extraction, and hold within 0.035
ns either way.

The block's worst slacks at sign-off are those of release 1.1 in setup
(+0.326 ns at ss, the record FIFO read into ``u_entry1_gate``) and 0.8 ps
lower in hold: +0.0137 ns at ff against +0.0145 ns, on the same path from
``scan_in[5]`` into the first flop of its chain. The ECO touched none of
that path's cells; the router, which moved 251 nets, neighbours included,
changed its wires or those around it. Which of them made the 0.8 ps was not
traced.

What failed or was not checked
------------------------------

* The trials above failed as described; their scripts were working
  copies and are not committed as such.
* A disarm that lands two or one cycles after a failing step leaves a fail
  record with no pulse (review item C1). The bench checks the pulse pattern
  of the disarm case, not records against pulses at those offsets.
* The reset of the hold counts cannot be seen at a legal reset length: a
  count of at most 3 runs out during any reset of 4 cycles or more. A
  mutant that removes it would survive.
* In capture the four ``xtrig_out`` scan flops take counts that no pattern
  loads, so the hit cones lose their observation point (specification,
  clocks and test).
* The sets beside the changed bits lost their reset flops, clock gates,
  a21oi, a22oi and inverters; the specification lists what is left.
