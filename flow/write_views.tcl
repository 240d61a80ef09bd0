foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# The constraints are the hand-off SDC of the mode without its driving cells,
# so that the clock port's driver is not counted into every arc of the view.
read_sdc $::env(VIEW_SDC)

# PARASITICS
read_spef $::env(VIEW_SPEF)

# VIEWS
set name adrastea_mif_$::env(VIEW_MODE)_$::env(VIEW_CORNER)
write_timing_model -library_name $name -cell_name adrastea_mif $::env(VIEW_OUT)/$name.lib
if {$::env(VIEW_CORNER) eq "slow" && $::env(VIEW_MODE) eq "func"} {
  # The obstructions of this abstract reach into the notch, so only its pins
  # are kept and the obstructions are written again from the outline.
  write_abstract_lef $::env(VIEW_WORK)/adrastea_mif_abstract.lef
}
report_checks -path_delay min_max -format end -group_path_count 1
