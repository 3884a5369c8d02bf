# TREE BUILDER
# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it. The bound is 150 ps on every tree.
set tree_options {-max_skew 0.15}

# TIE CELLS
# The SRAM pin drivers are under dont_touch, and their constant inputs get
# tie cells of their own only with this option.
set tie_options {-dont_touch_loads}

# REPAIR
# Cells fill under a third of the core, so area is cheap here. At the
# default price repair stopped with the spawn paths 0.7 ns short (RSZ-9933).
set repair_options {-area_per_period 20}
