# Gate netlist from a layout stage

set platform [file join $::env(FLOW_HOME) platforms asap7]

# Read the kit and the tile abstract
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
if {[info exists ::env(NETLIST_TILE_LEF)] && $::env(NETLIST_TILE_LEF) ne ""} {
  read_lef $::env(NETLIST_TILE_LEF)
}

# Write the stage's netlist
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
