# Checks of the spare round and the metal round, with their self-tests
#   include scripts/spare_checks.mk   (after scripts/checks.mk)

SPARE_DEF ?= build/lumihist_spare/final.def
METAL_DEF ?= build/lumihist_metal/final.def
GRADE_DEF ?= build/lumihist_110/final.def
SPARE_MIX ?= eco/spare_cluster.txt
LAYERS_REFERENCE ?= build/lumihist_spare/final.gds
LAYERS_GDS ?=
PYTHON_EXE ?= python3
CHECKS_BUILD ?= build/checks
SPARE_REACH = python3 scripts/spare_reach.py --mix $(SPARE_MIX)
REACH_CI = $(CHECKS_BUILD)/spare_reach/ci
LAYERS_CI = $(CHECKS_BUILD)/layers/ci
SCAN_CI = $(CHECKS_BUILD)/scan/ci
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py

.PHONY: check-spare-reach check-spare-reach-metal check-spare-reach-110 check-spare-reach-selftest \
    check-spare-reach-selftest-ci check-layers check-layers-selftest check-layers-selftest-ci \
    check-scan-spare-selftest check-scan-spare-selftest-ci

check-spare-reach:
	@$(SPARE_REACH) $(SPARE_DEF)

# On a metal revision the reach and the free spares are recorded, and only a DEF that cannot be
# measured against the spare database fails
check-spare-reach-metal:
	@$(SPARE_REACH) $(METAL_DEF) --record --reference $(SPARE_DEF)

check-spare-reach-110:
	@$(SPARE_REACH) $(GRADE_DEF) --record --reference $(SPARE_DEF)

# Without the cluster that alone covers the most logic cells, or with one of its gates wired to
# logic, exactly those cells must fail
check-spare-reach-selftest:
	@mkdir -p $(CHECKS_BUILD)/spare_reach
	@$(SPARE_REACH) $(SPARE_DEF) --drop-cluster $(CHECKS_BUILD)/spare_reach/dropped.def \
	    --use-spare $(CHECKS_BUILD)/spare_reach/used.def > $(CHECKS_BUILD)/spare_reach/selftest.txt; \
	status=$$?; grep -vE '^FIGURE (spare_cells|free_spares )' $(CHECKS_BUILD)/spare_reach/selftest.txt; exit $$status

