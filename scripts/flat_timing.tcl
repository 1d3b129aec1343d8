# Flat timing of hist_top and its four partitions at one corner

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER slow]
set modes [setting MODES {func shift capture mbist tap}]
set estimate [expr {[setting ESTIMATE 0] eq "1"}]
set report_dir [setting REPORT_DIR build/flat_timing]
# OpenSTA's sta takes the script too, but it has no thread setting.
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting THREADS 4]
}
file mkdir $report_dir

# Inputs
# A level without a SPEF for the corner may be timed on its placement
# estimate, but only with ESTIMATE=1, and the first line then says so.
set missing {}
set netlists {}
foreach variable {PART_NETLIST TOP_NETLIST} {
  set netlist [setting $variable]
  if {![file readable $netlist]} {
    lappend missing "$variable ($netlist)"
  }
  lappend netlists $netlist
}

# The top's constraints come resolved against its own registers, as sign-off
# reads them, from scripts/top_constraints.tcl. Read here as they stand, they
# would count the partitions' registers into the ports' reference.
set sdc_dir [setting TOP_SDC_DIR]
foreach mode $modes {
  set sdc_file($mode) $sdc_dir/hist_top_${mode}_$corner.sdc
  if {$sdc_dir eq "" || ![file readable $sdc_file($mode)]} {
    lappend missing "TOP_SDC_DIR ($sdc_file($mode))"
  }
}

# Unconstrained endpoints that are allowed, with their reasons
# A list that can't be read, or an entry that can't be parsed, counts as
# missing, so the check never runs without it.
set known_modes {func shift capture mbist tap}
set endpoint_list [setting UNCONSTRAINED_LIST scripts/flat_timing_unconstrained.tcl]
if {![file readable $endpoint_list]} {
  lappend missing "UNCONSTRAINED_LIST ($endpoint_list)"
} elseif {[catch {source $endpoint_list} message]} {
  lappend missing "UNCONSTRAINED_LIST ($endpoint_list: $message)"
} elseif {![info exists unconstrained_endpoints]} {
  lappend missing "UNCONSTRAINED_LIST ($endpoint_list does not set unconstrained_endpoints)"
} else {
  foreach entry $unconstrained_endpoints {
    lassign $entry entry_modes patterns reason
    set unknown [lmap entry_mode $entry_modes { if {$entry_mode in $known_modes} continue; set entry_mode }]
    if {[llength $entry] != 3 || ![llength $entry_modes] || [llength $unknown] || ![llength $patterns]
        || [string trim $reason] eq ""} {
      lappend missing "UNCONSTRAINED_LIST (entry {$entry_modes} {$patterns} needs known modes, patterns and a reason)"
    }
  }
}

set estimated {}
set unextracted {}
foreach {level prefix} {hist_top TOP hist_part PART} {
  set variable ${prefix}_SPEF_[string toupper $corner]
  set spef($level) [setting $variable]
  if {[file readable $spef($level)]} {
    continue
  }
  lappend unextracted $level
  set fallback [setting ${prefix}_SPEF_ESTIMATE]
  if {$estimate && [file readable $fallback]} {
    set spef($level) $fallback
    lappend estimated $level
  } else {
    lappend missing "$variable ($spef($level))"
  }
}

if {[llength $estimated]} {
  puts "flat timing, $corner corner: ESTIMATE=1, parasitics of [join $estimated {, }] estimated from placement, not a sign-off result"
} elseif {[llength $unextracted]} {
  puts "flat timing, $corner corner: no SPEF for [join $unextracted {, }], and only ESTIMATE=1 would time a level on estimates"
} elseif {$estimate} {
  puts "flat timing, $corner corner: ESTIMATE=1 is set, but every level has extracted parasitics"
} else {
  puts "flat timing, $corner corner: extracted parasitics at every level"
}

if {[llength $missing]} {
  foreach mode $modes {
    puts "flat timing $mode $corner: not run, FAIL"
  }
  puts "FLAT TIMING FAIL: missing [join $missing {, }]"
  exit 1
}

# Libraries of the corner
# Standard cells come from the platform, as in the layout steps and sign-off.
# The kit's own copy is a later revision with other tables.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts "FLAT TIMING FAIL: no corner named $corner"
    exit 1
  }
}
set lib_files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend lib_files $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach lib $lib_files {
  read_liberty $lib
}

# Netlists
foreach netlist $netlists {
  read_verilog $netlist
}
link_design hist_top

# A module or macro that found no definition becomes an empty box, which
# would drop its paths without a word.
set parts [lmap cell [get_cells -filter "ref_name == hist_part" *] { get_full_name $cell }]
set boxes [llength [get_cells -filter "ref_name == hist_part && is_hierarchical == 0" *]]
set macros [llength [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *]]
set memories [llength [get_cells -hierarchical -filter "is_memory == 1" *]]
if {[llength $parts] != 4 || $boxes != 0 || $macros != $memories} {
  puts "FLAT TIMING FAIL: [llength $parts] partitions ($boxes empty), $memories of $macros SRAMs with timing"
  exit 1
}

# Scenes
# A SPEF read before a scene exists reaches only the first scene, so every
# mode gets its scene first.
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $lib_files
}

# Parasitics
# A SPEF names its design in the header, and one of the wrong level is not
# read at all. Its nets then count as bare below.
proc read_parasitics {file design args} {
  set channel [open $file]
  set found ""
  while {$found eq "" && [gets $channel line] >= 0} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> found
  }
  close $channel
  if {$found ne $design} {
    return "$file is for '$found', not $design"
  }
  if {[catch {read_spef {*}$args $file} message]} {
    return "$file: $message"
  }
  return ""
}

