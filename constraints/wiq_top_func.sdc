# Whirligig-IQ top, functional mode

set clk_period 1176
set reg_clk_period 4000
source [file join [file dirname [info script]] wiq_top_base.sdc]

# Hold the test and power controls
# Scan mode and shift are off in mission operation. pwr_vec_iso is held low
# here because it only changes while the vector row is empty, and the
# vecoff mode times the row with it high.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports pwr_vec_iso]

source [file join [file dirname [info script]] wiq_top_ports.sdc]
