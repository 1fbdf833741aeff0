# Constraint check on a netlist

# Pick the level, mode and netlist
set level $env(SDC_LEVEL)
set mode $env(SDC_MODE)
set top wiq_$level
set netlist [expr {[info exists env(SDC_NETLIST)] ? $env(SDC_NETLIST) : "build/synth/$top/synth.v"}]
set view_dir [expr {[info exists env(SDC_VIEW_DIR)] ? $env(SDC_VIEW_DIR) : "build/synth/wiq_tile"}]
puts "check_sdc: $top in mode $mode on $netlist"

# Read the slow corner
set kit [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set mended build/synth/liberty
file mkdir $mended
foreach flavour {LVT SLVT} {
    # Drop the condition on the clock gate's falling arc in a run-time copy.
    # Held open by case analysis, the kit's gate passes no rising edge and
    # the gated registers of the shift mode would go unclocked.
    set seq asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    set source [open $kit/$seq]
    set text [read $source]
    close $source
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        puts "check_sdc: note, no clock gate arc condition found in $seq"
    }
    set copy [open $mended/$seq w]
    puts -nonewline $copy $text
    close $copy
    read_liberty $mended/$seq

    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
        read_liberty $kit/asap7sc7p5t_[format $group $flavour]
    }
}

# Time the tiles by their view
if {$level eq "top"} {
    set view $view_dir/wiq_tile.lib
    if {![file exists $view]} {
        puts "check_sdc: FAIL, no tile view at $view (run the tile's func check first)"
        exit 1
    }
    read_liberty $view
}

# Link the netlist
read_verilog $netlist
link_design $top

# Read the constraints and keep every message
set sdc [expr {[info exists env(SDC_FILE)] ? $env(SDC_FILE) : "constraints/${top}_$mode.sdc"}]
sta::redirect_string_begin
set broken [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
set findings 0
if {$broken} {
    puts "check_sdc: $sdc stopped: $error"
    incr findings
}
foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        puts "check_sdc: $line"
        incr findings
    }
}

# Look for untimed ports, endpoints and registers
# Before the chains are stitched the scan outputs have no driver that is
# timed, so SDC_UNSTITCHED=1 lets those ports alone pass as endpoints.
set unstitched [expr {[info exists env(SDC_UNSTITCHED)] && $env(SDC_UNSTITCHED)}]
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set names [lrange $finding 1 end]
    if {$unstitched && [string match "*unconstrained endpoint*" [lindex $finding 0]]} {
        set scan [lsearch -all -inline -glob $names scan_out*]
        set names [lsearch -all -inline -not -glob $names scan_out*]
        if {[llength $scan]} { puts "check_sdc: note, [llength $scan] unstitched scan outputs are not timed" }
        if {![llength $names]} continue
    }
    puts "check_sdc: [lindex $finding 0] [lrange $names 0 5]"
    incr findings
}

# Report the worst setup paths for the record
report_checks -path_delay max -format end -group_path_count 3
report_wns
report_tns

# Write the tile view for the top's check
if {$level eq "tile" && $mode eq "func" && !$findings} {
    file mkdir $view_dir
    write_timing_model -library_name wiq_tile -cell_name wiq_tile $view_dir/wiq_tile.lib
    puts "check_sdc: wrote $view_dir/wiq_tile.lib"
}

# Report the verdict
if {$findings} {
    puts "check_sdc: FAIL, $findings findings in $sdc"
    exit 1
}
puts "check_sdc: PASS, $sdc reads cleanly and leaves nothing untimed"
exit 0
