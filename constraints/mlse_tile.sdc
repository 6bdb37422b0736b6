# ============================================================================
# mlse_tile.sdc: detector tile constraints, modes func and shift
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF

if {![info exists sdc_mode]} {
  set sdc_mode func
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock core_clk
# ----------------------------------------------------------------------------

set clock_period [dict get {func 903 shift 10000} $sdc_mode]

create_clock -name core_clk -period $clock_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The sample buffer has a typical view only, so its arcs take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  # Functional mode: the scan muxes select D and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: the scan muxes select SI and every clock gate is held open
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \
  [get_ports {core_clk rst_n bw_* ws_* lv_* rs_grant scan_en scan_in*}]
set_load 5 [get_ports {rs_valid rs_engine* rs_word* rs_data* scan_out*}]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Every port meets a register of the top across the tile array. The top takes
# 550 ps of the functional cycle from the mean clock arrival (clock to output,
# up to 300 um of repeated M6 and M7, and margin), and the tile keeps the rest
# for its edge register.
set outside [at_mean_arrival core_clk]
set budget [dict get {func 550 shift 3000} $sdc_mode]

# Buffer write and window start, from the aligner
set_input_delay {*}$outside -max $budget [get_ports {bw_* ws_*}]
set_input_delay {*}$outside -min 0       [get_ports {bw_* ws_*}]

# Levels, from the estimator's broadcast register
set_input_delay {*}$outside -max $budget [get_ports lv_*]
set_input_delay {*}$outside -min 0       [get_ports lv_*]

# Results and grant, with the output reorder
set_input_delay  {*}$outside -max $budget [get_ports rs_grant]
set_input_delay  {*}$outside -min 0       [get_ports rs_grant]
set_output_delay {*}$outside -max $budget [get_ports {rs_valid rs_engine* rs_word* rs_data*}]
set_output_delay {*}$outside -min 0       [get_ports {rs_valid rs_engine* rs_word* rs_data*}]

# Reset, from the top's reset register
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0       [get_ports rst_n]

# Test
set_input_delay  {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0       [get_ports scan_out*]
