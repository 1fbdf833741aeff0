# Shift mode check of the hand-off

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {text} {
  puts "handoff_shift_check: $text"
  flush stdout
}

# Exit with 2 when the check cannot run, so that no caller reads it as a count
proc stop {text} {
  say "FAIL, $text"
  exit 2
}

proc seconds {start} {
  return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc worst {paths} {
  if {![llength $paths]} {
    return "none"
  }
  return "[format %.1f [get_property [lindex $paths 0] slack]] ps"
}

# Pick the hand-off, corner and libraries
# The hand-off folder defaults to the folder of this script, where the
# hand-off ships it. Set SHIFT_CHECK_LIBERTY to the folder of the edited
# sequential files, or leave it unset to read the kit's own.
set handoff [setting SHIFT_CHECK_DIR [file dirname [file normalize [info script]]]]
set corner [string toupper [setting SHIFT_CHECK_CORNER SS]]
set kit [setting SHIFT_CHECK_KIT [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM]
set edited [setting SHIFT_CHECK_LIBERTY ""]
if {$corner ni {SS TT FF}} {
  stop "corner $corner is none of SS, TT and FF"
}
set view [string tolower $corner]
set condition {combinational_fall;\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}

# Gather the files
set liberty {}
foreach vt {LVT SLVT} {
  set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  lappend liberty [expr {$edited eq "" ? "$kit/$sequential" : "$edited/$sequential"}]
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
    lappend liberty $kit/asap7sc7p5t_[format $group $vt $corner]
  }
}
lappend liberty $handoff/wiq_tile/wiq_tile_$view.lib
set netlist $handoff/wiq_top/wiq_top.v
set sdc $handoff/wiq_top/wiq_top_shift.sdc
set spef $handoff/wiq_top/wiq_top_$view.spef
foreach path [concat $liberty [list $netlist $sdc $spef]] {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}
say "wiq_top in mode shift at $corner, hand-off $handoff"

# Make sure that edited copies are edited
if {$edited eq ""} {
  say "clock gates of the kit, unedited, from $kit"
} else {
  foreach vt {LVT SLVT} {
    set path $edited/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {[regexp $condition $text]} {
      stop "$path still holds the clock gate arc condition"
    }
  }
  say "clock gates edited, from $edited"
}

# Read, link and annotate
set start [clock milliseconds]
foreach path $liberty {
  if {[catch {read_liberty $path} error]} {
    stop "$path could not be read: $error"
  }
}
if {[catch {read_verilog $netlist} error]} {
  stop "$netlist could not be read: $error"
}
if {[catch {link_design wiq_top} error] || $error == 0} {
  stop "wiq_top could not be linked: $error"
}
if {[catch {read_sdc $sdc} error]} {
  stop "$sdc stopped: $error"
}
if {[catch {read_spef $spef} error]} {
  stop "$spef stopped: $error"
}
say "read in [seconds $start] s"

# Count the unconstrained endpoints
set unconstrained {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $finding 1 end]
}
say "[llength $unconstrained] unconstrained endpoints"
foreach name [lrange $unconstrained 0 9] {
  say "  $name"
}

# Find the clock pins that no clock edge reaches
# check_setup takes a register behind a clock gate for clocked even when
# case analysis lets no edge through the gate, and then counts none of the
# register's inputs. So the arrival of both edges is read at each clock pin.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || [string match -nocase *inf $arrival]} {
      lappend unclocked "[get_full_name $pin] ($edge)"
    }
  }
}
say "[llength $unclocked] register clock pins that a clock edge does not reach"
foreach name [lrange $unclocked 0 9] {
  say "  $name"
}

# Count the endpoints with a setup or hold check
set timed_setup [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
set timed_hold [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]]
say "$timed_setup endpoints with a setup check, $timed_hold with a hold check"

# Report the worst slack
say "worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps"
set vector [get_cells {u_tile4 u_tile5 u_tile6 u_tile7}]
set inputs [get_pins -of_objects $vector -filter "direction == input"]
set outputs [get_pins -of_objects $vector -filter "direction == output"]
foreach check {setup hold} delay {max min} {
  set into [worst [find_timing_paths -to $inputs -path_delay $delay]]
  set out [worst [find_timing_paths -through $outputs -path_delay $delay]]
  say "worst $check slack into tiles 4 to 7 $into, out of them $out"
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
say "timed in [seconds $start] s"

# Report the verdict
set count [llength $unconstrained]
if {$count || [llength $unclocked]} {
  say "FAIL, $count unconstrained endpoints, [llength $unclocked] register clock pins without a clock edge"
  exit 1
}
say "PASS, 0 unconstrained endpoints, every register clock pin reached by both clock edges"
exit 0
