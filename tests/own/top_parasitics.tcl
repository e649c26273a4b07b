# Placement parasitics of an unrouted level

set db $::env(OWN_DB)
set spef $::env(OWN_SPEF)
set threads [expr {[info exists ::env(OWN_THREADS)] ? $::env(OWN_THREADS) : 3}]
set_thread_count $threads

# Read the placed database and the timing views of the slow corner
puts "top_parasitics: reading $db"
read_db $db
foreach lib $::env(OWN_LIBERTY) { read_liberty $lib }

# Estimate from the placement with the platform's wire model
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} {
    puts "top_parasitics: FAIL: no parasitics written to $spef"
    exit 1
}
puts "top_parasitics: placement estimate written to $spef ([file size $spef] bytes)"
