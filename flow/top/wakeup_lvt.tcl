# Wakeup paths of the placed top with LVT cells alone

source [file join [file dirname [info script]] load.tcl]
set stage [setting WAKEUP_STAGE 4_place]
read_placed_stage $stage

set targets [list "wakeup into tiles" [get_pins {u_tile*/wk_*}] "wakeup compare" [get_pins {u_dispatch*/D}]]
set ports [get_ports {wk_valid* wk_tag*}]

proc report_wakeup {label} {
  global targets ports
  foreach {name pins} $targets {
    set paths [find_timing_paths -from $ports -to $pins -path_delay max]
    puts [format "wakeup_lvt: %-12s %-18s slack %7.1f ps at %s" $label $name \
      [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}

# Find the SLVT cells between the wakeup ports and their endpoints
set cone [get_fanout -from $ports -only_cells]
set ends [dict create]
foreach {name pins} $targets {
  foreach cell [get_fanin -to $pins -only_cells] {
    dict lappend ends [get_full_name $cell] $name
  }
}
set swaps {}
set counts [dict create]
foreach cell $cone {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_SL $master] && [dict exists $ends $name]} {
    lappend swaps $name [regsub {_SL$} $master _L]
    dict incr counts [join [lsort -unique [dict get $ends $name]] " and "]
  }
}
puts "wakeup_lvt: [expr {[llength $swaps] / 2}] SLVT cells on the wakeup paths of $stage"
dict for {ends count} $counts {
  puts "wakeup_lvt: $count of them end at $ends"
}
report_wakeup "as placed"

# Swap each to its LVT twin and time again
foreach {name master} $swaps {
  replace_cell [get_cells $name] [get_lib_cells */$master]
}
estimate_parasitics -placement
report_wakeup "LVT alone"
