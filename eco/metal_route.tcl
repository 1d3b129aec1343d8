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

# tapped nets
# A net that only gains pins keeps its wires, which are held with the rest.
# Its new pins join a branch net of their own for this session, eco_tap_N,
# whose last pin is one straight wire of the kept ones, the one nearest to
# the new pins among those that eco/metal_anchor.tcl allows. That wire is
# left out of the held shapes and stands as the pin of a block made for it,
# which has no obstruction, so that the router reaches it like a block's
# pin. The splice adds the branch's wires to the kept ones.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc find_iterm {inst_name pin_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "METAL ROUTE: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "METAL ROUTE: no pin $pin_name on $inst_name"
  }
  return $iterm
}
proc rect_distance {x y x1 y1 x2 y2} {
  set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
  set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
  return [expr {$dx + $dy}]
}
set tapped [dict create]
if {![file exists $build_dir/metal_tapped.txt]} {
  error "METAL ROUTE: $build_dir/metal_tapped.txt is missing"
}
set file [open $build_dir/metal_tapped.txt]
foreach line [split [read $file] \n] {
  if {$line ne "" && ![string match #* $line]} {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      error "METAL ROUTE: tapped line '$line' is not NET INSTANCE PIN"
    }
    dict lappend tapped [lindex $fields 0] [lrange $fields 1 2]
  }
}
close $file

set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source eco/metal_anchor.tcl
set tap_anchors [dict create]
set tap_iterms [dict create]
set tap_distances [dict create]
set tap_insts {}
set tap_file [open $build_dir/metal_taps.txt w]
puts $tap_file "# written by eco/metal_route.tcl: branch net, tapped net, and the layer and corners of the kept wire it joins, in database units"
dict for {name pins} $tapped {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} {
    error "METAL ROUTE: tapped net $name is missing or routed again"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "METAL ROUTE: tapped net $name has no wires to keep"
  }
  set new_iterms {}
  foreach pin $pins {
    set iterm [find_iterm {*}$pin]
    if {[$iterm getNet] ne $net} {
      error "METAL ROUTE: [join $pin /] is not on $name"
    }
    lappend new_iterms $iterm
  }
  # the kept wire nearest to a new pin
  set anchor {}
  set best 0
  foreach candidate [anchor_wires $wire] {
    foreach new $new_iterms {
      set distance [rect_distance {*}[pin_center $new] {*}[lrange $candidate 1 end]]
      if {$anchor eq "" || $distance < $best} {
        set anchor $candidate
        set best $distance
      }
    }
  }
  if {$anchor eq ""} {
    error "METAL ROUTE: tapped net $name has $anchor_rule"
  }
  dict set tap_distances $name [expr {$best / double($dbu)}]
  dict set tap_anchors $name $anchor
  dict set tap_iterms $name $new_iterms
}

# the blocks that stand for the anchor wires, one a tapped net
proc micron_text {value} {
  global dbu
  return [format %.4f [expr {$value / double($dbu)}]]
}
set lef [open $build_dir/metal_taps.lef w]
puts $lef "# written by eco/metal_route.tcl: a block for each anchor wire, its pin the wire"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set tap_index 0
dict for {name anchor} $tap_anchors {
  lassign $anchor layer_name x1 y1 x2 y2
  set width [micron_text [expr {$x2 - $x1}]]
  set height [micron_text [expr {$y2 - $y1}]]
  puts $lef "MACRO eco_tap_anchor_$tap_index\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
  puts $lef "  PIN A\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer_name ;"
  puts $lef "        RECT 0 0 $width $height ;\n    END\n  END A\nEND eco_tap_anchor_$tap_index"
  incr tap_index
}
puts $lef "END LIBRARY"
close $lef
if {[dict size $tap_anchors]} {
  read_lef $build_dir/metal_taps.lef
}

set tap_index 0
dict for {name anchor} $tap_anchors {
  lassign $anchor layer_name x1 y1 x2 y2
  set net [$block findNet $name]
  set master [[ord::get_db] findMaster eco_tap_anchor_$tap_index]
  if {$master eq "NULL"} {
    error "METAL ROUTE: block eco_tap_anchor_$tap_index was not read"
  }
  set inst [odb::dbInst_create $block $master eco_tap_anchor_$tap_index]
  $inst setLocation $x1 $y1
  $inst setPlacementStatus FIRM
  lappend tap_insts $inst
  set new_iterms [dict get $tap_iterms $name]

  $net setDoNotTouch 0
  set tap_net [odb::dbNet_create $block eco_tap_$tap_index]
  foreach iterm $new_iterms {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$inst findITerm A] connect $tap_net
  dict set touched [$tap_net getName] 1
  puts $tap_file [join [list [$tap_net getName] $name {*}$anchor] \t]
  puts "METAL ROUTE: $name keeps its wires, branch [$tap_net getName] to [llength $new_iterms] new pins from its $layer_name wire ([micron_text $x1] [micron_text $y1]) ([micron_text $x2] [micron_text $y2]), [format %.1f [dict get $tap_distances $name]] um away"
  incr tap_index
}
close $tap_file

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
    set anchor {}
    set anchor_cut 0
    if {[dict exists $tap_anchors [$net getName]]} {
      set anchor [dict get $tap_anchors [$net getName]]
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {$anchor ne "" && ![$shape isVia] && [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]] eq $anchor} {
        incr anchor_cut
        continue
      }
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
    if {$anchor ne "" && $anchor_cut != 1} {
      error "METAL ROUTE: the anchor wire of [$net getName] stands $anchor_cut times among its shapes"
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
# Every net routed here that joins two pins or more has wires now.
set unrouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "METAL ROUTE: [llength $unrouted] nets have no wires after routing: [lrange $unrouted 0 9]"
}

# Cutting an anchor wire out of its net leaves markers that no layout has,
# so the router's report is judged after this session, by
# scripts/route_markers.py.

# The splice takes only the routed nets from this session, so the held nets
# leave it without their special wires, some of which are slivers that DEF
# cannot write as such (ODB-0465).
foreach inst $tap_insts {
  odb::dbInst_destroy $inst
}
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $build_dir/metal_route.def
