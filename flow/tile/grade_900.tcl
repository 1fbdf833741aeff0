# Bank tile settings of the 900 MHz grade

# Constraints of the grade
# Shift keeps its 10 ns tester clock, so only the functional mode file changes.
set sdc_func constraints/wiq_tile_func_900.sdc
set sdc_shift [file join [file dirname $sdc_func] wiq_tile_shift.sdc]
set modes [list func $sdc_func shift $sdc_shift]

# SLVT
# Setup repair takes SLVT wherever a path misses on the way. On the routed tile the cells that
# no path needs go back to LVT, which keeps the comparators LVT and cuts the leakage that counts
# against the drop.
set vt_recovery_margin 15

# Pins
# The grade drops in where release 1.1 stood, so every pin takes its box from that release.
set pin_positions flow/tile/pins_release_1.1.csv
