# ============================================================================
# mlse_tile.tcl: flow settings of the detector tile
# ============================================================================

set design                mlse_tile
set platform_dir          $::env(FLOW_HOME)/platforms/asap7
set lib_dir               $platform_dir/lib/NLDM
set lef_dir               $platform_dir/lef

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT maps the design. SLVT and RVT are loaded for the ECO's swaps on paths
# that miss setup or hold.
set lib_groups            {AO_LVT INVBUF_LVT OA_LVT SIMPLE_LVT}
set lib_groups_fast_vt    {AO_SLVT INVBUF_SLVT OA_SLVT SIMPLE_SLVT}
set lib_groups_slow_vt    {AO_RVT INVBUF_RVT OA_RVT SIMPLE_RVT}
set lib_dates             {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set seq_lib               $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set seq_lib_fast_vt       $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
set seq_lib_slow_vt       $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set macro_lef             $lef_dir/fakeregfile_128x64.lef
set macro_lib             $lib_dir/fakeregfile_128x64.lib

set tech_lef              $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs             [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                                $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                                $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set tracks_script         $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_port            core_clk
set clock_period_ps       903

# Engines keep their own module, so their cells carry the instance path
set synth_keep_modules    {mlse_engine}
set synth_keep_registers  {}

# DFFHQx4 has no scan twin, and the x(p) sizes crowd the pins
set synth_dont_use        {DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set synth_tie_high        {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low         {TIELOx1_ASAP7_75t_L L}
set synth_buffer          {BUFx2_ASAP7_75t_L A Y}
set synth_driver          BUFx2_ASAP7_75t_L
set synth_load_ff         3.9
set abc_script            {&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c}

# Repair uses LVT cells of the synthesis set
set repair_dont_use       {*_ASAP7_75t_SL *_ASAP7_75t_R DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* ICGx*DC* DHL* DLL*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site                  asap7sc7p5t
# The core is sized from the synthesized area. The clock tree, scan, hold
# buffers and repair add about 7% of cell area by routing (58.9% placed and
# 62.3% routed at 0.58 in run r06), so 0.54 lands near 58% routed.
set core_utilization      0.54
set core_aspect_ratio     1.0
set core_margin_um        0.54

# Sample buffer at the middle of the west edge, pins facing east
set macro_orientation     MY
set macro_halo_um         1.08
set macro_edge_gap_um     0.0

# Engines fill the quadrants east of the buffer, with channels between
# them for the shared logic
set engine_quadrants {
  u_engine_0  south_west
  u_engine_1  north_west
  u_engine_2  south_east
  u_engine_3  north_east
}
set engine_channel_um     10.0

set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_corner_gap_um     1.0

# Groups by edge, as fractions of the edge from its low end. The clock pin
# sits alone at the centre of the south edge.
set pin_groups {
  west   0.03  0.27  {bw_en bw_addr* bw_data*}
  west   0.74  0.97  {ws_valid ws_engine* ws_half ws_bank}
  south  0.06  0.46  {lv_valid lv_bank lv_data*}
  south  0.54  0.70  {rst_n scan_en scan_in* scan_out*}
  east   0.06  0.94  {rs_valid rs_engine* rs_word* rs_data* rs_grant}
}

set tap_cell              TAPCELL_ASAP7_75t_L
set tap_distance_um       20
set min_routing_layer     M2
set max_routing_layer     M5
set clock_min_layer       M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width_um         0.018
set rail_pitch_um         0.54
set strap_layer           M5
set strap_width_um        0.12
set strap_spacing_um      0.072
set strap_pitch_um        2.976
set strap_offset_um       1.5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count      3
set scan_chain_first      0
set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_flop_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# One clock, every flop on a chain, chain ends straight on the ports
set scan_clock_chains     {}
set scan_exclude          {}
set scan_sync_first       {}
set scan_output_gate      {}

# ----------------------------------------------------------------------------
# Bit slices
# ----------------------------------------------------------------------------

set slice_states          4
set slice_metric_bits     10
set slice_survivor_bits   32
set slice_column_gap_um   1.62

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.75

# The strip north of the sample buffer drew the engines' fetch and metric
# registers to about 90% density, and global routing overflowed there, so
# placement inflates cells where the routing estimate is congested
set place_routability     1
set place_pad_left        1
set place_pad_right       1
set clock_wire_layer      M5

# Pins follow the placed logic along their groups
set pins_follow_placement 1

# Repair with no wire limit and no timing pass
set repair_live_ports     {scan_en}
set repair_hold_inputs    {}
set repair_wire_um        {}
set repair_margin_ps      {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set rc_rules              $platform_dir/rcx_patterns.rules

# The SRAM clock pins leave the tree builder, which would give them a short
# tree of their own, and get a buffer fed beside the nearest leaf buffer of
# the register tree. A BUFx8 there brought them 12 ps after the latest flop.
set cts_detached_masters  {fakeregfile_128x64}
set cts_sram_buffer       BUFx12f_ASAP7_75t_L
set cts_root_buffer       BUFx12_ASAP7_75t_L
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size      24
set cts_cluster_diameter  40

# Leaf balance. BUFx6f gave the smallest step in front of a leaf buffer
# (BUFx2 18 ps, BUFx4 26 ps).
set cts_delay_buffer      BUFx6f_ASAP7_75t_L
set cts_delay_step_ps     16
set cts_delay_excess_ps   4
set cts_delay_passes      4
set cts_delay_limit       60

# Margins of the repair after the tree. Hold inside the tile reads a few ps
# worse in flat timing than alone, so the tile keeps that margin.
set cts_setup_margin_ps   10
set cts_hold_margin_ps    15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_layer_adjustments {M2 0.2 M3 0.2 M4 0.2 M5 0.2}
# The kit's layer values serve the tile, whose routed slack followed them
set route_layer_rc        {}
set route_setup_margin_ps 5
set route_hold_margin_ps  10
set route_electrical_margin 0
set route_slew_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set route_tie_separation_um 1.0
set route_end_iteration   64
set route_clock_groups    0

# Clock buffers whose sinks' slew at SS passes this get the next size; 65 ps
# at SS reads about 58 ps at TT, where the limit is 60
set route_clock_slew_ps     65
set route_clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ECO on the routed database, judged on extracted wires
set eco_setup_margin_ps   5
set eco_hold_margin_ps    6
set eco_route_attempts    4
set eco_vt_swap_rounds    10
set eco_hold_swap_setup_ps 60
# No slew margin: the tile of run r20 ended its ECO with no pin over the limit
set eco_electrical_margin 0

# The kit's RVT views of these cells have other arcs at FF than at SS
# (STA-1111), so hold paths never swap them to RVT
set eco_slow_vt_skip      {HAxp5* XNOR2* XOR2*}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Each gap is filled with the implant of its neighbours, so every threshold
# voltage that the ECO may swap to has its fill cells
set fill_cells            {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set gds_files             [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                                $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
                                $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set gds_allow_empty       {fake.*}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Clocks of the timing model, with no driver, load or derate
set abstract_clocks       {core_clk 903}
# The max_transition of every input pin of the kit's cells
set abstract_pin_max_transition_ps 320
