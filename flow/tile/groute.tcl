# Tile global route

source flow/tile/common.tcl
load_stage 3_stitched ss $sdc_func

# Route and report congestion
set reports $out_dir/reports
file mkdir $reports
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 4_groute
save_stage 4_groute
