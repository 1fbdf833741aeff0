# Bank tile, functional mode, 900 MHz grade

set clk_period 1110
source [file join [file dirname [info script]] wiq_tile_base.sdc]

# Hold the test controls
# Scan mode and shift are off in mission operation, so the reset register
# and the clock gate enables are timed as they are used.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Count budgets from the mean clock arrival
# The values are derived in Constraints, "Tile port budgets of the 900 MHz grade".
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Budget the wakeup buses
set_input_delay {*}$core -max 612 [get_ports {wk_valid* wk_tag*}]
set_input_delay {*}$core -min 0 [get_ports {wk_valid* wk_tag*}]

# Budget the write port
set_input_delay {*}$core -max 200 [get_ports wr_*]
set_input_delay {*}$core -min 0 [get_ports wr_*]

# Budget the age order and reset
set_input_delay {*}$core -max 500 [get_ports age_upper*]
set_input_delay {*}$core -max 760 [get_ports rst]
set_input_delay {*}$core -min 0 [get_ports {age_upper* rst}]

# Budget the issue and the issue report
set_output_delay {*}$core -max 633 [get_ports iss_*]
set_output_delay {*}$core -max 800 [get_ports rpt_*]
set_output_delay {*}$core -min 0 [get_ports {iss_* rpt_*}]

# Budget the scan ports
# The chains carry nothing outside shift. Their ports get the issue port's
# share, since the chain outputs leave through the same clamps.
set_input_delay {*}$core -max [expr {0.30 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.30 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
