# ============================================================================
# portree_mlse.toml: sign-off configuration of the detector top
# ============================================================================

include = "signoff/portree_mlse.limits.toml"
design = "design.json"

# The top is about 48,000 instances and eight tiles in the layout decks
patience = 3

[vars]
views = "build/portree_mlse/abstract"

[files]
synth = "build/portree_mlse/synth/portree_mlse.v"
odb   = "build/portree_mlse/final/portree_mlse.odb"
gds   = "build/portree_mlse/final/portree_mlse.gds"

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
  ["M9", 15.580, 15.580], ["M9", 15.580, 65.580], ["M9", 15.580, 115.580], ["M9", 15.580, 165.580], ["M9", 15.580, 215.580],
  ["M9", 65.580, 15.580], ["M9", 65.580, 65.580], ["M9", 65.580, 115.580], ["M9", 65.580, 165.580], ["M9", 65.580, 215.580],
  ["M9", 115.580, 15.580], ["M9", 115.580, 65.580], ["M9", 115.580, 115.580], ["M9", 115.580, 165.580], ["M9", 115.580, 215.580],
  ["M9", 165.580, 15.580], ["M9", 165.580, 65.580], ["M9", 165.580, 115.580], ["M9", 165.580, 165.580], ["M9", 165.580, 215.580],
  ["M9", 215.580, 15.580], ["M9", 215.580, 65.580], ["M9", 215.580, 115.580], ["M9", 215.580, 165.580], ["M9", 215.580, 215.580],
  ["M9", 265.580, 15.580], ["M9", 265.580, 65.580], ["M9", 265.580, 115.580], ["M9", 265.580, 165.580], ["M9", 265.580, 215.580],
  ["M9", 315.580, 15.580], ["M9", 315.580, 65.580], ["M9", 315.580, 115.580], ["M9", 315.580, 165.580], ["M9", 315.580, 215.580],
  ["M9", 365.580, 15.580], ["M9", 365.580, 65.580], ["M9", 365.580, 115.580], ["M9", 365.580, 165.580], ["M9", 365.580, 215.580],
  ["M9", 415.580, 15.580], ["M9", 415.580, 65.580], ["M9", 415.580, 115.580], ["M9", 415.580, 165.580], ["M9", 415.580, 215.580],
]
sources.VSS = [
  ["M9", 13.580, 13.580], ["M9", 13.580, 63.580], ["M9", 13.580, 113.580], ["M9", 13.580, 163.580], ["M9", 13.580, 213.580],
  ["M9", 63.580, 13.580], ["M9", 63.580, 63.580], ["M9", 63.580, 113.580], ["M9", 63.580, 163.580], ["M9", 63.580, 213.580],
  ["M9", 113.580, 13.580], ["M9", 113.580, 63.580], ["M9", 113.580, 113.580], ["M9", 113.580, 163.580], ["M9", 113.580, 213.580],
  ["M9", 163.580, 13.580], ["M9", 163.580, 63.580], ["M9", 163.580, 113.580], ["M9", 163.580, 163.580], ["M9", 163.580, 213.580],
  ["M9", 213.580, 13.580], ["M9", 213.580, 63.580], ["M9", 213.580, 113.580], ["M9", 213.580, 163.580], ["M9", 213.580, 213.580],
  ["M9", 263.580, 13.580], ["M9", 263.580, 63.580], ["M9", 263.580, 113.580], ["M9", 263.580, 163.580], ["M9", 263.580, 213.580],
  ["M9", 313.580, 13.580], ["M9", 313.580, 63.580], ["M9", 313.580, 113.580], ["M9", 313.580, 163.580], ["M9", 313.580, 213.580],
  ["M9", 363.580, 13.580], ["M9", 363.580, 63.580], ["M9", 363.580, 113.580], ["M9", 363.580, 163.580], ["M9", 363.580, 213.580],
  ["M9", 413.580, 13.580], ["M9", 413.580, 63.580], ["M9", 413.580, 113.580], ["M9", 413.580, 163.580], ["M9", 413.580, 213.580],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for their scan twins and four chains are stitched by location after global placement, each ending in an AND with scan_mode"
