# Tile abstract and timing views

source flow/tile/common.tcl

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set views_dir $out_dir/views
file mkdir $views_dir

# Copy the constraints without set_driving_cell, since the model would count the
# driver of the clock port into every arc. The top gives its own drivers.
set constraints [file dirname $sdc_func]
set views_constraints $views_dir/constraints
file mkdir $views_constraints
foreach file [glob -directory $constraints *.sdc] {
  set source [open $file]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set target [open $views_constraints/[file tail $file] w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $target $line
    }
  }
  close $target
}
set views_sdc $views_constraints/[file tail $sdc_func]

# Load the stage with this corner alone, with the port budgets counted from the tree once it is built
set tree_stages {5_cts 6_groute 7_route 8_eco 9_final}
if {$stage in $tree_stages} {
  set ::clock_tree_built 1
}
load_stage $stage $corner $views_sdc
if {$stage in $tree_stages} {
  set_propagated_clock [all_clocks]
}

# Write the abstract once, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# Write the timing model of a placed stage
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set placed [$inst isPlaced]
    break
  }
}
set parasitics $out_dir/$stage.spef
if {[file exists $parasitics]} {
  read_spef $parasitics
}
if {$placed} {
  if {![file exists $parasitics]} {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
} else {
  puts "views: $stage is not placed, so no timing model for $corner"
}
