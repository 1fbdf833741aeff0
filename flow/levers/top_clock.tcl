# Lever run of release 1.3's top: recovery and leaf clock clusters
# Sourced after flow/top/settings_lp.tcl by TOP_TRIAL_SETTINGS. It takes back only the smaller
# wakeup repeaters, the last lever.
set band_repeater BUFx4f_ASAP7_75t_L
