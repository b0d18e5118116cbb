# Project checks beside sign-off, with the self-test of each
#   include scripts/checks.mk   (after the flow's variables)

BUILD ?= build/lumihist
ECO ?= build/lumihist_eco
REPORTS ?= $(BUILD)/reports
OPENROAD ?= openroad -no_init -exit
CHECKS_BUILD := build/checks

# The final netlist and database once the layout is finished, else the stitched and placed ones
SCAN_DESIGN ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/scanned.odb)
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
XPROP_NETLIST ?= $(BUILD)/synth.v
XPROP_DESIGN ?= design.json
CELLS_DB ?= $(firstword $(wildcard $(BUILD)/final.odb) $(BUILD)/placed.odb)
TM2_CHECK := python3 scripts/tm2_spacing.py --top lumihist
HOLD_DB ?= $(BUILD)/final.odb
# Half of the 1,507 hold cells in release 1.0's layout, rounded down
HOLD_CELLS_LIMIT ?= 753

.PHONY: checks checks-selftest check-scan check-scan-selftest check-xprop check-xprop-selftest \
    check-cells check-cells-selftest check-tm2 check-tm2-eco check-tm2-selftest check-tm2-selftest-ci \
    check-hold-cells check-hold-cells-selftest

checks: check-scan check-xprop check-cells
checks-selftest: check-scan-selftest check-xprop-selftest check-cells-selftest

check-scan:
	TMPDIR=/tmp python3 scripts/scan_shift_sim.py --netlist $(SCAN_DESIGN) --chains $(SCAN_CHAINS)

check-scan-selftest:
	TMPDIR=/tmp python3 scripts/scan_shift_sim.py --netlist $(SCAN_DESIGN) --chains $(SCAN_CHAINS) --break-chain

check-xprop:
	python3 scripts/xprop_sim.py --netlist $(XPROP_NETLIST) --design $(XPROP_DESIGN)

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

check-tm2:
	@$(TM2_CHECK) $(BUILD)/final.gds

check-tm2-eco:
	@$(TM2_CHECK) $(ECO)/final.gds

# Two pairs of TopMetal2 lines 4 um apart over 60 um must fail, one with a 6 um and a 2 um line.
# Two 6 um lines side by side for only 40 um must pass, and both must be counted.
# $(1) folder, $(2) the GDS to add the lines to, or none for a bare cell
define tm2_selftest
	@mkdir -p $(1)
	@for kind in wide-pair wide-narrow short-run; do \
	    python3 scripts/tm2_spacing.py --top lumihist --make-test-gds $(1)/$$kind.gds $$kind $(2) \
	        > $(1)/$$kind.log 2>&1 || { cat $(1)/$$kind.log; exit 1; }; \
	done
	@for kind in wide-pair wide-narrow; do \
	    if $(TM2_CHECK) $(1)/$$kind.gds > $(1)/$$kind.log 2>&1; then \
	        echo "tm2_spacing passed two lines 4 um apart ($$kind)"; cat $(1)/$$kind.log; exit 1; fi; \
	    grep -q '^FAIL tm2-spacing [0-9]* violations* of TM2\.bR' $(1)/$$kind.log && \
	        grep -q '^  TM2\.bR 4\.000 um apart over 60\.000 um' $(1)/$$kind.log || \
	        { echo "tm2_spacing failed on $$kind, but not on TM2.bR"; cat $(1)/$$kind.log; exit 1; }; \
	done
	@$(TM2_CHECK) $(1)/short-run.gds > $(1)/short-run.log 2>&1 || \
	    { echo "tm2_spacing failed two lines side by side for only 40 um"; cat $(1)/short-run.log; exit 1; }
	@grep -q '^FIGURE tm2_shapes 2$$' $(1)/short-run.log || \
	    { echo "tm2_spacing did not count the two added lines"; cat $(1)/short-run.log; exit 1; }
	@{ for kind in wide-pair wide-narrow short-run; do echo "tm2_spacing on $$kind:"; \
	    grep -E '^(FIGURE tm2_shapes|PASS|FAIL) |^  TM2' $(1)/$$kind.log; done; } | tee $(1)/selftest.txt
