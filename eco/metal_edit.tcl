# Connection edits of a metal-only change on the routed top

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_db $::env(METAL_START)
source $::env(METAL_EDITS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# The edit list may give a name with its brackets escaped, as the database
# has it, or plain, as a netlist has it.
proc find_object {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc connections {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set state [list [$inst getName] [[$iterm getMTerm] getName]] \
        [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $state
}

proc cell_places {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

set connections_before [connections]
set places_before [cell_places]

# edits
# Spare gates and their tie nets are dont_touch, which bars any change of
# their pins, so the flag is lifted for the edit and put back after it.
set touched {}
set listed {}
set created {}
set lost {}
set gained [dict create]
foreach edit $metal_connect {
  if {[llength $edit] != 3} {
    lappend problems "edit '$edit' is not INSTANCE PIN NET"
    continue
  }
  lassign $edit inst_name pin_name net_name
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    lappend problems "no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    lappend problems "no signal pin $pin_name on [$inst getName]"
    continue
  }
  set spare [string match spare_* [$inst getName]]
  if {!$spare && ![$iterm isInputSignal]} {
    lappend problems "[$inst getName]/$pin_name is an output of a cell that is no spare"
    continue
  }
  set net [find_object Net $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name] || [string match eco_tap_* $net_name]} {
      lappend problems "no net $net_name, and a new net must be named eco_*, but not eco_tap_*, which the routing step uses"
      continue
    }
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  } elseif {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    lappend problems "net [$net getName] is a [string tolower [$net getSigType]] net"
    continue
  }
  set old [$iterm getNet]
  if {$old eq $net} {
    lappend problems "[$inst getName]/$pin_name is on [$net getName] already"
    continue
  }
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched [$old getName]
    lappend lost [$old getName]
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend touched [$net getName]
  dict lappend gained [$net getName] [list [$inst getName] $pin_name]
  lappend listed [list [$inst getName] $pin_name]
  puts "METAL EDIT: [$inst getName]/$pin_name from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}
set touched [lsort -unique $touched]

# tapped nets
# A net that had wires and only gains pins keeps its wires: the routing step
# adds a branch to its new pins, and its wiring on held layers stays as it is.
# Every other touched net loses its wires and is routed again.
# A net without a wire on which a branch may end (eco/metal_anchor.tcl) is
# routed again.
source eco/metal_anchor.tcl
set tapped [dict create]
dict for {name pins} $gained {
  set wire [[$block findNet $name] getWire]
  if {[lsearch -exact $lost $name] < 0 && [lsearch -exact $created $name] < 0 && $wire ne "NULL"} {
    if {[llength [anchor_wires $wire]]} {
      dict set tapped $name $pins
    } else {
      puts "METAL EDIT: $name only gains pins but has $anchor_rule, so it is routed again"
    }
  }
}
set rerouted {}
foreach name $touched {
  if {![dict exists $tapped $name]} {
    lappend rerouted $name
  }
}

# connections against the start
# Only a listed pin may change, and on a cell that is no spare only a listed
# input. Cells keep their masters and places.
dict for {key net} [connections] {
  set before [dict get $connections_before $key]
  if {$net ne $before && [lsearch -exact $listed $key] < 0} {
    lappend problems "[join $key /] moved from net '$before' to '$net' without an edit"
  }
}
set places_after [cell_places]
if {[dict size $places_after] != [dict size $places_before]} {
  lappend problems "cell count changed from [dict size $places_before] to [dict size $places_after]"
}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend problems "cell $name added"
  } elseif {[dict get $places_before $name] ne $place} {
    lappend problems "cell $name changed from [dict get $places_before $name] to $place"
  }
}

# drivers of the touched nets
foreach name $touched {
  set net [$block findNet $name]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] > 1} {
    lappend problems "net $name has [llength $drivers] drivers: [join $drivers {, }]"
  } elseif {[llength $drivers] == 0 && $loads > 0} {
    lappend problems "net $name has $loads loads and no driver"
  } elseif {$loads == 0} {
    puts "METAL EDIT: net $name is left without loads"
  }
}

# held layers
# A rerouted net loses all its wires before it is routed again on Metal1 to
# Metal4, so a wire of its on Metal5 or above would change a held mask.
set held_from Metal5
if {[info exists ::env(METAL_HELD_FROM)] && $::env(METAL_HELD_FROM) ne ""} {
  set held_from $::env(METAL_HELD_FROM)
}
set held_level [[[ord::get_db_tech] findLayer $held_from] getRoutingLevel]
proc micron {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}
set shape [odb::dbShape]
foreach name $rerouted {
  set net [$block findNet $name]
  set held_shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
        set what "via [$via getName]"
      } else {
        set layer [$shape getTechLayer]
        set what [$layer getName]
      }
      if {[$layer getRoutingLevel] >= $held_level} {
        lappend held_shapes "$what ([micron [$shape xMin]] [micron [$shape yMin]]) ([micron [$shape xMax]] [micron [$shape yMax]])"
      }
    }
  }
  if {[llength $held_shapes]} {
    lappend problems "net $name has [llength $held_shapes] shapes on held layers"
    foreach held_shape $held_shapes {
      puts "METAL EDIT held shape of $name: $held_shape"
    }
  }
}

foreach name $touched {
  if {[llength [[$block findNet $name] getSWires]]} {
    lappend problems "net $name has special wires"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "METAL EDIT FAIL: $problem"
  }
  error "metal edit refused, [llength $problems] problems"
}

# wires of the rerouted nets
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "METAL EDIT: [llength $listed] pins changed, [llength $created] nets created, [llength $rerouted] nets lose their wires, [dict size $tapped] keep them and gain a branch"

write_db $build_dir/metal_edit.odb
write_def $build_dir/metal_edit.def

# core and touched nets, for the later steps
set core [$block getCoreArea]
set file [open $build_dir/metal_start.tcl w]
puts $file "# written by eco/metal_edit.tcl"
puts $file "set start_core {[$core xMin] [$core yMin] [$core xMax] [$core yMax]}"
close $file
set file [open $build_dir/metal_touched.txt w]
puts $file "# written by eco/metal_edit.tcl: nets routed again"
puts $file [join $rerouted \n]
close $file
set file [open $build_dir/metal_tapped.txt w]
puts $file "# written by eco/metal_edit.tcl: net, instance and pin of each new pin of a net that keeps its wires"
dict for {name pins} $tapped {
  foreach pin $pins {
    puts $file [join [list $name {*}$pin] \t]
  }
}
close $file
