include = "signoff/wiq_top.limits.toml"
name = "wiq_top-rp"
design = "designs/wiq_top_rp.json"

# Release 1.4.1: release 1.4 with the register port's crossing mended in metal alone on the
# routed top, beside release 1.4's tile, with power on workload. The run list holds every run of
# wiq_top-sp but dropped and scan, which wiq_top-rp-busy runs, and adds slice_wake and
# regport_reset.

[vars]
power_corner = "SS"
tile_report = "build/sp/signoff_tile/report.json"

[files]
# The mended RTL of the top, synthesized with the frozen script
synth = "build/rp/synth/wiq_top/synth.v"
def = "build/rp/top/10_final.def"
gds = "build/rp/top/wiq_top.gds"

# Release 1.4.1 changes release 1.4's top in metal alone: two gates of the spare group at the
# register port take the mended next state of req_seen_q, and the clamp enable is named clamp_pass
[frozen]
start = "build/sp/top/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[power]
workload = "test=workload"
corner = "$power_corner"
sources.VDD = [
  ["M9", 30.000, 26.300], ["M9", 30.000, 32.300], ["M9", 30.000, 38.300],
  ["M9", 38.000, 26.300], ["M9", 38.000, 32.300], ["M9", 38.000, 38.300],
  ["M9", 134.000, 26.300], ["M9", 134.000, 32.300], ["M9", 134.000, 38.300],
  ["M9", 142.000, 26.300], ["M9", 142.000, 32.300], ["M9", 142.000, 38.300],
  ["M9", 230.000, 26.300], ["M9", 230.000, 32.300], ["M9", 230.000, 38.300],
  ["M9", 238.000, 26.300], ["M9", 238.000, 32.300], ["M9", 238.000, 38.300],
  ["M9", 86.000, 76.300], ["M9", 86.000, 82.300], ["M9", 86.000, 88.300],
  ["M9", 182.000, 76.300], ["M9", 182.000, 82.300], ["M9", 182.000, 88.300],
  ["M9", 190.000, 76.300], ["M9", 190.000, 82.300], ["M9", 190.000, 88.300],
  ["M9", 286.000, 76.300], ["M9", 286.000, 82.300], ["M9", 286.000, 88.300],
]
sources.VSS = [
  ["M9", 82.000, 26.300], ["M9", 82.000, 32.300], ["M9", 82.000, 38.300],
  ["M9", 90.000, 26.300], ["M9", 90.000, 32.300], ["M9", 90.000, 38.300],
  ["M9", 186.000, 26.300], ["M9", 186.000, 32.300], ["M9", 186.000, 38.300],
  ["M9", 282.000, 26.300], ["M9", 282.000, 32.300], ["M9", 282.000, 38.300],
  ["M9", 290.000, 26.300], ["M9", 290.000, 32.300], ["M9", 290.000, 38.300],
  ["M9", 34.000, 76.300], ["M9", 34.000, 82.300], ["M9", 34.000, 88.300],
  ["M9", 42.000, 76.300], ["M9", 42.000, 82.300], ["M9", 42.000, 88.300],
  ["M9", 130.000, 76.300], ["M9", 130.000, 82.300], ["M9", 130.000, 88.300],
  ["M9", 138.000, 76.300], ["M9", 138.000, 82.300], ["M9", 138.000, 88.300],
  ["M9", 234.000, 76.300], ["M9", 234.000, 82.300], ["M9", 234.000, 88.300],
  ["M9", 242.000, 76.300], ["M9", 242.000, 82.300], ["M9", 242.000, 88.300],
  ["M9", 82.000, 126.300], ["M9", 82.000, 132.300], ["M9", 82.000, 138.300],
  ["M9", 90.000, 126.300], ["M9", 90.000, 132.300], ["M9", 90.000, 138.300],
  ["M9", 234.000, 126.300], ["M9", 234.000, 132.300], ["M9", 234.000, 138.300],
  ["M9", 242.000, 126.300], ["M9", 242.000, 132.300], ["M9", 242.000, 138.300],
]
sources.VDD_VEC = [
  ["M9", 30.000, 126.300], ["M9", 30.000, 132.300], ["M9", 30.000, 138.300],
  ["M9", 38.000, 126.300], ["M9", 38.000, 132.300], ["M9", 38.000, 138.300],
  ["M9", 134.000, 126.300], ["M9", 134.000, 132.300], ["M9", 134.000, 138.300],
  ["M9", 142.000, 126.300], ["M9", 142.000, 132.300], ["M9", 142.000, 138.300],
  ["M9", 182.000, 126.300], ["M9", 182.000, 132.300], ["M9", 182.000, 138.300],
  ["M9", 190.000, 126.300], ["M9", 190.000, 132.300], ["M9", 190.000, 138.300],
  ["M9", 286.000, 126.300], ["M9", 286.000, 132.300], ["M9", 286.000, 138.300],
]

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

