# hylia_bf floorplan

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
proc um {value} { expr {double($value) / $::dbu} }
proc snap {value pitch} { expr {$pitch * round($value / $pitch)} }
proc snap_up {value pitch} { expr {$pitch * ceil($value / $pitch - 1e-9)} }
proc snap_down {value pitch} { expr {$pitch * floor($value / $pitch + 1e-9)} }

# Find the partitions and the banks
# The bank number is the index in the instance path (u_img_banks.bank[3].u_ram), west to east in the rows.
set found_partitions {}
set image_banks {}
set beam_banks {}
set spine_cell_area 0.0
set centre_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    switch -- [$master getName] \
        $partition_master { dict set found_partitions $name $inst } \
        $image_master { regexp {\[(\d+)\\?\]} $name -> bank; dict set image_banks $bank $inst } \
        $beam_master { regexp {\[(\d+)\\?\]} $name -> bank; dict set beam_banks $bank $inst } \
        default {
            set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            set spine_cell_area [expr {$spine_cell_area + $area}]
            if {[regexp {^u_(pix_engine|env_detect|beam_adder)\.} $name]} {
                set centre_cell_area [expr {$centre_cell_area + $area}]
            }
        }
}
if {[lsort [dict keys $found_partitions]] ne [lsort $partitions]} {
    error "expected the partitions $partitions, found [dict keys $found_partitions]"
}
if {[dict size $image_banks] != 8 || [dict size $beam_banks] != 8} {
    error "expected 8 image and 8 beam banks, found [dict size $image_banks] and [dict size $beam_banks]"
}

# Take the sizes from the views
set part_master [[ord::get_db] findMaster $partition_master]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]
set image_width [um [[[ord::get_db] findMaster $image_master] getWidth]]
set image_height [um [[[ord::get_db] findMaster $image_master] getHeight]]
set beam_width [um [[[ord::get_db] findMaster $beam_master] getWidth]]
set beam_height [um [[[ord::get_db] findMaster $beam_master] getHeight]]
set sram_area [expr {8 * ($image_width * $image_height + $beam_width * $beam_height)}]

# Stack two partitions on each side
# The channel between the two partitions of a side only has to hold their halos, so it is two halos rounded up to
# whole row pairs.
set channel [snap_up [expr {2 * $halo}] $y_grid]
set core_height [expr {2 * $part_height + $channel}]

# Size the spine
# The banks stand in facing pairs that share one channel, twice the pin channel wide, so each bank keeps room for
# its registers and hold buffers beside its pins. Pairs stand back to back, two halos apart. A port column on each
# side holds the spine's registers of the partition ports and the buses that climb to the northern partitions.
set image_row [expr {8 * $image_width + 4 * 2 * $image_pin_channel + 3 * 2 * $halo}]
set beam_row [expr {8 * $beam_width + 4 * 2 * $beam_pin_channel + 3 * 2 * $halo}]
set row_width [expr {max($image_row, $beam_row) + 2 * $port_column}]
set area_width [expr {($sram_area + $spine_cell_area) / ($spine_utilization * $core_height)}]
set spine_width [snap_up [expr {max($row_width, $area_width)}] $x_grid]
puts [format "floorplan: spine cells %.0f um2 (centre band %.0f), SRAMs %.0f um2" \
    $spine_cell_area $centre_cell_area $sram_area]
puts [format "floorplan: spine %.3f um wide (bank rows %.1f um, area at %.0f%% %.1f um)" \
    $spine_width $row_width [expr {100 * $spine_utilization}] $area_width]

