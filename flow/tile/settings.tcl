# Bank tile settings

# Design and inputs
set design wiq_tile
set netlist [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : "build/synth/wiq_tile/synth.v"}]
set sdc_func [expr {[info exists ::env(TILE_SDC)] ? $::env(TILE_SDC) : "constraints/wiq_tile_func.sdc"}]
set out_dir [expr {[info exists ::env(TILE_OUT)] ? $::env(TILE_OUT) : "build/tile"}]
set threads 8

# Kit
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L SL R} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set lib_dir $platform_dir/lib/NLDM
set lib_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set vts {LVT SLVT}
set corners {ss SS tt TT ff FF}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Outline
# 268 rows puts VSS on both horizontal edges, so a mirrored tile shares its edge rail with the band.
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_sites 1334
set core_rows 268
set die_width [expr {$core_sites * $site_width}]
set die_height [expr {$core_rows * $row_height}]
set target_utilization 0.52
set max_utilization 0.70

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set layer_adjustment 0.25

# Pins
# M3 leaves the edge free but for the via stacks under the M5 straps, which M5 pins would meet in full.
set pin_edge top
set pin_layers_vertical M3
set pin_layers_horizontal M4
set pin_track_pitch 0.036
set pin_min_distance_tracks 3
set pin_slot [expr {$pin_min_distance_tracks * $pin_track_pitch}]
set pin_corner_avoidance 1.0
set pin_strap_clearance 0.1
set pin_free_ports {clk rst scan_*}
set pin_positions ""

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Cells
# DFFHQx4 has no scan twin. The xp cells are left out as in the kit's own flow, to ease pin access.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}
set slvt_cells *_ASAP7_75t_SL
set slvt_share_max 0.32

# Scan
set scan_enable scan_en
set scan_flop_from {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$}
set scan_flop_to {SDFH\1\2}
set scan_exclude {}
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
set scan_enable_fanout 24

# Placement
# The density aims just above the cells' share, so that they spread over the whole core.
set place_density_margin 0.05
set output_band_depth 2.16
set output_band_ports {iss_* rpt_*}
set output_band_cells {u_readout.iss_* u_select.grant_valid_q* u_select.grant_group_q*}
set detail_max_displacement 20
# A release with spare cells names its table of sites, which flow/common/spares.tcl reads
set spare_table ""
set spare_vt _ASAP7_75t_L

# Repair
set setup_margin 0.0
set max_wire_length 60

# Global route
set route_congestion_iterations 100

# Timing scenes after the tree
# Both modes are timed at every corner from the tree on, as sign-off times them, so that
# hold repair sees the scan_in paths at the slow corner and the chains at the fast one.
set sdc_shift [file join [file dirname $sdc_func] wiq_tile_shift.sdc]
set modes [list func $sdc_func shift $sdc_shift]
set scene_corners {ss tt ff}

# Clock tree
# The platform prices clock wires at 51 ohm/um, while the tree is routed on M4 to M6.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set cts_options {}
set cts_clustering {}
set opt_config {}
set hold_margin 10

# ECO on the routed layout
# With a margin set, SLVT cells whose paths keep that much setup slack go back to LVT.
set vt_recovery_margin ""
# With a margin set, cells whose paths keep that much setup slack are downsized first.
set power_recovery_margin ""
# With this set, recovery leaves the scan enable tree alone.
set recovery_holds_scan_enable 0

# Detailed route
# Detailed routing starts only while setup on the global routes misses by less than this, in ps.
set route_setup_limit 20
set route_iterations 64
set rcx_rules $platform_dir/rcx_patterns.rules

# Final
set filler_cells [concat {*}[lmap vt {L SL R} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
