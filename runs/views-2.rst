Timing models against the netlist, releases 1.4 and 1.5
=======================================================

``make views_model`` times every port of the block twice at each corner,
once in the routed netlist with its parasitics and once in the timing
model of the views, under the same standalone SDC, and prints the
difference of each port's worst slack. Release 1.3's models agreed with
the netlist within 13.5 ps at ss and 6.4 ps at ff. Release 1.4's did so
within 42.6 ps and 17.0 ps, and the cause was not traced then.

Release 1.4
-----------

The largest differences at ss lay at two inputs::

    port             dir    side   netlist     model       ps
    ahb_haddr[14]    input  max     9.2490    9.2064    -42.6
    ahb_haddr[14]    input  min     0.5055    0.5437    +38.2
    ahb_hwdata[31]   input  min     0.5463    0.5711    +24.7
    ahb_hwdata[31]   input  max     9.1907    9.1724    -18.3

The path from ``ahb_haddr[14]`` in release 1.4's netlist (OpenSTA, the
views' netlist and SPEF at ss)::

    Fanout  Cap     Slew    Delay             Description
         2  0.1113  0.2471  0.2769   10.9960 v ahb_haddr[14] (in)
                    0.2925  0.0000   10.9960 v rebuffer9670/A (sky130_fd_sc_hd__clkbuf_1)
         1  0.0043  0.0675  0.2851   11.2810 v rebuffer9670/X (sky130_fd_sc_hd__clkbuf_1)

Both ports had lost their port buffer. Repair had put a clkbuf_1 at the
far end of the net instead (``rebuffer9670`` and ``rebuffer9671``), so the
port drove about 110 fF of wire and an antenna diode itself, and the edge
grew by 46 ps along the wire. In the netlist the driving cell of the
constraints drives that wire with its resistance. The model gives the
port a lumped capacitance and arcs that start behind it, so the wire's
resistance is where the two part. It moves setup and hold the opposite
ways, as the table shows. Of the 200 inputs of release 1.4, 12 had no port
buffer: the two resets, ``test_mode`` and ``ahb_htrans[0]``, which the
models do not time or which are unread, these two ports, and
``probe_data[54]`` and five ``scan_in`` bits, whose differences lay
under 7 ps, below the eight largest.

Release 1.5
-----------

In the release 1.5 layout ``ahb_haddr[14]`` and ``ahb_hwdata[31]`` keep
their port buffers (``input12554``, a buf_2 with 7.8 fF on the port, and
``input12593``), and
the models agree with the netlist within 10.5 ps at ss and 4.9 ps at ff,
inside release 1.3's figures (run ``signoff-9``, the views of the release
layout)::

    ss_100C_1v60: 544 port slacks compared, largest difference 10.5 ps
      input  max 193 ports, mean +0.9 ps, largest 8.1 ps
      input  min 193 ports, mean -1.0 ps, largest 10.5 ps
      output max  79 ports, mean -6.0 ps, largest 9.5 ps
      output min  79 ports, mean -1.4 ps, largest 6.7 ps
    ff_n40C_1v95: 544 port slacks compared, largest difference 4.9 ps

The largest differences lie again at ports without a port buffer,
``ahb_haddr[7]`` (10.5 ps) and ``ahb_haddr[9]`` (9.6 ps). Each drives its
wire itself, ``ahb_haddr[7]`` 159 fF, but on wires whose edge grows by only
2 ps, so the model's lumped capacitance comes close. Sixteen of the 200
inputs have no port buffer in release 1.5.

Not checked
-----------

* The flow does not keep the port buffers, so the difference follows
  which ports repair leaves without one and how resistive their wires are.
  No check bounds it; ``make views_model`` only reports it.
