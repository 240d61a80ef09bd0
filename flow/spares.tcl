# SPARE-CELL POOL
# Groups of spare cells for metal-only changes, placed after global placement
# so that they sit among the logic that they may later serve. One group goes
# to the centre of each control unit's registers, and further groups are added
# where a logic cell is still farther than SPARE_REACH from every group.

set block [ord::get_db_block]
set db [ord::get_db]
set reach $::env(SPARE_REACH)
# A layout may place its groups for a shorter reach than the one that the
# distance map then holds, so that cells added after placement (the tree,
# repair and the ECO) still find a spare flop within SPARE_REACH.
set reach_margin 0
if { [info exists ::env(SPARE_REACH_MARGIN)] } {
  set reach_margin $::env(SPARE_REACH_MARGIN)
}
set reach [expr {$reach - $reach_margin}]
set area_limit $::env(SPARE_AREA_LIMIT)
set ::spare_notch_keepout $::env(SPARE_NOTCH_KEEPOUT)
set halo_keepout $::env(SPARE_HALO_KEEPOUT)

# GROUP CONTENTS
# Kind, master and the row of the group's three that it takes. Each input is
# tied low and a flop's reset high. A tie cell drives at most eight pins,
# because the library's fanout limit holds for tie nets too.
set group_cells {
  flop   sg13g2_sdfrbpq_1 0
  nand2  sg13g2_nand2_1   1
  nor2   sg13g2_nor2_1    1
  and2   sg13g2_and2_1    1
  or2    sg13g2_or2_1     1
  xor2   sg13g2_xor2_1    1
  mux2   sg13g2_mux2_1    2
  aoi21  sg13g2_a21oi_1   2
  oai21  sg13g2_o21ai_1   2
  inv    sg13g2_inv_1     2
  buf1   sg13g2_buf_1     0
  buf4   sg13g2_buf_4     0
  delay  sg13g2_dlygate4sd3_1 1
}
set tie_fanout 8

# OUTLINE AND KEEP-OUTS
# The notch's inner corner is read from the rows: the long leg's rows reach
# the right edge, and the short leg's rows end at the notch.
set dbu [$block getDefUnits]
set core_right 0
foreach row [$block getRows] {
  set core_right [expr {max($core_right, [[$row getBBox] xMax])}]
}
set ::spare_notch_y 0
foreach row [$block getRows] {
  if { [[$row getBBox] xMax] == $core_right } {
    set ::spare_notch_y [expr {max($::spare_notch_y, [[$row getBBox] yMax] / double($dbu))}]
  }
}
set ::spare_notch_x 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] / double($dbu) >= $::spare_notch_y } {
    set ::spare_notch_x [expr {max($::spare_notch_x, [[$row getBBox] xMax] / double($dbu))}]
  }
}
puts "Spare pool: notch corner at $::spare_notch_x $::spare_notch_y"

# A rectangle has no notch: no row ends short of the core's right edge, the
# corner is read at x 0, and nothing is kept out.
proc in_notch_mouth { x y } {
  if { $::spare_notch_x == 0 } {
    return 0
  }
  return [expr {$x > $::spare_notch_x - $::spare_notch_keepout && $y > $::spare_notch_y - $::spare_notch_keepout}]
}

