ACU specification
=================

The assertion checker unit (ACU) watches the observation frames of the debug
fabric and runs up to 48 concurrent attempts of 32 hardware assertions. Each
attempt is a thread of microcode that steps once per frame. Pass and fail
records leave on a 32-bit trace stream to the trace buffer, failures can pulse
four cross-trigger outputs, and a history of the last 256 frames freezes on
the first failure. Software configures the block over AHB-Lite.

The block is one flat level, ``acu``, on sky130hd restricted to the approved
cell list, with the core clock ``clk`` at 75 MHz (13.333 ns) and the bus clock
``hclk`` at 50 MHz (20 ns). The ports and registers are specified in the
interface description (doc/interface.rst); this document gives the behaviour
behind them, the cycle schedule, and the floorplan and clocking.

Sizes
-----

========================  =======  ==========================================
item                      value    note
========================  =======  ==========================================
slots                     36       six groups of ``SLOTS_PER_GROUP`` (6)
predicates                32       on eight aligned 16-bit fields of a frame
assertions                32       up to four new attempts a frame
frame spacing             4        core cycles, at least
microcode                 256      words of 32 bits, one copy in each group
record FIFO               512      words of 32 bits
history                   256      frames of 128 bits, in two 512x32 SRAMs
drop counters             32       16 bits, saturating, one per assertion
timestamp                 32       bits, counts core cycles
========================  =======  ==========================================

The sizing parameter ``SLOTS_PER_GROUP`` may be 6, 7 or 8 (36 to 48 slots).
The first synthesis gave 54,957 cells at 48 slots, 51,386 at 42 and 47,047
at 36, so the block is built with six slots per group, which comes nearest
the target of about 38,000 cells. There are always six groups and four slot
pairs' worth of schedule; with fewer than eight slots in a group the missing
slots of the last pairs are absent, so at six slots pair 3 has no slot.

Operation
---------

Frames and predicates
~~~~~~~~~~~~~~~~~~~~~

A frame is accepted when ``probe_valid`` is high in a cycle, the block is
armed in the cycle after it, and at least four cycles have passed since the
last accepted frame. A frame that comes sooner is dropped and counted in
``OVERRUNS``. A frame that comes while the block is disarmed is ignored and
not counted. The block registers ``probe_valid`` before it reads the armed
state, so a frame on the pins in the cycle in which an arm write is
performed is accepted, and one in the cycle of a disarm write is ignored.
Software cannot see this cycle, because every bus write reaches the core
through the request synchronizer, whose delay varies by a cycle with the
phase of ``hclk``. The
frame's timestamp is the value of the free-running 32-bit cycle counter
``TIME`` in the cycle in which the frame is on the pins.

Predicate *p* selects field ``FIELD`` (bits ``16*FIELD+15`` to ``16*FIELD``
of the frame), masks it with ``MASK`` and compares the result ``x`` with
``VALUE`` as unsigned 16-bit numbers:

====  ========  ===================
OP    name      true when
====  ========  ===================
0     EQ        ``x == VALUE``
1     NE        ``x != VALUE``
2     LT        ``x < VALUE``
3     GE        ``x >= VALUE``
====  ========  ===================

The 32 results form the predicate vector ``P`` of the frame.

Spawn
~~~~~

Assertion *a* triggers on a frame when it is enabled (``ENABLE``) and every
predicate named in its ``ANTECEDENT`` mask is true, that is
``(P & ANTECEDENT) == ANTECEDENT``. An empty mask triggers on every frame.
Of the triggered assertions, the first four in the order *s*, *s*+1, ...,
31, 0, ..., *s*-1 start new attempts, where *s* is the number of frames
accepted since the block was armed before this one, modulo 32. Every other triggered
assertion counts one drop.

A new attempt has the assertion's ``START_PC``, a timer of 0 and the frame's
timestamp as its start time. It takes its first step on the next accepted
frame, never on the frame that triggered it.

Microcode
~~~~~~~~~

Every instruction tests one predicate and settles its own outcome, so a
failing test reports from the step that saw it.

=========  =========  ======================================================
bits       field      meaning
=========  =========  ======================================================
4:0        PRED       predicate index
5          INV        test ``!P[PRED]`` instead of ``P[PRED]``
7:6        ON_TRUE    0 next, 1 jump, 2 pass, 3 fail
9:8        ON_FALSE   0 wait, 1 jump, 2 pass, 3 fail
11:10      ON_TIME    0 next, 1 jump, 2 pass, 3 fail (on timeout)
19:12      TARGET     PC of a jump
31:20      WINDOW     frames that a wait may last; 0 is unbounded
=========  =========  ======================================================

One step of a live attempt at PC *pc* with timer *t*, on a frame with
predicate vector ``P``:

#. The condition is ``c = P[PRED] ^ INV``.
#. If ``c`` is true, ``ON_TRUE`` is taken.
#. Otherwise, if ``ON_FALSE`` is not wait, ``ON_FALSE`` is taken.
#. Otherwise, if ``WINDOW`` is not 0 and ``t + 1 >= WINDOW``, ``ON_TIME`` is
   taken.
#. Otherwise the attempt waits: the PC stays, and the timer becomes
   ``t + 1`` in a bounded wait (``WINDOW`` not 0) and stays 0 in an unbounded
   one.

Next sets the PC to ``pc + 1`` modulo 256 and jump to ``TARGET``; both set
the timer to 0, also where the new PC equals the old. Pass and fail end the
attempt with that outcome. A bounded wait of ``WINDOW`` = *W* therefore
examines at most *W* frames, and the timer never exceeds 4094.

Example: ``req |-> ##[1:16] ack`` is one instruction at the start PC with
``PRED`` = ack, ``ON_TRUE`` = pass, ``ON_FALSE`` = wait, ``ON_TIME`` = fail
and ``WINDOW`` = 16.

Merging
~~~~~~~

The state of an attempt after a step is its key {assertion, PC, timer}. Two
live attempts with equal keys have the same future, so the block keeps only
one of them. Because the timer restarts at 0 on every change of PC and
counts only in a bounded wait, two keys can become equal only with both
timers at 0; the comparison is therefore on {assertion, PC} with both timers
at 0.

* Live attempts. After every step, an attempt whose key equals that of an
  attempt that stepped earlier in the same frame is removed. The attempt in
  the lower pair (see the schedule) therefore survives, and within one pair
  the one in the lower-numbered slot. The exception is a step taken before
  E+7 of the frame that placed the slot, while the placement is still
  unconfirmed. Within its pair such a step is removed in place of a
  confirmed one, so that a placement about to be cancelled never removes
  the attempt that it duplicates. When the next frame is accepted four
  cycles later, a pair 0 placement takes its first step at E+6 and a
  pair 1 placement at E+7, both before they are confirmed. The E+6 step
  still survives a slot of a later pair, whose keys are compared after
  E+7. A step at E+7 of a placement that is cancelled in that cycle ends
  nothing: it gives no record, no failure signal and no live key. The surviving attempt keeps its own start time. A
  slot placed in the current frame that has not yet taken its first step
  takes no part. A slot removed by a merge is free for placement in the
  same cycle.
* New attempts. A new attempt whose key {assertion, ``START_PC``, 0} equals
  the key of a live attempt after its step on the triggering frame is merged
  into it and takes no slot.

A merged record therefore carries the start time of the attempt whose slot
survived, and whether a pass is reported follows that attempt's
``REPORT_PASS``, taken when it started. A write of ``REPORT_PASS`` while
armed can thus leave a new attempt merged into one that started under the
old value. Which slot each attempt holds follows from placement, except where
a slot is freed in a cycle that the report unit's order leaves open (see
records and latency). There the surviving start time is open as well.

Outcomes and records
~~~~~~~~~~~~~~~~~~~~

An attempt that fails always gives a fail record. An attempt that passes
gives a pass record when its assertion's ``REPORT_PASS`` bit was set when
the attempt started, and otherwise frees its slot silently. A slot that has ended stays occupied with
its record until its group hands the record on, so the slots buffer bursts.
When the record FIFO is full, records wait in their slots, slots run out,
and the loss shows as counted drops of new attempts, never as lost records.

Every word in the FIFO, on the trace stream and in ``RECORD`` is one of four
kinds:

=====  ======  ===========================================================
kind   name    layout
=====  ======  ===========================================================
0      status  0 on ``RECORD`` when the FIFO is empty; never on the stream
1      time    bits 6:0 hold bits 31:25 of the timestamp; bits 29:7 are 0
2      pass    bits 29:25 assertion, bits 24:0 start time bits 24:0
3      fail    as pass
=====  ======  ===========================================================