endef

check-tm2-selftest:
	$(call tm2_selftest,$(CHECKS_BUILD)/tm2,--base $(BUILD)/final.gds)

# The same cases in a bare cell, for CI where there is no GDS
check-tm2-selftest-ci:
	$(call tm2_selftest,$(CHECKS_BUILD)/tm2/ci,)

check-hold-cells:
	@HOLD_DB=$(HOLD_DB) HOLD_CELLS_LIMIT=$(HOLD_CELLS_LIMIT) $(OPENROAD) scripts/count_hold_cells.tcl 2>&1 | \
	    grep -E '^(FIGURE|PASS|FAIL) |^ '; \
	exit $${PIPESTATUS[0]}

# The count must fail on a copy of the database with hold cells added past the limit, and must
# pass that copy once the limit is raised to its count
check-hold-cells-selftest:
	@mkdir -p $(CHECKS_BUILD)/hold
	@HOLD_DB=$(HOLD_DB) PADDED_DB=$(CHECKS_BUILD)/hold/padded.odb HOLD_CELLS_LIMIT=$(HOLD_CELLS_LIMIT) \
	    $(OPENROAD) tests/add_hold_cells.tcl > $(CHECKS_BUILD)/hold/add.log 2>&1 || \
	    { tail -5 $(CHECKS_BUILD)/hold/add.log; exit 1; }
	@count=$$(sed -n 's/^ADDED .*, \([0-9]*\) hold cells in all$$/\1/p' $(CHECKS_BUILD)/hold/add.log); \
	test -n "$$count" || { echo "no count from tests/add_hold_cells.tcl"; tail -5 $(CHECKS_BUILD)/hold/add.log; exit 1; }; \
	if HOLD_DB=$(CHECKS_BUILD)/hold/padded.odb HOLD_CELLS_LIMIT=$(HOLD_CELLS_LIMIT) $(OPENROAD) \
	    scripts/count_hold_cells.tcl > $(CHECKS_BUILD)/hold/padded.log 2>&1; then \
	    echo "count_hold_cells passed $$count hold cells against $(HOLD_CELLS_LIMIT)"; exit 1; fi; \
	grep -q "^FAIL hold-cells $$count of at most $(HOLD_CELLS_LIMIT) " $(CHECKS_BUILD)/hold/padded.log || \
	    { echo "count_hold_cells failed, but not on $$count hold cells"; cat $(CHECKS_BUILD)/hold/padded.log; exit 1; }; \
	HOLD_DB=$(CHECKS_BUILD)/hold/padded.odb HOLD_CELLS_LIMIT=$$count $(OPENROAD) \
	    scripts/count_hold_cells.tcl > $(CHECKS_BUILD)/hold/raised.log 2>&1 || \
	    { echo "count_hold_cells failed $$count hold cells against a limit of $$count"; cat $(CHECKS_BUILD)/hold/raised.log; exit 1; }; \
	{ grep '^ADDED' $(CHECKS_BUILD)/hold/add.log; \
	  echo "count_hold_cells on that copy failed as it must, and passed with the limit at $$count:"; \
	  grep -hE '^(FIGURE|PASS|FAIL) |^ ' $(CHECKS_BUILD)/hold/padded.log $(CHECKS_BUILD)/hold/raised.log; } | \
	    tee $(CHECKS_BUILD)/hold/selftest.txt

