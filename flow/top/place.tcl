# wiq_top placement

# Read the pins stage and the constraints
source [file join [file dirname [info script]] load.tcl]
read_stage 3_pins
read_constraints
clock_tiles_ahead
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
stage_hook place
set block [ord::get_db_block]

# Report slack and area after a step
proc report_stage {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}

# Buffer the ports
buffer_ports -buffer_cell $port_buffer

# Sort the band rows, each band's rows nearest its tile row first
set site_dbu [dbu $site_width]
set south_top [dbu [expr {$band_rows * $row_height}]]
set vector_y [dbu [expr {(2 * $band_rows + $tile_rows) * $row_height}]]
set band_y [dbu [expr {($band_rows + $tile_rows) * $row_height}]]
set south_rows {}
set middle_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y < $south_top} {
    lappend south_rows [list $y $row]
  } elseif {$y >= $band_y && $y < $vector_y} {
    lappend middle_rows [list $y $row]
  }
}
set south_rows [lmap item [lsort -integer -decreasing -index 0 $south_rows] { lindex $item 1 }]
set middle_rows [lmap item [lsort -integer -decreasing -index 0 $middle_rows] { lindex $item 1 }]

# Keep the reg_clk registers in a strip of the middle band that ends at a tile's east edge.
# The placer keeps every other cell out of the strip, so it is only as large as the reach of
# the register port's spare group needs.
if {$reg_clk_strip_length > 0} {
  set east [[[$block findInst $reg_clk_strip_tile] getBBox] xMax]
  set bottom [expr {$band_y + [dbu [expr {$reg_clk_strip_first_row * $row_height}]]}]
  set region [odb::dbRegion_create $block reg_clk_registers]
  odb::dbBox_create $region [expr {$east - [dbu $reg_clk_strip_length]}] $bottom \
    $east [expr {$bottom + [dbu [expr {$reg_clk_strip_rows * $row_height}]]}]
  $region setRegionType INCLUSIVE
  set members 0
  foreach cell [all_registers -clock reg_clk -cells] {
    $region addInst [$block findInst [get_full_name $cell]]
    incr members
  }
  puts "reg_clk registers kept in a strip of the middle band: $members"
}

