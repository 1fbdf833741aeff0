# Tile detailed route

source flow/tile/common.tcl
source flow/clock_report.tcl
load_scenes 6_groute

# Route only a layout whose timing is nearly met
estimate_parasitics -global_routing
set setup [worst_slack -max]
if {$setup < -$route_setup_limit} {
  error [format "route: setup misses by %.1f ps on the global routes, over the %s ps that routing may start from" [expr {-$setup}] $route_setup_limit]
}

# Route on the tracks
set reports $out_dir/reports
file mkdir $reports
set drc_report $reports/7_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set violations [drc_count $drc_report]
puts "route: $violations violations left by the router"
if {$violations > 0} {
  write_db $out_dir/7_route_failed.odb
  error "route: $violations violations in $drc_report, layout kept in 7_route_failed.odb"
}

# Check antennas, for which the kit's LEF gives no rules
set antennas [check_antennas -report_file $reports/7_route_antenna.rpt]
puts "route: $antennas antenna violations"

# Save before extraction, which drops the router's patches
save_stage 7_route

# Extract and time the routed layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/7_route.spef
read_spef $out_dir/7_route.spef
clock_report
report_stage 7_route
