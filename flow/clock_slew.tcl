# CLOCK SLEW REPAIR
# Every clock buffer whose slowest sink sees an edge over the aim goes a size
# up. Where it is already the largest, its farther half of sinks (by distance
# from it) get a buffer of that size beside them. A net with one sink is left,
# since only its wire can be at fault. $update is run after each round that
# changed something, to time the new loads; without it one round is made.
# Returns the buffers that were sized or added.
proc clock_sink_slew { net } {
  set worst 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc clock_pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repair_clock_slew { aim rounds update } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set largest [lindex $sizes end]
  set splits [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_slew_*]]
  if { $update eq "" } {
    set rounds 1
  }
  set touched {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    set left {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set size [lsearch -exact $sizes $master]
      if { $size < 0 } {
        continue
      }
      set output [$inst findITerm X]
      set net [$output getNet]
      if { $net == "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/X]] } {
        continue
      }
      set slew [clock_sink_slew $net]
      if { $slew <= $aim } {
        continue
      }
      set ps [expr {round($slew * 1000)}]
      if { $master ne $largest } {
        set bigger [lindex $sizes [expr {$size + 1}]]
        $inst swapMaster [$db findMaster $bigger]
        puts "CLOCK SLEW: [$inst getName] on [$net getName], $ps ps, $master to $bigger"
        lappend touched [$inst getName]
        incr changed
        continue
      }

      lassign [clock_pin_center $output] driver_x driver_y
      set sinks {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          lassign [clock_pin_center $iterm] x y
          lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
        }
      }
      if { [llength $sinks] < 2 } {
        lappend left "[$net getName] ($ps ps, one sink)"
        continue
      }
      set sinks [lsort -real -decreasing -index 0 $sinks]
      set far [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
      set sum_x 0
      set sum_y 0
      set name clkbuf_slew_$splits
      set buffer [odb::dbInst_create $block [$db findMaster $largest] $name]
      set far_net [odb::dbNet_create $block clknet_slew_$splits]
      $far_net setSigType CLOCK
      foreach sink $far {
        lassign $sink distance iterm x y
        $iterm disconnect
        $iterm connect $far_net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $far_net
      $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      $buffer setPlacementStatus PLACED
      puts "CLOCK SLEW: [$inst getName] on [$net getName], $ps ps, [llength $far] of [llength $sinks] sinks behind $name"
      lappend touched $name
      incr splits
      incr changed
    }
    if { $changed == 0 || $update eq "" } {
      break
    }
    eval $update
  }
  foreach net $left {
    puts "CLOCK SLEW: left $net"
  }
  global_connect
  return [lsort -unique $touched]
}
