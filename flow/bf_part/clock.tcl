# bf_part clock tree

# Price clock wires on M5, where the tree is routed
# The platform's clock estimate takes 51 ohm/um, about three times M5's.
set_wire_rc -clock -layer M5

# Build the tree from strong buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Time the ports from the built tree
# The port budgets count from the mean arrival at the registers, which is known only now.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Repair hold at the register files
# Every register file input needs about 50 ps of hold, which takes several buffers an input.
repair_timing -hold -hold_margin 10
detailed_placement
