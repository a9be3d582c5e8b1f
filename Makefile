# SOURCES
# The design's file list, less the monitor's black-box stub, which synthesis
# takes from the monitor's Liberty view.
RTL := $(filter-out rtl/aging_monitor.sv,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
MONITOR_VIEWS := $(wildcard views/aging_monitor.lef views/aging_monitor_*.lib)

include tools/flow.mk

# IMPLEMENTATION
# Each stage reruns only when its inputs or its own scripts change.
.PHONY: synth floorplan place
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.def

$(RESULTS)/1_synth.odb: $(RTL) constraints/func.sdc tools/synth.tcl $(MONITOR_VIEWS)
	$(SYNTHESIZE)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/config.mk flow/scan_swap.tcl flow/macros.tcl flow/regions.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_post.tcl
	$(FLOW) do-floorplan

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/port_buffers.tcl flow/place_constraints.tcl flow/place_outputs.tcl
	$(FLOW) do-place
	cp $(RESULTS)/3_5_place_dp.sdc $(RESULTS)/3_place.sdc

# Global routing stands alone, so that a change can be judged there before
# the detailed route.
.PHONY: cts grt route finish
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.gds

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.def constraints/shift.sdc flow/cts_pre.tcl flow/cts_post.tcl flow/timing.tcl
	$(FLOW) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/grt_pre.tcl flow/grt_post.tcl
	$(FLOW) do-grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb flow/final_pre.tcl flow/final_post.tcl flow/final_budgets.tcl
	$(FLOW) do-finish
	$(FLOW) do-gds

# ECO
# Repairs what timing the routed layout still misses, on sign-off's
# parasitics when ECO_SPEF names them, and writes the result as the eco
# variant, whose final step and GDS the flow then makes as for base.
ECO_RESULTS := $(WORK)/results/asap7/havelock_tdr/eco
ECO_REPORTS := $(WORK)/reports/asap7/havelock_tdr/eco
ECO_LOGS := $(WORK)/logs/asap7/havelock_tdr/eco
ECO_SPEF ?=

.PHONY: eco
eco: $(RESULTS)/6_final.gds flow/eco.tcl flow/final_budgets.tcl
	mkdir -p $(ECO_RESULTS)
	ECO_INPUT=$(RESULTS)/6_final.odb ECO_SPEF='$(ECO_SPEF)' \
		$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(FLOW) FLOW_VARIANT=eco do-6_report do-gds

# HAND-OFF VIEWS
# The views of the ECO'd layout for chip integration, in build/views: GDS,
# LEF abstract, netlist, parasitics, a timing model for each corner, the
# constraints of each mode (one file for all corners, and one for each
# corner whose port budgets count from that corner's register, as sign-off
# counts them), the monitor's views and the supply landings.
# Each timing model and the abstract are written in a session of their own
# (flow/handoff.tcl says why). The parasitics and constraints come from
# OpenROAD on the DEF, timed as sign-off times it (flow/handoff_timing.tcl).
# check-views then holds every view to the layout and to sign-off.
HANDOFF_DIR := build/views
HANDOFF_WORK := build/views_work
HANDOFF = HANDOFF_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_DIR)/havelock_tdr.spef \
	HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl
HANDOFF_LIBS_ss = $$($(call FLOW_SETTING,SLOW_LIB_FILES))
HANDOFF_LIBS_tt = $$($(call FLOW_SETTING,TC_NLDM_LIB_FILES)) $$($(call FLOW_SETTING,MEMORY_LIBS)) $(CURDIR)/views/aging_monitor_tt.lib
HANDOFF_LIBS_ff = $$($(call FLOW_SETTING,FAST_LIB_FILES))
HANDOFF_TIMING = HANDOFF_DEF=$(ECO_RESULTS)/6_final.def HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_DIR)/havelock_tdr.spef \
	HANDOFF_LEFS="$$($(call FLOW_SETTING,TECH_LEF)) $$($(call FLOW_SETTING,SC_LEF)) $$($(call FLOW_SETTING,ADDITIONAL_LEFS))" \
	timeout 3600 openroad -no_init -threads 2 -exit $(CURDIR)/flow/handoff_timing.tcl