set wrong [list [read_parasitics $spef(hist_top) hist_top]]
foreach part $parts {
  lappend wrong [read_parasitics $spef(hist_part) hist_part -path $part]
}
set wrong [lsort -unique [lsearch -all -inline -not -exact $wrong ""]]

# Annotation by level
# Every driver should have parasitics. A SPEF of another netlist, or of
# another version of it, leaves many drivers without them or joins only
# part of their loads. The placement estimate leaves out some nets of its
# own accord, so estimated levels are reported but not judged. An output
# left open, as on a spare cell, has no wire to annotate and is counted
# apart.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
foreach level [concat hist_top $parts] {
  set bare($level) 0
  set open($level) 0
}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    set level [lindex [split $pin /] 0]
    if {$level ni $parts} {
      set level hist_top
    }
    set pins [get_pins -quiet $pin]
    if {[llength $pins] == 1 && [llength [get_nets -quiet -of_objects $pins]] == 0} {
      incr open($level)
    } else {
      incr bare($level)
    }
  }
}

foreach level [concat hist_top $parts] {
  set net_count($level) 0
}
foreach net [get_nets -hierarchical *] {
  set level [lindex [split [get_full_name $net] /] 0]
  if {$level ni $parts} {
    set level hist_top
  }
  incr net_count($level)
}

set bare_limit 0.001
foreach level [concat hist_top $parts] {
  set share [expr {double($bare($level)) / max(1, $net_count($level))}]
  set line [format "%s: %d of %d nets without or with partial parasitics (%.2f%%), %d open outputs apart" \
    $level $bare($level) $net_count($level) [expr {100.0 * $share}] $open($level)]
  puts "parasitics $line"
  set module [expr {$level eq "hist_top" ? "hist_top" : "hist_part"}]
  if {$share > $bare_limit && $module ni $estimated} {
    lappend wrong $line
  }
}

# Constraints by mode
foreach mode $modes {
  set_mode $mode
  read_sdc -mode $mode $sdc_file($mode)
  set_propagated_clock [all_clocks]
}

# Slack by mode
proc slack_text {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.3f $slack]
}

set boundary [get_pins -of_objects [get_cells $parts]]
set summary {}
set endpoint_findings {}
set failed [llength $wrong]
foreach mode $modes {
  set scene ${mode}_$corner
  set_mode $mode

  set slacks [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  foreach side {max min} {
    set ends [find_timing_paths -scene $scene -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      lappend slacks [get_property [lindex $ends 0] slack]
    } else {
      lappend slacks none
    }
  }

  set report $report_dir/flat_${mode}_$corner.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 5 -sort_by_slack -format end > $report
  report_checks -scenes $scene -path_delay min -group_path_count 5 -sort_by_slack -format end >> $report
  report_checks -scenes $scene -path_delay max -through $boundary -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} >> $report
  report_checks -scenes $scene -path_delay min -through $boundary -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} >> $report

  # Unconstrained endpoints
  # The report holds a count line and one indented name a line. Any other
  # line fails, since a change in its format must not let names through.
  set unconstrained_report $report_dir/flat_${mode}_${corner}_unconstrained.rpt
  file delete $unconstrained_report
  check_setup -unconstrained_endpoints -verbose > $unconstrained_report
  set file [open $unconstrained_report]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set endpoints {}
  set stated 0
  set mode_findings {}
  foreach line $lines {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> stated]} {
      continue
    }
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend endpoints $name
      continue
    }
    lappend mode_findings "$mode $corner: unparsed line in $unconstrained_report: '$line'"
  }
  if {$stated != [llength $endpoints]} {
    lappend mode_findings "$mode $corner: $unconstrained_report counts $stated endpoints but names [llength $endpoints]"
  }

  set allowed {}
  foreach entry $unconstrained_endpoints {
    if {$mode in [lindex $entry 0]} {
      lappend allowed {*}[lindex $entry 1]
    }
  }
  set matched {}
  foreach name $endpoints {
    set listed 0
    foreach pattern $allowed {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set listed 1
        lappend matched $pattern
      }
    }
    if {!$listed} {
      lappend mode_findings "$name in $mode at $corner is not listed in $endpoint_list"
    }
  }
  foreach pattern $allowed {
    if {$pattern ni $matched} {
      lappend mode_findings "listed $pattern matched nothing in $mode at $corner"
    }
  }
  lappend endpoint_findings {*}$mode_findings

  set verdict PASS
  foreach slack $slacks {
    if {[slack_text $slack] ne "none" && $slack < 0} {
      set verdict FAIL
    }
  }
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set listing "all listed"
  if {[llength $mode_findings]} {
    set listing "[llength $mode_findings] not as listed"
    set verdict FAIL
  }
  lappend summary [format "flat timing %s %s: setup %s ns, hold %s ns, across partitions setup %s ns, hold %s ns, %d unconstrained endpoints, %s, %s" \
    $mode $corner {*}[lmap slack $slacks { slack_text $slack }] [llength $endpoints] $listing $verdict]
}
incr failed [llength $endpoint_findings]

foreach problem $wrong {
  puts "parasitics FAIL: $problem"
}
foreach problem $endpoint_findings {
  puts "unconstrained FAIL: $problem"
}
foreach line $summary {
  puts $line
}
if {$failed} {
  puts "FLAT TIMING FAIL: $failed findings at the $corner corner"
  exit 1
}
puts "FLAT TIMING PASS: [llength $modes] modes at the $corner corner"
