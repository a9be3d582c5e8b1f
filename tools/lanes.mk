LANES_DIR := build/lanes
LANES_THREADS := 4
FROZEN ?= a6390d4
FROZEN_RTL = $(patsubst rtl/%,$(LANES_DIR)/frozen/rtl/%,$(RTL))

# SYNTHESIS AT A LANE COUNT
# The script is the flow's own. Other lane counts than two define TDR_LANES
# through a wrapper of read_rtl, so that the script itself is unchanged.
define SYNTH_LANES
	mkdir -p $(1)
	$(FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $(1)/libs.txt
	SYNTH_LIBS="$$(cat $(1)/libs.txt)" SYNTH_RTL="$(2)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_NETLIST=$(1)/synth.v SYNTH_DONT_USE='$(DONT_USE)' \
	DESIGN_NAME=havelock_tdr NUM_CORES=$(LANES_THREADS) \
	gatesyn -e 'rename read_rtl plain_read_rtl' \
		'proc read_rtl {args} {plain_read_rtl $(3) {*}$$args}' \
		'source tools/synth.tcl' > $(1)/synth.log 2>&1 \
		|| { tail -20 $(1)/synth.log; echo "FAIL synthesis in $(1)"; exit 1; }
	grep -E 'FLOW-04[0-6]' $(1)/synth.log || true
endef

.PHONY: synth-lanes1 synth-lanes2 synth-lanes3 synth-frozen lanes-same
synth-lanes1:
	$(call SYNTH_LANES,$(LANES_DIR)/lanes1,$(RTL),-define TDR_LANES=1)
synth-lanes2:
	$(call SYNTH_LANES,$(LANES_DIR)/lanes2,$(RTL),)
synth-lanes3:
	$(call SYNTH_LANES,$(LANES_DIR)/lanes3,$(RTL),-define TDR_LANES=3)

# The frozen RTL comes from its commit, and the sources of today's file list
# are taken from it.
synth-frozen:
	rm -rf $(LANES_DIR)/frozen
	mkdir -p $(LANES_DIR)/frozen
	git archive $(FROZEN) rtl | tar -x -C $(LANES_DIR)/frozen
	$(call SYNTH_LANES,$(LANES_DIR)/frozen,$(FROZEN_RTL),)

# The two-lane netlist of today's RTL must equal the frozen one byte for byte.
lanes-same:
	@test -s $(LANES_DIR)/lanes2/synth.v && test -s $(LANES_DIR)/frozen/synth.v \
		|| { echo "FAIL lanes-same: run synth-lanes2 and synth-frozen first"; exit 1; }
	@if cmp -s $(LANES_DIR)/lanes2/synth.v $(LANES_DIR)/frozen/synth.v; then \
		echo "PASS lanes-same: $$(wc -l < $(LANES_DIR)/lanes2/synth.v) lines equal"; \
	else \
		echo "FAIL lanes-same: the two-lane netlist differs from the frozen one"; \
		diff $(LANES_DIR)/frozen/synth.v $(LANES_DIR)/lanes2/synth.v | head -20; exit 1; \
	fi