UNHOLD = python3 scripts/unhold_clock_gates.py --folder $(CURDIR)/$(HANDOFF_WORK)/liberty

.PHONY: views views-write
views: views-write
	$(MAKE) --no-print-directory check-views

views-write: flow/handoff.tcl flow/handoff_timing.tcl constraints/func.sdc constraints/shift.sdc
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "FAIL views: no $(ECO_RESULTS)/6_final.odb; make eco first"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_STEP=extract HANDOFF_RC=$$($(call FLOW_SETTING,PLATFORM_DIR))/setRC.tcl \
		HANDOFF_RULES=$$($(call FLOW_SETTING,RCX_RULES)) $(HANDOFF_TIMING) > $(HANDOFF_WORK)/extract.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/extract.log; echo "FAIL views: no parasitics"; exit 1; }
	$(UNHOLD)/ss $(HANDOFF_LIBS_ss) > $(HANDOFF_WORK)/libs_ss.txt
	$(UNHOLD)/tt $(HANDOFF_LIBS_tt) > $(HANDOFF_WORK)/libs_tt.txt
	$(UNHOLD)/ff $(HANDOFF_LIBS_ff) > $(HANDOFF_WORK)/libs_ff.txt
	export HANDOFF_LIBS_SS="$$(cat $(HANDOFF_WORK)/libs_ss.txt)" HANDOFF_LIBS_TT="$$(cat $(HANDOFF_WORK)/libs_tt.txt)" \
		HANDOFF_LIBS_FF="$$(cat $(HANDOFF_WORK)/libs_ff.txt)"; \
	jobs=""; \
	for mode in func shift; do \
		for corner in all ss tt ff; do \
			name=$${mode}_$$corner; corners=$$corner; out=$(CURDIR)/$(HANDOFF_DIR)/havelock_tdr_$$name.sdc; \
			if [ $$corner = all ]; then corners="ss tt ff"; out=$(CURDIR)/$(HANDOFF_DIR)/havelock_tdr_$$mode.sdc; fi; \
			HANDOFF_STEP=sdc HANDOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/constraints/$$mode.sdc HANDOFF_CORNERS="$$corners" \
				HANDOFF_SDC_OUT=$$out $(HANDOFF_TIMING) > $(HANDOFF_WORK)/sdc_$$name.log 2>&1 & \
			jobs="$$jobs $$!"; \
		done; \
	done; \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for mode in func shift; do \
		for corner in all ss tt ff; do \
			grep -q "^NOTE handoff: wrote" $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log \
				|| { tail -5 $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log; echo "FAIL views: no $$mode constraints ($$corner)"; status=1; }; \
		done; \
	done; \
	exit $$status
	grep -v set_driving_cell constraints/func.sdc > $(HANDOFF_WORK)/func_model.sdc
	for corner in ss tt ff; do \
		HANDOFF_VIEW=model HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$(cat $(HANDOFF_WORK)/libs_$$corner.txt)" \
			HANDOFF_SDC=$(CURDIR)/$(HANDOFF_WORK)/func_model.sdc RUN_LOG_NAME_STEM=7_handoff_$$corner $(HANDOFF) || exit 1; \
	done
	HANDOFF_VIEW=abstract RUN_LOG_NAME_STEM=7_handoff_abstract $(HANDOFF)
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF_DIR)/havelock_tdr.gds
	cp views/aging_monitor.lef views/aging_monitor_*.lib views/landings.csv $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# The committed abstract and timing models, renewed from build/views at
