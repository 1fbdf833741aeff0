# Estimated parasitics of a stage

set stage_db $::env(ESTIMATE_DB)
set out_dir $::env(ESTIMATE_OUT)
set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
file mkdir $out_dir

# Read the stage with the slow libraries
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_db $stage_db
source $kit/setRC.tcl

# Estimate from the global routes where the stage has them
if {[catch {estimate_parasitics -global_routing -spef_file [file join $out_dir estimate.spef]} message]} {
  puts "flat_estimate: no global routes ($message), estimating from the placement"
  estimate_parasitics -placement -spef_file [file join $out_dir estimate.spef]
}

# Write the netlist the parasitics belong to
write_verilog [file join $out_dir estimate.v]
puts "flat_estimate: wrote [file join $out_dir estimate.v] and estimate.spef from $stage_db"
