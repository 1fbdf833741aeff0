# Bank tile, scan shift

set clk_period 10000
source [file join [file dirname [info script]] wiq_tile_base.sdc]

# Hold the test controls
# The tester holds scan_mode and scan_en high for the whole shift, which
# also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]

# Budget every port at 40% of the tester period
set_input_delay {*}$tester -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
