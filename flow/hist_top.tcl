# Histogrammer top settings

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set code_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_master $code_master
set part_master_name hist_part
set part_view_dir [file dirname $::env(BUILD_DIR)]/hist_part/views

# libraries
set lef_files [list \
  $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$code_master.lef \
  $part_view_dir/$part_master_name.lef]
set slow_lib_files [list \
  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${code_master}_slow_1p08V_125C.lib \
  $part_view_dir/${part_master_name}_slow.lib]
set typ_lib_files [list \
  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${code_master}_typ_1p20V_25C.lib \
  $part_view_dir/${part_master_name}_typ.lib]
set fast_lib_files [list \
  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${code_master}_fast_1p32V_m55C.lib \
  $part_view_dir/${part_master_name}_fast.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
# The core is the four partitions, the spine between the west and east
# pairs and the channels between the south and north partitions. The ring
# sits in the margin around it.
set ring_margin 33.0
# The spine's width is set by the wires that pass the code table columns,
# not by its cells, and it may take any multiple of the site width, since
# the partitions' straps are symmetric about the die's centre line.
set spine_width 466.08
set channel_height 37.80
set core_utilization 63.0

# macros
# Partition pins face the spine in every orientation. The code table
# columns stand back to back, pins facing out, with table k on the side of
# partition k. Each pair is pushed toward its own end of the spine, because
# the wiring along the spine peaks between the partitions' pin groups, where
# a column would leave it only the two side strips. The south pair stands
# 48 rows up, so that the TDC capture and its hold buffers fit under it at
# the narrower spine, and the north pair touches the core's edge.
set part_index_pattern {part[^0-9]*([0-3])}
set part_sites {
  0 {west south R0}
  1 {west north MX}
  2 {east north R180}
  3 {east south MY}
}
set code_index_pattern {code[^0-9]*([0-3])}
set code_sites {
  0 {west south R270}
  1 {west north R270}
  2 {east north R90}
  3 {east south R90}
}
set code_gap 4.80
set code_end_rows {48 0}
set macro_halo 10.0
# Registers held beside the column of the code table macro whose data they
# carry, each pattern with its bits per macro. A fire pulse flop sits beside
# its emitter's code byte, because its compare reads eight shot code bits and
# the pin takes one wire. The read data of a column pair is held beside its
# west column.
set code_region_depth 30.0
set code_region_members {
  u_code_table\.code_dout_q   64
  u_sequencer\.shot_code_q    64
  u_sequencer\.fire_pulse     8
  u_code_table\.pair_rdata_q  32
}
# Legalization treats a region as a fence, and these four cover a third of
# the spine's rows while their registers fill a fifth of them. Once placed,
# the registers stay, and the regions are released before the clock tree so
# that repair buffers and diodes may use the rows between them.
set release_regions 1
set row_min_width 20.0

# pins
# TDC channel c is tdc_valid[c], tdc_mask[c] and tdc_time[14c+13:14c].
# Channels 0 to 15 enter the west half of the spine's south edge and 16 to
# 31 the east half, with the clock between them.
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set clock_port core_clk
set clock_pin_layer Metal4
set clock_clearance 6.0
set pin_groups_south_middle {
  clock    {core_rst_n tdc_arm tdc_epoch}
}
set pin_groups_north {
  apb      {apb_*}
  readout  {readout_*}
}
set pin_groups_west {
  fire     {fire_*}
  scan     {scan_* test_mode}
  tap      {tap_*}
}
set west_pin_reach 20.0

# grid
set rail_width 0.44
# A strap at most rail_reach past a row's end, in a macro's halo, is joined
# to the row's rail carried on in Metal1, rail_clearance or more from the
# macro.
set rail_reach 8.0
set rail_clearance 2.0
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set top_strap_width 2.20
set top_strap_pitch 50.40
set spine_strap_width 2.20
set north_taps {0.1667 0.5 0.8333}
set south_taps {0.25 0.75}
set tap_width 10.0

# scan
# TAP flops and spare flops are not scanned.
set scan_enable_port scan_en
set scan_chains 24
set lockup_latch sg13g2_dllrq_1
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_exclude {u_tap* spare_*}
set scan_strip 20.0
set part_scan_chains [file dirname $::env(BUILD_DIR)]/hist_part/scan_chains.tsv
# The first stage of a synchronizer must feed only its second stage, so none
# of these may end a chain or stand before a lockup latch.
set scan_sync_stages {*.meta* *release_chain?0?* *sync_chain?0?*}

# spare cells
# A group serves the changes this block is likely to need: an inverted or
# buffered signal, a two-input gate, an AND-OR or OR-AND term such as an
# added enable or clear, a mux for a new select, an XOR for a parity or a
# compare, and a flop with reset for a new state bit. Its ties are counted
# in the spare area.
set spare_mix {
  sg13g2_inv_1    2
  sg13g2_buf_2    1
  sg13g2_nand2_1  2
  sg13g2_nor2_1   2
  sg13g2_and2_1   1
  sg13g2_or2_1    1
  sg13g2_a21oi_1  1
  sg13g2_o21ai_1  1
  sg13g2_mux2_1   1
  sg13g2_xor2_1   1
  sg13g2_dfrbpq_1 1
}
set spare_flops sg13g2_df*
set spare_clock core_clk
set spare_clock_pin CLK
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_max_distance 150.0
set spare_area_range {1.0 2.0}
# About 30 groups on the spine's rows, to which the channel rows are cut
# back, 1.6% of the cell area.
set spare_pitch {160.0 160.0}

# placement
set place_density 0.70
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-Metal5
# The spine's side strips carry the north-south buses, so Metal2 and Metal3
# keep more of their tracks here than in the partition. TopMetal1 wires at
# their own width and spacing fit only on every other track.
set layer_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15 TopMetal1 0.5 TopMetal2 0.15}

