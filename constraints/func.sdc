# CORE PERIOD
# The 133 MHz grade's 7.5 ns. The 115 MHz grade is timed on the same layout with core_period set to
# 8.695 before this file is read, as a Tcl variable or the environment variable of that name. The
# cfg_clk period, the crossing and reset bounds and the scan port budgets follow it; the other port
# budgets are fixed in nanoseconds. Every setup check then has at least the slack that it has at 7.5 ns.
if {[info exists ::core_period]} {
    set core_period $::core_period
} elseif {[info exists ::env(core_period)]} {
    set core_period $::env(core_period)
} else {
    set core_period 7.5
}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mem_clk -period 10.0 [get_ports mem_clk]

# cfg_clk is core_clk with every other pulse removed by the integrated clock gate at the core root.
# The gate's enable register has no timing arc to GCLK, so the latency can only follow CLK to GCLK
# and no -combinational master is needed ahead of this clock.
set core_root [get_pins u_clocks.u_core_mux.u_cell/X]
create_generated_clock -name cfg_clk -source $core_root -edges {1 2 5} [get_pins u_clocks.u_cfg_gate.u_cell/GCLK]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks mem_clk]
set_clock_uncertainty -setup 0.522 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Outside scan the chip holds test_mode and scan_en low, so both clock muxes pass the functional
# clocks and every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # The layout flow reads flow.sdc, which leaves scan_en free for hold repair of the shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk mem_clk scan_clk}]
set data_inputs [all_inputs -no_clocks]
set data_inputs [delete_from_list $data_inputs [get_ports scan_clk]]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# TRANSITION LIMITS
# The plan's limits (Budgets, Transition limits): 0.75 ns on every data pin, a tenth of the core_clk
# period at 7.5 ns, and 0.2 ns on the clock trees at the slow corner. The design-wide limit and the
# data-path limit of each clock hold the data pins; the timer reads the clock-path limit as a bound on
# the clock network, and make signoff holds it pin by pin (make clock-slew). Pins whose own Liberty
# limit is tighter, the SRAMs' inputs among them, keep it. The 115 MHz grade keeps the same limits.
set_max_transition 0.75 [current_design]
set_max_transition -data_path 0.75 [all_clocks]
set_max_transition -clock_path 0.2 [all_clocks]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Client ports
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.5 [get_ports -filter "direction == input" me_*]
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" me_*]
set_output_delay {*}$outside -max 3.9 [get_ports -filter "direction == output" me_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" me_*]
set_input_delay {*}$outside -max 3.1 [get_ports -filter "direction == input" {mc_* rw_*}]
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" {mc_* rw_*}]
set_output_delay {*}$outside -max 3.5 [get_ports -filter "direction == output" {mc_* rw_*}]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" {mc_* rw_*}]
set_output_delay {*}$outside -max 3.5 [get_ports cfg_clk_phase]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_clk_phase]

# Scan ports carry no function here. They are budgeted at a quarter of the core_clk period because a
# chain may start or end in any domain, and the crossing bounds below then cover those in mem_clk.
set scan_budget [expr {0.25 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$outside -max $scan_budget [get_ports -filter "direction == output" scan_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" scan_*]

# SDRAM PHY
set outside [at_mean_arrival mem_clk]
set_input_delay {*}$outside -max 5.0 [get_ports -filter "direction == input" sdram_*]
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" sdram_*]
set_output_delay {*}$outside -max 4.5 [get_ports -filter "direction == output" sdram_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" sdram_*]

# AXI4-Lite
# The AXI master runs on core_clk but transfers only in cfg_clk_phase cycles, so it sees cfg_clk edges.
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 7.0 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$outside -max 7.8 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" axi_*]

# RESETS
# Each reset is asserted asynchronously and released through a synchronizer in its own domain, so the
# inputs carry no delay. Their wires are bounded at the shortest period to keep the release within one cycle.
set reset_ports [get_ports {core_rst_n mem_rst_n cfg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CROSSINGS
# core_clk and cfg_clk meet mem_clk only through the command and completion FIFOs, the apply handshake,
# reset synchronizers and the two-port SRAMs. Their wires are bounded at the core_clk period both ways so
# that a Gray pointer or toggle settles within one destination cycle. Hold is not checked across.
set core_side [get_clocks {core_clk cfg_clk}]
set mem_side [get_clocks mem_clk]
set_max_delay $core_period -ignore_clock_latency -from $core_side -to $mem_side
set_max_delay $core_period -ignore_clock_latency -from $mem_side -to $core_side
set_false_path -hold -from $core_side -to $mem_side
set_false_path -hold -from $mem_side -to $core_side
