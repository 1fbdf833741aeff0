# wiq_top settings of release 1.4
# Release 1.4 is release 1.3 laid out again with spare cells, so it takes every setting of
# release 1.3 and adds the spares.
source [file join $repo flow top settings_lp.tcl]

# Spare groups
# 14 groups over the top's own logic, written by scripts/spare_sites.py from the registers of
# this layout's last global placement, which the spares do not change (4_place_global.def).
set spare_table [file join $repo flow top spares.csv]

# ECO on the routed layout
# Power recovery can downsize the scan enable tree past the slew limit, as it did in the tile's
# first layout of this release, so it holds that tree here too.
set recovery_holds_scan_enable 1
