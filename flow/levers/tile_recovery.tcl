# Lever run of release 1.3's tile: the gated RTL with downsizing and SLVT back to LVT
# Sourced after flow/tile/settings_lp.tcl by TILE_TRIAL_SETTINGS. It keeps the recovery margins of
# release 1.3 and takes back the leaf clock clusters, the lever that comes after it.
set cts_clustering {}
