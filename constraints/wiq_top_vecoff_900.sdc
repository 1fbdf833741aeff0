# Whirligig-IQ top, vector row isolated, 900 MHz grade

set clk_period 1110
set reg_clk_period 4000
source [file join [file dirname [info script]] wiq_top_base.sdc]

# Hold the test and power controls
# Scan mode and shift are off in mission operation. pwr_vec_iso is held high
# because this mode covers the time the clamps are closed and the row clock
# is stopped, with VDD_VEC possibly off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports pwr_vec_iso]

source [file join [file dirname [info script]] wiq_top_ports.sdc]
