# Tile flow procedures

source flow/tile/settings.tcl

# Take the settings of a speed grade where one is chosen
if {[info exists ::env(WIQ_GRADE)] && $::env(WIQ_GRADE) ne ""} {
  source flow/tile/grade_$::env(WIQ_GRADE).tcl
}

# Take the settings of a release's own layout where one is chosen
if {[info exists ::env(WIQ_SETTINGS)] && $::env(WIQ_SETTINGS) ne ""} {
  source flow/tile/settings_$::env(WIQ_SETTINGS).tcl
}

# Let a trial run change settings without editing them
if {[info exists ::env(TILE_TRIAL_SETTINGS)]} {
  source $::env(TILE_TRIAL_SETTINGS)
}

# Take the router's own options from the hooks file
if {[info exists ::env(TILE_HOOKS)] && $::env(TILE_HOOKS) ne ""} {
  source $::env(TILE_HOOKS)
}

set corners_read {}

proc library_files {corner} {
  global lib_dir lib_groups vts corners
  set tag [dict get $corners $corner]
  set files {}
  foreach vt $vts {
    foreach group $lib_groups {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  return $files
}

proc read_libraries {corner} {
  lappend ::corners_read $corner
  foreach file [library_files $corner] {
    read_liberty $file
  }
}

# Restore what the database does not keep
proc apply_settings {} {
  global rc_script dont_use signal_layers clock_layers layer_adjustment clock_wire_layer
  source $rc_script
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set_wire_rc -clock -layer $clock_wire_layer
}

proc load_stage {stage corner sdc} {
  global out_dir threads
  set_thread_count $threads
  read_libraries $corner
  read_db $out_dir/$stage.odb
  read_sdc $sdc
  apply_settings
}

# Time both modes at every corner, with the port budgets counted from the tree
proc time_scenes {} {
  global modes scene_corners
  set ::clock_tree_built 1
  foreach corner $scene_corners {
    if {$corner ni $::corners_read} {
      read_libraries $corner
    }
  }
  foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  foreach {mode sdc} $modes {
    foreach corner $scene_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [library_files $corner]
    }
  }
  apply_settings
}

# Load a stage that has its clock tree
proc load_scenes {stage} {
  global sdc_func scene_corners
  set ::clock_tree_built 1
  load_stage $stage [lindex $scene_corners 0] $sdc_func
  time_scenes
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

# Cell area, taps included and fillers left out, and its share of the core
proc cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc utilization {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  expr {[cell_area] / (double([$core dx]) * [$core dy] / $dbu / $dbu)}
}

# Count the violations in a report of the router's checker
proc drc_count {file} {
  if {![file exists $file]} {
    error "no report of the router's checker in $file"
  }
  set source [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
  return $count
}

# Note each net's pins, with the master and place of their cells
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Destroy the wires of the nets whose pins changed since the note was taken
proc destroy_changed_wires {before} {
  set count 0
  dict for {name list} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $list} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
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
  set scenes [lmap scene [get_scenes *] { get_name $scene }]
  if {[llength $scenes] > 1} {
    set text [open $file a]
    foreach scene $scenes {
      puts $text [format "scene %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    close $text
  }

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
