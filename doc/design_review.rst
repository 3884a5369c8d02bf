Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later on the same terms. The layout
review at the end came from the team's own reading of the first full
pass. Each fault
below was shown with a concrete case worked through the plan. The table
gives the fix and the test or run that covers it. Tests are runs of the
top-level testbench (``+test=NAME``) unless said otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Six attempts of one assertion wait at PC 10 for ack; ack moves all
       six to PC 11 on one frame. Only new attempts were compared with
       live slots, so six identical slots stayed live and gave six records.
     - high
     - After each pair steps, its keys are compared with every slot that
       stepped earlier in the frame and within the pair; the later slot is
       freed. The compare is {assertion, PC} with both timers at 0, which
       the timer rule makes sufficient. An RTL assertion holds that no two
       live slots carry equal keys at the end of a frame.
     - ``merge``: the case above gives one record; converging from
       different PCs and into an unbounded wait
   * - R2
     - After an odd number of transfers both toggles stand at 1; rst_n
       alone cleared the clk half to 0, and on release the held transfer
       was replayed.
     - high
     - The clk half of the bridge is reset only by a copy of hresetn. While
       the core is in reset it acknowledges with an error flag and performs
       nothing; the slave answers ERROR.
     - ``reset``: rst_n alone after odd and even counts and during a
       transfer, then a write and read-back in the first cycle
   * - R3
     - Four one-frame assertions end four attempts a frame; two-word
       records needed eight FIFO writes a frame against four.
     - high
     - One-word records with a kind field and a time word when the upper
       timestamp bits change. Ended slots hold their records, so a stalled
       stream shows as counted drops.
     - ``workload`` (no record lost at four a frame); ``stall``
       (trace_ready low for 2,000 cycles)
   * - R4
     - 47 slots live, one free in pair 0; an early placement there was
       cancelled at E+7 while the other attempt was dropped.
     - medium
     - Placement keeps back as many attempts as pair 3 has free slots at
       E+3 and places only the rest early; the first outcome of a cancelled
       placement is discarded; the drops that remain are listed in the
       specification.
     - ``merge``: the free slot in each pair in turn, drop counts and
       records against the model
   * - R5
     - A failing test branched to a fail instruction, so the record reached
       the trace stream at E+13 or later.
     - medium
     - Every instruction settles its own outcome: each branch is a next
       PC, a jump, a pass or a fail.
     - ``latency``: FIGURE fail_latency_cycles, held to 12 by a goal
   * - R6
     - hresetn fell just before the clk edge of a write strobe; the held
       address cleared bit by bit and another register loaded part-cleared
       data.
     - medium
     - The held address and write data have no reset; only the toggles and
       control are reset.
     - ``ahb_reset``: hresetn in each cycle of a register and a microcode
       write, then every register and all six copies read back
   * - R7
     - Half of a two-word record was accepted before a core reset, and the
       trace buffer paired every later word wrongly.
     - medium
     - One-word records, each naming its kind, and a time word first after
       every reset.
     - ``reset``: rst_n with records queued and trace_ready low; every
       later word decodes
   * - R8
     - History SRAMs beside the hub left bands of about 232 um for about 656
       east-west signals.
     - medium
     - The history SRAMs sit at the two ends of the strip, under groups 0
       and 5, on a registered path.
     - global routing of the first full layout (congestion map in runs/);
       the floorplan check in CI holds the macro positions
   * - R9
     - The SRAM address and mask pins allow 0.04 ns of slew, which a mux2_4
       or buf_16 misses.
     - medium
     - Each such net ends in an inv_16 at the pin, instantiated in the SRAM
       wrappers and fixed beside its pin by the floorplan. The placed design
       then showed that no kit cell meets 0.04 ns: the macro's view measures
       slew from 10 to 90% and the cells from 20 to 80%, so the sharpest
       inv_16 edge reads about 0.043 ns. These pins are listed as ones that
       no cell meets and held to the constraints' limit. A chain of fixed
       feed cells in front of each inverter was tried and dropped, because
       repair could not buffer the net into it (1.94 ns at sign-off).
     - sign-off's electrical check at every corner (runs/route-1.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Pair 3 full, one slot free in pair 0. Live slot L of pair 2 waits
       unbounded at the start PC. The new attempt was placed in pair 0 as
       slot X; L matched the attempt, so X was to be cancelled, and L
       matched X as the later slot, so both were freed with no record and
       no drop.
     - high
     - A placed slot is marked new until its first step and takes no part
       in the live-slot comparisons; the comparison with S(N) alone
       decides, and L survives.
     - ``merge``: the case above gives one record and no drop
   * - S2
     - With the FIFO full, a failing slot kept its record, so the report
       unit saw no failure; the history kept writing and the cross-trigger
       came late.
     - high
     - Each group sends confirmed failures to the report unit at a fixed
       time after the step (``fail_vector``), outside the record path; the
       freeze and the cross-triggers act on them.
     - ``stall``: a failure while the FIFO is full freezes the history on
       its frame and pulses its cross-trigger
   * - S3
     - hresetn fell just before the clk edge at which a bridge strobe moved
       the FIFO read pointer; some bits loaded and others held.
     - high
     - The clk half's reset is asserted and released synchronously in clk
       through two flops, and the request toggle reaches clk through four
       flops, so the reset always arrives first.
     - ``ahb_reset``; the structure is held by sign-off's crossing check
       (synchronizer and reset schemes)
   * - S4
     - A write waiting with ahb_hreadyout low was cut by hresetn alone, and
       the slave returned OKAY; an address phase in the first cycle after
       release was missed and also ended OKAY.
     - medium
     - ahb_hreadyout stays low through the slave's reset, and the slave
       leaves reset through a two-cycle ERROR response.
     - ``ahb_reset``: both cases end with ERROR
   * - S5
     - Software read some records over the bus, including a time word,
       while the trace stalled; the trace then decoded later records with
       stale upper bits.
     - medium
     - Each reader receives its own time word before a record whose upper
       bits differ from the last time word that reader received.
     - ``timewords``: TIME loaded near a 2^25 boundary, records split
       between the two readers