The kind is in bits 31:30. Each reader (the trace stream and ``RECORD``)
receives a time word before any pass or fail word whose start time bits 31:25
differ from those of the last time word that this reader received, and after
a core reset it has received none. A reader decodes the full start time of a
record from the last time word before it. This holds however the records are
divided between the two readers. ``RECORD`` receives a word when the core
performs the read, also where an AHB reset then drops the answer (Bus
requests and the resets), so after such a read the bus reader's next
records may follow a time word that never reached the bus.

Failure signals
~~~~~~~~~~~~~~~

A failure acts at once, outside the record path:

* A failure of an assertion with ``XTRIG[i]`` set in the step of pair *k*
  of the frame that entered at E marks cycle E+6+\ *k* of cross-trigger
  output *i*. ``XTRIG`` is read in E+5+\ *k*, so a write while armed
  applies to the failures of later steps, and two failures of one frame
  can be marked with the old and the new value. ``xtrig_out[i]`` is high in every marked cycle and in the
  three cycles after it.
* The history stops after the frame whose step failed (see below).

The cross-trigger matrix samples the outputs with the 50 MHz fabric clock.
A pulse of one core cycle (13.3 ns) can fall between two of its edges,
which lie 20 ns apart, while a pulse of four cycles (53.3 ns) spans at least
two of them. ``acu_xtrig_hold`` therefore keeps, for each output, the count
of hold cycles left. A marked cycle loads it with 3, each later cycle counts
it down to 0, and the output register takes the mark or a count above 0. A
pulse rises in its first marked cycle and falls four cycles after its last
one, so a failure while the output is high extends it. Release 1.1 had no
hold and gave one-cycle pulses.

* A core reset clears the counts with the outputs, so a pulse ends at once
  and the outputs are low in the first cycle after the reset.
* Disarming does not clear the counts, and a pulse that is already high runs
  out. It reports a failure that was found, and cutting it at the disarm
  write, whose cycle the bus sets, would again give pulses shorter than a
  fabric period.
* Let D be the first disarmed cycle. A failure marks its cycle only when its
  step came in D-3 or earlier, because the failure path takes the armed
  state in three registers. The record path takes it once, so the failures
  of steps in D-2 and D-1 can still reach the record FIFO while they mark
  no cycle and do not freeze the history. This is the behaviour of release
  1.1, which the hold leaves as it is.

History
~~~~~~~

The history keeps the last 256 accepted frames, 128 bits each. Frame slot
*f* (0 to 255) holds the frame written as the *f*-th modulo 256 since the
history was last restarted. While armed and not frozen, each accepted frame
is written after every slot has stepped it. The write is made in the
frame's cycle E+4 and only while the block is still armed, so a frame
taken in the three cycles before the cycle in which the core performs a
disarm write is abandoned and not written.
A failure of frame *N* freezes
the history: frame *N* is the newest entry, and no later frame is written.
``HIST_STATUS`` gives the frozen bit and the newest slot. Writing
``HIST_RESTART`` clears the frozen bit and the count. A frame whose history
write falls in the cycle in which the core performs the restart is not
written. The history can be read
only while it is frozen or the block is disarmed; otherwise a read returns 0.

Arming and microcode load
~~~~~~~~~~~~~~~~~~~~~~~~~

Frames are accepted only while ``CTRL.ARM`` is 1. Writing ``ARM`` = 0
disarms at once: every slot is cleared, the frame in progress is abandoned,
and records already in the FIFO stay. A record is kept when the report
unit takes it no later than the first disarmed cycle. A record that is
still in its slot or in its group's offer after that cycle is lost, since
every group drops its offer at the end of it. Records and latency gives
the cycles in which records are offered and taken. Whether the drops of
a frame that a disarm abandons are counted is free. Writing ``ARM`` = 1
while disarmed starts with every slot free and the spawn rotation at 0.

The microcode is loaded while disarmed. A write goes to all six copies; a
read returns the word of the copy selected by ``UCODE_SELECT``, so each copy
can be checked. With ``UCODE_SELECT`` at 6 or 7 a read returns 0.
A microcode access while armed gets an ERROR response and
changes nothing. Predicate and assertion registers may be written while
armed. A write takes effect for frames whose predicate or spawn stage comes
after the core performs it; which frame that is, relative to the bus
transfer, is free.

Frame schedule
--------------

Slots step in pairs: pair *k* is slots 2\ *k* and 2\ *k*\ +1 of every group,
twelve slots in all. Each microcode port then makes at most one fetch per
cycle, and each live or newly placed slot gets exactly one fetch per frame
(port 0 for the even slot, port 1 for the odd; see Memories). Slot number *s* = 8\ *g* + *i* for slot *i* of group *g*; slots
step in the order of pair, then slot number.

A frame is on the pins in cycle E.

=====  =========================================  ===========================================
cycle  hub (front end, spawn, allocator, report)  groups
=====  =========================================  ===========================================
E      frame and timestamp in the port register
E+1    predicates; P(N) registered in the hub     P(N) registered in every group
       and in every group
E+2    spawn registers S(N), up to four attempts  pair 0 steps with P(N)
E+3    merge flags of pair 0 registered           pair 1 steps; pair 0 keys broadcast and
                                                  compared
E+4    place S(N) in free slots of pair 0         pair 2 steps; pair 1 keys compared;
                                                  pair 0 fetches
E+5    place in pair 1                            pair 3 steps; pair 2 keys compared;
                                                  pair 1 fetches
E+6    place in pair 2                            pair 3 keys compared; pair 2 fetches;
                                                  pair 0 steps for N+1 when frames are
                                                  back to back
E+7    place in pair 3; count drops; cancel       pair 3 fetches
       late-merged placements
=====  =========================================  ===========================================

The loop closes in four cycles: pair *k* steps at E+2+\ *k*, fetches at
E+4+\ *k* with its new PC or the start PC just placed (a free or ended slot
fetches nothing), captures the
instruction at the end of E+5+\ *k* (the SRAM gives read data after the
falling edge, so this path has half a cycle), and steps again at E+6+\ *k*.
The hub holds two spawn sets, because S(N) lives from E+2 to E+7 and S(N+1)
starts at E+6.

Spawn lookups
~~~~~~~~~~~~~

Spawn settles the four ranks of S(N) within E+2. The prefix count over the
triggered assertions, taken from the rotation upward, marks the assertion
of each rank, and a five-bit encoder turns the mark into that assertion's
number. An empty rank takes the rotation's number. The rank's ``START_PC``
and ``REPORT_PASS`` are then read out of the configuration bank by that
number, and S(N) registers them with the number and a valid bit for each
rank. A rank without its valid bit takes no part in the compares, the
placement or the drop count, so the values that it carries do not matter.

Up to release 1.3 each rank gated every assertion's ``START_PC`` and
``REPORT_PASS`` with its mark and ORed the 32 results, and a fifth read
at the rotation filled the empty ranks. Those five 32-way trees sat side by
side between the bank and the S(N) registers, and global routing overflowed
at their core (``runs/route-5.rst``). The read by number needs four reads
instead of five, and 20 number wires leave the pick in place of 128 rank
marks. The reads are part of ``acu_spawn``, and its ports are unchanged.
Built alone at the core clock, the spawn unit needs 3,806 cells instead
of 4,182 (``runs/units-1.rst``). Every register of ``acu_spawn``, S(N)
among them, holds the same value in every cycle as in release 1.3, which
a sequential equivalence proof of the two modules shows (``make
spawn_equiv``), so the frame schedule and the ports are unchanged.

The other reads of the bank are the cross-trigger mask, an OR over the
failing assertions, and the bus read, which is indexed by the address.
Neither lies on the spawn path.

Placement
~~~~~~~~~

* Each group compares the four attempts of S(N) with its two slots of pair
  *k* in cycle E+3+\ *k*. A matched attempt is merged.
* F3 is the number of pair 3 slots that are free in E+3, at most four. A
  slot that a merge removes in E+3 counts, as it does for placement, but a
  slot whose record its group hands on in E+3 frees only at the end of
  that cycle and is not counted. F3 is a lower bound for E+7, because only
  placement fills a slot. When frames come back to back, E+3 is also the
  previous frame's E+7, and F3 is counted after that frame's placements in
  pair 3.
* Before each early placement, the last F3 of the attempts still unmerged
  and unplaced, in pick order, wait for pair 3. The others go into the
  free slots of the pair in order of slot number, the first in pick order
  first. A merge found by a later pair therefore can move an attempt from
  an early placement to pair 3.
* A slot placed early is marked new until its first step, and unconfirmed
  until the end of E+7. An early placement whose attempt a later pair matches is
  cancelled at E+7: the slot is cleared, and the outcome of a first step
  that it may already have taken (a pair 0 placement steps at E+6 and a
  pair 1 placement at E+7 when frames are back to back) is discarded. An
  unconfirmed slot offers no record and raises no failure signal.
