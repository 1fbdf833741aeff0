# Pins from a table of boxes

# Place every signal pin on the box that the table gives, and stop on a pin that either side lacks
proc place_pins_from_table {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units 0
  set boxes [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    switch -glob -- [lindex $fields 0] {
      "" - "#*" - pin {}
      units { set units [lindex $fields 1] }
      default { dict set boxes [lindex $fields 0] [lrange $fields 1 end] }
    }
  }
  close $channel
  if {$units <= 0} {
    error "pins: $path gives no units"
  }

  set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
  set placed 0
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    if {![dict exists $boxes $name]} {
      error "pins: $name has no box in $path"
    }
    lassign [dict get $boxes $name] layer_name left bottom right top
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pins: $name is on $layer_name, which the technology lacks"
    }
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer [expr {round($left * $scale)}] [expr {round($bottom * $scale)}] \
      [expr {round($right * $scale)}] [expr {round($top * $scale)}]
    $pin setPlacementStatus PLACED
    dict unset boxes $name
    incr placed
  }
  if {[dict size $boxes]} {
    error "pins: [dict size $boxes] pins of $path are no port of the design, first [lindex [dict keys $boxes] 0]"
  }
  puts "pins: $placed pins placed from $path"
}
