# wiq_top global route

# Read the placement and the constraints
source [file join [file dirname [info script]] load.tcl]
read_stage 4_place
read_constraints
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
set edges [list "south band" [expr {$band_rows * $row_height}] \
  "south row" [expr {($band_rows + $tile_rows) * $row_height}] \
  "middle band" [expr {(2 * $band_rows + $tile_rows) * $row_height}] \
  "vector row" [expr {(2 * $band_rows + 2 * $tile_rows) * $row_height}] \
  "north margin" 1e9]
set overflow [dict create]
foreach {name top} $edges {
  dict set overflow $name {0 0}
}
set report [open $congestion_file]
while {[gets $report line] >= 0} {
  if {[regexp {congestion:(\d+)} $line -> excess]} {
    continue
  }
  if {[regexp {bbox = \(\S+, (\S+)\) - \(\S+, (\S+)\)} $line -> low high] && [info exists excess]} {
    set middle [expr {($low + $high) / 2}]
    foreach {name top} $edges {
      if {$middle < $top} {
        lassign [dict get $overflow $name] cells total
        dict set overflow $name [list [incr cells] [incr total $excess]]
        break
      }
    }
    unset excess
  }
}
close $report
set summary [open [file join $results 5_groute_regions.rpt] w]
foreach {name top} $edges {
  lassign [dict get $overflow $name] cells total
  set line [format "%-14s %5d gcells over capacity, %5d tracks of overflow" $name $cells $total]
  puts $line
  puts $summary $line
}
close $summary

save_stage 5_groute