# Antenna ratios by the kit's deck made stricter, on each GDS that a sign-off
# configuration reads (the 110 MHz and compact 104 MHz folders hold copies,
# compared byte for byte). The five runs go side by side.
ANTENNA_THREADS ?= 2
ANTENNA_BUILD := $(CHECKS_BUILD)/antenna
ANTENNA_CHECK := python3 scripts/antenna_strict.py --top lumihist --threads $(ANTENNA_THREADS)
ANTENNA_GDS := lumihist:build/lumihist/final.gds lumihist_spare:build/lumihist_spare/final.gds \
    lumihist_eco:build/lumihist_eco/final.gds lumihist_compact:build/lumihist_compact/final.gds \
    lumihist_compact_110:build/lumihist_compact_110/final.gds
ANTENNA_COPIES := build/lumihist_eco/final.gds:build/lumihist_110/final.gds \
    build/lumihist_compact/final.gds:build/lumihist_compact_104/final.gds

.PHONY: check-antenna check-antenna-selftest

check-antenna:
	@mkdir -p $(ANTENNA_BUILD)
	@status=0; for pair in $(ANTENNA_COPIES); do \
	    cmp -s $${pair%%:*} $${pair##*:} || { echo "FAIL antenna-strict $${pair##*:} is not a copy of $${pair%%:*}"; status=1; }; \
	done; \
	printf '%s\n' $(ANTENNA_GDS) | xargs -P 5 -I{} bash -c 'name={}; name=$${name%%:*}; gds={}; gds=$${gds#*:}; \
	    $(ANTENNA_CHECK) --gds $$gds --out $(ANTENNA_BUILD)/$$name > $(ANTENNA_BUILD)/$$name.txt 2>&1' || status=1; \
	for pair in $(ANTENNA_GDS); do echo "antenna_strict on $${pair#*:}:"; \
	    grep -E '^(FIGURE|PASS|FAIL) |^  Ant' $(ANTENNA_BUILD)/$${pair%%:*}.txt | head -12; done; \
	exit $$status

# A gate under a Metal2 plate at a ratio of 300 must fail without a diode and
# with a diode that only Metal3 joins, and must pass with one joined on Metal2
check-antenna-selftest:
	@mkdir -p $(ANTENNA_BUILD)/selftest
	@for kind in no-diode diode-metal2 diode-metal3; do \
	    python3 scripts/antenna_strict.py --make-test-gds $(ANTENNA_BUILD)/selftest/$$kind.gds $$kind || exit 1; \
	done
	@for kind in no-diode diode-metal3; do \
	    if $(ANTENNA_CHECK) --gds $(ANTENNA_BUILD)/selftest/$$kind.gds --out $(ANTENNA_BUILD)/selftest/$$kind \
	        > $(ANTENNA_BUILD)/selftest/$$kind.txt 2>&1; then \
	        echo "antenna_strict passed a ratio of 300 ($$kind)"; cat $(ANTENNA_BUILD)/selftest/$$kind.txt; exit 1; fi; \
	    grep -q '^  Ant\.b_Metal2 gate at (1\.00, 0\.00) um, ratio 301\.0$$' $(ANTENNA_BUILD)/selftest/$$kind.txt || \
	        { echo "antenna_strict failed on $$kind, but not on the Metal2 ratio"; cat $(ANTENNA_BUILD)/selftest/$$kind.txt; exit 1; }; \
	done
	@$(ANTENNA_CHECK) --gds $(ANTENNA_BUILD)/selftest/diode-metal2.gds --out $(ANTENNA_BUILD)/selftest/diode-metal2 \
	    > $(ANTENNA_BUILD)/selftest/diode-metal2.txt 2>&1 || \
	    { echo "antenna_strict failed a gate whose diode Metal2 joins"; cat $(ANTENNA_BUILD)/selftest/diode-metal2.txt; exit 1; }
	@{ for kind in no-diode diode-metal3 diode-metal2; do echo "antenna_strict on $$kind:"; \
	    grep -E '^(FIGURE antenna_gates|PASS|FAIL) |^  Ant' $(ANTENNA_BUILD)/selftest/$$kind.txt; done; } | \
	    tee $(ANTENNA_BUILD)/selftest/selftest.txt
