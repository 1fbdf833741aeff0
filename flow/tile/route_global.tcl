# Tile global route after the tree

source flow/tile/common.tcl
source flow/clock_report.tcl
load_scenes 5_cts

# Route and report congestion
set reports $out_dir/reports
file mkdir $reports
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/congestion_6_groute.rpt -verbose

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
clock_report
report_stage 6_groute
save_stage 6_groute
