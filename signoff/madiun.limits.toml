kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # ceiling: twice the planned 30,000 cells

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the workload's power

[timing]
max_delay_ns = 8.695           # crossings and asynchronous inputs within one core period

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_if"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"                     # any other clock, in any mode
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# PORTS, system-synchronous on clk_if and timed at the pins
[[timing.port]]
name = "p0_rx*"
modes = ["func"]
input_ns = [2.0, 8.0]          # uplink
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "p*_rx*"
modes = ["func"]
input_ns = [2.0, 9.0]          # room PHYs
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "p*_tx*"
modes = ["func"]
output_ns = [0.0, 8.0]         # 12 ns clock to output
load_ff = 10000
against = "pin"

# CLOCK AND STATIC PINS
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "test_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# THROUGHPUT
[[goal]]
figure = "bench_line_rate_pct"   # FIGURE line_rate_pct from the sustained workload
min = 99.0

# OUTLINE, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"          # 2,660 um square: 52% starting utilization of the netlist that placement starts from, scan flops included (about 2,655 um); the pad ring alone needs 2,560 um
max = 7075600.0
