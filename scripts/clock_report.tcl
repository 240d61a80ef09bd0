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
  set tree [register_tree [$iterm getInst]]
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