# Size the die
# The partitions stand at the core's corners, so the core starts on the grids. A whole y_grid below them keeps
# their M4 pins on the top's tracks and their rows on the top's rows.
set margin_x [expr {2 * $x_grid}]
set margin_y $y_grid
set die_width [expr {2 * $part_width + $spine_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channel %.3f um" \
    $die_width $die_height $part_width $part_height $channel]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place the partitions
# The west pair is placed as drawn, with its pins on the east edge. The east pair is mirrored about the
# north-south axis, so its pins face the spine too. Both stand flush with the core's edges.
set spine_left [expr {$core_left + $part_width}]
set spine_right [expr {$core_right - $part_width}]
set north_y [expr {$core_top - $part_height}]
set placements [dict create \
    u_part_sw [list $core_left $core_bottom R0] \
    u_part_nw [list $core_left $north_y R0] \
    u_part_se [list $spine_right $core_bottom MY] \
    u_part_ne [list $spine_right $north_y MY]]
dict for {name spot} $placements {
    lassign $spot x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f) %s" $name $x $y $orient]
}

# Keep cells out of the channels between the partitions
foreach x [list $core_left $spine_right] {
    create_blockage -region [list $x [expr {$core_bottom + $part_height}] [expr {$x + $part_width}] $north_y]
}

# Place a row of banks
# Pairs face each other: the first bank of a pair is mirrored (FN), so its pins face east into the shared channel,
# and the second stands as drawn (N), with its pins on the west edge.
proc place_bank_row {banks width pin_channel y} {
    set row [expr {8 * $width + 4 * 2 * $pin_channel + 3 * 2 * $::halo}]
    set x [expr {($::spine_left + $::spine_right - $row) / 2}]
    for {set bank 0} {$bank < 8} {incr bank} {
        set inst [dict get $banks $bank]
        set orient [expr {$bank % 2 ? "R0" : "MY"}]
        place_macro -macro_name [$inst getName] -location [list [snap $x $::x_grid] $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + ($bank % 2 ? 2 * $::halo : 2 * $pin_channel)}]
    }
}

# Place the image banks in the north band
# A strip along the north edge stays free for the column output and the beam output registers.
set image_y [snap_down [expr {$core_top - $north_band - $image_height}] $y_grid]
place_bank_row $image_banks $image_width $image_pin_channel $image_y

# Place the beam banks in the centre band
# The gap under the image row holds the beam adder, the envelope detector and the pixel engine at the spine's
# utilization, between the port columns and clear of the halos. The south band takes the rest.
set inner_width [expr {$spine_width - 2 * $port_column}]
set centre_gap [snap_up [expr {$centre_cell_area / ($spine_utilization * $inner_width)}] $y_grid]
set beam_y [snap_down [expr {$image_y - 2 * $halo - $centre_gap - $beam_height}] $y_grid]
set south_band [expr {$beam_y - $halo - $core_bottom}]
if {$south_band < $least_south_band} {
    error [format "the south band is %.1f um tall, less than %.1f um" $south_band $least_south_band]
}
place_bank_row $beam_banks $beam_width $beam_pin_channel $beam_y
puts [format "floorplan: image row at y = %.3f, beam row at y = %.3f, centre gap %.3f um, south band %.3f um" \
    $image_y $beam_y $centre_gap $south_band]

# Guide cells into a box
# The guides are inclusive: the listed cells stay inside, and other cells may join them. A cell that an earlier
# guide took stays there.
proc guide_cells {name box cells} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [lsort -unique $cells] {
        if {[$inst getGroup] ne "NULL"} continue
        $group addInst $inst
        incr count
    }
    puts [format "floorplan: %d cells guided to %s (%.1f %.1f %.1f %.1f)" $count $name {*}$box]
}

# Find the units' cells by instance path, leaving out the paths that match free
proc unit_cells {units {free {}}} {
    set found {}
    foreach inst [$::block getInsts] {
        set path [string map {\\ {}} [$inst getName]]
        if {![regexp "^([join $units |])\\." $path]} continue
        if {[llength $free] && [regexp "^([join $free |])" $path]} continue
        lappend found $inst
    }
    return $found
}

