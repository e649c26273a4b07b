# Extraction of record

set top $::env(FLOW_TOP)
set spef $::env(FLOW_SPEF)
set_thread_count 8

# Read the final layout
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# Set the via resistances
# The technology LEF carries none, so they are taken from the platform's RC settings, which give kilohms.
set handle [open $::env(FLOW_RC_SETTINGS)]
set vias 0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $handle
if {$vias == 0} { error "no via resistance in $::env(FLOW_RC_SETTINGS)" }
puts "extract: resistance of $vias via layers set"

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RULES)
write_spef $spef

# Report the total wire capacitance
set handle [open $spef]
set total 0.0
set nets 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\*D_NET \S+ (\S+)} $line -> cap]} {
        set total [expr {$total + $cap}]
        incr nets
    }
}
close $handle
if {$nets == 0} { error "$spef holds no net" }
puts [format "figure: extracted_nets %d" $nets]
puts [format "figure: extracted_cap_pf %.3f" $total]
