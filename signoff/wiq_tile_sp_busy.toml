include = "signoff/wiq_tile.limits.toml"
name = "wiq_tile-sp-busy"
design = "$design"

# Release 1.4: the tile with spare cells signed off at workload_busy, in which the gating gates
# nothing, with the run list of wiq_tile-lp-busy. Power and drop are signed off at SS with its
# activity, and the Makefile runs them again at TT.

[vars]
power_corner = "SS"
power_workload = "workload_busy"
tile_layout = "build/sp/tile"
design = "designs/wiq_tile_lp_busy.json"

[files]
synth = "build/lp/synth/wiq_tile/synth.v"
def = "$tile_layout/9_final.def"
gds = "$tile_layout/wiq_tile.gds"

[power]
workload = "test=$power_workload"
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
max = 6.127

[[goal]]
figure = "bench_issue_rate"
min = 8

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# The groups run prints the peak number of live groups, which the reserve of one of release 1.1
# lifts to 16.
[[goal]]
figure = "bench_live_groups"
min = 16
