# Clock skew and insertion delay

# Return the rising-edge register clock pins of a clock, less clock gates, dividers and blocks
proc clock_report_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {

    # Skip hardened blocks, whose registers lie behind their own tree
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      continue
    }

    set drives_clock 0
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Measure one clock in one scene. The latency of a register is taken midway between its
# early and late arrival, so the skew leaves the derates out, and the spread keeps them.
proc clock_report_scene {clock scene sinks} {
  set name [get_name $clock]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} [string map {. \\. ( \\( ) \\) * \\*} $name]]
  set middles {}
  set earliest {}
  set latest {}
  foreach pin $sinks {
    with_output_to_variable arrivals { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp $pattern $arrivals -> early late]} {
      continue
    }
    lappend middles [expr {($early + $late) / 2.0}]
    lappend earliest $early
    lappend latest $late
  }
  if {![llength $middles]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  dict create registers [llength $middles] mean $mean min $low max $high skew [expr {$high - $low}] \
    early [tcl::mathfunc::min {*}$earliest] late [tcl::mathfunc::max {*}$latest] \
    spread [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
}

# Print the figures of each propagated clock in each scene, and return them as
# a dict of clock, scene and figure, in the session's time unit
proc clock_report {{clocks {}} {scenes {}}} {
  if {![llength $clocks]} {
    set clocks [all_clocks]
  }
  if {![llength $scenes]} {
    set scenes [lmap scene [get_scenes *] { get_name $scene }]
  }
  set unit [expr {abs([sta::unit_scale time] - 1e-9) < 1e-15 ? "ns" : "ps"}]
  set figures {}
  foreach clock [get_clocks $clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_virtual] || ![get_property $clock is_propagated]} {
      puts "clock_report: $name has no tree"
      continue
    }
    set sinks [clock_report_sinks $clock]
    foreach scene $scenes {
      set found [clock_report_scene $clock $scene $sinks]
      if {![dict size $found]} {
        puts "clock_report: $name reaches no register in $scene"
        continue
      }
      dict set figures $name $scene $found
      dict with found {
        puts [format "clock_report: %s %s: %d registers, insertion %.1f %s (%.1f to %.1f), skew %.1f %s, %.1f with derates" \
          $name $scene $registers $mean $unit $min $max $skew $unit $spread]
      }
    }
  }
  return $figures
}
