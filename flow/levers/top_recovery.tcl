# Lever run of release 1.3's top: downsizing and SLVT back to LVT in the ECO stage
# Sourced after flow/top/settings_lp.tcl by TOP_TRIAL_SETTINGS. It keeps the recovery margins of
# release 1.3 and takes back the clock clusters, the lever that comes after it.
set cts_clustering {}
