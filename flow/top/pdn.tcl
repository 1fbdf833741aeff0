# wiq_top power grid

source [file join [file dirname [info script]] load.tcl]
read_stage 1_floorplan
set block [ord::get_db_block]

# Connect supply pins
add_global_connection -net $supply_top -inst_pattern {^(?!u_tile[4-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net $supply_vec -inst_pattern {^u_tile[4-7]$} -pin_pattern {^VDD$} -power
global_connect

# Domains
set_voltage_domain -name CORE -power $supply_top -ground $ground
set_voltage_domain -region PD_VEC -power $supply_vec -ground $ground

# Draw rails and straps in each domain
foreach {grid domain} {core CORE vector PD_VEC} {
  define_pdn_grid -name $grid -voltage_domains $domain -pins {M9}
  if {$grid eq "core"} {
    add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
  }
  foreach layer {M7 M8 M9} {
    set values $strap($layer)
    set width [dict get $values width]
    set pitch [dict get $values pitch]
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
      -spacing [expr {$pitch / 2 - $width}] -offset [dict get $values offset] -extend_to_boundary
  }
  # V6 cuts need 45 nm between them. Full pads in the M2 to M7 stacks under every M7 strap take
  # about a fifth of a band's horizontal tracks, so the router's hook file may keep them narrow.
  if {$grid eq "core"} {
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M7} -cut_pitch 0.078 {*}$stack_connect_options
  }
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Join the tiles' M6 straps from M7
foreach {grid domain tiles} {south_tiles CORE {^u_tile[0-3]$} vector_tiles PD_VEC {^u_tile[4-7]$}} {
  define_pdn_grid -name $grid -macro -instances $tiles -voltage_domains $domain -grid_over_boundary
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# Join VSS across the domain boundary on M7 and M9
# The grid leaves a gap between the domains on every net. VDD and VDD_VEC must stay apart
# there, but VSS has to be one net in metal, so each VSS strap of the vector row is drawn
# down to overlap the strap below it.
set boundary [dbu [expr {(2 * $band_rows + $tile_rows) * $row_height}]]
set vss [$block findNet $ground]
set bridges {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    set layer [$box getTechLayer]
    if {[$layer getName] ni {M7 M9} || [$box yMin] < $boundary || [$box yMin] > $boundary + [dbu 2.0]} {
      continue
    }
    lappend bridges [list $layer [$box xMin] [$box xMax] [$box yMin]]
  }
}
set bridge_wire [odb::dbSWire_create $vss ROUTED]
foreach bridge $bridges {
  lassign $bridge layer left right top
  odb::dbSBox_create $bridge_wire $layer $left [expr {$boundary - [dbu 2.0]}] $right [expr {$top + [dbu 0.5]}] STRIPE
}
puts "VSS bridges across the boundary: [llength $bridges]"

# Check that each supply is one piece
foreach net [list $supply_top $supply_vec $ground] {
  check_power_grid -net $net
}

# Write the bumps' feed points on the M9 straps
source [file join [file dirname [info script]] bumps.tcl]

save_stage 2_pdn
