# bf_part clock tree

# Give every register file clock its own strong gate
# The files' clock pins load their gates with 25 fF each, which left ICGx1 with a 460 ps edge.
set file_gates [macro_clock_gates {wclk rclk}]
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
foreach {gate pin} $file_gates { $gate swapMaster $strong_gate }

# Build the register tree without the files
set detached [detach_macro_clocks $file_gates]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} \
    {*}$tree_skew_args
attach_macro_clocks $detached
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Time the ports from the built tree
read_constraints_after_tree $::env(FLOW_SDC)
time_plainly

# Join the files to the register tree, ahead of the registers
# Every file input asks for 50 ps of hold. With the files' clocks up to 20 ps after the register mean, 15 of the 32
# file clock pins came at or after the flops that feed them, and their inputs took most of the hold buffers.
# Clocked at least 10 ps before the mean, the files' inputs have 140 ps of setup to spare, and their read paths gain.
hang_macro_clocks $file_gates -10
read_constraints_after_tree $::env(FLOW_SDC)

# Order the scan chains by clock leaf
# Each ps by which the next leaf is clocked later counts as 3 um of scan wire. Higher prices kept only a few more
# shift paths from hold repair and lengthened the chains.
# SCAN_ORDER=location keeps the chains in the order stitched after placement.
if {$::env(FLOW_SCAN_ORDER) eq "leaf"} {
    scan_order_by_leaf 3.0
    estimate_parasitics -placement

    # Buffer the restitched scan nets before setup repair, which would otherwise mend their long hops by sizing
    repair_design
    estimate_parasitics -placement
}

# Repair setup with scan held off
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
if {$slvt_rule eq "recover"} {
    # Swap SLVT back to LVT, leaving 20 ps for the routes to come
    recover_lvt 20
    report_slvt_share
}
unset_case_analysis [get_ports scan_en]

# Repair hold at both corners, shift paths included
# Every register file input needs 50 ps of hold, which takes several buffers an input.
if {$slvt_rule eq "recover"} { set_dont_use $slvt_cells }
repair_hold $hold_margin
if {$slvt_rule eq "recover"} { unset_dont_use $slvt_cells }
detailed_placement
estimate_parasitics -placement
