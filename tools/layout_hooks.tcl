# PLACEMENT
# laypnr's placer draws its start from a seed, which make passes as
# PLACE_SEED.
set placement_options [list -random_seed $::env(PLACE_SEED)]

# TREE BUILDER
# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, and -may_skew 0 keeps it from putting skew on purpose on any
# register. The bound is 150 ps on every tree; a bound of 50 ps on the
# trees below the taps gave 0.71 ns of skew against 0.41 ns at the tree
# stage. Sinks go to the lowest level in clusters of up to 24 within
# 120 um: release 1.5's hub tree drove most of its 1,034 sinks through a
# buffer of their own without them, about ten levels deep.
set tree_options {-max_skew 0.15 -may_skew 0 -sink_clustering_size 24 -sink_clustering_max_diameter 120}

# The trees below the taps and the hclk tree aim at 0.5 ns of slew at
# their registers, with 0.3 ns at their sinks. Left to the library's
# 1.5 ns, release 1.3's hub tree took 11 to 15 levels. Edges of 0.6 ns at
# the clock pins of the gates, where the gate delay grows by about 0.5 ns
# per ns of input slew, left 0.64 ns of skew after routing. The trees
# behind the clock gates keep the default, which gave them sharper edges
# at their leaf buffers (0.49 against 0.71 ns at ss).
set hub_tree_options {-max_slew 0.5 -max_sink_slew 0.3}

# TIE CELLS
# The SRAM pin drivers are under dont_touch, and their constant inputs get
# tie cells of their own only with this option.
set tie_options {-dont_touch_loads}

# REPAIR
# Cells fill under a third of the core, so area is cheap here. At the
# default price repair stopped with the spawn paths 0.7 ns short (RSZ-9933).
set repair_options {-area_per_period 20}

# HOLD REPAIR
# Without this option hold repair also pads endpoints that already meet its
# margin (RSZ-9495). In release 1.0 that gave 334 of the 494 hold buffers,
# after the router had reported no hold violation.
set hold_options {-hold_missed_only}
