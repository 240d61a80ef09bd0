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
puts "session complete"
