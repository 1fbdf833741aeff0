# Tile repair on the routed layout

source flow/tile/common.tcl
source flow/clock_report.tcl
load_scenes 7_route
read_spef $out_dir/7_route.spef

# Find what is left to repair
set setup [worst_slack -max]
set hold [worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slews $loads]

set recover_power [expr {$power_recovery_margin ne ""}]
if {$setup >= $setup_margin && $hold >= 0 && $slews == 0 && $loads == 0 && !$recover_power} {
  puts "eco: nothing to repair, so 8_eco is 7_route unchanged"
  save_stage 8_eco
  file copy -force $out_dir/7_route.spef $out_dir/8_eco.spef
} else {
  # Repair on the extracted parasitics
  set before [net_pins]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Downsize where setup keeps the recovery margin
  if {$recover_power} {
    # Hold the scan enable's tree where the release asks. Its nets are constant under case
    # analysis, so recovery sees no slew on them and can downsize their drivers past the limit.
    set held {}
    if {$recovery_holds_scan_enable} {
      source flow/common/scan_enable.tcl
      set held [scan_enable_tree $scan_enable]
      set_dont_touch [get_cells $held]
      puts "eco: [llength $held] cells of the scan enable tree held"
    }
    repair_timing -recover_power 100 -setup_margin $power_recovery_margin -hold_margin $hold_margin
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
  set drc_report $out_dir/reports/8_eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
  set violations [drc_count $drc_report]
  puts "eco: $violations violations left by the router"
  if {$violations > 0} {
    write_db $out_dir/8_eco_failed.odb
    error "eco: $violations violations in $drc_report, layout kept in 8_eco_failed.odb"
  }

  # Save before extraction, which drops the router's patches
  save_stage 8_eco
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/8_eco.spef
  read_spef $out_dir/8_eco.spef
}

# Take back the SLVT cells that no path needs
if {$vt_recovery_margin ne ""} {
  source flow/common/vt_recovery.tcl
  recover_vt $vt_recovery_margin $hold_margin
  save_stage 8_eco
}

clock_report
report_stage 8_eco
