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
set cts_options {}
set cts_clustering {}
set route_options {}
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
# The taps come from the RVT library, as the tile's do
lappend cell_lefs [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
proc kit_libs {corner} {
  global platform vt_list
  set tag [string toupper $corner]
  set files {}
  foreach vt $vt_list {
    foreach family {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob [file join $platform lib NLDM asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_*.lib.gz]]
    }
    lappend files [file join $platform lib NLDM asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
  }
  return $files
}
set slow_libs [kit_libs ss]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Floorplan, in sites (0.054 um) and rows (0.27 um)
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tile_sites 1334
set tile_rows 268
set band_rows 44
# The channels are an even number of sites, so that every tile origin falls on a multiple of
# 0.108 um and the tiles' M3 pins on the top's M3 tracks (0.036 um). At 185 sites the tiles of
# columns 1 and 3 stood half a track off, and the router found no access to their pins.
set channel_sites 186
set margin_sites 36
set north_margin_rows 2
# The top's taps are the kind that the tiles use, so that a check which finds taps by their cell
# names in the layout sees those inside the tiles too. With the LVT tap, the 1,072 n-wells of
# the eight tiles read as untapped at the top.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tracks_file [file join $platform openRoad make_tracks.tcl]

# Pins
# North pins lie over the vector tiles, where M7 is the only free signal layer
set pin_layer_vertical M7
set pin_layer_horizontal M4
set pin_spacing_tracks 2
set wakeup_pin_span 32.0
set hold_pin_span 4.0
set pin_positions ""

# Power grid
set supply_top VDD
set supply_vec VDD_VEC
set ground VSS
set rail_width 0.018
# The M7 offset keeps every strap 0.25 um clear of the tile edges. Straps at 21.6 um per pair
# left 24 mV of drop on the rails halfway between two VDD straps, 4% of the supply at the slow
# corner, and 10.8 um halves it with no overflow in the bands.
set strap(M7) {width 0.544 pitch 10.8 offset 2.2}
# M8 carries the tiles' current sideways from the bumps, which serve only three columns of each
# row with VDD_VEC. At 1.6 um every 8 um tile 7 saw 2.0% of drop, and 2.0 um every 6 um,
# the widest strap that M8 takes, brings it to about 1.5%.
set strap(M8) {width 2.0 pitch 6.0 offset 1.0}
set strap(M9) {width 1.6 pitch 8.0 offset 2.0}
set bump_pitch 50.0

# Placement
set wakeup_tile_budget 662
set wakeup_top_share 250
set place_density 0.45
set place_route_target 0.85
set age_bits_south 70
set band_repeater BUFx4f_ASAP7_75t_L
set port_buffer BUFx4f_ASAP7_75t_L
# A release with spare cells names its table of sites, which flow/common/spares.tcl reads
set spare_table ""
set spare_vt _ASAP7_75t_L
# A release may keep the reg_clk registers in a strip of the middle band, 0 um long without one
set reg_clk_strip_length 0

# Global route
set signal_layers M2-M7
set clock_layers M4-M7
# A fifth of the tracks is held back for detailed routing. A quarter left 60 to 90 tracks of
# overflow in the south band under the M7 straps once the tiles' views held their clock trees.
set route_adjustment 0.20

# Timing scenes from the tree on
# Every mode is timed at the slow and the fast corner once the tree is built, as sign-off
# times them, so that hold repair sees the fast tiles and the shift paths.
set sdc_dir [file dirname $sdc_func]
set modes [list func $sdc_func vecoff [file join $sdc_dir wiq_top_vecoff.sdc] \
  shift [file join $sdc_dir wiq_top_shift.sdc]]
set scene_corners {ss ff}
set rcx_rules [file join $platform rcx_patterns.rules]

# Clock tree
# The platform prices clock wires at 51 ohm/um, while the trees are routed on M4 to M7.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set setup_margin 0
set hold_margin 10
set detail_max_displacement 20

# Detailed route
set route_iterations 64

# ECO on the routed layout
# Flat timing across both levels reads hold on the dispatch ports about 9 ps
# worse than the top alone, because the mean clock arrival that the port
# budgets count from then takes in the tiles' registers too. Hold is padded
# to 15 ps here to cover that.
set eco_hold_margin 15

# With a margin set, SLVT cells whose paths keep that much setup slack go back to LVT.
set vt_recovery_margin ""
# With a margin set, cells whose paths keep that much setup slack are downsized first.
set power_recovery_margin ""
# With this set, recovery leaves the scan enable tree alone.
set recovery_holds_scan_enable 0

# Final
# The feed points stand for the bumps' pads in the drop estimate. M8 and M9 take the extraction
# rules' resistance, in kohm per um as the platform gives the other layers.
set supply_volts 0.63
set feed_size 1.6
array set strap_resistance {M8 8.4e-3 M9 8.9e-3}
set filler_cells [concat {*}[lmap vt {L SL R} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# Layout checks
set channel_width_max 12.0
set clamp_distance_max 3.0

# Take the settings of a speed grade where one is chosen
set grade [setting WIQ_GRADE ""]
if {$grade ne ""} {
  source [file join $repo flow top grade_$grade.tcl]
}

# Take the settings of a release's own layout where one is chosen
set layout_settings [setting WIQ_SETTINGS ""]
if {$layout_settings ne ""} {
  source [file join $repo flow top settings_$layout_settings.tcl]
}

# Let a trial run change settings without editing them
set trial_settings [setting TOP_TRIAL_SETTINGS ""]
if {$trial_settings ne ""} {
  source $trial_settings
}
