# Placement

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
source flow/test_pins.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/scan_swap.odb
foreach lib $slow_lib_files {
  read_liberty $lib
}

# constraints by mode, slow corner
set modes {}
foreach mode {func shift capture mbist tap} {
  set variable SDC_[string toupper $mode]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    read_sdc -mode $mode $::env($variable)
    define_scene ${mode}_slow -mode $mode -liberty $slow_lib_files
    lappend modes $mode
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global placement
global_placement -timing_driven -density $place_density

# scan chains
# Chains follow the placement, so they are stitched once the flops have
# their places, and the legalizer then makes room for the lockup latches.
source flow/scan_stitch.tcl

# spare cells
source flow/spares.tcl

# repair
estimate_parasitics -placement
repair_design
repair_test_pins

# detailed placement
detailed_placement
improve_placement
check_placement

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# reports
estimate_parasitics -placement
report_design_area
foreach mode $modes {
  puts "mode $mode"
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 1 -format end
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $build_dir/place_$mode.rpt
}

# Congestion estimate only: the routes are not kept.
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place_congestion.rpt