# Find the register behind a net, or the registers in front of it, with the buffers and inverters between
proc net_registers {net direction} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {$direction eq "driver" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$inst findITerm CLK] ne "NULL"} { lappend found $inst; continue }
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
            lappend found $inst
            lappend nets [[$inst findITerm [expr {$direction eq "driver" ? "A" : "Y"}]] getNet]
        }
    }
    return $found
}

# Guide the spine's registers of each partition port beside that partition's pins
# Every partition port is registered on the spine side too. Those registers, with the inverters and buffers
# between them and the pins, stand in the port column next to the pins, so the long climb from the south band falls
# on the full-cycle path before them.
set pin_margin 10.0
foreach name $partitions {
    set inst [$block findInst $name]
    set cells {}
    set low 1e9
    set high -1e9
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        set box [$iterm getBBox]
        set low [expr {min($low, [um [$box yMin]])}]
        set high [expr {max($high, [um [$box yMax]])}]
        set direction [expr {[$iterm isInputSignal] ? "driver" : "load"}]
        lappend cells {*}[net_registers [$iterm getNet] $direction]
    }
    set box [$inst getBBox]
    set left [expr {[$inst getOrient] eq "R0" ? [um [$box xMax]] + $halo : [um [$box xMin]] - $port_column}]
    set right [expr {$left + $port_column - $halo}]
    guide_cells port_$name [list $left [expr {$low - $pin_margin}] $right [expr {$high + $pin_margin}]] $cells
}

# Guide the north edge's output registers and the column output into the north strip
set inner_left [expr {$spine_left + $port_column}]
set inner_right [expr {$spine_right - $port_column}]
set cells {}
foreach port [get_ports {beam_* col_*}] {
    set bterm [$block findBTerm [get_full_name $port]]
    lappend cells {*}[net_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]]
}
lappend cells {*}[unit_cells u_col_out]
guide_cells north [list $inner_left [expr {$image_y + $image_height + $halo}] $inner_right $core_top] $cells

# Guide the south band's units
# The sample distribution's last stage (part_) faces the partitions and stays free.
guide_cells south [list $inner_left $core_bottom $inner_right [expr {$beam_y - $halo}]] \
    [unit_cells {u_smp_dist u_ahb_fabric u_ahb_core u_tx_seq u_start_calc u_geom_tables} {u_smp_dist\.part_}]

# Guide the beam adder, the envelope detector and the pixel engine into the centre band
guide_cells centre [list $inner_left [expr {$beam_y + $beam_height + $halo}] $inner_right [expr {$image_y - $halo}]] \
    [unit_cells {u_beam_adder u_env_detect u_pix_engine}]

# Place the pins on the spine's share of the north and south edges
# Samples, descriptors, the fabric bus, clocks, resets and scan enter from the south, beam sums and image columns
# leave to the north.
set edge_span [format "%.3f-%.3f" [expr {$spine_left + $halo}] [expr {$spine_right - $halo}]]
set north_ports [get_ports {beam_* col_*}]
set south_ports {}
foreach port [get_ports *] {
    if {[lsearch -exact $north_ports $port] < 0} { lappend south_ports $port }
}
set_io_pin_constraint -pin_names $north_ports -region top:$edge_span
set_io_pin_constraint -pin_names $south_ports -region bottom:$edge_span
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Place taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# Build the power grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps serve the spine and end at the partitions, whose own M6
# straps are their supply pins. M7 straps cross everything and take the partitions' M6 pins. The M8 and M9 mesh
# carries the supply from the bumps, which stand on the M9 straps. The mesh has a strap of each rail every 12.5 um,
# because every 25 um the top's static drop was 3.9%, and the deck allows straps no wider than 2 um.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants V6 cuts 45 nm apart, and pdngen's default array puts them closer.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the layout rules of the wide straps.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins to the M7 straps
define_pdn_grid -macro -name partitions -cells [list $partition_master] -halo [list $halo $halo $halo $halo] \
    -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Join the banks' M4 supply rails to the M5 straps that cross them
define_pdn_grid -macro -name banks -cells [list $image_master $beam_master] \
    -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
pdngen
