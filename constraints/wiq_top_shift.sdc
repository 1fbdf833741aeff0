# Whirligig-IQ top, scan shift

set clk_period 10000
set reg_clk_period 10000
source [file join [file dirname [info script]] wiq_top_base.sdc]

# Hold the test and power controls
# The tester holds scan_mode and scan_en high and both resets inactive for
# the whole shift, with the vector row powered and its clamps open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports pwr_vec_iso]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_side [at_mean_arrival reg_clk]

# Budget chains 0 to 9 and the mission ports on the core clock
set core_inputs [get_ports {disp_* wk_valid* wk_tag* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {cred_* iss_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Budget chain 10 and the register port on reg_clk
set port_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[10]}]
set port_outputs [get_ports {reg_ack reg_rdata* scan_out[10]}]
set_input_delay {*}$port_side -max 4000 $port_inputs
set_input_delay {*}$port_side -min 0 $port_inputs
set_output_delay {*}$port_side -max 4000 $port_outputs
set_output_delay {*}$port_side -min 0 $port_outputs
