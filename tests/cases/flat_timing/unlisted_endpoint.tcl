# The project's list without the APB byte-lane entry, and with an entry for a
# stage that is timed

source scripts/flat_timing_unconstrained.tcl

set unconstrained_endpoints [lmap entry $unconstrained_endpoints {
  if {{apb_paddr[0]} in [lindex $entry 1]} {
    continue
  }
  set entry
}]

lappend unconstrained_endpoints {
  {func shift capture mbist tap}
  {u_core_reset.sync_chain[1]*/D}
  {Second stage of the core reset synchronizer, which is timed from the first.}
}
