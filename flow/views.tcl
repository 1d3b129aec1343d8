# Abstract and timing views for the level above

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
set_thread_count $::env(THREADS)

# Each corner's Liberty is written in a session of its own: with two corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses.
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# The routed database is used once it exists.
if {[file exists $build_dir/route.odb]} {
  set view_source route
}
read_db $build_dir/$view_source.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

  # A partition's TopMetal1 carries only the supply straps, which are pins,
  # so its obstruction is dropped. The top then joins the straps at their
  # ends.
  if {$level eq "hist_part"} {
    set file [open $view_dir/$level.lef]
    set text [read $file]
    close $file
    set obstructions [string first "\n  OBS" $text]
    set pins [string range $text 0 $obstructions]
    set rest [string range $text [expr {$obstructions + 1}] end]
    regsub {\n *LAYER TopMetal1 ;(\n *RECT[^\n]*)+} $rest "" rest
    set file [open $view_dir/$level.lef w]
    puts -nonewline $file $pins$rest
    close $file
  }
} elseif {$view eq "sdc"} {
  # Constraints of every mode, with the port budgets resolved against this
  # layout's clock tree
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
  foreach mode $modes {
    set_mode $mode
    write_sdc -no_timestamp $view_dir/${level}_$mode.sdc
  }
} else {
  foreach lib [set ${view}_lib_files] {
    read_liberty $lib
  }

  # The driving cell of the clock port would be counted into every arc, so
  # the views are timed from a copy of the constraints without it.
  set file [open $::env(SDC_VIEWS)]
  set text [regsub -all {\\\n} [read $file] " "]
  close $file
  set file [open $view_dir/${level}_views.sdc w]
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $file $line
    }
  }
  close $file
  if {$view_source eq "route"} {
    set ::clock_tree_built 1
  }
  read_sdc $view_dir/${level}_views.sdc

  source flow/wire_rc.tcl
  if {$view_source eq "route"} {
    # The route step leaves its extraction by corner beside the database.
    set_propagated_clock [all_clocks]
    if {[dict exists $wire_cap_scale $view]} {
      read_spef $build_dir/route_$view.spef
    } else {
      read_spef $build_dir/route.spef
    }
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$view $view_dir/${level}_$view.lib
}
