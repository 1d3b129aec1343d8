# Floorplan: outline, rows, tracks, macros, keep-outs, pins and supply grid

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
set_thread_count $::env(THREADS)

proc bterms_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Splits the stretch lo-hi of an edge among the groups, in order and in
# proportion to their pin counts.
proc constrain_pin_groups {edge lo hi groups} {
  set total 0
  foreach {group names} $groups {
    incr total [llength $names]
  }
  set step [expr {($hi - $lo) / $total}]
  set start $lo
  foreach {group names} $groups {
    set end [expr {$start + $step * [llength $names]}]
    puts [format "pins %-10s %3d on %s %.2f-%.2f" $group [llength $names] $edge $start $end]
    set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $start $end] -pin_names $names
    set start $end
  }
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Rails carried to straps beside the rows
# A strap that lies just past the end of a row, in a macro's halo, gets no
# stack from pdngen, and the rail then drains through fewer stacks than the
# pitch allows. Such a rail is carried on in Metal1 under the strap, clear
# of the macro, and joined to it by a copy of a stack that pdngen built on
# the same net.
proc carry_rails_to_straps {reach clearance} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set clearance [expr {round($clearance * $dbu)}]
  set metal1 [$tech findLayer Metal1]
  set topmetal1 [$tech findLayer TopMetal1]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    set vias [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via ne "NULL"} {
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            dict lappend vias "$x $y" $via
          }
        } elseif {[$sbox getTechLayer] eq $metal1 && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        } elseif {[$sbox getTechLayer] eq $topmetal1 && [$sbox getDY] > [$sbox getDX]} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    # a whole stack, from a via on Metal1 to one on TopMetal1, without the
    # TopMetal2 via where a TopMetal2 strap crosses too
    set stack {}
    dict for {location list} $vias {
      set list [lmap via $list {
        if {[[$via getTopLayer] getName] eq "TopMetal2"} continue
        set via
      }]
      set bottoms [lmap via $list {[$via getBottomLayer] getName}]
      set tops [lmap via $list {[$via getTopLayer] getName}]
      if {"Metal1" in $bottoms && "TopMetal1" in $tops} {
        set stack $list
        break
      }
    }
    puts "$net_name stack copied: [lmap via $stack {$via getName}]"
    if {$stack eq ""} {
      error "no $net_name stack from Metal1 to TopMetal1 to copy"
    }
    set rail_ends {}
    foreach rail $rails {
      lassign $rail swire x0 y0 x1 y1
      lappend rail_ends [list $x0 $y0] [list $x1 $y0]
    }
    set carried 0
    foreach rail $rails {
      lassign $rail swire x0 y0 x1 y1
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy0 > $y0 || $sy1 < $y1} {
          continue
        }
        if {$sx0 >= $x1 && $sx1 - $x1 <= $reach} {
          set span [list $x1 $sx1]
        } elseif {$sx1 <= $x0 && $x0 - $sx0 <= $reach} {
          set span [list $sx0 $x0]
        } else {
          continue
        }
        lassign $span ex0 ex1
        # not into another rail, nor near a macro
        set blocked 0
        foreach rail_end $rail_ends {
          lassign $rail_end rx ry
          if {$ry == $y0 && $rx > $ex0 && $rx < $ex1} {
            set blocked 1
          }
        }
        foreach keepout $keepouts {
          lassign $keepout kx0 ky0 kx1 ky1
          if {$ex0 < $kx1 && $ex1 > $kx0 && $y0 - $clearance < $ky1 && $y1 + $clearance > $ky0} {
            set blocked 1
          }
        }
        if {$blocked} {
          continue
        }
        odb::dbSBox_create $swire $metal1 $ex0 $y0 $ex1 $y1 FOLLOWPIN
        set x [expr {($sx0 + $sx1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        foreach via $stack {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        incr carried
      }
    }
    puts "rails carried to $net_name straps: $carried"
  }
}

