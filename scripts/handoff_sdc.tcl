# DESIGN
foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
set corners $::env(SDC_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(SDC_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(SDC_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(SDC_SPEF_[string toupper $corner])
}

# The port budgets count from the built trees, and every corner is loaded so
# that the reference register is the one nearest the mean at all of them.
set ::clock_tree_built 1
set source_file $::env(SDC_SOURCE)
# current_design stays a query, so that the design-wide limits read as they
# do in the constraints file and not as an object named after the block.
set plain_commands {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers current_design}

source [file join [file dirname [info script]] clock_gates.tcl]
read_clock_gate_cells [concat {*}[lmap corner $corners { set ::env(SDC_LIBS_[string toupper $corner]) }]]

# WORDS AND OBJECTS
proc split_words { command } {
  set words {}
  set word ""
  set braces 0
  set brackets 0
  set quoted 0
  set length [string length $command]
  for {set i 0} {$i < $length} {incr i} {
    set char [string index $command $i]
    if { $char eq "\\" } {
      if { [string index $command [expr {$i + 1}]] eq "\n" && !$braces && !$quoted } {
        set char " "
        incr i
      } else {
        append word $char [string index $command [incr i]]
        continue
      }
    }
    if { !$braces && !$brackets && !$quoted && [string is space $char] } {
      if { $word ne "" } {
        lappend words $word
        set word ""
      }
      continue
    }
    append word $char
    switch -- $char {
      "\{" { if { !$quoted || $brackets } { incr braces } }
      "\}" { if { !$quoted || $brackets } { incr braces -1 } }
      "\[" { if { !$braces } { incr brackets } }
      "\]" { if { !$braces } { incr brackets -1 } }
      "\"" { if { !$braces && !$brackets } { set quoted [expr {!$quoted}] } }
    }
  }
  if { $braces || $brackets || $quoted } {
    error "cannot split the command '$command' into words"
  }
  if { $word ne "" } {
    lappend words $word
  }
  return $words
}

proc is_plain { word } {
  global plain_commands
  if { [string index $word 0] eq "\{" } {
    return 1
  }
  if { [string first "\$" $word] >= 0 } {
    return 0
  }
  foreach {match name} [regexp -all -inline {\[\s*([^\s\]]+)} $word] {
    if { $name ni $plain_commands } {
      return 0
    }
  }
  return 1
}

proc object_kind { value } {
  if { [regexp {^_[0-9a-f]+_p_(\w+)$} $value -> kind] } {
    return $kind
  }
  return ""
}

proc render_objects { objects } {
  set kinds [lsort -unique [lmap object $objects { object_kind $object }]]
  if { [llength $kinds] != 1 } {
    error "cannot write a list of [join $kinds {, }] objects as one SDC word"
  }
  switch -- $kinds {
    Port { set command get_ports }
    Pin { set command get_pins }
    Clock { set command get_clocks }
    Instance { set command get_cells }
    Net { set command get_nets }
    LibertyCell { set command get_lib_cells }
    default { error "no SDC command finds a $kinds object" }
  }
  if { $kinds eq "Clock" } {
    set names [lmap object $objects { get_name $object }]
  } else {
    set names [lmap object $objects { get_full_name $object }]
  }
  return "\[$command {[join $names { }]}\]"
}

proc render_value { value } {
  if { [llength $value] > 0 && [object_kind [lindex $value 0]] ne "" } {
    return [render_objects $value]
  }
  if { [llength $value] == 1 && [string is list -strict $value] && $value eq [lindex $value 0] } {
    return $value
  }
  return "{$value}"
}

# KEPT VARIABLES
# A condition that only sets variables, such as the core period's default,
# is written as it stands, and so is every variable set from one of them.
# Words that are such a variable stay variables, so that the chip team can
# set the core period before reading the file.
set kept_variables {}

proc kept_variable { word } {
  return [expr {[regexp {^\$(\w+)$} $word -> name] && [dict exists $::kept_variables $name]}]
}

proc refers_to_kept { text } {
  foreach {match name} [regexp -all -inline {\$:*(\w+)} $text] {
    if { [dict exists $::kept_variables $name] } {
      return 1
    }
  }
  return 0
}

proc branch_bodies { words } {
  set bodies {}
  set rest [lrange $words 1 end]
  while { [llength $rest] } {
    set body [lindex $rest 1]
    if { $body eq "then" } {
      set body [lindex $rest 2]
      set rest [lrange $rest 1 end]
    }
    lappend bodies $body
    set rest [lrange $rest 2 end]
    if { [lindex $rest 0] eq "elseif" } {
      set rest [lrange $rest 1 end]
    } elseif { [lindex $rest 0] eq "else" } {
      lappend bodies [lindex $rest 1]
      break
    }
  }
  return $bodies
}

proc setting_variables { words } {
  set names {}
  foreach body [branch_bodies $words] {
    set pending ""
    foreach line [split [unbrace $body] "\n"] {
      append pending $line "\n"
      if { ![info complete $pending] || [string trim $pending] eq "" } {
        continue
      }
      set inner [split_words [string trim $pending]]
      set pending ""
      if { [lindex $inner 0] ne "set" || [llength $inner] != 3 } {
        return {}
      }
      lappend names [lindex $inner 1]
    }
  }
  return [lsort -unique $names]
}

# A word that names a variable or calls something other than a plain
# SDC query is evaluated here and written as its result.
proc render_word { word } {
  if { [kept_variable $word] } {
    return $word
  }
  if { [string range $word 0 2] eq "\{*\}" } {
    set value [uplevel #0 [list subst [string range $word 3 end]]]
    set rendered {}
    foreach element $value {
      lappend rendered [render_value $element]
    }
    return [join $rendered " "]
  }
  if { [is_plain $word] } {
    return $word
  }
  set value [uplevel #0 [list subst $word]]
  if { $value eq "" } {
    error "the word $word is empty on this layout"
  }
  return [render_value $value]
}

# CLOCK ARRIVALS
# Each call of the helper is kept, so that the header can give the
# reference register and the mean arrival at each corner.
set chosen {}
set reference_offset {}
proc record_arrival { words } {
  global chosen
  dict set chosen [lindex $words 1] [lindex $words 3]
}

proc arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "no rising arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# UNGATED REFERENCE REGISTER
# The constraints' at_mean_arrival may pick any register of the clock, and a
# register behind a clock gate moves or disappears whenever the gating does.
# The chip's budgets must not follow that, so the reference is the ungated
# register nearest the clock's mean arrival at every corner. The mean itself
# still counts every register, gated ones included.
proc register_latencies { clock } {
  foreach other [all_clocks] {
    if { ![$other is_virtual] && ![$other is_propagated] } {
      set_propagated_clock $other
    }
  }
  set clock [lindex [get_clocks $clock] 0]
  set head "([get_name $clock] ^) r "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [get_property $cell is_macro] } {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if { 1 in [lmap out $outputs { sta::is_clock $out }] } {
      continue
    }
    foreach corner $::corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first $head $text]
      if { $at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2 } {
        dict set found $pin $corner [expr {($early + $late) / 2 - $rise}]
      }
    }
  }
  return $found
}

proc ungated_at_mean_arrival { clock } {
  set latencies [register_latencies $clock]
  if { ![dict size $latencies] } {
    return [list -clock $clock]
  }
  # The target is the register that the constraints' own helper picks, or
  # the mean arrival where that register is not among the candidates.
  set targets {}
  foreach corner $::corners {
    dict set targets $corner [mean_clock_arrival $clock $corner]
  }
  set helper [::signoff_at_mean_arrival $clock]
  if { [lindex $helper 2] eq "-reference_pin" } {
    set helper_pin [lindex $helper 3]
    foreach pin [dict keys $latencies] {
      if { [get_full_name $pin] eq [get_full_name $helper_pin] && [dict size [dict get $latencies $pin]] == [llength $::corners] } {
        set targets [dict get $latencies $pin]
      }
    }
  }
  set ranked {}
  dict for {pin times} $latencies {
    if { [dict size $times] != [llength $::corners] || [llength [foreign_gates $clock $pin]] } {
      continue
    }
    # The budgets are corrected by the mean offset below, so what counts is
    # how far the offset strays from its mean over the corners.
    set gaps [lmap {corner time} $times { expr {[dict get $targets $corner] - $time} }]
    set mean_gap [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
    if { abs($mean_gap) > 0.05 } {
      continue
    }
    set off 0
    foreach gap $gaps {
      set off [expr {max($off, abs($gap - $mean_gap))}]
    }
    lappend ranked [list [expr {$off + abs($mean_gap) / 100.0}] [get_full_name $pin] $pin]
  }
  if { ![llength $ranked] } {
    error "$clock reaches no ungated register within 50 ps of its reference arrival"
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]

  # Where the helper's register is behind a gate, the nearest ungated one
  # can still sit some picoseconds off it at every corner, so each budget is
  # corrected by the mean offset and counts from the same arrival as the
  # sign-off constraints.
  set offset 0.0
  dict for {corner time} [dict get $latencies $pin] {
    set offset [expr {$offset + ([dict get $targets $corner] - $time) / [llength $::corners]}]
  }
  dict set ::reference_offset [get_name [lindex [get_clocks $clock] 0]] $offset
  return [list -clock $clock -reference_pin $pin]
}

# A delay counted from the reference register moves by the offset: an input
# arrives that much earlier, and an output is required that much later.
proc corrected_budget { words rendered } {
  set command [lindex $words 0]
  if { $command ni {set_input_delay set_output_delay} } {
    return $rendered
  }
  set offset ""
  foreach word $words {
    if { [regexp {^\{\*\}\$(\w+)$} $word -> variable] } {
      set value [set ::$variable]
      if { [lindex $value 0] eq "-clock" && [lindex $value 2] eq "-reference_pin" } {
        set offset [dict get $::reference_offset [lindex $value 1]]
      }
    }
  }
  if { $offset eq "" } {
    return $rendered
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if { [kept_variable $word] && [lindex $words [expr {$index - 1}]] in {-max -min} } {
      set shift [expr {$sign * $offset}]
      set term [format "%s %.4f" [expr {$shift < 0 ? "-" : "+"}] [expr {abs($shift)}]]
      return [lreplace $rendered $index $index "\[expr {$word $term}\]"]
    }
    if { [string is double -strict $word] && [lindex $words [expr {$index - 1}]] in {-max -min} } {
      return [lreplace $rendered $index $index [format %.4f [expr {$word + $sign * $offset}]]]
    }
  }
  error "no delay value to correct in: [join $words]"
}

# CONSTRAINTS
set written {}
set last_blank 1

proc emit { line } {
  global written last_blank
  set blank [expr {[string trim $line] eq ""}]
  if { $blank && $last_blank } {
    return
  }
  lappend written $line
  set last_blank $blank
}

proc unbrace { word } {
  if { [string index $word 0] eq "\{" } {
    return [string range $word 1 end-1]
  }
  return $word
}

proc handle { command depth } {
  set words [split_words $command]
  set name [lindex $words 0]
  if { [string first at_mean_arrival $command] >= 0 && $name ne "set" } {
    error "at_mean_arrival must be called through a variable"
  }
  if { $name eq "set" && [llength $words] == 3 && [refers_to_kept [lindex $words 2]] } {
    uplevel #0 $command
    dict set ::kept_variables [lindex $words 1] 1
    emit $command
    return
  }
  if { $name eq "if" && $depth == 0 } {
    set names [setting_variables $words]
    if { [llength $names] } {
      uplevel #0 $command
      foreach variable $names {
        dict set ::kept_variables $variable 1
      }
      emit $command
      return
    }
  }
  switch -- $name {
    set - source - proc - namespace - package {
      uplevel #0 $command
      if { [info procs ::at_mean_arrival] ne "" && [info procs ::signoff_at_mean_arrival] eq "" } {
        rename ::at_mean_arrival ::signoff_at_mean_arrival
        proc ::at_mean_arrival { clock } { ungated_at_mean_arrival $clock }
      }
      return
    }
    if {
      set rest [lrange $words 1 end]
      while { [llength $rest] } {
        set condition [lindex $rest 0]
        set body [lindex $rest 1]
        if { $body eq "then" } {
          set body [lindex $rest 2]
          set rest [lrange $rest 1 end]
        }
        if { [uplevel #0 [list expr [unbrace $condition]]] } {
          process [unbrace $body] [expr {$depth + 1}]
          return
        }
        set rest [lrange $rest 2 end]
        if { [lindex $rest 0] eq "elseif" } {
          set rest [lrange $rest 1 end]
        } elseif { [lindex $rest 0] eq "else" } {
          process [unbrace [lindex $rest 1]] [expr {$depth + 1}]
          return
        }
      }
      return
    }
    for - foreach - while - switch {
      error "the constraints use '$name', which the generator does not unroll"
    }
  }
  uplevel #0 $command
  set rendered [corrected_budget $words [lmap word $words { render_word $word }]]
  foreach word $words {
    if { [regexp {^\{\*\}\$(\w+)$} $word -> variable] } {
      set value [set ::$variable]
      if { [lindex $value 0] eq "-clock" && [lindex $value 2] eq "-reference_pin" } {
        record_arrival $value
      }
    }
  }
  emit [join $rendered " "]
}

proc process { text depth } {
  set pending ""
  foreach line [split $text "\n"] {
    if { $pending eq "" } {
      set trimmed [string trim $line]
      if { $trimmed eq "" } {
        if { $depth == 0 } {
          emit ""
        }
        continue
      }
      if { [string index $trimmed 0] eq "#" } {
        # Comments inside a condition speak of the condition, not the constraint.
        if { $depth == 0 } {
          emit $line
        }
        continue
      }
    }
    append pending $line "\n"
    if { [string index [string trimright $line] end] eq "\\" || ![info complete $pending] } {
      continue
    }
    handle [string trim $pending] $depth
    set pending ""
  }
  if { $pending ne "" } {
    error "the constraints end inside a command"
  }
}

set handle [open $source_file]
set text [read $handle]
close $handle
process $text 0

# ROUTED TREES
emit ""
emit "# ROUTED TREES"
emit "set_propagated_clock \[all_clocks\]"

# HEADER
set header [list \
  "# Generated by scripts/handoff_sdc.tcl from $source_file on the routed layout" \
  "# [file tail $::env(SDC_DEF)]. Edit the constraints file, not this one." \
  "#" \
  "# Port budgets count from the clock's arrival at the register named by" \
  "# -reference_pin: the register that sign-off's helper picks nearest the" \
  "# mean arrival of the clock's registers, or, where that one is behind a" \
  "# clock gate of its own, the ungated register within 50 ps of it whose" \
  "# offset from it varies least over the corners. Each budget is" \
  "# corrected by the mean offset between the two (an input moves earlier and" \
  "# an output later by the offset), so it counts from the same arrival." \
  "#" \
  [format "# %-10s %-6s %10s %14s %12s" clock corner "mean (ns)" "register (ns)" "offset (ns)"]]
dict for {clock pin} $chosen {
  foreach corner $corners {
    lappend header [format "# %-10s %-6s %10.3f %14.3f %12.4f" $clock $corner \
      [mean_clock_arrival $clock $corner] [arrival $pin $corner] [dict get $::reference_offset $clock]]
  }
}
if { ![dict size $chosen] } {
  lappend header "# No port budget refers to a clock arrival."
}

set handle [open $::env(SDC_TARGET).tmp w]
puts $handle [join [concat $header [list ""] $written] "\n"]
close $handle
file rename -force $::env(SDC_TARGET).tmp $::env(SDC_TARGET)
puts "wrote $::env(SDC_TARGET): [llength $written] lines, reference registers [dict values $chosen]"
