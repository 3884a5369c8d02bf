SRAM input slew
===============

Sign-off holds the SRAM address and mask pins to the constraints' 1.5 ns,
because the view's 0.04 ns is met by no cell of the kit. The reason given
was that the inv_16 fixed at each pin reads about 0.043 ns at ss. The
release 1.0 layout (run ``signoff-4``) did not bear that out. Sign-off's
slew report for ``func`` at ss put all 186 pins over 0.04 ns, 124 over
0.1 ns and 55 over 0.15 ns::

    u_report.u_history_1.u_macro/addr1[1]    0.040000    0.248810   -0.208810 (VIOLATED)
    u_report.u_history_1.u_macro/addr1[0]    0.040000    0.244169   -0.204169 (VIOLATED)
    u_report.u_history_1.u_macro/addr0[0]    0.040000    0.237179   -0.197179 (VIOLATED)

Cause
-----

We read every net from the inverter to its pin on the release database
with sign-off's parasitics. The inverters sat 8 to 15 um from their pins,
and the wires between were short (30 ohm, 3.4 fF on the worst). Their
input edges were the cause. The address nets run from the allocator, the
report unit and the history write port across up to 2.3 mm of the strip,
and repair holds them only to 1.5 ns, so the inverters took 0.8 to 1.2 ns
edges and passed about a fifth of that on. The 36 mask pins with a tied
input read about 0.042 ns, which is the floor.

Two more faults came to light in the check below:

* The data, chip-select and write-enable inputs read up to 1.07 ns at ss
  against their view's default of 0.5 ns. Repair does not apply a
  library's default to a macro's pins, and sign-off reports them only
  against the constraints' 1.5 ns.
* The layout's extraction read up to 18 ps less slew at these pins than
  sign-off's. The platform's wire settings give via3 and via4 a tenth and
  a hundredth of the kit's resistance, and the address nets change between
  met3 and met4 about a hundred times. With the kit's values the two agree
  within 8 ps.

Fix
---

* The floorplan fixes a buf_16 beside each of the 150 inverters whose input
  comes from logic, and the net between them is dont_touch. Repair buffers
  the long net into the buf_16, whose output edge barely depends on its
  input edge, and the inverter sees about 0.085 ns.
* The flow reads run-time copies of the SRAM Liberty views that write the
  0.5 ns default onto the data and select inputs.
* The flow's extraction takes each cut layer's resistance from the kit's
  technology LEF, as the hand-off parasitics already did.
* The specification derives a limit of 0.055 ns for the address and mask
  pins (Budgets, SRAM address and mask pins). ``make sram_pin_slew`` reads
  every SRAM input but the clocks at ss and ff in both modes on the final
  layout, and ``make signoff`` fails where one is over its limit.

Before and after
----------------

Worst slew per macro in ``func`` from ``make sram_pin_slew``, in ns, with
the number of pins over the limit in brackets. Release 1.0 is the database
of run ``signoff-4`` read with the new check and extraction, release 1.1
the layout of run ``signoff-5``. The ``shift`` readings are the same at
the address pins and lower at the others.

===========  ============  ============  ============  ============  ============  ============
macro        address ss    address ss    address ff    address ff    other ss      other ss
             1.0           1.1           1.0           1.1           1.0           1.1
===========  ============  ============  ============  ============  ============  ============
microcode 0  0.186 (16)    0.047 (0)     0.079 (12)    0.025 (0)     1.006 (33)    0.343 (0)
microcode 1  0.192 (16)    0.046 (0)     0.080 (11)    0.025 (0)     1.070 (32)    0.348 (0)
microcode 2  0.207 (16)    0.046 (0)     0.079 (11)    0.024 (0)     0.894 (34)    0.345 (0)
microcode 3  0.166 (16)    0.047 (0)     0.058 (1)     0.024 (0)     0.932 (34)    0.332 (0)
microcode 4  0.146 (16)    0.046 (0)     0.057 (1)     0.024 (0)     0.736 (33)    0.361 (0)
microcode 5  0.133 (16)    0.046 (0)     0.057 (1)     0.023 (0)     0.795 (32)    0.338 (0)
history 0    0.165 (18)    0.046 (0)     0.069 (12)    0.025 (0)     0.727 (29)    0.352 (0)
history 1    0.246 (18)    0.046 (0)     0.103 (18)    0.026 (0)     1.041 (33)    0.324 (0)
record FIFO  0.155 (18)    0.046 (0)     0.064 (7)     0.023 (0)     0.885 (34)    0.272 (0)
===========  ============  ============  ============  ============  ============  ============

The address limit is 0.055 ns at both corners and the other limit 0.5 ns.
On release 1.0 the check ended with::

    sram_pin_slew: FAIL, 444 pins over their limit (150 address and mask, 294 other) in 1028 readings

Every driven address and mask pin still reads over the view's 0.04 ns at
ss, since the floor with a sharp input is 0.045 ns once the wire is
counted, so the pins stay listed under ``[[timing.macro_pin]]``.

Not checked
-----------

The SRAM views are typical only, and the check reads them at both
corners, as sign-off does. Sign-off itself still holds these pins to
1.5 ns; the 0.055 ns limit rests on the project's own check and
extraction.
