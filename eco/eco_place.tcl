# Legal places for the ECO's new cells, every other cell held where it stands

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/eco_patch.odb
source $build_dir/eco_changes.tcl
set block [ord::get_db_block]

# Start cells are locked for the legalizer and get their own status back after it.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_new_insts [$inst getName]] >= 0} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

foreach name $eco_new_insts {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "ECO: %s placed at %.2f %.2f um" $name \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

write_db $build_dir/eco_place.odb
