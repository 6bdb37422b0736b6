# mlse_tile: limits from the specification (requirements, Function and Targets)

kind = "block"
kit = "asap7"
cells = 50000                      # twice the estimate of 25,000 per tile

[timing]

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.903                  # 1.107 GHz, lane baud / 24
uncertainty_ns = [0.008, 0.027]

# Scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0                  # tile's share of the 3% per rail; the top has 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Outline at RTL freeze: 58% utilization, near square (87.48 x 86.94 um at
# 57.9%), within 2% either way
[[goal]]
figure = "die_area_um2"
min = 7450
max = 7750
