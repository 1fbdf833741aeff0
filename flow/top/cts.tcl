# wiq_top clock trees

source [file join [file dirname [info script]] load.tcl]
source [file join $repo flow clock_report.tcl]
read_stage 5_groute
read_constraints
apply_settings
stage_hook cts

# Build the trees of clk and reg_clk
# clk reaches the top's flops, tiles 0 to 3 and the four row clock gates of tiles 4 to 7. The
# tiles' views give their own insertion delay, so the tree clocks each tile pin that much
# ahead of the top's flops.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cts_options {*}$cts_clustering

# Count the port budgets from the tree, in every mode at both corners
read_scenes {estimate_parasitics -placement}
file delete [file join $results summary.txt]
report_trees 6_cts_built
report_stage 6_cts_built

# Repair setup, then hold with a margin for the final tile views
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement

estimate_parasitics -placement
report_trees 6_cts
report_stage 6_cts
report_interfaces [file join $results 6_cts_interfaces.rpt]

global_connect
save_stage 6_cts
