set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAIN_COUNT)

proc hilbert_index { x y order } {
  set n [expr {1 << $order}]
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Walk back from a clock pin through buffers, inverters and clock gates to
# the first cell that names a tree root.
proc clock_tree_of { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if { $net == "NULL" } {
      return ""
    }
    if { [dict exists $::scan_tree_cache [$net getName]] } {
      return [dict get $::scan_tree_cache [$net getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    foreach {tree pattern} $::env(SCAN_CLOCK_ROOTS) {
      if { [regexp $pattern [$inst getName]] } {
        dict set ::scan_tree_cache [[$iterm getNet] getName] $tree
        return $tree
      }
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [lsearch -exact {A CLK} [[$input getMTerm] getName]] >= 0 } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY TREE
set ::scan_tree_cache [dict create]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set span [expr {max([$die dx], [$die dy]) + 1}]
set trees {}
foreach {tree pattern} $::env(SCAN_CLOCK_ROOTS) {
  if { [lsearch -exact $trees $tree] < 0 } {
    lappend trees $tree
    set members($tree) {}
  }
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] == "NULL" || [$master findMTerm SCE] == "NULL" } {
    continue
  }
  set tree [clock_tree_of [$inst findITerm CLK]]
  if { $tree == "" } {
    lappend unknown [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  set hx [expr {int(1024.0 * ($x - $die_x) / $span)}]
  set hy [expr {int(1024.0 * ($y - $die_y) / $span)}]
  lappend members($tree) [list [hilbert_index $hx $hy 10] $inst]
}
if { [llength $unknown] > 0 } {
  error "scan stitch: [llength $unknown] flops reach no clock root, such as [lindex $unknown 0]"
}

# ORDER
# Flops of one tree follow the curve, and the trees follow each other, so a
# chain changes tree at most once for every tree boundary it holds.
set order {}
foreach tree $trees {
  foreach entry [lsort -integer -index 0 $members($tree)] {
    lappend order [list [lindex $entry 1] $tree]
  }
  puts "scan stitch: tree $tree has [llength $members($tree)] flops"
}
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

# CHAINS
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
set start 0
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master [$db findMaster [lindex $::env(SCAN_TIE_CELL) 0]]
set tie_pin [lindex $::env(SCAN_TIE_CELL) 1]
set port_buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

proc place_at_port { inst port } {
  set box [$port getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + 20000), [$die xMax] - 20000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + 20000), [$die yMax] - 20000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set lockup_total 0
# The shorter chains come first, so that they hold the mem tree's flops and
# a spare flop on that tree can later join each of them in metal, with no
# lockup latch, to even the chains out.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain >= $chain_count - $extra ? 1 : 0)}]
  set elements [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # A chain must not end on the first stage of a synchronizer: move such a
  # flop ahead of the nearest earlier flop of its own tree.
  # Instance names hold escaped brackets, which are taken out before the match.
  set last [expr {$length - 1}]
  if { [regexp $::env(SCAN_FIRST_STAGE_PATTERN) [string map {\\ {}} [[lindex $elements $last 0] getName]]] } {
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
      set candidate [lindex $elements $k]
      if { [lindex $candidate 1] eq [lindex $elements $last 1]
           && ![regexp $::env(SCAN_FIRST_STAGE_PATTERN) [string map {\\ {}} [[lindex $candidate 0] getName]]] } {
        set moved [lindex $elements $last]
        set elements [lreplace $elements $last $last $candidate]
        set elements [lreplace $elements $k $k $moved]
        break
      }
    }
  }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    error "scan stitch: no scan_in or scan_out port for chain $chain"
  }
  set port_net [$in_port getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $port_net
  }

  # Each scan port gets a buffer of its own, placed at the port, as every switching port must.
  set in_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $port_net
  set source [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm X] connect $source
  place_at_port $in_buffer $in_port
  $in_buffer setDoNotTouch 1

  set lockups 0
  set previous ""
  set lines {}
  foreach element $elements {
    lassign $element inst tree
    if { $previous ne "" && [lindex $previous 1] ne $tree } {
      set from [lindex $previous 0]
      set name "scan_lockup_${chain}_$lockups"
      set lockup [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset"]
      [$tie findITerm $tie_pin] connect $tie_net
      [$lockup findITerm RESET_B] connect $tie_net
      [$lockup findITerm D] connect $source
      [$lockup findITerm GATE_N] connect [[$from findITerm CLK] getNet]
      set source [odb::dbNet_create $block "${name}_q"]
      [$lockup findITerm Q] connect $source
      lassign [$from getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      $lockup setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      $lockup setPlacementStatus PLACED
      $tie setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      $tie setPlacementStatus PLACED
      lappend lines "  lockup $name [lindex $previous 1] $tree"
      incr lockups
    }
    [$inst findITerm SCD] connect $source
    set source [output_net $inst Q]
    lappend lines "  flop [string map {\\ {}} [$inst getName]] $tree"
    set previous $element
  }

  # Hand the output port from its tie cell to the last flop, through a port buffer.
  set out_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $source
  set source [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$out_buffer findITerm X] connect $source
  place_at_port $out_buffer $out_port
  $out_buffer setDoNotTouch 1
  set tied [$out_port getNet]
  $out_port connect $source
  if { $tied != "NULL" && [llength [$tied getBTerms]] == 0 } {
    foreach iterm [$tied getITerms] {
      if { [$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if { [llength [$tied getITerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
  }

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $length lockups $lockups"
  puts $chain_file [join $lines "\n"]
  incr lockup_total $lockups
}
close $chain_file
puts "scan stitch: $total flops in $chain_count chains of $base to [expr {$base + ($extra > 0)}], $lockup_total lockup latches"

# Lockup latches and their ties are new instances, so their supply pins are joined here.
global_connect
