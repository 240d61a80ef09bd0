# One session of scripts/clock_slew.py: one mode at one corner, on sign-off's
# own parasitics. Prints the slew at every pin of the clock network, and the
# slew at every other cell pin for the data-path summary.

foreach lef $::env(SLEW_LEFS) {
  read_lef $lef
}
set corner $::env(SLEW_CORNER)
define_corners $corner
foreach lib $::env(SLEW_LIBS) {
  read_liberty -corner $corner $lib
}
read_def $::env(SLEW_DEF)

set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SLEW_SPEF)

# Every leaf pin that the clocks reach is a clock-network pin: the ports'
# nets, buffers, inverters, muxes and gates of the trees, and the clock pins
# of registers, latches and macros. The slew is the larger of rise and fall,
# at the late edge.
set clock_pins 0
set data_outputs 0
set data_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      puts "SLEW_ERROR no timing pin for $name"
      continue
    }
    set slew [get_property $pin slew_max]
    if { [sta::is_clock $pin] } {
      puts [format "SLEW_CLOCK %.4f %s %s %s" $slew [$master getName] \
        [expr {[$iterm isOutputSignal] ? "out" : "in"}] $name]
      incr clock_pins
    } elseif { [$iterm isOutputSignal] } {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      set load_pins {}
      foreach load [$net getITerms] {
        if { ![$load isOutputSignal] } {
          lappend load_pins [[$load getMTerm] getName]
        }
      }
      if { [llength [$net getBTerms]] > 0 } {
        lappend load_pins port
      }
      set load_pins [join [lsort -unique $load_pins] ,]
      puts [format "SLEW_DATA %.4f %s %d %s %s" $slew [$master getName] $loads \
        [expr {$load_pins eq "" ? "-" : $load_pins}] $name]
      incr data_outputs
    } else {
      puts [format "SLEW_DATA_IN %.4f %s %s" $slew [$master getName] $name]
      incr data_inputs
    }
  }
}
# The clock ports themselves
foreach port [get_ports {core_clk mem_clk scan_clk}] {
  set pin [sta::get_port_pin $port]
  if { [sta::is_clock $pin] } {
    puts [format "SLEW_CLOCK %.4f port in %s" [get_property $pin slew_max] [get_full_name $port]]
    incr clock_pins
  }
}
puts "SLEW_DONE $clock_pins $data_outputs $data_inputs"
