# The function's copy with every patch, and the rounds on the routed base
# database: spare cells, then the 104 MHz and 110 MHz timing rounds. The
# functional round of release 1.2 and the metal round of release 1.3 stay
# below as they ran on release 1.1's base, outside make signoff.
#   included by the Makefile after the base flow's variables

ECO ?= build/lumihist_eco
ECO_COMMON := eco/settings.tcl flow/corner_spef.tcl eco/open.tcl eco/close.tcl flow/sram_diodes.tcl flow/settings.tcl $(FLOW_SDC)
# Reports that time the shift mode as well
ECO_REPORT_SDC := constraints/lumihist_shift.sdc

# Liberty that sign-off reads, for the rounds' timing beside the kit's
GRADE_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist
GRADE_LIBERTY_signoff_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(GRADE_SRAM_LIB)_slow_1p08V_125C.lib
GRADE_LIBERTY_signoff_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(GRADE_SRAM_LIB)_fast_1p32V_m55C.lib
ECO_MODES := func shift
ECO_CORNERS := slow fast

# Patched copy of the sources. The frozen RTL, model and bench stay as they
# are, and the patch applies to a copy under the build folder.
MASK ?= build/lumihist_mask
SPARE ?= build/lumihist_spare
METAL ?= build/lumihist_metal
MASK_SRC := $(MASK)/src
MASK_PATCH := eco/mask.patch
MASK_COPIED := design.json $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*.sv tests/*.mk tests/*.tcl tests/cases/*)
MASK_RENAMED := config_event=u_registers.commit_in_flight
MASK_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: repair-src mask-src mask mask-timing mask-cells mask-cells-selftest mask-paths

# Copy of the sources with the patches of releases 1.2 and 1.3 and the
# function repairs with their tests, which the base and the compact build
repair-src: $(REPAIR)/design.json

INPUTS_repair_src := REPAIR_SRC_INPUTS
REPAIR_SRC_INPUTS := $(MASK_COPIED) $(REPAIR_PATCHES)
$(STAMPS)/repair_src.sha256: $(REPAIR_SRC_INPUTS)

$(REPAIR_SRC)/design.json $(RTL_FILES) &: $(STAMPS)/repair_src.sha256
	rm -rf $(REPAIR_SRC) && mkdir -p $(REPAIR_SRC)
	cp --parents $(MASK_COPIED) $(REPAIR_SRC)/
	for patch in $(REPAIR_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(REPAIR_SRC) < $$patch || exit 1; done

$(REPAIR)/design.json: $(REPAIR_SRC)/design.json
	jq --arg prefix $(REPAIR_SRC)/ '$(MASK_DESIGN_PATHS)' $< > $@.new && mv $@.new $@

# The repairs' tests on release 2.1's function, the copy with the two earlier
# patches alone: each of the three runs that holds one must fail there with
# its own message. Sign-off runs them on the repaired copy, where they pass.
# The copy's REVISION is release 2.1's, so its reference value goes back to
# 0x00000103, and a run fails on the faults rather than on that read.
REPAIR_SELFTEST := build/tests/repair_selftest
REPAIR_SELFTEST_MODELS := $(abspath tests/cell_models.sv) \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: repair-tests-selftest

$(REPAIR_SELFTEST)/src/design.json: $(METAL)/src/design.json eco/repair_tests.patch
	rm -rf $(REPAIR_SELFTEST)/src && mkdir -p $(REPAIR_SELFTEST) && cp -r $(METAL)/src $(REPAIR_SELFTEST)/src
	patch -p1 -s --no-backup-if-mismatch -d $(REPAIR_SELFTEST)/src < eco/repair_tests.patch
	sed -i "s/REVISION_VALUE = 32'h0000_0300;/REVISION_VALUE = 32'h0000_0103;/" $(REPAIR_SELFTEST)/src/tb/lumihist_reference.sv
	grep -q "REVISION_VALUE = 32'h0000_0103;" $(REPAIR_SELFTEST)/src/tb/lumihist_reference.sv

$(REPAIR_SELFTEST)/obj/bench: $(REPAIR_SELFTEST)/src/design.json $(REPAIR_SELFTEST_MODELS)
	cd $(REPAIR_SELFTEST)/src && $(TEST_VERILATOR) --top-module lumihist_tb -Mdir ../obj -o bench \
	    $(REPAIR_SELFTEST_MODELS) $$(jq -r '.files[]' design.json | tr '\n' ' ') tb/sram_1024x64_model.sv \
	    $$(jq -r '.bench.files[]' design.json | tr '\n' ' ') > ../build.log 2>&1 || { tail -20 ../build.log; exit 1; }

repair-tests-selftest: $(REPAIR_SELFTEST)/obj/bench
	@status=0; while IFS=: read -r test seed message; do \
	    log=$(REPAIR_SELFTEST)/$$test.log; \
	    ( cd $(REPAIR_SELFTEST)/src && timeout 120 ../obj/bench +test=$$test +seed=$$seed +period_ns=10 ) > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log; then echo "FAIL $$test passed on release 2.1's function"; status=1; \
	    elif ! grep -q "^BENCH FAIL.*$$message" $$log; then \
	        echo "FAIL $$test did not fail on '$$message'"; grep -m2 'BENCH' $$log; status=1; \
	    else echo "failed as it must on release 2.1's function: $$(grep -m1 '^BENCH FAIL' $$log)"; fi; \
	done <<< "$$(printf '%s\n' backpressure:9:'a stream starts before the section has ended' \
	    sections:3:'without STREAM_OVERRUN' resets:11:'no stream header within 5 us')"; \
	exit $$status

mask-src: $(MASK)/design.json
mask: $(MASK)/final.gds mask-timing mask-paths

INPUTS_mask_src := MASK_SRC_INPUTS
MASK_SRC_INPUTS := $(MASK_COPIED) $(MASK_PATCH)
$(STAMPS)/mask_src.sha256: $(MASK_SRC_INPUTS)

$(MASK_SRC)/design.json: $(STAMPS)/mask_src.sha256
	rm -rf $(MASK_SRC) && mkdir -p $(MASK_SRC)
	cp --parents $(MASK_COPIED) $(MASK_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(MASK_SRC) < $(MASK_PATCH)

# The patched design file names its sources inside the copy
MASK_DESIGN_PATHS := .files |= map($$prefix + .) | .bench.files |= map($$prefix + .) | .bench.data |= map($$prefix + .) | .model = $$prefix + .model

$(MASK)/design.json: $(MASK_SRC)/design.json
	jq --arg prefix $(MASK_SRC)/ '$(MASK_DESIGN_PATHS)' $< > $@.new && mv $@.new $@

# Synthesis of the copy with the frozen script
INPUTS_mask_synth := MASK_SYNTH_INPUTS
MASK_SYNTH_INPUTS := $(SYNTH_INPUTS) $(MASK_PATCH) eco/mask_synth.tcl
$(STAMPS)/mask_synth.sha256: $(MASK_SYNTH_INPUTS)

$(MASK)/synth.v: $(STAMPS)/mask_synth.sha256 $(MASK)/design.json
	$(call run_stage,mask_synth,env MASK_BUILD=$(MASK) \
	    RTL_FILES="$$(jq -r '.files[]' $(MASK)/design.json | tr '\n' ' ')" $(YOSYS) -c eco/mask_synth.tcl)

# Patch script from the routed base netlist and the patched synthesis
INPUTS_mask_patch := MASK_PATCH_INPUTS
MASK_PATCH_INPUTS := $(BUILD)/final.v $(MASK)/synth.v eco/mask_patch.py
$(STAMPS)/mask_patch.sha256: $(MASK_PATCH_INPUTS)

$(MASK)/patch.tcl: $(STAMPS)/mask_patch.sha256
	$(call run_stage,mask_patch,python3 eco/mask_patch.py --layout $(BUILD)/final.v --patched $(MASK)/synth.v \
	    --liberty $(MASK_LIBERTY) --renamed $(MASK_RENAMED) --tcl $@)

# The functional round on the routed base database
INPUTS_mask_round := MASK_ROUND_INPUTS
MASK_ROUND_INPUTS := $(BUILD)/final.odb $(BUILD)/final.spef $(MASK)/patch.tcl eco/mask_round.tcl $(ECO_COMMON)
$(STAMPS)/mask_round.sha256: $(MASK_ROUND_INPUTS)

$(MASK)/round/final.odb $(MASK)/round/final.def $(MASK)/round/final.v $(MASK)/round/final.spef &: $(STAMPS)/mask_round.sha256
	$(call run_stage,mask_round,$(OPENROAD) eco/mask_round.tcl)

$(MASK)/final.odb $(MASK)/final.def $(MASK)/final.v $(MASK)/final.spef &: $(MASK)/round/final.odb $(MASK)/round/final.def $(MASK)/round/final.v $(MASK)/round/final.spef
	for view in odb def v spef; do cp $(MASK)/round/final.$$view $(MASK)/final.$$view; done

$(MASK)/final.gds: $(MASK)/final.def flow/gds.py
	$(call run_stage,mask_gds,klayout -zz -rd def_file=$(MASK)/final.def -rd gds_file=$@ -r flow/gds.py)

$(MASK)/layout.png: $(MASK)/final.def scripts/draw_layout.py
	$(call run_stage,mask_picture,env DEF=$(MASK)/final.def PNG=$@ klayout -zz -r scripts/draw_layout.py)

# Timing of the functional round at 10 ns, both corners and modes
INPUTS_mask_timing := MASK_TIMING_INPUTS
MASK_TIMING_INPUTS := $(MASK)/round/final.odb $(MASK)/round/final.spef eco/report.tcl $(ECO_COMMON) $(ECO_REPORT_SDC)
$(STAMPS)/mask_timing.sha256: $(MASK_TIMING_INPUTS)

$(MASK)/round/timing.txt: $(STAMPS)/mask_timing.sha256
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    env ROUND_DIR=$(MASK)/round ECO_PERIOD=10.0 MODE=$$mode CORNER=$$corner $(OPENROAD) eco/report.tcl \
	        > $(MASK)/round/timing_$${mode}_$${corner}.log 2>&1 || { tail -5 $(MASK)/round/timing_$${mode}_$${corner}.log; exit 1; }; \
	done; done
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    echo "$$mode $$corner"; sed 's/^/    /' $(MASK)/round/timing_$${mode}_$${corner}.txt; \
	done; done > $@
	@cat $@

mask-timing: $(MASK)/round/timing.txt

# Cells of the functional round against 1% of the base's cells each, with
# the removed ones held to the round's own list of dead gates
mask-cells: $(BUILD)/final.def $(MASK)/final.def
	python3 scripts/eco_cells.py --base $(BUILD)/final.def --eco $(MASK)/final.def --share 0.01 --each \
	    --removable $(MASK)/round/cells.txt


.PHONY: eco eco-timing eco-cells eco-cells-selftest

eco: $(ECO)/final.gds eco-timing

# The 104 and 110 MHz databases are one timing round on the spare database
# at 9.091 ns, under the late-change rules: cells are resized, buffered or
# moved with the registers, the tree and the spares kept, and only their
# nets are routed again. The round must meet 9.091 ns by both Liberty
# revisions, so it meets 9.615 ns as well. eco/round1.tcl, which only
# timed a database and stopped where it was short, ran on release 1.1's
# layout and is kept for that.
INPUTS_eco_round1 := ECO_INPUTS_1
ECO_INPUTS_1 := $(SPARE)/final.odb $(SPARE)/final.spef eco/speed_round.tcl $(ECO_COMMON)
$(STAMPS)/eco_round1.sha256: $(ECO_INPUTS_1)

$(ECO)/round1/final.odb $(ECO)/round1/final.def $(ECO)/round1/final.v $(ECO)/round1/final.spef &: \
    $(STAMPS)/eco_round1.sha256
	@mkdir -p $(ECO)/round1
	$(call run_stage,eco_round1,env ROUND=1 ROUND_INPUT=$(SPARE) ROUND_DIR=$(ECO)/round1 $(OPENROAD) eco/speed_round.tcl)

$(ECO)/round1/final.gds: $(ECO)/round1/final.def flow/gds.py
	$(call run_stage,eco_round1_gds,klayout -zz -rd def_file=$< -rd gds_file=$@ -r flow/gds.py)

INPUTS_eco_round1_timing := ECO_ROUND1_TIMING_INPUTS
ECO_ROUND1_TIMING_INPUTS := $(ECO)/round1/final.odb $(ECO)/round1/final.spef eco/grade_read.tcl eco/group_paths.py \
    $(GRADE_LIBERTY_signoff_slow) $(GRADE_LIBERTY_signoff_fast) $(ECO_COMMON) $(ECO_REPORT_SDC)
$(STAMPS)/eco_round1_timing.sha256: $(ECO_ROUND1_TIMING_INPUTS)

$(ECO)/round1/timing/paths.txt: $(STAMPS)/eco_round1_timing.sha256
	$(call speed_timing,$(ECO)/round1,$(ECO)/round1/timing)

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO)/final.gds &: $(ECO)/round1/timing/paths.txt \
    $(ECO)/round1/final.gds
	for view in odb def v spef gds; do cp $(ECO)/round1/final.$$view $(ECO)/final.$$view; done

$(ECO)/layout.png: $(ECO)/final.def scripts/draw_layout.py
	$(call run_stage,eco_picture,env DEF=$(ECO)/final.def PNG=$@ klayout -zz -r scripts/draw_layout.py)

INPUTS_eco_timing := ECO_TIMING_INPUTS
ECO_TIMING_INPUTS := $(ECO)/final.odb $(ECO)/final.spef eco/report.tcl $(ECO_COMMON) $(ECO_REPORT_SDC)
$(STAMPS)/eco_timing.sha256: $(ECO_TIMING_INPUTS)

# Timing at 9.615 ns at both corners in both modes, one session each
$(ECO)/timing.txt: $(STAMPS)/eco_timing.sha256
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    env ROUND_DIR=$(ECO) MODE=$$mode CORNER=$$corner $(OPENROAD) eco/report.tcl \
	        > $(ECO)/timing_$${mode}_$${corner}.log 2>&1 || { tail -5 $(ECO)/timing_$${mode}_$${corner}.log; exit 1; }; \
	done; done
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    echo "$$mode $$corner"; sed 's/^/    /' $(ECO)/timing_$${mode}_$${corner}.txt; \
	done; done > $@
	@cat $@

eco-timing: $(ECO)/timing.txt

# Cells touched by all rounds together, spare cells included, against 4% of
# the base's cells. Removed cells count too.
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
	@grep -q '^FAIL eco-cells 1400 cells added, removed, resized or moved' build/checks/eco_cells/resized.log || \
	    { echo "eco_cells failed, but not on the count"; cat build/checks/eco_cells/resized.log; exit 1; }
	@echo "eco_cells on a database with 1,400 resized cells failed as it must:"; grep '^FAIL' build/checks/eco_cells/resized.log

# Worst paths through the new cells of the functional round, at both corners
$(MASK)/round/new_paths.txt: $(MASK)/round/final.odb $(MASK)/round/final.spef eco/mask_paths.tcl $(ECO_COMMON)
	@for corner in $(ECO_CORNERS); do \
	    env ROUND_DIR=$(MASK)/round CORNER=$$corner $(OPENROAD) eco/mask_paths.tcl \
	        > $(MASK)/round/new_paths_$$corner.log 2>&1 || { tail -5 $(MASK)/round/new_paths_$$corner.log; exit 1; }; \
	done
	@cat $(MASK)/round/new_paths_slow.txt $(MASK)/round/new_paths_fast.txt > $@

mask-paths: $(MASK)/round/new_paths.txt

# The count must fail on a copy of the functional round's database from
# which one more base cell, listed nowhere as dead, was taken out
mask-cells-selftest: $(BUILD)/final.def $(MASK)/final.def tests/drop_component.py scripts/eco_cells.py
	@mkdir -p build/checks/mask_cells
	@python3 tests/drop_component.py $(MASK)/final.def build/checks/mask_cells/dropped.def sg13g2_nand2_1 \
	    > build/checks/mask_cells/dropped.txt
	@if python3 scripts/eco_cells.py --base $(BUILD)/final.def --eco build/checks/mask_cells/dropped.def --share 0.01 \
	    --each --removable $(MASK)/round/cells.txt > build/checks/mask_cells/dropped.log 2>&1; then \
	    echo "eco_cells passed a database with an unlisted cell removed"; exit 1; fi
	@grep -q "^FAIL eco-cells 1 base cells removed that no round lists as dead, such as $$(cat build/checks/mask_cells/dropped.txt)" \
	    build/checks/mask_cells/dropped.log || \
	    { echo "eco_cells failed, but not on the removed cell"; cat build/checks/mask_cells/dropped.log; exit 1; }
	@echo "eco_cells on a database with $$(cat build/checks/mask_cells/dropped.txt) taken out failed as it must:"; \
	    grep '^FAIL' build/checks/mask_cells/dropped.log


# Spare round: spare clusters in the base layers of the routed base
# database, function unchanged
SPARE_SITE_REACH := 235

.PHONY: spare spare-timing

spare: $(SPARE)/final.gds spare-timing

INPUTS_spare_sites := SPARE_SITES_INPUTS
SPARE_SITES_INPUTS := $(BUILD)/final.def eco/spare_sites.py
$(STAMPS)/spare_sites.sha256: $(SPARE_SITES_INPUTS)

$(SPARE)/sites.tcl: $(STAMPS)/spare_sites.sha256
	@mkdir -p $(SPARE)
	$(call run_stage,spare_sites,python3 eco/spare_sites.py --def $(BUILD)/final.def --reach $(SPARE_SITE_REACH) --tcl $@)

INPUTS_spare_round := SPARE_ROUND_INPUTS
SPARE_ROUND_INPUTS := $(BUILD)/final.odb $(BUILD)/final.spef $(REPORTS)/scan_chains.txt $(SPARE)/sites.tcl \
    eco/spare_round.tcl eco/spare_cluster.txt $(ECO_COMMON)
$(STAMPS)/spare_round.sha256: $(SPARE_ROUND_INPUTS)

$(SPARE)/round/final.odb $(SPARE)/round/final.def $(SPARE)/round/final.v $(SPARE)/round/final.spef &: $(STAMPS)/spare_round.sha256
	$(call run_stage,spare_round,$(OPENROAD) eco/spare_round.tcl)

$(SPARE)/final.odb $(SPARE)/final.def $(SPARE)/final.v $(SPARE)/final.spef &: $(SPARE)/round/final.odb $(SPARE)/round/final.def $(SPARE)/round/final.v $(SPARE)/round/final.spef
	for view in odb def v spef; do cp $(SPARE)/round/final.$$view $(SPARE)/final.$$view; done

$(SPARE)/final.gds: $(SPARE)/final.def flow/gds.py
	$(call run_stage,spare_gds,klayout -zz -rd def_file=$(SPARE)/final.def -rd gds_file=$@ -r flow/gds.py)

$(SPARE)/layout.png: $(SPARE)/final.def scripts/draw_layout.py
	$(call run_stage,spare_picture,env DEF=$(SPARE)/final.def PNG=$@ klayout -zz -r scripts/draw_layout.py)

INPUTS_spare_timing := SPARE_TIMING_INPUTS
SPARE_TIMING_INPUTS := $(SPARE)/round/final.odb $(SPARE)/round/final.spef eco/report.tcl $(ECO_COMMON) $(ECO_REPORT_SDC)
$(STAMPS)/spare_timing.sha256: $(SPARE_TIMING_INPUTS)

$(SPARE)/round/timing.txt: $(STAMPS)/spare_timing.sha256
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    env ROUND_DIR=$(SPARE)/round ECO_PERIOD=10.0 MODE=$$mode CORNER=$$corner $(OPENROAD) eco/report.tcl \
	        > $(SPARE)/round/timing_$${mode}_$${corner}.log 2>&1 || { tail -5 $(SPARE)/round/timing_$${mode}_$${corner}.log; exit 1; }; \
	done; done
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    echo "$$mode $$corner"; sed 's/^/    /' $(SPARE)/round/timing_$${mode}_$${corner}.txt; \
	done; done > $@
	@cat $@

spare-timing: $(SPARE)/round/timing.txt


# Metal-only round of release 1.3: REVISION built from spare cells, with
# only wires, vias and cell connections changed
METAL_SRC := $(METAL)/src
REVISION_PATCH := eco/revision.patch

.PHONY: metal-src metal metal-timing

metal-src: $(METAL)/design.json
metal: $(METAL)/final.gds metal-timing

# Copy of the sources with release 1.2's patch and then REVISION's
INPUTS_metal_src := METAL_SRC_INPUTS
METAL_SRC_INPUTS := $(MASK_COPIED) $(MASK_PATCH) $(REVISION_PATCH)
$(STAMPS)/metal_src.sha256: $(METAL_SRC_INPUTS)

$(METAL_SRC)/design.json: $(STAMPS)/metal_src.sha256
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp --parents $(MASK_COPIED) $(METAL_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $(MASK_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $(REVISION_PATCH)

$(METAL)/design.json: $(METAL_SRC)/design.json
	jq --arg prefix $(METAL_SRC)/ '$(MASK_DESIGN_PATHS)' $< > $@.new && mv $@.new $@

INPUTS_metal_synth := METAL_SYNTH_INPUTS
METAL_SYNTH_INPUTS := $(SYNTH_INPUTS) $(MASK_PATCH) $(REVISION_PATCH) eco/mask_synth.tcl
$(STAMPS)/metal_synth.sha256: $(METAL_SYNTH_INPUTS)

$(METAL)/synth.v: $(STAMPS)/metal_synth.sha256 $(METAL)/design.json
	$(call run_stage,metal_synth,env MASK_BUILD=$(METAL) \
	    RTL_FILES="$$(jq -r '.files[]' $(METAL)/design.json | tr '\n' ' ')" $(YOSYS) -c eco/mask_synth.tcl)

INPUTS_metal_round := METAL_ROUND_INPUTS
METAL_ROUND_INPUTS := $(SPARE)/final.odb $(SPARE)/final.spef $(SPARE)/round/scan_chains.txt eco/metal_round.tcl $(ECO_COMMON)
$(STAMPS)/metal_round.sha256: $(METAL_ROUND_INPUTS)

$(METAL)/round/final.odb $(METAL)/round/final.def $(METAL)/round/final.v $(METAL)/round/final.spef &: $(STAMPS)/metal_round.sha256
	$(call run_stage,metal_round,$(OPENROAD) eco/metal_round.tcl)

$(METAL)/final.odb $(METAL)/final.def $(METAL)/final.v $(METAL)/final.spef &: $(METAL)/round/final.odb $(METAL)/round/final.def $(METAL)/round/final.v $(METAL)/round/final.spef
	for view in odb def v spef; do cp $(METAL)/round/final.$$view $(METAL)/final.$$view; done

$(METAL)/final.gds: $(METAL)/final.def flow/gds.py
	$(call run_stage,metal_gds,klayout -zz -rd def_file=$(METAL)/final.def -rd gds_file=$@ -r flow/gds.py)

$(METAL)/layout.png: $(METAL)/final.def scripts/draw_layout.py
	$(call run_stage,metal_picture,env DEF=$(METAL)/final.def PNG=$@ klayout -zz -r scripts/draw_layout.py)

INPUTS_metal_timing := METAL_TIMING_INPUTS
METAL_TIMING_INPUTS := $(METAL)/round/final.odb $(METAL)/round/final.spef eco/report.tcl $(ECO_COMMON) $(ECO_REPORT_SDC)
$(STAMPS)/metal_timing.sha256: $(METAL_TIMING_INPUTS)

$(METAL)/round/timing.txt: $(STAMPS)/metal_timing.sha256
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    env ROUND_DIR=$(METAL)/round ECO_PERIOD=10.0 MODE=$$mode CORNER=$$corner $(OPENROAD) eco/report.tcl \
	        > $(METAL)/round/timing_$${mode}_$${corner}.log 2>&1 || { tail -5 $(METAL)/round/timing_$${mode}_$${corner}.log; exit 1; }; \
	done; done
	@for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    echo "$$mode $$corner"; sed 's/^/    /' $(METAL)/round/timing_$${mode}_$${corner}.txt; \
	done; done > $@
	@cat $@

metal-timing: $(METAL)/round/timing.txt


# The 110 MHz grade is the timing round's database, timed again at the
# grade's period in both modes at both corners, with the Liberty that
# sign-off reads, which decides, and with the kit's newer one, kept as a
# record.
GRADE ?= build/lumihist_110
GRADE_MODES := func shift
GRADE_CORNERS := slow fast
.PHONY: grade grade-timing eco-cells-110

grade: $(GRADE)/final.gds $(GRADE)/design.json grade-timing

GRADE_DESIGN_PERIOD := if .clocks[0].port != "core_clk" then error("core_clk is not the first clock") else . end \
    | .clocks[0].period_ns = $$period | .clocks[0].target_ns = $$period

# The grade's design file gives core_clk its period, so that every bench
# run, the gate simulations and the throughput figures are made at 9.091 ns
$(GRADE)/design.json: $(REPAIR)/design.json
	@mkdir -p $(GRADE)
	jq --argjson period $(GRADE_PERIOD) '$(GRADE_DESIGN_PERIOD)' $< > $@.new && mv $@.new $@

INPUTS_grade_check := GRADE_CHECK_INPUTS
GRADE_CHECK_INPUTS := $(ECO)/round1/final.odb $(ECO)/round1/final.spef eco/grade_read.tcl eco/group_paths.py \
    $(GRADE_LIBERTY_signoff_slow) $(GRADE_LIBERTY_signoff_fast) $(ECO_COMMON) $(ECO_REPORT_SDC)
$(STAMPS)/grade_check.sha256: $(GRADE_CHECK_INPUTS)

# One session a corner and mode, for each Liberty set
$(GRADE)/check/paths.txt: $(STAMPS)/grade_check.sha256
	@mkdir -p $(GRADE)/check
	@start=$$(date +%s); for liberty in signoff kit; do for mode in $(GRADE_MODES); do for corner in $(GRADE_CORNERS); do \
	    log=$(GRADE)/check/$$liberty/$${mode}_$$corner.log; mkdir -p $(GRADE)/check/$$liberty; \
	    files=; [ $$liberty = signoff ] && { [ $$corner = slow ] && files="$(GRADE_LIBERTY_signoff_slow)" || \
	        files="$(GRADE_LIBERTY_signoff_fast)"; }; \
	    env $${files:+LIBERTY="$$files"} DATABASE=$(ECO)/round1 OUT_DIR=$(GRADE)/check/$$liberty MODE=$$mode \
	        CORNER=$$corner PERIOD=$(GRADE_PERIOD) SLACK_BAR=0.3 $(OPENROAD) eco/grade_read.tcl > $$log 2>&1 || \
	        { tail -5 $$log; exit 1; }; \
	done; done; done; echo $$(( $$(date +%s) - start )) > $(LOGS)/grade_check.seconds
	python3 eco/group_paths.py --period $(GRADE_PERIOD) --decides signoff=$(GRADE)/check/signoff \
	    --record kit=$(GRADE)/check/kit > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@; cat $@

$(GRADE)/final.odb $(GRADE)/final.def $(GRADE)/final.v $(GRADE)/final.spef $(GRADE)/final.gds &: $(GRADE)/check/paths.txt $(ECO)/final.gds
	for view in odb def v spef gds; do cp $(ECO)/final.$$view $(GRADE)/final.$$view; done

grade-timing: $(GRADE)/check/paths.txt

# Every round from the base together, spare cells included, against 4% of
# the base's cells
eco-cells-110: $(BUILD)/final.def $(GRADE)/final.def
	python3 scripts/eco_cells.py --base $(BUILD)/final.def --eco $(GRADE)/final.def
