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
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/adrastea_mif.lef
}
report_checks -path_delay min_max -format end -group_path_count 1
