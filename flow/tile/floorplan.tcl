# Tile floorplan

source flow/tile/common.tcl
set_thread_count $threads

# Read the kit and the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries ss
read_verilog $netlist
link_design $design
read_sdc $sdc_func

# Make the outline on the placement grid, die and core alike
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -site $site -die_area $outline -core_area $outline
source $tracks_script
apply_settings
set rows [llength [[ord::get_db_block] getRows]]
if {$rows != $core_rows} {
  error "floorplan: $rows rows, expected $core_rows"
}

# Swap the flops for their scan twins
source flow/common/scan_swap.tcl
scan_swap $scan_enable $scan_flop_from $scan_flop_to $scan_exclude

# Insert the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Build the grid, then place the pins clear of its straps
source flow/tile/power_grid.tcl
source flow/tile/pins.tcl

report_stage 1_floorplan
save_stage 1_floorplan
