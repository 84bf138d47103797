kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the planned 32,000 cells
cells = 64000

[limits]
# 2% of the supply at 1.25 times the peak-load power, stated at that power
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# scan shift and scan capture, both on the 25 MHz tester clock
[[timing.clock]]
name = "core_clk"
modes = ["scan", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 666.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# adc bus
[[timing.port]]
name = "adc_i*"
modes = ["func", "bist"]
input_ns = [0.0, 270.0]

[[timing.port]]
name = "adc_q*"
modes = ["func", "bist"]
input_ns = [0.0, 270.0]

# front-end control and status
[[timing.port]]
name = "fe_*"
modes = ["func", "bist"]
output_ns = [0.0, 300.0]

# spi
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 25.0]

# throughput of the sustained workload: 64 live hypotheses per lane, and four lanes,
# the count that comes nearest the planned 32,000 cells
[[goal]]
figure = "bench_hypotheses_per_block"
min = 256

# the die is sized at the requirements' 53% starting utilization, which the floorplan check measures on the
# floorplan after scan replacement; no die area stands in for it, since the area at 53% follows the netlist
