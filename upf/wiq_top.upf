# Whirligig-IQ power intent

set_design_top wiq_top

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_VEC -elements {u_tile4 u_tile5 u_tile6 u_tile7}

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_VEC
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_VEC
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_VEC -ports VDD_VEC
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_VEC -function {power VDD_VEC} -function {ground VSS}

associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_VEC -handle PD_VEC.primary

# Supply states
add_power_state SS_TOP -state ON {-supply_expr {power == {FULL_ON 0.63} && ground == {FULL_ON 0.0}}}
add_power_state SS_VEC -state ON {-supply_expr {power == {FULL_ON 0.63} && ground == {FULL_ON 0.0}}}
add_power_state SS_VEC -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}

add_power_state PD_TOP -state RUN {-logic_expr {SS_TOP == ON}}
add_power_state PD_VEC -state RUN {-logic_expr {SS_VEC == ON}}
add_power_state PD_VEC -state SHUTDOWN {-logic_expr {SS_VEC == OFF}}

# Isolation of the vector row
# The clamps are AND gates already in the RTL (wiq_clamp, one instance per
# vector tile) with an active-low pass signal, so this strategy describes them
# rather than asking for new cells. clamp_pass is the top's net into the
# clamps, which the final tops of releases 1.4.1 and 1.2.1 keep by that name.
set_isolation ISO_VEC -domain PD_VEC \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_supply_set SS_TOP \
  -isolation_signal clamp_pass \
  -isolation_sense low \
  -location parent \
  -name_prefix u_clamp

# Both supplies are at 0.63 V, so no level shifters are needed
set_level_shifter NO_SHIFT_VEC -domain PD_VEC -applies_to both -rule both -no_shift
