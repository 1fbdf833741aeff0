# Scan flop swap

# Replace each plain flop whose master matches from_pattern by its scan twin, named by
# regsub with to_template. The twin keeps the instance name, place and nets, and its SE
# pin joins the enable net. SI stays open until the chains are stitched.
proc scan_swap {enable from_pattern to_template {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Find the enable net
  set enable_term [$block findBTerm $enable]
  if {$enable_term eq "NULL"} {
    error "scan_swap: no port $enable"
  }
  set enable_net [$enable_term getNet]

  # Collect the flops first, since the loop below changes the instance list
  set flops {}
  set skipped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $from_pattern $master_name]} {
      continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set keep 1
        break
      }
    }
    if {$keep} {
      incr skipped
      continue
    }
    lappend flops $inst
  }

  # Swap each flop
  set count 0
  foreach inst $flops {
    set name [$inst getName]
    set old_master [$inst getMaster]
    set twin_name [regsub $from_pattern [$old_master getName] $to_template]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan_swap: no master $twin_name for $name"
    }

    # Note the nets of the old pins
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    # Build the twin under a temporary name, then take over the old name
    set new_inst [odb::dbInst_create $block $twin "${name}__scan"]
    dict for {pin net} $nets {
      set iterm [$new_inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan_swap: $twin_name has no pin $pin"
      }
      $iterm connect $net
    }
    [$new_inst findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $new_inst setOrient $orient
      $new_inst setLocation {*}$location
      $new_inst setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
    $new_inst rename $name
    incr count
  }

  # Check that no other register is left without a scan input
  set plain {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] findMTerm SI] ne "NULL"} {
      continue
    }
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain "$name ([[$inst getMaster] getName])"
    }
  }
  puts "scan_swap: $count flops swapped, $skipped excluded"
  if {[llength $plain]} {
    error "scan_swap: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
  }
  return $count
}
