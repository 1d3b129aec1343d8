# Arrival and setup slack of every driven net of the routed top, for the
# metal-only patch search
# Every mode at the slow corner, on the routed parasitics. A line holds the
# net, its driver pin, the latest arrival and the worst setup slack in ns; an
# unconstrained net shows INF as its slack.

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set start_dir [file dirname $::env(METAL_START)]
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_db $::env(METAL_START)
foreach lib $slow_lib_files {
  read_liberty $lib
}

set ::clock_tree_built 1
set modes {}
foreach mode {func shift capture mbist tap} {
  set variable SDC_[string toupper $mode]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    read_sdc -mode $mode $::env($variable)
    define_scene ${mode}_slow -mode $mode -liberty $slow_lib_files
    lappend modes $mode
  }
}
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
foreach mode $modes {
  read_spef -corner ${mode}_slow $start_dir/final_slow.spef
}

# Each net of the database by its driver: an instance's output or an input
# port. A name is escaped for the timer's pattern match.
proc pattern {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

set file [open $build_dir/metal_timing.tsv w]
set written 0
set unconstrained 0
set missing {}
foreach db_net [[ord::get_db_block] getNets] {
  if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins -quiet [pattern "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      break
    }
  }
  if {$driver eq ""} {
    foreach bterm [$db_net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [get_ports -quiet [pattern [$bterm getName]]]
        break
      }
    }
  }
  if {$driver eq ""} {
    continue
  }
  set name [$db_net getName]
  if {[catch {list [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall] \
                   [get_property $driver slack_max]} values]} {
    lappend missing $name
    continue
  }
  lassign $values rise fall slack
  if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} {
    set slack INF
    incr unconstrained
  }
  set late -INF
  foreach value [list $rise $fall] {
    if {[string is double -strict $value] && ![string match -nocase *inf* $value]} {
      set late [expr {$late eq "-INF" ? $value : max($late, $value)}]
    }
  }
  puts $file [join [list $name [get_full_name $driver] $late $slack] "\t"]
  incr written
}
close $file
if {[llength $missing]} {
  puts "METAL TIMING: no timing on [llength $missing] nets, such as [lrange $missing 0 4]"
}
puts "METAL TIMING: $written nets, $unconstrained without a setup check, [llength $missing] without timing, modes [join $modes {, }]"
