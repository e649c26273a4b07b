# Synthesis

# Take the words and the Liberty lists
# LIBERTY_FILES holds the cells at the slow corner, MACRO_LIBERTY the SRAMs and hardened blocks, and
# SYNTH_BLACKBOXES the modules of hardened blocks, which stay instances.
lassign $argv top file_list sdc out_dir
foreach name {LIBERTY_FILES MACRO_LIBERTY} {
    if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
}
file mkdir $out_dir
set_thread_count 8

# Read the libraries, cells first and SRAMs last
foreach lib $::env(LIBERTY_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIBERTY) { read_liberty $lib }

# Keep cells that the layout flow cannot use
# DFFHQx4 has no scan twin, and the scan swap turns every DFFHQN into an SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Read the RTL from the design's file list
# The SRAM models are simulation views only, so the Liberty cells of the same name stand in their place.
set handle [open $file_list]
set sources {}
foreach line [split [read $handle] "\n"] {
    set path [string trim $line]
    if {$path eq "" || [string match "#*" $path]} continue
    if {[string match "*/macros/*" $path] || [string match "tb/*" $path]} continue
    lappend sources $path
}
close $handle
set boxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
read_rtl -top $top -no_translate_off {*}[concat {*}[lmap box $boxes { list -blackbox $box }]] {*}$sources

# Keep the larger units apart, so that every cell of the flat netlist carries the path of its unit
set_keep_hierarchy -all -min_size 500
set_flatten_separator .

# Register rules for equivalence and sign-off
# Every register keeps its name and polarity, constant and equal ones included, so that the sign-off check of the
# netlist against the RTL pairs them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Vt mix
# SLVT counts as the leakiest twin, so a higher price keeps it to the paths that need it (the budget is 32% of cells).
set_layout_estimate -figures {leak_price 0.3}

read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate, the always-enabled ones too
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/$top.v
