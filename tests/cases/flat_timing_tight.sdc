# ============================================================================
# flat_timing_tight.sdc: top constraints that no register path meets
# ============================================================================

source constraints/portree_mlse.sdc

# Half the core period of uncertainty each way
set_clock_uncertainty -setup 450 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold  450 [get_clocks {core_clk fab_clk}]
