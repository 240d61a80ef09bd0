source [file join [file dirname [info script]] load_routed.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(REPORT_MODE)

proc emit { line } {
  puts $line
  flush stdout
}

proc pin_place { pin } {
  if { [$pin is_top_level_port] } {
    return [list port "" ""]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return [list block [$inst getName] ""]
  }
  return [list cell [$inst getName] [register_tree $inst]]
}

proc is_buffer { master } {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

# The pins that a hold buffer feeds, past any buffers behind it.
proc endpoints_of { inst } {
  set found {}
  set frontier [list $inst]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if { [$load isOutputSignal] } {
            continue
          }
          set load_inst [$load getInst]
          if { [is_buffer [$load_inst getMaster]] } {
            lappend next $load_inst
          } else {
            lappend found "[$load_inst getName]/[[$load getMTerm] getName]"
          }
        }
        if { [llength [[$iterm getNet] getBTerms]] > 0 } {
          foreach bterm [[$iterm getNet] getBTerms] {
            lappend found [$bterm getName]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# A pool delay cell is in use once its output drives a pin or a port.
proc drives_load { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        return 1
      }
    }
  }
  return 0
}

# CELL AREA
# Standard cells count, without macros, fill, taps and antenna diodes.
set cell_area 0.0
set hold_cells {}
set unused_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if { [regexp $::env(HOLD_PATTERN) [$inst getName]] } {
    lappend hold_cells [list $inst [$master getName] $area]
  } elseif { [regexp $::env(HOLD_SPARE_PATTERN) [$inst getName]] } {
    if { [drives_load $inst] } {
      lappend hold_cells [list $inst [$master getName] $area]
      emit "HOLD_SPARE [$inst getName]"
    } else {
      incr unused_spares
    }
  }
}
emit "HOLD_CELL_AREA $cell_area"
emit "HOLD_SPARE_UNUSED $unused_spares"

# ENDPOINT OF EACH HOLD BUFFER
# A buffer is charged to the tightest hold path into the pins it feeds.
set path_of {}
foreach entry $hold_cells {
  lassign $entry inst master area
  set name [$inst getName]
  set best ""
  foreach target [endpoints_of $inst] {
    if { ![dict exists $path_of $target] } {
      set pins [get_pins -quiet $target]
      if { [llength $pins] == 0 } {
        set pins [get_ports -quiet $target]
      }
      set ends [expr {[llength $pins] ? [find_timing_paths -path_delay min -to $pins -group_path_count 1] : {}}]
      if { [llength $ends] == 0 } {
        dict set path_of $target ""
      } else {
        set end [lindex $ends 0]
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        lassign [pin_place [get_property $end startpoint]] start_kind start_cell start_tree
        lassign [pin_place [get_property $end endpoint]] end_kind end_cell end_tree
        dict set path_of $target [list [get_property $end slack] \
          [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
          [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
          $start_kind:[expr {$start_tree eq "" ? "-" : $start_tree}] \
          $end_kind:[expr {$end_tree eq "" ? "-" : $end_tree}] $target]
      }
    }
    set path [dict get $path_of $target]
    if { $path ne "" && ($best eq "" || [lindex $path 0] < [lindex $best 0]) } {
      set best $path
    }
  }
  if { $best eq "" } {
    set output [get_pins -quiet [$inst getName]/X]
    set ends [expr {[llength $output] ? [find_timing_paths -path_delay min -through $output -group_path_count 1] : {}}]
    if { [llength $ends] } {
      set end [lindex $ends 0]
      set start_clock [get_property $end startpoint_clock]
      set end_clock [get_property $end endpoint_clock]
      lassign [pin_place [get_property $end startpoint]] start_kind start_cell start_tree
      lassign [pin_place [get_property $end endpoint]] end_kind end_cell end_tree
      set best [list [get_property $end slack] \
        [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
        $start_kind:[expr {$start_tree eq "" ? "-" : $start_tree}] \
        $end_kind:[expr {$end_tree eq "" ? "-" : $end_tree}] [get_full_name [get_property $end endpoint]]]
    }
  }
  if { $best eq "" } {
    emit "HOLD_PATH $mode $name $master $area untimed - - - - -"
  } else {
    lassign $best slack start_clock end_clock start end target
    emit "HOLD_PATH $mode $name $master $area [format %.4f $slack] $start_clock $end_clock $start $end $target"
  }
}

# SLACK AT EACH CORNER
foreach corner $::env(REPORT_CORNERS) {
  foreach side {min max} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $ends] ? [format %.4f [get_property [lindex $ends 0] slack]] : "none"}]
    set total 0.0
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $end slack]}]
    }
    emit "HOLD_SLACK $mode $corner [expr {$side eq "min" ? "hold" : "setup"}] $worst [format %.4f $total]"
  }
}
emit "HOLD_DONE [llength $hold_cells]"
