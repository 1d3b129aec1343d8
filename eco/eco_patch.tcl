# Patched cones into the frozen top's routed database

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_db $::env(FROZEN_DIR)/route.odb
source $build_dir/eco_cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# registers by their RTL name
# A register's instance name ends with the kind of flop that synthesis chose
# after a '$', which the patched synthesis may name differently. The database
# escapes the brackets of a bit index, which the netlist does not.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first {$} $name]
  if {$cut > 0 && [[$inst getMaster] getType] eq "CORE"} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc instance_pin {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name in the routed database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on $inst_name"
  }
  return $iterm
}

# target of the new cells
# They go beside the registers whose pins change, so that their outputs stay
# short and their inputs tap the nearest copy of each source.
set target_x 0
set target_y 0
foreach entry $eco_register_pins {
  set register [lindex $entry 0]
  if {![dict exists $registers $register]} {
    error "ECO: no register $register in the routed database"
  }
  lassign [[dict get $registers $register] getLocation] x y
  incr target_x $x
  incr target_y $y
}
set target_x [expr {$target_x / [llength $eco_register_pins]}]
set target_y [expr {$target_y / [llength $eco_register_pins]}]

# A source net that drives a tree of buffers carries the same value on each
# net of the tree, and the one with a pin nearest to the target is taken.
proc nearest_copy {net} {
  global target_x target_y
  set best $net
  set best_distance inf
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    if {[lsearch -exact $seen $candidate] >= 0} {
      continue
    }
    lappend seen $candidate
    foreach iterm [$candidate getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

# Each source becomes a net of the routed database. New nets are named after
# the patched synthesis's net, with a prefix that no other net has.
set new_nets [dict create]
set touched_nets {}
set tie_count 0

proc source_net {kind name} {
  global block db registers new_nets touched_nets tie_count
  switch $kind {
    register {
      lassign [split $name /] register pin
      if {![dict exists $registers $register]} {
        error "ECO: no register $register in the routed database"
      }
      set net [[[dict get $registers $register] findITerm $pin] getNet]
    }
    named -
    macro {
      set cut [string last / $name]
      set net [[instance_pin [string range $name 0 [expr {$cut - 1}]] \
        [string range $name [expr {$cut + 1}] end]] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "ECO: no port $name"
      }
      set net [$bterm getNet]
    }
    constant {
      set master [expr {$name eq "1'b1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {$name eq "1'b1" ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_[incr tie_count]]
      set net [odb::dbNet_create $block eco_tie_$tie_count]
      [$tie findITerm $pin] connect $net
      lappend ::new_insts $tie
    }
    new {
      if {![dict exists $new_nets $name]} {
        set stem eco_net[string map {_ {}} $name]
        if {[$block findNet $stem] ne "NULL"} {
          error "ECO: net $stem exists already"
        }
        dict set new_nets $name [odb::dbNet_create $block $stem]
      }
      set net [dict get $new_nets $name]
    }
    default {
      error "ECO: unknown source kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "ECO: $kind $name drives no net"
  }
  if {$kind ne "new" && $kind ne "constant"} {
    set net [nearest_copy $net]
  }
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
  return $net
}

# cone cells
# A cell that the RTL names keeps its name, and the others are numbered.
set new_insts {}
set changed_pins {}
set cell_count 0
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {[string match {_*_} $name]} {
    set name eco_cell_[incr cell_count]
  }
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach connection $connections {
    lassign $connection pin source
    lassign $source kind source_name
    if {$kind eq "output"} {
      set kind new
    }
    set net [source_net $kind $source_name]
    [$inst findITerm $pin] connect $net
    lappend changed_pins [list $name $pin]
  }
}

# register pins
set old_nets {}
foreach entry $eco_register_pins {
  lassign $entry register pin source
  if {![dict exists $registers $register]} {
    error "ECO: no register $register in the routed database"
  }
  set inst [dict get $registers $register]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
    if {[lsearch -exact $touched_nets $old] < 0} {
      lappend touched_nets $old
    }
  }
  $iterm connect [source_net {*}$source]
  lappend changed_pins [list [$inst getName] $pin]
  puts "ECO: $register/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}]"
}

# dead gates
# A gate whose outputs all lost their loads is removed, and so on back through
# its inputs. Supply and tie nets of the rows are left alone.
set removed 0
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
    continue
  }
  set inputs {}
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$live} {
    continue
  }
  puts "ECO: dead gate [$driver getName] ([[$driver getMaster] getName]) removed"
  odb::dbInst_destroy $driver
  incr removed
  lappend queue {*}$inputs
}

# first places
# Each new cell starts at the target, and the next step legalizes it.
foreach inst $new_insts {
  $inst setLocation $target_x $target_y
  $inst setPlacementStatus PLACED
}
global_connect

# the change, for the next steps and the run record
set file [open $build_dir/eco_changes.tcl w]
puts $file "# Written by eco/eco_patch.tcl"
puts $file "set eco_new_insts [list [lmap inst $new_insts {$inst getName}]]"
puts $file "set eco_changed_pins [list $changed_pins]"
puts $file "set eco_changed_nets [list [lmap net $touched_nets {$net getName}]]"
close $file
puts "ECO: [llength $new_insts] cells added, $removed removed, [llength $changed_pins] pins and [llength $touched_nets] nets changed"

write_db $build_dir/eco_patch.odb