# release; sign-off's rebuilt check holds them to the views just built.
RELEASED_VIEWS := havelock_tdr.lef havelock_tdr_ss.lib havelock_tdr_tt.lib havelock_tdr_ff.lib

.PHONY: release-views
release-views:
	cp $(addprefix $(HANDOFF_DIR)/,$(RELEASED_VIEWS)) views/

# VIEW CHECKS
# Each view against the layout, OpenSTA and the timing of a sign-off run on
# the same layout (VIEWS_SIGNOFF, the report folder of a run with at least
# the slack check). Every check runs even after another has failed.
VIEWS_SIGNOFF ?= build/signoff_slack

.PHONY: check-views
check-views:
	@status=0; \
	python3 scripts/check_view_lef.py --lef $(HANDOFF_DIR)/havelock_tdr.lef --def $(ECO_RESULTS)/6_final.def || status=1; \
	python3 scripts/check_view_liberty.py --views $(HANDOFF_DIR) --work $(HANDOFF_WORK) || status=1; \
	python3 scripts/check_view_sdc.py --views $(HANDOFF_DIR) --libs "$(HANDOFF_LIBS_ss)" --work $(HANDOFF_WORK) || status=1; \
	python3 scripts/check_view_gds.py --gds $(HANDOFF_DIR)/havelock_tdr.gds --def $(ECO_RESULTS)/6_final.def || status=1; \
	python3 scripts/check_view_timing.py --views $(HANDOFF_DIR) --def $(ECO_RESULTS)/6_final.def \
		--signoff $(VIEWS_SIGNOFF) --work $(HANDOFF_WORK)/timing --jobs 4 \
		--libs-ss "$(HANDOFF_LIBS_ss)" --libs-tt "$(HANDOFF_LIBS_tt)" --libs-ff "$(HANDOFF_LIBS_ff)" || status=1; \
	exit $$status

# CHECKS
.PHONY: check-floorplan early
check-floorplan: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk

# The same check on the routed layout, and on a routed case with plants in it.
CHECK_ROUTED_DEF ?= $(ECO_RESULTS)/6_final.def

.PHONY: check-floorplan-routed test-check-floorplan
check-floorplan-routed: $(CHECK_ROUTED_DEF)
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk

test-check-floorplan:
	python3 scripts/test_check_floorplan.py

early: $(RESULTS)/3_place.def
	signoff run signoff/havelock_tdr.toml --early $<

.PHONY: check-slack check-slack-cts test-check-slack
check-slack: $(RESULTS)/3_place.def
	python3 scripts/check_slack.py --report $(REPORTS)/3_place_timing.rpt --stage placed

check-slack-cts: $(RESULTS)/4_cts.odb
	python3 scripts/check_slack.py --report $(REPORTS)/4_cts_figures.rpt --stage cts

# A hold miss after the tree fails even when signoff/pending lists it.
SLACK_CASE := tests/cases/slack
test-check-slack:
	python3 scripts/check_slack.py --report $(SLACK_CASE)/placed_timing.rpt --stage placed --pending $(SLACK_CASE)/pending
	@out=$$(python3 scripts/check_slack.py --report $(SLACK_CASE)/cts_figures.rpt --stage cts --pending $(SLACK_CASE)/pending); \
	status=$$?; echo "$$out"; \
	[ $$status -eq 1 ] && echo "$$out" | grep -q '^FAIL cts_hold_slack: -3.2 ps' \
		|| { echo "FAIL test-check-slack: the hold miss of the case was not caught"; exit 1; }

# Every exception of the constraint sources in each stage's written
# constraints, those of the lockup latch from placement on. The case lacks
# the latch's two.
.PHONY: check-sdc-exceptions test-check-sdc-exceptions
SDC_SOURCES := --sdc constraints/func.sdc --sdc constraints/shift.sdc
check-sdc-exceptions: $(RESULTS)/3_place.def
	python3 scripts/check_sdc_exceptions.py $(SDC_SOURCES) --results $(RESULTS)

