# Whirligig-IQ top ports in mission modes

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_side [at_mean_arrival reg_clk]

# Budget the dispatch and credit ports
set_input_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports disp_*]
set_input_delay {*}$core -min 0 [get_ports disp_*]
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports cred_*]
set_output_delay {*}$core -min 0 [get_ports cred_*]

# Budget the wakeup buses
set_input_delay {*}$core -max [expr {0.35 * $clk_period}] [get_ports {wk_valid* wk_tag*}]
set_input_delay {*}$core -min 0 [get_ports {wk_valid* wk_tag*}]

# Budget the issue port
set_output_delay {*}$core -max [expr {0.30 * $clk_period}] [get_ports iss_*]
set_output_delay {*}$core -min 0 [get_ports iss_*]

# Budget the register port
set port_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port_side -max [expr {0.50 * $reg_clk_period}] $port_inputs
set_input_delay {*}$port_side -min 0 $port_inputs
set_output_delay {*}$port_side -max [expr {0.50 * $reg_clk_period}] $port_outputs
set_output_delay {*}$port_side -min 0 $port_outputs

# Bound the asynchronous resets
# Both resets are asynchronous and feed only their two-flop synchronizers
# outside scan mode. Bound each wire by its own clock period and leave hold
# to the synchronizer.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$port_side 0 [get_ports reg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Budget the scan ports
# The chains carry nothing outside shift. Their ports get the issue port's
# share, since the chain outputs leave through the same clamps. Chain 10
# holds the register port flops.
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max [expr {0.30 * $clk_period}] $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max [expr {0.30 * $clk_period}] $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$port_side -max [expr {0.30 * $reg_clk_period}] [get_ports {scan_in[10]}]
set_input_delay {*}$port_side -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$port_side -max [expr {0.30 * $reg_clk_period}] [get_ports {scan_out[10]}]
set_output_delay {*}$port_side -min 0 [get_ports {scan_out[10]}]
