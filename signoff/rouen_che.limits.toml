# Rouen-CHE limits, from the requirements. Paths and lists that follow the
# implementation stay in signoff/rouen_che.toml.
kind = "block"
kit = "ihp-sg13g2"

# About 32,000 placed cells are planned; this is a ceiling at twice that.
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks: core 122.88 MHz, register clock 26 MHz, setup
# uncertainty 3% of each period, hold 50 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.2441]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 38.4615
uncertainty_ns = [0.05, 1.1538]

# Scan shift at 25 MHz on both clock ports.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in functional mode.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["slot_strobe"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["jd_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["tc_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 15.4]
output_ns = [0.0, 15.4]

# Drivers and loads at every port, in every mode.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Warm-up of four slots, timing and one matrix set.
[[goal]]
figure = "bench_warmup_cycles"
max = 28000

# Outline, fixed at RTL freeze: the rectangle of 1.5:1 that 52% starting
# utilization gives, die 2,206.56 x 1,470.42 um.
[[goal]]
figure = "die_area_um2"
min = 3244560
max = 3244580
