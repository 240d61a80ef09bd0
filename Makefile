include tools/flow.mk

DESIGN = adrastea_mif
QUEUE_DEPTH ?= 14

BUILD = build
SYNTH_DIR = $(BUILD)/synth
SYNTH_STAMPS = $(BUILD)/stamps

# LAYOUTS
# VARIANT names the layout: L, the first chip's, or R, the derivative on a
# rectangle for the second chip. Both take the same netlist. The layout's
# build folder, sign-off configuration (with its files table), IR-drop
# power sources, hand-off folder and pictures all follow from the name.
VARIANT ?= L
ifeq ($(VARIANT),L)
LAYOUT_ROOT = $(BUILD)
SIGNOFF_NAME = $(DESIGN)
LAYOUT_PLAN = flow/layout_l.toml
DOC_IMAGE = doc/layout.png
DOC_SPARE_MAP = doc/spare_map.png
else ifeq ($(VARIANT),R)
LAYOUT_ROOT = $(BUILD)/r
SIGNOFF_NAME = $(DESIGN)_r
LAYOUT_PLAN = flow/layout_r.toml
DOC_IMAGE = doc/layout_r.png
DOC_SPARE_MAP = doc/spare_map_r.png
else
$(error VARIANT must be L or R, not '$(VARIANT)')
endif
LAYOUT_DIR = $(LAYOUT_ROOT)/layout
STAMPS = $(LAYOUT_ROOT)/stamps
RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN)/base

NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
SDC ?= constraints/flow.sdc

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(LAYOUT_DIR)) \
	FLOW_DIR=$(CURDIR)/flow \
	NETLIST=$(abspath $(NETLIST)) \
	SDC=$(abspath $(SDC)) \
	FLOORPLAN_MK=$(abspath $(LAYOUT_DIR))/floorplan.mk \
	FLOORPLAN_TCL=$(abspath $(LAYOUT_DIR))/floorplan.tcl \
	SPARE_CAP_MK=$(abspath $(SPARE_CAP_MK))

.PHONY: all synth floorplan place place-report check check-cases image clean-layout FORCE \
	cts route finish gds eco final route-image clock-report hold-buffers report-cases
all: place check

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a newer date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp $(@F) changed"; fi
endef

# SYNTHESIS
RTL_FILES = $(wildcard $(shell grep -v '^[+-]' rtl/files.f 2>/dev/null))
SYNTH_INPUTS = rtl/files.f $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk

$(SYNTH_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),QUEUE_DEPTH=$(QUEUE_DEPTH))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_STAMPS)/synth.sha
	$(call synthesize,$(SYNTH_DIR))

synth: $(SYNTH_DIR)/$(DESIGN).v

