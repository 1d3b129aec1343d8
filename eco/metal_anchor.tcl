# Kept wires on which a tapped net's branch may end
# A metal-only change routes on the flow's lowest signal layer to Metal4. A
# wire must be long enough for a via to land on it beside the vias at its
# ends: 0.8 um, and 2 um on Metal4, the top layer there, which only a via
# from below or a wire along it can reach (a 1.88 um Metal4 wire had no
# access point). Sourced by the edit and routing steps, after the level's
# flow settings.

set anchor_tech [ord::get_db_tech]
set anchor_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set anchor_lowest [[$anchor_tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
set anchor_highest [[$anchor_tech findLayer Metal4] getRoutingLevel]
set anchor_shortest [expr {round(0.8 * $anchor_dbu)}]
set anchor_shortest_top [expr {round(2.0 * $anchor_dbu)}]
set anchor_rule "no straight wire of 0.8 um or more (2 um on Metal4) on [lindex [split $signal_layers -] 0] to Metal4"

# Layer and corners, in database units, of each wire of a net's wiring that
# may take a branch
proc anchor_wires {wire} {
  global anchor_lowest anchor_highest anchor_shortest anchor_shortest_top
  set wires {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level < $anchor_lowest || $level > $anchor_highest} {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    if {max($x2 - $x1, $y2 - $y1) >= ($level == $anchor_highest ? $anchor_shortest_top : $anchor_shortest)} {
      lappend wires [list [$layer getName] $x1 $y1 $x2 $y2]
    }
  }
  return $wires
}