Layout review
-------------

The first full pass (layout of commit 1bfef82, sign-off run ``signoff-3``)
was read again as the team receiving the block would read it: its layout,
constraints and run records. These findings followed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - L1
     - The spawn path from the predicate register to ``compare_pc`` held
       49 cells and closed only with 0.4 ns of delay put on its capture
       registers in the clock tree, most of the 0.821 ns clk skew.
     - high
     - The pick of four selects in place of a rotated copy, an index and
       a decoder (commit 81170ec); registers and schedule unchanged, the
       module proved equal to the frozen one. The delay buffers are gone.
     - ``runs/spawn-1.rst``; the bench, coverage and mutants on the final
       RTL (``runs/signoff-4.rst``); ``make clock_report``
   * - L2
     - The clk tree reached its latest register at 8.6 ns at ss, and the
       plan gave the top level no figure to balance against.
     - high
     - A budget of 6.3 ns (ss) and 2.6 ns (ff) in the specification;
       copies of each clock gate at the centre of their registers, a
       shorter trunk and larger tree buffers.
     - ``make clock_report`` (skew, insertion delay, latest branch);
       ``runs/clock-1.rst``
   * - L3
     - Global routing left 131 tracks of overflow at the history SRAMs'
       hub-facing corners.
     - medium
     - Global placement keeps out of the strip's dead ends beside and
       under the history SRAMs and over the north row. Open: 24 single
       tracks remain in the middle band.
     - ``make route_overflow``; ``runs/route-3.rst``
   * - L4
     - The flow ended at -0.093 ns on its own extraction while sign-off
       read +0.329 ns, so the margin was sign-off's alone.
     - medium
     - The ECO stage judges each round with its fill on its own
       extraction and repeats until setup and hold are met, or fails.
     - the ECO stage's log; the comparison of both timers in
       ``runs/signoff-4.rst``
   * - L5
     - 20 exceptions covered 31% of the timed endpoints, and the crossing
       and reset bounds reached more than the pins they were written for.
     - medium
     - Bounds narrowed to the synchronizers' pins and the bridge's capture
       registers; a table per mode in the specification.
     - ``make exceptions``; ``runs/exceptions-1.rst``
   * - L6
     - The run records gave figures without the paths behind them.
     - low
     - Each record that decided something shows the worst setup paths per
       clock at ss, hold at ff and the worst microcode read.
     - ``make worst_paths``
   * - L7
     - The bench accepted any start time for a merged record (a control
       mutant survived), checked ``FIFO_LEVEL`` only as a bound, could not
       place a counter clear against an increment, and did not test
       ``UCODE_SELECT`` 6 and 7.
     - medium
     - The model computes the survivor and the bench checks start times
       exactly where placement fixes them; the specification settles
       ``FIFO_LEVEL``; a clear is placed on a fixed core cycle through the
       pins; both select values are read.
     - ``merge`` (survivor cases), ``stall`` (``FIFO_LEVEL``, clears to the
       cycle), ``timewords`` (``FIFO_LEVEL``), ``bus`` (``UCODE_SELECT``);
       sign-off's mutants 30/30 and 20/20

Release 1.0 review
------------------

Release 1.0 (commit 0aab147, run ``signoff-4``) was read again from its
sign-off reports and its databases. These findings were fixed for
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - L8
     - Sign-off holds the SRAM address and mask pins to 1.5 ns because no
       cell meets the view's 0.04 ns, on the reason that the inv_16 at
       each pin gives about 0.043 ns. The final layout read all 186 pins
       over 0.04 ns at ss, 55 over 0.15 ns, worst 0.249 ns. The inverters
       took input edges of about 1 ns from nets that cross the strip. The
       data and select inputs read up to 1.07 ns against their view's
       0.5 ns, which repair did not apply to macro pins, and the flow's
       extraction read up to 18 ps less slew there than sign-off's.
     - medium
     - A buf_16 fixed beside each of the 150 inverters with a logic
       input; run-time Liberty copies that state the 0.5 ns on the data
       and select inputs; the kit's cut resistances in the flow's
       extraction. The specification derives a limit of 0.055 ns for the
       address and mask pins.
     - ``make sram_pin_slew`` in ``make signoff`` (fails on release 1.0
       with 444 pins over); ``make floorplan_check``
       (``runs/sram-pins-1.rst``, ``runs/signoff-5.rst``)
   * - L9
     - The block had no spare cells, so any fix after release would need
       new base layers.
     - medium
     - 20 sets of 21 spares, one or two for each register region, each
       with its own ties, placed in the placement stage (specification,
       Spare cells).
     - ``make floorplan_check`` (fails on release 1.0 in every region);
       ``runs/signoff-5.rst``
   * - L10
     - The final layout held 62,783 cells against 47,788 from synthesis,
       and no record said what the added cells were. Of them, 3,400 buffers
       drove ``scan_en`` at the clk period, which sign-off never times, and
       334 of 494 hold buffers padded endpoints that already met the hold
       margin.
     - low
     - ``make cell_growth`` counts each kind per stage. The layout times
       ``scan_en`` to one shift period, and the scan shift testbench
       asserts that protocol; hold repair pads only missed endpoints.
     - ``runs/growth-1.rst``; ``make scan_shift``

Release 1.2 review
------------------

