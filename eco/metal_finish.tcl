# Checks and hand-off files of a metal-only change, from the spliced DEF

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
set_thread_count $::env(THREADS)

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [concat $slow_lib_files $fast_lib_files] {
  read_liberty $lib
}
read_def $build_dir/metal_splice.def
set block [ord::get_db_block]

# DEF has no core, which would come out as the rows' bounding box, so the
# start database's core is set again.
source $build_dir/metal_start.tcl
$block setCoreArea [odb::new_Rect {*}$start_core]

# supply connections and held cells
# DEF carries neither the floorplan's connection rules nor dont_touch, so
# both are set again as the routed top has them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match $spare_flops [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "METAL FINISH: $held spare cells and tie nets dont_touch"

# constraints by mode, slow and fast corners, on the built tree
set ::clock_tree_built 1
set modes {}
foreach mode {func shift capture mbist tap} {
  set variable SDC_[string toupper $mode]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    read_sdc -mode $mode $::env($variable)
    define_scene ${mode}_slow -mode $mode -liberty $slow_lib_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_lib_files
    lappend modes $mode
  }
}
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

# checks
check_placement
check_antennas -report_file $build_dir/final_antenna.rpt
drt::check_drc -output_file $build_dir/final_drc.rpt

# database, layout and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# parasitics
write_corner_parasitics $build_dir/final
foreach mode $modes {
  foreach corner {slow fast} {
    read_spef -corner ${mode}_$corner $build_dir/final_$corner.spef
  }
}

# reports
puts [format "%-14s %10s %10s %10s" scene "setup ns" "TNS ns" "hold ns"]
foreach mode $modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts [format "%-14s %10.3f %10.3f %10.3f" $scene [worst_slack -max -scene $scene] \
      [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $build_dir/final_$mode.rpt
  report_checks -scenes ${mode}_fast -path_delay min -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $build_dir/final_${mode}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# GDS
# Streamed as the top's finish streams it, with the LEFs given to KLayout by
# absolute path. The fill cells are in the DEF already.
set file [open $::env(PLATFORM_DIR)/sg13g2.lyt]
set technology [read $file]
close $file
set entries ""
foreach lef $lef_files {
  append entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
regsub {<map-file>[^<]*</map-file>} $technology \
  "<map-file>$::env(PLATFORM_DIR)/sg13g2.map</map-file>" technology
set file [open $build_dir/final.lyt w]
puts -nonewline $file $technology
close $file

# The SRAM's LEF names a few placeholder cells that have no layout.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$level -rd in_def=$build_dir/final.def \
  -rd in_files=[join $gds_files " "] -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/final.lyt -rd layer_map= -rd seal_file= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/final_gds.log 2>@1
