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

# Put feed points on each M9 strap of the bump's net under its pad, at the pad's centre and
# 6 um either side. M9 is thin, so points spread over the pad read the drop that a bump gives.
set block [ord::get_db_block]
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
