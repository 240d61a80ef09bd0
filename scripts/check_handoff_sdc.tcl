# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS_[string toupper $::env(CHECK_CORNER)]) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# The constraints file itself is read as sign-off reads it, after the
# parasitics and with the trees marked as built. The SPEF is read again
# after either file, because a load set later is timed wrongly until then.
read_spef $::env(CHECK_SPEF)
if { $::env(CHECK_ROLE) eq "source" } {
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(CHECK_SDC)
}
read_spef $::env(CHECK_SPEF)

# CHECKS
puts "check_setup begin"
check_setup -verbose
puts "check_setup end"
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6

# TRANSITION LIMITS
# The timer writes back the limits that it holds, so a limit that the file
# sets on nothing, or a value that it reads differently, shows up here.
set handle [file tempfile written .sdc]
close $handle
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written
regsub -all {\\\n} $text " " text
puts "transition_limits begin"
foreach line [split $text "\n"] {
  if { [string match "set_max_transition *" $line] } {
    puts $line
  }
}
puts "transition_limits end"

# REFERENCE REGISTERS
# Every register that a port budget counts from must be behind no clock gate
# but its own clock's.
if { $::env(CHECK_ROLE) eq "handoff" } {
  source [file join [file dirname [info script]] clock_gates.tcl]
  read_clock_gate_cells $::env(CHECK_LIBS_[string toupper $::env(CHECK_CORNER)])
  set handle [open $::env(CHECK_SDC)]
  set text [read $handle]
  close $handle
  regsub -all -line {^\s*#.*$} $text "" text
  set pattern {-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]}
  set references [lsort -unique [lmap {match clock name} [regexp -all -inline -- $pattern $text] { list $clock $name }]]
  puts "reference_pins [regexp -all -- {-reference_pin} $text] [regexp -all -- $pattern $text]"
  foreach reference $references {
    lassign $reference clock name
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      puts "reference_register $clock $name missing"
      continue
    }
    set gates [foreign_gates $clock $pin]
    puts "reference_register $clock $name [expr {[llength $gates] ? "gated_by [join $gates ,]" : "ungated"}]"
  }
}
puts "session complete"
