# Whirligig-IQ bank tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# Outline at RTL freeze: 1,334 sites by 268 rows (72.036 x 72.36 um), 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5213.0
