# The compact's 110 MHz grade: timing rounds on the finished compact
# database at 9.091 ns, under the late-change rules
#   included by the Makefile after flow/compact/compact.mk

COMPACT_110 := build/lumihist_compact_110
COMPACT_110_PERIOD := 9.091
COMPACT_110_LOGS := $(COMPACT_110)/logs
COMPACT_110_LAST := $(COMPACT_110)/round1

.PHONY: compact-110 compact-110-reading compact-110-timing compact-110-cells compact-110-cells-selftest \
    check-clocks-compact-110 check-scan-compact-110 check-xprop-compact-110 check-cells-compact-110 \
    check-tm2-compact-110 check-hold-cells-compact-110 check-spare-reach-compact-110 compact-110-views

compact-110: $(COMPACT_110)/final.gds $(COMPACT_110)/design.json compact-110-reading compact-110-timing

define speed_stage
	@mkdir -p $(COMPACT_110_LOGS)
	@echo "compact 110 $(1): log in $(COMPACT_110_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(COMPACT_110_LOGS)/$(1).log 2>&1 || { tail -20 $(COMPACT_110_LOGS)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(COMPACT_110_LOGS)/$(1).seconds
endef

# Timing of a routed folder at 9.091 ns in both modes at both corners, by
# sign-off's Liberty and by the kit's, with the endpoints grouped by path.
# Both sets must be met, unless the third argument is "reading": the start
# is short by design, so only a report that cannot be read fails it.
define speed_timing
	@mkdir -p $(2)
	@for liberty in signoff kit; do for mode in $(GRADE_MODES); do for corner in $(GRADE_CORNERS); do \
	    log=$(2)/$$liberty/$${mode}_$$corner.log; mkdir -p $(2)/$$liberty; \
	    files=; [ $$liberty = signoff ] && { [ $$corner = slow ] && files="$(GRADE_LIBERTY_signoff_slow)" || \
	        files="$(GRADE_LIBERTY_signoff_fast)"; }; \
	    env $${files:+LIBERTY="$$files"} DATABASE=$(1) OUT_DIR=$(2)/$$liberty MODE=$$mode \
	        CORNER=$$corner PERIOD=$(COMPACT_110_PERIOD) SLACK_BAR=0.3 $(OPENROAD) eco/grade_read.tcl > $$log 2>&1 || \
	        { tail -5 $$log; exit 1; }; \
	done; done; done
	python3 eco/group_paths.py --period $(COMPACT_110_PERIOD) --decides signoff=$(2)/signoff --decides kit=$(2)/kit \
	    > $(2)/paths.txt.new || { [ "$(3)" = reading ] && ! grep '^FAIL' $(2)/paths.txt.new | \
	        grep -qv -e '^FAIL grade-check short of the bars' -e '^FAIL grade-check the grade needs a round'; } || \
	    { cat $(2)/paths.txt.new; exit 1; }
	@mv $(2)/paths.txt.new $(2)/paths.txt; cat $(2)/paths.txt
endef

# Reading of the compact's finished database at 9.091 ns, which the rounds
# start from
INPUTS_compact_110_reading := COMPACT_110_READING_INPUTS
COMPACT_110_READING_INPUTS := $(COMPACT_TIMING_INPUTS)
$(STAMPS)/compact_110_reading.sha256: $(COMPACT_110_READING_INPUTS)

$(COMPACT_110)/reading/paths.txt: $(STAMPS)/compact_110_reading.sha256
	$(call speed_timing,$(COMPACT),$(COMPACT_110)/reading,reading)

compact-110-reading: $(COMPACT_110)/reading/paths.txt

# Round 1: setup repaired by the kit's Liberty on the paths that the
# reading shows short or near it (the first afterglow cycle and res_ready),
# with the registers, the tree and the spares kept as they are
INPUTS_compact_110_round1 := COMPACT_110_ROUND1_INPUTS
COMPACT_110_ROUND1_INPUTS := $(COMPACT)/final.odb $(COMPACT)/final.spef eco/speed_round.tcl $(ECO_COMMON) \
    $(COMPACT_SETTINGS)
