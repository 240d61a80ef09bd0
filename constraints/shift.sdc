# CLOCKS
# In shift scan_clk drives all three trees through the clock muxes and the open cfg_clk gate.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Scan shift selects scan_clk at both clock muxes, forces every clock gate open and switches every
# scan flop to its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk mem_clk scan_clk}]
set data_inputs [all_inputs -no_clocks]
set data_inputs [delete_from_list $data_inputs $clock_ports]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# TRANSITION LIMITS
# The plan's limits (Budgets, Transition limits): 0.75 ns on every data pin, a tenth of the core_clk
# period at 7.5 ns, and 0.2 ns on the clock trees at the slow corner. The design-wide limit and the
# data-path limit of each clock hold the data pins; the timer reads the clock-path limit as a bound on
# the clock network, and make signoff holds it pin by pin (make clock-slew). Pins whose own Liberty
# limit is tighter, the SRAMs' inputs among them, keep it. Shift has the same wires, so it has the same limits.
set_max_transition 0.75 [current_design]
set_max_transition -data_path 0.75 [all_clocks]
set_max_transition -clock_path 0.2 [all_clocks]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set reset_ports [get_ports {core_rst_n mem_rst_n cfg_rst_n}]
set timed_inputs [delete_from_list $data_inputs $reset_ports]
set_input_delay {*}$outside -max 10.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# RESETS
# The resets stay asynchronous in shift, where test_mode holds every synchronizer output inactive
# and the reset pins are held at 1.
# Their wires keep func's bound, the core_clk period (7.5 ns, or core_period as func.sdc reads it).
if {[info exists ::core_period]} {
    set core_period $::core_period
} elseif {[info exists ::env(core_period)]} {
    set core_period $::env(core_period)
} else {
    set core_period 7.5
}
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