# design
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_lib_files {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
if {$level eq "hist_part"} {
  lassign $core_margin margin_bottom margin_top margin_left margin_right
  set die [list 0 0 $die_width $die_height]
  set core [list $margin_left $margin_bottom \
    [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
} else {
  set part_master [[ord::get_db] findMaster $part_master_name]
  set part_width [expr {[$part_master getWidth] / double($dbu)}]
  set part_height [expr {[$part_master getHeight] / double($dbu)}]

  # The partition's VDD straps, read from its abstract, set the lattice of
  # the top's TopMetal1 straps.
  set strap_centers {}
  foreach mpin [[$part_master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend strap_centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set strap_centers [lsort -real -unique $strap_centers]
  set part_strap_first [lindex $strap_centers 0]
  set part_strap_pitch [expr {[lindex $strap_centers 1] - $part_strap_first}]

  # Partition 3 is partition 0 mirrored, so its straps land on the top's
  # lattice only if the pattern is symmetric about the die's centre line.
  set core_width [expr {2 * $part_width + $spine_width}]
  set lattice_error [expr {fmod($core_width - 2 * $part_strap_first, $part_strap_pitch)}]
  if {min($lattice_error, $part_strap_pitch - $lattice_error) > 0.005} {
    error [format "east partitions' straps lie %.2f um off the top's lattice" $lattice_error]
  }
  set core_height [expr {2 * $part_height + $channel_height}]
  set margin_x [expr {ceil($ring_margin / 0.48) * 0.48}]
  set margin_y [expr {ceil($ring_margin / 3.78) * 3.78}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set die [list 0 0 $die_width $die_height]
  set core [list $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  puts [format "outline %.2f x %.2f um, %.3f mm2, aspect %.3f, spine %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height * 1e-6}] \
    [expr {$die_width / $die_height}] $spine_width]
}
initialize_floorplan -die_area $die -core_area $core -site CoreSite
lassign $core core_x0 core_y0 core_x1 core_y1

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
if {$level eq "hist_top"} {
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc macro_index {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    error "macro [$inst getName] does not match $pattern"
  }
  return $index
}

proc place_at {inst x y orient} {
  set x [snap $x 0.48]
  set y [snap $y 0.42]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-6s at %9.2f %9.2f" [$inst getName] $orient $x $y]
}

if {$level eq "hist_part"} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $bank_master} {
      error "unexpected macro [$inst getName]"
    }
    set bank [macro_index $inst $bank_index_pattern]
    lassign [dict get $bank_sites $bank] side strip orient
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
    set y [expr {$strip eq "south" ? $core_y0 : $core_y1 - $height}]
    place_at $inst $x $y $orient
  }
} else {
  set center_x [expr {($core_x0 + $core_x1) / 2.0}]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set code_end_south [expr {[lindex $code_end_rows 0] * $row_height + $macro_halo}]
  set code_end_north [expr {[lindex $code_end_rows end] * $row_height + $macro_halo}]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$master eq $part_master_name} {
      set part [macro_index $inst $part_index_pattern]
      lassign [dict get $part_sites $part] side half orient
      set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
      set y [expr {$half eq "south" ? $core_y0 : $core_y1 - $height}]
      place_at $inst $x $y $orient
    } elseif {$master eq $code_master} {
      # Turned a quarter turn, so the macro's width runs north-south.
      set table [macro_index $inst $code_index_pattern]
      lassign [dict get $code_sites $table] side half orient
      set x [expr {$side eq "west" ? $center_x - $code_gap / 2.0 - $height \
        : $center_x + $code_gap / 2.0}]
      if {$half eq "south"} {
        set y [expr {ceil(($core_y0 + $code_end_south) / 0.42) * 0.42}]
      } else {
        set y [expr {$core_y1 - $code_end_north - $width}]
      }
      place_at $inst $x $y $orient
    } else {
      error "unexpected macro [$inst getName]"
    }
  }
}

# bank regions
# Each bank's registers are held in a strip along the middle of its SRAM's
# pin edge, so the read data flops stay next to the pins and the pipeline
# between them. Other cells may use the strip too.
if {$level eq "hist_part"} {
  lassign $bank_region inset depth
  foreach inst $macros {
    set bank [macro_index $inst $bank_index_pattern]
    lassign [dict get $bank_sites $bank] side strip orient
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) + $inset}]
    set x1 [expr {[$box xMax] / double($dbu) - $inset}]
    if {$strip eq "south"} {
      set y0 [expr {[$box yMax] / double($dbu) + $macro_halo}]
      set y1 [expr {$y0 + $depth}]
    } else {
      set y1 [expr {[$box yMin] / double($dbu) - $macro_halo}]
      set y0 [expr {$y1 - $depth}]
    }
    set region [odb::dbRegion_create $block bank$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set prefix [string range [$inst getName] 0 [string first u_bank [$inst getName]]]
    foreach member [$block getInsts] {
      if {[string first $prefix [$member getName]] == 0 && ![[$member getMaster] isBlock]} {
        $region addInst $member
      }
    }
    puts [format "region bank%s %d registers in %.0f-%.0f x %.0f-%.0f" $bank \
      [llength [$region getRegionInsts]] $x0 $x1 $y0 $y1]
  }
}

# code table regions
# Each column's read data flops, the shot code bytes it holds and the logic
# they feed are kept in a strip along the column's pin edge, so that only
# narrow results leave the column. Other cells may use the strip.
if {$level eq "hist_top"} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $code_master} {
      continue
    }
    set table [macro_index $inst $code_index_pattern]
    set side [lindex [dict get $code_sites $table] 0]
    set box [$inst getBBox]
    if {$side eq "west"} {
      set x1 [expr {[$box xMin] / double($dbu) - $macro_halo}]
      set x0 [expr {$x1 - $code_region_depth}]
    } else {
      set x0 [expr {[$box xMax] / double($dbu) + $macro_halo}]
      set x1 [expr {$x0 + $code_region_depth}]
    }
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set region [odb::dbRegion_create $block code$table]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    foreach member [$block getInsts] {
      set name [string map {\\ {}} [$member getName]]
      foreach {pattern width} $code_region_members {
        if {[regexp "^$pattern\\\[(\\d+)\\\]" $name -> bit] && $bit / $width == $table} {
          $region addInst $member
          break
        }
      }
    }
    puts [format "region code%s %d registers in %.0f-%.0f x %.0f-%.0f" $table \
      [llength [$region getRegionInsts]] $x0 $x1 $y0 $y1]
  }
}