# A generated DEF with twelve clusters must pass, and fail without the cluster west00 or its flop
# and with a gate of west00 wired to logic. Recorded against the generated DEF, the used copy
# must pass with west00 incomplete, and a spare missing from the reference must fail.
check-spare-reach-selftest-ci:
	@mkdir -p $(REACH_CI)
	@python3 tests/make_spare_def.py --mix $(SPARE_MIX) $(REACH_CI)/spare.def
	@python3 tests/make_spare_def.py --mix $(SPARE_MIX) --drop-member flop $(REACH_CI)/incomplete.def
	@python3 tests/make_spare_def.py --mix $(SPARE_MIX) --use-spare nand2a $(REACH_CI)/used.def
	@$(SPARE_REACH) $(REACH_CI)/spare.def > $(REACH_CI)/spare.log || \
	    { echo "spare_reach failed the generated DEF"; cat $(REACH_CI)/spare.log; exit 1; }
	@$(SPARE_REACH) $(REACH_CI)/spare.def --drop-cluster $(REACH_CI)/dropped.def \
	    --use-spare $(REACH_CI)/used_gate.def > $(REACH_CI)/copies.log || \
	    { echo "spare_reach self-test failed"; cat $(REACH_CI)/copies.log; exit 1; }
	@grep -q '^PASS spare-reach self-test, cluster west00 dropped' $(REACH_CI)/copies.log && \
	    grep -q '^PASS spare-reach self-test, spare_west00_inv used, west00 incomplete' $(REACH_CI)/copies.log || \
	    { echo "spare_reach self-test changed another cluster than west00"; cat $(REACH_CI)/copies.log; exit 1; }
	@if $(SPARE_REACH) $(REACH_CI)/incomplete.def > $(REACH_CI)/incomplete.log; then \
	    echo "spare_reach passed a cluster without its flop"; exit 1; fi
	@grep -q '^FAIL spare-reach 1 incomplete spare clusters: west00 (no flop)$$' $(REACH_CI)/incomplete.log || \
	    { echo "spare_reach failed, but not on the incomplete cluster"; cat $(REACH_CI)/incomplete.log; exit 1; }
	@if $(SPARE_REACH) $(REACH_CI)/used.def > $(REACH_CI)/used.log; then \
	    echo "spare_reach passed a cluster with a used spare"; exit 1; fi
	@grep -q '^FAIL spare-reach 1 incomplete spare clusters: west00 (used nand2a)$$' $(REACH_CI)/used.log || \
	    { echo "spare_reach failed, but not on the used spare"; cat $(REACH_CI)/used.log; exit 1; }
	@$(SPARE_REACH) $(REACH_CI)/used.def --record --reference $(REACH_CI)/spare.def > $(REACH_CI)/record.log || \
	    { echo "spare_reach --record failed a used spare"; cat $(REACH_CI)/record.log; exit 1; }
	@grep -q '^INFO spare-reach 1 incomplete spare clusters: west00 (used nand2a)$$' $(REACH_CI)/record.log && \
	    grep -q '^FIGURE free_spares west00 12 of 13$$' $(REACH_CI)/record.log || \
	    { echo "spare_reach --record did not report west00 incomplete"; cat $(REACH_CI)/record.log; exit 1; }
	@if $(SPARE_REACH) $(REACH_CI)/spare.def --record --reference $(REACH_CI)/incomplete.def \
	    > $(REACH_CI)/unknown.log; then echo "spare_reach --record passed a spare missing from the reference"; exit 1; fi
	@grep -q '^FAIL spare-reach 1 spare cells of .* not in the reference' $(REACH_CI)/unknown.log || \
	    { echo "spare_reach failed, but not on the spare missing from the reference"; cat $(REACH_CI)/unknown.log; exit 1; }
	@{ grep -E '^(PASS|FAIL) ' $(REACH_CI)/spare.log; \
	    grep -E '^(Without|With|FAIL|PASS) ' $(REACH_CI)/copies.log; \
	    echo "Without the flop of west00:"; grep '^FAIL ' $(REACH_CI)/incomplete.log; \
	    echo "With nand2a of west00 used:"; grep -E '^(INFO|FAIL) ' $(REACH_CI)/used.log; \
	    echo "The same, recorded:"; grep -E '^(FIGURE free_spares_total|INFO|PASS) ' $(REACH_CI)/record.log; \
	    echo "Recorded against the DEF without the flop of west00:"; grep '^FAIL ' $(REACH_CI)/unknown.log; } | \
	    tee $(REACH_CI)/selftest.txt

check-layers:
	@test -n "$(LAYERS_GDS)" || { echo "FAIL gds-layers no LAYERS_GDS to compare with $(LAYERS_REFERENCE)"; exit 1; }
	@$(GDS_LAYERS) $(LAYERS_REFERENCE) $(LAYERS_GDS)

# The reference must match itself, and a copy with one standard cell moved 2 um must fail on base layers
define layers_selftest
	@mkdir -p $(2)
	@$(GDS_LAYERS) $(1) $(1) > $(2)/same.log || \
	    { echo "gds_layers failed a GDS against itself"; cat $(2)/same.log; exit 1; }
	@grep -q '^PASS gds-layers no layer differs$$' $(2)/same.log || \
	    { echo "gds_layers found differences in a GDS against itself"; cat $(2)/same.log; exit 1; }
	@$(PYTHON_EXE) tests/move_cell_gds.py $(1) $(2)/moved.gds > $(2)/move.log || { cat $(2)/move.log; exit 1; }
	@if $(GDS_LAYERS) $(1) $(2)/moved.gds > $(2)/moved.log; then \
	    echo "gds_layers passed a moved standard cell"; cat $(2)/moved.log; exit 1; fi
	@grep -q '^FAIL gds-layers .*differ: Activ.drawing 1/0, GatPoly.drawing 5/0' $(2)/moved.log || \
	    { echo "gds_layers failed, but not on Activ and GatPoly"; cat $(2)/moved.log; exit 1; }
