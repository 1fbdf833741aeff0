# Whirligig-IQ top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["func", "vecoff"]
period_ns = 1.176

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "vecoff"]
period_ns = 4.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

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
modes = ["func", "vecoff"]
input_pct = [0.0, 35.0]

[[timing.port]]
name = ["iss_*"]
modes = ["func", "vecoff"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["disp_*"]
modes = ["func", "vecoff"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["cred_*"]
modes = ["func", "vecoff"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "vecoff"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[goal]]
figure = "bench_issue_rate"
min = 8.0

# Outline at RTL freeze: 5,966 sites by 626 rows (322.164 x 169.02 um), channels and bands under 12 um
[[goal]]
figure = "die_area_um2"
max = 54453.0
