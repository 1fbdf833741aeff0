include = "signoff/wiq_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wiq_top/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/wiq_top_func.sdc"]

[[mode]]
name = "vecoff"
sdc = ["constraints/wiq_top_vecoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wiq_top_shift.sdc"]

# Scan ports outside shift, derived in Constraints
[[timing.port]]
name = ["scan_*"]
modes = ["func", "vecoff"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[macro]]
name = "wiq_tile"
lef = "build/tile/views/wiq_tile.lef"
lib = { slow = "build/tile/views/wiq_tile_ss.lib", typical = "build/tile/views/wiq_tile_tt.lib", fast = "build/tile/views/wiq_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 8 to 10 are stitched by location after the first global placement"