test-check-sdc-exceptions:
	@out=$$(python3 scripts/check_sdc_exceptions.py $(SDC_SOURCES) --results tests/cases/exceptions); \
	status=$$?; echo "$$out"; \
	[ $$status -eq 1 ] && [ $$(echo "$$out" | grep -c '^FAIL 3_place.sdc: missing .*lockup_inputs') -eq 2 ] \
		|| { echo "FAIL test-check-sdc-exceptions: the missing lockup exceptions were not caught"; exit 1; }

.PHONY: check-routed
check-routed: $(RESULTS)/6_final.gds
	python3 scripts/check_routed.py --figures $(REPORTS)/6_final_figures.rpt --drc $(REPORTS)/5_route_drc.rpt --grt-logs $(LOGS)

# Gaps at short edges and line ends on M1 to M9 over the whole die, which the
# rule deck's own rules for them do not report and sign-off's DRC reads in
# sampled windows only. CHECK_GDS names another layout; the test plants one
# gap on each of five layers in a drawn case.
CHECK_GDS ?= $(ECO_RESULTS)/6_final.gds

.PHONY: check-short-gaps test-check-short-gaps
check-short-gaps: $(CHECK_GDS)
	python3 scripts/check_short_gaps.py --gds $<

test-check-short-gaps:
	python3 scripts/test_check_short_gaps.py

# One line a stage: timing at both corners and modes, overflow, routing
# violations, cells, utilization and run time.
.PHONY: flow-report
flow-report:
	python3 scripts/flow_report.py --reports $(REPORTS) --logs $(LOGS)
	if [ -d $(ECO_REPORTS) ]; then \
		echo "eco variant"; \
		python3 scripts/flow_report.py --reports $(ECO_REPORTS) --logs $(ECO_LOGS); \
	fi

# SIGN-OFF
.PHONY: signoff-rtl ci
signoff-rtl:
	signoff run signoff/havelock_tdr.toml --only lock,design,bench,coverage,mutants

ci:
	bash scripts/ci.sh

# The whole sign-off: the layout rebuilt to the GDS with its ECO, then
# signoff run and every check of the project's own on it. The summary goes to
# build/checks/signoff.txt and the sign-off report to build/signoff/havelock_tdr.
# It runs outside CI.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# PICTURES
build/havelock_tdr_placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ MONITOR_LEF=views/aging_monitor.lef QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl

build/havelock_tdr_routed.png: $(RESULTS)/6_final.gds flow/picture.tcl
	DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$@ MONITOR_LEF=views/aging_monitor.lef QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl

# The global route's overflow over the macros, from the report of its last
# iteration.
MEMORY_LEFS := $(foreach name,fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram7_256x34 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
.PHONY: picture picture-routed congestion-map
congestion-map:
	python3 scripts/congestion_map.py --def $(RESULTS)/3_place.def --congestion $(REPORTS)/congestion.rpt \
		$(addprefix --lef ,$(MEMORY_LEFS) views/aging_monitor.lef) --png build/congestion.png

# The nets that cross each band channel's mouth, against the vertical tracks
# that the global route may use there (runs/band_select.rst). A report of the
# routed layout's placement; CROSSINGS_DEF names another DEF.
CROSSINGS_DEF ?= $(RESULTS)/6_final.def
.PHONY: channel-crossings
channel-crossings:
	DEF_FILE=$(CROSSINGS_DEF) MONITOR_LEF=views/aging_monitor.lef LAYER_ADJUSTMENT=0.25 \
		ROUTING_LAYERS="M2 M3 M4 M5 M6 M7" openroad -no_init -exit flow/channel_crossings.tcl

picture: build/havelock_tdr_placed.png
picture-routed: build/havelock_tdr_routed.png

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK)

# EQUIVALENCE
# The last netlist of the flow against the RTL. NETLIST names another one,
# such as the eco variant's.
include tools/equiv.mk
include tools/lanes.mk

