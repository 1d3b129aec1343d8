# Spare cell groups, sourced by placement after global placement
#
# The lattice spans the rows' bounding box, with spare_pitch rounded so that
# a whole number of cells fits across it, and a group stands at the middle
# of each lattice cell. A point off the rows moves to the nearest point on a
# row, if one lies within half a lattice step, and is dropped otherwise, as
# over an SRAM. Every input of a group is tied low by its own tie cells, at
# most spare_tie_fanout loads each, and every output is left open. Spare
# flops hang on the clock port's net, so that the tree reaches them and a
# change need not route a clock, with data and reset tied low. Gates and ties
# are dont_touch. Spare flops stay free, since the tree builder stops at a
# dont_touch flop, and they are plain flops on no scan chain.

proc spare_lattice {} {
  global spare_pitch
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing]]
  }
  set x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set dbu [$block getDbUnitsPerMicron]
  lassign $spare_pitch pitch_x pitch_y
  set columns [expr {max(1, round(($x1 - $x0) / ($pitch_x * $dbu)))}]
  set lines [expr {max(1, round(($y1 - $y0) / ($pitch_y * $dbu)))}]
  set step_x [expr {($x1 - $x0) / double($columns)}]
  set step_y [expr {($y1 - $y0) / double($lines)}]
  set reach [expr {min($step_x, $step_y) / 2.0}]
  puts [format "spare lattice %d x %d, step %.1f x %.1f um" $columns $lines \
    [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $step_x}]
      set y [expr {$y0 + ($line + 0.5) * $step_y}]
      set best {}
      foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1 site
        set cx [expr {min(max($x, $rx0), $rx1 - 20 * $site)}]
        set cx [expr {max($cx, $rx0)}]
        set distance [expr {hypot($cx - $x, max(0, max($ry0 - $y, $y - $ry1)))}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set snapped [expr {$rx0 + int(($cx - $rx0) / $site) * $site}]
          set best [list $distance $snapped $ry0]
        }
      }
      if {[lindex $best 0] <= $reach} {
        lappend points [list $line $column [lindex $best 1] [lindex $best 2]]
      }
    }
  }
  return $points
}

proc add_spares {} {
  global spare_mix spare_tie spare_tie_fanout spare_flops spare_clock spare_clock_pin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $spare_clock] getNet]
  set tie_master [$db findMaster $spare_tie]
  set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {$mterm getName} else continue
  }] 0]
  set groups 0
  set cells 0
  foreach point [spare_lattice] {
    lassign $point line column x y
    set group [format "spare_r%02dc%02d" $line $column]
    set inputs {}
    set held {}
    foreach {master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cell $master_name not in the libraries"
      }
      set flop [string match $spare_flops $master_name]
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master ${group}_[string range $master_name 7 end]_$k]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {!$flop} {
          lappend held $inst
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {$flop && [$mterm getName] eq $spare_clock_pin} {
            $iterm connect $clock_net
          } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
          }
        }
        incr cells
      }
    }
    set tie 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set inst [odb::dbInst_create $block $tie_master ${group}_[string range $spare_tie 7 end]_$tie]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend held $inst
      set net [odb::dbNet_create $block ${group}_tie_$tie]
      [$inst findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend held $net
      incr tie
      incr cells
    }
    foreach object $held {
      $object setDoNotTouch 1
    }
    incr groups
  }
  global_connect
  puts "spare groups $groups, $cells cells with their ties"
}

add_spares
