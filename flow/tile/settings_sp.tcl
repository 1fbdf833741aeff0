# Bank tile settings of release 1.4
# Release 1.4 is release 1.3 laid out again with spare cells, so it takes every setting of
# release 1.3 and adds the table of spare sites.
source flow/tile/settings_lp.tcl

# Spare groups
# A 4 x 4 grid over the tile's registers, written by scripts/spare_sites.py from the placed
# tile of release 1.3, which has the same netlist.
set spare_table flow/tile/spares.csv

# ECO on the routed layout
# Power recovery left the scan enable tree 12 ps over the SE slew limit at 29 clock gates in
# the first layout of this release, so it holds that tree.
set recovery_holds_scan_enable 1
