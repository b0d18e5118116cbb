# Project checks beside sign-off, with the self-test of each
#   include scripts/checks.mk   (after the flow's variables)

BUILD ?= build/lumihist
REPORTS ?= $(BUILD)/reports
OPENROAD ?= openroad -no_init -exit
CHECKS_BUILD := build/checks

# The final netlist and database once the layout is finished, else the stitched and placed ones
SCAN_DESIGN ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/scanned.odb)
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
XPROP_NETLIST ?= $(BUILD)/synth.v
CELLS_DB ?= $(firstword $(wildcard $(BUILD)/final.odb) $(BUILD)/placed.odb)

.PHONY: checks checks-selftest check-scan check-scan-selftest check-xprop check-xprop-selftest \
    check-cells check-cells-selftest

checks: check-scan check-xprop check-cells
checks-selftest: check-scan-selftest check-xprop-selftest check-cells-selftest

check-scan:
	TMPDIR=/tmp python3 scripts/scan_shift_sim.py --netlist $(SCAN_DESIGN) --chains $(SCAN_CHAINS)

check-scan-selftest:
	TMPDIR=/tmp python3 scripts/scan_shift_sim.py --netlist $(SCAN_DESIGN) --chains $(SCAN_CHAINS) --break-chain

check-xprop:
	python3 scripts/xprop_sim.py --netlist $(XPROP_NETLIST)

check-xprop-selftest:
	python3 scripts/xprop_sim.py --netlist $(XPROP_NETLIST) --break-reset
	python3 scripts/xprop_sim.py --netlist $(XPROP_NETLIST) --break-rtl-reset

check-cells:
	@CELLS_DB=$(CELLS_DB) $(OPENROAD) scripts/count_cells.tcl 2>&1 | grep -E '^(FIGURE|PASS|FAIL) |^ '; \
	exit $${PIPESTATUS[0]}

# The count must fail on a copy of the database that lost half its cells
check-cells-selftest:
	@mkdir -p $(CHECKS_BUILD)/cells
	@CELLS_DB=$(CELLS_DB) THINNED_DB=$(CHECKS_BUILD)/cells/thinned.odb $(OPENROAD) tests/thin_database.tcl \
	    > $(CHECKS_BUILD)/cells/thin.log 2>&1 || { tail -5 $(CHECKS_BUILD)/cells/thin.log; exit 1; }
	@if CELLS_DB=$(CHECKS_BUILD)/cells/thinned.odb $(OPENROAD) scripts/count_cells.tcl \
	    > $(CHECKS_BUILD)/cells/thinned.log 2>&1; then \
	    echo "count_cells passed a database with half its cells"; exit 1; fi
	@grep -q '^FAIL placed-cells' $(CHECKS_BUILD)/cells/thinned.log || \
	    { echo "count_cells failed, but not on the count"; cat $(CHECKS_BUILD)/cells/thinned.log; exit 1; }
	@{ echo "count_cells on a database with every second cell removed failed as it must:"; \
	    grep -E '^(FIGURE|FAIL) ' $(CHECKS_BUILD)/cells/thinned.log; } | tee $(CHECKS_BUILD)/cells/selftest.txt
