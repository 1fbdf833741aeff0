# wiq_top settings of the 900 MHz grade

# Constraints of the grade
# Shift keeps its 10 ns tester clock, so only func and vecoff take files of their own.
set sdc_func [file join $repo constraints wiq_top_func_900.sdc]
set sdc_dir [file dirname $sdc_func]
set modes [list func $sdc_func vecoff [file join $sdc_dir wiq_top_vecoff_900.sdc] \
  shift [file join $sdc_dir wiq_top_shift.sdc]]

# Wakeup
# The tile's input budget of the grade. The tag arrives at 35% of 1110 ps, 388.5 ps, so the
# top keeps 223.5 ps from the port to the tile pin.
set wakeup_tile_budget 612
set wakeup_top_share 223.5

# SLVT
# On the routed top the SLVT cells that no path needs go back to LVT. The wakeup repeaters that
# stay SLVT are those whose paths miss without them.
set vt_recovery_margin 15

# Pins
# The grade drops in where release 1.1 stood, so every pin takes its box from that release.
set pin_positions [file join $repo flow top pins_release_1.1.csv]
