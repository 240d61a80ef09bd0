foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# The constraints time the built tree, and leave out the driving cells so
# that the clock port's driver is not counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_OUT)/adrastea_mif_$::env(VIEW_CORNER).spef
read_spef $::env(VIEW_OUT)/adrastea_mif_$::env(VIEW_CORNER).spef

# VIEWS
write_timing_model -library_name adrastea_mif_$::env(VIEW_CORNER) $::env(VIEW_OUT)/adrastea_mif_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  # The obstructions of this abstract reach into the notch, so only its pins
  # are kept and the obstructions are written again from the outline.
  write_abstract_lef $::env(VIEW_OUT)/adrastea_mif_abstract.lef
}
report_checks -path_delay min_max -format end -group_path_count 1