# FLOORPLAN
FLOORPLAN_INPUTS = $(NETLIST) $(sort $(SDC) $(wildcard constraints/*.sdc)) flow/config.mk flow/floorplan.py \
	flow/pin_plan.py $(LAYOUT_PLAN) flow/capture_place.tcl flow/make_tracks.tcl \
	flow/post_floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/fastroute.tcl \
	tools/flow.mk

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	python3 flow/floorplan.py --netlist $(NETLIST) --liberty $(SLOW_LIBERTY) \
		--lef $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) --config flow/config.mk --plan $(LAYOUT_PLAN) \
		--make-include $(LAYOUT_DIR)/floorplan.mk --tcl $(LAYOUT_DIR)/floorplan.tcl \
		--report $(LAYOUT_DIR)/floorplan.rpt
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(SDC))' > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan; do \
		DEF_SOURCE=$(RESULTS)/$$stage.odb DEF_TARGET=$(RESULTS)/$$stage.def \
			$(call layout_script,flow/write_def.tcl) > $(LAYOUT_DIR)/$$stage.def.log || exit 1; \
	done

floorplan: $(RESULTS)/2_floorplan.odb

# SPARE-POOL CAP
# The starting utilization with the pool stays under the band's top of 53%,
# less 0.02% of margin for the snapping of the floorplan's strips.
SPARE_CAP_MK = $(LAYOUT_DIR)/spare_cap.mk
SPARE_UTILIZATION_CAP = 52.98

$(SPARE_CAP_MK): $(RESULTS)/2_floorplan.odb scripts/spare_cap.py scripts/check_floorplan.py
	python3 scripts/spare_cap.py --floorplan-def $(RESULTS)/2_floorplan.def --floorplan-mk $(LAYOUT_DIR)/floorplan.mk \
		--lef $(LEFS) --cap $(SPARE_UTILIZATION_CAP) --output $@

# PLACEMENT
PLACE_INPUTS = $(STAMPS)/floorplan.sha $(SPARE_CAP_MK) flow/post_global_place.tcl flow/capture_place.tcl \
	flow/scan_stitch.tcl flow/spares.tcl

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha $(SPARE_CAP_MK) FORCE
	$(call content_stamp,$(PLACE_INPUTS),)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	for stage in 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_place; do \
		DEF_SOURCE=$(RESULTS)/$$stage.odb DEF_TARGET=$(RESULTS)/$$stage.def \
			$(call layout_script,flow/write_def.tcl) > $(LAYOUT_DIR)/$$stage.def.log || exit 1; \
	done

place: $(RESULTS)/3_place.odb

# Each stage keeps a DEF beside its database, because openroad reads no
# database that the router wrote.
write_defs = for stage in $(1); do \
		DEF_SOURCE=$(RESULTS)/$$stage.odb DEF_TARGET=$(RESULTS)/$$stage.def \
			$(call layout_script,flow/write_def.tcl) > $(LAYOUT_DIR)/$$stage.def.log || exit 1; \
	done

# CLOCK TREE
CTS_INPUTS = $(STAMPS)/place.sha flow/pre_cts.tcl flow/post_cts.tcl flow/clock_slew.tcl

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call content_stamp,$(CTS_INPUTS),)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha | $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	$(call write_defs,4_1_cts 4_cts)

cts: $(RESULTS)/4_cts.odb

# ROUTING
ROUTE_INPUTS = $(STAMPS)/cts.sha flow/pre_global_route.tcl flow/post_global_route.tcl

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call content_stamp,$(ROUTE_INPUTS),)

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha | $(RESULTS)/4_cts.odb
	$(ORFS) do-route
	$(call write_defs,5_1_grt 5_2_route 5_route)

route: $(RESULTS)/5_route.odb

# FINISHING AND GDS
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# ECO
# The ECO repairs the routed database in place of a new run, and its
# result is finished and streamed as a flow variant of its own.
ECO_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_LOGS = $(LAYOUT_DIR)/logs/ihp-sg13g2/$(DESIGN)/eco

ECO_INPUTS = $(STAMPS)/route.sha flow/eco.tcl flow/clock_slew.tcl constraints/shift.sdc constraints/func.sdc

$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	$(call content_stamp,$(ECO_INPUTS),)

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco.sha | $(RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco ECO_SOURCE=$(abspath $(RESULTS))/6_final.odb \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	grep -A3 '^ECO' $(ECO_LOGS)/6_0_eco.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.odb

# HAND-OFF LAYOUT
# Sign-off, the reports and the hand-off below read the final layout, after
# its timing ECO.
BASE_DEF = $(LAYOUT_DIR)/final.def
BASE_GDS = $(LAYOUT_DIR)/final.gds

$(BASE_DEF): $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $@

$(BASE_GDS): $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.gds $@

final: $(BASE_DEF) $(BASE_GDS)

OUT = $(LAYOUT_ROOT)
FINAL_DEF = $(BASE_DEF)
FINAL_GDS = $(BASE_GDS)
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
POWER_SOURCES = signoff/$(SIGNOFF_NAME).power.toml
SCAN_CHAINS = $(LAYOUT_DIR)/scan_chains.txt
CHECK_DEF = $(RESULTS)/3_place.def

# RELEASE 1.0 REFERENCE
# The chip's floorplan is built on release 1.0's outline and pins, so later
# layouts are compared with release 1.0's own final layout. It is rebuilt
# here from the release commit of this repository's history, with that
# tree's own Makefile and build folder, because no layout is committed.
# The tree hash of the commit is kept beside a finished build, and the
# layout is built again only when that hash changes or the layout is
# missing. File dates play no part.
RELEASE_1_0_COMMIT = 51956df
RELEASE_1_0 = $(BUILD)/release-1.0
RELEASE_1_0_TREE = $(RELEASE_1_0)/tree
RELEASE_1_0_DEF = $(RELEASE_1_0_TREE)/build/layout/final.def

# The inner make gets a clean environment of make variables, so that
# settings given to this make do not reach the release build.
$(RELEASE_1_0_DEF): FORCE
	@tree=$$(git rev-parse --verify '$(RELEASE_1_0_COMMIT)^{tree}') || exit 1; \
	if [ -s $@ ] && [ "$$(cat $(RELEASE_1_0)/built.sha 2>/dev/null)" = "$$tree" ]; then exit 0; fi; \
	echo "release-1.0: building $(RELEASE_1_0_COMMIT) (tree $$tree) in $(RELEASE_1_0_TREE)"; \
	rm -rf $(RELEASE_1_0_TREE) $(RELEASE_1_0)/built.sha && mkdir -p $(RELEASE_1_0_TREE) && \
	git archive --format=tar $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_TREE) && \
	{ (cd $(RELEASE_1_0_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) final) \
		> $(RELEASE_1_0)/final.log 2>&1 || { tail -n 20 $(RELEASE_1_0)/final.log; exit 1; }; } && \
	test -s $@ && echo "$$tree" > $(RELEASE_1_0)/built.sha

release-1.0: $(RELEASE_1_0_DEF)

# FROZEN CHECK CASES
# Sign-off's frozen check refuses a start that equals the final layout, as
# it does while no change has landed. These cases run the project's own
# configuration in a copy of the project whose final DEF is edited. With one
# fill cell removed it must pass. With one client pin moved by a track it
# must fail on that pin alone.
FROZEN_CASES = $(OUT)/frozen_cases
FROZEN_EDIT = python3 tests/cases/frozen_bad/edit_def.py --def $(FINAL_DEF)

define frozen_case
	rm -rf $(FROZEN_CASES)/$(1) && mkdir -p $(FROZEN_CASES)/$(1)/root/build/layout $(FROZEN_CASES)/$(1)/root/build/synth
	for entry in *; do [ $$entry = build ] || ln -s $(CURDIR)/$$entry $(FROZEN_CASES)/$(1)/root/$$entry; done
	ln -s $(abspath $(RELEASE_1_0)) $(FROZEN_CASES)/$(1)/root/build/release-1.0
	ln -s $(abspath $(SYNTH_DIR))/$(DESIGN).v $(FROZEN_CASES)/$(1)/root/build/synth/$(DESIGN).v
	ln -s $(abspath $(FINAL_GDS)) $(FROZEN_CASES)/$(1)/root/build/layout/final.gds
	$(FROZEN_EDIT) --output $(FROZEN_CASES)/$(1)/root/build/layout/final.def $(2)
	cd $(FROZEN_CASES)/$(1)/root && signoff run signoff/$(DESIGN).toml --only frozen -v \
		--out $(abspath $(FROZEN_CASES))/$(1)/signoff > ../report.txt; echo "exit $$?" >> ../report.txt
	grep -E '^ +(pass|fail) ' $(FROZEN_CASES)/$(1)/report.txt
endef

frozen-cases: $(FINAL_DEF) $(FINAL_GDS) $(RELEASE_1_0_DEF) $(SYNTH_DIR)/$(DESIGN).v
	$(call frozen_case,fill_removed,--remove-fill)
	grep -q '^PASS  frozen       4 of 4 items passed' $(FROZEN_CASES)/fill_removed/report.txt
	$(call frozen_case,pin_moved,--move-pin mc_req_valid 0 2520)
	grep -q '^FAIL  frozen       3 of 4 items passed' $(FROZEN_CASES)/pin_moved/report.txt
	grep -q '^ *fail pins: 1 changes: mc_req_valid ' $(FROZEN_CASES)/pin_moved/report.txt
	grep -qx 'exit 1' $(FROZEN_CASES)/pin_moved/report.txt
	@echo "frozen-cases: the edited pin failed and the edited fill passed"

# OUTLINE AND PINS AGAINST RELEASE 1.0
# Sign-off's frozen check takes the die and the core by their bounding boxes
# and leaves the supply pins out, so a notch that moves inside the same box
# passes it, as does a moved supply strap. This check compares the die
# polygon, the core, the rows and every pin with release 1.0's, supply pins
# included, and the order of the signal pins along each die edge.
OUTLINE_CHECKS = $(OUT)/outline_pins
OUTLINE_CHECK = $(PYTHON_EXE) scripts/check_outline_pins.py --reference $(OUTLINE_CHECKS)/release-1.0.txt
outline_dump = OUTLINE_LEFS="$(LEFS)" OUTLINE_DEF=$(1) OUTLINE_TARGET=$(2) \
	$(call layout_script,scripts/outline_pins.tcl) > $(basename $(2)).log

$(OUTLINE_CHECKS)/release-1.0.txt: $(RELEASE_1_0_DEF) scripts/outline_pins.tcl
	mkdir -p $(@D)
	$(call outline_dump,$(RELEASE_1_0_DEF),$@)

$(OUTLINE_CHECKS)/final.txt: $(FINAL_DEF) scripts/outline_pins.tcl
	mkdir -p $(@D)
	$(call outline_dump,$(FINAL_DEF),$@)

outline-pins: $(OUTLINE_CHECKS)/final.txt $(OUTLINE_CHECKS)/release-1.0.txt
	$(OUTLINE_CHECK) --layout $(OUTLINE_CHECKS)/final.txt

# Each edited copy of the final DEF must fail exactly the checks named.
define outline_case
	$(FROZEN_EDIT) --output $(OUTLINE_CHECKS)/$(1).def $(2)
	$(call outline_dump,$(OUTLINE_CHECKS)/$(1).def,$(OUTLINE_CHECKS)/$(1).txt)
	rm -f $(OUTLINE_CHECKS)/$(1).def
	$(OUTLINE_CHECK) --layout $(OUTLINE_CHECKS)/$(1).txt > $(OUTLINE_CHECKS)/$(1).report; test $$? -eq 1
	test "$$(grep -o '^FAIL [^:]*' $(OUTLINE_CHECKS)/$(1).report | tr '\n' ,)" = '$(3)'
endef

outline-pins-cases: $(FINAL_DEF) $(OUTLINE_CHECKS)/release-1.0.txt scripts/outline_pins.tcl
	$(call outline_case,pin_moved,--move-pin mc_req_valid 0 2520,FAIL pin shapes$(comma))
	$(call outline_case,pins_swapped,--swap-pins mc_req_valid mc_req_ready,FAIL pin shapes$(comma)FAIL pin order$(comma))
	$(call outline_case,notch_moved,--die-x 1272000 1292000,FAIL die$(comma)FAIL pin order$(comma))
	$(call outline_case,supply_moved,--move-pin VDD 0 10080,FAIL pin shapes$(comma))
	@echo "outline-pins-cases: 4 edited layouts failed as expected"

.PHONY: release-1.0 frozen-cases outline-pins outline-pins-cases

# CLOCK AND HOLD REPORTS
# The specification's limits: skew 0.6 ns per domain with core_clk and
# cfg_clk flops taken together, insertion delay 2.7 ns, and hold buffers
# under 8% of the cell area.
REPORTS = $(OUT)/reports
CLOCK_SKEW_LIMIT = 0.6
CLOCK_INSERTION_LIMIT = 2.7
HOLD_BUFFER_SHARE = 8
FAST_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_LIBS = $(FAST_LIBERTY) $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
comma = ,
empty =
space = $(empty) $(empty)
REPORT_CORNERS = --corner slow=$(subst $(space),$(comma),$(SLOW_LIBS)) --corner typ=$(subst $(space),$(comma),$(TYP_LIBS)) \
	--corner fast=$(subst $(space),$(comma),$(FAST_LIBS))
REPORT_MODES = --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc
CLOCK_ROOTS = --root core=u_clocks.u_core_mux.u_cell --root mem=u_clocks.u_mem_mux.u_cell

$(REPORTS)/clock_report.txt: $(FINAL_DEF) scripts/clock_report.py scripts/clock_report.tcl scripts/load_routed.tcl
	mkdir -p $(REPORTS)
	python3 scripts/clock_report.py --def $(FINAL_DEF) --lef $(LEFS) $(REPORT_CORNERS) \
		$(REPORT_MODES) $(CLOCK_ROOTS) --rules $(PLATFORM_DIR)/rcx_patterns.rules --work $(REPORTS)/clock \
		--max-skew $(CLOCK_SKEW_LIMIT) --max-insertion $(CLOCK_INSERTION_LIMIT) > $@.tmp; \
		status=$$?; tail -n 1 $@.tmp; if [ $$status -eq 0 ]; then mv $@.tmp $@; rm -f $@.failed; else mv $@.tmp $@.failed; fi; exit $$status

clock-report: $(REPORTS)/clock_report.txt

HOLD_ROOTS = $(CLOCK_ROOTS) --root cfg=u_clocks.u_cfg_gate.u_cell

$(REPORTS)/hold_buffers.txt: $(FINAL_DEF) scripts/hold_buffers.py scripts/hold_buffers.tcl scripts/load_routed.tcl
	mkdir -p $(REPORTS)
	python3 scripts/hold_buffers.py --def $(FINAL_DEF) --lef $(LEFS) $(REPORT_CORNERS) \
		$(REPORT_MODES) $(HOLD_ROOTS) --rules $(PLATFORM_DIR)/rcx_patterns.rules --work $(REPORTS)/hold \
		--max-share $(HOLD_BUFFER_SHARE) > $@.tmp; \
		status=$$?; tail -n 1 $@.tmp; if [ $$status -eq 0 ]; then mv $@.tmp $@; rm -f $@.failed; else mv $@.tmp $@.failed; fi; exit $$status

hold-buffers: $(REPORTS)/hold_buffers.txt

# CLOCK-PATH SLEW
# Sign-off holds the SDC's data-path transition limit, but not the clock-path
# limit set on the clocks, so every clock-network pin is read here in each
# mode and corner, against the limit that the mode's SDC sets. The timer reads
# sign-off's own parasitics of this layout, from the run that make signoff has
# just made (SIGNOFF_REPORT names another), and the check fails unless that
# run's inputs hold this DEF. It always runs, since it reads that run.
SLEW_RUN = $(patsubst %/,%,$(dir $(SIGNOFF_REPORT)))
SLEW_SPEFS = --spef slow=$(SLEW_RUN)/parasitics/slow_1p08V_125C.spef \
	--spef typ=$(SLEW_RUN)/parasitics/typ_1p20V_25C.spef --spef fast=$(SLEW_RUN)/parasitics/fast_1p32V_m40C.spef
clock_slew = python3 scripts/clock_slew.py --def $(FINAL_DEF) --lef $(LEFS) $(REPORT_CORNERS) $(REPORT_MODES) \
	--signoff-report $(SIGNOFF_REPORT)

clock-slew: $(FINAL_DEF)
	mkdir -p $(REPORTS)
	$(clock_slew) $(SLEW_SPEFS) --work $(REPORTS)/slew > $(REPORTS)/clock_slew.txt; \
		status=$$?; grep -v '^       ' $(REPORTS)/clock_slew.txt; exit $$status

# The bad case raises the wire resistance of the clock leaf net with the most
# sinks (each resistor times 40, plus 2 kohm) in a copy of the slow SPEF.
# The check must fail at the slow corner on sinks of that net alone.
CLOCK_SLEW_BAD = $(REPORTS)/cases/clock_slew_bad

clock-slew-bad: $(FINAL_DEF)
	mkdir -p $(CLOCK_SLEW_BAD)
	python3 tests/cases/clock_slew_bad/resistive_leaf.py --spef $(SLEW_RUN)/parasitics/slow_1p08V_125C.spef \
		--output $(CLOCK_SLEW_BAD)/slow.spef --sinks $(CLOCK_SLEW_BAD)/sinks.txt
	$(clock_slew) --spef slow=$(CLOCK_SLEW_BAD)/slow.spef \
		--spef typ=$(SLEW_RUN)/parasitics/typ_1p20V_25C.spef --spef fast=$(SLEW_RUN)/parasitics/fast_1p32V_m40C.spef \
		--work $(CLOCK_SLEW_BAD)/work --show 100 > $(CLOCK_SLEW_BAD)/report.txt; test $$? -eq 1
	grep -q '^FAIL [1-9][0-9]* clock-network pin slews over the limit:$$' $(CLOCK_SLEW_BAD)/report.txt
	test -z "$$(grep '^FAIL' $(CLOCK_SLEW_BAD)/report.txt | grep -v 'clock-network pin slews over the limit')"
	sed -n 's/^  \(func\|shift\) slow [0-9.]* ps \([^ ]*\) .*/\2/p' $(CLOCK_SLEW_BAD)/report.txt | tr -d '\\' | sort -u > $(CLOCK_SLEW_BAD)/over.txt
	test -s $(CLOCK_SLEW_BAD)/over.txt
	test "$$(grep -c '^  [a-z]* [a-z]* [0-9.]* ps ' $(CLOCK_SLEW_BAD)/report.txt)" = "$$(( 2 * $$(wc -l < $(CLOCK_SLEW_BAD)/over.txt) ))"
	tr -d '\\' < $(CLOCK_SLEW_BAD)/sinks.txt | sort | comm -13 - $(CLOCK_SLEW_BAD)/over.txt > $(CLOCK_SLEW_BAD)/stray.txt
	test ! -s $(CLOCK_SLEW_BAD)/stray.txt
	@echo "clock-slew-bad: the check failed on $$(wc -l < $(CLOCK_SLEW_BAD)/over.txt) of the resistive leaf's $$(wc -l < $(CLOCK_SLEW_BAD)/sinks.txt) sinks, in both modes, as expected"

.PHONY: clock-slew clock-slew-bad

# CURRENT DENSITY
# The specification's electromigration limits (constraints/em.toml, derived
# in doc/plan.rst) on every wire and via of the supply grid and of every
# signal and clock net, at the highest supply and the activity of the
# workload's busiest window (sign-off's power run of the traffic window, which
# make em brings up to date first). Like clock-slew, it reads sign-off's own
# database, parasitics and activity of this layout, and fails unless both
# sign-off runs were made on this DEF.
EM_WINDOW_RUN = $(BUILD)/signoff/traffic$(if $(filter R,$(VARIANT)),_r)
em_check = python3 scripts/em.py --def $(FINAL_DEF) --signoff-run $(SLEW_RUN) --window-run $(EM_WINDOW_RUN) \
	--limits constraints/em.toml --fast-libs $(subst $(space),$(comma),$(FAST_LIBS)) \
	--slow-libs $(subst $(space),$(comma),$(SLOW_LIBS))

em: $(FINAL_DEF) power-traffic
	mkdir -p $(REPORTS)
	$(em_check) --work $(REPORTS)/em > $(REPORTS)/em.txt; \
		status=$$?; grep -v '^  \(VDD\|VSS\|nets\) ' $(REPORTS)/em.txt; exit $$status

# The bad case narrows the TopMetal1 strap under the largest VDD feed that
# make em found to 20 nm, in a copy of sign-off's database: its current then
# runs at several times the strap's limit, and the check must fail on that
# strap alone.
EM_BAD = $(REPORTS)/cases/em_bad

em-bad: $(FINAL_DEF)
	mkdir -p $(EM_BAD)
	set -- $$(sed -n 's/^VDD: .*largest feed [0-9.]* mA at (\([0-9.]*\), \([0-9.]*\))$$/\1 \2/p' $(REPORTS)/em.txt); \
		test $$# -eq 2; \
		EM_BAD_ODB=$(SLEW_RUN)/layout/final.odb EM_BAD_OUT=$(EM_BAD)/narrow.odb EM_BAD_NET=VDD \
		EM_BAD_LAYER=TopMetal1 EM_BAD_X=$$1 EM_BAD_Y=$$2 EM_BAD_WIDTH=0.02 \
		openroad -python -no_splash -threads 1 tests/cases/em_bad/narrow_shape.py > $(EM_BAD)/narrow.log 2>&1
	sed -n 's/^EM_BAD_SHAPE //p' $(EM_BAD)/narrow.log > $(EM_BAD)/shape.txt
	test "$$(wc -l < $(EM_BAD)/shape.txt)" -eq 1
	$(em_check) --odb $(EM_BAD)/narrow.odb --work $(EM_BAD)/work > $(EM_BAD)/report.txt; test $$? -eq 1
	grep '^FAIL' $(EM_BAD)/report.txt > $(EM_BAD)/fails.txt
	test -s $(EM_BAD)/fails.txt
	test -z "$$(grep -v -F -- "over the limit: VDD straps TopMetal1 0.02 um" $(EM_BAD)/fails.txt)"
	test -z "$$(grep -v -F -- " in $$(cat $(EM_BAD)/shape.txt)" $(EM_BAD)/fails.txt)"
	@echo "em-bad: the check failed on $$(wc -l < $(EM_BAD)/fails.txt) segments of the narrowed strap $$(cat $(EM_BAD)/shape.txt) and nowhere else, as expected"

.PHONY: em em-bad

# Each bad case must end the script with a failure that names its fault.
# In the spare-pool case one spare flop is clocked and must be timed as a
# sink, one is tied off and must be left out, and one has its clock pin on a
# tie-high net, which must fail. Three pool delay cells in a row fix one
# hold path and take more than the hold-buffer budget of so small a layout.
ROUTED_BAD = tests/cases/routed_bad
SPARE_CASE_ROOT = --root core=u_clocks.u_core_mux.u_cell

report-cases:
	mkdir -p $(REPORTS)/cases
	for case in missing unparsable no_registers; do \
		modes="$(REPORT_MODES)"; \
		if [ $$case = no_registers ]; then modes="--mode func=$(ROUTED_BAD)/clock_only.sdc"; fi; \
		python3 scripts/clock_report.py --def $(ROUTED_BAD)/$$case.def --lef $(LEFS) $(REPORT_CORNERS) \
			$$modes $(CLOCK_ROOTS) --rules $(PLATFORM_DIR)/rcx_patterns.rules --work $(REPORTS)/cases/clock_$$case \
			--max-skew $(CLOCK_SKEW_LIMIT) --max-insertion $(CLOCK_INSERTION_LIMIT) > $(REPORTS)/cases/clock_$$case.txt; \
		test $$? -eq 1 || exit 1; \
		python3 scripts/hold_buffers.py --def $(ROUTED_BAD)/$$case.def --lef $(LEFS) $(REPORT_CORNERS) \
			$$modes $(HOLD_ROOTS) --rules $(PLATFORM_DIR)/rcx_patterns.rules --work $(REPORTS)/cases/hold_$$case \
			--max-share $(HOLD_BUFFER_SHARE) > $(REPORTS)/cases/hold_$$case.txt; \
		test $$? -eq 1 || exit 1; \
	done
	grep -q 'missing input .*missing.def' $(REPORTS)/cases/clock_missing.txt
	grep -q 'missing input .*missing.def' $(REPORTS)/cases/hold_missing.txt
	grep -q 'DEF parser returns an error' $(REPORTS)/cases/clock_unparsable.txt
	grep -q 'DEF parser returns an error' $(REPORTS)/cases/hold_unparsable.txt
	grep -q 'no register clock pin was found' $(REPORTS)/cases/clock_no_registers.txt
	grep -q 'no instance matches the hold-buffer pattern' $(REPORTS)/cases/hold_no_registers.txt
	python3 scripts/clock_report.py --def $(ROUTED_BAD)/spare_pool.def --lef $(LEFS) $(REPORT_CORNERS) \
		--mode func=$(ROUTED_BAD)/clock_only.sdc $(SPARE_CASE_ROOT) --rules $(PLATFORM_DIR)/rcx_patterns.rules \
		--work $(REPORTS)/cases/clock_spare_pool --max-skew $(CLOCK_SKEW_LIMIT) --max-insertion $(CLOCK_INSERTION_LIMIT) \
		> $(REPORTS)/cases/clock_spare_pool.txt; test $$? -eq 1
	test "$$(grep -c '^FAIL' $(REPORTS)/cases/clock_spare_pool.txt)" = 3
	test "$$(grep -c '^FAIL func [a-z]*: CLOCK_UNTIMED .* spare_g02_flop/CLK ' $(REPORTS)/cases/clock_spare_pool.txt)" = 3
	grep -q '^spare flops: 2 in use .*, 1 of them timed as sinks, 1 unused' $(REPORTS)/cases/clock_spare_pool.txt
	test "$$(grep '^spare sink' $(REPORTS)/cases/clock_spare_pool.txt)" = 'spare sink: spare_g01_flop/CLK on the core tree, ungated'
	grep -Eq '^ +func +slow +core +core_clk +3 +0 +1 ' $(REPORTS)/cases/clock_spare_pool.txt
	python3 scripts/hold_buffers.py --def $(ROUTED_BAD)/spare_pool.def --lef $(LEFS) $(REPORT_CORNERS) \
		--mode func=$(ROUTED_BAD)/clock_only.sdc $(SPARE_CASE_ROOT) --rules $(PLATFORM_DIR)/rcx_patterns.rules \
		--work $(REPORTS)/cases/hold_spare_pool --max-share $(HOLD_BUFFER_SHARE) > $(REPORTS)/cases/hold_spare_pool.txt; \
		test $$? -eq 1
	test "$$(grep -c '^FAIL' $(REPORTS)/cases/hold_spare_pool.txt)" = 1
	grep -q '^FAIL hold buffers take 11.79% of cell area' $(REPORTS)/cases/hold_spare_pool.txt
	grep -q '^pool delay cells: 3 in use and counted as hold buffers (49.0 um2), 0 unused' $(REPORTS)/cases/hold_spare_pool.txt
	@echo "report-cases: 8 passed, 0 failed"

# SPARE-CELL POOL
# The distance map reads the final layout unless SPARE_MAP_DEF names another,
# such as the placed one. Every logic cell must have a free spare flop within
# the reach.
SPARE_MAP_DEF ?= $(FINAL_DEF)
SPARE_POOL_MK = $(LAYOUT_DIR)/spare_pool.mk

spare-map: $(SPARE_MAP_DEF)
	mkdir -p $(REPORTS)
	reach=$$(sed -n 's/^SPARE_MAP_REACH = //p' $(SPARE_POOL_MK)); test -n "$$reach" || exit 1; \
	python3 scripts/spare_map.py --def $(SPARE_MAP_DEF) --lef $(LEFS) --limit $$reach \
		--png $(REPORTS)/spare_map.png > $(REPORTS)/spare_map.txt; \
		status=$$?; cat $(REPORTS)/spare_map.txt; exit $$status

# The bad case has one logic cell beyond the reach, next to a spare flop that
# is in use, with fill and a tie cell farther out that must not count. It
# passes with a longer reach. A DEF without nets must fail.
SPARE_MAP_BAD = tests/cases/spare_map_bad

spare-map-cases:
	mkdir -p $(REPORTS)/cases
	python3 scripts/spare_map.py --def $(SPARE_MAP_BAD)/layout.def --lef $(LEFS) \
		> $(REPORTS)/cases/spare_map.txt; test $$? -eq 1
	grep -q '^spare flops: 1 free with the clock pin tied low, 1 in use' $(REPORTS)/cases/spare_map.txt
	grep -q '^logic cells: 3 placed' $(REPORTS)/cases/spare_map.txt
	grep -Eq '^ +flop +2 +1 +127.0 ' $(REPORTS)/cases/spare_map.txt
	grep -q '^nearest free spare flop: largest 471.0 um at u_c.q .* 66.67% of cells within 200 um' $(REPORTS)/cases/spare_map.txt
	grep -q '^FAIL spare reach: 1 logic cells farther than 200 um' $(REPORTS)/cases/spare_map.txt
	python3 scripts/spare_map.py --def $(SPARE_MAP_BAD)/layout.def --lef $(LEFS) --limit 500 \
		> $(REPORTS)/cases/spare_map_long.txt
	python3 scripts/spare_map.py --def $(ROUTED_BAD)/unparsable.def --lef $(LEFS) \
		> $(REPORTS)/cases/spare_map_unparsable.txt; test $$? -eq 1
	grep -q '^FAIL spare map: .*no units, die area, COMPONENTS or NETS' $(REPORTS)/cases/spare_map_unparsable.txt
	@echo "spare-map-cases: 3 passed, 0 failed"

.PHONY: spare-map spare-map-cases

# PLACED TIMING AND CONGESTION
SLOW_LIBS = $(SLOW_LIBERTY) $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

$(LAYOUT_DIR)/place_report.txt: $(RESULTS)/3_place.odb
	REPORT_LIBS="$(SLOW_LIBS)" REPORT_DB=$(RESULTS)/3_place.odb REPORT_SDC=$(RESULTS)/3_place.sdc \
		REPORT_CONGESTION=$(LAYOUT_DIR)/place_congestion.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
		FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(call layout_script,flow/report_place.tcl) > $@.tmp
	mv $@.tmp $@

place-report: $(LAYOUT_DIR)/place_report.txt

# Setup by path class under the functional constraints, at the slow corner.
# CLASS_STAGE names the database: 3_place with ideal clocks, 4_cts with the
# built tree, or final, the ECO's result with the slow corner's SPEF from the
# sign-off run.
CLASS_STAGE ?= 3_place
CLASS_SPEF = $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/slow_1p08V_125C.spef
class_db = $(if $(filter final,$(1)),$(ECO_RESULTS)/6_final.odb,$(RESULTS)/$(1).odb)

$(LAYOUT_DIR)/classes_$(CLASS_STAGE).txt: $(call class_db,$(CLASS_STAGE)) flow/report_classes.tcl constraints/func.sdc
	REPORT_LIBS="$(SLOW_LIBS)" REPORT_DB=$(call class_db,$(CLASS_STAGE)) REPORT_SDC=constraints/func.sdc \
		REPORT_PROPAGATED=$(if $(filter 3_place,$(CLASS_STAGE)),0,1) PLATFORM_DIR=$(PLATFORM_DIR) \
		REPORT_SPEF=$(if $(filter final,$(CLASS_STAGE)),$(CLASS_SPEF)) \
		$(call layout_script,flow/report_classes.tcl) > $@.tmp
	mv $@.tmp $@
	grep '^CLASS' $@

class-report: $(LAYOUT_DIR)/classes_$(CLASS_STAGE).txt

.PHONY: class-report

# PICTURES
$(LAYOUT_DIR)/$(DESIGN)_place.png: $(RESULTS)/3_place.odb
	IMAGE_LEFS="$(LEFS)" IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=2.5 \
		IMAGE_POWER=false QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/save_image.tcl

image: $(LAYOUT_DIR)/$(DESIGN)_place.png

$(LAYOUT_DIR)/$(DESIGN)_route.png: $(FINAL_DEF)
	IMAGE_LEFS="$(LEFS)" IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ IMAGE_RESOLUTION=2.5 \
		IMAGE_POWER=false QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/save_image.tcl

route-image: $(LAYOUT_DIR)/$(DESIGN)_route.png

# The README's picture, committed, is this target's output.
doc-image: $(FINAL_DEF)
	IMAGE_LEFS="$(LEFS)" IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$(DOC_IMAGE) IMAGE_RESOLUTION=4 \
		IMAGE_POWER=false QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/save_image.tcl

# The distance map of the base's pool, for the plan and the run record
doc-spare-map: spare-map
	cp $(REPORTS)/spare_map.png $(DOC_SPARE_MAP)

.PHONY: doc-image doc-spare-map

# CHECKS
check: $(RESULTS)/3_place.odb $(CHECK_DEF)
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) \
		--floorplan-def $(RESULTS)/2_floorplan.def --config flow/config.mk \
		--floorplan-mk $(LAYOUT_DIR)/floorplan.mk --lef $(LEFS) --plan $(LAYOUT_PLAN)

clean-layout:
	rm -rf $(LAYOUT_DIR) $(REPORTS) $(STAMPS)/floorplan.sha $(STAMPS)/place.sha $(STAMPS)/cts.sha $(STAMPS)/route.sha

# The bad case must fail every check that it was written to break, and
# nothing else: a crash or a missing section gives another summary.
# The spare-pool case is one macro short of a floorplan, so it also fails the
# macro and chain-count checks. Its pool takes the utilization out of the band
# that the floorplan alone meets, two unused spare flops sit off their ties,
# and the chains must still add up with the unused spares counted apart.
SPARE_BAD = tests/cases/spare_pool_bad

check-cases: spare-map-cases
	mkdir -p $(LAYOUT_DIR)
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
		--floorplan-def tests/cases/floorplan_bad/floorplan.def --config tests/cases/floorplan_bad/config.mk \
		--floorplan-mk tests/cases/floorplan_bad/floorplan.mk --lef $(LEFS) --plan flow/layout_l.toml \
		> $(LAYOUT_DIR)/check_cases.txt; \
		test $$? -eq 1
	grep -qx '7 passed, 15 failed' $(LAYOUT_DIR)/check_cases.txt
	python3 scripts/check_floorplan.py --def $(SPARE_BAD)/placed.def \
		--floorplan-def $(SPARE_BAD)/floorplan.def --config $(SPARE_BAD)/config.mk \
		--floorplan-mk $(SPARE_BAD)/floorplan.mk --lef $(LEFS) --plan flow/layout_l.toml \
		> $(LAYOUT_DIR)/check_spare_case.txt; \
		test $$? -eq 1
	test "$$(grep -o '^FAIL [^:]*' $(LAYOUT_DIR)/check_spare_case.txt | tr '\n' ,)" = \
		'FAIL starting utilization,FAIL macro positions,FAIL macro pins face a channel,FAIL channel mouth blockages,FAIL chain count,FAIL spare flop ties,'
	grep -q '^FAIL starting utilization: 53.12% .* 52.92% without it (350 um2 in 15 pool cells)' $(LAYOUT_DIR)/check_spare_case.txt
	grep -q '^PASS chain lengths: .* 4 of 4 flops in chains, 3 unused spare flops apart' $(LAYOUT_DIR)/check_spare_case.txt
	grep -q '^FAIL spare flop ties: 3 unused and 1 used spare flops, 2 pins off their tie' $(LAYOUT_DIR)/check_spare_case.txt

# R'S PLAN CASES
# Copies of R's placed layout, each edited once, must fail exactly the
# checks named: a client pin mirrored onto the right edge, a die of whole
# rows 1,296.54 um high, and two SDRAM pins swapped.
PLAN_CASES = $(LAYOUT_DIR)/plan_cases
EDIT_DEF = python3 tests/cases/frozen_bad/edit_def.py

define plan_case
	$(EDIT_DEF) --def $(CHECK_DEF) --output $(PLAN_CASES)/$(1).def $(2)
	python3 scripts/check_floorplan.py --def $(PLAN_CASES)/$(1).def \
		--floorplan-def $(RESULTS)/2_floorplan.def --config flow/config.mk \
		--floorplan-mk $(LAYOUT_DIR)/floorplan.mk --lef $(LEFS) --plan $(LAYOUT_PLAN) > $(PLAN_CASES)/$(1).txt; \
		test $$? -eq 1
	rm -f $(PLAN_CASES)/$(1).def
	test "$$(grep -o '^FAIL [^:]*' $(PLAN_CASES)/$(1).txt | tr '\n' ,)" = '$(3)'
endef

check-plan-cases: $(RESULTS)/3_place.odb $(CHECK_DEF)
	mkdir -p $(PLAN_CASES)
	$(call plan_case,pin_wrong_edge,--mirror-pin me_req_valid,FAIL pin sides$(comma))
	$(call plan_case,die_1296,--die-y 1300000 1296540,FAIL die height$(comma)FAIL core rows$(comma)FAIL pin sides$(comma))
	$(call plan_case,sdram_swapped,--swap-pins sdram_dq_i[0] sdram_dqm[0],FAIL SDRAM pin order$(comma))
	@echo "check-plan-cases: 3 edited layouts failed as expected"

# CAPTURE FLOPS (finding F1)
# Every capture flop of a two-port macro's data-out pin lies within 40 um of
# that pin. CAPTURE_DEF names the layout, the final one unless given.
CAPTURE_LIMIT = 40
CAPTURE_DEF ?= $(FINAL_DEF)

capture-distance: $(CAPTURE_DEF)
	python3 scripts/check_capture.py --def $(CAPTURE_DEF) --lef $(LEFS) --limit $(CAPTURE_LIMIT)

# The bad case moves one RRB capture flop 60 um away from its pin, and the
# check must fail on that flop alone.
capture-distance-cases: $(CAPTURE_DEF)
	mkdir -p $(REPORTS)/cases
	$(EDIT_DEF) --def $(CAPTURE_DEF) --output $(REPORTS)/cases/capture.def \
		--move-component 'u_rrb_ctrl.read_capture[0]$$_DFF_PP0_' 0 60000
	python3 scripts/check_capture.py --def $(REPORTS)/cases/capture.def --lef $(LEFS) --limit $(CAPTURE_LIMIT) \
		> $(REPORTS)/cases/capture.txt; test $$? -eq 1
	rm -f $(REPORTS)/cases/capture.def
	test "$$(grep -c '^FAIL' $(REPORTS)/cases/capture.txt)" = 1
	grep -q '^FAIL capture distance: 1 of 128 capture flops farther than 40 um from their pin: u_rrb_ctrl.read_capture\[0\]' \
		$(REPORTS)/cases/capture.txt
	@echo "capture-distance-cases: the moved flop failed as expected"

.PHONY: check-plan-cases capture-distance capture-distance-cases

# NOTCH EDGES
# The router's markers are read from the route and from the ECO, and a
# report that is missing fails the check.
ROUTE_MARKERS = $(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/base/5_route_drc.rpt \
	$(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/eco/6_0_eco_drc.rpt

check-notch: $(FINAL_DEF)
	python3 scripts/check_notch.py --def $(FINAL_DEF) --lef $(LEFS) --markers $(ROUTE_MARKERS)

# The bad case holds one fault for each check but the outline's, and every
# good pin and wire of it must pass.
NOTCH_BAD = tests/cases/notch_bad

check-notch-cases:
	mkdir -p $(LAYOUT_DIR)
	python3 scripts/check_notch.py --def $(NOTCH_BAD)/layout.def --lef $(LEFS) \
		--markers $(NOTCH_BAD)/markers.rpt > $(LAYOUT_DIR)/check_notch_cases.txt; test $$? -eq 1
	test "$$(grep '^    ' $(LAYOUT_DIR)/check_notch_cases.txt | cut -d' ' -f5 | tr '\n' ,)" = \
		'reset_across_edge,ready_along_edge,data_short_of_edge,along_edge,into_notch,VDD,Short,'
	grep -qx '1 passed, 5 failed' $(LAYOUT_DIR)/check_notch_cases.txt

.PHONY: check-notch check-notch-cases

# SCAN SHIFT AND RESET SIMULATIONS
# SCAN_STAGE names the layout whose netlist is simulated (3_place, 5_route or 6_final).
.PHONY: scan-check scan-check-cases reset-x-check reset-x-check-cases reset-x-check-netlist
SCAN_STAGE ?= 3_place
SIM_DIR = $(OUT)/sim

$(SIM_DIR)/$(SCAN_STAGE).v: $(RESULTS)/$(SCAN_STAGE).odb scripts/write_netlist.tcl
	mkdir -p $(SIM_DIR)
	NETLIST_LEFS="$(LEFS)" NETLIST_DEF=$(RESULTS)/$(SCAN_STAGE).def NETLIST_TARGET=$@ \
		$(call layout_script,scripts/write_netlist.tcl) > $(SIM_DIR)/$(SCAN_STAGE).netlist.log

# The shift is repeated with each tree 5 ns late, more than the specification's
# insertion delay, so that a hop between trees holds only behind its lockup latch.
SCAN_LATE_ROOTS = --late-root u_clocks.u_core_mux.u_cell --late-root u_clocks.u_mem_mux.u_cell

scan-check: $(SIM_DIR)/$(SCAN_STAGE).v
	scripts/scan_shift --netlist $< --chains $(LAYOUT_DIR)/scan_chains.txt --work $(SIM_DIR)/scan_$(SCAN_STAGE) \
		$(SCAN_LATE_ROOTS)

# The first bad case drops chain 7 from the list, leaves one flop of chain 2
# out of it and cuts chain 5, and must fail those checks alone. The second
# holds the first lockup latch open, which only a late tree shows. The third
# clocks one unused spare flop outside every chain and puts another's scan
# enable on a live net, so it needs a layout with the spare pool.
scan-check-cases: $(SIM_DIR)/$(SCAN_STAGE).v
	scripts/scan_shift --netlist $< --chains $(LAYOUT_DIR)/scan_chains.txt --work $(SIM_DIR)/scan_cases \
		--mutate tests/cases/scan_shift_bad/mutations.txt > $(SIM_DIR)/scan_cases.txt; test $$? -eq 1
	test "$$(grep -o '^FAIL [^:]*' $(SIM_DIR)/scan_cases.txt | tr '\n' ,)" = \
		'FAIL chain count,FAIL scan flops,FAIL chain 2 order,FAIL chain 5 order,FAIL chain 2,FAIL chain 5,'
	grep -qx '19 passed, 6 failed' $(SIM_DIR)/scan_cases.txt
	scripts/scan_shift --netlist $< --chains $(LAYOUT_DIR)/scan_chains.txt --work $(SIM_DIR)/scan_lockup_case \
		$(SCAN_LATE_ROOTS) --mutate tests/cases/scan_shift_lockup/mutations.txt > $(SIM_DIR)/scan_lockup_case.txt; \
		test $$? -eq 1
	test "$$(grep -c '^FAIL' $(SIM_DIR)/scan_lockup_case.txt)" = 1
	grep -q '^FAIL chain [0-7] with u_clocks.u_[a-z]*_mux.u_cell 5.0 ns late: .*length measured [0-9]' \
		$(SIM_DIR)/scan_lockup_case.txt
	scripts/scan_shift --netlist $< --chains $(LAYOUT_DIR)/scan_chains.txt --work $(SIM_DIR)/scan_spare_case \
		--mutate tests/cases/scan_shift_spares/mutations.txt > $(SIM_DIR)/scan_spare_case.txt; test $$? -eq 1
	test "$$(grep -o '^FAIL [^:]*' $(SIM_DIR)/scan_spare_case.txt | tr '\n' ,)" = 'FAIL scan flops,FAIL spare flop ties,'
	grep -q "^FAIL scan flops: .* 1 outside every chain \['spare_g[0-9]*_flop'\]" $(SIM_DIR)/scan_spare_case.txt
	grep -q "^FAIL spare flop ties: [0-9]* unused spare flops, 1 pins off their tie \['spare_g[0-9]*_flop/SCE on " \
		$(SIM_DIR)/scan_spare_case.txt

reset-x-check:
	scripts/reset_x_check --files rtl/files.f --work $(SIM_DIR)/reset_x

reset-x-check-netlist: $(SIM_DIR)/$(SCAN_STAGE).v
	scripts/reset_x_check --netlist $< --work $(SIM_DIR)/reset_x_$(SCAN_STAGE)

# The bad case is axi_regs with the reset of axi_bvalid removed, and only
# axi_bvalid may be reported unknown.
reset-x-check-cases:
	scripts/reset_x_check --files rtl/files.f --work $(SIM_DIR)/reset_x_cases \
		--replace rtl/axi_regs.sv=tests/cases/reset_x_bad/axi_regs.sv > $(SIM_DIR)/reset_x_cases.txt; test $$? -eq 1
	test "$$(grep -o 'unknown [a-z_]*$$' $(SIM_DIR)/reset_x_cases.txt | tr '\n' ,)" = 'unknown axi_bvalid,'

# RESET-DOMAIN CROSSINGS
# Every flop that core_rst_n or cfg_rst_n clears at once is followed through
# logic to the flops, latches, clock gates and SRAMs that the same reset does
# not clear, in the synthesized netlist. A crossing into the first stage of a
# synchronizer is exempt. Every other one must stand in constraints/rdc.toml
# with its reason, and an entry that matches no crossing fails too.
.PHONY: rdc-check rdc-check-bad
RDC_DIR = $(BUILD)/rdc
RDC_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
RDC_CHECK = python3 scripts/rdc_check.py --liberty $(RDC_LIBERTY) --synchronizer sync_2ff \
	--reset-synchronizer reset_sync --resets core_rst_n cfg_rst_n --test-inputs test_mode scan_en

rdc-check: $(SYNTH_DIR)/$(DESIGN).v
	mkdir -p $(RDC_DIR)
	$(RDC_CHECK) --netlist $< --rtl rtl/files.f --crossings constraints/rdc.toml --report $(RDC_DIR)/crossings.txt

# The bad case plants a cfg flag that loads a core counter bit, beside a
# synchronizer that takes the same bit, and lists a crossing that is gone.
# It must fail on the flag and the stale entry alone.
RDC_BAD = tests/cases/rdc_bad

rdc-check-bad:
	mkdir -p $(RDC_DIR)
	$(RDC_CHECK) --netlist $(RDC_BAD)/netlist.v --rtl $(RDC_BAD)/files.f --crossings $(RDC_BAD)/crossings.toml \
		--report $(RDC_DIR)/bad_crossings.txt > $(RDC_DIR)/bad.txt; test $$? -eq 1
	cat $(RDC_DIR)/bad.txt
	grep -E '^(unlisted|listed|exempt|stale|rdc_check)' $(RDC_DIR)/bad.txt | sed 's/ ([0-9]* s)$$//' | \
		diff - $(RDC_BAD)/expected.txt
	@echo "rdc-check-bad: the check failed as expected"

# LANDING CHECKS
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG)
PLACED_DEF = $(RESULTS)/3_place.def

signoff-function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants -j 8 --out $(OUT)/signoff/function

ci-place: $(RESULTS)/3_place.odb
	CHECK_LEFS="$(LEFS)" CHECK_DEF=$(PLACED_DEF) $(call layout_script,scripts/check_placed.tcl)

signoff-early: $(RESULTS)/3_place.odb
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(OUT)/signoff/early

equiv-place: $(SIM_DIR)/3_place.v
	tools/equiv.sh --scan $< $(BUILD)/equiv/place

ifeq ($(VARIANT),R)
check-floorplan: check check-cases check-plan-cases
else
check-floorplan: check check-cases
endif

# The reference model lives in model/, so this target must be phony.
.PHONY: model
model:
	models/run.sh

# MODEL SMOKE RUN
# Each miter and the busy-clear harness is elaborated against the RTL and searched for a few steps,
# so a signal that they name and the RTL no longer has stops CI. The proofs themselves stay in make model.
MODEL_SMOKE = $(BUILD)/model/smoke
RENAMED_CASE = tests/cases/miter_rename_bad

model-smoke:
	python3 models/mutants/prove.py --smoke --limit 300 --work $(MODEL_SMOKE)/proofs
	python3 models/mutants/wb_check.py --smoke --limit 300 --work $(MODEL_SMOKE)/wb

# Every .sed file of the case renames one signal in the RTL file of its name, in a copy.
model-smoke-cases:
	rm -rf $(MODEL_SMOKE)/renamed
	mkdir -p $(MODEL_SMOKE)/renamed/models
	cp -r rtl $(MODEL_SMOKE)/renamed/
	cp -r models/mutants $(MODEL_SMOKE)/renamed/models/
	for edit in $(RENAMED_CASE)/*.sed; do \
		source=$(MODEL_SMOKE)/renamed/rtl/$$(basename $$edit .sed).sv; \
		sed -i -f $$edit $$source && ! cmp -s $$source rtl/$$(basename $$source) || exit 1; \
	done
	python3 $(MODEL_SMOKE)/renamed/models/mutants/prove.py --smoke --limit 300 --work $(MODEL_SMOKE)/renamed/proofs \
		> $(MODEL_SMOKE)/renamed_proofs.txt; test $$? -eq 1
	python3 $(MODEL_SMOKE)/renamed/models/mutants/wb_check.py --smoke --limit 300 --work $(MODEL_SMOKE)/renamed/wb \
		> $(MODEL_SMOKE)/renamed_wb.txt; test $$? -eq 1
	grep -q "^FAIL mapper: check run gave ERROR" $(MODEL_SMOKE)/renamed_proofs.txt
	grep -q "error: .*'mc_burst_last'" $(MODEL_SMOKE)/renamed_proofs.txt
	grep -q "^FAIL controller: check run gave ERROR" $(MODEL_SMOKE)/renamed_proofs.txt
	grep -q "error: .*'power_refreshes'" $(MODEL_SMOKE)/renamed_proofs.txt
	test "$$(grep -c '^FAIL .*: ERROR in' $(MODEL_SMOKE)/renamed_wb.txt)" -eq 5
	grep -q "error: .*'busy'" $(MODEL_SMOKE)/renamed_wb.txt
	@echo "model-smoke-cases: the renamed signals stopped both miters and the harness"

.PHONY: model-smoke model-smoke-cases

# SIGN-OFF
# The feed points for the IR-drop check follow the routed straps, so they are
# written again from each final layout before the run.
$(POWER_SOURCES): $(FINAL_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py --def $(FINAL_DEF) --output $@

$(SIM_DIR)/final.v: $(FINAL_DEF) scripts/write_netlist.tcl
	mkdir -p $(SIM_DIR)
	NETLIST_LEFS="$(LEFS)" NETLIST_DEF=$(FINAL_DEF) NETLIST_TARGET=$@ \
		$(call layout_script,scripts/write_netlist.tcl) > $(SIM_DIR)/final.netlist.log

reset-x-check-final: $(SIM_DIR)/final.v
	scripts/reset_x_check --netlist $< --work $(SIM_DIR)/reset_x_final

scan-check-final: $(SIM_DIR)/final.v
	scripts/scan_shift --netlist $< --chains $(SCAN_CHAINS) --work $(SIM_DIR)/scan_final \
		$(SCAN_LATE_ROOTS)

# The sign-off command first, then the project's own checks of what it does
# not measure, and their bad cases. SIGNOFF_FLAGS=--record writes the run's
# figures to runs/signoff.csv. Every step runs, and the target fails if
# any of them failed.
# The notch, release 1.0's outline and pins and sign-off's frozen check
# belong to the L alone; R has the capture-flop distance to its two-port
# macros' data pins.
COMMON_LAYOUT_CHECKS = check clock-report clock-slew em hold-buffers scan-check-final reset-x-check reset-x-check-final \
	gate-bench spare-map rdc-check
COMMON_CASE_CHECKS = check-cases report-cases clock-slew-bad em-bad scan-check-cases reset-x-check-cases gate-bench-cases \
	rdc-check-bad
ifeq ($(VARIANT),L)
LAYOUT_CHECKS = $(COMMON_LAYOUT_CHECKS) check-notch outline-pins
CASE_CHECKS = $(COMMON_CASE_CHECKS) check-notch-cases frozen-cases outline-pins-cases
SIGNOFF_START = $(RELEASE_1_0_DEF)
else
LAYOUT_CHECKS = $(COMMON_LAYOUT_CHECKS) capture-distance
CASE_CHECKS = $(COMMON_CASE_CHECKS) check-plan-cases capture-distance-cases
SIGNOFF_START =
endif

signoff: $(FINAL_DEF) $(FINAL_GDS) $(SIGNOFF_START) $(POWER_SOURCES)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 10 $(SIGNOFF_FLAGS) || status=1; \
	for target in $(LAYOUT_CHECKS) $(CASE_CHECKS); do \
		$(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff scan-check-final reset-x-check-final

# THE 115 MHZ GRADE
# The same layout timed with core_clk at 8.695 ns, and the bench run at that
# period for its throughput and hit latency, in a sign-off run of its own.
PERIOD_115MHZ = 8.695

$(BUILD)/design_115mhz.json: design.json
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["clocks"][0].update(period_ns=$(PERIOD_115MHZ), target_ns=$(PERIOD_115MHZ)); \
		open(sys.argv[1], "w").write(json.dumps(d, indent=2) + "\n")' $@

timing-115mhz: $(FINAL_DEF) $(FINAL_GDS) $(BUILD)/design_115mhz.json
	signoff run signoff/$(SIGNOFF_NAME)_115mhz.toml --only lock,design,bench,slack,clocks,electrical -j 8 \
		--out $(OUT)/signoff/115mhz

.PHONY: timing-115mhz

# The kit's extra DRC rules, left out of the whole run, in a run of their own.
DRC_EXTRA_CONFIG = signoff/$(SIGNOFF_NAME)_extra_drc.toml
DRC_EXTRA_JOBS ?= 8

drc-extra: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(DRC_EXTRA_CONFIG) --only drc -j $(DRC_EXTRA_JOBS) --out $(OUT)/signoff/drc_extra

.PHONY: drc-extra


# HAND-OFF VIEWS
HANDOFF = $(OUT)/handoff
HANDOFF_WORK = $(OUT)/handoff_work
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
view_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter typ,$(1)),$(TYP_LIBS),$(FAST_LIBS)))

# The SPEF is extracted as sign-off extracts it, with the capacitance scaled
# by its factors for max and min RC, so that the views and the checks below
# time the wires that sign-off timed.
spef_scale = $(if $(filter slow,$(1)),1.12,$(if $(filter typ,$(1)),1.0,0.88))

$(HANDOFF)/$(DESIGN)_%.spef: $(FINAL_DEF) flow/write_spef.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	SPEF_LEFS="$(LEFS)" SPEF_DEF=$(FINAL_DEF) SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		SPEF_SCALE=$(call spef_scale,$*) SPEF_TARGET=$@ \
		openroad -no_init -exit flow/write_spef.tcl > $(HANDOFF_WORK)/spef_$*.log

HANDOFF_SPEFS = $(foreach c,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(c).spef)

# The constraints for the chip team are the mode's own, with every port
# budget resolved on the routed layout to a fixed reference register.
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF_SPEFS) scripts/handoff_sdc.tcl scripts/clock_gates.tcl
	SDC_LEFS="$(LEFS)" SDC_DEF=$(FINAL_DEF) SDC_CORNERS="$(VIEW_CORNERS)" \
		SDC_LIBS_SLOW="$(SLOW_LIBS)" SDC_LIBS_TYP="$(TYP_LIBS)" SDC_LIBS_FAST="$(FAST_LIBS)" \
		SDC_SPEF_SLOW=$(HANDOFF)/$(DESIGN)_slow.spef SDC_SPEF_TYP=$(HANDOFF)/$(DESIGN)_typ.spef \
		SDC_SPEF_FAST=$(HANDOFF)/$(DESIGN)_fast.spef SDC_SOURCE=$< SDC_TARGET=$@ \
		$(call layout_script,scripts/handoff_sdc.tcl) > $(HANDOFF_WORK)/sdc_$*.log

HANDOFF_SDCS = $(foreach m,$(VIEW_MODES),$(HANDOFF)/$(DESIGN)_$(m).sdc)

# Each timing view is written in a session with one corner loaded, because
# with several loaded every view takes the slow corner's clock-to-output.
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF)/$(DESIGN)_%.sdc
	grep -v '^set_driving_cell' $< > $@

VIEW_SDCS = $(foreach m,$(VIEW_MODES),$(HANDOFF_WORK)/views_$(m).sdc)

# With the transition limits in its constraints the router ends the tables'
# transition index near the design-wide limit, but it gives each loaded input
# a limit somewhat under that one, an unloaded input the old tables' edge and
# a clock input no clock-path limit. Every input is given the tightest limit
# that either mode's constraints put on it instead, because the chip drives
# the same pin in both modes and scan_clk is a clock only in shift. The
# tables stay the router's.
define view_rule
$(HANDOFF)/$(DESIGN)_$(1)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(VIEW_SDCS) flow/write_views.tcl scripts/view_limits.py
	VIEW_LEFS="$(LEFS)" VIEW_LIBS="$$(call view_libs,$$*)" VIEW_DEF=$(FINAL_DEF) \
		VIEW_SDC=$(HANDOFF_WORK)/views_$(1).sdc VIEW_SPEF=$(HANDOFF)/$(DESIGN)_$$*.spef \
		VIEW_MODE=$(1) VIEW_CORNER=$$* VIEW_OUT=$(HANDOFF_WORK) VIEW_WORK=$(HANDOFF_WORK) \
		$$(call layout_script,flow/write_views.tcl) > $(HANDOFF_WORK)/views_$(1)_$$*.log
	python3 scripts/view_limits.py --sdc $(VIEW_SDCS) --liberty $(HANDOFF_WORK)/$(DESIGN)_$(1)_$$*.lib --output $$@
endef
$(foreach m,$(VIEW_MODES),$(eval $(call view_rule,$(m))))

HANDOFF_VIEWS = $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(m)_$(c).lib))

# The abstract's obstructions are rebuilt on the layout's outline (on the L
# with the notch left free), and the block's TopMetal1 straps stay its supply
# pins.
PYTHON_EXE ?= python3
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
OBSTRUCTED_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

$(HANDOFF)/adrastea_mif.lef: $(HANDOFF)/adrastea_mif_func_slow.lib scripts/write_lef.py
	$(PYTHON_EXE) scripts/write_lef.py --abstract $(HANDOFF_WORK)/adrastea_mif_abstract.lef --def $(FINAL_DEF) \
		--tech-lef $(TECH_LEF) --obstruct $(OBSTRUCTED_LAYERS) --output $@

# R's LEF is also held to R's pin plan: each pin on its edge and stretch, and
# in the plan's order.
LEF_CHECK = $(PYTHON_EXE) scripts/check_lef.py --gds $(FINAL_GDS) --tech-lef $(TECH_LEF) \
	--layer-map $(PLATFORM_DIR)/sg13g2.map --obstruct $(OBSTRUCTED_LAYERS) --supply-layer TopMetal1 --free-layer TopMetal2 \
	$(if $(filter R,$(VARIANT)),--plan $(LAYOUT_PLAN))

handoff-lef-check: $(HANDOFF)/adrastea_mif.lef $(FINAL_GDS)
	$(LEF_CHECK) --lef $(HANDOFF)/adrastea_mif.lef

# The mutated abstract must fail exactly the checks named below. The moved pin
# also leaves its old opening uncovered and lands under its layer's
# obstruction. The layout tool's own abstract must fail on the notch.
handoff-lef-cases: $(HANDOFF)/adrastea_mif.lef $(FINAL_GDS)
	$(LEF_CHECK) --lef $(HANDOFF)/adrastea_mif.lef --mutate tests/cases/lef_bad/mutations.txt \
		> $(HANDOFF_WORK)/lef_cases.txt; test $$? -eq 1
	test "$$(grep -o '^FAIL [^:]*' $(HANDOFF_WORK)/lef_cases.txt | tr '\n' ,)" = \
		'FAIL outline,FAIL notch,FAIL TopMetal2,FAIL cover Metal3,FAIL cover Metal5,FAIL pins clear,FAIL pins,'
	$(LEF_CHECK) --lef $(HANDOFF_WORK)/adrastea_mif_abstract.lef > $(HANDOFF_WORK)/lef_abstract_case.txt; test $$? -eq 1
	grep -q '^FAIL outline' $(HANDOFF_WORK)/lef_abstract_case.txt
	grep -q '^FAIL notch' $(HANDOFF_WORK)/lef_abstract_case.txt
	grep -q '^FAIL TopMetal2' $(HANDOFF_WORK)/lef_abstract_case.txt
	@echo "handoff-lef-cases: 2 bad abstracts failed as expected"

# R's mutated abstract swaps two SDRAM pins, moves an ME pin onto the right
# edge and leaves out the outline, and must fail exactly the checks named:
# the moved pin also leaves its old opening uncovered and lands under its
# layer's obstruction.
handoff-lef-cases-r: $(HANDOFF)/adrastea_mif.lef $(FINAL_GDS)
	$(LEF_CHECK) --lef $(HANDOFF)/adrastea_mif.lef --mutate tests/cases/lef_r_bad/mutations.txt \
		> $(HANDOFF_WORK)/lef_cases.txt; test $$? -eq 1
	test "$$(grep -o '^FAIL [^:]*' $(HANDOFF_WORK)/lef_cases.txt | tr '\n' ,)" = \
		'FAIL outline,FAIL cover Metal3,FAIL pins clear,FAIL pins,FAIL pin sides,FAIL SDRAM pin order,'
	@echo "handoff-lef-cases-r: the mutated abstract failed as expected"

.PHONY: handoff-lef-cases-r

# The chip's floorplan holds only while the hand-off LEF keeps release 1.0's
# outline and pins, so it is compared with the LEF written the same way from
# release 1.0's layout. The abstract depends on the DEF alone.
RELEASE_1_0_LEF = $(RELEASE_1_0)/adrastea_mif.lef

$(RELEASE_1_0_LEF): $(RELEASE_1_0_DEF) scripts/write_abstract.tcl scripts/write_lef.py
	ABSTRACT_LEFS="$(LEFS)" ABSTRACT_DEF=$(RELEASE_1_0_DEF) ABSTRACT_TARGET=$(RELEASE_1_0)/adrastea_mif_abstract.lef \
		$(call layout_script,scripts/write_abstract.tcl) > $(RELEASE_1_0)/abstract.log
	$(PYTHON_EXE) scripts/write_lef.py --abstract $(RELEASE_1_0)/adrastea_mif_abstract.lef --def $(RELEASE_1_0_DEF) \
		--tech-lef $(TECH_LEF) --obstruct $(OBSTRUCTED_LAYERS) --output $@

LEF_RELEASE_CHECK = $(PYTHON_EXE) scripts/compare_lef.py --reference $(RELEASE_1_0_LEF)

handoff-lef-release: $(HANDOFF)/adrastea_mif.lef $(RELEASE_1_0_LEF)
	$(LEF_RELEASE_CHECK) --lef $(HANDOFF)/adrastea_mif.lef

# The mutated abstract moves a pin, takes another to the next layer and fills
# in the notch corner, and must fail exactly on the outline and the pin shapes.
handoff-lef-release-bad: $(HANDOFF)/adrastea_mif.lef $(RELEASE_1_0_LEF)
	$(LEF_RELEASE_CHECK) --lef $(HANDOFF)/adrastea_mif.lef --mutate tests/cases/lef_release_bad/mutations.txt \
		> $(HANDOFF_WORK)/lef_release_bad.txt; test $$? -eq 1
	test "$$(grep -o '^FAIL [^:]*' $(HANDOFF_WORK)/lef_release_bad.txt | tr '\n' ,)" = 'FAIL outline,FAIL pin shapes,'
	grep -q '^FAIL pin shapes: [0-9]* pins compared, 2 differ' $(HANDOFF_WORK)/lef_release_bad.txt
	@echo "handoff-lef-release-bad: the mutated abstract failed as expected"

# The netlist with supply connections keeps every instance for the chip's LVS.
$(HANDOFF)/adrastea_mif_pg.v: $(FINAL_DEF) scripts/write_netlist.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	NETLIST_LEFS="$(LEFS)" NETLIST_DEF=$(FINAL_DEF) NETLIST_SUPPLY_TARGET=$@ \
		$(call layout_script,scripts/write_netlist.tcl) > $(HANDOFF_WORK)/netlist_pg.log

SCAN_DOMAINS = --root core=u_clocks.u_core_mux.u_cell --root mem=u_clocks.u_mem_mux.u_cell \
	--domain core_clk=u_clocks.u_core_mux.u_cell --domain mem_clk=u_clocks.u_mem_mux.u_cell \
	--domain cfg_clk=u_clocks.u_cfg_gate.u_cell

$(HANDOFF)/adrastea_mif_scan.txt: $(FINAL_DEF) $(SCAN_CHAINS) scripts/scan_description.py constraints/shift.sdc
	mkdir -p $(HANDOFF)
	python3 scripts/scan_description.py --chains $(SCAN_CHAINS) --def $(FINAL_DEF) \
		--liberty $(SLOW_LIBERTY) --sdc constraints/shift.sdc $(SCAN_DOMAINS) --output $@

# HAND-OFF CHECKS
# The generated constraints are compared with the sign-off run that make
# signoff writes for the same layout. SIGNOFF_REPORT can name another run.
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json
CHECK_CORNERS = slow fast
HANDOFF_CHECKS = $(HANDOFF_WORK)/checks

# The sessions run in sign-off's own timer. The router's timer takes the
# reference register's early arrival, less the common path pessimism, as the
# capture edge of an output's setup check, where sign-off's takes the late
# arrival, so the same constraints read less slack there than sign-off.
TIMER = openroad -no_splash -no_init -threads 1
check_session = CHECK_LEFS="$(LEFS)" CHECK_LIBS_SLOW="$(SLOW_LIBS)" CHECK_LIBS_TYP="$(TYP_LIBS)" \
	CHECK_LIBS_FAST="$(FAST_LIBS)" CHECK_DEF=$(FINAL_DEF) $(TIMER) -exit $(1)

# One session reads each constraints file as it stands, for the list of
# what it leaves unconstrained, and one each generated SDC at each corner.
# $(1) is the folder of the logs and $(2) the func SDC to check.
define sdc_sessions
	mkdir -p $(1)
	for mode in $(VIEW_MODES); do \
		CHECK_SDC=constraints/$$mode.sdc CHECK_ROLE=source CHECK_CORNER=slow \
			CHECK_SPEF=$(HANDOFF)/$(DESIGN)_slow.spef \
			$(call check_session,scripts/check_handoff_sdc.tcl) > $(1)/$${mode}_source.log 2>&1; \
		for corner in $(CHECK_CORNERS); do \
			sdc=$(HANDOFF)/$(DESIGN)_$$mode.sdc; \
			if [ $$mode = func ]; then sdc=$(2); fi; \
			CHECK_SDC=$$sdc CHECK_ROLE=handoff CHECK_CORNER=$$corner \
				CHECK_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef \
				$(call check_session,scripts/check_handoff_sdc.tcl) > $(1)/$${mode}_$$corner.log 2>&1; \
		done; \
	done
endef
sdc_judge = python3 scripts/check_handoff_sdc.py --report $(SIGNOFF_REPORT) \
	$(foreach m,$(VIEW_MODES),--source $(m)=$(1)/$(m)_source.log \
	$(foreach c,$(CHECK_CORNERS),--session $(m):$(c)=$(1)/$(m)_$(c).log))

handoff-sdc-check: $(HANDOFF_SDCS) $(HANDOFF_SPEFS)
	$(call sdc_sessions,$(HANDOFF_CHECKS)/sdc,$(HANDOFF)/$(DESIGN)_func.sdc)
	$(call sdc_judge,$(HANDOFF_CHECKS)/sdc) > $(HANDOFF_CHECKS)/sdc.txt; \
		status=$$?; cat $(HANDOFF_CHECKS)/sdc.txt; exit $$status

# The bad case raises the ME port's output budget, misnames one port,
# loosens the design-wide transition limit and drops the clock-path one in
# the func SDC. It must fail on those, at both corners, and on nothing else.
HANDOFF_SDC_BAD = tests/cases/handoff_sdc_bad

handoff-sdc-bad: $(HANDOFF_SDCS) $(HANDOFF_SPEFS)
	mkdir -p $(HANDOFF_CHECKS)/sdc_bad
	sed -f $(HANDOFF_SDC_BAD)/edits.sed $(HANDOFF)/$(DESIGN)_func.sdc > $(HANDOFF_CHECKS)/sdc_bad/func.sdc
	! cmp -s $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_CHECKS)/sdc_bad/func.sdc
	$(call sdc_sessions,$(HANDOFF_CHECKS)/sdc_bad,$(HANDOFF_CHECKS)/sdc_bad/func.sdc)
	$(call sdc_judge,$(HANDOFF_CHECKS)/sdc_bad) > $(HANDOFF_CHECKS)/sdc_bad.txt; test $$? -eq 1
	grep '^FAIL' $(HANDOFF_CHECKS)/sdc_bad.txt | sed -E 's/ \(.*//; s/-?[0-9]+(\.[0-9]+)?/N/g' | \
		diff - $(HANDOFF_SDC_BAD)/expected.txt
	@echo "handoff-sdc-bad: the check failed as expected"

# The gated case names the cfg_clk reference register as core_clk's too, so
# that the core_clk budgets count from a register behind the cfg_clk gate.
# It must fail on that at both corners, and on the ports that the timer then
# leaves unconstrained, with the func fast setup slack that they move.
HANDOFF_SDC_GATED = tests/cases/handoff_sdc_gated

handoff-sdc-gated: $(HANDOFF_SDCS) $(HANDOFF_SPEFS)
	mkdir -p $(HANDOFF_CHECKS)/sdc_gated
	cfg=$$(sed -n 's/.*-clock cfg_clk -reference_pin \[get_pins {\([^}]*\)}\].*/\1/p' $(HANDOFF)/$(DESIGN)_func.sdc | head -n 1); \
		test -n "$$cfg" && \
		sed "s|-clock core_clk -reference_pin \[get_pins {[^}]*}\]|-clock core_clk -reference_pin [get_pins {$$cfg}]|" \
		$(HANDOFF)/$(DESIGN)_func.sdc > $(HANDOFF_CHECKS)/sdc_gated/func.sdc
	! cmp -s $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_CHECKS)/sdc_gated/func.sdc
	$(call sdc_sessions,$(HANDOFF_CHECKS)/sdc_gated,$(HANDOFF_CHECKS)/sdc_gated/func.sdc)
	$(call sdc_judge,$(HANDOFF_CHECKS)/sdc_gated) > $(HANDOFF_CHECKS)/sdc_gated.txt; test $$? -eq 1
	grep '^FAIL' $(HANDOFF_CHECKS)/sdc_gated.txt | sed -E 's/ \(.*//; s/-?[0-9]+(\.[0-9]+)?/N/g' | \
		diff - $(HANDOFF_SDC_GATED)/expected.txt
	@echo "handoff-sdc-gated: the check failed as expected"

# Each view stands in a one-instance context, driven, loaded and budgeted
# as the SDC says, and its port slacks and clock latency must be the flat
# block's at the same mode and corner.
ABSTRACT_CHECKS = $(HANDOFF_CHECKS)/abstract
abstract_check = python3 scripts/check_abstract.py --tool "$(call layout_script,)" --mode $(1) --corner $(2) \
	--sdc $(HANDOFF)/$(DESIGN)_$(1).sdc --view $(3) --spef $(HANDOFF)/$(DESIGN)_$(2).spef --def $(FINAL_DEF) \
	--lef $(LEFS) --lib $(call view_libs,$(2)) --work $(ABSTRACT_CHECKS)/$(4)

abstract-check: $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_SPEFS)
	mkdir -p $(ABSTRACT_CHECKS)
	status=0; \
	$(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),\
		$(call abstract_check,$(m),$(c),$(HANDOFF)/$(DESIGN)_$(m)_$(c).lib,$(m)_$(c)) \
			> $(ABSTRACT_CHECKS)/$(m)_$(c).txt || status=1; tail -n 1 $(ABSTRACT_CHECKS)/$(m)_$(c).txt;)) \
	if [ $$status -eq 0 ]; then echo "abstract-check: all views passed"; else echo "abstract-check: failed"; fi; \
	exit $$status

