# Spare cell groups

# Cells of a group in the order of its run, with the tie of each input pin. The list matches
# scripts/spares.py, which the spare check reads.
set spare_group_cells {
  {tielo TIELOx1 {}}
  {inv0 INVx2 {A lo}}
  {inv1 INVx2 {A lo}}
  {nand0 NAND2x1 {A hi B hi}}
  {nand1 NAND2x1 {A hi B hi}}
  {nor0 NOR2x1 {A lo B lo}}
  {nor1 NOR2x1 {A lo B lo}}
  {aoi22 AOI22x1 {A1 lo A2 lo B1 lo B2 lo}}
  {oai21 OAI21x1 {A1 hi A2 hi B hi}}
  {ao22 AO22x1 {A1 lo A2 lo B1 lo B2 lo}}
  {xnor XNOR2x1 {A lo B lo}}
  {buf BUFx2 {A lo}}
  {ff0 SDFHx1 {D lo}}
  {ff1 SDFHx1 {D lo}}
  {tiehi TIEHIx1 {}}
}

# Read a table of sites: a list of {group clock chain x y} with x and y in um
proc spares_read_table {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set groups {}
  set header 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line ,]
    if {!$header} {
      if {[lrange $fields 0 4] ne {group clock chain x y}} {
        error "spares: $path does not start with the columns group,clock,chain,x,y"
      }
      set header 1
      continue
    }
    lassign $fields group clock chain x y
    if {![string is double -strict $x] || ![string is double -strict $y] || ![string is integer -strict $chain]} {
      error "spares: cannot read the line '$line' of $path"
    }
    lappend groups [list $group $clock $chain $x $y]
  }
  if {[llength $groups] == 0} {
    error "spares: $path lists no group"
  }
  return $groups
}

proc spares_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc spares_port_net {block port} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "spares: no net on the port $port"
  }
  return [$term getNet]
}

# Create, connect and place the groups of a table
# Each run is placed FIRM, which DEF writes as FIXED, since the router takes no FIXED status. Gate
# inputs go to the group's ties and gate outputs stay open, and the gates, ties and tie nets are
# dont_touch. The flops get D on the group's TIELO, CLK on the clock port's net, which the tree
# builder buffers, and SE on the scan enable, and are left free of dont_touch, because OpenDB
# refuses to connect a pin of a dont_touch instance and the stitcher, the tree builder and hold
# repair must reach them.
proc spares_insert {table vt scan_enable} {
  global spare_group_cells
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set flops [dict create]
  set cells 0
  set area 0
  foreach entry [spares_read_table $table] {
    lassign $entry group clock chain x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]

    # The row that holds the run
    set found ""
    foreach row [$block getRows] {
      lassign [$row getOrigin] row_x row_y
      set box [$row getBBox]
      if {$row_y == $y && $x >= [$box xMin] && $x < [$box xMax]} {
        set found $row
        break
      }
    }
    if {$found eq ""} {
      error "spares: no row at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) for group $group"
    }
    set site [[$found getSite] getWidth]
    if {($x - [lindex [$found getOrigin] 0]) % $site != 0} {
      error "spares: group $group does not start on a site"
    }
    set orient [$found getOrient]

    set lo [spares_net $block spare_${group}_lo]
    set hi [spares_net $block spare_${group}_hi]
    set clock_net [spares_port_net $block $clock]
    set enable_net [spares_port_net $block $scan_enable]
    set left $x
    set made {}
    foreach cell $spare_group_cells {
      lassign $cell suffix kind ties
      set master [$db findMaster ${kind}$vt]
      if {$master eq "NULL"} {
        error "spares: no cell ${kind}$vt"
      }
      set name spare_${group}_$suffix
      if {[$block findInst $name] ne "NULL"} {
        error "spares: $name exists already"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      set left [expr {$left + [$master getWidth]}]
      foreach {pin tie} $ties {
        [$inst findITerm $pin] connect [expr {$tie eq "lo" ? $lo : $hi}]
      }
      switch $kind {
        TIELOx1 { [$inst findITerm L] connect $lo }
        TIEHIx1 { [$inst findITerm H] connect $hi }
        SDFHx1 {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $enable_net
          dict lappend flops $chain $name
        }
      }
      lappend made $inst
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    # Everything but the flops is left alone by repair, sizing and buffering
    foreach inst $made {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $lo setDoNotTouch 1
    $hi setDoNotTouch 1
  }
  global_connect
  puts [format "spares: %d groups, %d cells, %.2f um2 from %s" [llength [spares_read_table $table]] $cells $area $table]
  return $flops
}

# Spare flops of the design, by chain number, as the table gives them
proc spares_flops {table} {
  set flops [dict create]
  foreach entry [spares_read_table $table] {
    lassign $entry group clock chain
    dict lappend flops $chain spare_${group}_ff0 spare_${group}_ff1
  }
  return $flops
}

# Find the scan input that a net feeds, directly or through buffers
proc spares_follow {net} {
  set nets [list $net]
  set found {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list $current $inst]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] > 1} {
    error "spares: net [$net getName] feeds [llength $found] scan inputs"
  }
  if {[llength $found] == 0} {
    return [list $net ""]
  }
  return [lindex $found 0]
}

# Walk a stitched chain from its scan_in port, through port buffers, to its last flop
proc spares_chain {in_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_name] getNet]
  set walk {}
  while 1 {
    lassign [spares_follow $net] net next
    if {$next eq ""} {
      break
    }
    if {[llength $walk] > 100000} {
      error "spares: the chain from $in_name does not end"
    }
    lappend walk $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $walk] == 0} {
    error "spares: no flop on the chain from $in_name"
  }
  return $walk
}

# Splice spare flops into a stitched chain, each where it lengthens the chain least
proc spares_splice {in_name out_name names} {
  set block [ord::get_db_block]
  foreach name $names {
    set spare [$block findInst $name]
    if {$spare eq "NULL"} {
      error "spares: no flop $name"
    }
    set walk [spares_chain $in_name]
    set best_index [scan_stitch_cheapest $walk $spare]

    # Take the link's feed onto the spare's SI, and drive the link's far end from its QN
    set spare_net [odb::dbNet_create $block "${name}__scan_q"]
    if {$best_index < [llength $walk]} {
      set far [[lindex $walk $best_index] findITerm SI]
      set feed [$far getNet]
      $far disconnect
      $far connect $spare_net
    } else {
      set far [$block findBTerm $out_name]
      set feed [$far getNet]
      $far disconnect
      $far connect $spare_net
    }
    [$spare findITerm SI] disconnect
    [$spare findITerm SI] connect $feed
    [$spare findITerm QN] connect $spare_net
  }
  puts "spares: chain $in_name -> $out_name, [llength [spares_chain $in_name]] flops with [llength $names] spares"
}
