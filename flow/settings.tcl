# libraries
set design argus_pdc
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_256x34}
set macro_lefs [lmap master $macro_masters {string cat $platform/lef/$master.lef}]
set macro_libs [lmap master $macro_masters {string cat $lib_dir/$master.lib}]
set vts {RVT LVT SLVT}
set vt_suffix(RVT) R
set vt_suffix(LVT) L
set vt_suffix(SLVT) SL
set corners {slow fast}
set corner_lib(slow) SS
set corner_lib(fast) FF
set clock_wire_layer M5
set layer_resistance(M8) 8.4e-3
set layer_resistance(M9) 8.9e-3

proc cell_libs {corner vts} {
    set files {}
    foreach vt $vts {
        lappend files \
            $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# synthesis
set synth_corner SS
set synth_base_vt RVT
set synth_fast_vt LVT
set synth_fast_modules {pdc_length_decoder pdc_mark_resolver}
set synth_period_ps 1111
set synth_driver BUFx2_ASAP7_75t_R
set synth_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
# DFFHQx4 and the asynchronous flip-flops have no scan twin. The scan
# flip-flops come in after floorplan, by swap.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}

# floorplan
# The outline comes from scripts/outline.tcl (make outline) and stays fixed
# from RTL freeze. Until then it is sized again only when the RTL moves the
# starting utilization out of its tolerance. The die is the bounding box, and
# the ITLB takes the quarter northeast of the west leg's width and the lower
# leg's height.
set die_width 276.048
set die_height 184.680
set core_margin 1.08
set west_leg_width 138.024
set lower_leg_height 92.340
set target_utilization 46.0
set utilization_tolerance 1.0
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
# The routing obstruction over the ITLB quarter reaches this many of each
# signal layer's track pitches beyond the quarter's west and south edges, so
# that no wire runs on the last track beside it.
set itlb_keepout_tracks 1
set itlb_keepout_layers {M3 M4 M5 M6 M7}
set itlb_row_gap 1.35

# SRAM row from west to east: channels, and columns of one or two macros
# (bottom first) named by the way index that ends their wrapper's path.
# Every macro has its pins toward a channel and its address pins south.
set macro_row {
    {fakeram_256x128 {0} R180}
    {channel 10.0}
    {fakeram_256x128 {1} MX}
    {fakeram7_256x34 {0 1} R180}
    {channel 8.0}
    {fakeram7_256x34 {2 3} MX}
    {fakeram_256x128 {2} R180}
    {channel 10.0}
    {fakeram_256x128 {3} MX}
}
set macro_band_north 16.2
set macro_halo 1.08
# Two macros stacked in one column stand this far apart, so that the wires
# leaving the lower one's top pin keep their spacing to the upper one.
set macro_stack_gap 1.08
set channel_mouth_depth 12.0

# pin groups, each in the order written to pin_order.txt
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_tracks_between 2
set pin_groups {
    {west  lower  {fr_valid fr_ready fr_mode* fr_page_cross fr_addr* fr_data* sn_valid sn_addr*}}
    {south west   {lk_valid lk_ready lk_seq lk_end lk_mode* lk_offset* lk_addr*}}
    {south middle {rst_core_n clk_core clk_fabric}}
    {east  lower  {dc_ready dc_valid dc_mode* dc_addr* dc_start* dc_end* dc_bytes*}}
    {north west   {rst_fabric_n ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata* scan_en scan_in* scan_out*}}
}

# power grid
set supply_power VDD
set supply_ground VSS
set rail_width 0.018
set mesh_layers {M8 M9}
set mesh_pitch 10.8
set strap_width(M9) 1.6
set strap_spacing(M9) 0.8
set strap_offset(M9) 2.7
set strap_width(M8) 0.288
set strap_first_rail(M8) 10
set strap_rails(M8) {0 3}
set via_cut_pitch 0.114
set rail_via_columns 2

# scan
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_core_chains 15
set scan_fabric_chains 1
# every scan input reaches its chain through a buffer this far inside its pin
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_port_buffer_inset 2.0

# placement
set place_density 0.62
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}
set slvt_max_fraction 0.25
set eco_region_width 36.0
set eco_region_density 0.5

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_R
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_buffer_gap 2.0
# A 30-sink leaf 35 um across on a BUFx8 gave 70 ps of clock slew at TT in
# run 08, against 60: leaves are smaller now, and the tree stage sizes up a
# leaf driver whose sinks still see more than clock_leaf_slew at SS.
set clock_cluster_size 24
set clock_cluster_diameter 30
# A register that the tree builder left on a trunk net joins a leaf net whose
# driver stands within this distance (um), half a cluster's diameter.
set clock_trunk_reach 15
set clock_leaf_slew 65
# Every pin of the trees, buffer inputs too, is held to the constraints'
# clock-path slew of 75 ps at each corner. The tree stage mends a net whose
# pins see more than clock_split_slew at SS on placement parasitics (ps),
# or clock_leaf_slew where it reaches register clock pins, in up to
# clock_split_rounds rounds (flow/clock_split.tcl); placement parasitics
# read higher than routed ones on these nets. A single-pin net whose driver
# is as large as it goes gets a clock_split_buffer midway.
set clock_split_slew 70
set clock_split_rounds 6
set clock_split_buffer BUFx12f_ASAP7_75t_L
# Routed, the repair stage gives the driver of a clock net whose pins see
# more than this at SS (ps) a faster flavor.
set clock_route_slew 70
set clock_balance_limit 24
# Delay cells for hold repair: a direct QN-to-SI hop took up to five BUFx2
# in run 07 (5,298 of its 8,783 hold buffers).
set hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R
    */HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
set setup_margin 10
# Run 08 routed three shift hops at -0.8 to 0.0 ps of hold after a 12 ps
# margin at global routing; hold_cell_rounds mends what repair_timing leaves.
set hold_margin 15
set hold_fix_cell */HB1xp67_ASAP7_75t_R
set hold_fix_setup_room 100
set hold_fix_round_cells 200
set hold_fix_count 0

# routing
set signal_layers {M1 M7}
set power_layers {M8 M9}
set signal_route_layers {M2 M7}
set clock_route_layers {M4 M7}
# Capacity held back from global routing, by layer. M2 and M3 carry the
# pins, and detailed routing spent most of run 07 on their access; the upper
# layers were nearly idle (M5 6%, M7 under 1% of their tracks).
set routing_adjustments {M2 0.7 M3 0.55 M4 0.4 M5 0.2 M6 0.2 M7 0.2}
set route_iterations 64
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# post-route repair on extracted parasitics, where the timer agrees with
# sign-off, so small margins are enough
set repair_setup_margin 5
set repair_hold_margin 5

# balance
# the balance stage's aim for the crossing registers of the two trees (ps)
set clock_balance_target 8
# registers earlier than this before the core tree's mean are delayed (ps)
set clock_early_limit 50
# and no clock pin below a swapped buffer may pass this slew at SS (ps);
# run 09's clock pins read 1.16 times their TT slew at SS, and TT allows 60
set clock_balance_slew 69
# port registers further than this from their clock's mean are moved (% of
# the period); sign-off allows 5%, and 4.5% is 50 ps on clk_core
set clock_port_margin 4.5

# views
# The hand-off views add the typical corner. No stage reads this section.
set corner_lib(typical) TT
set view_corners {slow typical fast}
