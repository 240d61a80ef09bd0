export DESIGN_NAME = adrastea_mif
export DESIGN_NICKNAME = adrastea_mif
export PLATFORM = ihp-sg13g2

# INPUTS
export SYNTH_NETLIST_FILES = $(NETLIST)
export VERILOG_FILES = $(NETLIST)
export SDC_FILE = $(SDC)

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# THREADS
export NUM_CORES = 8

# FLOORPLAN
include $(FLOORPLAN_MK)
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_TCL)
export MACRO_PLACE_HALO = 20 20
export MACRO_HALO = 20
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl

# SCAN
export SCAN_TWINS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
export SCAN_CHAIN_COUNT = 8
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_TIE_CELL = sg13g2_tiehi L_HI
export SCAN_PORT_BUFFER = sg13g2_buf_2
export SCAN_CLOCK_ROOTS = mem u_mem_mux.u_cell core u_core_mux.u_cell
# A synchronizer's first stage is stage[0] to stage[WIDTH-1], at most four
# bits here. The pattern also takes the second stage of narrower ones, which
# then may not end a chain either.
export SCAN_FIRST_STAGE_PATTERN = \.stage\[[0-3]\]
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# SPARE CELLS
# The pool is counted in the starting utilization, and its area is bounded
# by what the 52 +/- 1% band leaves above the design's own cells: make
# writes SPARE_AREA_LIMIT from the floorplan (scripts/spare_cap.py), and the
# placement stage reads it from SPARE_CAP_MK. Past the cap, delay cells
# leave first, then the reach grows by SPARE_REACH_STEP until the groups
# fit. The reach that the pool was placed for is written to SPARE_REPORT.
# The notch keep-out holds groups away from the clock roots and the pins on
# the notch edges, and the halo keep-out from the channels beside the macros.
-include $(SPARE_CAP_MK)
export SPARE_REACH = 200
export SPARE_REACH_STEP = 5
export SPARE_REPORT = $(WORK_HOME)/spare_pool.mk
export SPARE_NOTCH_KEEPOUT = 60
export SPARE_HALO_KEEPOUT = 10
export SPARE_CONTROL_UNITS = u_sdram_ctrl u_scheduler u_cmd_queue u_me_port u_mc_port u_rw_port \
	u_axi_regs u_cmd_cdc u_cpl_cdc u_cfg_cdc u_client_arb u_wb_ctrl u_rrb_ctrl u_resets

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# CLOCK TREE
# IHP's Liberty limits every cell to a fanout of 8, clock buffers included.
# CTS_BUF_DISTANCE is left unset because the tree builder buffers long clock
# wires on its own, and a fixed spacing of 200 um deepened the core tree from
# 10 to 23 levels and its insertion delay from 1.69 to 2.29 ns.
# The tree builder takes the SDC's clock-path limit as its aim at the
# registers (154 ps of 0.2 ns), which nearly doubled the leaves' edges, took
# R's core skew from 0.20 to 0.37 ns at the slow corner and left three leaf
# buffers on the L behind one 850 um net at 240 ps. The limit is a ceiling,
# so the tree keeps the aim that it took from the libraries before the limit
# was set, 84 ps. The buffer sizes are named because with a named aim the
# builder may take inverters, which the SRAM read offset can't climb.
# CTS_ARGS replaces the flow's own arguments, so they are all given here.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SLEW = 0.084
export CTS_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-max_slew $(CTS_MAX_SLEW) -buf_list {$(CTS_BUFFERS)}
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Setup slack that an SRAM read path must have at the tree, before routing
# (post_cts.tcl).
export SRAM_READ_MARGIN = 0.2
# Slowest edge that a clock net may have at its sinks after the tree, on the
# flow's estimate (post_cts.tcl); sign-off's slow extraction reads about a
# tenth more, under the 0.2 ns clock-path limit.
export CLOCK_SLEW_AIM = 0.17
export FLOW_SDC = $(SDC)
export SHIFT_SDC = $(FLOW_DIR)/../constraints/shift.sdc

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.1
# The SDC's transition limits are repaired at placement, after the tree and
# after global routing with 15% in hand: sign-off extracts the slow corner
# at its maximum RC, about 11% over the flow's estimate.
export SLEW_MARGIN = 15

# ROUTING STAGES
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# ANTENNAS
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FILL
# Decap cells break IHP's rule M1.b, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO
# The ECO mends only the ends that miss, so it keeps a smaller hold margin
# than the flow's repair. Sign-off extracts the slow corner at its maximum
# RC, about 11% over the flow's rules, so the ECO keeps 15% of capacitance
# and slew in hand.
export ECO_HOLD_MARGIN = 0.03
export ECO_DESIGN_MARGIN = 15
# The clock edges' aim on the extracted wires, with the same 15% in hand
# under the 0.2 ns clock-path limit (eco.tcl).
export ECO_CLOCK_SLEW_AIM = 0.17
