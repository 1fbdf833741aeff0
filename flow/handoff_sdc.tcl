# Hand-off constraints of one mode

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)

# Load the final layout at the slow corner
if {$level eq "tile"} {
  source flow/tile/common.tcl
  read_libraries ss
  read_db $out_dir/9_final.odb
} else {
  source flow/top/load.tcl
  foreach lib [corner_libs ss] {
    read_liberty $lib
  }
  read_db [file join $results 10_final.odb]
}
read_spef $::env(HANDOFF_SPEF)

# Read the mode with the tree built
# Each port budget then takes the register nearest the mean clock arrival as its reference pin,
# as at sign-off's slow corner, and the file written below holds that pin by name.
set ::clock_tree_built 1
set mode_file wiq_${level}_$mode.sdc
if {[info exists ::env(WIQ_GRADE)] && $::env(WIQ_GRADE) ne "" && $mode ne "shift"} {
  set mode_file wiq_${level}_${mode}_$::env(WIQ_GRADE).sdc
}
read_sdc [file join $::env(HANDOFF_CONSTRAINTS) $mode_file]
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
file mkdir [file dirname $output]
write_sdc -no_timestamp -digits 6 $output

# State the units at the head of the file
# write_sdc leaves them out and writes in the libraries' ps and fF, which a reader whose
# libraries use ns would take as its own. The mode's SDC has checked them already.
set channel [open $output]
set text [read $channel]
close $channel
set channel [open $output w]
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
puts "handoff_sdc: wrote $output"
