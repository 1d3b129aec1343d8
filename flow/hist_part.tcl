# Histogram partition settings

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_master $bank_master

# libraries
set lef_files [list \
  $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$bank_master.lef]
set slow_lib_files [list \
  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib]
set typ_lib_files [list \
  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib]
set fast_lib_files [list \
  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
# The width is two bank SRAMs side by side and the margins. The height is
# the two SRAM strips plus a logic band sized for 63% utilization.
set die_width 1392.48
set die_height 990.36
set core_margin {3.78 3.78 4.80 4.80}
set core_utilization 63.0

# macros
# Banks 0 and 1 form the south strip, 2 and 3 the north strip. Banks 0 and
# 3 take the crossing lanes, so they sit on the east side next to the pins.
set bank_index_pattern {bank[^0-9]*([0-3])}
set bank_sites {
  0 {east south MX}
  1 {west south MX}
  2 {west north R0}
  3 {east north R0}
}
set bank_region {120.0 90.0}
set macro_halo 10.0
set row_min_width 20.0

# pins
# Every pin is on the east edge, which faces the spine in all four copies.
# Groups run from the south end of the logic band to its north end, and the
# clock pin sits at the middle of the edge. Both lane groups go to the north
# end, because in all four orientations that end faces the die's centre
# line, where each neighbour's lanes arrive too.
set pin_edge right
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set pin_groups_south {
  scan     {scan_in* scan_out* scan_en test_mode}
  bist     {bist_*}
  time     {ts_*}
}
set clock_port core_clk
set clock_pin_layer Metal5
set clock_clearance 6.0
set pin_groups_middle {
  reset    {core_rst_n}
}
set pin_groups_north {
  context  {ctx_*}
  readout  {ro_* part_empty part_ready}
  settings {reg_*}
  lanes    {xin_lo_* xout_lo_* xout_hi_* xin_hi_*}
}

# grid
# TopMetal1 straps are the supply pins. VDD and VSS alternate at half the
# pitch, and a VDD strap lies on the top's centre line, 1,625.52 um east of
# the west partitions' origin. The pattern is then symmetric about that
# line, so the mirrored copies land on the same lattice whatever the
# spine's width, as long as the die stays centred there.
set strap_axis 1625.52
set rail_width 0.44
# A strap at most rail_reach past a row's end, in a macro's halo, is joined
# to the row's rail carried on in Metal1, rail_clearance or more from the
# macro.
set rail_reach 8.0
set rail_clearance 2.0
set strap_width 2.20
set strap_pitch 50.40
set sram_strap_width 2.00
set sram_strap_pitch 20.00
set sram_strap_offset 5.00

# scan
set scan_enable_port scan_en
set scan_chains 6
set lockup_latch sg13g2_dllrq_1
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_exclude {spare_*}
set scan_strip 20.0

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
# About 40 groups on the logic band, 1.5% of the cell area.
set spare_pitch {140.0 140.0}

# placement
set place_density 0.70
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# views
set view_source place

# clock tree
# Leaves stay within the kit's fanout limit of 8, which binds clock nets too.
# The SRAM clock pins are built this far ahead of the registers.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_slew 0.15
set clock_max_skew 0.12
set sram_clock_lead -0.25

# timing repair
# hold_uncertainty repeats the constraints' own figure, because an
# uncertainty set on the SRAM clock pins replaces the clock's.
set setup_margin 0.0
set hold_margin 0.05
set sram_hold_margin 0.10
set hold_uncertainty 0.05

# wires
# Sign-off times the slow corner with 12% more wire capacitance than
# extraction gives, and the fast corner with 12% less.
set wire_cap_scale {slow 1.12 fast 0.88}

# routing
set antenna_cell sg13g2_antennanp
set antenna_inset 8.0
set antenna_ratio_margin 10
set diode_blocks {}
set route_rounds 3
set route_end_iteration 64

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set gds_files [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $sram_dir/gds/$bank_master.gds]
