# Top level options of laypnr

# Keep the metal of the M2 to M7 supply stacks at minimum width between the two layers
set stack_connect_options {-min_width_layers {M3 M4 M5 M6}}

# Draw the placement from the seed given. Seed 2 is the draw that the run record settles on.
set place_options [list -random_seed [setting TOP_PLACE_SEED 2]]

# Keep a buffer of its own at every port through all repairs
proc stage_hook {stage} {
  if {$stage eq "place"} {
    set_opt_config -keep_port_buffers 1
  }
}

# Bound the skew of the trees, which laypnr would otherwise spend on timing
set cts_options {-max_skew 25}
