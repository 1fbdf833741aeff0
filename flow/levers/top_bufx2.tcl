# Lever run of release 1.3's top: BUFx2 wakeup repeaters in place of release 1.1's BUFx4f
# Sourced after flow/top/settings_lp.tcl by TOP_TRIAL_SETTINGS. Every lever of release 1.3 stays,
# and each column's repeater takes the smallest buffer, which kept the most wakeup budget on the
# placed top. Release 1.3 does not take it: the final top drew more power and kept less slack.
set band_repeater BUFx2_ASAP7_75t_L
