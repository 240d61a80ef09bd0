source [file join [file dirname [info script]] load_routed.tcl]

# LATENCIES
# Each register clock pin gets the arrival of its clock's rising edge at
# every corner, early and late, less the edge's own time.
set edge_time {}
foreach clock [all_clocks] {
  lassign [$clock waveform] rise fall
  dict set edge_time [get_name $clock],^ [sta::time_sta_ui $rise]
  dict set edge_time [get_name $clock],v [sta::time_sta_ui $fall]
}

# GATED SINKS
# A register is gated when its clock passes a clock gate other than the
# cfg_clk gate at the root of that clock.
set gated_net {}

proc behind_gate { net } {
  global gated_net
  set path {}
  set gated 0
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set name [$net getName]
    if { [dict exists $gated_net $name] } {
      set gated [dict get $gated_net $name]
      break
    }
    lappend path $name
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [$inst getName] ne "u_clocks.u_cfg_gate.u_cell" } {
      set gated 1
      break
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  foreach name $path {
    dict set gated_net $name $gated
  }
  return $gated
}

# SPARE FLOPS
# An unused spare flop has its clock pin on a tie-low net and is no sink. A
# spare whose clock pin reaches a clock net is counted like any register.
proc tied_low { net } {
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo" } {
      return 1
    }
  }
  return 0
}

set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || $iterm eq "" } {
    puts "CLOCK_ERROR no instance for $pin_name"
    continue
  }
  if { [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  if { [regexp $::env(REPORT_SPARE_PATTERN) [[$iterm getInst] getName]] } {
    if { [tied_low [$iterm getNet]] } {
      puts "CLOCK_SPARE_UNUSED $pin_name"
      continue
    }
    puts "CLOCK_SPARE_USED $pin_name"
  }
  set tree [register_tree [$iterm getInst]]
  if { [behind_gate [$iterm getNet]] } {
    puts "CLOCK_GATED $pin_name"
  }
  foreach corner $::env(REPORT_CORNERS) {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set found 0
    foreach line [split $text "\n"] {
      if { [regexp {^\((\S+) ([v^])\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge early late] } {
        set offset [dict get $edge_time $clock,$edge]
        puts "CLOCK_SINK $corner $tree $clock [expr {$early - $offset}] [expr {$late - $offset}] $pin_name"
        set found 1
      }
    }
    if { !$found } {
      puts "CLOCK_UNTIMED $corner $tree $pin_name"
    }
  }
  incr count
}
puts "CLOCK_DONE $count"
