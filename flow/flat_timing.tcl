# Flat timing across the hierarchy

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
  return [need_file $::env($name)]
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "flat_timing: FAIL, missing input $path"
    exit 1
  }
  return $path
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set checks [setting FLAT_CHECKS "setup hold"]
set clocks [setting FLAT_CLOCKS propagated]
set top_netlist [input FLAT_TOP_NETLIST]
set top_spef [input FLAT_TOP_SPEF]
set tile_netlist [input FLAT_TILE_NETLIST]
set tile_spef [input FLAT_TILE_SPEF]
# Take the mode file of a speed grade where one is chosen. Shift keeps its own period.
set grade [setting WIQ_GRADE ""]
set sdc_name wiq_top_$mode
if {$grade ne "" && $mode ne "shift"} {
  append sdc_name _$grade
}
set sdc [need_file [file join constraints $sdc_name.sdc]]
set out_dir [setting FLAT_OUT build/metrics/flat]
set tiles [lmap bank {0 1 2 3 4 5 6 7} { string cat u_tile $bank }]
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
file mkdir $out_dir $out_dir/liberty
set stem [file join $out_dir ${mode}_[string tolower $corner]]
file delete -force $stem.fig
puts "flat_timing: $mode at $corner, clocks $clocks, top $top_netlist, tile $tile_netlist"

# Read the corner's LVT and SLVT libraries
foreach vt {LVT SLVT} {
  # Drop the condition on the clock gate's falling arc in a run-time copy, as
  # sign-off does, so that a gate held open by case analysis still passes
  # the rising edge and its registers stay timed.
  set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set source [open [need_file $kit/$sequential]]
  set text [read $source]
  close $source
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy [open $out_dir/liberty/$sequential w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $out_dir/liberty/$sequential

  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
    read_liberty [need_file $kit/asap7sc7p5t_[format $group $vt $corner]]
  }
}

# Link the top over the tile's own netlist
# The tile is read last so that its netlist replaces any empty wiq_tile
# module that the top's netlist declares.
read_verilog $top_netlist
read_verilog $tile_netlist
link_design wiq_top

# Annotate the top and each tile
read_spef $top_spef
foreach tile $tiles {
  if {[llength [get_cells -quiet $tile]] != 1} {
    puts "flat_timing: FAIL, no instance $tile"
    exit 1
  }
  read_spef -path $tile $tile_spef
}

# Count the drivers of loaded nets that no SPEF annotates
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach name [split $listing "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts "flat_timing: [llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 4]"

# Read the mode's constraints
# With propagated clocks the port budgets count from the mean arrival over
# all registers, the tiles' included. Ideal clocks serve only a top that has
# no tree yet.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Read the top's parasitics again, because set_load in the SDC came after them
read_spef $top_spef

# Open the figures file
set figures [open $stem.fig.part w]
proc figure {name value} {
  puts $::figures "$name $value"
  puts [format "flat_timing: %-28s %s" $name $value]
}
figure registers [llength [all_registers]]
figure unannotated [llength $unannotated]
figure clocks $clocks

# Worst path of one group, as slack and the time used of the budget it has inside
proc group_figure {name budget delay options} {
  set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    figure ${name}_paths 0
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  figure ${name}_slack [format %.1f $slack]
  if {$budget ne ""} {
    figure ${name}_used [format %.1f [expr {$budget - $slack}]]
  }
  figure ${name}_endpoint [get_full_name [get_property $path endpoint]]
}

# Time the paths that cross a tile boundary, and the top's ports
# Each budget is the time left inside the block, which is the period less
# the outside share of the port and the 35 ps setup uncertainty.
set period [get_property [get_clocks clk] period]
set inside [expr {$period - 35.0}]
set groups [list \
  wakeup [expr {$inside - 0.35 * $period}] [list -from [get_ports {wk_valid* wk_tag*}] -through [get_pins u_tile*/wk_*]] \
  issue [expr {$inside - 0.30 * $period}] [list -through [get_pins u_tile*/iss_*] -to [get_ports iss_*]] \
  write_port $inside [list -through [get_pins u_tile*/wr_*]] \
  age $inside [list -through [get_pins u_tile*/age_upper*]] \
  issue_report $inside [list -through [get_pins u_tile*/rpt_*]] \
  dispatch [expr {$inside - 0.45 * $period}] [list -from [get_ports disp_*]] \
  credits [expr {$inside - 0.45 * $period}] [list -to [get_ports cred_*]]]

# Report setup
if {"setup" in $checks} {
  figure setup_wns [format %.1f [worst_slack -max]]
  figure setup_tns [format %.1f [total_negative_slack -max]]
  foreach {name budget options} $groups {
    group_figure setup_$name $budget max $options
  }

  # Note the dispatch arrival at its register, counted from the port
  set paths [find_timing_paths -from [get_ports disp_*] -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set points [get_property [lindex $paths 0] points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    figure setup_dispatch_inside [format %.1f [expr {$end - $start}]]
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
  foreach {name budget options} $groups {
    report_checks {*}$options -path_delay max -digits 1 >> $stem.setup.rpt
  }
}

# Report hold, at the top and inside the tiles apart
if {"hold" in $checks} {
  figure hold_wns [format %.1f [worst_slack -min]]
  figure hold_tns [format %.1f [total_negative_slack -min]]
  group_figure hold_tiles "" min [list -to [get_pins -quiet {u_tile*/*/D u_tile*/*/SI u_tile*/*/SE}]]
  foreach {name budget options} $groups {
    group_figure hold_$name "" min $options
  }
  report_checks -path_delay min -group_path_count 5 -digits 1 > $stem.hold.rpt
}

# Keep the figures only when every section was written
close $figures
file rename -force $stem.fig.part $stem.fig
puts "flat_timing: wrote $stem.fig"