The cross-trigger hold of release 1.2 was read against the requirements,
the specification's sections on failure signals, arming, resets, test and
spare cells, and the new RTL. The cases of the rising edge at
E+6+\ *k*, a core reset in mid-pulse, a pulse that runs out while
disarmed, the fail latency and the frame rate are run by the patched
bench, which compares every output with the model in every cycle of all
its runs. No test here re-arms during a hold, and none compares the hold
with the release 1.1 output over long random runs with random resets.
Release 1.6 added the re-arm case and a fault for the reset of the hold
counts (rows F3 and F4 below).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A disarm whose first disarmed cycle D follows a failing step at D-2
       or D-1: the fail record reaches the FIFO, but no cross-trigger cycle
       is marked and the history does not freeze. The specification said
       that the disarm discards such failures.
     - medium
     - The specification states the rule in cycles. The failure path takes
       the armed state in three registers and the record path in one, as
       in release 1.1; the hold does not change it.
     - ``xtrig`` (disarm at 14 offsets: the pulse runs out in mid-pulse,
       and later failures give none). An aligned disarm after a failing
       step in D-3, D-2, D-1 and D checks the record, the pulse and the
       history freeze of each.
   * - C2
     - The change takes the reset flops, the clock gate, the a21oi and
       a22oi and all inverters of four spare sets (group 0 west,
       ``u_regs``, hub west, ``u_probe``). The cross-trigger registers
       lie 930 um from the ``u_report`` set, since the floorplan places a
       set at its region's register centroid.
     - medium
     - Closed in release 1.3. The new layout places every set afresh, and
       the north port registers (those that drive the trace and
       cross-trigger outputs, found from the ports) are a region with a set
       of their own, 3.4 um from their centroid.
     - ``make floorplan_check``, which counts the sets and free spares of
       each region and wants a set of each region's own (run
       ``signoff-7``)
   * - C3
     - In a capture cycle each ``xtrig_out`` scan flop takes its hit OR a
       hold count outside the chains, so the hit cones lose their
       observation point.
     - low
     - Closed in release 1.3. The hold counts are in the RTL, so the eight
       flops are scan flops in the clk chains like every other register,
       and nothing needs masking.
     - ``make scan_shift`` (eight chains, 1,283 or 1,284 flops in chains 1
       to 7, run ``signoff-7``); specification, clocks and test
   * - C4
     - Marks five cycles apart give two pulses one low cycle apart, which
       a 20 ns sampler can miss.
     - low
     - The interface description states it; gaps of two cycles or more
       are always seen.
     - ``xtrig`` (failures five cycles apart give two 4-cycle pulses)

Release 1.4 review
------------------

The read of each rank's ``START_PC`` and ``REPORT_PASS`` by assertion
number was reviewed by a reviewer who had no part in it and got only the
requirements, the specification and the interface description. The
review worked frames back to back, four picks with a fifth trigger and the
rotation past 31, a merge that meets an early placement, configuration
writes while disarmed and while armed in each cycle of a frame, and each
reset in each cycle of a frame. Those cases worked but for the rows below.
The RTL was then read against each row, and no row needed an RTL change.
The lock allowed no new test at the time, so the rows that wanted one were
left open. Rows D1, D2, D3 and D7 have had their tests since release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Frames back to back. An attempt placed in pair 1 at E+5 takes its
       first step with the next frame at E+7, while still unconfirmed, and
       a pair 2 key found at E+5 cancels it at E+7. The specification said
       that only a pair 0 placement steps before it is confirmed, so the
       E+7 step read as confirmed and could give a second fail record and
       an early cross-trigger mark.
     - high
     - The specification states that pair 1 placements step at E+7 too,
       and that a step at E+7 of a placement cancelled in that cycle gives
       no record, no failure signal and no live key. The RTL does so: the
       cancel clears the slot ahead of the step, the failure path and the
       key leave out a cancelled slot, and a record is handed on only from
       a confirmed one.
     - The ``merge`` run, with frames back to back: in each group a pair 1
       placement cancelled in the cycle of its first step, once failing
       with a cross-trigger and once waiting, and in two slots of pair 0
   * - D2
     - ``REPORT_PASS`` is written while an attempt waits; a new attempt
       with the new flag merges into it, and the record follows the old
       flag. The specification named only the start time as the
       survivor's.
     - medium
     - The specification and the interface description say that the
       surviving attempt's flag, taken when it started, decides. Putting
       the flag into the merge key would change the behaviour of release
       1.3 at the ports.
     - The ``merge`` run, with writes from 1 to 0 and from 0 to 1
   * - D3
     - An ``XTRIG`` write while armed falls between two failures of one
       frame, and the two are marked with different masks. The
       specification named only the predicate and spawn stages for such
       writes.
     - medium
     - The specification gives the cycle in which ``XTRIG`` is read
       (E+5+\ *k*) and says that one frame's failures can be split; the
       interface description says so too.
     - ``xtrig``: an aligned ``XTRIG`` write that holds before, between
       and after the marks of two failures of one frame.
   * - D4
     - An empty rank carries the rotation's number, ``START_PC`` and
       ``REPORT_PASS``. The new text named no valid bit, so such a rank
       read as one that could be placed or dropped.
     - medium
     - The specification names the valid bit that S(N) registers for each
       rank and says that an invalid rank takes no part in compares,
       placement or drops. The RTL has the bits (``compare_valid``,
       ``place_valid``).
     - ``make spawn_equiv`` (every register of the unit as in release
       1.3) and the bench
   * - D5
     - The read by number puts an encoder, the empty-rank select and a
       decoder in series on the spawn path, which once closed only with
       delayed capture, and the budget table's 6 ns for it was low.
     - medium
     - Measured on the layout. The S(N) start PC registers meet setup with
       +1.48 ns at ss in sign-off, against +1.73 ns in release 1.3, so the
       read by number costs 0.25 ns; no register delay is used. The
       budget table notes that its estimate was low.
     - Sign-off slack at ss (``runs/signoff-8.rst``)
   * - D6
     - Arm, then one frame with assertions 0 to 4 triggered: the rotation
       *s* could be read as 0 or 1.
     - medium
     - *s* counts the frames accepted since arming before this one.
     - The bench's pick drops (``stall``: fifteen assertions trigger and
       the rotation moves every frame), compared with the model
   * - D7
     - At 42 or 48 slots with frames back to back, F3 of frame N+1 is
       counted in the cycle in which frame N places in pair 3; read before
       that placement, it keeps one attempt back too many, which can
       become a drop not listed.
     - medium
     - The specification says that F3 is counted after the previous
       frame's pair 3 placements. The RTL counts it so. The block is built
       at 36 slots, where pair 3 has no slot.
     - The ``merge`` run built at 42 and 48 slots by ``make bench_slots``
       (sign-off runs it at 36, where pair 3 has no slot)
   * - D8
     - Wording: where the reads sit, the scope of the proof,
       ``REPORT_PASS`` missing from the freeze note, and the floorplan's
       padding text and cell count of release 1.3.
     - low
     - Corrected in the specification.
     - Reading