# The bad case is the slow view compared at the fast corner, which must fail
# on the port slacks and the clock latency.
abstract-bad: $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_SPEFS)
	mkdir -p $(ABSTRACT_CHECKS)
	$(call abstract_check,func,fast,$(HANDOFF)/$(DESIGN)_func_slow.lib,bad) > $(ABSTRACT_CHECKS)/bad.txt; test $$? -eq 1
	grep -q '^FAIL func fast: [0-9]* port slacks within [0-9]* ps, [1-9][0-9]* faults$$' $(ABSTRACT_CHECKS)/bad.txt
	grep -q '^FAIL func fast: core_clk latency' $(ABSTRACT_CHECKS)/bad.txt
	grep -q '^FAIL func fast: mem_clk latency' $(ABSTRACT_CHECKS)/bad.txt
	@echo "abstract-bad: the check failed as expected"

# Every input of each view must carry the transition limit that the
# constraints put on it, or a tighter one, and apart from those limits the
# view must be the router's own.
VIEW_LIMITS = python3 scripts/view_limits.py --sdc $(VIEW_SDCS)

view-limits-check: $(HANDOFF_VIEWS)
	$(VIEW_LIMITS) --check $(HANDOFF_VIEWS) --router $(subst $(HANDOFF)/,$(HANDOFF_WORK)/,$(HANDOFF_VIEWS))

