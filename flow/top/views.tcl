# wiq_top abstract and timing views

source [file join [file dirname [info script]] load.tcl]
set corner [setting VIEW_CORNER ss]
set views [file join $results views]
file mkdir $views

# Copy the mission constraints without set_driving_cell, since the model would count the
# driver of the clock port into every arc. The core gives its own drivers.
set constraints [file join $views constraints]
file mkdir $constraints
foreach file [glob -directory $sdc_dir wiq_top_*.sdc] {
  set source [open $file]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set target [open [file join $constraints [file tail $file]] w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $target $line
    }
  }
  close $target
}

# Load the final layout with this corner alone
set ::clock_tree_built 1
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db [file join $results 10_final.odb]
read_spef [file join $results 10_final.spef]
read_sdc [file join $constraints [file tail $sdc_func]]
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]

# Write the abstract once, from the slow session, with every layer in use blocked whole. Its
# pins are cut out of the obstructions afterwards, since the blocked abstract covers them and
# the default one leaves gaps over metal that is there.
if {$corner eq [lindex $scene_corners 0]} {
  write_abstract_lef -bloat_occupied_layers [file join $views ${design}_blocked.lef]
  puts "views: wrote ${design}_blocked.lef"
}

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
puts "views: wrote ${design}_$corner.lib"
