# Timing ECO rounds on the routed base database, for the 104 MHz database
#   included by the Makefile after the base flow's variables

ECO ?= build/lumihist_eco
ECO_ROUNDS := 1
ECO_LAST := $(ECO)/round$(lastword $(ECO_ROUNDS))
ECO_COMMON := eco/settings.tcl flow/corner_spef.tcl eco/open.tcl eco/close.tcl flow/settings.tcl $(SDC)
ECO_MODES := func shift
ECO_CORNERS := slow fast

.PHONY: eco eco-timing eco-cells eco-cells-selftest

eco: $(ECO)/final.gds eco-timing

# Round 1 starts from the base, each later round from the round before
ECO_INPUTS_1 := $(BUILD)/final.odb $(BUILD)/final.spef eco/round1.tcl $(ECO_COMMON)
ECO_INPUTS_2 := $(ECO)/round1/final.odb $(ECO)/round1/final.spef eco/round2.tcl $(ECO_COMMON)
ECO_INPUTS_3 := $(ECO)/round2/final.odb $(ECO)/round2/final.spef eco/round3.tcl $(ECO_COMMON)

define eco_round
INPUTS_eco_round$(1) := ECO_INPUTS_$(1)
$(STAMPS)/eco_round$(1).sha256: $$(ECO_INPUTS_$(1))

$(ECO)/round$(1)/final.odb $(ECO)/round$(1)/final.def $(ECO)/round$(1)/final.v $(ECO)/round$(1)/final.spef &: $(STAMPS)/eco_round$(1).sha256
	$$(call run_stage,eco_round$(1),$(OPENROAD) eco/round$(1).tcl)

INPUTS_eco_timing$(1) := ECO_TIMING_INPUTS_$(1)
ECO_TIMING_INPUTS_$(1) := $(ECO)/round$(1)/final.odb $(ECO)/round$(1)/final.spef eco/report.tcl $(ECO_COMMON)
$(STAMPS)/eco_timing$(1).sha256: $$(ECO_TIMING_INPUTS_$(1))

# Timing of the round at both corners in both modes, one session each
$(ECO)/round$(1)/timing.txt: $(STAMPS)/eco_timing$(1).sha256
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    env ROUND_DIR=$(ECO)/round$(1) MODE=$$$$mode CORNER=$$$$corner $(OPENROAD) eco/report.tcl \
	        > $(ECO)/round$(1)/timing_$$$${mode}_$$$${corner}.log 2>&1 || { tail -5 $(ECO)/round$(1)/timing_$$$${mode}_$$$${corner}.log; exit 1; }; \
	done; done
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    echo "$$$$mode $$$$corner"; sed 's/^/    /' $(ECO)/round$(1)/timing_$$$${mode}_$$$${corner}.txt; \
	done; done > $$@
	@cat $$@
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

eco-timing: $(foreach round,$(ECO_ROUNDS),$(ECO)/round$(round)/timing.txt)

# The last round is the 104 MHz database
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: $(ECO_LAST)/final.odb $(ECO_LAST)/final.def $(ECO_LAST)/final.v $(ECO_LAST)/final.spef
	for view in odb def v spef; do cp $(ECO_LAST)/final.$$view $(ECO)/final.$$view; done

$(ECO)/final.gds: $(ECO)/final.def flow/gds.py
	$(call run_stage,eco_gds,klayout -zz -rd def_file=$(ECO)/final.def -rd gds_file=$@ -r flow/gds.py)

$(ECO)/layout.png: $(ECO)/final.def scripts/draw_layout.py
	$(call run_stage,eco_picture,env DEF=$(ECO)/final.def PNG=$@ klayout -zz -r scripts/draw_layout.py)

# Cells touched by all rounds together, against 4% of the base's cells
eco-cells: $(BUILD)/final.def $(ECO)/final.def
	python3 scripts/eco_cells.py --base $(BUILD)/final.def --eco $(ECO)/final.def

# The count must fail on a copy of the base whose first 1,400 two-drive
# buffers were given four-drive ones
eco-cells-selftest: $(BUILD)/final.def scripts/eco_cells.py
	@mkdir -p build/checks/eco_cells
	@awk '/ sg13g2_buf_2 \+ / && swapped < 1400 { sub(/ sg13g2_buf_2 /, " sg13g2_buf_4 "); swapped++ } { print }' \
	    $(BUILD)/final.def > build/checks/eco_cells/resized.def
	@if python3 scripts/eco_cells.py --base $(BUILD)/final.def --eco build/checks/eco_cells/resized.def \
	    > build/checks/eco_cells/resized.log 2>&1; then \
	    echo "eco_cells passed a database with 1,400 resized cells"; exit 1; fi
	@grep -q '^FAIL eco-cells 1400 cells added, resized or moved' build/checks/eco_cells/resized.log || \
	    { echo "eco_cells failed, but not on the count"; cat build/checks/eco_cells/resized.log; exit 1; }
	@echo "eco_cells on a database with 1,400 resized cells failed as it must:"; grep '^FAIL' build/checks/eco_cells/resized.log
