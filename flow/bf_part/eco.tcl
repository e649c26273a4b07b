# bf_part ECO

# Load the routed partition and sign-off parasitics
read_db $::env(FLOW_DB)
read_timing_views SS $macro_libs
read_constraints $::env(FLOW_SDC)
read_spef $::env(FLOW_SPEF)

# Keep every existing cell in place, so that only new and resized cells move
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
