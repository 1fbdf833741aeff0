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

# Read the mission constraints and the wire values, and hold the wakeup path from port to tile
# pin to the tile's input budget, which leaves the top its share. The tiles' views would allow
# more while a tile has time to spare, so their setup arcs on these pins give way to the budget
# here. Sign-off times the pins by the views alone.
proc read_constraints {} {
  global sdc_func platform wakeup_tile_budget
  read_sdc $sdc_func
  set tile_cell [get_lib_cells */wiq_tile]
  foreach pin [get_lib_pins -of_objects $tile_cell] {
    if {[string match wk_* [get_name $pin]]} {
      set_disable_timing -from clk -to [get_name $pin] $tile_cell
    }
  }
  set_max_delay $wakeup_tile_budget -from [get_ports {wk_valid* wk_tag*}] -to [get_pins {u_tile*/wk_*}]
  source [file join $platform setRC.tcl]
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