Release 1.5 review
------------------

The port requests and port clock gates of the SRAMs (specification,
memories) were reviewed by a reviewer who had no part in them and got
only the requirements, the specification and the interface description.
The review worked frames back to back with every slot live, a slot freed
and placed again in one frame, a microcode write while disarmed followed
by arming and a frame in the next cycle, the history frozen by a failure
and then read over the bus, the record FIFO full with ``trace_ready`` low
and then high, each reset in mid-frame, and a shift that ends in a frame,
at six slots a group and again at seven and eight where pair 3 matters.
In every case each read whose data is used was requested, no used word
was stale or unknown, and the ports behaved as in release 1.4. The rows
below are gaps in the specification's wording and points that want a
test or a run. The lock allowed no new test at the time, so the rows that
wanted one were left open, except where a check in the RTL covered them.
Release 1.6 added a fault for E1, a goal for E2 and a test for E9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A fetch that the request logic drops goes unseen. An unrequested
       port holds its last word, and two slots of one assertion at one PC
       read the same word, so a slot can step correctly on the other
       slot's word. Release 1.4's model showed an unknown value there.
     - medium
     - A check in ``acu_group`` stops a run where a slot steps on a word
       not fetched for it since its last step. On a copy of the RTL whose
       odd port fetched only for placements, it stops eight of the
       twelve bench runs.
     - The check, in every bench run, and a kept fault of the sign-off
       configuration with the odd port's live fetches removed, which the
       bench must stop (``odd_port_live_fetch``). The bench's comparison
       of each step's instruction with the loaded microcode, which the
       review proposed, would need the bench to reach inside the block,
       which the sign-off bench does not do.
   * - E2
     - An extra read cannot be seen: a request held at 1 behaves as
       release 1.4 and passes every test, and the saving is lost unseen.
     - low
     - The sign-off power run reads each SRAM clock pin's activity, and
       ``runs/power-1.rst`` gives the edges of each port in the workload.
     - A goal of the sign-off configuration holds the workload's power to
       the release aim of 85 mW. Release 1.4's layout, whose ports take
       every edge, gives 105.27 mW and fails it (``runs/signoff-10.rst``).
       The goal sees a port requested in most cycles, not a few extra
       reads: at 72.1 mW the margin of 12.9 mW would hide about eight of
       the eighteen ports requested in every cycle, at about 1.5 mW each
       (``runs/power-1.rst``). No test counts the reads of a port.
   * - E3
     - The table of port requests said a bus read of the microcode is
       captured by the pair 0 register, and the paragraph below said the
       instruction registers load only after a fetch.
     - medium
     - The specification states both load conditions in one place. The
       RTL loads the even pair 0 register after a bus read as before.
     - ``bus`` test (read-back of the microcode)
   * - E4
     - A bus read with ``UCODE_SELECT`` at 6 or 7 requests no port; the
       specification did not say where its 0 and its completion come
       from.
     - low
     - The specification says that such a read requests no port, gives
       ``ucode_done`` three cycles after the request and returns the 0 of
       the select. The RTL forms both outside the groups.
     - ``bus`` test (reads at 6 and 7)
   * - E5
     - "Valid until the port's next request" was wrong for requests in
       back-to-back cycles and promised more than the views state.
     - low
     - The specification says where every reader samples the data: at
       the rising edge that ends the cycle after the request.
     - Reading
   * - E6
     - A port's clock now stays low for as long as the port is not
       requested, also after a selected edge. Whether the macro allows an
       unbounded low phase is not stated.
     - low
     - The specification says that the views and models set no limit and
       that no other document of the macros is at hand.
     - Open: unchecked
   * - E7
     - The specification cited timing figures for the gates' enables that
       its budgets did not hold, and ``make clock_report`` gave only the
       macros' mean clock arrival.
     - medium
     - The budgets give sign-off's slack at ss for each kind of enable,
       for the microcode read data and for the FIFO read data, and
       ``make clock_report`` lists each SRAM clock pin.
     - Run ``signoff-9``; ``make clock_report``
   * - E8
     - The edge rule for the SRAM clock pins, the exception counts and
       the list of gated banks predate the 18 gates.
     - low
     - The specification's counts come from ``make exceptions`` on the
       release 1.5 layout, and the gated banks include the SRAM ports.
       ``make clock_report`` holds every pin of the clock network, the
       macros' clock pins among them, to its slew limit.
     - ``make exceptions``, ``make clock_report``
   * - E9
     - The reset text held for ``rst_n`` alone and said nothing of
       ``rst_n`` asserted inside a gate's setup window.
     - low
     - The specification names ``rst_n`` for the shut gates, says what
       ``hresetn`` alone does, and bounds the assertion case to the
       microcode word written in that cycle, as release 1.4 did with the
       chip select alone.
     - ``ahb_reset``: ``rst_n`` at seven points around the cycle of a
       microcode write, then every word of the six copies read back. The
       run fails on the released RTL (row F1).
   * - E10
     - Smaller gaps: a pair 2 placement cancelled at E+7 has been read;
       the first fetch after arming lies in pair 3 at seven or eight slots;
       the history read port is requested only while the history may be
       read; a ``RECORD`` read that answers with a time word keeps the
       word that it read.
     - low
     - The specification states each of them.
     - Reading

