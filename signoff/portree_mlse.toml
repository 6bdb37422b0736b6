# ============================================================================
# portree_mlse.toml: sign-off configuration of the detector top
# ============================================================================

include = "signoff/portree_mlse.limits.toml"
design = "design.json"

# The top is about 48,000 instances and eight tiles in the layout decks
patience = 3

# A second build of the top is judged with -D build=FOLDER
[vars]
build = "build/portree_mlse"
views = "$build/abstract"

[files]
synth = "$build/synth/portree_mlse.v"
odb   = "$build/final/portree_mlse.odb"
gds   = "$build/final/portree_mlse.gds"

# ----------------------------------------------------------------------------
# Detector tile
# ----------------------------------------------------------------------------

# Views written from the tile's own database, one corner per session
[[macro]]
name = "mlse_tile"
lef  = "$views/mlse_tile.lef"
lib  = { SS = "$views/mlse_tile_SS.lib", TT = "$views/mlse_tile_TT.lib", FF = "$views/mlse_tile_FF.lib" }
gds  = "build/mlse_tile/final/mlse_tile.gds"

# The tile's sample buffer
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Channel memory and reorder buffers
# ----------------------------------------------------------------------------

# The platform ships typical views only, so their arcs carry a 10% derate
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/portree_mlse.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/portree_mlse.sdc"]
vars = { sdc_mode = "shift" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through two flops of its own clock (specification, section 2.1)"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["shift"]
reason = "scan_mode forces the synchronizer outputs high in shift, so the reset pins reach no functional flop"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
modes  = ["func"]
reason = "scan_en is 0 in func, so each tile's first chain flop takes its D input and scan_in reaches no state"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_unit.u_config_decoder.request_reg"]
reason = "configuration request from fab_clk, four-phase handshake (specification, section 9.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_unit.u_config_crossing.acknowledge_reg", "u_config_unit.u_config_crossing.core_running_reg"]
reason = "acknowledge and core-running flags back to fab_clk (specification, section 9.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_unit.u_config_decoder.hold_row_reg", "u_config_unit.u_config_decoder.hold_source*", "u_config_unit.u_config_decoder.hold_data*"]
reason = "holding registers, loaded only while the crossing is idle and taken by the core when the synchronized request rises"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps of each rail on a 50 um grid, at the crossings of its M9 and M8
# straps, as the power grid stage lists them for this die
[power]
sources.VDD = [
  ["M9", 8.080, 8.080], ["M9", 8.080, 58.080], ["M9", 8.080, 108.080], ["M9", 8.080, 158.080], ["M9", 8.080, 208.080],
  ["M9", 58.080, 8.080], ["M9", 58.080, 58.080], ["M9", 58.080, 108.080], ["M9", 58.080, 158.080], ["M9", 58.080, 208.080],
  ["M9", 108.080, 8.080], ["M9", 108.080, 58.080], ["M9", 108.080, 108.080], ["M9", 108.080, 158.080], ["M9", 108.080, 208.080],
  ["M9", 158.080, 8.080], ["M9", 158.080, 58.080], ["M9", 158.080, 108.080], ["M9", 158.080, 158.080], ["M9", 158.080, 208.080],
  ["M9", 208.080, 8.080], ["M9", 208.080, 58.080], ["M9", 208.080, 108.080], ["M9", 208.080, 158.080], ["M9", 208.080, 208.080],
  ["M9", 258.080, 8.080], ["M9", 258.080, 58.080], ["M9", 258.080, 108.080], ["M9", 258.080, 158.080], ["M9", 258.080, 208.080],
  ["M9", 308.080, 8.080], ["M9", 308.080, 58.080], ["M9", 308.080, 108.080], ["M9", 308.080, 158.080], ["M9", 308.080, 208.080],
  ["M9", 358.080, 8.080], ["M9", 358.080, 58.080], ["M9", 358.080, 108.080], ["M9", 358.080, 158.080], ["M9", 358.080, 208.080],
  ["M9", 408.080, 8.080], ["M9", 408.080, 58.080], ["M9", 408.080, 108.080], ["M9", 408.080, 158.080], ["M9", 408.080, 208.080],
]
sources.VSS = [
  ["M9", 6.080, 6.080], ["M9", 6.080, 56.080], ["M9", 6.080, 106.080], ["M9", 6.080, 156.080], ["M9", 6.080, 206.080],
  ["M9", 56.080, 6.080], ["M9", 56.080, 56.080], ["M9", 56.080, 106.080], ["M9", 56.080, 156.080], ["M9", 56.080, 206.080],
  ["M9", 106.080, 6.080], ["M9", 106.080, 56.080], ["M9", 106.080, 106.080], ["M9", 106.080, 156.080], ["M9", 106.080, 206.080],
  ["M9", 156.080, 6.080], ["M9", 156.080, 56.080], ["M9", 156.080, 106.080], ["M9", 156.080, 156.080], ["M9", 156.080, 206.080],
  ["M9", 206.080, 6.080], ["M9", 206.080, 56.080], ["M9", 206.080, 106.080], ["M9", 206.080, 156.080], ["M9", 206.080, 206.080],
  ["M9", 256.080, 6.080], ["M9", 256.080, 56.080], ["M9", 256.080, 106.080], ["M9", 256.080, 156.080], ["M9", 256.080, 206.080],
  ["M9", 306.080, 6.080], ["M9", 306.080, 56.080], ["M9", 306.080, 106.080], ["M9", 306.080, 156.080], ["M9", 306.080, 206.080],
  ["M9", 356.080, 6.080], ["M9", 356.080, 56.080], ["M9", 356.080, 106.080], ["M9", 356.080, 156.080], ["M9", 356.080, 206.080],
  ["M9", 406.080, 6.080], ["M9", 406.080, 56.080], ["M9", 406.080, 106.080], ["M9", 406.080, 156.080], ["M9", 406.080, 206.080],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for their scan twins and four chains are stitched by location after global placement, each ending in an AND with scan_mode"
