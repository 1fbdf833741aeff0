# wiq_top detailed route

source [file join [file dirname [info script]] load.tcl]
source [file join $repo flow clock_report.tcl]
read_stage 7_groute
read_scenes {estimate_parasitics -global_routing}
stage_hook route

# Route on the tracks
set drc_report [file join $results 8_route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1 {*}$route_options
set violations [drc_count $drc_report]
puts "route: $violations violations left by the router"

# Check antennas, for which the kit's LEF gives no rules
set antennas [check_antennas -report_file [file join $results 8_route_antenna.rpt]]
puts "route: $antennas antenna violations"

# Save before extraction, which drops the router's patches
save_stage 8_route

# Extract and time the routed layout
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $results 8_route.spef]
read_spef [file join $results 8_route.spef]
rebudget_wakeup
report_trees 8_route
report_stage 8_route "0, $violations violations"
report_interfaces [file join $results 8_route_interfaces.rpt]
