# Tile flow procedures

source flow/tile/settings.tcl

# Let a trial run change settings without editing them
if {[info exists ::env(TILE_TRIAL_SETTINGS)]} {
  source $::env(TILE_TRIAL_SETTINGS)
}

proc read_libraries {corner} {
  global lib_dir lib_groups vts corners
  set tag [dict get $corners $corner]
  foreach vt $vts {
    foreach group $lib_groups {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
}

# Restore what the database does not keep
proc apply_settings {} {
  global rc_script dont_use signal_layers clock_layers layer_adjustment
  source $rc_script
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

proc load_stage {stage corner sdc} {
  global out_dir threads
  set_thread_count $threads
  read_libraries $corner
  read_db $out_dir/$stage.odb
  read_sdc $sdc
  apply_settings
}

proc save_stage {stage} {
  global out_dir
  file mkdir $out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
  write_verilog $out_dir/$stage.v
  puts "saved $out_dir/$stage.odb, .def and .v"
}

proc slvt_share {} {
  global slvt_cells
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr all
    if {[string match $slvt_cells [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $all]
}

# Cell area, taps included, and its share of the core
proc cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc utilization {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  expr {[cell_area] / (double([$core dx]) * [$core dy] / $dbu / $dbu)}
}

# Write the stage's reports and print its figures on one line
proc report_stage {stage} {
  global out_dir
  set reports $out_dir/reports
  file mkdir $reports
  set file $reports/$stage.rpt

  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file

  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  lassign [slvt_share] slvt cells
  set line [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps, cells %d, slvt %.1f%%, area %.1f um2, utilization %.1f%%" \
    $stage $wns $tns $hold $cells [expr {100.0 * $slvt / max($cells, 1)}] [cell_area] [expr {100.0 * [utilization]}]]
  puts $line
  set summary [open $reports/summary.txt a]
  puts $summary $line
  close $summary
}
