foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING
report_tns
report_wns
foreach clock {core_clk cfg_clk mem_clk} {
  puts "worst setup path to $clock"
  report_checks -path_delay max -to [get_clocks $clock] -format full -fields {fanout cap slew} -digits 3
}
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
source $::env(FLOW_DIR)/fastroute.tcl
global_route -congestion_report_file $::env(REPORT_CONGESTION) -allow_congestion