# keep-outs
if {$level eq "hist_top"} {
  # The channels between the south and north partitions hold no rows, so
  # rows at channel height are cut back to the spine.
  set channel_y0 [expr {($core_y0 + $part_height) * $dbu}]
  set channel_y1 [expr {$channel_y0 + $channel_height * $dbu}]
  set spine_x0 [expr {round(($core_x0 + $part_width) * $dbu)}]
  set spine_x1 [expr {round(($core_x1 - $part_width) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_y0 - 1 && [$box yMax] <= $channel_y1 + 1} {
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      set step [$row getSpacing]
      set y [$box yMin]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $site $spine_x0 $y $orient HORIZONTAL \
        [expr {($spine_x1 - $spine_x0) / $step}] $step
    }
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# starting utilization
# Flops are counted at their scan twin's area, since the next stage swaps them.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "starting utilization %.1f%% (%.0f um2 of cells on %.0f um2 of rows, target %.1f%%)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] $core_utilization]

# pins
if {$level eq "hist_part"} {
  # The pins fill the logic band between the SRAM strips.
  set band_lo $core_y0
  set band_hi $core_y1
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) < $die_height / 2.0} {
      set band_lo [expr {max($band_lo, [$box yMax] / double($dbu) + $macro_halo)}]
    } else {
      set band_hi [expr {min($band_hi, [$box yMin] / double($dbu) - $macro_halo)}]
    }
  }
  set middle [snap [expr {$die_height / 2.0}] 0.42]
  set clock_lo [expr {$middle - $clock_clearance}]
  set clock_hi [expr {$middle + $clock_clearance}]

  foreach {part lo hi} [list $pin_groups_south $band_lo [expr {$clock_lo - 1.0}] \
    $pin_groups_middle $clock_lo $clock_hi \
    $pin_groups_north [expr {$clock_hi + 1.0}] $band_hi] {
    set groups {}
    foreach {group patterns} $part {
      lappend groups $group [bterms_matching $patterns]
    }
    constrain_pin_groups $pin_edge $lo $hi $groups
  }
  place_pin -pin_name $clock_port -layer $clock_pin_layer \
    -location [list $die_width $middle] -force_to_die_boundary
} else {
  set spine_x0 [expr {$core_x0 + $part_width}]
  set spine_x1 [expr {$core_x1 - $part_width}]
  set middle [snap [expr {($spine_x0 + $spine_x1) / 2.0}] 0.48]
  set clock_lo [expr {$middle - $clock_clearance}]
  set clock_hi [expr {$middle + $clock_clearance}]

  set west_channels {}
  set east_channels {}
  for {set channel 0} {$channel < 32} {incr channel} {
    set names [list tdc_valid\[$channel\] tdc_mask\[$channel\]]
    for {set bit [expr {14 * $channel}]} {$bit < 14 * $channel + 14} {incr bit} {
      lappend names tdc_time\[$bit\]
    }
    if {$channel < 16} {
      lappend west_channels channel$channel $names
    } else {
      lappend east_channels channel$channel $names
    }
  }
  constrain_pin_groups bottom [expr {$spine_x0 + $macro_halo}] [expr {$clock_lo - 1.0}] $west_channels
  constrain_pin_groups bottom [expr {$clock_hi + 1.0}] [expr {$spine_x1 - $macro_halo}] $east_channels

  foreach {part edge lo hi} [list \
    $pin_groups_south_middle bottom $clock_lo $clock_hi \
    $pin_groups_north top [expr {$spine_x0 + $macro_halo}] [expr {$spine_x1 - $macro_halo}] \
    $pin_groups_west left [expr {$core_y0 + $part_height - $west_pin_reach}] \
      [expr {$core_y0 + $part_height + $channel_height + $west_pin_reach}]] {
    set groups {}
    foreach {group patterns} $part {
      lappend groups $group [bterms_matching $patterns]
    }
    constrain_pin_groups $edge $lo $hi $groups
  }
  place_pin -pin_name $clock_port -layer $clock_pin_layer \
    -location [list $middle 0] -force_to_die_boundary
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "hist_part"} {
  set strap_offset [expr {fmod($strap_axis, $strap_pitch) - $core_x0}]
  if {$strap_offset < 0} {
    set strap_offset [expr {$strap_offset + $strap_pitch}]
  }
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $strap_offset \
    -starts_with POWER -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  define_pdn_grid -name sram -macro -cells $bank_master -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -starts_with POWER
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
} else {
  # Straps run on the partitions' lattice, so where a partition ends the
  # top's strap carries its supply pin on across the channel or to the ring.
  define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
  add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
  add_pdn_stripe -grid core -layer TopMetal1 -width $spine_strap_width -pitch $part_strap_pitch \
    -spacing [expr {$part_strap_pitch / 2.0 - $spine_strap_width}] \
    -offset $part_strap_first -starts_with POWER -extend_to_core_ring
  add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}] \
    -offset [expr {$top_strap_pitch / 4.0}] -starts_with POWER -extend_to_core_ring
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  define_pdn_grid -name partition -macro -cells $part_master_name -grid_over_pg_pins
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

  # The code table SRAMs are turned, so their Metal4 supply pins run east
  # to west under the TopMetal1 straps and join them by via stacks.
  define_pdn_grid -name code -macro -cells $code_master
  add_pdn_connect -grid code -layers {Metal4 TopMetal1}
}
pdngen
if {$level eq "hist_part"} {
  carry_rails_to_straps $rail_reach $rail_clearance
}

