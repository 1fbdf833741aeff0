include = "signoff/wiq_tile.limits.toml"
name = "wiq_tile-sp"
design = "$design"

# Release 1.4: release 1.3's gated tile laid out again with 16 groups of spare cells for
# metal-only changes, tested by the bench of release 1.1 on vectors made at 1176 ps, with the
# run list of wiq_tile-lp and power on workload. The Makefile runs power and ir again at TT.

[vars]
power_corner = "SS"
tile_layout = "build/sp/tile"
design = "designs/wiq_tile_lp.json"

[files]
synth = "build/lp/synth/wiq_tile/synth.v"
def = "$tile_layout/9_final.def"
gds = "$tile_layout/wiq_tile.gds"

[power]
corner = "$power_corner"

[[mode]]
name = "func"
sdc = ["constraints/wiq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wiq_tile_shift.sdc"]

# Port budgets of the tile, derived in Constraints, "Tile port budgets"
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["wk_*"]
modes = ["func"]
input_ns = [0.0, 0.662]

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["age_upper", "rst"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["iss_*"]
modes = ["func"]
output_ns = [0.0, 0.653]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched by location after the first global placement"

# Targets of release 1.4 at the slow corner
[[goal]]
figure = "power_mw"
max = 2.665

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# The groups run prints the peak number of live groups, which the reserve of one of release 1.1
# lifts to 16.
[[goal]]
figure = "bench_live_groups"
min = 16
