# wiq_top settings of release 1.3

# Pins
# Release 1.3 drops in where release 1.1 stood, so every pin takes its box from that release.
set pin_positions [file join $repo flow top pins_release_1.1.csv]

# Wakeup repeaters
# The BUFx4f of release 1.1 stays. Laid out to the end with BUFx2 in its place, the top kept
# 4 ps more of the wakeup budget at placement and 5 ps more setup at sign-off, but drew 0.12 mW
# more with 913 more cells, most of them timing repair on dispatch paths (make lp-levers).

# Clock tree
# Leaf clusters of up to 50 registers within 70 um take the trees from 110 to 96 buffers, with
# the skew among the top's registers at 10 ps.
set cts_clustering {-sink_clustering_size 50 -sink_clustering_max_diameter 70}

# ECO on the routed layout
# Sign-off must keep +20 ps of setup. Power recovery and the SLVT swap stop 10 ps above that.
set power_recovery_margin 30
set vt_recovery_margin 30
