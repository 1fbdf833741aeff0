# wiq_top settings of release 1.4
# Release 1.4 is release 1.3 laid out again with spare cells, so it takes every setting of
# release 1.3 and adds the spares.
source [file join $repo flow top settings_lp.tcl]

# Spare groups
# 14 groups over the top's own logic, written by scripts/spare_sites.py from the registers of
# this layout's last global placement, which the spares do not change (4_place_global.def).
set spare_table [file join $repo flow top spares.csv]

# reg_clk registers
# Left free, the placer spreads the register port's registers from its pins on the west edge
# to low in the channel beside tile 0, 75 um apart, beyond the reach of one group. They are
# kept in a strip of the middle band over tile 0, from row 4 of the band (beside the port's
# pins) up 8 rows and 50 um west from the channel, so that each lies within 27 um of the
# strip's centre.
set reg_clk_strip_tile u_tile0
set reg_clk_strip_length 50.0
set reg_clk_strip_first_row 4
set reg_clk_strip_rows 8

# ECO on the routed layout
# Power recovery can downsize the scan enable tree past the slew limit, as it did in the tile's
# first layout of this release, so it holds that tree here too.
set recovery_holds_scan_enable 1
