# Layout tool options

# Bound the clock tree's skew
# The tree builder otherwise spends skew on setup, and the port registers must stay within 30 ps of the mean arrival.
set tree_skew_args {-max_skew 30}

# Time with the layout tool's aim at sign-off
# The aim adds its own pessimism to every later step and report, and is kept in the database. No stage uses it any
# more, because most hold buffers were asked for by it alone. The hold classes read it for comparison.
proc aim_at_signoff {} {
    set_signoff_aim
}

# Repair hold to the margin alone
# laypnr's hold repair otherwise also keeps slack in hand at ends that already meet the margin (-hold_missed_only
# turns that off), against coupling and variation that no sign-off limit asks for: on the global routes of the
# leaf-ordered layouts it put 564 buffers into the partition for one end under the margin, and 1,089 into the top
# for 53. The flow's hold margin stands in for it.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair timing on extracted routes
# Each round repairs setup and hold, routes the changed nets again and extracts, and a round that loses is undone.
# The first call holds scan_en low, as in the functional mode. The second holds it high, so that the shift paths
# get their hold repair, while their setup at the functional period asks for nothing. Give exact to price every
# net exactly, in place of the nets near a limit and a sample.
proc repair_after_route {{pricing selective}} {
    set extraction [list -ext_model_file $::extraction_rules]
    if {$pricing eq "exact"} { lappend extraction -exact }
    set options [list -setup_margin $::setup_margin -hold_margin $::hold_margin -hold_args -hold_missed_only \
        -extract_args $extraction \
        -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer]]
    foreach scan_mode {0 1} {
        set_case_analysis $scan_mode [get_ports scan_en]
        repair_routed_timing {*}$options
    }
    unset_case_analysis [get_ports scan_en]
}

# Time as sign-off does, without the aim
# Every stage, the timing views and the timing of record read timing this way.
proc time_plainly {} {
    set_signoff_aim -off
}
