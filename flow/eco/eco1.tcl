# wiq_top ECO 1 on the routed top of release 1.0

source [file join [file dirname [info script]] .. top load.tcl]
source [file join $repo flow clock_report.tcl]

set start_db [setting ECO_START_DB [file join $repo build top 10_final.odb]]
set cone_file [setting ECO_CONE [file join $results eco1_cone.tcl]]
set record [open [file join $results eco1_changes.txt] w]

proc note {line} {
  global record
  puts "eco1: $line"
  puts $record $line
}

# Load the frozen layout
read_timing_views
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
note "read [llength [$block getInsts]] instances from $start_db"

# Take the fillers out, so that the new cells find room
remove_fillers
set before [net_pins]
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Read the cone of the changed register
set channel [open $cone_file]
set cone [regsub -all -line {^#.*$} [read $channel] {}]
close $channel

# Create the nets of the cone
set added {}
foreach cell [dict get $cone cells] {
  dict for {pin net} [dict get $cell pins] {
    if {[dict exists $net new] && [$block findNet [dict get $net new]] eq "NULL"} {
      odb::dbNet_create $block [dict get $net new]
    }
  }
}

# Find the net that a cone entry names, with a tie cell for a constant
proc cone_net {entry owner} {
  global block db
  if {[dict exists $entry new]} {
    return [$block findNet [dict get $entry new]]
  }
  if {[dict exists $entry existing]} {
    set net [$block findNet [dict get $entry existing]]
    if {$net eq "NULL"} {
      error "eco1: no net [dict get $entry existing] in the layout"
    }
    return $net
  }
  set value [dict get $entry tie]
  set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set tie [odb::dbInst_create $block $master ${owner}_tie$value]
  set net [odb::dbNet_create $block ${owner}_tie${value}_net]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::added $tie
  return $net
}

# Add the cells of the cone
foreach cell [dict get $cone cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco1: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin entry} [dict get $cell pins] {
    [$inst findITerm $pin] connect [cone_net $entry [dict get $cell name]]
  }
  lappend added $inst
}
note "added [llength $added] cells"

# Move each changed register onto its new next state
set old_nets {}
foreach register [dict get $cone registers] {
  set inst [$block findInst [dict get $register name]]
  if {$inst eq "NULL"} {
    error "eco1: no register [dict get $register name]"
  }
  set iterm [$inst findITerm [dict get $register pin]]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [cone_net [dict get $register net] eco1]
  note "moved [dict get $register name]/[dict get $register pin] from [lindex $old_nets end] to [[$iterm getNet] getName]"
}

# Sweep the gates that the old next state leaves without a load
# Only logic is swept, from the old nets backwards: registers, blocks, kept cells and ports stay.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
note "removed [llength $removed] cells without a load"
foreach entry [lsort -index 0 $removed] {
  puts $record "removed [lindex $entry 0] [lindex $entry 1]"
}

# Start each new cell at the middle of the cells it connects to, nearest cells first
set pending $added
for {set round 0} {$round < 10 && [llength $pending]} {incr round} {
  set left {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" \
            && ![[$neighbour getMaster] isBlock]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending]} {
  error "eco1: [llength $pending] new cells have no placed neighbour"
}

# Legalize the new cells with every other cell locked
proc legalize_new {original} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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

legalize_new $original
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $record [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}

# Time the patched placement in every mode at both corners, with the wires estimated
read_scenes {estimate_parasitics -placement}
set setup [worst_slack -max]
set hold [worst_slack -min]
note [format "placed: setup %.1f ps, hold %.1f ps" $setup $hold]

# Repair the new cells alone
# Every cell and net of release 1.0 is held, so that only the cone's own cells are resized and
# only nets that reach them take buffers. The flags are cleared again before the save. The
# margin covers the estimate of the wires, which the extraction after routing replaces.
set eco_setup_margin 20
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_new $original
estimate_parasitics -placement
note [format "repaired: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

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

# List what the stage added, resized and moved
set final_added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    incr final_added
    lassign [$inst getLocation] x y
    puts $record [format "final %s %s at %.3f %.3f" $name [[$inst getMaster] getName] [um $x] [um $y]]
    continue
  }
  lassign [dict get $original $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts $record "resized $name from $master to [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne $location} {
    incr moved
    puts $record "moved $name"
  }
}
note "$final_added cells added, [llength $removed] removed, $resized resized, $moved moved"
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
report_checks -path_delay max -to [get_pins {u_group_alloc.cred_hold_q*/D}] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file join $results 9_eco_cred_hold.rpt]
