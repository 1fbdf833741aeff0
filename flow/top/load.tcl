# wiq_top stage loading and saving

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
file mkdir $results

proc read_lefs {} {
  global tech_lef cell_lefs tile_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $tile_lef
}

proc read_timing_views {} {
  global tile_lib slow_libs
  foreach lib $slow_libs {
    read_liberty $lib
  }
  # Run the floorplan without the tile's timing view while only its early LEF exists.
  if {[file exists $tile_lib]} {
    read_liberty $tile_lib
  } else {
    puts "note: no $tile_lib, the tiles are untimed"
  }
}

proc read_stage {name} {
  global results
  read_timing_views
  read_db [file join $results $name.odb]
  puts "read stage $name"
}

proc save_stage {name} {
  global results
  write_db [file join $results $name.odb]
  write_def [file join $results $name.def]
  puts "saved stage $name"
}

# Hold the wakeup path from port to tile pin to the tile's input budget, which leaves the top
# its share. The tiles' views would allow more while a tile has time to spare, so their setup
# arcs on these pins give way to the budget here. Sign-off times the pins by the views alone.
proc disable_wakeup_arcs {} {
  set tile_cells [get_lib_cells */wiq_tile]
  foreach pin [get_lib_pins -of_objects [lindex $tile_cells 0]] {
    if {[string match wk_* [get_name $pin]]} {
      set_disable_timing -from clk -to [get_name $pin] $tile_cells
    }
  }
}

# Once the tree is built, the port's external delay counts from the mean clock arrival at the
# top's registers, to which the tiles' own registers are balanced, so the budget grows by it.
# That arrival moves with the wire values, so each stage sets the budget again after it
# values the wires (rebudget_wakeup).
proc budget_wakeup {{scene ""}} {
  global wakeup_tile_budget
  set_max_delay [expr {$wakeup_tile_budget + [mean_clock_arrival clk $scene]}] \
    -from [get_ports {wk_valid* wk_tag*}] -to [get_pins {u_tile*/wk_*}]
}

proc rebudget_wakeup {} {
  global modes scene_corners
  foreach {mode sdc} $modes {
    if {$mode ne "shift"} {
      set_mode $mode
      budget_wakeup ${mode}_[lindex $scene_corners 0]
    }
  }
  set_mode [lindex $modes 0]
  puts [format "wakeup budget: %.1f ps from the port" [expr {[mean_clock_arrival clk [lindex $modes 0]_[lindex $scene_corners 0]] + $::wakeup_tile_budget}]]
}

# Read the mission constraints and the wire values
proc read_constraints {} {
  global sdc_func platform
  read_sdc $sdc_func
  disable_wakeup_arcs
  budget_wakeup
  source [file join $platform setRC.tcl]
}

# The tile's own insertion delay as its slow view gives it, at the middle of the table
proc tile_insertion {} {
  global tile_lib
  if {![file exists $tile_lib]} {
    return 0.0
  }
  set channel [open $tile_lib]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;[^\}]*?values\("([^"]+)"\)} $text -> values]} {
    return 0.0
  }
  set values [split $values ,]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Clock the tiles' pins ahead by their own insertion delay while the clocks are ideal, as the
# tree will, so that placement sees the tiles' registers in step with the top's
proc clock_tiles_ahead {} {
  set insertion [tile_insertion]
  set_clock_latency [expr {-$insertion}] [get_pins {u_tile*/clk}]
  puts [format "tiles clocked %.1f ps ahead of the top's registers" $insertion]
}

# Read a placed stage with ideal clocks and estimated wires, as placement timed it
proc read_placed_stage {stage} {
  read_stage $stage
  read_constraints
  clock_tiles_ahead
  estimate_parasitics -placement
}

# Libraries of one corner, the tile's view included
proc corner_libs {corner} {
  global tile_views
  return [concat [kit_libs $corner] [list [file join $tile_views wiq_tile_$corner.lib]]]
}

# Time every mode at every corner with the tree built, so that the port budgets count from
# the mean arrival at the top's registers, as sign-off counts them. The wires are valued by the
# command given before the constraints are read, because the SDC takes its reference pins and
# the wakeup budget its mean arrival from the slow corner's timing at that point.
proc read_scenes {parasitics} {
  global modes scene_corners platform
  set ::clock_tree_built 1
  source [file join $platform setRC.tcl]
  apply_settings
  uplevel #0 $parasitics
  foreach {mode sdc} $modes {
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$mode ne "shift"} {
      budget_wakeup
    }
  }

  # Read the other corners once the budgets are set, since a later library takes over the
  # default scene
  foreach corner [lrange $scene_corners 1 end] {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  foreach {mode sdc} $modes {
    set_mode $mode
    if {$mode ne "shift"} {
      disable_wakeup_arcs
    }
    foreach corner $scene_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
  }
  set_mode [lindex $modes 0]
  apply_settings
  uplevel #0 $parasitics
  rebudget_wakeup
}

