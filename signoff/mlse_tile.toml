# ============================================================================
# mlse_tile.toml: sign-off configuration of the detector tile
# ============================================================================

include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

[files]
synth = "build/mlse_tile/synth/mlse_tile.v"
odb   = "build/mlse_tile/final/mlse_tile.odb"
gds   = "build/mlse_tile/final/mlse_tile.gds"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Drivers and loads, every port and mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Each port meets a register of the top across the tile array, which takes
# 550 ps of the cycle. The tile keeps the rest for its edge register.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Sample buffer
# ----------------------------------------------------------------------------

# The platform ships a typical view only, so its arcs carry a 10% derate
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# Memories of the top, which the top's bench needs around the tile
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# Bench at the tile's own ports, beside the top's bench of the design file
[[extra_bench]]
top      = "mlse_tile_tb"
files    = ["tb/mlse_tile_tb.sv"]
plusargs = ["+test=tile_reads", "+test=tile_results", "+test=tile_levels", "+test=tile_resets"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mlse_tile.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/mlse_tile.sdc"]
vars = { sdc_mode = "shift" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every flop is swapped for its scan twin and three chains are stitched by location after global placement"
