# Tile final layout

source flow/tile/common.tcl
source flow/clock_report.tcl
load_scenes 8_eco

# Fill the rows and join the fillers to the supplies
filler_placement $filler_cells
global_connect
check_placement

# Save before extraction, which drops the router's patches
save_stage 9_final

# Extract and time the final layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/9_final.spef
read_spef $out_dir/9_final.spef
clock_report
report_stage 9_final