# Restore the settings of the routed stages, which the database does not keep
proc apply_settings {} {
  global dont_use signal_layers clock_layers route_adjustment clock_wire_layer
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  set_wire_rc -clock -layer $clock_wire_layer
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Worst setup slack of each interface, one line each
proc report_interfaces {file} {
  global wakeup_top_share
  set groups [list \
    "wakeup into tiles" [list -from [get_ports {wk_valid* wk_tag*}] -to [get_pins {u_tile*/wk_*}]] \
    "wakeup compare" [list -from [get_ports {wk_valid* wk_tag*}] -to [get_pins {u_dispatch*/D}]] \
    "dispatch" [list -from [get_ports disp_*]] \
    "write port" [list -to [get_pins {u_tile*/wr_*}]] \
    "age order" [list -to [get_pins {u_tile*/age_upper*}]] \
    "issue" [list -to [get_ports iss_*]] \
    "issue report" [list -from [get_pins {u_tile*/rpt_*}]] \
    "credits and holds" [list -to [get_ports cred_*]] \
    "register port" [list -from [get_ports reg_*]] \
    "top registers" [list -from [get_pins {*/CLK}] -to [get_pins {*/D}]]]
  set channel [open $file w]
  foreach {label options} $groups {
    set paths [find_timing_paths {*}$options -path_delay max]
    if {[llength $paths] == 0} {
      set line [format "%-20s no path" $label]
    } else {
      set path [lindex $paths 0]
      set line [format "%-20s slack %7.1f ps, arrival %7.1f ps at %s" $label [get_property $path slack] \
        [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
    }
    puts $line
    puts $channel $line
  }

  # Add the top's share of the wakeup path, from port to tile pin, taken off the arrivals
  set worst 0
  set where ""
  foreach path [find_timing_paths -from [get_ports {wk_valid* wk_tag*}] -to [get_pins {u_tile*/wk_*}] \
      -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set outside [get_property [lindex [get_property $path points] 0] arrival]
    set share [expr {[get_property $path arrival] - $outside}]
    if {$share > $worst} {
      set worst $share
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  set line [format "%-20s %7.1f ps after the port, budget %.0f ps, at %s" "wakeup share" $worst $wakeup_top_share $where]
  puts $line
  puts $channel $line
  close $channel
}

# Cell area, taps included and fillers left out, and its share of the rows
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc row_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  return $area
}

# Write the stage's timing reports and add its figures to the summary
proc report_stage {stage {overflow ""}} {
  global results
  set file [file join $results ${stage}_timing.rpt]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set channel [open $file a]
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    puts $channel [format "scene %-10s setup %7.1f ps, hold %7.1f ps" $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  close $channel

  set line [format "%-10s wns %7.1f ps, tns %9.1f ps, hold %6.1f ps, slew %d, cap %d, area %.1f um2, rows %.1f%%" \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [cell_area] [expr {100.0 * [cell_area] / [row_area]}]]
  if {$overflow ne ""} {
    append line ", overflow $overflow"
  }
  puts $line
  set summary [open [file join $results summary.txt] a]
  puts $summary $line
  close $summary
}

# Clock pins of a clock's own registers, less the tiles and the clock gates
proc register_sinks {clock} {
  set sinks {}
  foreach pin [clock_report_sinks $clock] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Report each tree at each corner of the main mode: the top's own registers, the tiles' pins,
# and the latency with the tiles' insertion delay from their views
proc report_trees {stage} {
  global results scene_corners modes
  set file [file join $results ${stage}_clocks.rpt]
  set channel [open $file w]
  set mode [lindex $modes 0]
  foreach clock {clk reg_clk} {
    set sinks [register_sinks $clock]
    foreach corner $scene_corners {
      set scene ${mode}_$corner
      set found [clock_report_scene [get_clocks $clock] $scene $sinks]
      if {![dict size $found]} {
        error "trees: $clock reaches no register in $scene"
      }
      dict with found {
        set line [format "%s %s: %d registers, insertion %.1f ps (%.1f to %.1f), skew %.1f ps, %.1f with derates" \
          $clock $scene $registers $mean $min $max $skew $spread]
      }
      puts "trees: $line"
      puts $channel $line
    }
  }
  foreach corner $scene_corners {
    set scene ${mode}_$corner
    foreach pin [get_pins {u_tile*/clk}] {
      with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        set line [format "clk %s: %s arrival %.1f to %.1f ps" $scene [get_full_name $pin] $early $late]
        puts "trees: $line"
        puts $channel $line
      }
    }
    with_output_to_variable text { report_clock_latency -scenes $scene -include_internal_latency -digits 1 }
    puts $channel "\n== latency at $scene, tiles with their insertion delay\n$text"
  }
  close $channel
}

# Sum the overflow of a congestion report by band and row of the floorplan, and return the total
proc report_overflow {congestion_file summary_file} {
  global band_rows tile_rows row_height
  set edges [list "south band" [expr {$band_rows * $row_height}] \
    "south row" [expr {($band_rows + $tile_rows) * $row_height}] \
    "middle band" [expr {(2 * $band_rows + $tile_rows) * $row_height}] \
    "vector row" [expr {(2 * $band_rows + 2 * $tile_rows) * $row_height}] \
    "north margin" 1e9]
  set overflow [dict create]
  foreach {name top} $edges {
    dict set overflow $name {0 0}
  }
  set report [open $congestion_file]
  while {[gets $report line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      continue
    }
    if {[regexp {bbox = \(\S+, (\S+)\) - \(\S+, (\S+)\)} $line -> low high] && [info exists excess]} {
      set middle [expr {($low + $high) / 2}]
      foreach {name top} $edges {
        if {$middle < $top} {
          lassign [dict get $overflow $name] cells total
          dict set overflow $name [list [incr cells] [incr total $excess]]
          break
        }
      }
      unset excess
    }
  }
  close $report

  set all 0
  set summary [open $summary_file w]
  foreach {name top} $edges {
    lassign [dict get $overflow $name] cells total
    set line [format "%-14s %5d gcells over capacity, %5d tracks of overflow" $name $cells $total]
    puts $line
    puts $summary $line
    incr all $total
  }
  close $summary
  return $all
}

# Count the violations in a report of the router's checker
proc drc_count {file} {
  if {![file exists $file]} {
    error "no report of the router's checker in $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Note each net's pins, with the master and place of their cells
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Destroy the wires of the nets whose pins changed since the note was taken, and return their count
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
