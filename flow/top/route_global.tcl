# wiq_top global route after the trees

source [file join [file dirname [info script]] load.tcl]
source [file join $repo flow clock_report.tcl]
read_stage 6_cts
read_scenes {estimate_parasitics -placement}
stage_hook groute

# Route
set congestion_file [file join $results 7_groute_congestion.rpt]
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
estimate_parasitics -global_routing
rebudget_wakeup
report_stage 7_groute_first [report_overflow $congestion_file [file join $results 7_groute_first_regions.rpt]]

# Repair on the routes, then route the changed nets again
# Slew and load limits are left to the ECO stage. On global routes the repair buffers every
# net into or over the tiles for sharper edges, which took about 3,500 buffers and 20 to 40 ps of
# setup for one slew violation of 2 ps.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental -congestion_report_file $congestion_file
check_placement

# Report timing on the routes and the overflow by band
estimate_parasitics -global_routing
rebudget_wakeup
set overflow [report_overflow $congestion_file [file join $results 7_groute_regions.rpt]]
report_trees 7_groute
report_stage 7_groute $overflow
report_interfaces [file join $results 7_groute_interfaces.rpt]

save_stage 7_groute
