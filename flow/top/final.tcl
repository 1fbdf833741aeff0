# wiq_top final layout

source [file join [file dirname [info script]] load.tcl]
source [file join $repo flow clock_report.tcl]
read_stage 9_eco
read_scenes [list read_spef [file join $results 9_eco.spef]]

# Fill the rows and join the fillers to the supplies
filler_placement $filler_cells
global_connect
check_placement

# Save before extraction, which drops the router's patches
save_stage 10_final
write_verilog [file join $results 10_final.v]

# Extract and time the final layout
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $results 10_final.spef]
read_spef [file join $results 10_final.spef]
rebudget_wakeup
report_trees 10_final
report_stage 10_final
report_interfaces [file join $results 10_final_interfaces.rpt]

# Estimate the static drop of each supply, fed at the bumps' points on the M9 straps
# The platform gives M8 and M9 no resistance, which stops the analysis, so they take the
# extraction rules' values here.
set_layer_rc -layer M8 -resistance $strap_resistance(M8)
set_layer_rc -layer M9 -resistance $strap_resistance(M9)
set sources [open [file join $results power_sources.toml]]
set text [read $sources]
close $sources
set scene [lindex $modes 0]_[lindex $scene_corners 0]
foreach net [list $supply_top $supply_vec $ground] {
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> points]} {
    error "ir: no feed points of $net in power_sources.toml"
  }
  set volts [expr {$net eq $ground ? 0.0 : $supply_volts}]
  set file [file join $results ir_$net.vsrc]
  set channel [open $file w]
  foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $channel "$x, $y, $feed_size, $volts"
  }
  close $channel
  analyze_power_grid -net $net -corner $scene -vsrc $file -voltage_file [file join $results ir_$net.csv]
}
