# Scan chain stitching

proc scan_stitch_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_stitch_port {block port_name} {
  set term [$block findBTerm $port_name]
  if {$term eq "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  return $term
}

# Position in a walk where a flop lengthens it least
proc scan_stitch_cheapest {walk inst} {
  lassign [scan_stitch_center $inst] x y
  set best_cost ""
  set best_index 0
  for {set index 0} {$index <= [llength $walk]} {incr index} {
    set cost 0
    if {$index > 0} {
      lassign [scan_stitch_center [lindex $walk [expr {$index - 1}]]] ax ay
      incr cost [expr {abs($ax - $x) + abs($ay - $y)}]
    }
    if {$index < [llength $walk]} {
      lassign [scan_stitch_center [lindex $walk $index]] bx by
      incr cost [expr {abs($bx - $x) + abs($by - $y)}]
    }
    if {$index > 0 && $index < [llength $walk]} {
      incr cost [expr {-abs($bx - $ax) - abs($by - $ay)}]
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_index $index
    }
  }
  return $best_index
}

# Stitch placed scan flops into chains by location. ports lists one {scan_in scan_out}
# pair per chain, and flops the instance names to share among them. The flops are cut
# into stripes of equal count from west to east, one per chain, and each stripe is walked
# in columns, down and up by turns, so that a chain ends on the edge where it began.
# spares, a dict from a scan_in port to spare flops, adds each of those flops to that port's
# chain where it lengthens the walk least, after the stripes are cut from the other flops.
# Returns the chains as lists of instance names.
proc scan_stitch {ports flops {columns 4} {spares {}}} {
  set block [ord::get_db_block]
  set chain_count [llength $ports]
  if {$chain_count == 0 || [llength $flops] < $chain_count} {
    error "scan_stitch: [llength $flops] flops for $chain_count chains"
  }

  # Find the flops and where they stand
  set places {}
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_stitch: no instance $name"
    }
    if {[$inst findITerm SI] eq "NULL"} {
      error "scan_stitch: $name ([[$inst getMaster] getName]) has no SI pin"
    }
    if {![$inst isPlaced]} {
      error "scan_stitch: $name is not placed"
    }
    lassign [scan_stitch_center $inst] x y
    lappend places [list $inst $x $y]
  }

  # Give each chain a stripe, in the order of its scan_in pin from west to east
  set order {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [scan_stitch_port $block [lindex $ports $chain 0]]
    lassign [$term getFirstPinLocation] found x y
    lappend order [list $chain [expr {$found ? $x : 0}]]
  }
  set order [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $order]] { lindex $item 0 }]

  # Cut the flops into stripes and walk each stripe in columns
  set places [lsort -integer -index 1 $places]
  set total [llength $places]
  set chains [lrepeat $chain_count {}]
  for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set first [expr {$stripe * $total / $chain_count}]
    set last [expr {($stripe + 1) * $total / $chain_count - 1}]
    set members [lrange $places $first $last]
    set size [llength $members]
    set walk {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $members [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      if {$column % 2 == 0} {
        set part [lsort -integer -decreasing -index 2 $part]
      } else {
        set part [lsort -integer -increasing -index 2 $part]
      }
      lappend walk {*}[lmap item $part { lindex $item 0 }]
    }
    lset chains [lindex $order $stripe] $walk
  }

  # Add the spare flops, each where it lengthens its chain least
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_name [lindex $ports $chain 0]
    if {![dict exists $spares $in_name]} {
      continue
    }
    set walk [lindex $chains $chain]
    foreach name [dict get $spares $in_name] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL" || ![$inst isPlaced]} {
        error "scan_stitch: spare $name is not a placed scan flop"
      }
      set walk [linsert $walk [scan_stitch_cheapest $walk $inst] $inst]
    }
    lset chains $chain $walk
  }

  # Connect each chain from its scan_in port through SI and QN to its scan_out port
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set result {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $ports $chain] in_name out_name
    set walk [lindex $chains $chain]

    set in_term [scan_stitch_port $block $in_name]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $in_name]
      $in_term connect $net
    }
    set length 0
    set previous ""
    foreach inst $walk {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
        [$inst findITerm QN] connect $net
      }
      if {$previous ne ""} {
        lassign [scan_stitch_center $previous] x0 y0
        lassign [scan_stitch_center $inst] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $inst
    }

    # Move scan_out off its tie onto the last QN, and drop a tie that is left driving nothing
    set out_term [scan_stitch_port $block $out_name]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          if {[string match CORE_TIE* [[$driver getMaster] getType]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old_net
      }
    }

    puts [format "scan_stitch: chain %d %s -> %s, %d flops, %.0f um" \
      $chain $in_name $out_name [llength $walk] [expr {double($length) / $dbu}]]
    lappend result [lmap inst $walk { $inst getName }]
  }
  return $result
}
