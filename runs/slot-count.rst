Slot count at the first synthesis
=================================

The first full synthesis of the RTL at commit 2080d50 was run at each
accepted slot count, with the approved cell list (135 cells barred), the
slow corner and the func constraints. Only ``SLOTS_PER_GROUP`` changed
between the three runs.

==================  ======  ======  ===========  ===============
slots per group     slots   cells   flip-flops   area (um2)
==================  ======  ======  ===========  ===============
8                   48      54,957  10,234       2,546,985
7                   42      51,386  9,652        2,510,733
6                   36      47,047  9,064        2,471,320
==================  ======  ======  ===========  ===============

Areas include the nine SRAMs (1,997,891 um2).

The plan expected about 48,000 cells at 48 slots. The difference is the
configuration and read-out logic (about 2,800 flip-flops and 1,500 cells
of read multiplexer in the registers) and the live-key comparators of the
groups (about 2,200 cells in each group at eight slots). Both serve the
function, so nothing was cut. Six slots per group come nearest the target
of about 38,000 cells, so ``SLOTS_PER_GROUP`` is 6 from here on.

With six slots a group has pairs 0 to 2 only. Pair 3 has no slot, so
placement keeps nothing back for it and every attempt is placed in pairs 0
to 2, with late merges cancelled at E+7.
