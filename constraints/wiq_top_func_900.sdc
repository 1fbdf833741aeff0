# Whirligig-IQ top, functional mode, 900 MHz grade

set clk_period 1110
set reg_clk_period 4000
source [file join [file dirname [info script]] wiq_top_base.sdc]

# Hold the test controls
# Scan mode and shift are off in mission operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wiq_top_ports.sdc]

# Bound the isolation request
# pwr_vec_iso is asynchronous and rises in this mode, ahead of the rail. It
# reaches its two-flop synchronizer and, through the clamp enable, the clamped
# issue reports that feed the group counts and credit counters of banks 4 to
# 7. Those reports are zero whenever the enable moves (the row is empty when
# it rises, and row_off holds the clamps when it falls), so one core period
# bounds the whole fan-out and hold is left to that sequence.
set_input_delay {*}$core 0 [get_ports pwr_vec_iso]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports pwr_vec_iso]
set_false_path -hold -from [get_ports pwr_vec_iso]
