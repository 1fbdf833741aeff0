# Tile pin order

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]
}

# Order the west group: age copy, then the dispatch write port
set west [port_names age_upper*]
foreach field {wr_valid wr_group wr_src0_ready wr_src0_tag wr_src1_ready wr_src1_tag wr_dst_tag wr_payload_idx wr_op_class} {
  lappend west {*}[port_names ${field}*]
}

# Order the wakeup buses bus by bus, each valid bit ahead of its tag
set wake_valid [port_names wk_valid*]
set wake_tag [port_names wk_tag*]
set tag_bits [expr {[llength $wake_tag] / [llength $wake_valid]}]
set middle {}
for {set bus 0} {$bus < [llength $wake_valid]} {incr bus} {
  lappend middle "wk_valid\[$bus\]"
  for {set bit 0} {$bit < $tag_bits} {incr bit} {
    lappend middle "wk_tag\[[expr {$bus * $tag_bits + $bit}]\]"
  }
}

# Order the east group: issue register, then the issue report
set east {}
foreach field {iss_valid iss_dst_tag iss_payload_idx iss_op_class rpt_valid rpt_group} {
  lappend east {*}[port_names ${field}*]
}

# Check that every signal port is ordered or left free
set free [concat {*}[lmap pattern $pin_free_ports { port_names $pattern }]]
set listed [concat $west $middle $east $free]
foreach term [[ord::get_db_block] getBTerms] {
  set port [$term getName]
  if {[$term getSigType] eq "SIGNAL" && $port ni $listed} {
    error "pins: port $port is in no group"
  }
}

# Aim each pin at a place on the edge: the wakeup buses centred, the west group at
# the same spacing up to them, and the east group spread over the rest
set spacing [expr {($die_width / 2 - $pin_corner_avoidance) / ([llength $west] + [llength $middle] / 2.0)}]
set aims {}
set x $pin_corner_avoidance
foreach pin [concat $west $middle] {
  lappend aims [list $pin [expr {$x + $spacing / 2}] [expr {$spacing / 2}]]
  set x [expr {$x + $spacing}]
}
set east_spacing [expr {($die_width - $pin_corner_avoidance - $x) / [llength $east]}]
foreach pin $east {
  lappend aims [list $pin [expr {$x + $east_spacing / 2}] [expr {$east_spacing / 2}]]
  set x [expr {$x + $east_spacing}]
}

# Find the stretches of the edge between M5 straps, whose via stacks block M3 slots
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set blocked {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend blocked [list [expr {double([$box xMin]) / $dbu - $pin_strap_clearance}] \
          [expr {double([$box xMax]) / $dbu + $pin_strap_clearance}]]
      }
    }
  }
}
set stretches {}
set start $pin_corner_avoidance
foreach zone [lsort -real -index 0 $blocked] {
  lassign $zone low high
  if {$low > $start} {
    lappend stretches [list $start $low]
  }
  set start [expr {max($start, $high)}]
}
lappend stretches [list $start [expr {$die_width - $pin_corner_avoidance}]]

# Cut the order into chunks that keep to one stretch each, because place_pins puts
# a group on neighbouring slots, and constrain the chunks as ordered groups
proc constrain_chunk {pins stretch low high} {
  global pin_edge pin_slot
  lassign $stretch first last
  set low [expr {max($first, $low)}]
  set high [expr {min($last, $high)}]
  if {$high - $low < [llength $pins] * $pin_slot} {
    set low $first
    set high $last
  }
  set_io_pin_constraint -pin_names $pins -region [format "%s:%.3f-%.3f" $pin_edge $low $high] -group -order
}

set chunk {}
set chunk_stretch -1
foreach aim $aims {
  lassign $aim pin x half
  set stretch 0
  while {$stretch < [llength $stretches] - 1 && $x > [lindex $stretches $stretch 1]} {
    incr stretch
  }
  if {$stretch != $chunk_stretch && [llength $chunk]} {
    constrain_chunk $chunk [lindex $stretches $chunk_stretch] $chunk_low $chunk_high
    set chunk {}
  }
  if {![llength $chunk]} {
    set chunk_stretch $stretch
    set chunk_low [expr {$x - $half}]
  }
  lappend chunk $pin
  set chunk_high [expr {$x + $half}]
}
constrain_chunk $chunk [lindex $stretches $chunk_stretch] $chunk_low $chunk_high

# Leave clock, reset and scan ports to the placer, on the same edge
set_io_pin_constraint -pin_names $free -region $pin_edge:*

# Take the pins of an earlier release where a table gives them, so that the tile drops in where it stood
if {$pin_positions ne ""} {
  source flow/common/pin_table.tcl
  place_pins_from_table $pin_positions
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_min_distance_tracks -min_distance_in_tracks -corner_avoidance $pin_corner_avoidance
}
