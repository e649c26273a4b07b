# bf_part floorplan

# Size the core for the target utilization
# The partition is drawn as the west placement, with the spine to the east. The east placements are its mirror.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {($cell_growth * $cell_area + $macro_area) / $utilization}]
set margin_x [expr {2 * $x_grid}]
set margin_y [expr {$y_grid / 2}]

# The core must hold the window column, four register files tall, with its halos
set window_height [expr {double([[[ord::get_db] findMaster $window_master] getHeight]) / $dbu}]
set least_height [expr {4 * $window_height + 2 * $halo + $y_grid}]
set core_height [expr {max(sqrt($core_area * $height_over_width), $least_height)}]
set core_width [expr {$core_area / $core_height}]
set die_width [expr {$x_grid * round(($core_width + 2 * $margin_x) / $x_grid)}]
set die_height [expr {$y_grid * round(($core_height + 2 * $margin_y) / $y_grid)}]
puts [format "floorplan: cells %.0f um2 (%.0f um2 when routed), macros %.0f um2, die %.3f x %.3f um" $cell_area \
    [expr {$cell_growth * $cell_area}] $macro_area $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find each lane's register files
# The lane number is the index in the instance path (u_lane[3], g_lane[3].u_lane or lane3).
proc lane_of {name} {
    if {[regexp {lane\D{0,4}(\d+)} $name -> lane] || [regexp {\[(\d+)\]} $name -> lane]} { return $lane }
    error "no lane number in $name"
}
set window {}
set delay {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $window_master} { dict set window [lane_of [$inst getName]] $inst }
    if {$master eq $delay_master} { dict set delay [lane_of [$inst getName]] $inst }
}
if {[dict size $window] != $lanes || [dict size $delay] != $lanes} {
    error "expected $lanes lanes of register files, found [dict size $window] and [dict size $delay]"
}

# Snap a position to the pitch of both its cells and its tracks
proc snap {value pitch} { expr {$pitch * round($value / $pitch)} }

# Place the window files in two columns of four against the west edge
# The LEF has the pins on the left edge, so MY turns them east. The even lanes take the outer column and the odd
# lanes the inner one, so lanes 2k and 2k+1 share one 33.6 um band. The 4 um channel between the columns gives
# the outer column's pins room to climb over the inner one.
set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]
set window_width [expr {double([[[dict get $window 0] getMaster] getWidth]) / $dbu}]
set channel [expr {2 * $halo}]
set column_x [list [snap $core_left $x_grid] [snap [expr {$core_left + $window_width + $channel}] $x_grid]]
set stack_top [expr {$core_top - ($core_top - $core_bottom - 4 * $window_height) / 2}]
set first_y [expr {0.048 * floor(($stack_top - $window_height) / 0.048)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set x [lindex $column_x [expr {$lane % 2}]]
    set y [expr {$first_y - ($lane / 2) * $window_height}]
    place_macro -macro_name [[dict get $window $lane] getName] -location [list $x $y] -orientation MY -exact
}

# Place the delay files in one column, each beside its own lane
# They stand at an even pitch over the core, so the four northern and four southern lanes form two columns of
# four whose pins face the lane logic.
set delay_width [expr {double([[[dict get $delay 0] getMaster] getWidth]) / $dbu}]
set delay_height [expr {double([[[dict get $delay 0] getMaster] getHeight]) / $dbu}]
set delay_x [snap [expr {[lindex $column_x 1] + $window_width + $channel}] $x_grid]
set north [expr {0.048 * floor(($core_top - $delay_height) / 0.048)}]
set south [expr {0.048 * ceil($core_bottom / 0.048)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set y [snap [expr {$north - $lane * ($north - $south) / ($lanes - 1)}] 0.048]
    place_macro -macro_name [[dict get $delay $lane] getName] -location [list $delay_x $y] -orientation MY -exact
}
foreach inst [concat [dict values $window] [dict values $delay]] { $inst setPlacementStatus FIRM }

# Keep the macro columns and their channels free of cells
# A blockage covers the whole band west of the lanes, so no cell lands in a channel or beside a column end. It is
# soft, because the taps and end caps of the rows in the band must stay legal under it.
set logic_left [snap [expr {$delay_x + $delay_width + $halo}] $x_grid]
set band [odb::dbBlockage_create $block [$core_box xMin] [$core_box yMin] [expr {round($logic_left * $dbu)}] [$core_box yMax]]
$band setSoft
puts [format "floorplan: lanes from x = %.3f um" $logic_left]

# Place the pins on the east edge, around its middle
set middle [expr {$die_height / 2}]
set pin_region [format "right:%.3f-%.3f" [expr {$middle - $pin_half_span}] [expr {$middle + $pin_half_span}]]
set_io_pin_constraint -pin_names [get_ports *] -region $pin_region
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Place taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# Build the power grid
# M1 and M2 follow the rows. M5 and M6 straps cross the whole core, over the register files too, where the M5
# straps take the files' M4 rails. The M6 straps end at the die edge and are the block's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -macro -name register_files -cells [list $window_master $delay_master] \
    -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_connect -grid register_files -layers {M4 M5}
pdngen