endef

check-layers-selftest:
	$(call layers_selftest,$(LAYERS_REFERENCE),$(CHECKS_BUILD)/layers)
	@{ grep '^PASS' $(CHECKS_BUILD)/layers/same.log; cat $(CHECKS_BUILD)/layers/move.log; \
	    grep -E '^(FIGURE layers_differing|FAIL) |^  ' $(CHECKS_BUILD)/layers/moved.log; } | \
	    tee $(CHECKS_BUILD)/layers/selftest.txt

# Two generated GDS files differing in Metal2 and Via1 must pass, and a moved cell must fail
check-layers-selftest-ci:
	@mkdir -p $(LAYERS_CI)
	@$(PYTHON_EXE) tests/make_layers_gds.py $(LAYERS_CI)
	$(call layers_selftest,$(LAYERS_CI)/base.gds,$(LAYERS_CI))
	@$(GDS_LAYERS) $(LAYERS_CI)/base.gds $(LAYERS_CI)/rerouted.gds \
	    > $(LAYERS_CI)/rerouted.log || \
	    { echo "gds_layers failed a change of Metal2 and Via1"; cat $(LAYERS_CI)/rerouted.log; exit 1; }
	@grep -q '^PASS gds-layers only metal and via layers differ: Metal2.drawing 10/0, Via1.drawing 19/0$$' \
	    $(LAYERS_CI)/rerouted.log || \
	    { echo "gds_layers passed, but not on Metal2 and Via1 alone"; cat $(LAYERS_CI)/rerouted.log; exit 1; }
	@{ grep '^PASS' $(LAYERS_CI)/same.log $(LAYERS_CI)/rerouted.log; \
	    cat $(LAYERS_CI)/move.log; grep '^FAIL' $(LAYERS_CI)/moved.log; } | \
	    tee $(LAYERS_CI)/selftest.txt

check-scan-spare-selftest:
	@TMPDIR=/tmp python3 scripts/scan_shift_sim.py --netlist $(SCAN_DESIGN) --chains $(SCAN_CHAINS) --break-spare

# A generated netlist with two flops on each chain and one spare flop must pass and count the spare
check-scan-spare-selftest-ci:
	@mkdir -p $(SCAN_CI)
	@python3 tests/make_scan_case.py $(SCAN_CI)
	@TMPDIR=/tmp python3 scripts/scan_shift_sim.py --netlist $(SCAN_CI)/spare_scan.v \
	    --chains $(SCAN_CI)/spare_scan_chains.txt --build $(SCAN_CI) \
	    > $(SCAN_CI)/check.log || \
	    { echo "scan_shift_sim failed the generated netlist"; grep -v '^PASS chain' $(SCAN_CI)/check.log; exit 1; }
	@grep -q '^FIGURE spare_flops_off_chain 1$$' $(SCAN_CI)/check.log || \
	    { echo "scan_shift_sim did not count the spare flop"; grep -v '^PASS chain' $(SCAN_CI)/check.log; exit 1; }
	@TMPDIR=/tmp python3 scripts/scan_shift_sim.py --netlist $(SCAN_CI)/spare_scan.v \
	    --chains $(SCAN_CI)/spare_scan_chains.txt --build $(SCAN_CI) --break-spare \
	    > $(SCAN_CI)/spare.log || { cat $(SCAN_CI)/spare.log; exit 1; }
	@grep -q '^FAIL scan-order 1 scan flops on no chain: counter00_flop$$' $(SCAN_CI)/spare.log && \
	    grep -q '^FAIL scan-order 1 spare flops on no chain with SCE not tied low: spare_counter00_flop$$' \
	        $(SCAN_CI)/spare.log || \
	    { echo "scan_shift_sim self-test did not fail on both spare cases"; cat $(SCAN_CI)/spare.log; exit 1; }
	@{ grep -E '^(FIGURE|PASS scan)' $(SCAN_CI)/check.log; cat $(SCAN_CI)/spare.log; } | \
	    tee $(SCAN_CI)/selftest.txt
