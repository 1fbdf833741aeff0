# Lever run of release 1.3's tile: the gated RTL alone
# Sourced after flow/tile/settings_lp.tcl by TILE_TRIAL_SETTINGS. It takes back every physical lever,
# so the layout differs from release 1.1's settings only in the gated netlist and the pin table.
set cts_clustering {}
set power_recovery_margin ""
set vt_recovery_margin ""
