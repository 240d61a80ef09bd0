set root [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize [lindex $argv 0]]
file mkdir $out
set_thread_count 4

# LIBRARIES
# Slow corner only, macros last because the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The LEFs give real wire figures in place of the library's wire load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# CELL CHOICE
# Scan flops are swapped in by the layout flow, so only plain flops with a scan twin may be mapped.
set barred {sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate* sg13g2_sdf*}
foreach cell [get_lib_cells sg13g2_df*] {
    set name [get_name $cell]
    if {![llength [get_lib_cells -quiet [regsub {^sg13g2_} $name sg13g2_s]]]} {
        lappend barred $name
    }
}
set_dont_use -quiet $barred
puts "barred cells: $barred"

# SOURCES
set sources {}
set list_file [open $root/rtl/files.f]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources [file join $root $line]
}
close $list_file
# Without a QUEUE_DEPTH word the RTL's own default stands, which is the one that sign-off compares with.
if {[llength $argv] > 1} {
    read_rtl -parameter QUEUE_DEPTH=[lindex $argv 1]
}
read_rtl -top adrastea_mif -include $root/rtl $sources

# REGISTERS
# Registers keep their names and polarity, also constant and equal ones, so that the register-level
# comparison against the RTL at sign-off can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n mem_rst_n cfg_rst_n}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# The RTL instantiates kit cells only for clock muxes, clock gates and synchronizers.
set placed_cells [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*" *]
puts "kept kit cells: [llength $placed_cells]"
set_dont_touch $placed_cells

# SYNTHESIS
synthesize -effort high -stages $out/stages
write_netlist $out/adrastea_mif.v

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
file delete $out/clocks.txt
foreach clock {core_clk cfg_clk mem_clk} {
    report_checks -to [get_clocks $clock] -path_count 1 >> $out/clocks.txt
}