# SIMULATION
include tools/sim.mk

# OWN CHECKS
# Targets that the sign-off command does not measure. They read the placed
# DEF until the routed one exists; set CHECK_DEF to judge another.
CHECK_DEF ?= $(RESULTS)/3_place.def

# The four-state run in which no control output may be unknown after reset.
include tools/checks.mk

.PHONY: check-slvt
check-slvt: $(CHECK_DEF)
	python3 scripts/check_slvt.py $<

.PHONY: check-monitor
check-monitor: $(CHECK_DEF)
	python3 scripts/check_monitor.py --def $< --config flow/config.mk

# The drop at the monitor's supply pins, from the voltage files that the
# sign-off run's ir check leaves behind.
.PHONY: check-monitor-ir
check-monitor-ir:
	python3 scripts/check_monitor_ir.py --folder build/signoff/havelock_tdr/ir

# The monitor's interface in each mode at each corner: setup against its slow
# view and hold against its fast one. Once routed, CHECK_SPEF_SLOW and
# CHECK_SPEF_FAST, each extracted at its corner, replace the parasitics
# estimated from placement.
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
MONITOR_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,check-monitor-timing-$(mode)-$(corner)))
FLOW_SETTING = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-$(1) | sed -n 's/^$(1): //p'
FLOW_LEFS = TECH_LEF="$$($(call FLOW_SETTING,TECH_LEF))" SC_LEF="$$($(call FLOW_SETTING,SC_LEF))" \
	ADDITIONAL_LEFS="$$($(call FLOW_SETTING,ADDITIONAL_LEFS))"

.PHONY: check-monitor-timing $(MONITOR_TIMING)
check-monitor-timing: $(MONITOR_TIMING)

$(MONITOR_TIMING): check-monitor-timing-%: $(CHECK_DEF)
	mkdir -p build/checks
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) DEF_FILE=$< SPEF_FILE=$(if $(findstring slow,$*),$(CHECK_SPEF_SLOW),$(CHECK_SPEF_FAST)) \
	SDC_FILE=constraints/$(word 1,$(subst -, ,$*)).sdc \
	$(FLOW_LEFS) SET_RC_TCL="$$($(call FLOW_SETTING,SET_RC_TCL))" \
	CORNER_LIB_FILES="$$($(call FLOW_SETTING,$(if $(findstring slow,$*),SLOW,FAST)_LIB_FILES))" \
	MONITOR_SLOW_LIB=views/aging_monitor_ss.lib MONITOR_FAST_LIB=views/aging_monitor_ff.lib \
	timeout 1200 openroad -no_init -exit scripts/check_monitor_timing.tcl > build/checks/monitor_timing_$*.log 2>&1; \
	status=$$?; \
	grep -E '^(NOTE|PASS|FAIL|Error)' build/checks/monitor_timing_$*.log; \
	[ $$status -ne 124 ] || echo "FAIL monitor timing $*: no verdict within 20 minutes"; \
	exit $$status

# Scan shift through every chain of the netlist written from the DEF, with
# cell models made from the slow corner's Liberty.
.PHONY: check-scan
check-scan: $(CHECK_DEF)
	mkdir -p build/scan
	$(FLOW_LEFS) LIB_FILES="$$($(call FLOW_SETTING,SLOW_LIB_FILES))" DEF_FILE=$< NETLIST_FILE=build/scan/havelock_tdr.v \
		timeout 600 openroad -no_init -exit scripts/write_netlist.tcl > build/scan/netlist.log 2>&1 \
		|| { tail -5 build/scan/netlist.log; echo "FAIL scan shift: no netlist from $<"; exit 1; }
	python3 scripts/check_scan_shift.py --netlist build/scan/havelock_tdr.v --work build/scan \
		--liberty $$($(call FLOW_SETTING,SLOW_LIB_FILES))
