# Whirligig-IQ synthesis

# Pick the level and the output folder
lassign $argv level out_dir package
if {$level ni {tile top}} {
    error "usage: gatesyn tools/synth.tcl tile|top ?out_dir? ?package?"
}
set top wiq_$level
if {$out_dir eq ""} { set out_dir build/synth/$top }
if {$package eq ""} { set package rtl/wiq_pkg.sv }
file mkdir $out_dir
puts "synth: $top into $out_dir"

# Pin the threads
set_thread_count 4

# Read the slow corner, LVT only
# SLVT is left to timing repair after placement, because synthesis can only
# price a Vt flavour for the whole design and not hold it to the wakeup and
# select paths.
set kit [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set libs {}
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz} {
    lappend libs $kit/lib/NLDM/asap7sc7p5t_$group
}

# Bar the flops that have no scan twin, the kit's barred sizes and the scan
# flops, which layout swaps in
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}
read_liberty -dont_use $barred {*}$libs

# Read the wire model
read_lef $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $kit/setRC.tcl

# Read the RTL
set common [list $package rtl/wiq_clock_gate.sv rtl/wiq_sync.sv rtl/wiq_scan_mux.sv]
if {$level eq "tile"} {
    read_rtl -top wiq_tile {*}$common rtl/wiq_entry.sv rtl/wiq_alloc.sv rtl/wiq_select.sv \
        rtl/wiq_readout.sv rtl/wiq_tile.sv
} else {
    read_rtl -top wiq_top -blackbox wiq_tile {*}$common rtl/wiq_tile.sv rtl/wiq_dispatch.sv \
        rtl/wiq_group_alloc.sv rtl/wiq_group_count.sv rtl/wiq_credit.sv rtl/wiq_regport.sv \
        rtl/wiq_vec_ctrl.sv rtl/wiq_clamp.sv rtl/wiq_top.sv
}

# Keep registers as written
# The sign-off RTL check pairs registers by name, so none may be merged,
# dropped or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the kit-cell wrappers and the clamps
if {$level eq "tile"} {
    set_keep_hierarchy -in_place {wiq_clock_gate wiq_scan_mux}
} else {
    set_keep_hierarchy -in_place {wiq_clock_gate wiq_sync wiq_scan_mux wiq_clamp}
}

# Read the functional constraints, those of a speed grade where WIQ_GRADE names one
set mode_file constraints/${top}_func.sdc
if {[info exists env(WIQ_GRADE)] && $env(WIQ_GRADE) ne ""} {
    set mode_file constraints/${top}_func_$env(WIQ_GRADE).sdc
}
puts "synth: reading $mode_file"
read_sdc -read_dir /opt/signoff $mode_file

# Keep the clock gates, synchronizer flops and clamps as placed
set fixed [get_cells -quiet -hierarchical {*u_icg *u_stage1 *u_stage2 *u_bypass_inv *u_bypass_ao}]
if {$level eq "top"} {
    set fixed [concat $fixed [get_cells {u_clamp4 u_clamp5 u_clamp6 u_clamp7}]]
}
set_dont_touch $fixed
puts "synth: [llength $fixed] cells and clamps held"

# Synthesize
synthesize -stages $out_dir/stages

# Write the reports
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_estimate > $out_dir/estimate.rpt

# Count cells by kind and threshold
set kinds {flop 0 clock_gate 0 buffer 0 inverter 0 logic 0}
set areas $kinds
set flavours {L 0 SL 0 R 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob $master {
        DFF* - SDF* - DHL* - DLL* { set kind flop }
        ICG* { set kind clock_gate }
        BUF* - HB* { set kind buffer }
        INV* { set kind inverter }
        default { set kind logic }
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} { continue }
    dict incr kinds $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [get_property $cell area]}]
    dict incr flavours $flavour
}
set summary [open $out_dir/cell_kinds.rpt w]
puts $summary [format "%-12s %8s %12s" kind cells area_um2]
dict for {kind count} $kinds {
    puts $summary [format "%-12s %8d %12.2f" $kind $count [dict get $areas $kind]]
}
dict for {flavour count} $flavours { puts $summary [format "vt_%-9s %8d" $flavour $count] }
puts $summary [format "wns_ps       %8.1f" [worst_slack -max]]
close $summary
set total 0
foreach count [dict values $kinds] { incr total $count }
puts "synth: $total kit cells, worst slack [format %.1f [worst_slack -max]] ps"

# Write the netlist
write_netlist $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
