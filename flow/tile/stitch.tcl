# Tile scan stitching

source flow/tile/common.tcl
source flow/common/scan_stitch.tcl
load_stage 2_place ss $sdc_func

# Stitch every scan flop. Spare flops join the chains that their table gives, after the
# stripes are cut from the others.
set spares [dict create]
if {$spare_table ne ""} {
  source flow/common/spares.tcl
  dict for {chain names} [spares_flops $spare_table] {
    dict set spares "scan_in\[$chain\]" $names
  }
}
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend flops [$inst getName]
  }
}
scan_stitch $scan_chains $flops 4 $spares

# Place clock, reset and scan ports again, now that the chains give the scan ports their loads.
# Pins taken from an earlier release stay where they are.
set free {}
foreach term [[ord::get_db_block] getBTerms] {
  set matched 0
  foreach pattern $pin_free_ports {
    if {[string match $pattern [$term getName]]} {
      set matched 1
    }
  }
  if {$matched} {
    lappend free [$term getName]
  } else {
    foreach pin [$term getBPins] {
      $pin setPlacementStatus FIRM
    }
  }
}
if {$pin_positions eq ""} {
  set_io_pin_constraint -pin_names $free -region $pin_edge:*
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_min_distance_tracks -min_distance_in_tracks -corner_avoidance $pin_corner_avoidance
}

# Buffer scan_en as an ordinary net, since case analysis would leave its loads on the port
set enable_port [get_ports $scan_enable]
unset_case_analysis $enable_port
set_dont_use $slvt_cells
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 $enable_port

# Place again around the new cells
global_placement -incremental -timing_driven -density [expr {[utilization] + $place_density_margin}]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement -max_displacement $detail_max_displacement

# Repair setup with SLVT allowed
unset_dont_use $slvt_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement

# Hold SLVT to its share of the cells
lassign [slvt_share] slvt cells
if {$slvt > $slvt_share_max * $cells} {
  error "stitch: $slvt of $cells cells are SLVT, over [expr {round(100 * $slvt_share_max)}]%"
}

estimate_parasitics -placement
report_stage 3_stitched
save_stage 3_stitched
