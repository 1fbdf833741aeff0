# Lever run of release 1.3's top: laid out again on the final gated tile, with no lever
# Sourced after flow/top/settings_lp.tcl by TOP_TRIAL_SETTINGS. It takes back every physical lever,
# so the top differs from release 1.1's settings only in the tile it places and in being laid out
# from synthesis rather than by ECO 1 on the top of release 1.0.
set cts_clustering {}
set power_recovery_margin ""
set vt_recovery_margin ""