* The key of a pair 0 placement's E+6 step is the one exception. The next
  frame compares its new attempts with pair 0 at its own E+3, which is this
  frame's E+7, before the cancel clears the slot, so a new attempt with
  that key is merged into the cancelled slot and takes no slot. The
  attempt of the later pair that caused the cancel holds the same key
  after its step, so the merged attempt's future is still followed and no
  record is lost. Only slot use and drops differ from a merge into the
  surviving slot.
* At E+7 every attempt that is neither merged nor placed goes into a free
  slot of pair 3, or counts one drop for its assertion.

Drops that remain
~~~~~~~~~~~~~~~~~

An attempt is dropped when:

* its assertion triggered but was not among the four picked;
* no slot was free for it at its placement;
* it was kept waiting for pair 3 while an early placement of another attempt
  of the same frame took the last free slot of pairs 0 to 2 and was later
  cancelled (the slot is cleared only at E+7, after pair 3's placement).

No attempt is dropped while it could merge: merges are found before drops
are counted.

Records and latency
~~~~~~~~~~~~~~~~~~~

Each group offers at most one record at a time, failures first, then the
lowest slot number. The report unit takes one record a cycle from the six
groups, failures first, and writes it (after a time word where needed) into
the record FIFO. A failure of pair 3 is registered at the end of E+5, the
group offers it at E+6, the report unit writes it at E+7, and it is on
``trace_data`` at E+10, or at E+11 behind a time word, against the limit of
12 cycles. The testbench measures the worst case as ``FIGURE
fail_latency_cycles``.

A group that offers nothing hands a confirmed slot's record on in the cycle
of the step that ended it, so a slot of pair *k* that ends this way is free
for the placement of the same frame at E+4+\ *k*. Any other record waits
in its slot until the report unit has taken the group's offer. The report
unit's order among the groups is free, so the cycle in which such a slot
becomes free is free too.

The sustained rate is one record a cycle, four a frame, which matches four
new attempts a frame. The testbench measures ``FIGURE frame_cycles``, the
core cycles per accepted frame in the sustained workload, which must be 4.

Trace stream
~~~~~~~~~~~~

``trace_valid`` and ``trace_data`` come from port registers. A word moves in
every cycle in which ``trace_valid`` and ``trace_ready`` are both high at the
pins. While ``trace_valid`` is high, ``trace_data`` holds until the word
moves. The stream drains the FIFO only while ``CTRL.TRACE_EN`` is 1.

Memories
--------

The block has nine SRAM macros, each with a read-write port 0 and a read
port 1: a microcode copy of 256 words in every group, the record FIFO of
512 words, and the two history SRAMs of 512 words. Each macro sits in a
wrapper (``acu_sram_256x32`` or ``acu_sram_512x32``) with the drivers of
its address and mask pins and one clock gate for each port.

Port requests
~~~~~~~~~~~~~

A port is requested only for an access whose data can still be used when
it is requested: a read for a slot that is live or placed in that cycle,
for a record, or for a bus access. The macro takes the request at the
clock edge that ends the cycle, and read data follows after the falling
edge of the next cycle. A placement that is cancelled at E+7 has been
read by then, and a pair 2 placement cancelled so never steps with its
word.

================  ====  ===========================================  ===========================================
memory            port  requested in                                 its data
================  ====  ===========================================  ===========================================
microcode copy    0     E+4+\ *k*, for the even slot of pair *k*,    captured by pair *k*'s instruction
                        when a placement goes into it, or when it    registers at the end of E+5+\ *k*, used at
                        is live (placed and not ended) and the       its step at E+6+\ *k* or, when the next
                        merge does not remove it in that cycle       frame comes later, at that frame's
                                                                     E+2+\ *k*
microcode copy    0     while disarmed, for a bus write (every       a write, or a read captured by the even
                        copy) or a bus read (only the copy that      pair 0 register of the selected copy and
                        ``UCODE_SELECT`` names)                      returned over the bus
microcode copy    1     as port 0, for the odd slot                  as port 0
record FIFO       0     the cycle after the report unit stages a     a write of a record or time word
                        record, and the next one where a time word
                        goes first
record FIFO       1     a read for the trace stream or for a         the trace queue or the port register in the
                        ``RECORD`` read, only while the FIFO holds   next cycle, or the bus word register; a
                        a word                                       ``RECORD`` read that answers with a time
                                                                     word first keeps the word that it read and
                                                                     reads it again for the next ``RECORD`` read
history 0 and 1   0     the two cycles in which a committed frame's  a write
                        words reach the SRAM's registers
history 0 and 1   1     a ``HIST`` read over the bus while the       the far read register in the next cycle,
                        history is frozen or the block disarmed,     then the bus
                        only in the SRAM that holds the word
================  ====  ===========================================  ===========================================

Up to release 1.4 each microcode port read in every cycle of the frame
schedule, for free and ended slots too, and a bus read of the microcode
read all six copies. The record FIFO and the history already read and
wrote only for a record or a bus access.

Every reader samples a port's read data at the rising edge that ends the
cycle after the request, after the falling edge at which the data comes.
The instruction registers of pair *k* load at the end of E+5+\ *k* only
when a fetch went to one of the pair's slots, and the even pair 0
register of a copy also at the end of the cycle after a bus read of that
copy. The trace queue and the bus word register load only in the cycle
after their read, and the history's far read register likewise. A pair
whose even slot fetched and whose odd slot did not loads the odd register
with port 1's last output, which that slot, being free, ended or removed,
never steps with, since only a placement makes it live and a placement
fetches. A bus read with ``UCODE_SELECT`` at 6 or 7 requests no port. It
still gives ``ucode_done`` three cycles after the request, and the word 0
comes from the select.

Port clock gates
~~~~~~~~~~~~~~~~

The macros' views give the same energy for every rising edge at a clock
pin, whether or not the port is selected, and up to release 1.4 every
clock pin of the nine macros took every edge of ``clk``. Each port's clock
now passes through an ``acu_clock_gate`` (sdlclkp_4) in the wrapper,
whose enable is the port's request, the same signal that drives the chip
select, and whose test enable is ``scan_en``. The gate's latch is open
while the clock is low, so the request of a cycle decides whether the edge
at its end reaches the macro. The chip select stays as it was, so a macro
never sees a selected edge without a request, and the gate removes only
the edges of unselected cycles.

The gates bring these hazards, each met as follows.

* **Enable setup.** A gate's enable must settle before the rising edge at
  the gate's clock pin, which lies ahead of the macro's pin by the gate's
  own delay. The microcode requests come from the allocator's placement of
  the cycle and from the group's slot and stage registers, as the fetch
  address already did, and the merge's removal is a register
  (``kill``). The record FIFO's read request is formed from registers
  alone: the FIFO pointers, the trace queue count, the read in flight,
  the bus read state and ``TRACE_EN``. It depends neither on the read data,
  which leaves the macro after the falling edge and feeds the trace queue's
  clock gates (release 1.4's worst path, unchanged), nor on
  ``trace_ready``, whose input delay of 6.0 ns reaches only the trace
  port's register and skid register and their gates. The FIFO's write
  request and both history requests are registers at the macro. Sign-off
  times every gate's enable; the figures are under Budgets.
* **Clock arrival behind the gate.** The microcode read data leaves the
  macro after the falling edge of the macro's own clock and has half a
  cycle to the instruction registers, so a late macro clock shortens that
  path. The clock tree is built first behind each gate and then balanced
  from the hub with the gates as sinks, so the macro pins are balanced
  against the registers as before (``make clock_report`` lists the
  macros' mean arrival against the registers').
* **Microcode load, history read-out, resets and arming.** The latch holds
  no state beyond one clock low phase. Every request comes from registers
  that ``rst_n`` clears or from the bus, so after a core reset each gate
  is shut until its port's first request, and a write or read while
  disarmed opens it for that cycle alone. ``hresetn`` alone leaves the
  core running, and the gates go on following its requests. It can only
  drop a bus access of the microcode before the core performs it.
  ``rst_n`` is asserted asynchronously and can end a request inside the
  gate's setup window, so that a shortened edge reaches the macro while
  its chip select falls. Release 1.4 had the same case with the chip
  select alone. The only SRAM content that outlives a core reset is the
  microcode, which only a bus write changes, so at most the word written
  in that cycle is in doubt. Arming starts with every slot free. The first
  fetch is that of the first placement of the first frame, which the
  placement itself requests: in pair 0 at E+4 at six slots a group, and in
  pair 3 at E+7 at seven or eight, where F3 holds every attempt back for
  pair 3. No output of a macro is used before its first read after a
  reset or after power-up.
* **Scan.** ``scan_en`` opens every port gate, as it opens every other
  clock gate, and holds every chip select off, so the macros take clock
  edges in shift but no access, and their contents survive the shift. In
  a capture cycle and after shift the gates follow the requests that the
  loaded state gives, as the chip selects did in release 1.4. The tester
  changes ``scan_en`` at least one shift period ahead of a clock edge
  (Timing exceptions), so the latch settles before the return to
  functional mode.
* **Simulation.** The macros' models make a port's output unknown 1 ns
  after every edge at its clock pin and drive read data 3 ns after the
  falling edge. Behind the gate an unrequested cycle has no edge, so the
  output holds its last read where release 1.4 showed an unknown value.
  Neither is read, as above, but a missing fetch could now pass a test
  unseen where the stale word happens to be the right one. Each group
  therefore holds a check (an assertion in ``acu_group``) that a slot
  steps only on a word fetched for it since its last step. On a copy of
  the RTL whose odd port fetches only for placements it stops eight of
  the twelve bench runs, and the sign-off configuration keeps that copy
  as a fault that the bench must catch.
* **Stopped clock.** A port's clock now stays low for as long as the port
  is not requested, after a selected edge too, where release 1.4 gave
  every macro an edge in every cycle. The macros' views and models set no
  limit on the low phase, and the machine holds no other document of the
  macros, so this rests on the views and is not checked further.

Scan shift of the macros' contents and the gates' latches is not part of
the chains: the gates, like the macros, are outside them.

Resets
------

Each reset is asserted asynchronously and released through its own
two-flop synchronizer; ``test_mode`` bypasses the synchronizers.

=========  =======================  =========================================
reset      minimum length           what it clears
=========  =======================  =========================================
rst_n      4 clk cycles (54 ns)     every core register: slots, spawn,
                                    counters, configuration, FIFO pointers,
                                    history state, trace stream, the bus
                                    access sequence
hresetn    4 hclk cycles (80 ns)    the AHB slave, both bridge toggles, the
                                    clk half of the bridge and its done and
                                    error flags
both       each is held for at      all of the above
           least its own minimum
           length, and they may
           be released in either
           order
=========  =======================  =========================================

SRAM contents are not cleared by either reset.

Core reset alone (``rst_n``). The block disarms, ``trace_valid`` and
``xtrig_out`` are held low, and the probe is ignored. Each reader's next
pass or fail word is preceded by a time word. The clk half of the bridge is
not reset by ``rst_n``, so the request and acknowledge toggles stay in step.
While the core is in reset, that half acknowledges every request with an
error flag and performs nothing, and the slave answers with an ERROR
response. The first bus access after the core reset ends is performed
normally.

No register of the bridge samples a register that ``rst_n`` clears, since
the reset reaches those registers through its tree at slightly different
times and an edge inside that spread would take some of them cleared and
some not. The core hands each answer to the bridge in three result
registers (done, error flag and read word) that ``rst_n`` does not reach:
the bridge reset clears the two flags, and the word, taken only with the
done flag, has no reset. The bridge therefore sees them change on ``clk``
edges alone. They can still take a mixed answer when ``rst_n`` falls just
before the edge that loads them, so the bridge checks the core reset before
it answers. The bridge reads ``rst_n`` through two flops (``core_active``),
whose first flop takes it from the reset tree. An access that the bridge
has started ends in one of two ways:

* The done flag arrives. The done flag is high for one cycle, and the
  bridge takes it only while it waits for one. On that edge (T) the bridge
  keeps the error flag and the word, and two cycles later it toggles the
  acknowledge, with the error flag also set when ``core_active`` shows
  that ``rst_n`` was low at T.
* ``core_active`` falls while the bridge still waits for the done flag,
  because the reset cleared the access in the core. The bridge toggles the
  acknowledge with the error flag at once.

An access that ``rst_n`` overtakes therefore ends with ERROR, one whose
result the bridge took before ``rst_n`` fell ends with OKAY and its word,
and the acknowledge toggles in every case. Bus requests and the resets
gives the cycles for each kind of access.

AHB reset alone (``hresetn``). The slave returns to idle, and both toggles
clear. The clk half of the bridge is reset by a copy of ``hresetn`` that is
asserted and released synchronously in ``clk`` through two flops, and the
request toggle reaches the clk half through four flops, so the reset always
arrives before the cleared toggle and no access is repeated. The held
address and write data have no reset, so an AHB reset can only drop the one
access that was in progress, never corrupt a register that was not
addressed.

The slave leaves reset through the cycles in the table, counted in hclk
from the edge at which its synchronizer releases it (two or three edges
after ``hresetn`` rises). Its exit ends with a two-cycle ERROR response, so
that a transfer whose data phase was open through the reset, cut or
missed by it, ends with ERROR and never with OKAY. With ``ahb_hready``
high in the release cycle or in the first ERROR cycle, the bus's ready
comes from another slave and no data phase of this slave is open, so a
transfer addressed to the slave then opens a data phase of its own in the
next cycle.

================  ===============  ==========  ==========================================
cycle             ahb_hreadyout    ahb_hresp   a transfer whose address phase completes
                                               in this cycle
================  ===============  ==========  ==========================================
in reset          low              low         ends with ERROR after the exit, IDLE and
                                               BUSY too
release           low              low         NONSEQ or SEQ: both ERROR cycles of its
                                               own, not performed; IDLE or BUSY: a
                                               zero-wait OKAY, and the slave is idle
first ERROR       low              high        as in the release cycle, the slave's own
                                               ERROR cycles starting again for a NONSEQ
                                               or SEQ
second ERROR      high             high        accepted as usual
================  ===============  ==========  ==========================================

No port accepts a transfer while the logic behind it is in reset: the probe
ignores frames during a core reset, the trace stream holds ``trace_valid``
low, and the AHB slave holds ``ahb_hreadyout`` low until its reset has ended.

Bus requests and the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk half of the bridge starts each access with a one-cycle request to
the core (``access_go``), and the core passes it on to the unit that
performs it. The bridge reads ``rst_n`` through two flops, so for up to
two cycles after ``rst_n`` falls it can still start an access. Every
request must therefore be cut in the core itself. The table gives what
cuts each request. Under ``hresetn`` alone the core keeps running, so an
access that the clk half has started is performed, and one that it has
not yet seen is dropped. Either way the slave ends the transfer with
ERROR.

Counting from the cycle R in which the core takes the request, the bridge
takes the result at the end of cycle R+\ *k*, with *k* as below. A
transfer ends with ERROR when ``rst_n`` falls in cycle R+\ *k*-1 or
earlier, and with OKAY when it falls after the end of R+\ *k*. When it
falls in R+\ *k* itself, either can happen, because the bridge's
synchronizer sees the fall through the reset tree. The core performs a
register access in R, and a microcode, ``RECORD`` or ``HIST`` access
later, before the result is loaded at the end of R+\ *k*-1.

==============================  =========================================
access                          *k*
==============================  =========================================
register write or read          1
microcode write or read         4
``RECORD`` read                 5, or 3 on an empty FIFO
``HIST`` read                   7, or 2 when it returns 0 (armed, history
                                not frozen)
==============================  =========================================

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - request
     - cut on ``rst_n`` by
     - on ``hresetn`` alone
   * - ``CTRL``, ``UCODE_SELECT``, ``PRED_*``, ``ANTECEDENT`` and ``ASSERT_CFG`` writes
     - the reset of the target registers, which holds them while ``rst_n`` is low
     - performed if started, else dropped
   * - ``TIME`` and ``OVERRUNS`` writes
     - the reset of the probe's counters
     - as above
   * - ``HIST_RESTART`` write
     - the reset of the report unit's history state
     - as above
   * - ``DROPS`` write
     - the reset of the drop counters
     - as above
   * - ``UCODE`` write or read
     - ``core_running`` in the request (below), and the reset of the read-back
     - as above; a started access runs to its end in the core, and its answer is dropped
   * - ``RECORD`` read
     - the reset of the FIFO pointer and the bus read state
     - as above; a record popped after the bridge reset is lost, and so
       is a time word that the bus reader made, which then counts as
       received
   * - ``HIST`` read
     - the reset of the history read state
     - as above
   * - other register reads
     - nothing, since such a read changes no state; the bridge ends it
       with ERROR (Core reset alone)
     - as above

Every target but one is a register that ``rst_n`` clears, so a request
that reaches it while ``rst_n`` is low changes nothing. The microcode is
the exception, since no reset clears an SRAM. Its request is also gated by
``core_running``, a register that ``rst_n`` clears at once and that is set
in the first cycle after the core reset ends. The bridge starts no access
until two cycles later, so no request is left over to be performed after
the reset. Release 1.6 and earlier lacked this gate, and a microcode write
whose cycle fell in the two cycles after ``rst_n`` fell was performed in
all six copies while the transfer ended with ERROR (design review F1).

In silicon ``rst_n`` must reach the microcode macros' port 0 selects and
their port clock gates' enables before the clk edge that ends the write's
cycle. On the release 2.1 layout the latest of these twelve pins needs
``rst_n`` to fall 8.514 ns ahead of that edge at the ``clk`` port at
ss, with the setup uncertainty (``make reset_cut`` on sign-off's
extraction, on the layout of run ``signoff-15``). The path runs from the pin through the
synchronizer's clear, the reset tree and ``core_running`` to the enable
of group 4's port 0 clock gate. A
write whose cycle ends less than that after ``rst_n`` falls may leave the
old word, the new word, or, where the gate's enable falls inside its setup
window, a word in doubt, in the addressed entry of any copy. The transfer
ends with ERROR in each case, as it does for a write that was performed
but whose result the bridge had not yet taken when ``rst_n`` fell
(cycle R+4). An ERROR around a core reset
therefore does not say whether a microcode word was written, and software
reads the word back or writes it again (integration notes). Of the
``ahb_reset`` run's points, those 40.20, 26.87, 13.53 and 12.83 ns ahead
of that edge lie outside this window, and those 6.17 and 0.20 ns ahead lie
inside it, where the run checks only what the RTL does without delays.

Reset distribution
~~~~~~~~~~~~~~~~~~

The core reset leaves its synchronizer through the test bypass mux and
reaches 8,132 pins along the strip (the RESET_B and SET_B pins of the
``clk`` registers and the D pin of the bridge's copy). It is distributed by
a planned tree of buffers, built on the placed registers before any repair
and kept out of repair afterwards. The synchronizer's two stages, the mux
and the root buffer sit together at the middle of the reset pins, beside
the hub.

=======  ======  ==========================================  =====
level    cell    drives                                      count
=======  ======  ==========================================  =====
root     buf_16  the two halves                              1
half     buf_16  the trunks of its half, at most 8           2
trunk    buf_16  the branches of its eighth, at most 8       10
branch   buf_16  the leaves of a 293 um tile, at most 8      47
leaf     buf_8   at most 40 reset pins of a 147 um tile      254
=======  ======  ==========================================  =====

Every reset pin is five buffers from the mux. In release 1.5 the release
reached the latest pin 3.9 ns after the mux output at ss and 1.3 ns at ff,
5.1 and 1.7 ns after the synchronizer's clock edge, well inside the
13.333 ns recovery window. Release 2.1 has recovery +8.175 ns at ss and
removal +0.764 ns at ff on these pins in ``func`` (run ``signoff-15``). In ``shift`` the same tree carries ``rst_n``,
bounded by one shift period. The bus reset (41 pins) and the bridge reset
(15 pins) take one buffer or none, and are left to repair.

Clocks and test
---------------

* ``clk`` is 13.333 ns in mode ``func`` and 40 ns in mode ``shift``;
  ``hclk`` is 20 ns and 40 ns. They are asynchronous.
* Only the bridge crosses between them, from its hclk half in ``acu_ahb``
  to its clk half in ``acu_regs`` and back. Each crossing is a
  toggle through a synchronizer (request: four flops into clk; acknowledge:
  two flops into hclk), and the held address, write data and read data are
  qualified by those toggles.
* Full scan uses muxed-D scan flops in eight chains. The approved list has
  no lockup latch, so no chain crosses a clock domain: chain 0 holds the
  hclk flops and chains 1 to 7 the clk flops, balanced. ``test_mode``
  bypasses the reset synchronizers. ``scan_en`` drives the test enable of
  every clock gate, and holds the SRAM chip selects off.
* Every register bank with an enable sits behind ``acu_clock_gate``
  (sdlclkp): configuration banks, slot pairs, counters and the history
  staging copy. Since release 1.5 each SRAM port's clock does too
  (Memories).
* The eight hold-count flops of ``acu_xtrig_hold`` are scan flops in the
  clk chains like every other register (chains 1 to 7 hold 1,285 or 1,286
  flops each). Release 1.2 had built them from spare flops outside the
  chains, so a test program had to mask four captured bits and about 0.3%
  of the cell inputs lost their observation point; release 1.3 has no
  such cost.
* Every data input keeps at least 0.05 ns of hold slack at ff in both
  modes. The input delays are measured from the register nearest the mean
  clock arrival, and the top level balances its clock against that mean,
  so a port whose first register sits behind a clock gate, as a chain
  head often does, sees the gate's extra latency as lost hold. The layout
  flow therefore times every data input with a minimum input delay 0.06 ns
  earlier than the constraints give (``PORT_HOLD_MARGIN``), and hold repair
  pads only the port paths that miss it. The flow's reference register
  also differed from sign-off's by up to 40 ps at ff, which left release
  1.2 with 0.014 ns on ``scan_in[5]``. Release 1.3 keeps at least
  0.083 ns on every input (``probe_data``), 0.115 ns on ``scan_in``
  (run ``signoff-7``).

Timing exceptions
~~~~~~~~~~~~~~~~~

Each mode has two case analyses and four bounds. A bound is a
``set_max_delay -ignore_clock_latency`` of one period with a
``set_false_path -hold`` over the same pins. Only the asynchronous reset
inputs and the bridge get one, and each names the pins that it is meant
for: the reset pins of the synchronizers, their first flops and the
bridge's capture registers. A new path from a reset port then has no
bound, and one between the clocks is timed against the two periods, so
that neither is hidden by a bound written for other pins.

The counts below come from ``make exceptions`` (folder
build/checks/exceptions) on the routed database of release 2.1 (run
``signoff-15``). A bound covers an endpoint when
the timer finds a path to it under the bound's ``-from`` and ``-to``, and
its hold false path covers the same endpoints. A case analysis covers the
endpoints in the fan-out of the port that it holds, counted with the port
released. The last column shows that no exception covers a data path
launched and captured by the same clock, with the number of such
endpoints that the timer found.

Mode ``func``:

==================  ======  ====================================  ====================================
exception           covers  reason                                paths inside one clock
==================  ======  ====================================  ====================================
test_mode = 0       8,188   scan test is off, and every reset     none removed, since only the bypass
                            comes from its synchronizer           from the port is shut off
scan_en = 0         9,544   scan shift is off (scan enables of    none removed, since the scan enable
                            9,526 flops and clock gates, and 18   is a port
                            SRAM chip selects)
rst_n, 13.333 ns    2       asynchronous, to the reset pins of    0, since the port has no clock
                            ``u_core_reset_sync``
hresetn, 13.333 ns  3       asynchronous, to the reset pins of    0, since the port has no clock
                            ``u_bus_reset_sync`` and the first
                            flop of ``u_bridge_reset_sync``
hclk to clk,        48      the request toggle into the first     0, launched by hclk and captured
13.333 ns                   flop of ``u_request_sync``, and the   by clk
                            held address, write and write data
                            into their capture registers
clk to hclk, 20 ns  36      the acknowledge toggle into the       0, launched by clk and captured by
                            first flop of                         hclk
                            ``u_acknowledge_sync``, and the
                            response error and data into the
                            slave's state and port registers
==================  ======  ====================================  ====================================

Mode ``shift``:

==================  ======  ====================================  ====================================
exception           covers  reason                                paths inside one clock
==================  ======  ====================================  ====================================
scan_en = 1         9,544   shift opens every clock gate and      18 removed (the SRAM chip selects),
                            holds the SRAM chip selects off       every one timed in ``func``
test_mode = 1       8,188   the tester bypasses the reset         8,188 removed (the synchronized
                            synchronizers                         release into every reset and set
                                                                  pin, and into ``u_core_sync``),
                                                                  every one timed in ``func``
rst_n, 40 ns        8,134   asynchronous, to the reset and set    0, since the port has no clock
                            pins of the clk registers and the
                            first flop of ``u_core_sync``
hresetn, 40 ns      59      asynchronous, to the reset pins of    0, since the port has no clock
                            the 43 hclk registers and the 15
                            bridge registers on clk, and the
                            first flop of
                            ``u_bridge_reset_sync``
hclk to clk, 40 ns  48      as in ``func``                        0, launched by hclk and captured
                                                                  by clk
clk to hclk, 40 ns  36      as in ``func``                        0, launched by clk and captured by
                                                                  hclk
==================  ======  ====================================  ====================================

Summed over both lines of each bound, as the sign-off command counts them,
the bounds cover 178 endpoints in ``func`` and 16,554 in ``shift``. Nearly
all of the latter are the reset and set pins that the bypass reaches,
which is what the bound is for.

A few things are left to note:

* The timer reports ``rst_n`` and ``hresetn`` as inputs without a delay,
  and the first flops of ``u_bridge_reset_sync`` (both modes) and
  ``u_core_sync`` (``shift``) as unconstrained. Each of them is covered by
  a reset bound.
* The layout flow leaves ``scan_en`` free, so that repair sees the shift
  paths. The tester changes it only at the shift rate, so the layout times
  it to one shift period (40 ns): a multicycle of three clk periods and two
  hclk periods, with hold at the launching edge. Timed to the clk period,
  it took 3,400 buffers to reach 9,446 scan enables along the strip. The
  scan shift testbench raises ``scan_en`` a full shift period ahead of the
  first clock edge and stops on any clock edge within a shift period of a
  change (it was seen to stop on an edge 30 ns after the change).
* Its delay against each clock then also reaches the registers of the
  other clock (9,288 endpoints from hclk into clk and 92 back). These
  copies get bounds of one shift period, which only the layout flow reads,
  because the same pins are timed against their own clock.
* Since the scan enable is held in both sign-off modes, its own timing into
  the scan flops and clock gates is checked only in the layout flow.

Units
-----

======================  ==========================================================
module                  function
======================  ==========================================================
``acu``                 top level
``acu_probe``           frame port register, spacing check, overrun counter,
                        timestamp
``acu_predicates``      the 32 predicates
``acu_threads``         spawn, allocator and the six groups
``acu_spawn``           antecedents, pick of four, start PC lookup, S(N)
``acu_alloc``           hub side of the merge, placement, cancel, drop counters
``acu_group``           slots of one group, merge comparators, fetch, record offer
``acu_report``          record arbitration, FIFO, trace stream, cross-triggers,
                        history and its freeze
``acu_xtrig_hold``      the hold of the cross-trigger outputs (release 1.2)
``acu_ahb``             AHB-Lite slave and the hclk half of the bridge
``acu_regs``            clk half of the bridge, configuration registers, read-out
wrappers                ``acu_sram_256x32``, ``acu_sram_512x32``,
                        ``acu_clock_gate``, ``acu_sync``, ``acu_reset_sync``
======================  ==========================================================

Unit interfaces
~~~~~~~~~~~~~~~

These signals connect the units inside ``acu``. Cycle names refer to the
frame schedule; ``frame_go`` is high in E+1 of every accepted frame.

``acu_probe`` to ``acu_predicates``, ``acu_threads`` and ``acu_report``:

===================  =====  ===================================================
signal               width  meaning
===================  =====  ===================================================
frame_go             1      high in E+1
frame_data           128    the frame, held from E+1 until the next frame
frame_time           32     the frame's timestamp, held likewise
===================  =====  ===================================================

``acu_predicates`` to ``acu_threads``: ``predicate_vector`` [31:0], the
combinational P of ``frame_data``; it is registered in E+1.

``acu_regs`` to ``acu_threads``: ``armed``, ``assertion_enable`` [31:0],
``assertion_report_pass`` [31:0], ``assertion_antecedent`` [32x32],
``assertion_start_pc`` [32x8], and the microcode access ``ucode_request``
(one-cycle pulse, disarmed only), ``ucode_write``, ``ucode_address`` [7:0],
``ucode_write_data`` [31:0], ``ucode_select`` [2:0]; back ``ucode_done``
(one-cycle pulse, at most 4 cycles after the request) with
``ucode_read_data`` [31:0]. ``drop_clear`` [31:0] are one-cycle pulses that
clear the drop counters; ``drop_count`` [32x16] are the counters.

``acu_threads`` to ``acu_report``:

=======================  =====  ===============================================
signal                   width  meaning
=======================  =====  ===============================================
record_offer_valid       6      group *g* offers a record
record_offer_fail        6      the offer is a failure
record_offer_assertion   6x5    its assertion
record_offer_time        6x32   its start time
record_take              6      from the report unit: registered one-cycle
                                pulse, high in the cycle after the report unit
                                took group *g*'s offer. The offer shown in that
                                cycle is the one already taken; the group
                                replaces it at the end of the cycle.
fail_vector              32     assertions whose slots of pair *k* failed in
                                frame N (confirmed steps only), high in
                                E+5+\ *k*
=======================  =====  ===============================================

Every unit also takes ``clk``, the synchronized core reset ``rst_core_n``
and ``scan_en`` (as ``test_enable``) for its clock gates.

Floorplan
---------

The core area is the standard-cell area after scan replacement plus the
macro area (1.998 mm²), over 0.46, at an aspect ratio of 4:1. With about
0.5 mm² of cells the core is about 5.4 mm², or 4.65 by 1.16 mm. The layout
scripts compute it from the netlist.

* The hub (front end, predicates, spawn, allocator and report) sits at the
  middle of the strip, so that no group is more than 2.3 mm from it. The
  broadcast nets pull every group toward the hub, so the group logic spreads
  along the middle band rather than under its own SRAM. Placement runs at a
  target density of 0.30 with soft blockages round the macros, and the
  placer aims its routability at 0.85 of the capacity. The band below the
  west half of the record FIFO is held to 20% for the wires that cross
  under the FIFO, and the 300 um in front of the probe pins to 40%, so that
  the logic held off the band does not pile up in the path of the probe
  pin nets. The global route keeps 25% of met1 for the cells' pins. The
  global route that the flow hands on has no overflow, nor has a fresh
  global route of the final placement, on each of five placer seeds
  (``runs/clock-5.rst``, ``runs/signoff-12.rst``).
* The merge compares behind the groups' key registers (about 5,800 XORs)
  gather many wires in little area. Every cell between those registers and
  the next ones gets two sites of padding on each side in global
  placement, which spreads them over more area. Each group's compares lie
  beside its own slot registers, and the groups together fill a band of
  about 1 mm east of the record FIFO around the allocator. The configuration lookups
  had the same padding until release 1.4 read them by number.
* The six microcode SRAMs lie along the north side, groups 0 to 2 west of
  the hub and 3 to 5 east, in orientation N, with port 0 facing the group's
  slots below.
* The record FIFO lies on the north side above the hub.
* The two history SRAMs lie on the south side at the two ends of the strip,
  under groups 0 and 5, with their write ports facing the hub. The history
  path is registered along the way.
* Every macro keeps a channel of at least 50 um on every side.
* Probe pins are on the south edge, trace and cross-trigger pins on the
  north edge, and the clocks, resets, AHB and test pins on the west edge.
  Since release 1.4 the floorplan places every signal pin from a committed
  pin plan (``flow/acu.pins``), which ``make pin_plan`` generated from the
  release 1.3 layout, so the pins keep release 1.3's edges, layers,
  positions and shapes whatever the netlist. The floorplan stops on a port
  that the plan lacks or a planned port that the netlist lacks, and ``make
  floorplan_check`` fails on any pin away from the plan.
* Signals use met1 to met4. The power grid has met1 rails, met4 straps
  north-south and met5 straps east-west, with supply pins at the ends of the
  met5 straps on the west and east edges.

Spare cells
-----------

The block carries sets of spare cells, so that a small fix after release
can be made in the metal layers alone. A set holds what such a fix in this
design is built from. The merge compares and the control need NAND, NOR,
AND-OR-invert and XOR gates, the slot fields are flops with reset, and a
new register bank needs a clock gate.

=========  =====  ===================================================
cell       count  use
=========  =====  ===================================================
nand2_1    2
nor2_1     2
nand3_1    1
nor3_1     1
a21oi_1    1
o21ai_1    1
a22oi_1    1      the commonest complex gate of the netlist
xor2_1     2      compares
mux2_1     1
inv_1      2
inv_2      1
buf_2      1
buf_4      1      drives loads beyond the short wire
dfxtp_1    1      on the region's clock
dfrtp_1    2      one on the region's clock, one behind the clock gate
sdlclkp_4  1      the cell of ``acu_clock_gate``
=========  =====  ===================================================

A set has 21 cells of 188 um2 and 21 tie cells of 79 um2.

Every set lies within a short wire of 300 um of the registers that it
serves. An _1 NAND or inverter drives 300 um of met2 or met3 (about 55 fF)
at about 0.8 ns of slew at ss, half the library's limit. The weaker NOR,
OAI and XOR cells drive that far through the buffers of the set.

* The regions are the six thread groups (``u_threads.g_group[k]``), the
  hub (every other register of ``u_threads``), ``u_regs``, ``u_probe``,
  ``u_report``, ``u_ahb``, the north port registers and the record FIFO.
  The north port registers are those that drive the trace and
  cross-trigger outputs, found from each north port back through buffers
  and inverters. A fix of their logic had no set nearer than 930 um in
  release 1.2.
* A set is placed at the centroid of its region's registers after global
  placement, and the legalizer settles it in a block of about 75 by 20 um.
  The FIFO's set sits 30 um outside the macro edge that holds most of its
  signal pins.
* A region's registers are cut in two along the strip where the spread in
  x of the two parts is least. Where the parts' centroids lie more than two
  short wires (600 um) apart, each part gets a set of its own.

Every spare has a tie cell of its own. Data inputs are tied low. The flop
resets and the clock gate's enable are tied high, because a gate shut by
its tie hides the clock from its flop in the timer. Outputs stay open. The
flops join ``clk`` (``hclk`` in the ``u_ahb`` set) before the clock tree is
built, so each has a leaf of the tree, and one flop of each set is clocked
through the spare gate. The spare flops are plain flops outside the scan
chains, so a fix that uses one adds a register without scan. Gates, clock
gates, ties and tie nets are dont_touch, and the flops are not.

Spares are named ``spare_<region>[_west|_east]_<kind>_<n>``, their ties
``..._tie_<n>``. Release 1.3 has 22 sets (462 spares): one each for
``regs``, ``ahb``, ``north_ports`` and the FIFO and two for every other
region. ``make floorplan_check`` prints the sets, free and used spares of
each region, and fails where a region, or either part of a divided one,
has no set of its own or no free spare within 300 um of its register
centroid, where a spare input is off its tie, or where a spare flop or
gate has no clock.

Use of spares
~~~~~~~~~~~~~

A metal-only change takes free spares. A spare is free while every input
but its clock hangs on its tie and its output drives nothing. The new logic
is synthesized alone in the cells of a set at their smallest drive, and
each of its cells is built from a free spare of its kind, found by query:

* the flops of each output bit take the free spare flops nearest to the
  register that the bit feeds, and its gates the free spares of their kind
  nearest to those flops, one gate of every bit in turn;
* a flop behind a spare clock gate serves as a register on ``clk``, because
  the gate's tie holds it open; that gate then belongs to the flop;
* a kind that no near set has free can be built from a wider gate whose
  extra input its own tie holds: an a22oi with B2 high is an a21oi, a nand3
  with C high a nand2, a nor3 with C low a nor2 (within 20 um the kind
  itself is taken);
* a changed net that sees more than 1.2 ns of slew at ss, four fifths of
  the limit, or loads its driver beyond the library's limit, gets a
  repeater, the free spare buffer nearest to its driver.

A used spare leaves its tie. Its inputs move off the tie nets, a tie net
left with no load is removed with its wires, and the tie cell stays in
place with its outputs open. Only the held input of a stand-in stays on its
own tie, on the output of its level. Placement, cells and fill are not
changed, and the changed nets are routed again in the metal layers.

New registers built this way are spare flops outside the scan chains. They
are reset with the registers of their unit, from the nearest net of the
same reset tree, and clocked by the tree leaf that 1.1 gave them, so the
chains, the clock tree and the scan ports stay as they are.

Release 1.2 built the cross-trigger hold from 32 spares and four repeaters
in four sets of release 1.1's layout (run ``eco-xtrig-1``). Release 1.3
has the hold in its RTL and places every set afresh, so none is used. Each output bit took
one set: its two reset flops (one behind the set's clock gate, which now
serves it), the a21oi, the a22oi as a second a21oi, the three inverters
and one nand2.

============  ===  ==========================================  ====
set           bit  also used                                   left
============  ===  ==========================================  ====
group0_west   0                                                12
regs          1    buf_2 and buf_4, repeaters of the hit         10
                   vectors of bits 2 and 3
hub_west      2    buf_4, repeater of its output                 11
probe         3    buf_4, repeater of its output                 11
============  ===  ==========================================  ====


Budgets
-------

Timing at the slow corner (ss, 1.60 V, 100 C) with 13.333 ns, 0.4 ns setup
uncertainty, 5% OCV and 10% on the SRAMs. Wire figures are estimates at
0.7 ns per mm of buffered met3.

==========================================  ===========  =========================
path                                        allowed      estimate
==========================================  ===========  =========================
probe pin to port register                  8.0 ns       under 1 ns
frame register to P in the farthest group   1 cycle      7 ns
P to S(N)                                   1 cycle      6 ns
pair keys to every group, flags to the hub  1 cycle      7.6 ns
flags to placement and SRAM address         1 cycle      6.2 ns
SRAM read data to instruction register      half cycle   5.4 ns left for 0.8 mm
slot step                                   1 cycle      5 ns
group record to report unit and FIFO        1 cycle      5 ns
AHB                                         20 ns        9 ns in, 9 ns out
==========================================  ===========  =========================

The estimate for P to S(N) proved low. Release 1.4, whose spawn unit
reads the start PC by number, meets that path with +1.48 ns at ss in
sign-off (release 1.3: +1.73 ns), without delay on any register.

Release 1.5 added the enables of the SRAM port gates, whose clock pins
lie ahead of the macros' by the gate's delay. Sign-off at ss gives these
worst slacks, each over the endpoints that the row names (runs
``signoff-11`` and ``signoff-12``):

====================================================  ======  =========  ==========
path                                                  period  1.7 (ns)   1.8 (ns)
====================================================  ======  =========  ==========
placement and live slots to a microcode port gate     1       +2.30      +2.17
bus access of the microcode to a microcode port gate  1       +3.28      over +2.17
placement to the microcode address pins               1       +2.11      +1.76
microcode read data to the instruction registers      half    +2.12      +2.12
record FIFO read request to its port gate             1       +4.71      +3.66
record FIFO write and history requests to the gates   1       +7.23      +6.72
record FIFO read data to the trace queue's gates      half    +0.77      +0.62
====================================================  ======  =========  ==========

The last is the block's worst setup path, as in releases 1.4 to 1.7.
The FIFO's read port takes its clock through its gate and a buffer
behind it, and on the release 1.8 layout reaches the macro 5.73 ns after
the pin on the falling edge that launches the read data, as in release
1.7, while the trace queue's gate takes its clock straight from a tap's
pads. The path from the read data to the gate of the second entry is
0.14 ns longer than in release 1.7 on the new placement
(``runs/signoff-12.rst``). In release 1.8 no bus access is the worst path
at a microcode port gate. In release 2.0 the last row reads +0.40 ns at
ss (run ``signoff-14``) and in release 2.1 +0.42 ns (run ``signoff-15``),
with other logic from synthesis on the path, and the other rows were not
measured again.

A trial placement is judged with ideal clocks at the slow corner: the
worst setup slack of each clock must lie within 5% of its period, that is
no worse than -0.67 ns on ``clk`` and -1.0 ns on ``hclk``.

Static IR drop is held to 3% with 6 mW in each microcode SRAM, 4 mW in each
FIFO or history SRAM and an estimated 25 mW of logic.

Power
~~~~~

Power is judged on the sign-off workload, the testbench's ``workload``
run on the final netlist at the typical corner. Each SRAM counts its
views' power and a fixed share from the limits (6 mW for each microcode
SRAM and 4 mW for each FIFO or history SRAM, 48 mW in all), so that only
the views' part depends on the design, and nearly all of it is energy at
the clock pins. Release 1.5 gives the workload 72.1 mW (run
``signoff-9``): 50.8 mW in the SRAMs, 2.8 mW of them from the views, and
21.3 mW of logic, 10.9 mW of which is clock power. Release 1.4 gave
105.3 mW, 30.0 mW of it at the SRAM clock pins, which took an edge in
every cycle. A workload that requests every port in every cycle would
take those 30 mW again (``runs/power-1.rst``). Release 1.7 gives the
workload 71.9 mW (run ``signoff-11``), 10.6 mW of it clock power.
Release 1.8 gives 78.9 mW (run ``signoff-12``), against the aim of at
most 85 mW. Its clock power is 17.6 mW: the planned tree's fixed cells
take 3.5 mW and the clkbuf_16 pads that balance the taps 3.2 mW, while
the tree builder's trees below the taps take what the hub tree and its
local trees took before. Release 1.9 keeps that layout, and the
workload, whose frames changed with the testbench's draw order, gives
78.9 mW again (78.90 against 78.88 mW, run ``signoff-13``). Release 2.0
gives 77.1 mW (run ``signoff-14``), 16.5 mW of it clock power as
sign-off's report groups it (17.6 mW on release 1.9's layout), over a
workload that runs 5% longer since its bus reads take a cycle more.
Release 2.1, the same RTL laid out again, gives 76.3 mW (run
``signoff-15``), 15.7 mW of it clock power. With the
activity of the ``stall`` run, whose
microcode ports fetch in three cycles of four with every slot live, the
release 2.1 layout takes 104.1 mW (``make power_peak``, integration
notes; release 2.0: 105.1 mW, release 1.8: 107.1 mW). Every power figure is an estimate, since the SRAMs have typical
views only.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The top level must balance the ``clk`` pin against the block's insertion
delay, so the tree is built to a budget, and its depth and delay follow
the floorplan rather than the placement. The distribution from the pin to
the clock gates is planned and placed by the clock-tree script. The tree
builder makes only the local trees below the leaves and behind the gates.

* **Trunk.** Five clkbuf_16 run from the west pin along the middle of the
  strip to the hub under the record FIFO, and then turn south to the
  registers' mean height, about 2.6 mm in all. Its stages are up to 640 um
  long and use double width and spacing.
* **H-tree.** From the hub, the tree covers the bounding box of every
  sink of the hub net (clock gates and their copies, the SRAM port gates
  beside their macros, and ungated registers, the bridge's clk half among
  them), grown to be symmetric about the hub, so no sink lies outside it.
  It is about 3.0 mm along the strip and 0.72 mm across. The first two
  levels halve it along the strip, and the next two halve it in both
  directions, which gives 16 columns by 4 rows of tiles
  of about 190 by 180 um. Every arm from a branch point has a clkbuf_16 of
  its own at the branch point, and the arms of the first level, about
  760 um long, have a repeater halfway. A path from the hub to a tile
  therefore passes six clkbuf_16 (two on the first level, one on each
  later level and the leaf's tap) and about 1.7 mm of wire, the same for
  every tile, with no stage driving more than about 400 um. The arms of
  the first two levels use the trunk's double rule. Tiles without a sink
  get no branch.
* **Taps and local trees.** The tap, a clkbuf_16 at the tile's centre,
  drives the tile's sinks through a local tree of clusters of up to 24
  sinks within 120 um, with edges of at most 0.3 ns at the sinks, because
  the delay of a clock gate grows with the slew at its clock pin. Each
  clock gate is copied so that its registers lie within 400 um of each
  other, and every copy sits at the centre of its registers, so a gate's
  tree is one or two levels deep.
* **Balance.** The tree builder makes the trees behind the gates first,
  and then each tap's tree, which sees the delay behind its gates and
  balances the gated branches of its tile against the ungated registers.
  The local trees still differ from tap to tap, and a tile of ungated
  registers has no gate to wait for. Two steps follow, each timed at ss
  with placement estimates, its registers and SRAM clock pins alike.

  * Each tap's midway arrival, between its earliest and latest sink, is
    compared with that of the latest tap before any padding, which stays
    the reference. A tap more than half a pad ahead of it gets a
    clkbuf_16 at its root, round by round, for up to six rounds, where a
    pad is what the pads of the round before added on average (0.21 ns at
    ss). A tap ends at most half a pad behind the reference, and none is
    moved past it by more than the pads' spread.
  * Then each cell that drives sinks alone (a leaf buffer, or a gate with
    no tree behind it) and whose latest sink comes more than 0.25 ns before
    the block's latest sink gets a clkbuf_2 at its clock input, in up to
    three rounds (about 0.16 ns each at ss).

  No register is delayed for a data path.
* Every cell of the trunk and the H-tree, taps included, is fixed and kept
  out of repair.

A clkbuf_16 stage of the trunk or the H-tree takes 0.22 to 0.52 ns at ss
and 0.08 to 0.19 ns at ff, so the planned part of the path is fixed at
about 4.3 ns at ss. What varies with the placement is the slowest tap's
local tree, since the balance brings every other tap to it. The budget
follows the stages of the latest register on the release layout (run
``signoff-12``):

==========================================================  ========  ========
part                                                        ss (ns)   ff (ns)
==========================================================  ========  ========
trunk, 5 clkbuf_16 over 2.6 mm, stages up to 640 um         2.23      0.83
H-tree, 6 clkbuf_16 over 1.7 mm, stages up to 400 um        2.10      0.78
below the tap: its balance pads, the local tree, the clock  1.64      0.60
gate and the tree behind it, after routing
**latest register**                                         **5.97**  **2.21**
margin                                                      0.33      0.39
**budget for the latest register**                          **6.3**   **2.6**
==========================================================  ========  ========

The latest register is the same at both corners on the release layout,
behind three of its tap's balance pads.

The part below the tap is the one that the placement moves. On the five
placer seeds of ``runs/clock-5.rst`` the latest register came at 5.77 to
6.05 ns at ss and 2.13 to 2.24 ns at ff.

The top level balances its clock against the block's mean register
arrival, not against this budget (Clocks and test). The integration notes
give the mean and the reference register of each clock at ss and ff from
the final layout. The block's delay scales by about 2.7 between the
corners and a top-level tree of clkbuf stages by about 2.5, so a top
balanced at ss arrives up to about 0.2 ns late at ff, which the ports'
hold figures at ff must absorb.

The skew between any two clk registers and macros is held to 0.75 ns at
both corners, and the planned tree aims at 0.5 ns. ``make clock_report``
holds the latest register to the budget and the skew to its limit at both
corners, lists each SRAM clock pin against the registers' mean, and lists
the latest branch stage by stage. Release 1.8 has its latest clk register
at 5.97 ns at ss and 2.21 ns at ff, with 0.35 and 0.14 ns of skew (run
``signoff-12``). Release 1.7, whose hub tree the tree builder made, had
5.85 and 2.14 ns with 0.44 and 0.15 ns, and on three of five placer
seeds it missed the budget (``runs/clock-4.rst``).

SRAM address and mask pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM views limit the address and mask pins to 0.04 ns of slew,
measured from 10 to 90%. The cell library measures from 20 to 80%, and the
timer scales a cell's edge by 4/3 at these pins. The sharpest edge that the
kit gives there comes from an inv_16 with a sharp input right at the pin
(6.9 fF): about 0.032 ns in the library's measure, 0.043 ns at the pin.

Each pin is driven by an inv_16 fixed outside the macro's keep-out, within
30 um of the pin. A buf_16 fixed beside the inverter drives it, so that the
inverter's input edge stays under 0.1 ns however far the address comes
from. 30 um of met2 and met3 adds about 7 fF (0.23 fF/um in the extraction
rules), and the inv_16 rising edge grows by 1.3 ns/pF of load, so the wire
allowance is 0.009 ns in the library's measure, 0.012 ns at the pin.

====================================================  ==========
part                                                  at the pin
====================================================  ==========
sharpest inv_16 edge at the pin (ss)                  0.043 ns
up to 30 um of wire from the driver                   0.012 ns
**limit for the address and mask pins**               **0.055 ns**
====================================================  ==========

Sign-off holds these pins to the constraints' 1.5 ns, since no cell meets
the view's 0.04 ns. ``make sram_pin_slew`` holds every address and mask pin
to 0.055 ns, and every other SRAM input to its view's limit, at ss and ff in
both modes on the final layout, and ``make signoff`` fails where a pin is
over.

RTL freeze
----------

The RTL was frozen at commit 7028a24. It synthesized to 47,047 cells
(9,064 flip-flops, 298 clock gates and nine SRAMs). The 46% starting
utilization gave a die of 4,716.4 by 1,199.5 um (5.66 mm2) and a core of
4,688.8 by 1,172.3 um (10,193 sites by 431 rows). The outline is now fixed
at those figures in the floorplan, so that a later netlist does not move
it. Later RTL changes need a reason from a report, a review or a failing
test.

One change followed, with a report as its reason. The spawn path from the
predicate register to ``compare_pc`` closed only with 0.4 ns of delay put
on its capture registers in the clock tree. Commit 81170ec selects the
picks in place instead of through a rotated copy (``runs/spawn-1.rst``).
The registers and the frame schedule are unchanged, and a proof shows the
module equal to the frozen one. The netlist now has 47,797 cells and
2,473,780 um2, and the starting utilization in the fixed core is still
46.0%.

Release 1.4 reads the ``START_PC`` and ``REPORT_PASS`` of each rank by its
assertion number instead of through a one-hot tree, with global-route
overflow at the trees as its reason (see Spawn lookups). The S(N) registers and the frame
schedule are unchanged, and ``make spawn_equiv`` proves the module equal
to that of release 1.3.

Release 1.5 gates each SRAM port's clock by the port's request and
requests the microcode ports only for placements and live slots, with the
sign-off power estimate as its reason: 105.3 mW in release 1.4, of which
30.0 mW was the SRAMs' clock-pin energy at an edge in every cycle (see
Memories and Power). The ports and the frame schedule are unchanged, and
the bench, coverage and mutant runs pass on the new RTL.
