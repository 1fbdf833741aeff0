# wiq_top register port mend on a routed top

source [file join [file dirname [info script]] .. top load.tcl]
source [file join $repo flow clock_report.tcl]

# The mended next state of req_seen_q is req_sync & (~rst_int | req_seen), which is the old next
# state req_sync & ~rst_int OR req_sync & req_seen. The stage keeps the old cone and adds the
# second term: an inverter on the register's QN and an AND-OR into its D. With spares it takes
# both gates from the nearest spare group, whose tie-high fills the AND-OR's unused pair, and
# changes metal alone. Without, it places an inverter and an AO21 beside the register, with
# every other cell held.
set start_db [setting ECO_START_DB [file join $repo build sp top 10_final.odb]]
set use_spares [setting ECO_SPARES 1]
set record [open [file join $results regport_changes.txt] w]

proc note {line} {
  global record
  puts "regport: $line"
  puts $record $line
}

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "regport: [llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "regport: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Load the signed-off layout
read_timing_views
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
note "read [llength [$block getInsts]] instances from $start_db"
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find the register, its old next state and the synchronized request
set register [find_one {u_regport.req_seen_q*}]
set old_next [pin_net $register D]
set seen_n [pin_net $register QN]
set request [pin_net [find_one {u_regport.u_req_sync/u_stage2}] QN]
note "register [$register getName]: D on [$old_next getName], QN on [$seen_n getName], req_sync on [$request getName]"
lassign [centre $register] register_x register_y

# Take the gates
set before [net_pins]
if {$use_spares} {
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_ao22$} [$inst getName] -> group]} {
      continue
    }
    set lo [$block findNet spare_${group}_lo]
    set unused 1
    foreach pin {A1 A2 B1 B2} {
      if {[[$inst findITerm $pin] getNet] ne $lo} {
        set unused 0
      }
    }
    if {!$unused} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "regport: no unused spare group"
  }
  set inverter [$block findInst spare_${best}_inv0]
  set and_or [$block findInst spare_${best}_ao22]
  set high [$block findNet spare_${best}_hi]
  set held [list $inverter $and_or $high [$block findNet spare_${best}_lo]]
  note [format "spare group %s, %.2f um from the register" $best [um $best_distance]]

  # Release the two gates and the group's tie nets from dont_touch, which blocks any change of
  # their connections, for the time of the change
  foreach object $held {
    $object setDoNotTouch 0
  }
} else {
  remove_fillers
  set vt [lindex [split [[$register getMaster] getName] _] end]
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] regport_seen_inv]
  set and_or [odb::dbInst_create $block [$db findMaster AO21x1_ASAP7_75t_$vt] regport_next_ao21]
  foreach inst [list $inverter $and_or] {
    $inst setLocation $register_x $register_y
    $inst setPlacementStatus PLACED
  }
  note "added [$inverter getName] and [$and_or getName] at the register"
}

# Connect the second term and move the register onto it
set seen [odb::dbNet_create $block regport_seen]
set next [odb::dbNet_create $block regport_next]
if {$use_spares} {
  set and_or_pins [list A1 $old_next A2 $high B1 $request B2 $seen Y $next]
} else {
  set and_or_pins [list A1 $request A2 $seen B $old_next Y $next]
}
set connections [list $inverter A $seen_n $inverter Y $seen]
foreach {pin net} $and_or_pins {
  lappend connections $and_or $pin $net
}
foreach {inst pin net} $connections {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  note "connected [$inst getName]/$pin to [$net getName]"
}
set d_pin [$register findITerm D]
$d_pin disconnect
$d_pin connect $next
note "moved [$register getName]/D from [$old_next getName] to [$next getName]"
if {$use_spares} {
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Legalize the new cells with every other cell locked
if {!$use_spares} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
}

# Time the change with the wires estimated
read_scenes {estimate_parasitics -placement}
note [format "placed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay min_max -to [get_pins {u_regport.req_seen_q*/D}] -format full_clock_expanded \
  -digits 1 > [file join $results regport_placed.rpt]

# Route the changed nets again
global_route -start_incremental
set rerouted [destroy_changed_wires $before]
note "$rerouted nets to route again"
set congestion_file [file join $results 9_eco_congestion.rpt]
global_route -end_incremental -congestion_report_file $congestion_file
set overflow [report_overflow $congestion_file [file join $results 9_eco_regions.rpt]]
note "$overflow tracks of overflow after the incremental route"
set drc_report [file join $results 9_eco_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1 {*}$route_options
set violations [drc_count $drc_report]
note "$violations violations left by the router"

# Name the clamp enable as the power intent does
# Synthesis flattens u_vec_ctrl, so the net that it drives onto the clamps keeps no name. The
# enables of the clamp cells are traced back through buffers to the one net that drives them all,
# which takes the name of the top's RTL net clamp_pass.
set roots {}
foreach inst [$block getInsts] {
  if {![string match {u_clamp[4-7]/*} [$inst getName]] || ![string match AND* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while 1 {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [[$driver getMaster] isBlock]} {
      continue
    }
    dict set roots [$net getName] 1
  }
}
if {[dict size $roots] != 1} {
  error "regport: the clamp enables lead back to [dict size $roots] nets ([dict keys $roots]), expected one"
}
set enable [$block findNet [lindex [dict keys $roots] 0]]
if {[$block findNet clamp_pass] ne "NULL"} {
  error "regport: a net clamp_pass exists already"
}
note "renamed the clamp enable [$enable getName] to clamp_pass"
$enable rename clamp_pass

# List what the stage added, resized and moved
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    incr added
    lassign [$inst getLocation] x y
    puts $record [format "added %s %s at %.3f %.3f" $name [[$inst getMaster] getName] [um $x] [um $y]]
    continue
  }
  lassign [dict get $original $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts $record "resized $name from $master to [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts $record "moved $name"
  }
}
set removed 0
set fillers 0
dict for {name entry} $original {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  if {[lindex $entry 0] in $filler_cells} {
    incr fillers
  } else {
    incr removed
    puts $record "removed $name [lindex $entry 0]"
  }
}
note "$added cells added, $removed removed, $resized resized, $moved moved, $fillers fillers taken out for the final stage to place again"
if {$use_spares && $added + $removed + $resized + $moved > 0} {
  error "regport: a change in metal alone may not add, remove, resize or move a cell"
}
set antennas [check_antennas -report_file [file join $results 9_eco_antenna.rpt]]
note "$antennas antenna violations"
close $record

# Save before extraction, which drops the router's patches
save_stage 9_eco
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $results 9_eco.spef]
read_spef [file join $results 9_eco.spef]
rebudget_wakeup
report_trees 9_eco
report_stage 9_eco "$overflow, $violations violations"
report_interfaces [file join $results 9_eco_interfaces.rpt]
report_checks -path_delay min_max -to [get_pins {u_regport.req_seen_q*/D}] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $results 9_eco_req_seen.rpt]
