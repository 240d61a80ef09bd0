set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net that clocks most of its interface
# flops, still has room under the fanout limit of 8 and has its driver within
# sram_leaf_reach of the pin. A leaf takes one SRAM clock pin at most. Where
# the interface flops' leaves are all farther away, the SRAM clock pin gets a
# leaf driver of its own beside theirs, on the same parent net. Where no such
# parent has room, the own driver hangs on the tree net with room nearest the
# SRAM, and only where none has room is the nearest leaf with room taken.
set leaf_fanout_limit 8
set sram_leaf_weak {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set sram_leaf_master [[ord::get_db] findMaster sg13g2_buf_8]

proc leaf_sinks { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep the wire from a flop's leaf driver to an SRAM short. Voting alone hung
# SRAMs on leaves up to 1.3 mm away, and that wire slowed the clock edge at
# every flop of the leaf, which set the block's worst clock-pin slew. The
# router takes such a wire round the macros, to up to 2.5 times the distance
# measured here, so a far SRAM gets a leaf driver of its own instead.
set sram_leaf_reach [expr {200 * [$block getDefUnits]}]
set sram_leaves {}
set sram_driver_master [[ord::get_db] findMaster sg13g2_buf_16]
set sram_drivers 0

proc leaf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc driver_distance { net x y } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [pin_center $iterm] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return Inf
}

# Nets of a tree that keep the root's polarity: the root and every net
# behind buffers alone
proc tree_buffer_nets { root } {
  set frontier [list $root]
  set nets [list $root]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set cell [$iterm getInst]
        if { [string match sg13g2_buf_* [[$cell getMaster] getName]] } {
          foreach out [$cell getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              lappend next [$out getNet]
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Leaf nets of a tree, found from its root through the tree's buffers
proc tree_leaves { root } {
  set frontier [list $root]
  set leaves {}
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if { [$master isSequential] } {
          dict set leaves [$net getName] 1
          continue
        }
        if { [string match *buf* [$master getName]] || [string match *inv* [$master getName]] } {
          foreach out [$cell getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $leaves]
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name flops
  set inst [$block findInst $inst_name]
  set sram_pin [$inst findITerm $pin_name]
  lassign [pin_center $sram_pin] sram_x sram_y

  set votes {}
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    if { $flop == "NULL" } {
      continue
    }
    set clock_pin [$flop findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    lassign [pin_center $clock_pin] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    set leaf [[$clock_pin getNet] getName]
    if { [dict exists $votes $leaf] } {
      lassign [dict get $votes $leaf] count nearest
      dict set votes $leaf [list [expr {$count + 1}] [expr {min($nearest, $distance)}]]
    } else {
      dict set votes $leaf [list 1 $distance]
    }
  }
  set ranked [lsort -integer -decreasing -index 1 [lsort -integer -index 2 \
    [lmap {leaf vote} $votes { list $leaf {*}$vote }]]]

  set chosen ""
  foreach candidate $ranked {
    set net [$block findNet [lindex $candidate 0]]
    if { [leaf_sinks $net] < $leaf_fanout_limit && ![dict exists $sram_leaves [$net getName]]
         && [driver_distance $net $sram_x $sram_y] <= $sram_leaf_reach } {
      set chosen $net
      break
    }
  }

  # The own driver stands beside the nearest of the interface flops' leaf
  # buffers whose parent net has room, so that the SRAM keeps their latency.
  # Where every such parent is full, any leaf buffer of the same tree with
  # room above it serves, nearest to the SRAM first.
  set sibling "NULL"
  set tree_nets {}
  if { $chosen == "" } {
    foreach leaf [tree_leaves [$block findNet $root_name]] {
      lappend tree_nets [list $leaf]
    }
  }
  foreach candidates [list $ranked $tree_nets] {
    if { $chosen != "" || $sibling != "NULL" } {
      break
    }
    set sibling_distance Inf
    foreach candidate $candidates {
      set net [$block findNet [lindex $candidate 0]]
      set driver [leaf_driver $net]
      if { $driver == "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        continue
      }
      set input_net [[$driver findITerm A] getNet]
      set distance [driver_distance $net $sram_x $sram_y]
      if { $input_net != "NULL" && [leaf_sinks $input_net] < $leaf_fanout_limit && $distance < $sibling_distance } {
        set sibling $driver
        set parent $input_net
        set sibling_distance $distance
      }
    }
  }

  # Where no parent of a leaf buffer has room, the own driver hangs on the
  # tree net with room whose driver is nearest the SRAM, behind buffers
  # alone so that the clock keeps its polarity. Hung on the nearest leaf
  # instead, an SRAM pin 676 um from that leaf's driver slowed the clock edge
  # at the leaf's flops to 96 ps at the typical corner (derivative R).
  if { $chosen == "" && $sibling == "NULL" } {
    set sibling_distance Inf
    foreach net [tree_buffer_nets [$block findNet $root_name]] {
      set driver [leaf_driver $net]
      if { $driver == "NULL" || [leaf_sinks $net] >= $leaf_fanout_limit } {
        continue
      }
      set distance [driver_distance $net $sram_x $sram_y]
      if { $distance < $sibling_distance } {
        set sibling $driver
        set parent $net
        set sibling_distance $distance
      }
    }
  }

  if { $sibling != "NULL" } {
    set name clkbuf_sram_$sram_drivers
    set buffer [odb::dbInst_create $block $sram_driver_master $name]
    set net [odb::dbNet_create $block clknet_sram_$sram_drivers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $sram_pin connect $net
    lassign [$sibling getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr sram_drivers
    puts [format "SRAM clock pin %s/%s gets driver %s beside %s on %s (%.1f um away)" $inst_name $pin_name \
      $name [$sibling getName] [$parent getName] \
      [expr {[driver_distance $net $sram_x $sram_y] / double([$block getDefUnits])}]]
    continue
  }

  if { $chosen == "" } {
    # Fall back on the nearest leaf of the same tree with room.
    set best ""
    set best_distance ""
    foreach leaf [tree_leaves [$block findNet $root_name]] {
      set net [$block findNet $leaf]
      if { [leaf_sinks $net] >= $leaf_fanout_limit || [dict exists $sram_leaves $leaf] } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lassign [pin_center $iterm] x y
          set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
          if { $best_distance eq "" || $distance < $best_distance } {
            set best_distance $distance
            set best $net
          }
        }
      }
    }
    set chosen $best
  }

  if { $chosen == "" } {
    error "no clock leaf with room for $inst_name/$pin_name"
  }
  $sram_pin connect $chosen
  dict set sram_leaves [$chosen getName] 1

  # Swap the leaf driver up to sg13g2_buf_8. An SRAM clock pin loads its leaf
  # far more than a flop does, and a buffer sized for the flops alone left
  # the clock edge at its neighbours over 150 ps at the typical corner.
  foreach iterm [$chosen getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [lsearch -exact $sram_leaf_weak [[$driver getMaster] getName]] >= 0 } {
        $driver swapMaster $sram_leaf_master
      }
    }
  }
  puts [format "SRAM clock pin %s/%s joins leaf %s (%d sinks, driver %s, %.1f um away)" $inst_name $pin_name \
    [$chosen getName] [leaf_sinks $chosen] [[$driver getMaster] getName] \
    [expr {[driver_distance $chosen $sram_x $sram_y] / double([$block getDefUnits])}]]
}

if { $sram_drivers > 0 } {
  global_connect
}

# TIMING REPAIR BEHIND THE TREE
# The port budgets follow the built tree through at_mean_arrival, so the
# flow's constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM READ OFFSET
# A two-port SRAM read at core_clk leaves about 0.35 ns at 7.5 ns for wire,
# setup and skew after the slow corner's derated access time, so an SRAM
# clock pin whose read paths have less than SRAM_READ_MARGIN of setup slack
# moves up its own branch of the tree, one net nearer the root at a time,
# until they have it. The SRAM is then clocked ahead of the flops that
# capture its data, and its address and enable inputs give that offset of
# setup slack, of which they have several nanoseconds, and gain it for hold.
# The pin never leaves its branch, so a gated pin stays behind its gate.
# Only the read clocks (B_CLK) of two-port SRAMs move: a single-port SRAM's
# clock also takes its writes, whose data and address would lose the offset,
# and its reads end in logic that timing repair can still shorten.
proc pin_setup_slack { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

set read_margin $::env(SRAM_READ_MARGIN)
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  if { $pin_name ne "B_CLK" } {
    continue
  }
  set sram_pin [[$block findInst $inst_name] findITerm $pin_name]
  set slack [pin_setup_slack $sram_pin]
  if { $slack >= $read_margin } {
    continue
  }
  set leaf [$sram_pin getNet]
  set capture_arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  puts [format "SRAM read offset: %s/%s on %s has %.3f ns of setup slack, under %.2f ns" \
    $inst_name $pin_name [$leaf getName] $slack $read_margin]

  # Nets above the leaf that a clock buffer drives, up to the first buffer
  # below the branch's clock gate or the tree's root. A clock gate's own
  # output is left out, because its drive is weak for an SRAM's wire.
  set candidates {}
  set net $leaf
  while { 1 } {
    set cell [[net_driver $net] getInst]
    if { ![string match sg13g2_buf_* [[$cell getMaster] getName]] } {
      break
    }
    set net [[$cell findITerm A] getNet]
    if { $net == "NULL" || [net_driver $net] == "NULL" } {
      break
    }
    if { ![string match sg13g2_buf_* [[[[net_driver $net] getInst] getMaster] getName]] } {
      break
    }
    lappend candidates $net
  }

  # The first net that gives the margin is kept, else the one with the most
  # slack, which must still be positive.
  set best_net $leaf
  set best_slack $slack
  foreach net $candidates {
    if { [leaf_sinks $net] >= $leaf_fanout_limit } {
      continue
    }
    $sram_pin disconnect
    $sram_pin connect $net
    estimate_parasitics -placement
    set slack [pin_setup_slack $sram_pin]
    set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
    puts [format "SRAM read offset: %s/%s on %s (%d sinks), %.3f ns ahead of its old leaf, setup slack %.3f ns" \
      $inst_name $pin_name [$net getName] [leaf_sinks $net] [expr {$capture_arrival - $arrival}] $slack]
    if { $slack > $best_slack } {
      set best_net $net
      set best_slack $slack
    }
    if { $slack >= $read_margin } {
      break
    }
  }
  if { [$sram_pin getNet] != $best_net } {
    $sram_pin disconnect
    $sram_pin connect $best_net
    estimate_parasitics -placement
  }

  # An own leaf driver that the pin has left drives nothing, and goes.
  if { $best_net != $leaf && [leaf_sinks $leaf] == 0 } {
    set driver [[net_driver $leaf] getInst]
    puts "SRAM read offset: [$driver getName] on [$leaf getName] is left without a load and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    estimate_parasitics -placement
  }
  if { $best_slack < 0 } {
    error "SRAM read offset: no net of the branch above [$leaf getName] gives $inst_name/$pin_name positive setup slack"
  }
  puts [format "SRAM read offset: %s/%s joins %s, setup slack %.3f ns%s" $inst_name $pin_name [$best_net getName] \
    $best_slack [expr {$best_slack < $read_margin ? ", under the margin" : ""}]]
}
# CLOCK SLEW
# The tree builder holds the clock-path limit at the register pins only, so
# nets higher in the tree, and those that the SRAM clock pins joined above,
# can have slower edges. The aim leaves room for sign-off's slow extraction.
source [file join [file dirname [info script]] clock_slew.tcl]
repair_clock_slew $::env(CLOCK_SLEW_AIM) 4 {estimate_parasitics -placement}
estimate_parasitics -placement

# The tree's new wires and the moved SRAM clock pins change the loads, so the
# SDC's transition and capacitance limits are repaired again, with the flow's
# SLEW_MARGIN, ahead of the timing repair.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
