# wiq_top layout settings

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design
set design wiq_top
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set results [file normalize [setting TOP_RESULTS [file join $repo build top]]]
set netlist [setting TOP_NETLIST [file join $repo build synth wiq_top synth.v]]
set sdc_func [file join $repo constraints wiq_top_func.sdc]
set tile_views [setting TILE_VIEWS [file join $repo build tile views]]
set tile_lef [setting TILE_LEF [file join $tile_views wiq_tile.lef]]
set tile_lib [file join $tile_views wiq_tile_ss.lib]
set threads 4

# Options and settings of the router's own, from its hook file. Without one the flow keeps to
# OpenROAD.
set stack_connect_options {}
set place_options {}
proc stage_hook {stage} {}
set hooks [setting TOP_HOOKS ""]
if {$hooks ne ""} {
  source $hooks
}

# Kit
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set vt_list {L SL}
set cell_lefs [lmap vt $vt_list { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set slow_libs {}
foreach vt $vt_list {
  foreach family {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob [file join $platform lib NLDM asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib.gz]]
  }
  lappend slow_libs [file join $platform lib NLDM asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Floorplan, in sites (0.054 um) and rows (0.27 um)
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tile_sites 1334
set tile_rows 268
set band_rows 44
set channel_sites 185
set margin_sites 36
set north_margin_rows 2
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tracks_file [file join $platform openRoad make_tracks.tcl]

# Pins
# North pins lie over the vector tiles, where M7 is the only free signal layer
set pin_layer_vertical M7
set pin_layer_horizontal M4
set pin_spacing_tracks 2
set wakeup_pin_span 32.0
set hold_pin_span 4.0

# Power grid
set supply_top VDD
set supply_vec VDD_VEC
set ground VSS
set rail_width 0.018
# The M7 offset keeps every strap 0.24 um clear of the tile edges
set strap(M7) {width 0.544 pitch 21.6 offset 2.46}
set strap(M8) {width 1.6 pitch 8.0 offset 1.0}
set strap(M9) {width 1.6 pitch 8.0 offset 2.0}

# Placement
set wakeup_tile_budget 662
set wakeup_top_share 250
set place_density 0.45
set place_route_target 0.85
set age_bits_south 70
set band_repeater BUFx4f_ASAP7_75t_L
set port_buffer BUFx4f_ASAP7_75t_L

# Global route
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25

# Layout checks
set channel_width_max 12.0
set clamp_distance_max 3.0