Release 1.6 tests
-----------------

Release 1.6 keeps the RTL of release 1.5 and adds the tests that the rows
above wanted: C1, D1, D2, D3, D7, E1, E2 and E9, a re-arm during a hold and
the reset of the hold counts. Each new case was seen failing once on a
copy of the RTL or the model with its behaviour removed
(``runs/signoff-10.rst``). The rows below are what the new tests, and the
work of writing them, found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``rst_n`` falls in the cycle before the core performs a microcode
       write, 13.53 ns or 0.2 ns ahead of the edge that opens the write's
       cycle. All six copies take the new word, and the transfer ends with
       ERROR. The specification says that a core in reset performs
       nothing and answers ERROR, and an ERROR response means that the
       access was not performed. The bridge reads ``rst_n`` through two
       flops, so for two cycles after the fall it still starts an access,
       which the microcode request passes on.
     - medium
     - Fixed in release 1.7. The microcode request is also gated by
       ``core_running``, a register that ``rst_n`` clears at once and that
       is set in the first cycle after the reset, two cycles before the
       bridge can start an access. The specification's reset section
       gives what cuts each bus request on each reset (row G1), and how far
       ahead of the edge ``rst_n`` must fall in silicon (row G3).
     - ``ahb_reset`` on the RTL and on both netlists (run ``signoff-11``)
   * - F2
     - The specification accepts a frame in the cycle in which
       ``probe_valid`` is high and the block is armed. The RTL registers
       ``probe_valid`` and takes the armed state one cycle later, so a
       frame on the pins in the last disarmed cycle before an arm is
       accepted.
     - low
     - The specification now states the block's behaviour: a frame is
       accepted when the block is armed in the cycle after the frame is
       on the pins, so the frame in the cycle of an arm write is accepted
       and the one in the cycle of a disarm write is not. Every bus write
       reaches the core through a synchronizer whose delay varies by a
       cycle, so software cannot see the difference, and the RTL stays as
       it is.
     - ``xtrig`` since release 1.9: a frame in every cycle across an
       aligned arm and an aligned disarm, in four phases of the spacing
       check, with the first and last records, OVERRUNS and the history
       checked (run ``signoff-13``)
   * - F3
     - A re-arm during a hold cannot be made at the ports. Two bus writes
       reach the core at least 16 cycles apart, and a pulse across a
       disarm ends by D+4, so the hold has run out before the arm.
     - low
     - None needed. A change that cleared the counts at the arm shows at
       no port.
     - ``xtrig``: the arm at the earliest cycle that the bus allows after
       a disarm in mid-pulse, then a failure, every cycle checked
   * - F4
     - The reset of the hold counts cannot be seen at a legal reset
       length, since a count of at most 3 runs out during any reset of 4
       cycles or more.
     - low
     - A kept fault removes that reset; the four-state reset run then
       reads ``xtrig_out`` unknown (589 unknown samples).
     - Fault ``xtrig_hold_no_reset`` (``make xprop_rtl``)
   * - F5
     - A pair 0 placement cancelled at E+7 still merges the next frame's
       new attempts with the key of its E+6 step, because those attempts
       are compared with pair 0 before the cancel clears the slot. The
       model had dropped the cancelled placement at the end of its frame.
       No record is lost, only slot use and drops change.
     - low
     - The model follows the specification's merging rule (the E+6 step
       survives a slot of a later pair) and its placement schedule. Since
       release 1.7 the placement text states the exception: the next
       frame compares its attempts with pair 0 at this frame's E+7, before
       the cancel clears the slot, so the E+6 key still merges them.
     - ``merge`` (the cancel cases in two slots of pair 0)
   * - F6
     - While one run fails, the sign-off command judges neither coverage
       nor mutants, and gate-level runs fail on that run too.
     - medium
     - Closed with F1 in release 1.7: every run passes, so coverage and
       mutants are judged again.
     - Coverage and mutants in run ``signoff-11``
   * - F7
     - From the same inputs the simulator's compiled mode, which runs
       ``make bench_slots``, and the sign-off bench's simulator give
       different records and cross-trigger outputs in the ``workload``
       run from cycle 3,241, at 36 slots too. Both pass against the
       model.
     - low
     - Found in release 1.7: a fault of the testbench. ``random_frame()``
       draws four words as the operands of one concatenation, whose order
       of evaluation the language leaves open. The compiled mode draws
       them left to right, and the sign-off bench's simulator in another
       order, so the block gets different frames from cycle 3,151 of the
       ``workload`` run. Six calls in the tests that take two draws as
       arguments change the ``reset`` and ``random`` runs the same way.
       The RTL is not involved: with the draws fixed, both simulators give
       the same ports and internal signals in every cycle of the
       workload. The fix was kept as a patch while the testbench was
       locked, and is in the testbench since release 1.9. A second difference,
       a count that the sign-off bench's simulator prints as 0 in the
       ``ahb_reset`` run, is that simulator's, and is written up in the
       tool notes with the smallest case of each.
     - Fixed in the testbench of release 1.9. ``make bench_compare``, in
       ``make ci`` and ``make signoff``, holds every bench line of the
       twelve runs at 36 slots to be the same in both simulators; it
       fails in five runs on release 1.8's testbench (run ``signoff-13``)

