# wiq_top floorplan

source [file join [file dirname [info script]] load.tcl]

# Read the kit, the tile and the netlist
read_lefs
read_timing_views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Stack the outline from the bands and tile rows
set column_pitch [expr {$tile_sites + $channel_sites}]
set die_sites [expr {2 * $margin_sites + 4 * $tile_sites + 3 * $channel_sites}]
set die_rows [expr {2 * $band_rows + 2 * $tile_rows + $north_margin_rows}]
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $tracks_file
puts [format "die %.3f x %.3f um (%d sites x %d rows)" $die_width $die_height $die_sites $die_rows]

# Place the tiles
set south_first_row $band_rows
set vector_first_row [expr {2 * $band_rows + $tile_rows}]
set south_y [expr {$south_first_row * $row_height}]
set vector_y [expr {$vector_first_row * $row_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {($margin_sites + $column * $column_pitch) * $site_width}]
  place_macro -macro_name u_tile$column -location [list $x $south_y] -orientation R0 -exact
  place_macro -macro_name u_tile[expr {$column + 4}] -location [list $x $vector_y] -orientation MX -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Keep rows in the two bands and the south row's channels only
# Leave two rows empty along the south edge and next to each tile edge. The grid drops the
# VSS straps of a rail that lies on the die edge, and rails next to a tile would lie in the
# tile's obstruction. Pairs keep every outer rail on VSS.
set row_dbu [dbu $row_height]
set site_dbu [dbu $site_width]
set site_master [[lindex [$block getRows] 0] getSite]
set south_last_row [expr {$south_first_row + $tile_rows - 1}]
set empty_rows [list 0 1 \
  [expr {$south_first_row - 2}] [expr {$south_first_row - 1}] \
  [expr {$south_last_row + 1}] [expr {$south_last_row + 2}] \
  [expr {$vector_first_row - 2}] [expr {$vector_first_row - 1}]]
set south_rows {}
foreach row [$block getRows] {
  set index [expr {[lindex [$row getOrigin] 1] / $row_dbu}]
  if {$index >= $south_first_row && $index <= $south_last_row} {
    lappend south_rows [list $index [$row getOrient]]
    odb::dbRow_destroy $row
  } elseif {$index >= $vector_first_row || $index in $empty_rows} {
    odb::dbRow_destroy $row
  }
}

# Start and end the channel rows one site clear of the tiles. A rail that ends at a tile edge
# runs half its width into the tile's M1 and M2 obstruction, which the router counts as a short.
foreach entry $south_rows {
  lassign $entry index orient
  for {set channel 0} {$channel < 3} {incr channel} {
    set x [expr {($margin_sites + $tile_sites + $channel * $column_pitch + 1) * $site_dbu}]
    odb::dbRow_create $block ROW_${index}_CHANNEL_$channel $site_master $x [expr {$index * $row_dbu}] \
      $orient HORIZONTAL [expr {$channel_sites - 2}] $site_dbu
  }
}
puts "rows: [llength [$block getRows]]"

# Block the vector row's channels and margins
set vector_y_dbu [expr {$vector_first_row * $row_dbu}]
set top_dbu [expr {$die_rows * $row_dbu}]
set gaps [list [list 0 $margin_sites]]
for {set channel 0} {$channel < 3} {incr channel} {
  set left [expr {$margin_sites + $tile_sites + $channel * $column_pitch}]
  lappend gaps [list $left [expr {$left + $channel_sites}]]
}
lappend gaps [list [expr {$die_sites - $margin_sites}] $die_sites]
foreach gap $gaps {
  lassign $gap left right
  odb::dbBlockage_create $block [expr {$left * $site_dbu}] $vector_y_dbu [expr {$right * $site_dbu}] $top_dbu
}

# Keep wires below M7 out of the north margin. Only M7 crosses the vector tiles, so the
# north pins must drop straight down on it, and the margin's few tracks would overflow with
# jogs toward the middle band.
set margin_bottom [expr {($die_rows - $north_margin_rows) * $row_dbu}]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 $margin_bottom [expr {$die_sites * $site_dbu}] $top_dbu
}

# Make the PD_VEC region over the vector row
set region [odb::dbRegion_create $block PD_VEC]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region 0 $vector_y_dbu [expr {$die_sites * $site_dbu}] $top_dbu
set domain [odb::dbGroup_create $region PD_VEC]
for {set bank 4} {$bank < 8} {incr bank} {
  $domain addInst [$block findInst u_tile$bank]
}

# Insert taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x 0 -halo_width_y 0

# Swap the top's flops for scan flops, leaving the synchronizers on kit flops. The tiles are
# listed too, because their timing views count as registers in the swap's final check.
source [file join $repo flow common scan_swap.tcl]
scan_swap scan_en {^DFFHQN(x[0-9])_ASAP7_75t_(L|SL)$} {SDFH\1_ASAP7_75t_\2} {*_sync/u_stage* u_tile*}

save_stage 1_floorplan