# The bad case loosens the core_clk limit to the data pins', drops the limit
# of one data input and changes one delay of an output in the func slow view.
# It must fail on those three alone.
VIEW_LIMITS_BAD = tests/cases/view_limits_bad

view-limits-bad: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_CHECKS)
	sed -f $(VIEW_LIMITS_BAD)/edits.sed $(HANDOFF)/$(DESIGN)_func_slow.lib > $(HANDOFF_CHECKS)/view_limits_bad.lib
	! cmp -s $(HANDOFF)/$(DESIGN)_func_slow.lib $(HANDOFF_CHECKS)/view_limits_bad.lib
	$(VIEW_LIMITS) --check $(HANDOFF_CHECKS)/view_limits_bad.lib --router $(HANDOFF_WORK)/$(DESIGN)_func_slow.lib \
		> $(HANDOFF_CHECKS)/view_limits_bad.txt; test $$? -eq 1
	cat $(HANDOFF_CHECKS)/view_limits_bad.txt
	grep -v '^PASS' $(HANDOFF_CHECKS)/view_limits_bad.txt | sed -E 's/-?[0-9]+(\.[0-9]+)?/N/g' | \
		diff - $(VIEW_LIMITS_BAD)/expected.txt
	@echo "view-limits-bad: the check failed as expected"

