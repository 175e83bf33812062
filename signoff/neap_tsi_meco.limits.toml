# Neap-TSI chip after the metal-only ECO on its spare cells, from the specification's requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 10.0

# Clocks in functional mode
[[timing.clock]]
name = ["CCLK*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["ICLK*", "OCLK*"]
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.386]

[[timing.clock]]
name = ["SCLK*"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Board timing in functional mode
[[timing.port]]
name = ["in_data*", "in_spe", "in_c1j1v1", "in_par"]
modes = ["func"]
input_ns = [1.0, 5.5]
against = "pin"

[[timing.port]]
name = ["out_data*", "out_spe", "out_c1j1v1", "out_par"]
modes = ["func"]
output_ns = [-1.0, 6.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]
against = "pin"

# Scan inputs and outputs at the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
against = "pin"

# Board drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_IOPadOut16mA"
load_ff = 8000.0

# Sustained workload: payload words per row, latency in line cycles
[[goal]]
figure = "bench_row_words_min"
min = 1008

[[goal]]
figure = "bench_row_latency_max"
max = 1104

[[goal]]
figure = "bench_row_latency_spread"
max = 0

# Outline at RTL freeze: the die that a 52% starting utilization gives.
# Starting cell area 482,623 um2 with scan flops, macros with 20 um halos
# 1,996,020 um2, core height 3,224.34 um: core width 907.2 um, die
# 1,598 x 3,920 um.
[[goal]]
figure = "die_area_um2"
max = 6270000