if {$level eq "hist_top"} {
  # The core grid stops short of the partitions, so each partition strap is
  # carried on in TopMetal1 across the ring and to the middle of the channel,
  # where it meets the strap of the partition opposite. A second pass adds
  # the vias to the ring and to the TopMetal2 straps.
  set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
  set ring_reach [expr {round(($ring_offset + 2 * $ring_width + $ring_spacing) * $dbu)}]
  set channel_middle [expr {round(($core_y0 + $part_height + $channel_height / 2.0) * $dbu)}]
  set overlap [expr {round(1.64 * $dbu)}]
  set core_box [$block getCoreArea]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $part_master_name} {
      continue
    }
    set box [$inst getBBox]
    set south [expr {[$box yMin] < $channel_middle}]
    foreach net {VDD VSS} {
      set swire [lindex [[$block findNet $net] getSWires] 0]
      foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "TopMetal1" || [$shape getDY] < [$box getDY]} {
            continue
          }
          set strap [odb::Rect]
          $strap init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          [$inst getTransform] apply $strap
          if {$south} {
            set ring_end [list [expr {[$core_box yMin] - $ring_reach}] [expr {[$strap yMin] + $overlap}]]
            set channel_end [list [expr {[$strap yMax] - $overlap}] $channel_middle]
          } else {
            set ring_end [list [expr {[$strap yMax] - $overlap}] [expr {[$core_box yMax] + $ring_reach}]]
            set channel_end [list $channel_middle [expr {[$strap yMin] + $overlap}]]
          }
          foreach span [list $ring_end $channel_end] {
            odb::dbSBox_create $swire $topmetal1 [$strap xMin] [lindex $span 0] \
              [$strap xMax] [lindex $span 1] STRIPE
          }
        }
      }
    }
  }
  pdngen -reset
  define_pdn_grid -existing -name joins
  add_pdn_connect -grid joins -layers {TopMetal1 TopMetal2}
  pdngen
  carry_rails_to_straps $rail_reach $rail_clearance

  # supply taps
  # Five taps a rail on the TopMetal2 ring, three on the north side and two
  # on the south side, are the top's supply pins.
  set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
  foreach net {VDD VSS} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSpecial
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    foreach sbox [[lindex [[$block findNet $net] getSWires] 0] getWires] {
      if {[$sbox getTechLayer] ne $topmetal2 || [$sbox getWireShapeType] ne "RING" || [$sbox getDX] < [$sbox getDY]} {
        continue
      }
      if {[$sbox yMin] > [$core_box yMax]} {
        set taps $north_taps
      } else {
        set taps $south_taps
      }
      # A tap's centre lands on twice the manufacturing grid, so that both of
      # its edges lie on the grid.
      set grid [expr {2 * [[ord::get_db_tech] getManufacturingGrid]}]
      foreach tap $taps {
        set x [expr {round($tap * $die_width * $dbu / $grid) * $grid}]
        set half [expr {round($tap_width * $dbu / 2.0)}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $topmetal2 [expr {$x - $half}] [$sbox yMin] [expr {$x + $half}] [$sbox yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