# Every check runs, and the target fails if any of them failed.
# The comparison with release 1.0's LEF belongs to the L; R's LEF has bad
# cases of its own.
HANDOFF_CHECK_TARGETS = handoff-sdc-check handoff-sdc-bad handoff-sdc-gated abstract-check abstract-bad \
	view-limits-check view-limits-bad handoff-lef-check $(if $(filter R,$(VARIANT)),handoff-lef-cases-r,handoff-lef-cases handoff-lef-release handoff-lef-release-bad)

handoff-check:
	status=0; \
	for target in $(HANDOFF_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target || { echo "handoff-check: $$target failed"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff-check: all passed"; else echo "handoff-check: failed"; fi; \
	exit $$status

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(SIM_DIR)/final.v $(HANDOFF)/adrastea_mif.lef \
	$(HANDOFF)/adrastea_mif_pg.v $(HANDOFF)/adrastea_mif_scan.txt
	cp $(SIM_DIR)/final.v $(HANDOFF)/adrastea_mif.v
	cp $(FINAL_GDS) $(HANDOFF)/adrastea_mif.gds
	ls $(HANDOFF)

# The transitions at the ports for the integration notes, on sign-off's own
# slow SPEF, and what the router's slow view allows at them.
port-report: $(HANDOFF)/$(DESIGN)_func_slow.lib
	mkdir -p $(REPORTS)
	python3 scripts/port_report.py --def $(FINAL_DEF) --lef $(LEFS) --lib $(SLOW_LIBS) \
		--spef $(SLEW_RUN)/parasitics/slow_1p08V_125C.spef $(REPORT_MODES) \
		--view $(HANDOFF_WORK)/$(DESIGN)_func_slow.lib --work $(REPORTS)/ports > $(REPORTS)/port_report.txt; \
		status=$$?; cat $(REPORTS)/port_report.txt; exit $$status

.PHONY: port-report handoff handoff-check handoff-sdc-check handoff-sdc-bad handoff-sdc-gated abstract-check abstract-bad \
	view-limits-check view-limits-bad handoff-lef-check handoff-lef-cases handoff-lef-release handoff-lef-release-bad

# POWER MEASUREMENT
# POWER_RUN names the sign-off folder whose per-instance power the tables use.
# The register activity comes from the workload run on the RTL.
POWER_RUN ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
ACTIVITY = $(BUILD)/activity

register-activity: $(SYNTH_DIR)/$(DESIGN).v
	python3 scripts/register_activity.py --netlist $< --instances $(POWER_RUN)/power/instances.tsv \
		--work $(ACTIVITY) --csv $(ACTIVITY)/register_groups.csv

power-report:
	python3 scripts/power_by_unit.py --run $(POWER_RUN)

# The traffic window starts where the SDRAM power-up sequence of the workload
# run ends. make traffic-window measures that in a run of the workload at
# 7.5 ns and checks the start in both traffic configurations (WRITE=1 writes
# them); the bad case holds the start of the workload before release 2.0.
TRAFFIC_CONFIGS = signoff/$(DESIGN).toml=signoff/$(DESIGN)_traffic.toml signoff/$(DESIGN)_r.toml=signoff/$(DESIGN)_r_traffic.toml
TRAFFIC_WINDOW = python3 scripts/traffic_window.py --work $(SIM_DIR)/traffic_window --period 7.5

traffic-window:
	$(TRAFFIC_WINDOW) $(if $(WRITE),--write) $(TRAFFIC_CONFIGS)

traffic-window-cases:
	$(TRAFFIC_WINDOW) signoff/$(DESIGN).toml=tests/cases/traffic_window_bad/$(DESIGN)_traffic.toml \
		> $(SIM_DIR)/traffic_window_bad.txt; test $$? -eq 1
	grep -q '^FAIL .*: the window starts at 200885.3 ns, the run gives' $(SIM_DIR)/traffic_window_bad.txt
	@echo "traffic-window-cases: the old window start failed as expected"

power-traffic: final $(POWER_SOURCES)
	signoff run signoff/$(SIGNOFF_NAME)_traffic.toml --only power --out $(BUILD)/signoff/traffic$(if $(filter R,$(VARIANT)),_r)

.PHONY: register-activity power-report power-traffic traffic-window traffic-window-cases

# CLOCK GATES
# Every bench run with each register clock gate held open must pass, because
# a gate only saves clock power. Held shut, the runs must fail. The cfg_clk
# gate keeps its enable in both, since it divides core_clk.
gate-bench:
	python3 scripts/gate_bench.py --gate-model tests/cases/gates_open/clock_gate.sv --work $(SIM_DIR)/gates_open

gate-bench-cases:
	python3 scripts/gate_bench.py --gate-model tests/cases/gates_shut/clock_gate.sv --work $(SIM_DIR)/gates_shut \
		> $(SIM_DIR)/gates_shut.txt; test $$? -eq 1
	grep -q '^gate_bench: 0 of 12 runs passed' $(SIM_DIR)/gates_shut.txt

.PHONY: gate-bench gate-bench-cases

# METAL FILL
# A filled view of the final layout for the kit's density rules. The router
# fills Metal1 to Metal5 and TopMetal1 in a copy of the database, the kit's
# script fills Activ and GatPoly, and both go into the top cell of a copy of
# the final GDS, which stays the sign-off GDS. Fill keeps FILL_KEEP_BACK from
# the outline and the L's notch, and areas that meet are filled FILL_GAP
# apart (the integration notes give the keep-back).
FILL_DIR = $(LAYOUT_ROOT)/fill
FILL_KEEP_BACK = 5.0
FILL_GAP = 3.1
FILLED_DEF = $(FILL_DIR)/filled.def
FILLED_GDS = $(LAYOUT_DIR)/final_filled.gds
FILLED_CONFIG = signoff/$(SIGNOFF_NAME)_filled.toml
KIT_FILL = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
FILL_INPUTS = $(FINAL_DEF) $(FINAL_GDS) flow/fill.tcl flow/fill_rules.json scripts/fill_areas.py \
	scripts/fill_frame.py scripts/fill_gds.py $(KIT_FILL)/scripts/filler.py $(KIT_FILL)/macros/sg13g2_filler_ActGatP.lym

$(STAMPS)/fill.sha: $(FINAL_DEF) $(FINAL_GDS) FORCE
	$(call content_stamp,$(FILL_INPUTS),keep_back=$(FILL_KEEP_BACK) gap=$(FILL_GAP))

$(FILLED_DEF): $(STAMPS)/fill.sha
	mkdir -p $(FILL_DIR)
	FILL_LEFS="$(LEFS)" FILL_DEF=$(FINAL_DEF) FILL_RULES=flow/fill_rules.json FILL_OUT=$@ \
		FILL_AREAS="$$($(PYTHON_EXE) scripts/fill_areas.py --def $(FINAL_DEF) --keep-back $(FILL_KEEP_BACK) --gap $(FILL_GAP))" \
		$(call layout_script,flow/fill.tcl) > $(FILL_DIR)/fill.log
	grep '^fill:' $(FILL_DIR)/fill.log

# The kit's script fills the holes of a seal ring and runs on the open
# layout, so it gets a copy with a frame in place of the ring and its
# no-fill layers over the cells, from which only its fill is taken.
$(FILL_DIR)/front.gds: $(STAMPS)/fill.sha
	mkdir -p $(FILL_DIR)
	$(PYTHON_EXE) scripts/fill_frame.py --gds $(FINAL_GDS) --def $(FINAL_DEF) --keep-back $(FILL_KEEP_BACK) \
		--output $(FILL_DIR)/frame.gds
	PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r $(KIT_FILL)/scripts/filler.py -rd output_file=$(abspath $@).tmp.gds \
		-rd no_metal -rd no_topmetal $(abspath $(FILL_DIR))/frame.gds > $(FILL_DIR)/front.log 2>&1
	mv $@.tmp.gds $@

$(FILLED_GDS): $(FILLED_DEF) $(FILL_DIR)/front.gds
	$(PYTHON_EXE) scripts/fill_gds.py --gds $(FINAL_GDS) --filled-def $(FILLED_DEF) --front $(FILL_DIR)/front.gds \
		--output $@

fill: $(FILLED_GDS)

# Every fill shape lies in the top cell inside the kept-back outline, the
# signed-off cells and shapes are unchanged, and the hand-off LEF's
# obstructions cover the metal fill. The bad case plants one shape in the
# L's notch, or on R's right edge, and must fail there.
FILL_CHECK = $(PYTHON_EXE) scripts/check_fill.py --signed-off $(FINAL_GDS) --def $(FINAL_DEF) --keep-back $(FILL_KEEP_BACK)
FILL_BAD = tests/cases/fill_outline_bad/$(VARIANT).txt

fill-check: $(FILLED_GDS) $(HANDOFF)/adrastea_mif.lef
	$(FILL_CHECK) --filled $(FILLED_GDS) --lef $(HANDOFF)/adrastea_mif.lef

fill-check-bad: $(FILLED_GDS)
	mkdir -p $(FILL_DIR)/bad
	$(PYTHON_EXE) scripts/fill_plant.py --gds $(FILLED_GDS) --plant $(FILL_BAD) --output $(FILL_DIR)/bad/planted.gds
	! $(FILL_CHECK) --filled $(FILL_DIR)/bad/planted.gds > $(FILL_DIR)/bad/check.txt
	cat $(FILL_DIR)/bad/check.txt
	grep -q "$$(sed -n 's/^expect: //p' $(FILL_BAD))" $(FILL_DIR)/bad/check.txt
	test "$$(grep -c '^FAIL' $(FILL_DIR)/bad/check.txt)" -eq 1

# The filled view's drc, with the kit's density rules, and lvs.
signoff-filled: $(FILLED_GDS)
	signoff run $(FILLED_CONFIG) --only drc,lvs -j 8 --out $(OUT)/signoff/filled

# Timing with the fill, where the router's extraction sees it: the final
# layout and its filled copy are extracted alike and timed with the hand-off
# SDCs in sign-off's timer.
FILL_TIMING = $(FILL_DIR)/timing
fill_spef = SPEF_LEFS="$(LEFS)" SPEF_DEF=$(1) SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	SPEF_SCALE=$(call spef_scale,$(2)) SPEF_TARGET=$(3) $(call layout_script,flow/write_spef.tcl)

fill-timing: $(FILLED_DEF) $(HANDOFF_SDCS)
	mkdir -p $(FILL_TIMING)
	for corner in $(CHECK_CORNERS); do \
		$(call fill_spef,$(FINAL_DEF),$$corner,$(FILL_TIMING)/final_$$corner.spef) > $(FILL_TIMING)/spef_final_$$corner.log; \
		$(call fill_spef,$(FILLED_DEF),$$corner,$(FILL_TIMING)/filled_$$corner.spef) > $(FILL_TIMING)/spef_filled_$$corner.log; \
		for mode in $(VIEW_MODES); do \
			for layout in final filled; do \
				def=$(FINAL_DEF); [ $$layout = filled ] && def=$(FILLED_DEF); \
				CHECK_LEFS="$(LEFS)" CHECK_LIBS_SLOW="$(SLOW_LIBS)" CHECK_LIBS_FAST="$(FAST_LIBS)" CHECK_DEF=$$def \
					CHECK_SDC=$(HANDOFF)/$(DESIGN)_$$mode.sdc CHECK_ROLE=timing CHECK_CORNER=$$corner \
					CHECK_SPEF=$(FILL_TIMING)/$${layout}_$$corner.spef \
					$(TIMER) -exit scripts/check_handoff_sdc.tcl > $(FILL_TIMING)/$${mode}_$${corner}_$$layout.log 2>&1; \
			done; \
		done; \
	done
	python3 scripts/fill_timing.py $(foreach m,$(VIEW_MODES),$(foreach c,$(CHECK_CORNERS),--session $(m):$(c)=$(FILL_TIMING)/$(m)_$(c))) \
		| tee $(FILL_TIMING)/summary.txt

# Each layer's global density and its lowest and highest 800 um window, over
# the outline, before and after fill. The kit's deck lists only the windows
# that break a rule, and on the L it takes the notch in a window as empty, so
# the window check judges each window over the outline, with the misses that
# only the chip can meet pending (signoff/pending). Its bad case is the
# unfilled layout, whose Metal2 windows are under 25%.
FILL_WINDOWS = $(if $(filter R,$(VARIANT)),fill_windows_r,fill_windows_l)

fill-windows: $(FILLED_GDS)
	$(PYTHON_EXE) scripts/density_windows.py --gds $(FILLED_GDS) --def $(FINAL_DEF) --check $(FILL_WINDOWS) \
		--output $(FILL_DIR)/density_after.txt

fill-windows-bad: $(FINAL_GDS)
	mkdir -p $(FILL_DIR)/bad
	! $(PYTHON_EXE) scripts/density_windows.py --gds $(FINAL_GDS) --def $(FINAL_DEF) --check $(FILL_WINDOWS) \
		--layers Metal2 --output $(FILL_DIR)/bad/density_metal2.txt > $(FILL_DIR)/bad/windows.txt
	cat $(FILL_DIR)/bad/windows.txt
	grep -q '^FAIL M2Fil.h: Metal2' $(FILL_DIR)/bad/windows.txt

fill-density: $(FILLED_GDS)
	$(PYTHON_EXE) scripts/density_windows.py --gds $(FINAL_GDS) --def $(FINAL_DEF) --output $(FILL_DIR)/density_before.txt
	$(MAKE) --no-print-directory fill-windows

# A picture of the fill at the lower left corner of R's u_sw0 macro, for the
# release record (doc/fill_corner_r.png).
fill-image: $(FILLED_GDS)
	$(PYTHON_EXE) scripts/fill_picture.py --gds $(FILLED_GDS) --box 405 521 465 563 \
		--layers Activ GatPoly Metal1 Metal5 --output $(if $(filter R,$(VARIANT)),doc/fill_corner_r.png,$(FILL_DIR)/fill_corner.png)

# The kit's extra rules on the filled view, as drc-extra runs them on the
# signed-off GDS.
drc-extra-filled: $(FILLED_GDS)
	signoff run signoff/$(SIGNOFF_NAME)_filled_extra_drc.toml --only drc -j $(DRC_EXTRA_JOBS) --out $(OUT)/signoff/drc_extra_filled

# The hand-off carries the filled GDS beside the signed-off one.
$(HANDOFF)/adrastea_mif_filled.gds: $(FILLED_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

handoff: $(HANDOFF)/adrastea_mif_filled.gds

HANDOFF_CHECK_TARGETS += fill-check fill-check-bad fill-windows fill-windows-bad signoff-filled

.PHONY: fill fill-check fill-check-bad signoff-filled fill-timing fill-density fill-windows fill-windows-bad fill-image drc-extra-filled
