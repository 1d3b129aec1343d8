# Synthesis of one level, with the settings that flow.mk puts in the environment

set top $env(TOP)
set build $env(BUILD_DIR)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $env(THREADS)

# Libraries at the slow corner
# Scan flops, latches, delay cells and three-state drivers are left to the layout
# steps, which swap in scan flops and add lockup latches and hold buffers.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1}
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $env(BOX_LIBS) {
    read_liberty $lib
}

# Wire estimate
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach lef $env(BOX_LEFS) {
    read_lef $lef
}

# Registers stay as the RTL names them
# Sign-off compares the layout with the RTL register by register, so no register
# may be merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Design
if {$env(RESETS) ne ""} {
    set_reset_inputs $env(RESETS)
}
# Units kept apart, for an area count by unit
if {[info exists env(KEEP_UNITS)] && $env(KEEP_UNITS) ne ""} {
    set_keep_hierarchy {*}$env(KEEP_UNITS)
}
set boxes {}
foreach box $env(BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Build
file mkdir $build/synth_stages
synthesize -effort medium -stages $build/synth_stages

# Reports
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_stat.txt
report_estimate > $build/synth_estimate.txt
report_check_types > $build/synth_checks.txt
write_register_record $build/synth_registers.tsv

# Cell counts
# Buffers and ties stay out of the logic count, as in sign-off's size check.
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 latches 0 clock_gates 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    dict incr counts cells
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[string match sg13g2_*df* $master]} {
        dict incr counts flops
    } elseif {[string match sg13g2_dl* $master]} {
        dict incr counts latches
    } elseif {[string match sg13g2_*lgcp* $master]} {
        dict incr counts clock_gates
    }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set out [open $build/synth_cells.txt w]
dict for {name value} $counts {
    puts $out "$name $value"
}
puts $out "area_um2 [format %.1f $area]"
close $out

write_netlist $build/synth.v
