# TREE BUILDER
# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, and -may_skew 0 keeps it from putting skew on purpose on any
# register. The bound of 450 ps covers the tree's own skew and its reserve
# for routing. At 150 ps the builder delayed every branch to the latest
# one, and the latest clk register came 0.8 ns later at ss (6.1 against
# 5.35 ns at the tree stage of the same placement).
set tree_options {-max_skew 0.45 -may_skew 0}

# TIE CELLS
# The SRAM pin drivers are under dont_touch, and their constant inputs get
# tie cells of their own only with this option.
set tie_options {-dont_touch_loads}

# REPAIR
# Cells fill under a third of the core, so area is cheap here. At the
# default price repair stopped with the spawn paths 0.7 ns short (RSZ-9933).
set repair_options {-area_per_period 20}
