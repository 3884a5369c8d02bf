Clock tree to a budget
======================

The clk tree of the layout of commit 1bfef82 reached its latest register
at 8.61 ns at ss and 3.09 ns at ff, 65% of the period at ss, with 0.821 ns
of skew at ss. About 0.4 ns of that skew was put on the spawn's compare
registers on purpose, which ``spawn-1.rst`` removes. The specification now
derives a budget for the latest register (Budgets, clock insertion delay):
6.3 ns at ss and 2.6 ns at ff, from the 5.3 mm between the west clock pin
and the farthest register, buffered met3, four branch stages, one clock
gate and a local tree. ``make clock_report`` holds both corners to it and
to the 0.75 ns skew limit, and lists the latest branch.

Causes
------

The latest branch of the old tree (below) shows three of them. The trunk
took six stages of 400 um and started 359 um from the pin, so it reached
the hub at 2.64 ns. The gate ``u_capture_gate`` of group 5's instruction 2
stood 1.6 mm from the centre of its 64 registers, which lay over 1.9 mm of
the strip, so six stages of buf_16 followed the gate. The tree builder
also used clkbuf_4 in the hub tree.

Fixes
-----

* Every clock gate is copied so that the registers of each copy lie
  within 500 um of each other along the strip, and each copy stands at the
  centre of its registers (84 copies in the final layout). The copies share
  the gate's enable and test enable (commit e431802).
* The trunk's first buffer stands at the pin, and three more divide the
  2.36 mm to the hub into stages under 800 um on the double-width rule.
* The tree uses clkbuf_8 and clkbuf_16 only.
* The ``spawn_skew`` buffers are gone, and the tree builder is told to put
  no skew on purpose on any register.

Attempts that did not stay:

* A binary spine of our own from the hub to 16 taps along the middle of
  the strip, with the tree builder below each tap (tree stage, estimated
  wires, placement of commit 81170ec): the latest register came at 6.69 ns,
  but the taps' trees were not balanced against each other and skew was
  1.90 ns at ss.
* Tree-builder settings on one placement, at the tree stage: a buffer
  distance of 400 um (7.68 ns), clusters of 30 sinks within 300 um
  (7.16 ns), both with clkbuf_8 and clkbuf_16 (6.86 ns), clkbuf_16 alone
  (6.07 ns), gate copies within 300 um (7.02 ns) and 800 um (6.72 ns),
  against 6.10 ns for the kept settings. The results move by several
  tenths of a nanosecond from one placement to the next.
* A skew bound of 450 ps in place of 150 ps: on the final placement it
  gave 6.50 ns at the tree stage against 5.84 ns, and 6.86 ns routed.

Result
------

Final layout (run ``route-3``, commit 7347f39; extracted with the kit's
largest and smallest rules):

=========  ========  ==========  =========  ==========  =========
corner     sinks     mean (ns)   max (ns)   budget      skew (ns)
=========  ========  ==========  =========  ==========  =========
ss before  8,992     8.072       8.608      6.3         0.821
ss after   8,992     5.949       6.190      6.3         0.463
ff before  8,992     2.898       3.094      2.6         0.307
ff after   8,992     2.151       2.223      2.6         0.133
=========  ========  ==========  =========  ==========  =========

The SRAM clock pins sit 0.10 ns (ss) and 0.02 ns (ff) ahead of the
registers' mean. The largest slew on the clk tree is 0.57 ns at ss, within
the 0.75 ns that the report allows. hclk reaches its 90 registers at
1.36 ns (ss) and 0.49 ns (ff) with under 0.05 ns of skew.

The latest branch before (layout of 1bfef82) and after (``route-3``),
arrival at each cell's output in ns:

