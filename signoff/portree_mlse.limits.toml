# portree_mlse: limits from the specification (requirements, Function and Targets)

kind = "block"
kit = "asap7"
cells = 32000                      # top level alone: twice the estimate of 16,000

[timing]

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.903                  # 1.107 GHz, lane baud / 24
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.027]

# Scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.027]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Samples from the equalizer
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

# Source ID and slot marker from the scheduler
[[timing.port]]
name = ["sch_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

# Decoded symbols to the FEC decoder
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.360]

# Configuration stream on fab_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% per rail; the tile has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]                            # each SRAM counts 2.0 mW; the tiles' own come from their runs
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

[[goal]]
figure = "bench_decoded_symbols_per_kcycle"
min = 23800

# Outline at RTL freeze: two rows of four tiles with channels of at most
# 12 um and the west, south and east strips (430.7 x 224.6 um)
[[goal]]
figure = "die_area_um2"
max = 99000
