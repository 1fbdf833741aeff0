# wiq_top bump feed points

# Read the bump map
set map [open [file join [file dirname [info script]] bumps.csv]]
gets $map
set bumps {}
while {[gets $map line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend bumps [split $line ,]
  }
}
close $map

# Check the vector row's assignment
# Every vector tile needs a VDD_VEC bump over its own column and a VSS bump of
# the same row within one pitch of its centre, or its ground current crosses a
# neighbour's column on M8.
set block [ord::get_db_block]
foreach column {4 5 6 7} {
  set box [[$block findInst u_tile$column] getBBox]
  set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set supply_over 0
  set ground_near 0
  foreach bump $bumps {
    lassign $bump name x y net pad
    if {$y < [um [$box yMin]] || $y > [um [$box yMax]]} {
      continue
    }
    if {$net eq $supply_vec && $x >= [um [$box xMin]] && $x <= [um [$box xMax]]} {
      incr supply_over
    }
    if {$net eq $ground && hypot($x - $centre_x, $y - $centre_y) <= $bump_pitch} {
      incr ground_near
    }
  }
  puts [format "bumps: u_tile%d has %d %s bumps over it and %d %s bumps within %.0f um of its centre" \
    $column $supply_over $supply_vec $ground_near $ground $bump_pitch]
  if {!$supply_over || !$ground_near} {
    error "bumps: u_tile$column lacks a $supply_vec bump over it or a $ground bump within one pitch"
  }
}

# Put feed points on each M9 strap of the bump's net under its pad, at the pad's centre and
# 6 um either side. M9 is thin, so points spread over the pad read the drop that a bump gives.
set points [dict create]
foreach bump $bumps {
  lassign $bump name x y net pad
  set half [dbu [expr {$pad / 2}]]
  set x [dbu $x]
  set y [dbu $y]
  set found 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs($strap_x - $x) > $half - [$box getDX] / 2} {
        continue
      }
      foreach offset {-6.0 0.0 6.0} {
        set point_y [expr {$y + [dbu $offset]}]
        if {$point_y >= [$box yMin] && $point_y <= [$box yMax]} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} [um $strap_x] [um $point_y]]
          incr found
        }
      }
    }
  }
  if {!$found} {
    error "bumps: no M9 strap of $net under bump $name"
  }
}

# Write them as power sources for sign-off
set file [file join $results power_sources.toml]
set out [open $file w]
puts $out "\[power\]"
dict for {net list} $points {
  puts $out "sources.$net = \[[join $list {, }]\]"
  puts "bumps: $net fed at [llength $list] points"
}
close $out
