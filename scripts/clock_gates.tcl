# CLOCK GATE CELLS
# The timers do not agree on what they tell of a library cell, so the
# integrated clock gates are read from the Liberty text itself.
proc read_clock_gate_cells { files } {
  set cells {}
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set cell ""
    foreach {match name attribute} [regexp -all -inline {\mcell\s*\(\s*"?([^\s")]+)"?\s*\)|(clock_gating_integrated_cell)} $text] {
      if { $name ne "" } {
        set cell $name
      } elseif { $cell ne "" } {
        dict set cells $cell 1
      }
    }
  }
  if { ![dict size $cells] } {
    error "no integrated clock gate in [join $files {, }]"
  }
  set ::clock_gate_cells $cells
}

# GATES ON A CLOCK PATH
# The walk goes back from a register's clock pin through buffers, inverters
# and clock gates, and stops at the first other cell or at a port. That cell
# is the tree root (a clock mux or the port itself).
set ::gates_of_net {}

proc clock_gates_before { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 0 } {
    error "[get_full_name $pin] is on no net"
  }
  return [gates_of_net $net]
}

proc gates_of_net { net } {
  set name [get_full_name $net]
  if { [dict exists $::gates_of_net $name] } {
    return [dict get $::gates_of_net $name]
  }
  set gates {}
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] == 1 } {
    set cell [get_cells -of_objects $drivers]
    set master [get_lib_cells -of_objects $cell]
    set next ""
    if { [dict exists $::clock_gate_cells [get_property $master name]] } {
      set next [get_pins -quiet [get_full_name $cell]/CLK]
      lappend gates [get_full_name $cell]
    } elseif { [get_property $master is_buffer] || [get_property $master is_inverter] } {
      set next [get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
    if { [llength $next] == 1 } {
      set gates [concat [gates_of_net [get_nets -of_objects $next]] $gates]
    }
  } elseif { [llength $drivers] > 1 } {
    error "$name has [llength $drivers] drivers"
  }
  dict set ::gates_of_net $name $gates
  return $gates
}

# The gate that defines a generated clock belongs to that clock, so its
# registers count as ungated.
proc own_gates { clock } {
  set own {}
  foreach source [get_property [get_clocks $clock] sources] {
    if { ![$source is_top_level_port] } {
      lappend own [get_full_name [get_cells -of_objects $source]]
    }
  }
  return $own
}

# A gate that the mode's case analysis holds open (shift holds every test
# enable at 1) passes every edge whatever its enable does, so it gates
# nothing in that mode.
proc held_open { gate } {
  foreach input [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
    if { [get_property $input lib_pin_name] ne "CLK" && [sta::pin_sim_logic_value $input] eq "1" } {
      return 1
    }
  }
  return 0
}

proc foreign_gates { clock pin } {
  set own [own_gates $clock]
  return [lmap gate [clock_gates_before $pin] { expr {$gate in $own || [held_open $gate] ? [continue] : $gate} }]
}
