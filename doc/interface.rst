ACU interface
=============

This is what is seen at the ports and registers of ``acu``. The behaviour
behind them is given in the ACU specification (doc/plan.rst), whose rules
for stepping, merging, records and resets apply here too.

Ports
-----

Every data input and output has a port register, so each output changes
only on a rising edge of its clock, and each input is sampled on one.

==================  =====  ====  =====  ======================================
port                width  dir   clock  function
==================  =====  ====  =====  ======================================
clk                 1      in           core clock, 75 MHz
hclk                1      in           AHB clock, 50 MHz, asynchronous to clk
rst_n               1      in           core reset, active low
hresetn             1      in           AHB reset, active low
probe_valid         1      in    clk    a frame is on probe_data
probe_data          128    in    clk    observation frame
trace_valid         1      out   clk    a word is on trace_data
trace_data          32     out   clk    record, time or status word
trace_ready         1      in    clk    the trace buffer takes the word
xtrig_out           4      out   clk    cross-trigger pulses
ahb_hsel            1      in    hclk   AHB-Lite slave select
ahb_haddr           16     in    hclk   byte address
ahb_htrans          2      in    hclk   transfer type
ahb_hwrite          1      in    hclk   write
ahb_hsize           3      in    hclk   size; only 2 (32 bits) is accepted
ahb_hwdata          32     in    hclk   write data
ahb_hready          1      in    hclk   the bus's ready
ahb_hreadyout       1      out   hclk   this slave's ready
ahb_hrdata          32     out   hclk   read data
ahb_hresp           1      out   hclk   0 OKAY, 1 ERROR
scan_en             1      in    both   scan shift enable, 0 in function
test_mode           1      in           1 in scan test, 0 in function
scan_in             8      in    both   chain inputs; chain 0 is on hclk
scan_out            8      out   both   chain outputs
==================  =====  ====  =====  ======================================

Probe
~~~~~

A frame is taken from ``probe_data`` in a cycle in which ``probe_valid`` is
high. The rules for accepting, dropping and counting it are in the
specification (frames and predicates). There is no back-pressure: a frame
that is not accepted is lost.

Trace stream
~~~~~~~~~~~~

A word moves in every cycle in which ``trace_valid`` and ``trace_ready`` are
both high. While a word waits, ``trace_valid`` stays high and ``trace_data``
holds. The word kinds are those of the specification (outcomes and records).
With ``trace_ready`` held high, one word can move in every cycle.

Cross-triggers
~~~~~~~~~~~~~~

A failure of an assertion with ``XTRIG[i]`` set marks one cycle of output
*i* (see the specification, failure signals, for the cycle). Failures of
several assertions in one cycle mark it once. ``xtrig_out[i]`` is high in
cycle *c* when any of the cycles *c*-3 to *c* is marked, so a pulse rises in
its first marked cycle, lasts at least four cycles (53.3 ns) and falls four
cycles after its last marked cycle. A failure while the output is high
extends the pulse.

The matrix that receives these outputs samples them with the 50 MHz fabric
clock, whose period is longer than one core cycle, so a one-cycle pulse
could fall between two of its edges. Release 1.1 gave one-cycle pulses.

Marks five cycles apart give two pulses with one low cycle (13.3 ns)
between them, which a 20 ns sampler can miss, so the matrix may see them as
one pulse. Gaps of two cycles or more (26.7 ns) are always seen.

A core reset drives the outputs low at once and clears the hold, and the
outputs are low in the first cycle after the reset ends. Disarming does not
shorten a pulse that is already high (see the specification, failure
signals, for the failures that a disarm leaves unmarked).

AHB-Lite
~~~~~~~~

The slave accepts an address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. It then holds ``ahb_hreadyout`` low until the core
has performed the access, and ends the data phase with OKAY and, for a read,
``ahb_hrdata``. With ``clk`` at 75 MHz and ``hclk`` at 50 MHz, a register
read takes 11 or 12 hclk cycles, by the phase of the two clocks, from its
address phase to its last data cycle, both counted. IDLE and BUSY transfers
get a zero-wait OKAY.

An access ends with a two-cycle ERROR response (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high) when:

* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0;
* the address is not in the register map;
* it is a microcode access while the block is armed;
* the core is in reset (the access is not performed);
* a core reset began before the bridge took the core's result, up to seven
  cycles after the core took the request, in which case it may have been
  performed (the specification, bus requests and the resets, gives the
  cycle for each kind of access and the one cycle in which either outcome
  can occur);
* it was cut or missed by an AHB reset (see the specification, resets).

The ERROR for ``ahb_hsize`` or alignment starts in the first cycle of the
data phase. Every other response to an accepted address phase comes after
the round trip to the core, except the ERROR that ends a transfer cut or
missed by an AHB reset.

Write data is taken from ``ahb_hwdata`` in the first cycle of the data
phase. ``ahb_hrdata`` is 0 except in the last cycle of a read's data phase.

Registers
---------

All registers are 32 bits wide and reset to 0 on ``rst_n``; bits not named
read as 0 and are ignored on writes. Writes to read-only registers are
ignored and end with OKAY. Reserved addresses inside the map end with ERROR.

==============  ===============  ====  ===========================================
address         name             type  fields
==============  ===============  ====  ===========================================
0x0000          CTRL             rw    0 ARM; 1 TRACE_EN
0x0004          STATUS           ro    0 ARMED; 1 FROZEN; 2 FIFO_EMPTY;
                                       3 FIFO_FULL; 25:16 FIFO_LEVEL
