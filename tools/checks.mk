# Four-state run of a small top that holds the control outputs to known
# values after both resets, on the RTL with the memory and monitor models.
# poppy exits 0 whatever the bench prints, so the verdict line decides.
XCHECK_DIR := build/xcheck

.PHONY: check-xprop
check-xprop:
	mkdir -p $(XCHECK_DIR)
	timeout 600 poppy sim --top tdr_xcheck_tb --timescale 1ns/1ps --threads 2 --cache $(XCHECK_DIR)/cache \
		$(RTL) $(sort $(wildcard sim/*.sv)) tb/tdr_xcheck_tb.sv > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; \
	grep -E '^BENCH (PASS|FAIL)' $(XCHECK_DIR)/xcheck.log \
		|| echo "BENCH FAIL: no verdict (exit $$status), see $(XCHECK_DIR)/xcheck.log"; \
	grep -q '^BENCH PASS' $(XCHECK_DIR)/xcheck.log
