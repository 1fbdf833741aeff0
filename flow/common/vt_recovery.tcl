# SLVT recovery

# Worst setup and hold slack of the paths through a cell
proc cell_slacks {name} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

# Swap each SLVT cell that its paths do not need back to its LVT twin.
# The twins share footprint and pins, so the routed wires stand. Cells with the most slack go
# first, and a swap that leaves the paths through the cell under a margin is taken back.
# Clock tree cells are left alone, since a swap would move the tree's arrivals.
proc recover_vt {setup_margin hold_margin} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend candidates [list [lindex [cell_slacks [$inst getName]] 0] [$inst getName] $master]
    }
  }

  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name master
    if {$slack < $setup_margin} {
      break
    }
    replace_cell [get_cells $name] [get_lib_cells */[regsub {_SL$} $master _L]]
    lassign [cell_slacks $name] setup hold
    if {$setup < $setup_margin || $hold < $hold_margin} {
      replace_cell [get_cells $name] [get_lib_cells */$master]
    } else {
      incr swapped
    }
  }
  puts "recover_vt: $swapped of [llength $candidates] SLVT cells back to LVT, setup kept over $setup_margin ps"
  return $swapped
}
