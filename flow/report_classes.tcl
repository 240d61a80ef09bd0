foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
# Behind a built tree the port budgets count from the registers' mean clock
# arrival, as in the flow and at sign-off.
if { $::env(REPORT_PROPAGATED) } {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(REPORT_PROPAGATED) } {
  set_propagated_clock [all_clocks]
}
# A routed layout is timed with the slow corner's SPEF from sign-off.
if { $::env(REPORT_SPEF) ne "" } {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# PATH CLASSES
# Each class is named by the paths that the plan estimated, and is given as
# its worst setup slack (hold where named) and its endpoints below zero and
# below 0.1 ns.
proc class_report { name args } {
  set delay max
  if { [lindex $args 0] eq "-hold" } {
    set delay min
    set args [lrange $args 1 end]
  }
  set paths [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    puts [format "CLASS %-24s no paths" $name]
    return
  }
  set worst 1e30
  set failing 0
  set close 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if { $slack < 0 } {
      incr failing
    }
    if { $slack < 0.1 } {
      incr close
    }
  }
  puts [format "CLASS %-24s worst %7.3f ns  endpoints %4d  below 0: %4d  below 0.1: %4d" \
    $name $worst [llength $paths] $failing $close]
}

class_report rrb_read -from [get_pins {u_rrb0.u_macro/B_CLK u_rrb1.u_macro/B_CLK}]
class_report rrb_b_inputs -to [get_pins {u_rrb0.u_macro/B_* u_rrb1.u_macro/B_*}]
class_report "rrb_b_inputs hold" -hold -to [get_pins {u_rrb0.u_macro/B_* u_rrb1.u_macro/B_*}]
class_report me_ready -from [get_ports me_rsp_ready]
class_report mc_ready -from [get_ports mc_rsp_ready]
class_report core_reset_recovery -from [get_cells u_resets.u_core_sync.stage*]
class_report sw_fill_stale -to [get_cells u_sw_fill.stale*]
class_report rw_port -to [get_cells u_rw_port.*]
class_report sw_aligner -to [get_cells u_sw_aligner.*]
class_report sw_store -to [get_cells u_sw_store.*]
class_report addr_mapper -to [get_cells u_addr_mapper.*]
class_report rw_data_ready -to [get_ports rw_data_ready]
class_report sw_capture -from [get_pins {u_sw0.u_macro/A_CLK u_sw1.u_macro/A_CLK u_sw2.u_macro/A_CLK u_sw3.u_macro/A_CLK}]
class_report sdram_inputs -from [get_ports sdram_*]
class_report sdram_outputs -to [get_ports sdram_*]
class_report axi_inputs -from [get_ports axi_*]
class_report axi_outputs -to [get_ports axi_*]
foreach clock {core_clk cfg_clk mem_clk} {
  class_report "to $clock" -to [get_clocks $clock]
}

# WORST ENDPOINTS
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
