include = "signoff/wiq_tile.limits.toml"
design = "designs/wiq_tile.json"

# Power is signed off at the slow corner, the corner of every target, where the drop is the
# larger. The Makefile runs power and ir again with power_corner = "TT" for the record.
[vars]
power_corner = "SS"

[files]
synth = "build/synth/wiq_tile/synth.v"
def = "build/tile/9_final.def"
gds = "build/tile/wiq_tile.gds"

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
