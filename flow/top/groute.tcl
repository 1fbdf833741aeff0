# wiq_top global route

# Read the placement and the constraints
source [file join [file dirname [info script]] load.tcl]
read_stage 4_place
read_constraints
clock_tiles_ahead
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route
set congestion_file [file join $results 5_groute_congestion.rpt]
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
estimate_parasitics -global_routing

# Report timing on the routes
puts "== global route"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > [file join $results 5_groute_setup.rpt]
report_interfaces [file join $results 5_groute_interfaces.rpt]

# Sum the overflow of each band and row of the floorplan
report_overflow $congestion_file [file join $results 5_groute_regions.rpt]

save_stage 5_groute
