# ============================================================================
# portree_mlse.sdc: detector top constraints, modes func and shift
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF

if {![info exists sdc_mode]} {
  set sdc_mode func
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock core_clk
# ----------------------------------------------------------------------------

set core_period [dict get {func 903 shift 10000} $sdc_mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Clock fab_clk
# ----------------------------------------------------------------------------

set fab_period [dict get {func 2500 shift 10000} $sdc_mode]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their arcs take 10% each way
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  # Functional mode: scan muxes select D, clock gates follow their enables
  # and the reset synchronizers drive the resets
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift mode: scan muxes select SI, every clock gate is held open and the
  # reset synchronizers are bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Samples and scheduler
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

set sample_ports [get_ports {smp_valid smp_data*}]
set scheduler_ports [get_ports {sch_slot sch_lane* sch_source*}]
set sample_delay [dict get {func 360 shift 3000} $sdc_mode]
set scheduler_delay [dict get {func 450 shift 3000} $sdc_mode]

set_input_delay {*}$core_outside -max $sample_delay $sample_ports
set_input_delay {*}$core_outside -min 0 $sample_ports
set_input_delay {*}$core_outside -max $scheduler_delay $scheduler_ports
set_input_delay {*}$core_outside -min 0 $scheduler_ports

# ----------------------------------------------------------------------------
# Decoded symbols
# ----------------------------------------------------------------------------

set decoded_ports [get_ports {dec_valid dec_first dec_last dec_source* dec_data*}]
set decoded_delay [dict get {func 360 shift 3000} $sdc_mode]

set_output_delay {*}$core_outside -max $decoded_delay $decoded_ports
set_output_delay {*}$core_outside -min 0 $decoded_ports

# ----------------------------------------------------------------------------
# Configuration port
# ----------------------------------------------------------------------------

set config_inputs [get_ports {cfg_valid cfg_data*}]
set config_outputs [get_ports cfg_ready]
set config_delay [dict get {func 1250 shift 3000} $sdc_mode]

set_input_delay {*}$fab_outside -max $config_delay $config_inputs
set_input_delay {*}$fab_outside -min 0 $config_inputs
set_output_delay {*}$fab_outside -max $config_delay $config_outputs
set_output_delay {*}$fab_outside -min 0 $config_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

if {$sdc_mode eq "shift"} {
  # The scan controls reach flops of both clocks, which the tester runs in
  # phase. Each chain holds the flops of one clock and is shifted with it:
  # chain 24, the top's first own chain, holds the fabric clock's flops and
  # every other chain core_clk's.
  set scan_controls [get_ports {scan_en scan_mode}]
  set core_chain_inputs {}
  foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne "scan_in\[24\]"} {
      lappend core_chain_inputs $port
    }
  }
  set core_chain_outputs {}
  foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ne "scan_out\[24\]"} {
      lappend core_chain_outputs $port
    }
  }

  set_input_delay {*}$core_outside -max 3000 $scan_controls
  set_input_delay {*}$core_outside -min 0 $scan_controls
  set_input_delay {*}$fab_outside -max 3000 -add_delay $scan_controls
  set_input_delay {*}$fab_outside -min 0 -add_delay $scan_controls

  set_input_delay {*}$core_outside -max 3000 $core_chain_inputs
  set_input_delay {*}$core_outside -min 0 $core_chain_inputs
  set_output_delay {*}$core_outside -max 3000 $core_chain_outputs
  set_output_delay {*}$core_outside -min 0 $core_chain_outputs

  set_input_delay {*}$fab_outside -max 3000 [get_ports {scan_in[24]}]
  set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[24]}]
  set_output_delay {*}$fab_outside -max 3000 [get_ports {scan_out[24]}]
  set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[24]}]
} else {
  # In func the chains are idle and scan_in may change at any time, so it is
  # bounded like an asynchronous input. The tiles' timing models time it
  # into the first flop of each chain whatever scan_en is.
  set_input_delay {*}$core_outside 0 [get_ports scan_in*]
  set_max_delay 903 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset pin reaches only the asynchronous flops of its synchronizer, in
# any phase of its clock. The bound keeps the wire to them within one core
# cycle, and removal is not checked.
set reset_ports [get_ports {core_rst_n fab_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
set_max_delay 903 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossing from fab_clk to core_clk
# ----------------------------------------------------------------------------

set fab_launch [get_cells {u_config_unit.u_config_decoder.request_reg \
                           u_config_unit.u_config_decoder.hold_*_reg}]
set core_capture [get_cells {u_config_unit.u_config_crossing.u_request_sync.first_stage_reg \
                             u_config_unit.u_config_crossing.transfer_row_reg \
                             u_config_unit.u_config_crossing.row_source*_reg \
                             u_config_unit.u_config_crossing.row_data*_reg}]

# The request enters its synchronizer, and the held row and source are
# sampled at least two core cycles after the request has been captured. One
# core period bounds both, so the data settles before it is taken.
set_max_delay 903 -ignore_clock_latency -from $fab_launch -to $core_capture
set_false_path -hold -from $fab_launch -to $core_capture

# ----------------------------------------------------------------------------
# Crossing from core_clk to fab_clk
# ----------------------------------------------------------------------------

set core_launch [get_cells {u_config_unit.u_config_crossing.acknowledge_reg \
                            u_config_unit.u_config_crossing.core_running_reg}]
set fab_capture [get_cells {u_config_unit.u_config_decoder.u_acknowledge_sync.first_stage_reg \
                            u_config_unit.u_config_decoder.u_running_sync.first_stage_reg}]

# Acknowledge and running enter their synchronizers in any phase of fab_clk.
# One core period bounds the wires, and hold is not checked.
set_max_delay 903 -ignore_clock_latency -from $core_launch -to $fab_capture
set_false_path -hold -from $core_launch -to $fab_capture
