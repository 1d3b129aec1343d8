# Global routing, repair and detailed routing

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
source flow/test_pins.tcl
if {![info exists repair_options]} {
  set repair_options {}
}
set_thread_count $::env(THREADS)

read_db $build_dir/cts.odb
foreach lib [concat $slow_lib_files $fast_lib_files] {
  read_liberty $lib
}

# constraints by mode, slow and fast corners, on the built tree
set ::clock_tree_built 1
set modes {}
foreach mode {func shift capture mbist tap} {
  set variable SDC_[string toupper $mode]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    read_sdc -mode $mode $::env($variable)
    define_scene ${mode}_slow -mode $mode -liberty $slow_lib_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_lib_files
    lappend modes $mode
  }
}
set_propagated_clock [all_clocks]

source flow/wire_rc.tcl
scale_estimates $modes
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == $sram_master"] \
  -filter "name =~ *CLK"]
lassign [split $signal_layers -] bottom_layer top_layer

# The SRAMs keep the wider hold margin of the tree step.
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

proc repair_setup_and_hold {} {
  global setup_margin hold_margin hold_uncertainty sram_hold_margin repair_options
  repair_design
  repair_test_pins
  repair_timing -setup -setup_margin $setup_margin {*}$repair_options
  sram_hold_uncertainty [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}]
  repair_timing -hold -hold_margin $hold_margin {*}$repair_options
  sram_hold_uncertainty 0
}

proc read_routed_parasitics {stem} {
  global modes
  write_corner_parasitics $stem
  foreach mode $modes {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner ${stem}_$corner.spef
    }
  }
}

proc report_scenes {title} {
  global modes
  puts "$title"
  puts [format "%-14s %10s %10s %10s" scene "setup ns" "TNS ns" "hold ns"]
  foreach mode $modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts [format "%-14s %10.3f %10.3f %10.3f" $scene [worst_slack -max -scene $scene] \
        [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
  }
}

proc route_details {} {
  global bottom_layer top_layer route_end_iteration build_dir
  if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
  }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_end_iteration -output_drc $build_dir/route_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)
}

# input diodes
# Each input gets a diode beside its pin, so that the level above may bring
# any length of wire to it. Their names leave out the port's brackets, which
# the power analysis cannot match between netlist and parasitics.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set die [$block getDieArea]
set inset [expr {round($antenna_inset * $dbu)}]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset - [$diode_master getWidth])}]
  set name input_diode_[string map {[ _ ] {}} [$bterm getName]]
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "input diodes: $diodes"

# A partition input gets its diode beside the pin, and a gate driven by a
# partition output gets one beside the gate.
proc add_diode {net x y name} {
  global block diode_master
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
set diodes 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $diode_blocks [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set stem [string map {[ _ ] {} . _} [$inst getName]_[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y block_diode_$stem
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      set sink 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMin] [$box yMin] block_diode_${stem}_$sink
        incr sink
        incr diodes
      }
    }
  }
}
puts "partition diodes: $diodes"
global_connect
detailed_placement
check_placement

# global route
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
repair_setup_and_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion.rpt

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_placement

estimate_parasitics -global_routing
report_scenes "global route"
write_db $build_dir/grt.odb

# detailed route
route_details
check_antennas -report_file $build_dir/route_antenna.rpt

# repair on extracted wires
# A round repairs what misses at either corner and routes the changed nets
# again. Hold is judged with the SRAMs' wider margin.
for {set round 1} {$round <= $route_rounds} {incr round} {
  read_routed_parasitics $build_dir/route
  sram_hold_uncertainty [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  sram_hold_uncertainty 0
  puts [format "extracted round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
  if {$setup >= $setup_margin && $hold >= $hold_margin} {
    break
  }
  repair_setup_and_hold
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/grt_congestion.rpt
  route_details
  check_antennas -report_file $build_dir/route_antenna.rpt
}

write_db $build_dir/route.odb
write_def $build_dir/route.def

# reports
read_routed_parasitics $build_dir/route
report_scenes "detailed route"
foreach mode $modes {
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $build_dir/route_$mode.rpt
  report_checks -scenes ${mode}_fast -path_delay min -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $build_dir/route_${mode}_hold.rpt
}
report_checks -scenes func_slow -path_delay max -through [get_pins -of_objects \
  [get_cells -hier -filter "ref_name == $sram_master"] -filter "name =~ A_DOUT*"] \
  -format full_clock_expanded > $build_dir/route_sram_read.rpt
