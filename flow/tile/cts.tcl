# Tile clock tree

source flow/tile/common.tcl
source flow/clock_report.tcl
load_stage 4_groute ss $sdc_func

# Store the router's own repair settings in the design
if {[llength $opt_config]} {
  set_opt_config {*}$opt_config
}

# Buffer the ports, so that no pin meets logic straight
buffer_ports -inputs -outputs
detailed_placement -max_displacement $detail_max_displacement

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cts_options {*}$cts_clustering

# Count the port budgets from the tree, in both modes and at every corner
time_scenes
estimate_parasitics -placement
clock_report

# Repair setup, then hold with a margin for the top's flat timing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement

estimate_parasitics -placement
clock_report
report_stage 5_cts
save_stage 5_cts