# The top is routed with a run-time copy of the tile's abstract whose M3 obstruction stops at
# the pins (flow/top/tile_abstract.py), since the abstract itself covers them
[[macro]]
name = "wiq_tile"
lef = "build/sp/top/tile/wiq_tile.lef"
gds = "build/sp/tile/wiq_tile.gds"
lib = { slow = "build/sp/tile/views/wiq_tile_ss.lib", typical = "build/sp/tile/views/wiq_tile_tt.lib", fast = "build/sp/tile/views/wiq_tile_ff.lib" }
report = "$tile_report"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 8 to 10 are stitched by location after the first global placement"

# Resets, synchronized by two kit flops each (Whirligig-IQ interface, Resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.u_stage1"]
modes = ["func", "vecoff"]
reason = "the core reset is asynchronous at its pin and reaches only its own two-flop synchronizer outside scan mode"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.u_stage1"]
modes = ["func", "vecoff"]
reason = "the register port reset is asynchronous at its pin and reaches only its own two-flop synchronizer on reg_clk"

# Isolation request (Whirligig-IQ interface, Vector row)
[[crossing]]
scheme = "synchroniser"
from = ["pwr_vec_iso"]
to = ["u_vec_ctrl.u_iso_sync.u_stage1"]
modes = ["func"]
reason = "the power controller raises pwr_vec_iso at any time in func, and the row logic reads it only through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["pwr_vec_iso"]
to = ["u_group_count.count_q", "u_group_count.occ_q", "u_credit.withheld_q", "u_credit.cred_q"]
modes = ["func"]
reason = "clamped issue reports of banks 4 to 7: the row is empty when pwr_vec_iso rises and row_off keeps the clamps closed when it falls"

[[crossing]]
scheme = "other"
from = ["pwr_vec_iso"]
to = ["u_tile5.scan_in", "u_tile6.scan_in", "u_tile7.scan_in"]
modes = ["func"]
reason = "scan chain between vector tiles; the tiles take scan_in only with scan_en high, which func holds low"

# Register port handshake between reg_clk and clk (Whirligig-IQ interface, Register port)
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_q"]
to = ["u_regport.u_req_sync.u_stage1"]
reason = "the request launched on reg_clk is carried into clk by two synchronizer flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_seen_q"]
to = ["u_regport.u_ack_sync.u_stage1"]
reason = "the acknowledge level from clk is carried back into reg_clk by two synchronizer flops"

[[crossing]]
scheme = "qualified"
from = ["u_regport.write_q", "u_regport.addr_q", "u_regport.wdata_q"]
reason = "the command flops hold still while req_q is high, and clk reads them only at the edge where the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regport.rdata_hold_q"]
to = ["u_regport.rdata_q"]
reason = "the hold register is loaded before the acknowledge leaves clk, and reg_clk takes it only as the synchronized acknowledge rises"

# Inputs that no register takes
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]",
  "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
  "reg_wdata[30]", "reg_wdata[31]",
]
reason = "only LIMIT_b writes take data, and only bits 5:0 (Whirligig-IQ interface, Register map), so synthesis keeps no command flop for the other bits"

# Targets of release 1.4 at the slow corner, kept by release 1.4.1
[[goal]]
figure = "power_mw"
max = 29.67

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# The groups run prints the peak number of live groups, which the reserve of one of release 1.1
# lifts to 16.
[[goal]]
figure = "bench_live_groups"
min = 16

# Targets of the change in metal alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
