# DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set max_fanout 8
set ::eco_touched [dict create]
set ::eco_taken [dict create]
set ::eco_edits {}

# QUERIES
proc inst_named { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "ECO: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDefUnits])}]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc fanout { net } {
  return [expr {[llength [loads_of $net]] + [llength [$net getBTerms]]}]
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# A spare is free while its output drives nothing and, for a flop, while its
# clock pin sits on the group's tie net.
proc spare_is_free { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [llength [loads_of $net]] > 0 } {
      return 0
    }
  }
  set clock [$inst findITerm CLK]
  if { $clock != "NULL" } {
    set driver [driver_of [$clock getNet]]
    return [expr {$driver != "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}]
  }
  return 1
}

# The nearest free spare of a kind to a point
proc take_spare { kind point purpose } {
  set best "NULL"
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match "spare_g*_$kind" $name] || [dict exists $::eco_taken $name] || ![spare_is_free $inst] } {
      continue
    }
    set d [distance [centre $inst] $point]
    if { $d < $best_distance } {
      set best $inst
      set best_distance $d
    }
  }
  if { $best == "NULL" } {
    error "ECO: no free spare $kind left"
  }
  dict set ::eco_taken [$best getName] 1
  lappend ::eco_edits [format "%-30s %-18s %-22s %7.1f um" $purpose [$best getName] [[$best getMaster] getName] $best_distance]
  release_inst $best
  return $best
}

# CONNECTIONS
proc touch { net } {
  if { $net != "NULL" } {
    $net setDoNotTouch 0
    dict set ::eco_touched [$net getName] $net
  }
}

proc release_inst { inst } {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

proc attach { inst pin net } {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  touch $net
  $iterm connect $net
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc drive { inst pin name } {
  set net [new_net $name]
  attach $inst $pin $net
  return $net
}

# The net of a buffer tree nearest to a point with room for more loads
proc tree_nets { root } {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [loads_of [lindex $nets $i]] {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc tree_root { net } {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "ECO: no root above [$net getName]"
}

proc net_with_room { nets point room } {
  set best "NULL"
  set best_distance 1e30
  foreach net $nets {
    if { [fanout $net] + $room > $::max_fanout } {
      continue
    }
    foreach iterm [loads_of $net] {
      set d [distance [centre [$iterm getInst]] $point]
      if { $d < $best_distance } {
        set best $net
        set best_distance $d
      }
    }
  }
  if { $best == "NULL" } {
    error "ECO: no net with room for $room more loads"
  }
  return $best
}

# The clock tree above a clock pin, from the leaf up to its root cell
proc clock_path { iterm } {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return $path
    }
    set inst [$driver getInst]
    lappend path $inst
    set next "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [lsearch -exact {A A0 A1 CLK} [[$input getMTerm] getName]] >= 0 } {
        if { $next == "NULL" } {
          set next [$input getNet]
        }
      }
    }
    if { [string match "*u_mem_mux*" [$inst getName]] || [string match "*u_core_mux*" [$inst getName]] } {
      return $path
    }
    set net $next
  }
  return $path
}

