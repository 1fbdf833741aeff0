# Tile port budgets that the top's layout needs

source [file join [file dirname [info script]] load.tcl]
set stage [setting SHARE_STAGE 4_place]
read_placed_stage $stage

# With the clocks ideal and the tiles clocked ahead by their insertion delay, the tiles'
# registers and the top's share one edge, so a time at a tile pin is what the tile's own
# constraints count from its registers' mean arrival.
set period [expr {[get_property [get_clocks clk] period]}]
set uncertainty 35.0
set out [setting SHARE_OUT [file join $results ${stage}_tile_shares.rpt]]
set channel [open $out w]
puts $channel [format "%-12s %-6s %10s  %s" pins kind budget_ps "worst pin"]

# Measure each input class by its latest arrival at a tile pin
foreach {label pattern} {wk_* {u_tile*/wk_*} wr_* {u_tile*/wr_*} age_upper {u_tile*/age_upper*} rst {u_tile*/rst}} {
  set worst -1e9
  set where ""
  foreach pin [get_pins $pattern] {
    set arrival [get_property $pin arrival_max]
    if {$arrival ne "" && $arrival > $worst} {
      set worst $arrival
      set where [get_full_name $pin]
    }
  }
  set line [format "%-12s %-6s %10.1f  %s" $label input $worst $where]
  puts $line
  puts $channel $line
}

# Measure each output class by the time the top needs after the tile pin
foreach {label pattern} {iss_* {u_tile*/iss_*} rpt_* {u_tile*/rpt_*}} {
  set worst -1e9
  set where ""
  foreach path [find_timing_paths -through [get_pins $pattern] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string match $pattern [get_full_name $pin]]} {
        set required [expr {[get_property $point arrival] + [get_property $path slack]}]
        set need [expr {$period - $uncertainty - $required}]
        if {$need > $worst} {
          set worst $need
          set where [get_full_name $pin]
        }
        break
      }
    }
  }
  set line [format "%-12s %-6s %10.1f  %s" $label output $worst $where]
  puts $line
  puts $channel $line
}
close $channel
puts "shares: wrote $out"
