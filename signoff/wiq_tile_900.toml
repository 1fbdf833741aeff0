include = "signoff/wiq_tile.limits.toml"
name = "wiq_tile-900"
design = "designs/wiq_tile_900.json"

# The 900 MHz grade: the tile of release 1.1 laid out again at a clk period of 1110 ps, tested
# where it stands by the bench of release 1.1 on vectors made at 1110 ps

# Power is signed off at the slow corner, the corner of every target, where the drop is the
# larger. The Makefile runs power and ir again with power_corner = "TT" for the record.
[vars]
power_corner = "SS"

[files]
synth = "build/g900/synth/wiq_tile/synth.v"
def = "build/g900/tile/9_final.def"
gds = "build/g900/tile/wiq_tile.gds"

[power]
corner = "$power_corner"

[[mode]]
name = "func"
sdc = ["constraints/wiq_tile_func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wiq_tile_shift.sdc"]

# Port budgets of the tile, derived in Constraints, "Tile port budgets of the 900 MHz grade"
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
input_ns = [0.0, 0.612]

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["age_upper"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.0, 0.760]

[[timing.port]]
name = ["iss_*"]
modes = ["func"]
output_ns = [0.0, 0.633]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
output_ns = [0.0, 0.800]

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

# Targets of the grade
[[goal]]
figure = "period_clk_ns"
max = 1.110

# The groups run of the bench of release 1.1 prints the peak number of live groups.
[[goal]]
figure = "bench_live_groups"
min = 16
