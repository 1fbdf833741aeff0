# Tile placement

source flow/tile/common.tcl
load_stage 1_floorplan ss $sdc_func

# Leave SLVT to setup repair after stitching
set_dont_use $slvt_cells

# Keep the output registers next to their pins
# The top times the issue path from these pins, so a register left in the middle of the tile would add its wire to it.
# The placer treats the region as a fence, so the band holds these registers and the taps alone.
if {$output_band_depth > 0} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  foreach term [$block getBTerms] {
    foreach pattern $output_band_ports {
      if {[string match $pattern [$term getName]]} {
        lassign [$term getFirstPinLocation] found x y
        lappend xs $x
      }
    }
  }
  set top [[$block getDieArea] yMax]
  set region [odb::dbRegion_create $block output_registers]
  odb::dbBox_create $region [tcl::mathfunc::min {*}$xs] [expr {$top - round($output_band_depth * $dbu)}] \
    [tcl::mathfunc::max {*}$xs] $top
  $region setRegionType INCLUSIVE
  foreach inst [$block getInsts] {
    foreach pattern $output_band_cells {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
      }
    }
  }
}

# Place for timing, with the density just above what the cells need
global_placement -timing_driven -density [expr {[utilization] + $place_density_margin}]

# Repair slew, load and long wires
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Spare groups on the sites of their table, placed fixed, for a release that carries them
if {$spare_table ne ""} {
  source flow/common/spares.tcl
  spares_insert $spare_table $spare_vt $scan_enable
}

# Legalize
detailed_placement -max_displacement $detail_max_displacement
check_placement

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