$(STAMPS)/compact_110_round1.sha256: $(COMPACT_110_ROUND1_INPUTS)

$(COMPACT_110)/round1/final.odb $(COMPACT_110)/round1/final.def $(COMPACT_110)/round1/final.v \
    $(COMPACT_110)/round1/final.spef &: $(STAMPS)/compact_110_round1.sha256
	@mkdir -p $(COMPACT_110)/round1
	$(call speed_stage,round1,env OUTLINE=compact ROUND=1 ROUND_INPUT=$(COMPACT) ROUND_DIR=$(COMPACT_110)/round1 \
	    $(OPENROAD) eco/speed_round.tcl)

$(COMPACT_110)/round1/final.gds: $(COMPACT_110)/round1/final.def flow/gds.py
	$(call speed_stage,round1_gds,klayout -zz -rd def_file=$< -rd gds_file=$@ -r flow/gds.py)

# Each round must meet 9.091 ns by both Liberty revisions
INPUTS_compact_110_round1_timing := COMPACT_110_ROUND1_TIMING_INPUTS
COMPACT_110_ROUND1_TIMING_INPUTS := $(COMPACT_110)/round1/final.odb $(COMPACT_110)/round1/final.spef eco/grade_read.tcl \
    eco/group_paths.py $(GRADE_LIBERTY_signoff_slow) $(GRADE_LIBERTY_signoff_fast) $(ECO_COMMON) $(ECO_REPORT_SDC)
$(STAMPS)/compact_110_round1_timing.sha256: $(COMPACT_110_ROUND1_TIMING_INPUTS)

$(COMPACT_110)/round1/timing/paths.txt: $(STAMPS)/compact_110_round1_timing.sha256
	$(call speed_timing,$(COMPACT_110)/round1,$(COMPACT_110)/round1/timing)

compact-110-timing: $(COMPACT_110_LAST)/timing/paths.txt

# The last round's database ships
$(COMPACT_110)/final.odb $(COMPACT_110)/final.def $(COMPACT_110)/final.v $(COMPACT_110)/final.spef \
    $(COMPACT_110)/final.gds &: $(COMPACT_110_LAST)/final.gds $(COMPACT_110_LAST)/final.odb \
    $(COMPACT_110_LAST)/timing/paths.txt
	for view in odb def v spef gds; do cp $(COMPACT_110_LAST)/final.$$view $(COMPACT_110)/final.$$view; done

$(COMPACT_110)/design.json: $(REPAIR)/design.json
	@mkdir -p $(COMPACT_110)
	jq --argjson period $(COMPACT_110_PERIOD) '$(GRADE_DESIGN_PERIOD)' $< > $@.new && mv $@.new $@

$(COMPACT_110)/layout.png: $(COMPACT_110)/final.def scripts/draw_layout.py
	$(call speed_stage,picture,env DEF=$(COMPACT_110)/final.def PNG=$@ klayout -zz -r scripts/draw_layout.py)

# Cells of all rounds against 4% of the compact's cells, against the
# compact's DEF, which fails on a moved or changed macro as well
compact-110-cells: $(COMPACT)/final.def $(COMPACT_110)/final.def
	python3 scripts/eco_cells.py --base $(COMPACT)/final.def --eco $(COMPACT_110)/final.def