# Note what already stands in the band rows
set taken [dict create]
foreach row [concat $south_rows $middle_rows] {
  dict set taken [lindex [$row getOrigin] 1] {}
}
foreach inst [$block getInsts] {
  set y [lindex [$inst getLocation] 1]
  if {[$inst isPlaced] && [dict exists $taken $y]} {
    set box [$inst getBBox]
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc is_free {taken y left right} {
  foreach span [dict get $taken $y] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Put a cell on the first free sites near target_x, trying the rows in the order given
proc pack {inst target_x rows search_sites} {
  global taken site_dbu
  set width [[$inst getMaster] getWidth]
  set target [expr {round(($target_x - $width / 2.0) / $site_dbu) * $site_dbu}]
  foreach row $rows {
    set y [lindex [$row getOrigin] 1]
    set bounds [$row getBBox]
    for {set step 0} {$step <= 2 * $search_sites} {incr step} {
      set left [expr {$target + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_dbu}]
      if {$left < [$bounds xMin] || $left + $width > [$bounds xMax]} {
        continue
      }
      if {[is_free $taken $y $left [expr {$left + $width}]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $left [expr {$left + $width}]]
        return
      }
    }
  }
  error "place: no room for [$inst getName]"
}

# Place each clamp gate under the vector tile pin that it takes, in the highest free row.
# The gate and its input net are then left alone, so no buffer comes between pin and clamp.
set clamps {}
foreach inst [$block getInsts] {
  if {![string match u_clamp* [$inst getName]]} {
    continue
  }
  set pin_x ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          set box [$other getBBox]
          set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
          set tile_net $net
        }
      }
    }
  }
  if {$pin_x eq ""} {
    error "place: [$inst getName] takes no tile pin"
  }
  lappend clamps [list $pin_x $inst $tile_net]
}
set clamp_nets {}
foreach item [lsort -integer -index 0 $clamps] {
  lassign $item pin_x inst tile_net
  pack $inst $pin_x $middle_rows 60
  lappend clamp_nets [$tile_net getName]
}
set_dont_touch [get_cells u_clamp*/*]
set_dont_touch [get_nets $clamp_nets]
puts "clamps placed: [llength $clamps]"

# Find the columns that a cell feeds, through its logic cone to the tiles and dispatch registers
proc load_columns {inst} {
  set seen [dict create]
  set columns {}
  set frontier [list $inst]
  for {set depth 0} {$depth < 10 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      set name [$cell getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[[$cell getMaster] isBlock] && [regexp {^u_tile(\d)$} $name -> bank]} {
        lappend columns [expr {$bank % 4}]
        continue
      }
      if {[regexp {^u_dispatch(\d)\.} $name -> column]} {
        lappend columns $column
        continue
      }
      if {[[$cell getMaster] isSequential]} {
        continue
      }
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              lappend next [$load getInst]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $columns]
}

# Drive some loads of a net from a new cell of master fed by input_net
proc drive_copy {master name input_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $input_net
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

proc loads_by_column {net} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [load_columns [$iterm getInst]] $iterm
    }
  }
  return $groups
}

# Drive each column's share of a net's loads from its own repeater, placed in the given rows
# under the column's tile pins
proc column_repeaters {net base rows} {
  global repeater_master
  set names {}
  dict for {column loads} [loads_by_column $net] {
    if {[llength $column] != 1} {
      continue
    }
    set pins_x {}
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins_x [lindex [$iterm getAvgXY] 1]
      }
    }
    set repeater [drive_copy $repeater_master ${base}_column$column $net $loads]
    pack $repeater [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}] $rows 400
    lappend names [$repeater getName]
  }
  return $names
}

# Give every column its own wakeup inverters and a repeater in the south band under its tiles'
# wakeup pins. Each bus then runs along the south band from its port buffer and climbs to the
# middle band only where it is used.
set repeater_master [[ord::get_db] findMaster $band_repeater]
set repeaters {}
foreach port [lsort -dictionary [lmap term [get_ports {wk_valid* wk_tag*}] { get_full_name $term }]] {
  set input [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [llength [load_columns $inst]] < 2} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set shared [$output getNet]
      }
    }
    dict for {column loads} [loads_by_column $shared] {
      drive_copy [$inst getMaster] [$inst getName]_column$column $net $loads
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $shared
  }
  regsub {\[(\d+)\]} $port {\1} base
  lappend repeaters {*}[column_repeaters $net $base $south_rows]
}
puts "wakeup repeaters: [llength $repeaters]"

# Send most of the age order to the tiles the same way. The middle band cannot carry all 120
# bits beside the dispatch logic, nor the south band beside the wakeup trunk, so the split
# was set from global routes.
set count [llength $repeaters]
set tile [$block findInst u_tile0]
for {set bit 0} {$bit < $age_bits_south} {incr bit} {
  set net [[$tile findITerm "age_upper\[$bit\]"] getNet]
  lappend repeaters {*}[column_repeaters $net age_upper$bit $south_rows]
}
puts "age repeaters: [expr {[llength $repeaters] - $count}]"
set_dont_touch [get_cells $repeaters]

# Place timing-driven
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $place_route_target {*}$place_options
estimate_parasitics -placement
report_stage "global placement"

# Stitch the top's own chains by location
source [file join $repo flow common scan_stitch.tcl]
proc scan_flops {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst findITerm SI] ne "NULL"} {
      lappend names [$inst getName]
    }
  }
  return $names
}
scan_stitch {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}} [scan_flops clk]
scan_stitch {{scan_in[10] scan_out[10]}} [scan_flops reg_clk]

# Place again with the chains, then repair
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $place_route_target {*}$place_options -incremental
estimate_parasitics -placement

# Spare groups on the sites of their table, placed fixed, for a release that carries them. The
# sites are taken from the registers of the placement kept here, which the registers then leave
# only to be legalized. The spare flops are spliced into the stitched chains.
if {$spare_table ne ""} {
  write_def [file join $results 4_place_global.def]
  source [file join $repo flow common spares.tcl]
  spares_insert $spare_table $spare_vt scan_en
  dict for {chain names} [spares_flops $spare_table] {
    spares_splice "scan_in\[$chain\]" "scan_out\[$chain\]" $names
  }
}

# Repair with scan_en free for a while, so that it gets a buffer tree. Under its case analysis
# the repair would leave it driving every scan flop from the port.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_stage "placed"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > [file join $results 4_place_setup.rpt]
report_checks -path_delay min -group_path_count 3 -digits 1 > [file join $results 4_place_hold.rpt]
report_interfaces [file join $results 4_place_interfaces.rpt]

global_connect
save_stage 4_place
