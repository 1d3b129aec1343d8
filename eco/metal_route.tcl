# Routing of a metal-only change's touched nets, with every other wire held

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# The session starts from the patched DEF, because the router crashes on this
# flow with the database read instead.
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/metal_edit.def
set block [ord::get_db_block]

set touched [dict create]
set file [open $build_dir/metal_touched.txt]
foreach line [split [read $file] \n] {
  if {$line ne "" && ![string match #* $line]} {
    if {[$block findNet $line] eq "NULL"} {
      error "METAL ROUTE: touched net $line is not in the patched DEF"
    }
    dict set touched $line 1
  }
}
close $file

# held nets
# Given as special nets, with each wire shape as a special wire, the other
# nets stay as they are: the router neither routes them again nor moves their
# wires aside, which it does to ordinary wires even when they are FIXED.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
puts "METAL ROUTE: [llength $held_nets] nets held with $held_shapes shapes, [dict size $touched] to route"

# global route
# The guides stay on the flow's lowest signal layer to Metal4, and the
# detailed router may drop to Metal1 only to reach pins.
set top_layer Metal4
set bottom_layer [lindex [split $signal_layers -] 0]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set_routing_layers -signal $bottom_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set cells [llength [$block getInsts]]
global_route -congestion_report_file $build_dir/metal_route_congestion.rpt -verbose

# detailed route
# Antennas are cured with metal bridges only, since a metal-only change
# may add no diode.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -droute_end_iter $route_end_iteration -bridge_antennas \
  -output_drc $build_dir/metal_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "METAL ROUTE: router violations $violations"
if {[llength [$block getInsts]] != $cells} {
  error "METAL ROUTE: the router changed the cell count from $cells to [llength [$block getInsts]]"
}
if {$violations > 0} {
  error "METAL ROUTE: $violations router violations left, see $build_dir/metal_route_drc.rpt"
}

# The splice takes only the routed nets from this session, so the held nets
# leave it without their special wires, some of which are slivers that DEF
# cannot write as such (ODB-0465).
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $build_dir/metal_route.def