.. code-block:: text

   output of                                            cell       x (um)      y     ss     ff
   clock_trunk17063/X                                   clkbuf_16   359.3  601.1  0.710  0.251
   clock_trunk17062/X                                   clkbuf_16   759.5  598.4  1.112  0.395
   clock_trunk17061/X                                   clkbuf_16  1157.8  598.4  1.522  0.544
   clock_trunk17060/X                                   clkbuf_16  1558.0  601.1  1.912  0.684
   clock_trunk17059/X                                   clkbuf_16  1960.1  601.1  2.287  0.820
   clock_trunk17058/X                                   clkbuf_16  2360.3  598.4  2.644  0.951
   clkbuf_0_clock_trunk15689/X                          clkbuf_16  2688.7  448.8  3.051  1.103
   clkbuf_1_1_0_clock_trunk15689/X                      clkbuf_16  3022.7  516.8  3.429  1.237
   clkbuf_2_2_0_clock_trunk15689/X                      clkbuf_4   3382.8  538.6  3.779  1.358
   clkbuf_3_3_0_clock_trunk15689/X                      clkbuf_16  3468.4  546.7  4.093  1.470
   clkbuf_4_4_0_clock_trunk15689/X                      clkbuf_16  3746.7  549.4  4.419  1.589
   clkbuf_5_8_0_clock_trunk15689/X                      clkbuf_4   4063.2  538.6  4.806  1.727
   clkbuf_6_9__f_clock_trunk15689/X                     clkbuf_16  4128.0  492.3  5.075  1.820
   clkbuf_leaf_3_clock_trunk15689/X                     clkbuf_16  4129.4  495.0  5.515  1.984
   clkbuf_leaf_6_clock_trunk15689/X                     clkbuf_8   4107.3   51.7  6.187  2.212
   ...struction[2].g_present.u_capture_gate.u_gate/GCLK sdlclkp_4  4104.1   57.1  6.603  2.344
   clkbuf_0__000848_/X                                  buf_16     3978.1   54.4  7.039  2.504
   clkbuf_1_0_0__000848_/X                              buf_16     3629.4  655.5  7.471  2.650
   clkbuf_2_0_0__000848_/X                              buf_16     3464.3  582.1  7.759  2.751
   clkbuf_3_0_0__000848_/X                              buf_16     3219.1  584.8  8.052  2.864
   clkbuf_4_0__f__000848_/X                             buf_16     2791.3  582.1  8.349  2.974
   clkbuf_leaf_0__000848_/X                             buf_16     2608.7  560.3  8.605  3.072
   ..._instruction[2].g_present.even_q[0]$_DFF_PP0_/CLK sdfrtp_2   2601.3  601.1  8.608  3.074

   output of                                            cell       x (um)      y     ss     ff
   clock_trunk16739/X                                   clkbuf_16    15.6  601.1  0.434  0.167
   clock_trunk16738/X                                   clkbuf_16   796.3  598.4  0.978  0.366
   clock_trunk16737/X                                   clkbuf_16  1576.9  598.4  1.545  0.566
   clock_trunk16736/X                                   clkbuf_16  2360.3  598.4  1.891  0.684
   clkbuf_0_clock_trunk15694/X                          clkbuf_16  2344.2  598.4  2.214  0.808
   clkbuf_1_0_0_clock_trunk15694/X                      clkbuf_16  2019.9  622.9  2.702  0.990
   clkbuf_2_1_0_clock_trunk15694/X                      clkbuf_16  2886.0  606.6  3.162  1.151
   clkbuf_3_3_0_clock_trunk15694/X                      clkbuf_16  3232.9  652.8  3.461  1.259
   clkbuf_4_6_0_clock_trunk15694/X                      clkbuf_16  3188.3  723.5  3.675  1.339
   clkbuf_5_10_0_clock_trunk15694/X                     clkbuf_16  3197.5  720.8  3.943  1.441
   clkbuf_6_24_0_clock_trunk15694/X                     clkbuf_16  3212.6  448.8  4.290  1.570
   clkbuf_7_41_0_clock_trunk15694/X                     clkbuf_16  3388.8  179.5  4.565  1.668
   clkbuf_8_54_0_clock_trunk15694/X                     clkbuf_8   3399.4  187.7  4.771  1.744
   clkbuf_9_41__f_clock_trunk15694/X                    clkbuf_16  3400.3  190.4  5.007  1.833
   clkbuf_leaf_170_clock_trunk15694/X                   clkbuf_16  3451.4  138.7  5.233  1.917
   ..._slot[3].g_present.u_place_gate.u_gate_copy1/GCLK sdlclkp_4  3465.2  168.6  5.814  2.111
   clkbuf_leaf_1__000610__copy1/X                       buf_16     3469.8  359.0  6.185  2.220
   ....g_slot[3].g_present.assertion_q[4]$_DFF_PP0_/CLK sdfrtp_1   3480.8  217.6  6.190  2.223

The margin to the ss budget is 0.11 ns, and the hub tree still takes 11
stages (2.2 to 5.2 ns) to reach a gate 1.1 mm from the hub, where a
straight line needs two. A distribution of our own with a fanout of four
and balanced taps is the next step if the budget tightens.
