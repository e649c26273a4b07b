# Layout tool options of the top

source tools/layout_hooks.tcl

# Give the top's tree no skew on purpose
# Under the 30 ps bound the tree builder kept 68 ps of the top's tree for skew on purpose, and the registers of its
# units came up to 180 ps apart. With none, they lie within 60 ps of each other, the clock-gated tables aside.
set tree_skew_args {-max_skew 0}
