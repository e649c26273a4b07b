# hylia_bf clock tree

# Price clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Build the core and fabric trees
# The partitions' clock pins are sinks with the insertion delay of their own trees, which their timing views give,
# so the top tree is balanced to them.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Time the ports from the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Repair hold at the SRAM inputs
repair_timing -hold -hold_margin 10
detailed_placement
