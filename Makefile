# Flow of lumihist from synthesis to GDS, with its checks

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_JOBS ?= 5
BUILD := build/lumihist
ECO := build/lumihist_eco
MASK := build/lumihist_mask
SPARE := build/lumihist_spare
METAL := build/lumihist_metal
GRADE := build/lumihist_110
ECO_PERIOD := 9.615
GRADE_PERIOD := 9.091
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

export THREADS
export TMPDIR := /tmp
export TERM ?= xterm
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

OPENROAD := openroad -no_init -exit
YOSYS := yosys

# Sources. The frozen RTL stays as it is, and the flow synthesizes a copy
# with the patches of releases 1.2 and 1.3 and the function repairs, made by
# eco/eco.mk. The repairs' tests come in a patch of their own, so that a
# change to them alone leaves the netlist as it is.
REPAIR := build/lumihist_repair
REPAIR_SRC := $(REPAIR)/src
REPAIR_PATCHES := eco/mask.patch eco/revision.patch eco/repair.patch eco/repair_tests.patch
RTL_FILES := $(addprefix $(REPAIR_SRC)/,$(shell jq -r '.files[]' design.json))
export RTL_FILES
XPROP_DESIGN := $(REPAIR)/design.json

SETTINGS := flow/settings.tcl
SDC := $(wildcard constraints/*.sdc)
# The flow's stages read the functional constraints alone
FLOW_SDC := constraints/lumihist_func.sdc constraints/lumihist_common.sdc

SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/scan_flops.v flow/abc_delay.script $(SETTINGS)
FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS)
PDN_INPUTS := $(BUILD)/floorplan.odb flow/pdn.tcl $(SETTINGS)
PLACE_INPUTS := $(BUILD)/pdn.odb flow/place.tcl $(FLOW_SDC) $(SETTINGS)
TIMING_INPUTS := $(BUILD)/placed.odb flow/report_timing.tcl $(FLOW_SDC) $(SETTINGS)
SCAN_INPUTS := $(BUILD)/placed.odb flow/scan.tcl $(FLOW_SDC) $(SETTINGS)
CTS_INPUTS := $(BUILD)/scanned.odb flow/cts.tcl $(FLOW_SDC) $(SETTINGS)
CLOCK_REPORT_INPUTS := $(BUILD)/cts.odb scripts/report_clocks.tcl $(SDC) $(SETTINGS)
CTS_TIMING_INPUTS := $(BUILD)/cts.odb flow/report_timing.tcl $(FLOW_SDC) $(SETTINGS)
ROUTE_INPUTS := $(BUILD)/cts.odb flow/route.tcl flow/sram_diodes.tcl $(FLOW_SDC) $(SETTINGS)
HOLD_INPUTS := $(BUILD)/routed.odb $(BUILD)/routed.spef flow/hold.tcl flow/sram_diodes.tcl flow/corner_spef.tcl $(FLOW_SDC) $(SETTINGS)
FINISH_INPUTS := $(BUILD)/hold.odb flow/finish.tcl $(SETTINGS)
GDS_INPUTS := $(BUILD)/final.def flow/gds.py
FINAL_TIMING_INPUTS := $(BUILD)/final.odb $(BUILD)/final.spef flow/report_timing.tcl $(FLOW_SDC) $(SETTINGS)
SELFTEST_INPUTS := $(BUILD)/placed.odb $(BUILD)/floorplan.odb flow/pdn.tcl scripts/check_floorplan.tcl $(SETTINGS)

# Hand-off views of both databases (flow/views.mk)
.PHONY: views own-checks check-clocks-eco check-scan-eco check-xprop-eco check-cells-eco \
    check-clocks-mask check-scan-mask check-xprop-mask check-cells-mask check-tm2-mask \
    check-clocks-spare check-scan-spare check-scan-selftest-spare check-xprop-spare check-cells-spare check-tm2-spare \
    check-clocks-metal check-scan-metal check-xprop-metal check-cells-metal check-tm2-metal check-layers-metal \
    check-clocks-110 check-scan-110 check-xprop-110 check-cells-110 check-tm2-110 check-layers-110 eco-cells-110
.PHONY: synth floorplan pdn place timing scan cts cts-timing route hold finish gds picture final-timing \
    ci-flow check-floorplan check-floorplan-selftest check-clocks check-clocks-final check-clocks-selftest \
    project-checks signoff formal model-test clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb timing
timing: $(REPORTS)/place_timing_10p0.txt $(REPORTS)/place_timing_9p615.txt
scan: $(BUILD)/scanned.odb
cts: $(BUILD)/cts.odb cts-timing
cts-timing: $(REPORTS)/cts_timing_slow.txt $(REPORTS)/cts_timing_fast.txt
route: $(BUILD)/routed.odb
hold: $(BUILD)/hold.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
picture: $(BUILD)/layout.png
final-timing: $(REPORTS)/final_timing_slow.txt $(REPORTS)/final_timing_fast.txt
ci-flow: place check-floorplan check-floorplan-selftest cts check-clocks check-clocks-selftest

# A stage runs again when the content of its inputs changes. Each stamp
# holds the hash of its stage's inputs and is rewritten only when it differs.
# Several makes can read one stamp at once (the repaired copy's), so each
# writes the hash to a file of its own and renames it over the stamp.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@test -n "$(strip $($(INPUTS_$*)))" || { echo "no inputs for stage $*"; exit 1; }
	@set -o pipefail; new=$@.$$$$.new; sha256sum $($(INPUTS_$*)) | sha256sum > $$new || { rm -f $$new; exit 1; }; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

INPUTS_synth := SYNTH_INPUTS
INPUTS_floorplan := FLOORPLAN_INPUTS
INPUTS_pdn := PDN_INPUTS
INPUTS_place := PLACE_INPUTS
INPUTS_timing := TIMING_INPUTS
INPUTS_selftest := SELFTEST_INPUTS
INPUTS_scan := SCAN_INPUTS
INPUTS_cts := CTS_INPUTS
INPUTS_clock_report := CLOCK_REPORT_INPUTS
INPUTS_cts_timing := CTS_TIMING_INPUTS
INPUTS_route := ROUTE_INPUTS
INPUTS_hold := HOLD_INPUTS
INPUTS_finish := FINISH_INPUTS
INPUTS_gds := GDS_INPUTS
INPUTS_final_timing := FINAL_TIMING_INPUTS

$(STAMPS)/synth.sha256: $(SYNTH_INPUTS)
$(STAMPS)/floorplan.sha256: $(FLOORPLAN_INPUTS)
$(STAMPS)/pdn.sha256: $(PDN_INPUTS)
$(STAMPS)/place.sha256: $(PLACE_INPUTS)
$(STAMPS)/timing.sha256: $(TIMING_INPUTS)
$(STAMPS)/selftest.sha256: $(SELFTEST_INPUTS)
$(STAMPS)/scan.sha256: $(SCAN_INPUTS)
$(STAMPS)/cts.sha256: $(CTS_INPUTS)
$(STAMPS)/clock_report.sha256: $(CLOCK_REPORT_INPUTS)
$(STAMPS)/cts_timing.sha256: $(CTS_TIMING_INPUTS)
$(STAMPS)/route.sha256: $(ROUTE_INPUTS)
$(STAMPS)/hold.sha256: $(HOLD_INPUTS)
$(STAMPS)/finish.sha256: $(FINISH_INPUTS)
$(STAMPS)/gds.sha256: $(GDS_INPUTS)
$(STAMPS)/final_timing.sha256: $(FINAL_TIMING_INPUTS)

# Runs one stage with its log and its run time in seconds
define run_stage
	@echo "$(1): log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(LOGS)/$(1).seconds
endef

$(BUILD)/synth.v: $(STAMPS)/synth.sha256
	@test -n "$(filter %/lumihist.sv,$(RTL_FILES))" || { echo "no lumihist top among the sources"; exit 1; }
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.sha256
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/placed.odb: $(STAMPS)/place.sha256
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# Slow-corner timing at the base period and at the judged one
$(REPORTS)/place_timing_10p0.txt $(REPORTS)/place_timing_9p615.txt &: $(STAMPS)/timing.sha256
	$(call run_stage,timing_10p0,env CORE_PERIOD=10.0 $(OPENROAD) flow/report_timing.tcl)
	$(call run_stage,timing_9p615,env CORE_PERIOD=9.615 $(OPENROAD) flow/report_timing.tcl)

# Scan chains by location, with the chain order for the shift simulation
$(BUILD)/scanned.odb: $(STAMPS)/scan.sha256
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

# Clock trees, SRAM taps and repair at both corners
$(BUILD)/cts.odb: $(STAMPS)/cts.sha256
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

# Timing after the tree, one corner a session
$(REPORTS)/cts_timing_slow.txt $(REPORTS)/cts_timing_fast.txt &: $(STAMPS)/cts_timing.sha256
	$(call run_stage,cts_timing_slow,env TIMING_DB=$(BUILD)/cts.odb TREE=1 CORNER=slow LABEL=cts_timing_slow $(OPENROAD) flow/report_timing.tcl)
	$(call run_stage,cts_timing_fast,env TIMING_DB=$(BUILD)/cts.odb TREE=1 CORNER=fast LABEL=cts_timing_fast $(OPENROAD) flow/report_timing.tcl)

# Global and detailed route with antenna repair and fill
$(BUILD)/routed.odb $(BUILD)/routed.spef &: $(STAMPS)/route.sha256
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# Hold on the extracted routes
$(BUILD)/hold.odb: $(STAMPS)/hold.sha256
	$(call run_stage,hold,$(OPENROAD) flow/hold.tcl)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(STAMPS)/finish.sha256
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)

$(BUILD)/final.gds: $(STAMPS)/gds.sha256
	$(call run_stage,gds,klayout -zz -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -r flow/gds.py)

$(BUILD)/layout.png: $(BUILD)/final.def scripts/draw_layout.py
	$(call run_stage,picture,env DEF=$(BUILD)/final.def PNG=$@ klayout -zz -r scripts/draw_layout.py)

$(REPORTS)/final_timing_slow.txt $(REPORTS)/final_timing_fast.txt &: $(STAMPS)/final_timing.sha256
	$(call run_stage,final_timing_slow,env TIMING_DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef TREE=1 CORNER=slow LABEL=final_timing_slow $(OPENROAD) flow/report_timing.tcl)
	$(call run_stage,final_timing_fast,env TIMING_DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef TREE=1 CORNER=fast LABEL=final_timing_fast $(OPENROAD) flow/report_timing.tcl)

check-floorplan: $(BUILD)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt | grep -E '^(PASS|FAIL) |^check_floorplan'; \
	exit $${PIPESTATUS[0]}

# The floorplan check must fail on a grid without the SRAM band straps. The
# placed design gets its grid again without them, and the check must then
# find the bare VDD! ports.
SELFTEST_DB := $(BUILD)/selftest/placed_without_band_straps.odb

check-floorplan-selftest: $(REPORTS)/check_floorplan_selftest.txt

$(REPORTS)/check_floorplan_selftest.txt: $(STAMPS)/selftest.sha256
	@mkdir -p $(BUILD)/selftest
	$(call run_stage,selftest_pdn,env BAND_STRAPS=0 PDN_INPUT=$(BUILD)/placed.odb PDN_OUTPUT=$(SELFTEST_DB) $(OPENROAD) flow/pdn.tcl)
	@if env CHECK_DB=$(SELFTEST_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/selftest/check.log 2>&1; then \
	    echo "check_floorplan passed a grid without band straps"; exit 1; fi
	@grep -q '^FAIL macro-supply-vias' $(BUILD)/selftest/check.log || \
	    { echo "check_floorplan failed, but not on the macro supply vias"; cat $(BUILD)/selftest/check.log; exit 1; }
	@{ echo "check_floorplan on a grid without band straps failed as it must:"; \
	    grep -E '^(PASS|FAIL) |^check_floorplan' $(BUILD)/selftest/check.log; } > $@.new && mv $@.new $@
	@cat $@

# Clock report of the tree at every corner, in both modes: the tree
# database with estimated wires, the final one with its extracted ones
CLOCK_CORNERS := slow typ fast
CLOCK_MODES := func shift

define clock_report
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    report=$(REPORTS)/$(1)_$${mode}_$${corner}.txt; \
	    env $(4) CLOCK_DB=$(2) SPEF=$(3) CORNER=$$corner MODE=$$mode $(OPENROAD) scripts/report_clocks.tcl \
	        > $$report.log 2>&1 || status=1; \
	    sed -n '/^clock report/,$$p' $$report.log > $$report; \
	    grep -E '^FAIL|^report_clocks' $$report.log || { echo "report_clocks: no verdict at $$corner in $$mode"; status=1; }; \
	done; done; exit $$status
endef

check-clocks: $(STAMPS)/clock_report.sha256
	$(call clock_report,clocks_cts,$(BUILD)/cts.odb,)

check-clocks-final: $(BUILD)/final.odb $(BUILD)/final.spef scripts/report_clocks.tcl
	$(call clock_report,clocks_final,$(BUILD)/final.odb,$(BUILD)/final.spef)

check-clocks-eco: $(ECO)/final.odb $(ECO)/final.spef scripts/report_clocks.tcl
	$(call clock_report,clocks_eco,$(ECO)/final.odb,$(ECO)/final.spef,CORE_PERIOD=$(ECO_PERIOD))

check-clocks-mask: $(MASK)/final.odb $(MASK)/final.spef scripts/report_clocks.tcl
	$(call clock_report,clocks_mask,$(MASK)/final.odb,$(MASK)/final.spef,)

# The clock report must fail on a database without a tree, whose SRAMs
# sit on the clock port's net with the flops
check-clocks-selftest: $(BUILD)/scanned.odb scripts/report_clocks.tcl
	@mkdir -p $(BUILD)/selftest
	@if env CLOCK_DB=$(BUILD)/scanned.odb $(OPENROAD) scripts/report_clocks.tcl > $(BUILD)/selftest/clocks.log 2>&1; then \
	    echo "report_clocks passed a database without a clock tree"; exit 1; fi
	@grep -q '^FAIL .*A_CLK is .* ahead, outside' $(BUILD)/selftest/clocks.log || \
	    { echo "report_clocks failed, but not on the SRAM taps"; cat $(BUILD)/selftest/clocks.log; exit 1; }
	@echo "report_clocks on a database without a tree failed as it must:"; grep -E '^FAIL|^report_clocks' $(BUILD)/selftest/clocks.log

-include scripts/checks.mk
include scripts/spare_checks.mk
include eco/eco.mk
include flow/compact/compact.mk
include flow/compact/speed.mk
include scripts/base_layers.mk
include tests/tests.mk
include tests/reset_skew.mk
include scripts/power.mk

# Sign-off of the seven databases from the checkout to GDS, each with its
# own configuration, and the project's own checks on each: the L's base,
# its spare round at 100 MHz, whose base layers the L's three shipped
# databases share, the 104 MHz and 110 MHz databases on top of it, and the
# compact derivative at 100, 104 and 110 MHz. The sign-off runs and the
# checks go side by side, since much of each run is spent in single-threaded
# decks. The functional and metal rounds of releases 1.2 and 1.3 ran on
# release 1.1's base, and their targets below are kept outside this list.
REPAIR_CHECKS := reset-skew reset-skew-selftest repair-tests-selftest
BASE_CHECKS := check-clocks-final check-scan check-xprop check-cells log-converter-test long-section \
    check-hold-cells check-hold-cells-selftest check-tm2 check-tm2-selftest
VIEW_CHECKS := views
ANTENNA_CHECKS := check-antenna check-antenna-selftest
SPARE_CHECKS := check-clocks-spare check-scan-spare check-scan-selftest-spare check-xprop-spare check-cells-spare \
    check-tm2-spare check-spare-reach check-spare-reach-selftest check-base-layers check-base-layers-selftest \
    check-layers-selftest
ECO_CHECKS := check-clocks-eco check-scan-eco check-xprop-eco check-cells-eco eco-cells eco-cells-selftest check-tm2-eco
GRADE_CHECKS := check-clocks-110 check-scan-110 check-xprop-110 check-cells-110 eco-cells-110 check-tm2-110 \
    check-layers-110 check-spare-reach-110
# The functional round takes one register out of a chain, so every later
# database is shifted along the round's own chain report. Spare flops are on
# no chain.
check-scan-mask: $(MASK)/final.v
	@$(MAKE) --no-print-directory check-scan SCAN_DESIGN=$(MASK)/final.v SCAN_CHAINS=$(MASK)/round/scan_chains.txt

check-xprop-mask: $(MASK)/final.v $(MASK)/design.json
	@$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(MASK)/final.v XPROP_DESIGN=$(MASK)/design.json

check-cells-mask: $(MASK)/final.odb
	@$(MAKE) --no-print-directory check-cells CELLS_DB=$(MASK)/final.odb

check-tm2-mask: $(MASK)/final.gds
	@python3 scripts/tm2_spacing.py --top lumihist $(MASK)/final.gds

check-clocks-spare: $(SPARE)/final.odb $(SPARE)/final.spef scripts/report_clocks.tcl
	$(call clock_report,clocks_spare,$(SPARE)/final.odb,$(SPARE)/final.spef,)

check-scan-spare: $(SPARE)/final.v
	@$(MAKE) --no-print-directory check-scan SCAN_DESIGN=$(SPARE)/final.v SCAN_CHAINS=$(SPARE)/round/scan_chains.txt

check-scan-selftest-spare: $(SPARE)/final.v
	@$(MAKE) --no-print-directory check-scan-spare-selftest \
	    SCAN_DESIGN=$(SPARE)/final.v SCAN_CHAINS=$(SPARE)/round/scan_chains.txt

check-xprop-spare: $(SPARE)/final.v $(REPAIR)/design.json
	@$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(SPARE)/final.v XPROP_DESIGN=$(REPAIR)/design.json

check-cells-spare: $(SPARE)/final.odb
	@$(MAKE) --no-print-directory check-cells CELLS_DB=$(SPARE)/final.odb

check-tm2-spare: $(SPARE)/final.gds
	@python3 scripts/tm2_spacing.py --top lumihist $(SPARE)/final.gds

check-clocks-metal: $(METAL)/final.odb $(METAL)/final.spef scripts/report_clocks.tcl
	$(call clock_report,clocks_metal,$(METAL)/final.odb,$(METAL)/final.spef,)

check-scan-metal: $(METAL)/final.v
	@$(MAKE) --no-print-directory check-scan SCAN_DESIGN=$(METAL)/final.v SCAN_CHAINS=$(METAL)/round/scan_chains.txt

check-xprop-metal: $(METAL)/final.v $(METAL)/design.json
	@$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(METAL)/final.v XPROP_DESIGN=$(METAL)/design.json

check-cells-metal: $(METAL)/final.odb
	@$(MAKE) --no-print-directory check-cells CELLS_DB=$(METAL)/final.odb

check-tm2-metal: $(METAL)/final.gds
	@python3 scripts/tm2_spacing.py --top lumihist $(METAL)/final.gds

check-layers-metal: $(METAL)/final.gds $(SPARE)/final.gds
	@$(MAKE) --no-print-directory check-layers \
	    LAYERS_REFERENCE=$(SPARE)/final.gds LAYERS_GDS=$(METAL)/final.gds

check-scan-eco: $(ECO)/final.v
	@$(MAKE) --no-print-directory check-scan SCAN_DESIGN=$(ECO)/final.v SCAN_CHAINS=$(SPARE)/round/scan_chains.txt

check-xprop-eco: $(ECO)/final.v $(REPAIR)/design.json
	@$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(ECO)/final.v XPROP_DESIGN=$(REPAIR)/design.json

check-cells-eco: $(ECO)/final.odb
	@$(MAKE) --no-print-directory check-cells CELLS_DB=$(ECO)/final.odb

check-clocks-110: $(GRADE)/final.odb $(GRADE)/final.spef scripts/report_clocks.tcl
	$(call clock_report,clocks_110,$(GRADE)/final.odb,$(GRADE)/final.spef,CORE_PERIOD=$(GRADE_PERIOD))

check-scan-110: $(GRADE)/final.v
	@$(MAKE) --no-print-directory check-scan SCAN_DESIGN=$(GRADE)/final.v SCAN_CHAINS=$(SPARE)/round/scan_chains.txt

check-xprop-110: $(GRADE)/final.v $(REPAIR)/design.json
	@$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(GRADE)/final.v XPROP_DESIGN=$(REPAIR)/design.json

check-cells-110: $(GRADE)/final.odb
	@$(MAKE) --no-print-directory check-cells CELLS_DB=$(GRADE)/final.odb

check-tm2-110: $(GRADE)/final.gds
	@python3 scripts/tm2_spacing.py --top lumihist $(GRADE)/final.gds

check-layers-110: $(GRADE)/final.gds $(ECO)/final.gds
	@$(MAKE) --no-print-directory check-layers \
	    LAYERS_REFERENCE=$(ECO)/final.gds LAYERS_GDS=$(GRADE)/final.gds

# Hand-off views of the base and of the three shipped databases, with the
# comparison of the abstracts and of each Liberty file against its
# database's timing
views: $(BUILD)/final.gds $(SPARE)/final.gds $(ECO)/final.gds $(GRADE)/final.gds
	@$(MAKE) --no-print-directory -f flow/views.mk views views-spare views-eco views-110 compare-views

own-checks:
	@status=0; for check in $(REPAIR_CHECKS) $(BASE_CHECKS) $(SPARE_CHECKS) $(ECO_CHECKS) $(GRADE_CHECKS) \
	    $(COMPACT_CHECKS) $(COMPACT_110_CHECKS) $(VIEW_CHECKS) $(ANTENNA_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED $$check"; }; \
	done; exit $$status

# The six shipped databases are judged with the release bars too, so that
# nothing may stand open for them. With the release bars the drc check
# leaves out the kit's extra rules on a block of this size, so each set of
# base layers (the L's 100 MHz database, the L's timing round that ships at
# 104 and 110 MHz, the compact layout that ships at 100 and 104 MHz, and
# the compact's 110 MHz round, which adds a cell) gets a drc run without them.
SIGNOFF_CONFIGS := lumihist lumihist_spare_eco lumihist_eco lumihist_110 \
    lumihist_compact lumihist_compact_104 lumihist_compact_110
SIGNOFF_RELEASED := lumihist_spare_eco lumihist_eco lumihist_110 lumihist_compact lumihist_compact_104 \
    lumihist_compact_110
SIGNOFF_DRC := lumihist_spare_eco_drc lumihist_eco_drc lumihist_compact_drc lumihist_compact_110_drc

# Each run as name:configuration:options, the L's and the compact's in
# turn, so that no four L runs start together. The runs go SIGNOFF_PARALLEL
# at a time with SIGNOFF_JOBS each. In release 2.1's clean run a run's
# process tree peaked at up to 10.86 GiB at three jobs on the L and 6.57 GiB
# on the compact (scripts/tree_memory.py records it beside each log), so two
# of each stay near 35 GiB, and with the own checks' largest step (3.75 GiB)
# under 40 GiB of the machine's 47.
SIGNOFF_PARALLEL ?= 4
SIGNOFF_JOBS ?= 3
SIGNOFF_ORDER := lumihist_spare_eco lumihist_compact lumihist lumihist_compact_110 lumihist_eco lumihist_compact_104 \
    lumihist_110 lumihist_spare_eco_drc lumihist_eco_drc lumihist_compact_drc lumihist_compact_110_drc
signoff_options = $(if $(filter $(1),$(SIGNOFF_RELEASED)),--release)
SIGNOFF_RUNS := $(foreach name,$(SIGNOFF_ORDER),$(if $(filter $(SIGNOFF_DRC),$(name)),\
    $(name):$(name:_drc=):--only=drc,$(name):$(name):$(call signoff_options,$(name))))

signoff: $(BUILD)/final.gds $(BUILD)/layout.png final-timing spare $(SPARE)/layout.png eco $(ECO)/layout.png grade \
    compact-gds compact-104 $(COMPACT)/layout.png compact-110 $(COMPACT_110)/layout.png
	@status=0; \
	printf '%s\n' $(SIGNOFF_RUNS) | xargs -P $(SIGNOFF_PARALLEL) -I{} bash -c \
	    'IFS=: read -r name config options <<< "{}"; \
	    out=; [ "$$name" = "$$config" ] || out="--out build/signoff/$$name"; \
	    python3 scripts/tree_memory.py --out $(LOGS)/signoff_$$name.memory -- \
	        signoff run signoff/$$config.toml $${options//=/ } $$out -j $(SIGNOFF_JOBS) > $(LOGS)/signoff_$$name.log 2>&1' & \
	runs=$$!; \
	$(MAKE) --no-print-directory own-checks > $(LOGS)/own_checks.log 2>&1 || status=1; \
	wait $$runs || status=1; \
	for name in $(SIGNOFF_ORDER); do tail -45 $(LOGS)/signoff_$$name.log; cat $(LOGS)/signoff_$$name.memory; done; \
	cat $(LOGS)/own_checks.log; \
	exit $$status

# The bank updater proof, with and without the transport stage; the
# noforward task must fail, and sby exits non-zero if it does not
formal:
	mkdir -p build/formal
	cd formal && TMPDIR=/tmp sby -f --prefix ../build/formal/bank_updater -j 3 bank_updater.sby transport0 transport1 noforward cover

# Self-test of the reference model and of the committed vectors
model-test:
	python3 model/test_model.py

FORCE:

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/selftest \
	    $(BUILD)/synth.v $(BUILD)/floorplan.odb $(BUILD)/pdn.odb $(BUILD)/placed.odb $(BUILD)/placed.v \
    $(BUILD)/scanned.odb $(BUILD)/cts.odb $(BUILD)/routed.odb $(BUILD)/routed.spef $(BUILD)/hold.odb $(BUILD)/final.odb $(BUILD)/final.def \
    $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.gds $(BUILD)/layout.png
