WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/havelock_tdr/base
REPORTS := $(WORK)/reports/asap7/havelock_tdr/base
LOGS := $(WORK)/logs/asap7/havelock_tdr/base
THREADS := 8

# Flops must not map to DFFHQx4, which has no scan twin; the platform's own
# list is repeated because make's command line replaces it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ROUTER_HOOK_TCL holds laypnr's own settings; the clock tree step sources it,
# and the database keeps them for the later steps.
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)' ROUTER_HOOK_TCL=$(CURDIR)/tools/laypnr_hook.tcl

# Synthesis writes the netlist and constraints under the names that the flow's
# first layout step reads, then that step builds the database.
define SYNTHESIZE
	mkdir -p $(RESULTS) $(LOGS)
	SYNTH_LIBS="$$($(FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v SYNTH_DONT_USE='$(DONT_USE)' \
	DESIGN_NAME=havelock_tdr NUM_CORES=$(THREADS) \
	gatesyn tools/synth.tcl > $(LOGS)/1_1_synth.log 2>&1 \
		|| { tail -20 $(LOGS)/1_1_synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(LOGS)/1_1_synth.log
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
endef