0x0008          OVERRUNS         rc    15:0 frames dropped for spacing
0x000C          TIME             rw    31:0 cycle counter
0x0010          UCODE_SELECT     rw    2:0 copy returned by microcode reads;
                                       with 6 or 7 they return 0
0x0014          HIST_STATUS      ro    7:0 NEWEST; 8 FROZEN; 9 EMPTY
0x0018          HIST_RESTART     wo    any write restarts the history
0x001C          RECORD           ro    pops one word from the record FIFO
0x0020          CONFIG           ro    7:0 number of slots (36)
0x0100 + 8p     PRED_CFG[p]      rw    2:0 FIELD; 5:4 OP
0x0104 + 8p     PRED_VALUE[p]    rw    15:0 MASK; 31:16 VALUE
0x0200 + 16a    ANTECEDENT[a]    rw    31:0 predicate mask
0x0204 + 16a    ASSERT_CFG[a]    rw    0 ENABLE; 1 REPORT_PASS; 7:4 XTRIG;
                                       15:8 START_PC
0x0208 + 16a    DROPS[a]         rc    15:0 dropped attempts
0x1000 + 4w     UCODE[w]         rw    microcode word *w*, 0 to 255
0x2000 + 16f    HIST[f][j]       ro    frame slot *f*, word *j* at +4j holds
  + 4j                                 frame bits 32j+31 to 32j
==============  ===============  ====  ===========================================

The type rc is read-only and cleared by any write. Counters saturate at
0xFFFF. Addresses 0x020C + 16\ *a* are reserved, as are all addresses not in
the table.

CTRL
  ``ARM`` arms the block (see the specification, arming). Writing
  ``ARM`` = 1 while armed changes nothing but ``TRACE_EN``. ``TRACE_EN``
  lets the trace stream drain the FIFO. ``STATUS.ARMED`` follows ``ARM``.

STATUS
  ``FIFO_LEVEL`` is the number of words in the FIFO SRAM. These are the pass
  and fail words, and the time words that the write side stores. It stores
  one ahead of a record whose start time bits 31:25 differ from those of the
  record that it stored last, and ahead of the first record after a core
  reset. A word counts from the cycle after the report unit writes it (E+8
  for the failure in the latency example of the specification, records and
  latency) up to and including the cycle in which a reader takes it out. The
  trace stream takes words out as soon as its read stages have room, and
  they hold four words: a two-word queue that includes the read in flight,
  the skid register and the port register. While ``trace_ready`` is low the
  stages therefore fill up with four words and the rest stay counted. While
  ``TRACE_EN`` is 0 no word leaves for the stream. A ``RECORD`` read takes
  out the word that it returns, except a time word that the bus reader makes
  for itself, which takes nothing out. Time words that a reader makes for
  itself are never counted. ``FIFO_EMPTY`` is 1 when the level is 0, and
  ``FIFO_FULL`` when it is 512.

TIME
  The cycle counter runs in every core cycle from reset. A write loads it;
  the next cycle counts from the written value.

RECORD
  A read pops the oldest word of the FIFO and returns it, or returns 0 when
  the FIFO is empty. Time words are inserted as the specification says, so a
  read can return a time word that takes no FIFO entry.

HIST_STATUS, HIST and HIST_RESTART
  ``EMPTY`` is 1 when no frame has been written since the last restart;
  ``NEWEST`` is then 0. A history read while armed and not frozen returns 0.
  Frame slot ``NEWEST`` holds the newest frame, ``NEWEST - 1`` modulo 256
  the one before it.

Where requests meet
-------------------

=======================================  =====================================================
meeting                                  outcome
=======================================  =====================================================
bus microcode access against fetch       fetch only runs while armed; a bus access while
                                         armed gets ERROR, so they never meet
RECORD read against the trace stream     each word goes to exactly one reader; when both want
                                         a word in the same cycle the bus goes first; while
                                         the core performs a RECORD read (three cycles, one
                                         on an empty FIFO) the stream takes no word out of
                                         the FIFO; each reader gets its own time words
history read against history write       reads are answered only while frozen or disarmed,
                                         when no write happens; otherwise 0
records of twelve slots in one cycle     every record is delivered; failures are taken before
                                         passes; otherwise the order among records is free
merges of several slots in one cycle     the slot that stepped first survives (lower pair,
                                         then lower slot number), except that within a pair
                                         an unconfirmed step gives way (see the
                                         specification, merging); exactly one survives,
                                         with its own start time
two new attempts and one free slot       the earlier attempt in the pick order is placed
configuration write while armed          takes effect from a frame whose stage follows the
                                         write; which frame is free. ``XTRIG`` is read at
                                         each failure, and ``REPORT_PASS`` when an attempt
                                         starts; a merged attempt keeps the flag of the
                                         one that survives
microcode load while armed               ERROR; nothing changes
frames closer than four cycles           the later frame is dropped and counted in OVERRUNS
FIFO full                                records wait in their slots; new attempts that find
                                         no free slot count as drops; when a word taken out
                                         of a full FIFO becomes room for a waiting record
                                         is free
trace_ready low                          the FIFO fills, then as FIFO full
counter at 0xFFFF                        stays at 0xFFFF until cleared
counter clear and increment together     the clear wins; the increment is lost
TIME write and count together            the written value wins
=======================================  =====================================================