# clock tree
# The tree starts at the south edge and climbs the spine. Partition clock
# pins are sinks whose own insertion delay, from their timing views, counts
# in the balance. The code table SRAMs are clocked ahead of their read data
# flops as in the partition.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_slew 0.15
set clock_max_skew 0.12
set sram_clock_lead -0.25

# In shift the tester drives core_clk and apb_pclk from one clock, and scan
# and functional paths hop between the two trees. The APB tree is short, so
# its root is lengthened with buffers until its registers are clocked with
# the core's at the fast corner.
set balanced_clock pclk
set balanced_port apb_pclk
set balance_reference core_clk
set balance_scene shift_fast
set balance_tolerance 0.05
set balance_buffer sg13g2_buf_2
set balance_limit 40

# timing repair
set setup_margin 0.0
set hold_margin 0.05
set sram_hold_margin 0.10
set hold_uncertainty 0.05
set slew_margin_after_hold 10
# Setup repair rebuilt the core reset's test bypass into gates whose side
# input test_mode no longer blocks under case analysis, so core_rst_n reached
# the registers' D pins in function mode by a path that only the logic rules
# out. At the top no cone of logic is rebuilt.
set repair_options {-skip_remap}
set static_test_ports {test_mode scan_en}

# wires
set wire_cap_scale {slow 1.12 fast 0.88}

# routing
# The top's side of every partition pin gets a diode too, beside each
# partition input and beside each gate that a partition output drives, so
# that no top wire depends on the abstract's antenna figures alone.
set antenna_cell sg13g2_antennanp
set antenna_inset 8.0
set antenna_ratio_margin 10
set diode_blocks [list $part_master_name]
set route_rounds 3
set route_end_iteration 64

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set gds_files [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $sram_dir/gds/$code_master.gds \
  [file dirname $::env(BUILD_DIR)]/hist_part/final.gds]

# views
set view_source place
