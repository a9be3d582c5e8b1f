SIM_DIR := build/poppy
SIM_SOURCES = $(RTL) $(sort $(wildcard sim/*.sv)) \
	$(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
SIM_RUNS = $(shell python3 -c 'import json; print(*[a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]])')

.PHONY: sim
sim:
	mkdir -p $(SIM_DIR)
	@failed=0; \
	for run in $(SIM_RUNS); do \
		args=$$(echo $$run | tr , ' '); \
		log=$(SIM_DIR)/$$(echo $$run | sed 's/+test=//; s/,+seed=/_/').log; \
		poppy sim --top tdr_tb --timescale 1ns/1ps --threads 2 --cache $(SIM_DIR)/cache \
			$(SIM_SOURCES) $$args +period_ns=0.833 > $$log 2>&1 || failed=1; \
		printf '%-28s %s\n' "$$args" "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
		grep -q '^BENCH PASS' $$log || failed=1; \
	done; \
	exit $$failed
