NETLIST ?= $(RESULTS)/6_final.v
EQUIV_DIR := build/equiv
EQUIV_THREADS := 4
EQUIV_BUDGET ?= 1800

# The last netlist of the flow against the RTL, with the memories and the
# monitor compared at their pins. The scan outputs come off both sides,
# because the RTL ties them low and the netlist drives them from the chains.
# scan_en is held low and test_mode is left free.
#
# The hints are the inner stages of a synthesis of the same RTL by the flow's
# own script. Without them the search found no relation between the
# registers at two of the three budgets tried, and with them it takes well
# under a minute.
#
# eqcheck refuses a path through a symbolic link, so it runs in the real path
# of the build folder. Only its exit 0 passes: 1 is a difference, 2 no
# answer, and 3 to 5 a refused input or a tool that could not run.
.PHONY: equiv
equiv: $(NETLIST) $(RTL) $(MONITOR_VIEWS)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(FLOW) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' | tr ' ' '\n' | grep . > $(EQUIV_DIR)/libs.txt
	gatesyn ref --top havelock_tdr $$(sed 's/^/--lib /' $(EQUIV_DIR)/libs.txt) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; echo "FAIL equivalence: no reference from the RTL"; exit 1; }
	SYNTH_LIBS="$$(cat $(EQUIV_DIR)/libs.txt)" SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_NETLIST=$(EQUIV_DIR)/synth.v SYNTH_DONT_USE='$(DONT_USE)' \
	DESIGN_NAME=havelock_tdr NUM_CORES=$(EQUIV_THREADS) \
	gatesyn -e 'rename synthesize plain_synthesize' \
		'proc synthesize {args} {plain_synthesize {*}$$args -stages $(EQUIV_DIR)/in/stages}' \
		'source tools/synth.tcl' > $(EQUIV_DIR)/synth.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/synth.log; echo "FAIL equivalence: no hints from synthesis"; exit 1; }
	perl -0777 -pe 's/(module\s+havelock_tdr\s*\([^;]*?)\s*,\s*scan_out\b/$$1/ or die "no scan_out port\n"; \
		s/^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)/$$1wire$$2/m or die "no scan_out output\n"' \
		$(NETLIST) > $(EQUIV_DIR)/in/net.v \
		|| { echo "FAIL equivalence: the scan outputs of $(NETLIST) were not found"; exit 1; }
	@{ \
		echo "input_paths:"; \
		echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
		echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
		echo "verilog_design1_top: 'havelock_tdr'"; \
		echo "verilog_design2_top: 'havelock_tdr'"; \
		echo "liberty_files: [$$(sed "s/.*/'&'/" $(EQUIV_DIR)/libs.txt | paste -sd, | sed 's/,/, /g')]"; \
		echo "mode: replace"; \
		echo "golden_x: free"; \
		echo "coarse_cells: true"; \
		echo "clock: ['core_clk', 'ring_clk']"; \
		echo "control_rule: off"; \
		echo "constants: {scan_en: 0}"; \
		echo "threads: $(EQUIV_THREADS)"; \
		echo "budget_wall_s: $(EQUIV_BUDGET)"; \
		echo "hints: ['in/stages']"; \
		echo "report_json: 'report.json'"; \
		echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	@echo "equivalence of $(NETLIST)"
	@start=$$(date +%s); \
	(cd "$$(cd $(EQUIV_DIR) && pwd -P)" && \
		timeout $$(($(EQUIV_BUDGET) + 600)) eqcheck --config job.yaml > eqcheck.out 2>&1); \
	status=$$?; \
	grep -h 'Verdict:' $(EQUIV_DIR)/eqcheck.out; \
	echo "run time $$(($$(date +%s) - start)) s"; \
	if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT' $(EQUIV_DIR)/eqcheck.out; then \
		echo "PASS equivalence"; \
	else \
		tail -20 $(EQUIV_DIR)/eqcheck.out; \
		echo "FAIL equivalence: eqcheck exit $$status, see $(EQUIV_DIR)/eqcheck.out"; \
		exit 1; \
	fi