set ::spare_macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    set margin [expr {$halo_keepout * $dbu}]
    lappend ::spare_macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                             [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc near_macro { x y } {
  foreach box $::spare_macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# LOGIC CELLS
# Each standard cell's centre, in microns, and whether a group may be centred
# on it.
set ::spare_cell_x {}
set ::spare_cell_y {}
set ::spare_cell_allowed {}
set unit_points [dict create]
foreach unit $::env(SPARE_CONTROL_UNITS) {
  dict set unit_points $unit {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" || [$master isFiller] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend ::spare_cell_x [expr {$x / $dbu}]
  lappend ::spare_cell_y [expr {$y / $dbu}]
  lappend ::spare_cell_allowed [expr {![in_notch_mouth [expr {$x / $dbu}] [expr {$y / $dbu}]] && ![near_macro $x $y]}]
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  if { [dict exists $unit_points $unit] && [$master isSequential] } {
    dict lappend unit_points $unit [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
# Signal pins count as cells to be covered, because the buffers that later
# stages put beside them (port buffers, hold buffers on port paths) are not
# placed yet. No group is centred on one.
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set box [$bterm getBBox]
  lappend ::spare_cell_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend ::spare_cell_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend ::spare_cell_allowed 0
}
set ::spare_cell_count [llength $::spare_cell_x]

# The allowed cell nearest to a point
proc nearest_allowed { px py } {
  set best -1
  set best_distance 1e30
  for {set i 0} {$i < $::spare_cell_count} {incr i} {
    if { ![lindex $::spare_cell_allowed $i] } {
      continue
    }
    set dx [expr {[lindex $::spare_cell_x $i] - $px}]
    set dy [expr {[lindex $::spare_cell_y $i] - $py}]
    set distance [expr {$dx * $dx + $dy * $dy}]
    if { $distance < $best_distance } {
      set best $i
      set best_distance $distance
    }
  }
  return [list [lindex $::spare_cell_x $best] [lindex $::spare_cell_y $best]]
}

# GROUP CENTRES
# One group at each control unit's registers, then one at the farthest cell
# that is still beyond the reach, centred on the uncovered cells around it.
proc add_centre { cx cy } {
  lappend ::spare_centres [list $cx $cy]
  for {set i 0} {$i < $::spare_cell_count} {incr i} {
    set distance [expr {hypot([lindex $::spare_cell_x $i] - $cx, [lindex $::spare_cell_y $i] - $cy)}]
    if { $distance < [lindex $::spare_nearest $i] } {
      lset ::spare_nearest $i $distance
    }
  }
}

proc place_centres { unit_points reach } {
  set ::spare_centres {}
  set ::spare_unreached {}
  set ::spare_nearest {}
  for {set i 0} {$i < $::spare_cell_count} {incr i} {
    lappend ::spare_nearest 1e30
  }
  dict for {unit points} $unit_points {
    if { [llength $points] == 0 } {
      puts "Error: spare pool: no registers of $unit"
      exit 1
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lassign [nearest_allowed [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]] cx cy
    set shared 0
    if { $::spare_share_control } {
      foreach centre $::spare_centres {
        if { hypot([lindex $centre 0] - $cx, [lindex $centre 1] - $cy) <= $reach } {
          set shared 1
          break
        }
      }
    }
    if { !$shared } {
      add_centre $cx $cy
    }
  }
  set control_groups [llength $::spare_centres]

  while { 1 } {
    set farthest 0
    for {set i 1} {$i < $::spare_cell_count} {incr i} {
      if { [lindex $::spare_nearest $i] > [lindex $::spare_nearest $farthest] } {
        set farthest $i
      }
    }
    if { [lindex $::spare_nearest $farthest] <= $reach } {
      break
    }
    set fx [lindex $::spare_cell_x $farthest]
    set fy [lindex $::spare_cell_y $farthest]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    for {set i 0} {$i < $::spare_cell_count} {incr i} {
      if { [lindex $::spare_nearest $i] > $reach && hypot([lindex $::spare_cell_x $i] - $fx, [lindex $::spare_cell_y $i] - $fy) <= $reach } {
        set sum_x [expr {$sum_x + [lindex $::spare_cell_x $i]}]
        set sum_y [expr {$sum_y + [lindex $::spare_cell_y $i]}]
        incr count
      }
    }
    lassign [nearest_allowed [expr {$sum_x / $count}] [expr {$sum_y / $count}]] cx cy
    if { hypot($cx - $fx, $cy - $fy) > $reach } {
      # The uncovered cells sit in a keep-out, so the group goes to the
      # allowed cell nearest the farthest one.
      lassign [nearest_allowed $fx $fy] cx cy
    }
    add_centre $cx $cy
    if { [lindex $::spare_nearest $farthest] > $reach } {
      # No group that may stand anywhere covers this point: it is counted
      # and left for the distance map to judge.
      lappend ::spare_unreached [list $fx $fy [lindex $::spare_nearest $farthest]]
      lset ::spare_nearest $farthest 0.0
    }
  }
  return $control_groups
}

# AREA
# The cap is what the utilization band leaves above the design's own cells
# (SPARE_AREA_LIMIT, from make). Delay cells leave first, from the groups
# farthest from the control units, and then groups: the reach grows by
# SPARE_REACH_STEP until the groups without delay cells fit.
proc master_area { name } {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}
set group_area 0.0
foreach {kind master row} $group_cells {
  set group_area [expr {$group_area + [master_area $master]}]
}
set delay_area [master_area sg13g2_dlygate4sd3_1]
set tie_area [master_area sg13g2_tielo]

# When the control units' own groups alone are over the cap, a control unit
# within the reach of an earlier unit's group shares it, so that the pool
# gives way to the band and not the other way round.
set ::spare_share_control 0
while { 1 } {
  set control_groups [place_centres $unit_points $reach]
  set groups [llength $::spare_centres]
  set total_area [expr {$groups * ($group_area + 5 * $tie_area)}]
  if { $total_area - $groups * $delay_area <= $area_limit } {
    break
  }
  puts "Spare pool: $groups groups at a reach of $reach um need [format %.0f [expr {$total_area - $groups * $delay_area}]] um2 without delay cells, over $area_limit"
  if { $groups <= $control_groups && !$::spare_share_control } {
    puts "Spare pool: the control units' groups alone are over $area_limit um2, so control units within the reach share a group"
    set ::spare_share_control 1
    continue
  }
  if { $groups <= 1 } {
    puts "Error: spare pool: one group is over $area_limit um2"
    exit 1
  }
  set reach [expr {$reach + $::env(SPARE_REACH_STEP)}]
}
puts "Spare pool: $groups groups, $control_groups at control units, reach $reach um"
foreach point $::spare_unreached {
  lassign $point x y distance
  puts "Spare pool: no group may stand within the reach of the cell or pin at [format {%.1f %.1f} $x $y], [format %.1f $distance] um from the nearest"
}

set delay_groups $groups
while { $total_area > $area_limit && $delay_groups > 0 } {
  incr delay_groups -1
  set total_area [expr {$total_area - $delay_area}]
}

# CELLS
set site_width [expr {int(round(0.48 * $dbu))}]
set row_height [expr {int(round(3.78 * $dbu))}]
set created 0
set group 0
foreach centre $::spare_centres {
  set prefix [format "spare_g%02d" $group]
  lassign $centre cx cy
  set x0 [expr {int(round($cx * $dbu / $site_width)) * $site_width}]
  set y0 [expr {int(round($cy * $dbu / $row_height)) * $row_height}]
  set row_x [dict create 0 $x0 1 $x0 2 $x0]

  set high [odb::dbNet_create $block ${prefix}_high]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
  [$tie findITerm L_HI] connect $high
  $tie setLocation [expr {$x0 - 20 * $site_width}] $y0
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set held_nets [list $high]
  incr created

  set low_nets {}
  set low_index 0
  set low_pins $tie_fanout
  foreach {kind master row} $group_cells {
    if { $kind eq "delay" && $group >= $delay_groups } {
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    set x [dict get $row_x $row]
    $inst setLocation $x [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    dict set row_x $row [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
    incr created
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [lsearch -exact {SIGNAL CLOCK} [$mterm getSigType]] < 0 || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      if { [$mterm getName] eq "RESET_B" } {
        $iterm connect $high
        continue
      }
      if { $low_pins == $tie_fanout } {
        set suffix [expr {$low_index == 0 ? "" : "_[string index abcdefgh $low_index]"}]
        set low [odb::dbNet_create $block ${prefix}_low$suffix]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo$suffix]
        [$tie findITerm L_LO] connect $low
        $tie setLocation [expr {$x0 - (10 + 10 * $low_index) * $site_width}] [expr {$y0 + $row_height}]
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        lappend held_nets $low
        incr created
        incr low_index
        set low_pins 0
      }
      $iterm connect $low
      incr low_pins
    }
    # Gates keep their place and size, and flops stay free, because the
    # tree builder stops on a flop that it may not touch.
    if { $kind ne "flop" } {
      $inst setDoNotTouch 1
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  incr group
}
global_connect

set pool_area 0.0
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] } {
    set master [$inst getMaster]
    set pool_area [expr {$pool_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if { $pool_area > $area_limit } {
  puts "Error: spare pool has [format %.0f $pool_area] um2, over $area_limit"
  exit 1
}
puts "Spare pool: $created cells, [format %.0f $pool_area] um2, delay cells in $delay_groups groups, reach $reach um"

# The distance map of the final layout is held to the reach that the pool
# was placed for, with the layout's margin added back.
set report [open $::env(SPARE_REPORT) w]
puts $report "SPARE_MAP_REACH = [expr {$reach + $reach_margin}]"
puts $report "# $groups groups, $control_groups at control units, delay cells in $delay_groups,\
  [format %.0f $pool_area] um2 against a cap of [format %.0f $area_limit] um2"
close $report
