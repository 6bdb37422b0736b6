# ============================================================================
# portree_mlse.tcl: flow settings of the detector top
# ============================================================================

set design                portree_mlse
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

set tech_lef              $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs             [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                                $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                                $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set rc_rules              $platform_dir/rcx_patterns.rules
set tracks_script         $platform_dir/openRoad/make_tracks.tcl

# The tile comes from the views that abstract.tcl wrote from its database
set tile_name             mlse_tile
set tile_views            $::env(TILE_VIEWS)
set tile_lef              $tile_views/$tile_name.lef
set tile_lib              $tile_views/${tile_name}_SS.lib
set tile_clock_latency    $tile_views/${tile_name}_SS_clock.txt

# The tile model is the slow one, and the SRAMs have a typical view only
set sram_names            {fakeram_256x128 fakeregfile_64x64}
set macro_lef             [list $tile_lef]
set macro_lib             [list $tile_lib]
foreach name $sram_names {
  lappend macro_lef $lef_dir/$name.lef
  lappend macro_lib $lib_dir/$name.lib
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_port            core_clk
set clock_period_ps       903
# The three large units stay modules, so that each keeps its own logic and
# can be fenced into its strip. Flattened, the mapper shared gates between
# the aligner and the reorder, and fenced placement then sent reorder paths
# across the die and back (-620 ps at placement).
set synth_keep_modules    {input_aligner preamble_estimator output_reorder}
# The reset copies stay separate flops. core_running, the crossing's
# out-of-reset flag, has the same input as a tile reset flop and would merge
# into it, losing the name that the constraints and crossing list use.
set synth_keep_registers  {n:*g_copy* n:*g_tile_reset* n:*core_running*}

# Only the reset synchronizers keep an asynchronous flop (DFFASRHQNx1)
set synth_dont_use        {DFFHQx4_ASAP7_75t_* DFFLQ* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set synth_tie_high        {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low         {TIELOx1_ASAP7_75t_L L}
set synth_buffer          {BUFx2_ASAP7_75t_L A Y}
set synth_driver          BUFx4_ASAP7_75t_L
set synth_load_ff         5.0
set abc_script            {&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c}

set repair_dont_use       {*_ASAP7_75t_SL *_ASAP7_75t_R DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* ICGx*DC* DHL* DLL*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site                  asap7sc7p5t

# Tiles in two rows of four, all R0. Tile x sits on the M5 and site grid,
# tile y on the M4 and row grid, so that their pins meet the top's tracks.
set tile_columns          4
set tile_rows             2
set tile_grid_x_um        0.432
set tile_grid_y_um        2.16
set channel_um            10.0
set channel_max_um        12.0

# The aligner's shifters and staging slots carry buses of 144 to 288 bits
# along the west strip. At 25 um its vertical tracks overflowed on global
# routes (run r18), and the router's detours gave nets inside the unit up to
# seven times their placement capacitance.
set west_strip_um         34.0
set south_strip_um        30.0
set east_strip_um         25.0
set north_strip_um        10.0
set core_margin_um        1.08

# Channel memory at the south end of the east strip, reorder buffers above it
# beside their tile rows. All three stand upright with their pins facing west.
set channel_memory        u_channel_memory.u_sram
set reorder_buffers       {u_output_reorder/u_reorder_0.u_regfile u_output_reorder/u_reorder_1.u_regfile}
set sram_orientation      R0
set sram_east_gap_um      1.08
set sram_halo_um          1.08
set tile_halo_um          0.54

# Placement regions of the top's units, on the strips that the data flow
# gives them: the aligner beside the sample pins, the estimator's front end
# at the south-west corner next to the aligner's sample register, the
# configuration decoder at its pins, the channel memory's control beside
# the memory and the reorder between its buffers at the decoded symbol pins.
# Anchors are the strip's low end (start), its high end (end) or a fraction
# of its length for the centre. Each region holds its unit's cells at the
# region density.
set unit_regions {
  u_input_aligner       {west  start}
  u_preamble_estimator  {south start}
  u_reset_control       {south 0.51}
  u_config_unit         {south 0.66}
  u_channel_memory      {east  start}
  u_output_reorder      {east  0.63}
}
set region_density        0.5
set region_step_um        0.54
set region_min_um         5.4
set region_net_pins       16
set region_glue_unit      u_reset_control
set region_follow_loads   {u_reset_control.g_copy* g_tile_reset*}

set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_corner_gap_um     2.0
# Groups by edge, as fractions of the edge from its low end. The decoded
# symbols leave between the two reorder buffers, clear of the SRAMs.
set pin_groups {
  west   0.06  0.54  {smp_valid smp_data*}
  east   0.58  0.68  {dec_valid dec_first dec_last dec_source* dec_data*}
  south  0.04  0.24  {sch_slot sch_lane* sch_source*}
  south  0.26  0.46  {scan_en scan_mode scan_in* scan_out*}
  south  0.56  0.76  {cfg_valid cfg_data* cfg_ready}
  south  0.48  0.54  {core_rst_n fab_rst_n fab_clk}
}

set tap_cell              TAPCELL_ASAP7_75t_L
set tap_distance_um       20
set min_routing_layer     M2
set max_routing_layer     M7
set clock_min_layer       M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width_um         0.018
set rail_pitch_um         0.54

# M5 straps in the strips and channels, the same as inside the tiles
set strap_layer           M5
set strap_width_um        0.12
set strap_spacing_um      0.072
set strap_pitch_um        2.976
set strap_offset_um       1.5

# Over the SRAMs the M5 straps are wider and stand closer, because sign-off
# draws each SRAM's current from one point of its thin M4 rails, which only
# the nearest M5 vias relieve. A 0.312 um strap takes a 12-cut V4 array.
set sram_strap_width_um   0.312
set sram_strap_spacing_um 0.168
set sram_strap_pitch_um   0.96

# M6 and M7 land on the tiles' M5 pins and the strips' M5 straps
set m6_width_um           0.288
set m6_spacing_um         0.096
set m6_pitch_um           5.4
set m7_width_um           0.544
set m7_spacing_um         0.128
set m7_pitch_um           10.8
# The M7 pairs stand over this macro's centre line (top_pdn.tcl)
set pdn_aligned_macro     fakeregfile_64x64

# M8 and M9 mesh. The M9 straps are the supply pins, and each rail has a
# bump on a 50 um grid. At a 25 um pitch the mesh alone dropped 20 mV in the
# east strip, and at 10 um the tiles still saw 2.4%, so the straps stand
# 5 um apart. M8 may be at most 2 um wide.
set m8_width_um           1.6
set m8_spacing_um         0.4
set m8_pitch_um           5.0
set m9_width_um           1.6
set m9_spacing_um         0.4
set m9_pitch_um           5.0
set bump_pitch_um         50.0
# A bump's pad and the spacing of the sign-off power sources along the M9
# strap under it
set bump_pad_um           16.0
set bump_point_um         2.0

# Via arrays above M5 need a wider cut pitch than pdngen gives them
set cut_pitch_m6_m7       {0.34 0.08}
set cut_pitch_m7_m8       {0.114 0.114}
set cut_pitch_m8_m9       {0.114 0.114}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count      4
set scan_chain_first      24
set scan_enable_port      scan_en
set scan_mode_port        scan_mode
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_flop_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
# The fabric domain's flops form the first chain alone. Reset synchronizers
# stay plain flops, and no chain ends on the first stage of a data
# synchronizer.
set scan_clock_chains     {fab_clk}
set scan_exclude          {u_reset_control.*}
set scan_sync_first       {*_sync.first_stage_reg}
set scan_output_gate      {AND2x2_ASAP7_75t_L A B Y}
# Chains run through one clock group after another, a group being the flops
# behind one clock gate or on one unit's ungated tree. In run r24, stitched
# by place alone, a scan hop across two groups took 1.9 hold buffers in
# shift and a hop within one 0.24. The tile keeps its chains by place.
set scan_by_clock_group   1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.70
# The units' fences are placed apart from the macros (region_place.tcl)
set place_regions_apart   1
set place_routability     0
set place_pad_left        1
set place_pad_right       1
set clock_wire_layer      M5

# Pins keep the places the floorplan gave them
set pins_follow_placement 0
set repair_live_ports     {scan_en scan_mode}
set repair_hold_inputs    {scan_in*}

# Long top-level wires get repeaters, so that the tile pins see a sharp edge
set repair_wire_um        200
set repair_margin_ps      20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the tree builder and get a buffer of their own,
# fed beside the nearest leaf buffer of the south and east trees. The tiles
# get a trunk of their own, and delay buffers then balance every group
# against the tiles' internal latency.
set cts_detached_masters  $sram_names
set cts_sram_buffer       BUFx8_ASAP7_75t_L
set tree_other_clock_ports {fab_clk}
set tile_trunk_offset_um  5.0
set cts_delay_buffer      BUFx2_ASAP7_75t_L
set cts_delay_limit       60
set cts_root_buffer       BUFx12_ASAP7_75t_L
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size      24
# The tree builder formed the same leaves at 30 um as at 50 um (runs r24
# and r23), one aligner leaf with a flop 46 um from its buffer, whose clock
# pin read 75.0 ps at TT. The ECO stage moves every sink farther than this
# from its leaf buffer to the nearest leaf of the same tree.
set cts_cluster_diameter  30
set cts_setup_margin_ps   10
set cts_hold_margin_ps    10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_layer_adjustments {M2 0.2 M3 0.2 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Resistance and capacitance per um by layer, fitted to the extracted wires
# of run r16 (capacitance to net totals, resistance to wire delay). The
# kit's M2 resistance read 55% high there and its M7 capacitance 28% low.
set route_layer_rc {
  M2  3.79e-02  1.53e-01
  M3  4.47e-02  1.62e-01
  M4  2.29e-02  2.05e-01
  M5  2.45e-02  1.82e-01
  M6  1.27e-02  1.53e-01
  M7  1.33e-02  1.88e-01
}

# With those values the routed slack of run r16's worst paths still fell up
# to 49.5 ps below the estimate for setup, and its long nets broke the slew
# limit, so the repair keeps margins on both. Hold keeps 15 ps: at 30 ps on
# three corners the hold repair of run r18 had not ended after two hours.
set route_setup_margin_ps 50
set route_hold_margin_ps  15
set route_electrical_margin 20
set route_slew_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set route_tie_separation_um 1.0
# Detailed routing stops after 20 iterations. In run r19 the markers fell to
# 9 by iteration 11 and stayed there in iteration 12, at 4 to 20
# minutes an iteration on one worker; what is left goes to the ECO stage's
# routing, and the sign-off routing check judges the result.
set route_end_iteration   20

# Every clock group is balanced again on the global routes, to the target
# of least flat skew under the specification's 5% OCV. A delay buffer adds
# about 19 ps there.
set route_clock_groups    1
set route_clock_delay_step_ps 19
set route_clock_delay_limit 150
set route_clock_derate    0.05

# Clock buffers whose sinks' slew at SS passes this get the next size; 65 ps
# at SS reads about 58 ps at TT, where the limit is 60
set route_clock_slew_ps     65
set route_clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ECO on the routed database, judged on extracted wires
set eco_setup_margin_ps   10
set eco_hold_margin_ps    10
set eco_route_attempts    4
set eco_vt_swap_rounds    10
set eco_hold_swap_setup_ps 60
# The nets that the ECO's routing touches come out slower than their
# placement estimate: in run r19, repaired at no margin, 8 pins ended up to
# 11.8% over the slew limit
set eco_electrical_margin 15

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

# The tile's own GDS, which the merge needs and the other stages do not
if {[info exists ::env(TILE_GDS)]} {
  lappend gds_files $::env(TILE_GDS)
}
set gds_allow_empty       {fake.*}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Clocks of the timing model, with no driver, load or derate
set abstract_clocks       {core_clk 903 fab_clk 2500}
# The max_transition of every input pin of the kit's cells
set abstract_pin_max_transition_ps 320
