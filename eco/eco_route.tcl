# Routing of the nets that the ECO changed, on the frozen top's wires

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/eco_place.odb
source $build_dir/eco_changes.tcl
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

proc route_details {} {
  global bottom_layer top_layer route_end_iteration build_dir
  if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
  }
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_end_iteration -output_drc $build_dir/eco_route_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)
}

# global route of the changed nets
# The changed pins are joined once more inside the incremental session, so
# that the router takes their nets as changed, and those nets lose their old
# wires. Every other net keeps its wires.
global_route -start_incremental
foreach entry $eco_changed_pins {
  lassign $entry inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}
set rerouted 0
foreach name $eco_changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build_dir/eco_grt_congestion.rpt
puts "ECO: $rerouted nets lost their wires"

# detailed route, with antenna repair while the check finds a violation
route_details
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $build_dir/eco_route_antenna.rpt]
  puts "ECO: antenna round $round, $violations nets in violation"
  if {$violations == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/eco_grt_congestion.rpt
  route_details
}

check_placement

write_db $build_dir/route.odb
write_def $build_dir/route.def

# extraction by corner, which the top's views read beside the database
source flow/wire_rc.tcl
write_corner_parasitics $build_dir/route
