# Clock tree and timing repair

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
source flow/test_pins.tcl
if {![info exists repair_options]} {
  set repair_options {}
}
set_thread_count $::env(THREADS)

read_db $build_dir/place.odb
if {[info exists release_regions] && $release_regions} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
}
foreach lib [concat $slow_lib_files $fast_lib_files] {
  read_liberty $lib
}

# constraints by mode, slow and fast corners
proc read_modes {} {
  set modes {}
  foreach mode {func shift capture mbist tap} {
    set variable SDC_[string toupper $mode]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      read_sdc -mode $mode $::env($variable)
      lappend modes $mode
    }
  }
  return $modes
}
set modes [read_modes]
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_lib_files
  define_scene ${mode}_fast -mode $mode -liberty $fast_lib_files
}

source flow/wire_rc.tcl
scale_estimates $modes
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# port buffers
# Every port that switches gets a buffer of its own beside its pin.
buffer_ports
detailed_placement

# SRAM clock pins
# The read data goes straight into a flop with little to spare, so the SRAMs
# are clocked ahead of their capture flops. CTS_ARGS has the tree build this
# latency as skew, and the latency is then dropped.
set sram_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == $sram_master"] \
  -filter "name =~ *CLK"]
foreach mode $modes {
  set_mode $mode
  set_clock_latency $sram_clock_lead $sram_pins
}

# tree
set tree_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_args [subst $::env(CTS_ARGS)]
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none {*}$tree_args
set_propagated_clock [all_clocks]

# clock balance
# The balanced clock's root net is buffered again after its port, one stage at
# a time, until its registers' mean arrival reaches the reference clock's.
if {[info exists balanced_clock]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival $balance_reference $balance_scene] - $balance_tolerance}]
  set stages 0
  while {[mean_clock_arrival $balanced_clock $balance_scene] < $target} {
    if {$stages == $balance_limit} {
      error "clock balance: $balanced_clock still early after $stages stages"
    }
    set root [get_nets -of_objects [get_ports $balanced_port]]
    insert_buffer -buffer_cell $balance_buffer -net $root -buffer_name ${balanced_clock}_balance
    estimate_parasitics -placement
    incr stages
  }
  puts [format "clock balance: %d stages on %s, mean arrival %.3f ns against %.3f ns of %s at %s" \
    $stages $balanced_clock [mean_clock_arrival $balanced_clock $balance_scene] \
    [expr {$target + $balance_tolerance}] $balance_reference $balance_scene]
}

# constraints on the tree
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so every mode is read again.
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]

# setup
estimate_parasitics -placement
repair_design
repair_test_pins
repair_timing -setup -setup_margin $setup_margin {*}$repair_options

# hold
# Hold into the SRAMs gets a wider margin than the rest, because their input
# checks at the fast corner come out tighter at sign-off than here. It goes in
# as extra hold uncertainty on their clock pins for the repair only.
proc sram_hold_uncertainty {value} {
  global modes sram_pins
  foreach mode $modes {
    set_mode $mode
    if {$value > 0} {
      set_clock_uncertainty -hold $value $sram_pins
    } else {
      unset_clock_uncertainty -hold $sram_pins
    }
  }
}
sram_hold_uncertainty [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}]
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
sram_hold_uncertainty 0

# Cells moved aside for hold can leave a long net just over its slew limit,
# so at the top the electrical repair runs once more, with a margin.
if {[info exists slew_margin_after_hold]} {
  repair_design -slew_margin $slew_margin_after_hold
}

# legalize
detailed_placement
check_placement

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

# reports
estimate_parasitics -placement
report_clock_latency -scenes func_slow
report_clock_latency -scenes func_fast
foreach mode $modes {
  foreach corner {slow fast} {
    puts "scene ${mode}_$corner"
    report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 1 -format end
    report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 1 -format end
  }
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $build_dir/cts_$mode.rpt
  report_checks -scenes ${mode}_fast -path_delay min -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $build_dir/cts_${mode}_hold.rpt
}
report_tns
report_tns -min
report_checks -scenes func_slow -path_delay max -through [get_pins -of_objects \
  [get_cells -hier -filter "ref_name == $sram_master"] -filter "name =~ A_DOUT*"] \
  -format full_clock_expanded > $build_dir/cts_sram_read.rpt
