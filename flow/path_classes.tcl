# Worst path of each class

proc path_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [path_setting CLASS_LEVEL tile]
set stage [path_setting CLASS_STAGE 9_final]
set tree_stages {5_cts 6_groute 7_route 8_eco 9_final 6_cts 7_groute 8_route 9_eco 10_final}

# Load the stage as its own flow times it
if {$level eq "tile"} {
  source flow/tile/common.tcl
  if {$stage in $tree_stages} {
    load_scenes $stage
  } else {
    load_stage $stage ss $sdc_func
  }
  set spef $out_dir/$stage.spef
  set results $out_dir
} else {
  source flow/top/load.tcl
  read_stage $stage
  set spef [file join $results $stage.spef]
  if {$stage in $tree_stages} {
    if {[file exists $spef]} {
      read_scenes [list read_spef $spef]
    } else {
      read_scenes {estimate_parasitics -global_routing}
    }
  } else {
    read_constraints
    clock_tiles_ahead
  }
}
if {$stage ni $tree_stages} {
  if {[string match *groute* $stage]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
} elseif {$level eq "tile" && [file exists $spef]} {
  read_spef $spef
}

# Name the classes of each level
if {$level eq "tile"} {
  set classes [list \
    "select to grant" [list -to [get_pins {u_select.grant*/D}]] \
    "wakeup" [list -from [get_ports {wk_valid* wk_tag*}]] \
    "write port" [list -from [get_ports wr_*]] \
    "age order and reset" [list -from [get_ports {age_upper* rst}]] \
    "readout" [list -to [get_pins {u_readout.*/D}]] \
    "allocation" [list -to [get_pins {u_alloc.*/D}]] \
    "issue" [list -to [get_ports iss_*]] \
    "issue report" [list -to [get_ports rpt_*]] \
    "scan in" [list -from [get_ports scan_in*]] \
    "scan out" [list -to [get_ports scan_out*]]]
} else {
  set classes [list \
    "wakeup into tiles" [list -from [get_ports {wk_valid* wk_tag*}] -to [get_pins {u_tile*/wk_*}]] \
    "wakeup compare" [list -from [get_ports {wk_valid* wk_tag*}] -to [get_pins {u_dispatch*/D}]] \
    "dispatch" [list -from [get_ports disp_*]] \
    "write port" [list -to [get_pins {u_tile*/wr_*}]] \
    "age order" [list -to [get_pins {u_tile*/age_upper*}]] \
    "issue to south pins" [list -to [get_ports iss_*]] \
    "issue report" [list -from [get_pins {u_tile*/rpt_*}]] \
    "cred_hold_q" [list -to [get_pins {u_group_alloc.cred_hold_q*/D}]] \
    "group counts" [list -to [get_pins {u_group_count.*/D}]] \
    "credit counters" [list -to [get_pins {u_credit.*/D}]] \
    "credits out" [list -to [get_ports cred_*]] \
    "register port" [list -from [get_ports reg_*]] \
    "scan in" [list -from [get_ports scan_in*]] \
    "scan out" [list -to [get_ports scan_out*]]]
}

# Count the cells of a path by threshold flavour
proc path_flavours {path} {
  set counts [dict create L 0 SL 0 other 0]
  set seen {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  return $counts
}

# Write the worst setup path of each class with its flavours
set out [path_setting CLASS_OUT [file join $results ${stage}_classes.rpt]]
set channel [open $out w]
puts $channel [format "%-20s %9s %9s  %-5s %-5s %s" class slack arrival lvt slvt endpoint]
foreach {label options} $classes {
  set paths [find_timing_paths {*}$options -path_delay max]
  if {[llength $paths] == 0} {
    set line [format "%-20s no path" $label]
  } else {
    set path [lindex $paths 0]
    set counts [path_flavours $path]
    set line [format "%-20s %9.1f %9.1f  %-5d %-5d %s" $label [get_property $path slack] \
      [get_property $path arrival] [dict get $counts L] [dict get $counts SL] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $line
  puts $channel $line
}
close $channel
puts "classes: wrote $out"