Release 1.7 review
------------------

Release 1.7 fixes F1 in the RTL and lays the block out again. Every
request that the bridge hands to the core was read in the RTL against
both resets, and the rows below are what that reading found. The testbench
is locked in this release, so a row that wants a new test gets it with the
next testbench release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Any request that the bridge starts in the two cycles after
       ``rst_n`` falls reaches the core, as in F1. Each would be the same
       fault if its target kept its state through the reset.
     - medium
     - None needed beyond F1. Every other target (the configuration
       banks, ``CTRL``, ``UCODE_SELECT``, the probe's counters, the drop
       counters, the history and FIFO state) is a register that ``rst_n``
       clears and holds while it is low, so the request changes nothing,
       and a plain register read changes no state. The specification's reset section lists
       each request with what cuts it on ``rst_n`` and on ``hresetn``.
     - ``ahb_reset`` since release 1.9: each kind of request with
       ``rst_n`` falling in R-2, R-1, R+1 and R+2 of its cycle R, the
       target read back and the first access after the release
       (run ``signoff-13``)
   * - G2
     - ``hresetn`` alone in the cycles after the clk half has started a
       ``RECORD`` read: the core pops the word, and the reset drops its
       answer, so that record is lost. The transfer ends with ERROR.
     - low
     - The specification's reset section states it. ``hresetn`` leaves
       the core running, so an access that was started is performed, as
       the specification already said for writes. After an ERROR on a
       ``RECORD`` read around an AHB reset, software cannot tell whether
       a word was popped.
     - ``ahb_reset`` since release 1.9: ``hresetn`` in each cycle from
       the core's start of a ``RECORD`` read until its answer reaches the
       slave, against a record and against a time word (run
       ``signoff-13``)
   * - G3
     - The F1 cases 0.2 ns ahead of an edge hold only in zero-delay
       simulation. In silicon ``rst_n`` must reach the macros' selects and
       their port clock gates before the edge that ends the write's cycle.
     - medium
     - The specification gives the lead from the final layout at ss
       (``make reset_cut``) and what software sees inside it: the word
       may be old, new or in doubt, and the transfer ends with ERROR.
       The integration notes keep their advice to read back or rewrite a
       word written around a core reset.
     - ``make reset_cut`` (run ``signoff-11``); it fails on release 1.6's
       layout, which has no ``core_running``

Release 1.8 review
------------------

Release 1.8 plans the clk distribution from the hub to the clock gates
(specification, clock insertion delay). The new structure was reviewed
on the specification alone, by a reviewer who had no part in it, after
the flow change and before the release run. The reviewer worked the
insertion delay and skew at both corners and in both modes, the scan
shift clock, hclk, the SRAM port clocks, power and the routing tracks
beside the macros. The rows below are the faults it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The tap balance as written compares each tap with "the latest tap,
       round by round". A clkbuf_16 pad adds about 0.22 ns, more than half
       a stage, so a padded tap can become the new latest one, and a
       64-tap model with the reference taken again each round kept moving
       the latest tap by 0.04 ns a round without end.
     - medium
     - The text now says what the clock-tree script does: the reference
       is the latest tap before any padding and stays fixed, and a tap is
       padded only while it lies more than half a pad ahead of it, the pad
       being what the round before added on average. The rounds end in
       three to six on the five seeds.
     - The clock-tree stage's log (one line a round, with the taps' range
       against the fixed reference) and ``make clock_report`` on the five
       seeds of ``runs/clock-5.rst``
   * - H2
     - Inside one tap the gated registers come 0.72 to 1.0 ns after the
       ungated ones (gate and one level of tree). Neither a whole-tap pad
       nor a single clkbuf_2 closes that, so the skew figure rests on a
       step the text did not name.
     - medium
     - The text names it: the tree builder makes each tap's tree after
       the trees behind the gates and balances the gated branches of the
       tile against its ungated registers. The leaf step runs in up to
       three rounds.
     - ``make clock_report``, whose skew limit is now the 0.5 ns aim:
       0.33 to 0.45 ns at ss on the five seeds (``runs/clock-5.rst``)
   * - H3
     - The reviewer read the tree's box as a fixed 3.0 by 0.72 mm and
       found the SRAM clock pins on the north faces and at the strip's
       ends outside it, with no step that balances macro clock pins, while
       the half-cycle paths behind the read data depend on them.
     - medium
     - The box is the bounding box of every sink of the hub net, and the
       SRAM port gates, which sit beside their macros, are among those
       sinks, so no sink lies outside it. The text now says so. Both
       balance steps time the SRAM clock pins with the registers. ``make
       clock_report`` now fails where an SRAM clock pin lies more than
       0.25 ns from the register mean at either corner.
     - ``make clock_report`` (seed 3: -0.143 to +0.062 ns at ss; it fails
       with a limit of 0.05 ns); the half-cycle slacks of run
       ``signoff-12`` in the specification's budgets
   * - H4
     - The clock section gave only the latest register's budget, while
       the top balances against the mean arrival, at one corner, and
       nothing for hclk. The ff row of the table also took the ss branch
       (2.20 ns) where the latest ff register is at 2.22 ns.
     - low
     - The section now says that the top balances against the mean
       arrival, which the integration notes give with the reference
       register for both clocks at both corners, and what a top balanced
       at ss loses at ff. The table now adds up at both corners, taken on
       the release layout's latest register, which is the same at ss and
       ff.
     - Integration notes, clocks (figures of run ``signoff-12``)
   * - H5
     - "Clocks and test" put the whole bridge in ``acu_ahb`` while the
       units table puts its clk half in ``acu_regs``, and nothing said
       whether the bridge's clk registers lie within the tree.
     - low
     - The text names the crossing from ``acu_ahb`` to ``acu_regs``. The
       bridge's clk registers are sinks of the hub net like every other
       register, so they lie within the tree's box.
     - Reading of the specification; ``make clock_report`` reaches all
       9,076 clk sinks

