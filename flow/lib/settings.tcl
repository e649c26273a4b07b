# Common settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach vt $vt_tags { lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Threads
# Every run uses the same count, so that runs repeat.
set threads 8
set_thread_count $threads

# Liberty by corner
proc corner_liberty {corner} {
    set lib_dir $::platform_dir/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# Cells kept out of repair and placement
# DFFHQx4 has no scan twin, and the x1p and xp sizes crowd the pin tracks.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*}

# Layers
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Repair margins
# From the clock tree on, repairs read timing plainly, as sign-off does, and keep these margins in ps. The flow's
# sessions hold both corners, and there the port budgets can take another reference register than in sign-off's
# sessions of one corner, which moved the top's worst port path by up to 7 ps. Hold repair keeps no slack in hand
# beyond its margin (repair_hold), so the margin also covers the layout tool's extraction against the extraction
# of record: with 5 ps the top's worst hold end read 5.0 ps in the flow and 2.0 ps in the timing of record.
set setup_margin 10
set hold_margin 8

# Slew repair on the global routes
# The clock tree stage repairs slews with scan_en free, after setup repair has rebuilt the enable's tree. A level
# can repeat that on the global routes.
set global_slew_repair 1