# The comparison must fail on a copy of the 110 MHz DEF with one SRAM
# moved up by 10 um
compact-110-cells-selftest: $(COMPACT)/final.def $(COMPACT_110)/final.def scripts/eco_cells.py
	@mkdir -p build/checks/compact_110_cells
	@python3 -c 'import re, sys; print(re.sub(r"(- u_cmem_00\.u_macro \S+ \+ FIXED \( \d+) (\d+)", \
	    lambda m: f"{m[1]} {int(m[2]) + 10000}", sys.stdin.read(), count=1), end="")' \
	    < $(COMPACT_110)/final.def > build/checks/compact_110_cells/moved.def
	@grep -q '^ *- u_cmem_00.u_macro .* FIXED ( 447780 1419940 )' build/checks/compact_110_cells/moved.def || \
	    { echo "compact-110-cells-selftest: the SRAM was not moved"; exit 1; }
	@if python3 scripts/eco_cells.py --base $(COMPACT)/final.def --eco build/checks/compact_110_cells/moved.def \
	    > build/checks/compact_110_cells/moved.log 2>&1; then \
	    echo "eco_cells passed a database with a moved SRAM"; exit 1; fi
	@grep -q '^FAIL eco-cells macro u_cmem_00.u_macro changed' build/checks/compact_110_cells/moved.log || \
	    { echo "eco_cells failed, but not on the macro"; cat build/checks/compact_110_cells/moved.log; exit 1; }
	@echo "eco_cells on a database with a moved SRAM failed as it must:"; grep '^FAIL' build/checks/compact_110_cells/moved.log

# Own checks of the 110 MHz database, as on the other compact folders
check-clocks-compact-110: $(COMPACT_110)/final.odb $(COMPACT_110)/final.spef scripts/report_clocks.tcl
	$(call clock_report,clocks_compact_110,$(COMPACT_110)/final.odb,$(COMPACT_110)/final.spef,\
	    CORE_PERIOD=$(COMPACT_110_PERIOD) SPREAD_LIMIT=0.50)

check-scan-compact-110: $(COMPACT_110)/final.v
	@$(MAKE) --no-print-directory check-scan SCAN_DESIGN=$(COMPACT_110)/final.v \
	    SCAN_CHAINS=$(COMPACT_REPORTS)/scan_chains.txt

check-xprop-compact-110: $(COMPACT_110)/final.v $(REPAIR)/design.json
	@$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(COMPACT_110)/final.v XPROP_DESIGN=$(REPAIR)/design.json

check-cells-compact-110: $(COMPACT_110)/final.odb
	@$(MAKE) --no-print-directory check-cells CELLS_DB=$(COMPACT_110)/final.odb

check-tm2-compact-110: $(COMPACT_110)/final.gds
	@python3 scripts/tm2_spacing.py --top lumihist $(COMPACT_110)/final.gds

check-hold-cells-compact-110: $(COMPACT_110)/final.odb
	@$(MAKE) --no-print-directory check-hold-cells HOLD_DB=$(COMPACT_110)/final.odb

check-spare-reach-compact-110: $(COMPACT_110)/final.def
	@$(SPARE_REACH) $(COMPACT_110)/final.def

# Hand-off views at 9.091 ns, and the three compact abstracts compared
compact-110-views: compact-views $(COMPACT_110)/final.gds
	@$(MAKE) --no-print-directory -f flow/views.mk view-files VIEW_DB=$(COMPACT_110) CORE_PERIOD=$(COMPACT_110_PERIOD)
	@mkdir -p $(COMPACT_110)/views/compare
	@status=0; for other in $(COMPACT) $(COMPACT_104); do \
	    python3 scripts/compare_views.py lef $$other/views/lumihist.lef $(COMPACT_110)/views/lumihist.lef \
	        | tee $(COMPACT_110)/views/compare/lef_$$(basename $$other).txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	env THREADS=2 python3 scripts/compare_views.py timing --db $(COMPACT_110) --views $(COMPACT_110)/views \
	    | tee $(COMPACT_110)/views/compare/timing.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	grep -H 'create_clock.*core_clk' $(COMPACT_110)/views/lumihist_func.sdc; \
	exit $$status

COMPACT_110_CHECKS := compact-110-timing compact-110-cells compact-110-cells-selftest check-clocks-compact-110 \
    check-scan-compact-110 check-xprop-compact-110 check-cells-compact-110 check-tm2-compact-110 \
    check-hold-cells-compact-110 check-spare-reach-compact-110 compact-110-views
