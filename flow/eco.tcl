# DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# BEFORE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_before.spef
}
puts "ECO before"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Fill is taken out so that new cells find room, and put back at the end.
# Only new and resized cells move, because the others are locked around
# the legalization.
remove_fillers
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend placed [$inst getName]
  }
}
set before [llength [$block getInsts]]

global_route -start_incremental

# CLOCK SLEW
# The tree's upper nets are routed round the macros, which the estimate at
# the tree does not see, so the clock edges are held once more on the
# extracted wires. The buffers that this sizes or adds are left free to move.
source [file join [file dirname [info script]] clock_slew.tcl]
set clock_touched [repair_clock_slew $::env(ECO_CLOCK_SLEW_AIM) 1 {}]
foreach name $clock_touched {
  set placed [lsearch -all -inline -exact -not $placed $name]
}

# Under the functional case analysis test_mode is a constant, and repair_design passes over the nets
# that it drives (the SRAM disables among them), while sign-off holds their edges to the limit too. The
# case is lifted for this repair only.
unset_case_analysis [get_ports test_mode]
repair_design -cap_margin $::env(ECO_DESIGN_MARGIN) -slew_margin $::env(ECO_DESIGN_MARGIN)
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# SHIFT MODE HOLD
# The functional constraints leave the D paths between the core and mem trees untimed, since they
# cross asynchronously there. In shift one scan_clk drives both trees and sign-off times those paths,
# so hold is repaired once more under the shift constraints, which replace the functional ones here.
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
puts "ECO shift before"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach name $placed {
  set inst [$block findInst $name]
  if { $inst != "NULL" && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental
puts "ECO changed the cell count by [expr {[llength [$block getInsts]] - $before}]"

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_after.spef
}
puts "ECO after (shift)"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
