# wiq_top repair on the routed layout

source [file join [file dirname [info script]] load.tcl]
source [file join $repo flow clock_report.tcl]
read_stage 8_route
read_scenes [list read_spef [file join $results 8_route.spef]]
stage_hook eco

# Find what is left to repair
set setup [worst_slack -max]
set hold [worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slews $loads]

set recover_power [expr {$power_recovery_margin ne ""}]
if {$setup >= $setup_margin && $hold >= $eco_hold_margin && $slews == 0 && $loads == 0 && !$recover_power} {
  puts "eco: nothing to repair, so 9_eco is 8_route unchanged"
  save_stage 9_eco
  file copy -force [file join $results 8_route.spef] [file join $results 9_eco.spef]
  set violations [drc_count [file join $results 8_route_drc.rpt]]
} else {
  # Repair on the extracted parasitics
  set before [net_pins]
  global_route -start_incremental
  if {$slews || $loads} {
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  # Downsize where setup keeps the recovery margin
  if {$recover_power} {
    # Hold the scan enable's tree where the release asks. Its nets are constant under case
    # analysis, so recovery sees no slew on them and can downsize their drivers past the limit.
    set held {}
    if {$recovery_holds_scan_enable} {
      source [file join $repo flow common scan_enable.tcl]
      set held [scan_enable_tree scan_en]
      set_dont_touch [get_cells $held]
      puts "eco: [llength $held] cells of the scan enable tree held"
    }
    repair_timing -recover_power 100 -setup_margin $power_recovery_margin -hold_margin $eco_hold_margin
    if {[llength $held]} {
      unset_dont_touch [get_cells $held]
    }
    puts [format "eco: power recovered down to %.1f ps of setup, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  }
  detailed_placement -max_displacement $detail_max_displacement
  check_placement

  # Route the changed nets again
  puts "eco: [destroy_changed_wires $before] nets to route again"
  global_route -end_incremental
  set drc_report [file join $results 9_eco_drc.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1 {*}$route_options
  set violations [drc_count $drc_report]
  puts "eco: $violations violations left by the router"

  # Save before extraction, which drops the router's patches
  save_stage 9_eco
  extract_parasitics -ext_model_file $rcx_rules
  write_spef [file join $results 9_eco.spef]
  read_spef [file join $results 9_eco.spef]
  rebudget_wakeup
}

# Take back the SLVT cells that no path needs
if {$vt_recovery_margin ne ""} {
  source [file join $repo flow common vt_recovery.tcl]
  recover_vt $vt_recovery_margin $eco_hold_margin
  save_stage 9_eco
}

report_trees 9_eco
report_stage 9_eco "0, $violations violations"
report_interfaces [file join $results 9_eco_interfaces.rpt]