proc on_ungated_mem_tree { iterm } {
  set path [clock_path $iterm]
  if { ![string match "*u_mem_mux*" [[lindex $path end] getName]] } {
    return 0
  }
  foreach inst $path {
    if { [string match "sg13g2_*lgcp*" [[$inst getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

proc on_mem_tree { iterm } {
  return [string match "*u_mem_mux*" [[lindex [clock_path $iterm] end] getName]]
}

# SCAN CHAINS
# From a net, through buffers and inverter pairs, to the next chain element: a flop's SCD, a
# lockup latch's D or a scan output port.
proc next_in_chain { net } {
  set found {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 200} {incr i} {
    set current [lindex $nets $i]
    foreach bterm [$current getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend found [list port $bterm $current]
      }
    }
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" } {
        lappend found [list flop $inst $current]
      } elseif { $pin eq "D" && [string match "*lockup*" [$inst getName]] } {
        lappend found [list lockup $inst $current]
      } elseif { ([is_buffer $inst] || [string match "sg13g2_inv_*" [[$inst getMaster] getName]])
                 && ![string match "spare_*" [$inst getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  if { [llength $found] != 1 } {
    error "ECO: scan chain forks or breaks at [$net getName]"
  }
  return [lindex $found 0]
}

# Each chain as a list of {kind instance net-into-it}
proc trace_chain { index } {
  set port [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set elements {}
  while { 1 } {
    set element [next_in_chain $net]
    lassign $element kind inst into
    if { $kind eq "port" } {
      return $elements
    }
    lappend elements $element
    set net [[$inst findITerm Q] getNet]
  }
}

# THE CHANGE
global_route -start_incremental

# The second-refresh flag becomes bit 0 of a three-bit count of power-up
# refreshes, and two spare flops take bits 1 and 2. The flag's readers in the
# sequencer's next-state logic take the count's terminal value in its place.
set flag [inst_named "u_sdram_ctrl.second_refresh*"]
set flag_point [centre $flag]
set count0 [[$flag findITerm Q] getNet]
set old_d [[$flag findITerm D] getNet]
set old_gate [[driver_of $old_d] getInst]

# The flag was set by the power-up refresh: D = flag | refresh, built as a
# NAND with an inverted input whose other input is the refresh term, active low.
if { ![string match "sg13g2_nand2b_*" [[$old_gate getMaster] getName]]
     || [[$old_gate findITerm A_N] getNet] != $count0 } {
  error "ECO: the flag's D is not driven by the expected set term ([[$old_gate getMaster] getName])"
}
set refresh_n [[$old_gate findITerm B] getNet]
set readers {}
foreach iterm [loads_of $count0] {
  set inst [$iterm getInst]
  if { $inst == $old_gate || [[$iterm getMTerm] getName] eq "SCD" } {
    continue
  }
  if { [is_buffer $inst] } {
    error "ECO: a buffer [$inst getName] reads the flag"
  }
  lappend readers $iterm
}
puts "ECO: flag [$flag getName], set term [$refresh_n getName], [llength $readers] readers in the sequencer"

# Count registers on the sequence registers' ungated mem_clk leaf, or the
# nearest ungated mem_clk leaf with room for two more.
set count1 [take_spare flop $flag_point "count bit 1"]
set count2 [take_spare flop $flag_point "count bit 2"]
set leaf [[$flag findITerm CLK] getNet]
if { ![on_ungated_mem_tree [$flag findITerm CLK]] } {
  error "ECO: the flag's clock leaf [$leaf getName] is not on the ungated mem_clk tree"
}
if { [fanout $leaf] + 2 > $max_fanout } {
  set leaves {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" || [string match "spare_*" [$inst getName]] } {
      continue
    }
    set net [$clock getNet]
    if { [lsearch -exact $leaves $net] < 0 && [string match "u_sdram_ctrl.*" [$inst getName]]
         && [on_ungated_mem_tree $clock] } {
      lappend leaves $net
    }
  }
  set leaf [net_with_room $leaves $flag_point 2]
}
puts "ECO: count registers clocked by [$leaf getName] ([fanout $leaf] sinks before)"
set reset_net [net_with_room [tree_nets [tree_root [[$flag findITerm RESET_B] getNet]]] $flag_point 2]
foreach flop [list $count1 $count2] {
  attach $flop CLK $leaf
  attach $flop RESET_B $reset_net
}
set count1_q [drive $count1 Q eco_power_refreshes_1]
set count2_q [drive $count2 Q eco_power_refreshes_2]

# Next state: each bit toggles when the refresh term and the bits below it are 1
set refresh_inv [take_spare inv [centre [[driver_of $refresh_n] getInst]] "refresh term, active high"]
attach $refresh_inv A $refresh_n
set refresh [drive $refresh_inv Y eco_power_refresh]

set toggle0 [take_spare xor2 $flag_point "count bit 0 next"]
attach $toggle0 A $count0
attach $toggle0 B $refresh
attach $flag D [drive $toggle0 X eco_power_refreshes_0_next]

set carry1 [take_spare and2 $flag_point "carry into bit 1"]
attach $carry1 A $refresh
attach $carry1 B $count0
set carry1_net [drive $carry1 X eco_power_refresh_carry_1]
set toggle1 [take_spare xor2 [centre $count1] "count bit 1 next"]
attach $toggle1 A $count1_q
attach $toggle1 B $carry1_net
attach $count1 D [drive $toggle1 X eco_power_refreshes_1_next]

set carry2 [take_spare and2 [centre $count2] "carry into bit 2"]
attach $carry2 A $carry1_net
attach $carry2 B $count1_q
set carry2_net [drive $carry2 X eco_power_refresh_carry_2]
set toggle2 [take_spare xor2 [centre $count2] "count bit 2 next"]
attach $toggle2 A $count2_q
attach $toggle2 B $carry2_net
attach $count2 D [drive $toggle2 X eco_power_refreshes_2_next]

# Terminal count for the sequencer
set low_bits [take_spare and2 $flag_point "bits 0 and 1"]
attach $low_bits A $count0
attach $low_bits B $count1_q
set low_bits_net [drive $low_bits X eco_power_refreshes_low]
set last [take_spare and2 $flag_point "eighth refresh"]
attach $last A $low_bits_net
attach $last B $count2_q
set last_net [drive $last X eco_power_refresh_last]
foreach iterm $readers {
  attach [$iterm getInst] [[$iterm getMTerm] getName] $last_net
}

# The old set term drives nothing now. It stays in place with its inputs on
# their nets, so that no input floats.
touch $old_d
odb::dbNet_destroy $old_d
lappend ::eco_edits [format "%-30s %-18s %-22s" "swept (output open)" [$old_gate getName] [[$old_gate getMaster] getName]]

# SCAN
# Each new flop joins one of the two shorter chains at a hop between two
# mem_clk flops, the nearest one to it.
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] != "NULL"} {incr index} {
  lappend chains [trace_chain $index]
}
set lengths {}
foreach chain $chains {
  set flops 0
  foreach element $chain {
    if { [lindex $element 0] eq "flop" } {
      incr flops
    }
  }
  lappend lengths $flops
}
set longest [tcl::mathfunc::max {*}$lengths]
set short {}
foreach length $lengths index [lsearch -all $lengths *] {
  if { $length < $longest } {
    lappend short $index
  }
}
puts "ECO: chain lengths $lengths"
if { [llength $short] != 2 } {
  error "ECO: expected two shorter chains, found [llength $short]"
}

set ::eco_hops {}
set scan_en_nets [tree_nets [[$block findBTerm scan_en] getNet]]
foreach flop [list $count1 $count2] index $short {
  set chain [lindex $chains $index]
  set best -1
  set best_distance 1e30
  for {set k 1} {$k < [llength $chain]} {incr k} {
    lassign [lindex $chain [expr {$k - 1}]] kind_a inst_a
    lassign [lindex $chain $k] kind_b inst_b into
    if { $kind_a ne "flop" || $kind_b ne "flop" } {
      continue
    }
    if { ![on_mem_tree [$inst_a findITerm CLK]] || ![on_mem_tree [$inst_b findITerm CLK]] } {
      continue
    }
    if { [fanout $into] + 1 > $max_fanout } {
      continue
    }
    set d [expr {[distance [centre $flop] [centre $inst_a]] + [distance [centre $flop] [centre $inst_b]]}]
    if { $d < $best_distance } {
      set best $k
      set best_distance $d
    }
  }
  if { $best < 0 } {
    error "ECO: chain $index has no hop between two mem_clk flops"
  }
  lassign [lindex $chain [expr {$best - 1}]] kind_a inst_a
  lassign [lindex $chain $best] kind_b inst_b into
  attach $flop SCD $into
  attach $inst_b SCD [[$flop findITerm Q] getNet]
  attach $flop SCE [net_with_room $scan_en_nets [centre $flop] 1]
  lappend ::eco_hops [list $flop $inst_b]
  lappend ::eco_edits [format "%-30s %-18s chain %d between %s and %s, %.1f um" "scan hop" [$flop getName] \
                         $index [$inst_a getName] [$inst_b getName] $best_distance]
}

# The chains as they now stand, for the scan checks and the hand-off
proc tree_name { inst } {
  set root [[lindex [clock_path [$inst findITerm CLK]] end] getName]
  return [expr {[string match "*u_mem_mux*" $root] ? "mem" : "core"}]
}
set chain_file [open $::env(ECO_CHAIN_FILE) w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set elements [trace_chain $index]
  set trees {}
  foreach element $elements {
    lassign $element kind inst
    lappend trees [expr {$kind eq "flop" ? [tree_name $inst] : ""}]
  }
  set lines {}
  set flops 0
  set lockups 0
  for {set k 0} {$k < [llength $elements]} {incr k} {
    lassign [lindex $elements $k] kind inst
    set name [string map {\\ {}} [$inst getName]]
    if { $kind eq "flop" } {
      if { $k > 0 && [lindex $trees [expr {$k - 1}]] ne "" && [lindex $trees [expr {$k - 1}]] ne [lindex $trees $k] } {
        error "ECO: chain $index changes tree at $name with no lockup latch"
      }
      lappend lines "  flop $name [lindex $trees $k]"
      incr flops
    } else {
      lappend lines "  lockup $name [lindex $trees [expr {$k - 1}]] [lindex $trees [expr {$k + 1}]]"
      incr lockups
    }
  }
  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] flops $flops lockups $lockups"
  puts $chain_file [join $lines "\n"]
  puts "ECO: chain $index holds $flops flops and $lockups lockup latches"
}
close $chain_file

# HOLD
# The new paths are timed on global-route parasitics at the fast corner, in
# the functional mode and then in shift. An end that misses gets the nearest
# free pool delay cell in front of it, since no cell can be added or sized.
set ends {}
foreach flop [list $flag $count1 $count2] {
  lappend ends [list $flop D]
}
foreach flop [list $count1 $count2] {
  lappend ends [list $flop SCD]
}
foreach line $::eco_hops {
  lappend ends [list [lindex $line 1] SCD]
}
global_route -end_incremental
set hold_margin $::env(ECO_HOLD_MARGIN)

proc hold_slack { inst pin } {
  set slack [get_property [get_pins "[string map {\\ {}} [$inst getName]]/$pin"] slack_min]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}]
}

proc repair_hold { ends margin mode } {
  estimate_parasitics -global_routing
  set repaired 0
  global_route -start_incremental
  foreach end $ends {
    lassign $end inst pin
    set slack [hold_slack $inst $pin]
    puts [format "ECO hold %-6s %-50s %8.3f ns" $mode "[$inst getName]/$pin" $slack]
    if { $slack < $margin } {
      set iterm [$inst findITerm $pin]
      set delay [take_spare delay [centre $inst] "hold at [$inst getName]/$pin"]
      attach $delay A [$iterm getNet]
      attach $inst $pin [drive $delay X "eco_hold_[incr ::eco_hold_count]"]
      incr repaired
    }
  }
  global_route -end_incremental
  return $repaired
}
set ::eco_hold_count 0
repair_hold $ends $hold_margin func
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_hold $ends $hold_margin shift
global_route -start_incremental

# ROUTING
# Only the touched nets lose their wires. The router then takes them again
# on Metal2 to Metal5, with every cell, fill and grid shape where it was.
global_connect
set rerouted 0
dict for {name net} $::eco_touched {
  if { [$block findNet $name] == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "ECO edits:"
foreach line $::eco_edits {
  puts "  $line"
}
puts "ECO: [dict size $::eco_touched] nets touched, $rerouted rerouted"

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_after.spef
}
puts "ECO after (shift constraints)"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -through [get_pins -of_objects [get_cells {spare_*}]] -format end
report_checks -path_delay max -through [get_pins -of_objects [get_cells {spare_*}]] -format end

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
