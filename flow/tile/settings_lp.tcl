# Bank tile settings of release 1.3

# Pins
# Release 1.3 drops in where release 1.1 stood, so every pin takes its box from that release.
set pin_positions flow/tile/pins_release_1.1.csv

# Clock tree
# The workload gates every slice, so the clock is most of what the tile still switches. Leaf
# clusters of up to 50 registers within 70 um take the tree from 208 to 165 buffers, with the
# skew at 16 ps against the 25 ps that the tree may spend.
set cts_clustering {-sink_clustering_size 50 -sink_clustering_max_diameter 70}

# ECO on the routed layout
# Sign-off must keep +20 ps of setup. Power recovery and the SLVT swap stop 10 ps above that,
# which covers the difference between the flow's extraction and sign-off's seen in release 1.1.
set power_recovery_margin 30
set vt_recovery_margin 30
