# Tile power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Define the grid with its pins on the top straps
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer

# Add rails on M1 and M2
foreach layer {M1 M2} {
  add_pdn_stripe -grid tile -layer $layer -width $rail_width -pitch $rail_pitch -offset 0 -followpins
}

# Add straps on M5 and M6
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid tile -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Connect the layers
# The LEF's 34 nm V5 spacing meets the deck, so M5 to M6 needs no cut pitch. V6 does (45 nm), where the top joins from M7.
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# Keep the supply pins on the top straps alone
# pdngen also makes pins of the rail ends at the side edges, which the top does not join.
foreach supply {VDD VSS} {
  set term [[ord::get_db_block] findBTerm $supply]
  set kept {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  foreach shape $kept {
    odb::dbBox_create $pin {*}$shape
  }
  $pin setPlacementStatus FIRM
}
