# Spare cell settings of the spare check's cases

set lef_files [list \
  $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
set antenna_cell sg13g2_antennanp

# The case has three groups in ten rows, so its spares are a far larger
# share of the cells than in the design.
set spare_mix {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_mux2_1 1 sg13g2_dfrbpq_1 1}
set spare_flops sg13g2_df*
set spare_clock core_clk
set spare_clock_pin CLK
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_pitch {40.0 37.8}
set spare_max_distance 30.0
set spare_area_range {12.0 40.0}