Release 1.9 review
------------------

Release 1.9 keeps the RTL and the layout of release 1.8 and adds the kept
tests for F2, G1 and G2, with F7's fix in the testbench. A reviewer who
had no part in the new tests read the specification's resets, arming and
bus requests against the testbench and worked the cases at the limits:
each reset at its minimum length, alone and both together, a reset in
each cycle of a transfer between the clocks, the first access after each
reset, and the arm and the disarm against frames in every cycle. Each
suspected gap was tried as a change to a throw-away copy of the RTL under
the testbench. Rows I1 to I3 are the faults it showed. Rows I4 and I5 came
from writing the new tests.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - No run cut a read with ``rst_n``. A copy that gives the bridge's
       response register an ``rst_n`` reset ends a register read whose
       acknowledge is crossing to ``hclk`` with OKAY and 0, and passed all
       twelve runs before the new rounds. The G1 rounds caught it only with the plain
       register read in R+2, because the microcode, ``RECORD`` and
       ``HIST`` reads still ended with ERROR at all four points, so their
       answers were never checked.
     - medium
     - Each kind of read is also cut in the middle of R+3 and each later
       cycle until one ends OKAY, and that answer must be the old value.
       The first OKAY comes in R+2 for a register, R+5 for the microcode,
       R+6 for ``RECORD`` and R+8 for ``HIST``.
     - ``ahb_reset``; the copy fails there with "read of 0x1348 with
       ``rst_n`` in R+5 ended OKAY with 0x00000000" (run ``signoff-13``)
   * - I2
     - ``hresetn`` cuts a ``RECORD`` read after the core has started it,
       and the word that the core read is a time word, made by the bus
       reader or stored in the FIFO. The bus reader counts it as received,
       so the next read gives a record without it, while the
       specification said that a reader receives a time word before such
       a record. Once ``TIME`` has passed a 2^25 boundary, software
       decodes that start time 0.45 s wrong.
     - medium
     - The RTL is locked, so the specification (Outcomes and records, and
       the ``RECORD`` row of Bus requests and the resets) now states that
       ``RECORD`` receives a word when the core performs the read, also
       where the answer is dropped. The integration notes tell software to
       take the upper start-time bits as unknown after such an ERROR until
       the next time word. A later RTL release could clear the bus
       reader's epoch when an answer is dropped.
     - ``ahb_reset``: the rounds against a made time word require the
       record next, and two rounds cut the read of a stored time word; a
       copy that leaves a stored time word in the FIFO fails there
       (run ``signoff-13``)
   * - I3
     - Frames in every cycle across an arm and a disarm. Copies whose
       probe reads the armed state one cycle late, or one cycle early,
       passed every run of the testbench before the new rounds. This is
       F2's case.
     - low
     - None needed beyond the new ``xtrig`` rounds, which stop both
       copies.
     - ``xtrig`` (arm and disarm rounds)
   * - I4
     - The history writes a frame in its E+4 only while armed, so the
       frames taken in the three cycles before the cycle of a disarm write
       are abandoned. The specification said only that each accepted
       frame is written, and the model writes each frame as it is taken.
     - low
     - The specification (History) states the rule. The model works at
       frame level and has no disarm cycle, so at an aligned disarm the
       bench sets its history back to the last frame whose E+4 was
       armed, as the existing disarm cases already did.
     - ``xtrig``: the arm and disarm rounds read ``HIST_STATUS`` and the
       newest frame; a copy whose history ignores the armed state fails
       there
   * - I5
     - Which records a disarm keeps was given only as those that the FIFO
       had taken. The new rounds lose a pass whose group would hand it on
       in the first disarmed cycle or later.
     - low
     - The specification (Arming) states that a record is kept when the
       report unit takes it no later than the first disarmed cycle, and
       Records and latency gives the cycles in which records are offered
       and taken.
     - ``xtrig`` (arm and disarm rounds)

Still not tested after this release, as the review and the new tests
found:

* Both resets together with different lengths or with one released
  first. No run does this, and no change to the RTL was found that would
  fail only there.
* A missing reset of the OVERRUNS and DROPS counters or of the history
  state cannot be seen by the G1 rounds, because a clear leaves its target
  as the reset does.
* A ``rst_n`` fall inside R for a register, where the register's own reset
  wins, and the side of G2 in which ``hresetn`` comes before the core has
  seen the read.
* At the disarm, whether the frame in the disarm write's own cycle is
  taken shows only in OVERRUNS, and only when it falls within the spacing
  of the last frame taken, which holds in three of the four rounds.

Release 2.0 review
------------------

