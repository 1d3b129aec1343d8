# Signal nets whose pins lie on both sides of a horizontal cut, by what they join
#
# DATABASE is a layout of the top and CUT the cut's height in um. A net is
# followed through the buffers that repair added, back to the net its logic
# drives, and named by the partition pins and ports on that buffer tree, or
# else by the top unit that drives it. Nets left unnamed are glue logic.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut [expr {round($::env(CUT) * $dbu)}]

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[a-z_]+)\.([a-z_]+)} $name -> unit register]} {
    return "$unit $register"
  }
  return "other"
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# net that the logic drives, before any repair buffer
proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      break
    }
    set input [buffer_input $driver]
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  return $net
}

# nets of the buffer tree below a root net
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc tree_labels {root} {
  set labels {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [string match u_part* [$inst getName]]} {
        regsub {\[.*} [[$iterm getMTerm] getName] {} pin
        lappend labels "[$inst getName] $pin"
      }
    }
    foreach bterm [$net getBTerms] {
      regsub {\[.*} [$bterm getName] {} port
      lappend labels "port $port"
    }
  }
  return $labels
}

set counts [dict create]
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set low {}
  set high {}
  set labels {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend [expr {$y < $cut ? "low" : "high"}] $y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [string match u_part* [$inst getName]]} {
      regsub {\[.*} [[$iterm getMTerm] getName] {} pin
      lappend labels "[$inst getName] $pin"
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend [expr {$y < $cut ? "low" : "high"}] $y
    regsub {\[.*} [$bterm getName] {} port
    lappend labels "port $port"
  }
  if {[llength $low] == 0 || [llength $high] == 0} {
    continue
  }
  if {[llength $labels] == 0} {
    set root [root_net $net]
    set labels [tree_labels $root]
    if {[llength $labels] == 0} {
      set labels [list [unit_of [$root getName]]]
    }
  }
  dict incr counts [join [lsort -unique $labels] " + "]
  incr total
}

puts [format "nets across y = %.1f um: %d" $::env(CUT) $total]
foreach {label count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%6d  %s" $count $label]
}
