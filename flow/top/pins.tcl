# wiq_top pins

source [file join [file dirname [info script]] load.tcl]
read_stage 2_pdn

# Name the bits of each field of one bank, a group a field
proc bank_bits {fields bank} {
  set groups {}
  foreach {port width} $fields {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$port\[[expr {$width * $bank + $bit}]\]"
    }
    lappend groups $names
  }
  return $groups
}

# Give each edge span its ports and keep each bus together in bit order. A group longer than
# the gap between two M7 straps cannot be placed, so buses are grouped one by one.
proc constrain {edge from to groups} {
  set all {}
  foreach names $groups {
    set ports [get_ports $names]
    if {[llength $ports] != [llength $names]} {
      error "pins: $names on $edge give [llength $ports] ports"
    }
    if {[llength $ports] > 1} {
      set_io_pin_constraint -group -order -pin_names $ports
    }
    lappend all {*}$ports
  }
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $all
  puts [format "%-6s %8.3f to %8.3f um: %3d pins" $edge $from $to [llength $all]]
}

# Derive the column spans and the middle band
set column_pitch [expr {($tile_sites + $channel_sites) * $site_width}]
set tile_width [expr {$tile_sites * $site_width}]
set die_width [expr {(2 * $margin_sites + 4 * $tile_sites + 3 * $channel_sites) * $site_width}]
set centre [expr {$die_width / 2}]
set band_bottom [expr {($band_rows + $tile_rows) * $row_height}]
set band_top [expr {$band_bottom + $band_rows * $row_height}]
set wakeup_half_span [expr {$wakeup_pin_span / 2}]

# Dispatch and credits of banks c and c+4 above column c
set dispatch {disp_valid 1 disp_src0_tag 10 disp_src0_ready 1 disp_src1_tag 10 disp_src1_ready 1
  disp_dst_tag 10 disp_payload_idx 9 disp_op_class 3 cred_return 1}
set issue {iss_valid 1 iss_dst_tag 10 iss_payload_idx 9 iss_op_class 3}
for {set column 0} {$column < 4} {incr column} {
  set left [expr {$margin_sites * $site_width + $column * $column_pitch}]
  set right [expr {$left + $tile_width}]
  set banks [list $column [expr {$column + 4}]]
  constrain top $left $right [concat {*}[lmap bank $banks { bank_bits $dispatch $bank }]]

  # Keep the issue pins clear of the wakeup pins in the middle
  if {$column == 1} {
    set right [expr {$centre - $wakeup_half_span}]
  } elseif {$column == 2} {
    set left [expr {$centre + $wakeup_half_span}]
  }
  constrain bottom $left $right [concat {*}[lmap bank $banks { bank_bits $issue $bank }]]
}

# Dispatch holds near the centre
constrain top [expr {$centre - $hold_pin_span / 2}] [expr {$centre + $hold_pin_span / 2}] {cred_hold cred_vec_hold}

# Wakeup buses in the middle of the south edge
set wakeup {}
for {set bus 0} {$bus < 12} {incr bus} {
  lappend wakeup {*}[bank_bits {wk_valid 1 wk_tag 10} $bus]
}
constrain bottom [expr {$centre - $wakeup_half_span}] [expr {$centre + $wakeup_half_span}] $wakeup

# Clocks, resets, isolation and the register port on the west edge
set west [list clk rst_n pwr_vec_iso reg_clk reg_rst_n reg_req reg_write reg_ack]
lappend west {*}[bank_bits {reg_addr 8 reg_wdata 32 reg_rdata 32} 0]
constrain left $band_bottom $band_top $west

# Scan on the east edge
set scan [list scan_en scan_mode {*}[bank_bits {scan_in 11 scan_out 11} 0]]
constrain right $band_bottom $band_top $scan

# Take the pins of an earlier release where a table gives them, so that the block drops in where it stood
if {$pin_positions ne ""} {
  source [file join $repo flow common pin_table.tcl]
  place_pins_from_table $pin_positions
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance 1.0
}

save_stage 3_pins