Release 2.0 mends two faults in the bus bridge and the AHB slave that
were found against release 1.9 (rows J1 and J2), with a new layout. The
changed bridge and reset exit were then reviewed on the requirements and
the specification alone, by a reviewer who had no part in them. The
reviewer worked ``rst_n`` in each clk cycle around an access and a few ns
either side of the edges that matter, both resets overlapping in either
order, a reset during the two confirmation cycles, back-to-back accesses,
and the AHB exit with transfers from another master in each cycle. Rows
J3 to J10 are what that review showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - ``rst_n`` falls a few ns before the clk edge at which the bridge
       takes a result, for example a read of ``CONFIG``. The reset tree
       clears the core's done flag, error flag and read word at different
       times, and the bridge's registers sample them while they fall. The
       bridge can clear its busy flag without toggling the acknowledge, so
       the slave holds ``ahb_hreadyout`` low until ``hresetn`` and every
       master on the shared HREADY stalls; or it answers OKAY with a
       cleared word; or it acknowledges twice. A simulation without
       delays cannot show it, and sign-off's crossing check does not judge
       reset-domain crossings.
     - high
     - The three result registers are out of ``rst_n``'s reach (the flags
       on the bridge reset, the word without a reset), and the bridge
       acknowledges two cycles after taking a result, with the error flag
       set when ``core_active`` shows ``rst_n`` low at that edge
       (specification, Resets).
     - ``make reset_skew`` (the clears emulated in every combination
       around that edge, on the RTL); ``make reset_crossing`` (no bridge
       register samples a register that ``rst_n`` clears, on the
       synthesized and the final netlist); ``ahb_reset``
   * - J2
     - ``hresetn`` alone with no data phase of the slave open, and a
       NONSEQ addressed to it in the cycle of its first exit ERROR cycle,
       with ``ahb_hready`` from another slave. The slave ignores the
       address phase, and the transfer's data phase gets the second ERROR
       cycle alone, a one-cycle ERROR. An IDLE there gets ERROR.
     - low
     - In the release cycle and the first ERROR cycle an addressed
       transfer opens its own data phase: a NONSEQ or SEQ gets both
       ERROR cycles and is not performed, an IDLE or BUSY a zero-wait
       OKAY.
     - ``ahb_reset``: a NONSEQ read, a NONSEQ write and an IDLE in each
       cycle from two before the rise of ``hresetn`` to seven after
   * - J3
     - The specification gave only two ways to acknowledge: a request
       while ``core_active`` is low, and two cycles after a result. An
       access that the bridge starts in the two cycles after ``rst_n``
       falls, and that the reset then clears in the core, gets neither,
       and the bus would stall.
     - high
     - The RTL already ends such an access when ``core_active`` falls
       while the bridge waits. The specification now states both ways.
     - ``ahb_reset``: every kind of request with ``rst_n`` in R-2 and R-1
       ends with ERROR
   * - J4
     - Whether the done flag is held until taken, and whether the word
       register reloads, was not given. Read one way, a done flag left
       over from an access cut by ``hresetn`` answers the next access;
       read the other, a word cleared during the two confirmation cycles
       goes out with OKAY.
     - medium
     - The specification states that the done flag is high for one
       cycle and taken only while the bridge waits, and that the bridge
       keeps the flag and word of that edge.
     - ``make reset_skew``; ``ahb_reset`` (G2 rounds)
   * - J5
     - The outcome near the edge at which the bridge takes the result was
       given as ERROR whenever the reset began first, but the bridge's
       synchronizer sees ``rst_n`` through the reset tree, so a fall a few
       ns before that edge can still end OKAY.
     - medium
     - The specification gives, for each kind of access, the cycle R+\ *k*
       at whose end the bridge takes the result, ERROR for a fall before
       it, OKAY for a fall after it, and either in it.
     - ``ahb_reset`` (the first OKAY after a cut read comes in R+\ *k*\ +1
       for each kind)
   * - J6
     - A master parks on the block with IDLE transfers and ``hresetn``
       alone falls. The slave holds ``ahb_hreadyout`` low in reset, so the
       IDLE's data phase waits through the reset and ends with ERROR, and
       the shared HREADY stalls the bus for as long as the reset lasts.
       AHB-Lite has slaves drive HREADYOUT high in reset.
     - medium
     - None in the RTL: the requirements want no port to accept a
       transfer while the logic behind it is in reset, and a high
       ``ahb_hreadyout`` would end a cut transfer with OKAY. The
       integration notes ask for ``hresetn`` together with the reset of
       the masters and the decoder, or only while no master addresses the
       block.
     - not tested (open)
   * - J7
     - "In those two cycles" of the AHB exit could be read three ways,
       and each reading failed a case, one of them a one-cycle ERROR.
     - medium
     - The specification gives the exit as a table, cycle by cycle, with
       the response to a transfer addressed in each.
     - ``ahb_reset`` (exit rounds)
   * - J8
     - ``hresetn`` clears the slave's port registers as it falls, between
       hclk edges, so a reset in the middle of a data phase can change
       ``ahb_hreadyout`` and ``ahb_hresp`` outside an edge, and the master
       and the other slaves can see the shared HREADY differently.
     - medium
     - None in the RTL in this release, since the resets are asserted
       asynchronously by design. The integration notes' rule for J6
       covers it.
     - not tested (open)
   * - J9
     - The bridge reset would reach 34 more registers, and the counts of
       reset pins and bounded endpoints in the specification moved.
     - low
     - The result word has no reset, so the bridge reset reaches two more
       registers. The counts come from the release layout.
     - ``make exceptions``
   * - J10
     - "Up to four cycles after the write's cycle" could not be derived
       from the text.
     - low
     - Replaced by the table of R+\ *k* for each kind of access.
     - ``ahb_reset``

Still not tested after this release:

* A split inside the bridge's own registers, which ``make reset_skew``
  cannot emulate; ``make reset_crossing`` shows its cause is absent.
* ``make reset_skew`` cuts register accesses only, on the RTL, with a
  late register frozen at its value where silicon would still load it.
* The AHB exit with ``hresetn`` rising at one hclk phase only, and SEQ
  and BUSY transfers, which the rounds do not drive.
* J6 and J8, as above, and the open items of release 1.9: both resets
  with different lengths or release orders, missing resets behind a
  clear, a ``rst_n`` fall inside R, ``hresetn`` before the core sees a
  ``RECORD`` read, and the disarm-cycle frame in one round of four.
