# Flow of lumihist_compact, the derivative on a rectangle: release 1.3's
# function from the copy with both patches, closed at 9.615 ns
#   included by the Makefile after eco/eco.mk

COMPACT := build/lumihist_compact
COMPACT_104 := build/lumihist_compact_104
COMPACT_PERIOD := 9.615
COMPACT_LOGS := $(COMPACT)/logs
COMPACT_REPORTS := $(COMPACT)/reports
COMPACT_SETTINGS := $(SETTINGS) flow/compact/settings.tcl
COMPACT_STAGE := env CORE_PERIOD=$(COMPACT_PERIOD) $(OPENROAD) flow/compact/stage.tcl
COMPACT_RUN := env CORE_PERIOD=$(COMPACT_PERIOD) $(OPENROAD)

.PHONY: compact-synth compact-floorplan compact-place compact-spares compact-route-trial compact-cts compact-route \
    compact-leaves compact-hold compact-eco compact-finish compact-gds compact-timing compact-ci-flow check-floorplan-compact \
    check-floorplan-compact-selftest

compact-synth: $(COMPACT)/synth.v
compact-floorplan: $(COMPACT)/floorplan.odb
compact-place: $(COMPACT)/spares.odb $(COMPACT_REPORTS)/place_timing_9p615.txt
compact-spares: $(COMPACT)/spares.odb
compact-route-trial: $(COMPACT_REPORTS)/route_trial_timing.txt
compact-cts: $(COMPACT)/cts.odb $(COMPACT)/balanced.odb
compact-route: $(COMPACT)/routed.odb
compact-leaves: $(COMPACT)/leaves/final.odb
compact-hold: $(COMPACT)/hold.odb
compact-eco: $(COMPACT)/eco/final.odb
compact-finish: $(COMPACT)/final.odb
compact-gds: $(COMPACT)/final.gds

# Runs one stage of the derivative with its log and its run time in seconds
define compact_stage
	@mkdir -p $(COMPACT_LOGS) $(COMPACT_REPORTS)
	@echo "compact $(1): log in $(COMPACT_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(COMPACT_LOGS)/$(1).log 2>&1 || { tail -20 $(COMPACT_LOGS)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(COMPACT_LOGS)/$(1).seconds
endef

INPUTS_compact_synth := COMPACT_SYNTH_INPUTS
INPUTS_compact_floorplan := COMPACT_FLOORPLAN_INPUTS
INPUTS_compact_pdn := COMPACT_PDN_INPUTS
INPUTS_compact_place := COMPACT_PLACE_INPUTS
INPUTS_compact_place_timing := COMPACT_PLACE_TIMING_INPUTS
INPUTS_compact_scan := COMPACT_SCAN_INPUTS
INPUTS_compact_spares := COMPACT_SPARES_INPUTS
INPUTS_compact_route_trial := COMPACT_ROUTE_TRIAL_INPUTS
INPUTS_compact_cts := COMPACT_CTS_INPUTS
INPUTS_compact_balance := COMPACT_BALANCE_INPUTS
INPUTS_compact_route := COMPACT_ROUTE_INPUTS
INPUTS_compact_leaves := COMPACT_LEAVES_INPUTS
INPUTS_compact_hold := COMPACT_HOLD_INPUTS
INPUTS_compact_eco := COMPACT_ECO_INPUTS
INPUTS_compact_finish := COMPACT_FINISH_INPUTS
INPUTS_compact_gds := COMPACT_GDS_INPUTS

COMPACT_SYNTH_INPUTS := $(SYNTH_INPUTS) eco/mask_synth.tcl
COMPACT_FLOORPLAN_INPUTS := $(COMPACT)/synth.v flow/compact/floorplan.tcl eco/spare_cluster.txt $(COMPACT_SETTINGS)
COMPACT_PDN_INPUTS := $(COMPACT)/floorplan.odb flow/pdn.tcl flow/compact/stage.tcl $(COMPACT_SETTINGS)
COMPACT_PLACE_INPUTS := $(COMPACT)/pdn.odb flow/place.tcl flow/compact/stage.tcl $(FLOW_SDC) $(COMPACT_SETTINGS)
COMPACT_SCAN_INPUTS := $(COMPACT)/placed.odb flow/scan.tcl flow/compact/stage.tcl $(FLOW_SDC) $(COMPACT_SETTINGS)
COMPACT_SPARES_INPUTS := $(COMPACT)/scanned.odb flow/compact/spares.tcl eco/spare_sites.py eco/spare_cluster.txt \
    $(COMPACT_SETTINGS)
COMPACT_PLACE_TIMING_INPUTS := $(COMPACT)/spares.odb flow/compact/timing.tcl $(FLOW_SDC) $(COMPACT_SETTINGS)
COMPACT_ROUTE_TRIAL_INPUTS := $(COMPACT)/spares.odb flow/compact/route_trial.tcl $(FLOW_SDC) $(COMPACT_SETTINGS)
COMPACT_CTS_INPUTS := $(COMPACT)/spares.odb flow/cts.tcl flow/compact/stage.tcl $(FLOW_SDC) $(COMPACT_SETTINGS)
COMPACT_BALANCE_INPUTS := $(COMPACT)/cts.odb flow/compact/balance.tcl flow/compact/clock_pads.tcl $(FLOW_SDC) $(COMPACT_SETTINGS)
COMPACT_ROUTE_INPUTS := $(COMPACT)/balanced.odb flow/route.tcl flow/sram_diodes.tcl flow/compact/stage.tcl $(FLOW_SDC) $(COMPACT_SETTINGS)
COMPACT_LEAVES_INPUTS := $(COMPACT)/routed.odb $(COMPACT)/routed.spef flow/compact/leaves.tcl flow/compact/clock_pads.tcl \
    flow/compact/round_open.tcl eco/close.tcl flow/sram_diodes.tcl flow/compact/extract.tcl flow/corner_spef.tcl $(FLOW_SDC) $(COMPACT_SETTINGS)
COMPACT_HOLD_INPUTS := $(COMPACT)/leaves/final.odb $(COMPACT)/leaves/final.spef flow/hold.tcl flow/sram_diodes.tcl flow/compact/stage.tcl flow/corner_spef.tcl \
    $(FLOW_SDC) $(COMPACT_SETTINGS)
COMPACT_ECO_INPUTS := $(COMPACT)/hold.odb flow/compact/extract.tcl flow/compact/eco.tcl flow/compact/round_open.tcl eco/settings.tcl eco/close.tcl flow/sram_diodes.tcl flow/corner_spef.tcl \
    $(FLOW_SDC) $(COMPACT_SETTINGS)
COMPACT_FINISH_INPUTS := $(COMPACT)/eco/final.odb flow/finish.tcl flow/compact/stage.tcl $(COMPACT_SETTINGS)
COMPACT_GDS_INPUTS := $(COMPACT)/final.def flow/gds.py

$(STAMPS)/compact_synth.sha256: $(COMPACT_SYNTH_INPUTS)
$(STAMPS)/compact_floorplan.sha256: $(COMPACT_FLOORPLAN_INPUTS)
$(STAMPS)/compact_pdn.sha256: $(COMPACT_PDN_INPUTS)
$(STAMPS)/compact_place.sha256: $(COMPACT_PLACE_INPUTS)
$(STAMPS)/compact_place_timing.sha256: $(COMPACT_PLACE_TIMING_INPUTS)
$(STAMPS)/compact_scan.sha256: $(COMPACT_SCAN_INPUTS)
$(STAMPS)/compact_spares.sha256: $(COMPACT_SPARES_INPUTS)
$(STAMPS)/compact_route_trial.sha256: $(COMPACT_ROUTE_TRIAL_INPUTS)
$(STAMPS)/compact_cts.sha256: $(COMPACT_CTS_INPUTS)
$(STAMPS)/compact_balance.sha256: $(COMPACT_BALANCE_INPUTS)
$(STAMPS)/compact_route.sha256: $(COMPACT_ROUTE_INPUTS)
$(STAMPS)/compact_leaves.sha256: $(COMPACT_LEAVES_INPUTS)
$(STAMPS)/compact_hold.sha256: $(COMPACT_HOLD_INPUTS)
$(STAMPS)/compact_eco.sha256: $(COMPACT_ECO_INPUTS)
$(STAMPS)/compact_finish.sha256: $(COMPACT_FINISH_INPUTS)
$(STAMPS)/compact_gds.sha256: $(COMPACT_GDS_INPUTS)

# Synthesis of the copy with both patches, by the frozen script, as for
# the metal round's proof. TAIL_TERMS keeps its frozen value, since no
# parameter is passed.
$(COMPACT)/synth.v: $(STAMPS)/compact_synth.sha256
	$(call compact_stage,synth,env MASK_BUILD=$(COMPACT) $(YOSYS) -c eco/mask_synth.tcl)

$(COMPACT)/floorplan.odb: $(STAMPS)/compact_floorplan.sha256
	$(call compact_stage,floorplan,$(COMPACT_RUN) flow/compact/floorplan.tcl)

$(COMPACT)/pdn.odb: $(STAMPS)/compact_pdn.sha256
	$(call compact_stage,pdn,env STAGE=flow/pdn.tcl $(COMPACT_STAGE))

$(COMPACT)/placed.odb: $(STAMPS)/compact_place.sha256
	$(call compact_stage,place,env STAGE=flow/place.tcl $(COMPACT_STAGE))

$(COMPACT)/scanned.odb: $(STAMPS)/compact_scan.sha256
	$(call compact_stage,scan,env STAGE=flow/scan.tcl $(COMPACT_STAGE))

$(COMPACT)/spares.odb $(COMPACT)/spares.def &: $(STAMPS)/compact_spares.sha256
	$(call compact_stage,spares,$(COMPACT_RUN) flow/compact/spares.tcl)

# Flow timing of the placed database at 9.615 ns, with the kit's Liberty
$(COMPACT_REPORTS)/place_timing_9p615.txt: $(STAMPS)/compact_place_timing.sha256
	$(call compact_stage,place_timing,env LABEL=place_timing_9p615 $(COMPACT_RUN) flow/compact/timing.tcl)

# Global route ahead of the tree, to judge the arrangement
$(COMPACT_REPORTS)/route_trial_timing.txt: $(STAMPS)/compact_route_trial.sha256
	$(call compact_stage,route_trial,$(COMPACT_RUN) flow/compact/route_trial.tcl)

$(COMPACT)/cts.odb: $(STAMPS)/compact_cts.sha256
	$(call compact_stage,cts,env STAGE=flow/cts.tcl $(COMPACT_STAGE))

# Clock leaves balanced inside the gated subtrees
$(COMPACT)/balanced.odb: $(STAMPS)/compact_balance.sha256
	$(call compact_stage,balance,$(COMPACT_RUN) flow/compact/balance.tcl)

$(COMPACT)/routed.odb $(COMPACT)/routed.spef &: $(STAMPS)/compact_route.sha256
	$(call compact_stage,route,env STAGE=flow/route.tcl $(COMPACT_STAGE))

# Clock leaves balanced again on the extracted routes
$(COMPACT)/leaves/final.odb $(COMPACT)/leaves/final.spef &: $(STAMPS)/compact_leaves.sha256
	$(call compact_stage,leaves,$(COMPACT_RUN) flow/compact/leaves.tcl)
	$(call compact_stage,leaves_extract,env EXTRACT_DB=$(COMPACT)/leaves/final.odb \
	    EXTRACT_SPEF=$(COMPACT)/leaves/final.spef $(COMPACT_RUN) flow/compact/extract.tcl)

$(COMPACT)/hold.odb: $(STAMPS)/compact_hold.sha256
	$(call compact_stage,hold,env STAGE=flow/hold.tcl $(COMPACT_STAGE))

# Closing round on the routed database against sign-off's Liberty
$(COMPACT)/eco/final.odb: $(STAMPS)/compact_eco.sha256
	$(call compact_stage,eco_extract,$(COMPACT_RUN) flow/compact/extract.tcl)
	$(call compact_stage,eco,$(COMPACT_RUN) flow/compact/eco.tcl)

$(COMPACT)/final.odb $(COMPACT)/final.def $(COMPACT)/final.v $(COMPACT)/final.spef &: $(STAMPS)/compact_finish.sha256
	$(call compact_stage,finish,env STAGE=flow/finish.tcl $(COMPACT_STAGE))

$(COMPACT)/final.gds: $(STAMPS)/compact_gds.sha256
	$(call compact_stage,gds,klayout -zz -rd def_file=$(COMPACT)/final.def -rd gds_file=$@ -r flow/gds.py)

# Floorplan and scan targets on the placed database with its spares
check-floorplan-compact: $(COMPACT)/spares.odb
	$(OPENROAD) scripts/check_floorplan_compact.tcl 2>&1 | tee $(COMPACT_REPORTS)/check_floorplan.txt | \
	    grep -E '^(PASS|FAIL) |^check_floorplan'; exit $${PIPESTATUS[0]}

# The check must fail on a floorplan made at 66% in place of 70%
COMPACT_SELFTEST := $(COMPACT)/selftest

check-floorplan-compact-selftest: $(COMPACT)/spares.odb
	@mkdir -p $(COMPACT_SELFTEST)/reports
	@ln -sf $(abspath $(COMPACT)/synth.v) $(COMPACT_SELFTEST)/synth.v
	@env COMPACT_BUILD=$(COMPACT_SELFTEST) TARGET_UTILIZATION=0.66 $(OPENROAD) flow/compact/floorplan.tcl \
	    > $(COMPACT_SELFTEST)/floorplan.log 2>&1 || { tail -5 $(COMPACT_SELFTEST)/floorplan.log; exit 1; }
	@if env FLOORPLAN_DB=$(COMPACT_SELFTEST)/floorplan.odb $(OPENROAD) scripts/check_floorplan_compact.tcl \
	    > $(COMPACT_SELFTEST)/check.log 2>&1; then echo "check_floorplan_compact passed a floorplan at 66%"; exit 1; fi
	@grep -q '^FAIL utilization .*planned at least 70' $(COMPACT_SELFTEST)/check.log || \
	    { echo "check_floorplan_compact failed, but not on the utilization"; cat $(COMPACT_SELFTEST)/check.log; exit 1; }
	@echo "check_floorplan_compact on a floorplan at 66% failed as it must:"; \
	    grep -E '^FAIL |^check_floorplan' $(COMPACT_SELFTEST)/check.log

compact-ci-flow: compact-place check-floorplan-compact check-floorplan-compact-selftest

# The 104 MHz database: the compact layout as it stands, with its own
# design file, so that the bench and the power workload run at 9.615 ns, and
# its own views written at that period
.PHONY: compact-104 compact-timing compact-views compact-checks check-clocks-compact check-clocks-compact-104 \
    check-scan-compact check-xprop-compact check-cells-compact check-tm2-compact check-hold-cells-compact \
    check-spare-reach-compact

compact-104: $(COMPACT_104)/final.gds $(COMPACT_104)/design.json

$(COMPACT_104)/design.json: $(REPAIR)/design.json
	@mkdir -p $(COMPACT_104)
	jq --argjson period $(COMPACT_PERIOD) '$(GRADE_DESIGN_PERIOD)' $< > $@.new && mv $@.new $@

$(COMPACT_104)/final.odb $(COMPACT_104)/final.def $(COMPACT_104)/final.v $(COMPACT_104)/final.spef \
    $(COMPACT_104)/final.gds &: $(COMPACT)/final.gds $(COMPACT)/final.odb
	@mkdir -p $(COMPACT_104)
	for view in odb def v spef gds; do cp $(COMPACT)/final.$$view $(COMPACT_104)/final.$$view; done

# Timing of the finished layout at 9.615 ns in both modes at both corners,
# with the Liberty that sign-off reads and with the kit's, which the flow
# closes to, and the endpoints grouped by path. Both sets must be met.
INPUTS_compact_timing := COMPACT_TIMING_INPUTS
COMPACT_TIMING_INPUTS := $(COMPACT)/final.odb $(COMPACT)/final.spef eco/grade_read.tcl eco/group_paths.py \
    $(GRADE_LIBERTY_signoff_slow) $(GRADE_LIBERTY_signoff_fast) $(ECO_COMMON) $(ECO_REPORT_SDC)
$(STAMPS)/compact_timing.sha256: $(COMPACT_TIMING_INPUTS)

$(COMPACT_REPORTS)/timing/paths.txt: $(STAMPS)/compact_timing.sha256
	@mkdir -p $(COMPACT_REPORTS)/timing
	@for liberty in signoff kit; do for mode in $(GRADE_MODES); do for corner in $(GRADE_CORNERS); do \
	    log=$(COMPACT_REPORTS)/timing/$$liberty/$${mode}_$$corner.log; mkdir -p $(COMPACT_REPORTS)/timing/$$liberty; \
	    files=; [ $$liberty = signoff ] && { [ $$corner = slow ] && files="$(GRADE_LIBERTY_signoff_slow)" || \
	        files="$(GRADE_LIBERTY_signoff_fast)"; }; \
	    env $${files:+LIBERTY="$$files"} DATABASE=$(COMPACT) OUT_DIR=$(COMPACT_REPORTS)/timing/$$liberty MODE=$$mode \
	        CORNER=$$corner PERIOD=$(COMPACT_PERIOD) SLACK_BAR=0.3 $(OPENROAD) eco/grade_read.tcl > $$log 2>&1 || \
	        { tail -5 $$log; exit 1; }; \
	done; done; done
	python3 eco/group_paths.py --period $(COMPACT_PERIOD) --decides signoff=$(COMPACT_REPORTS)/timing/signoff \
	    --decides kit=$(COMPACT_REPORTS)/timing/kit > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@; cat $@

compact-timing: $(COMPACT_REPORTS)/timing/paths.txt

# Hand-off views of both folders at their own periods, and the two
# abstracts compared
compact-views: $(COMPACT)/final.gds compact-104
	@$(MAKE) --no-print-directory -f flow/views.mk view-files VIEW_DB=$(COMPACT) CORE_PERIOD=10.0
	@$(MAKE) --no-print-directory -f flow/views.mk view-files VIEW_DB=$(COMPACT_104) CORE_PERIOD=$(COMPACT_PERIOD)
	@mkdir -p $(COMPACT_104)/views/compare
	@status=0; \
	python3 scripts/compare_views.py lef $(COMPACT)/views/lumihist.lef $(COMPACT_104)/views/lumihist.lef \
	    | tee $(COMPACT_104)/views/compare/lef.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for folder in $(COMPACT) $(COMPACT_104); do mkdir -p $$folder/views/compare; \
	    env THREADS=2 python3 scripts/compare_views.py timing --db $$folder --views $$folder/views \
	        | tee $$folder/views/compare/timing.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; done; \
	grep -H 'create_clock.*core_clk' $(COMPACT)/views/lumihist_func.sdc $(COMPACT_104)/views/lumihist_func.sdc; \
	exit $$status

# Own checks of the derivative. The register spread of core_clk is held to
# 0.50 ns at the slow corner, beside the slew of every tree pin.
check-clocks-compact: $(COMPACT)/final.odb $(COMPACT)/final.spef scripts/report_clocks.tcl
	$(call clock_report,clocks_compact,$(COMPACT)/final.odb,$(COMPACT)/final.spef,SPREAD_LIMIT=0.50)

check-clocks-compact-104: $(COMPACT_104)/final.odb $(COMPACT_104)/final.spef scripts/report_clocks.tcl
	$(call clock_report,clocks_compact_104,$(COMPACT_104)/final.odb,$(COMPACT_104)/final.spef,\
	    CORE_PERIOD=$(COMPACT_PERIOD) SPREAD_LIMIT=0.50)

check-scan-compact: $(COMPACT)/final.v
	@$(MAKE) --no-print-directory check-scan SCAN_DESIGN=$(COMPACT)/final.v SCAN_CHAINS=$(COMPACT_REPORTS)/scan_chains.txt

check-xprop-compact: $(COMPACT)/final.v $(REPAIR)/design.json
	@$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(COMPACT)/final.v XPROP_DESIGN=$(REPAIR)/design.json

check-cells-compact: $(COMPACT)/final.odb
	@$(MAKE) --no-print-directory check-cells CELLS_DB=$(COMPACT)/final.odb

check-tm2-compact: $(COMPACT)/final.gds
	@python3 scripts/tm2_spacing.py --top lumihist $(COMPACT)/final.gds

check-hold-cells-compact: $(COMPACT)/final.odb
	@$(MAKE) --no-print-directory check-hold-cells HOLD_DB=$(COMPACT)/final.odb

check-spare-reach-compact: $(COMPACT)/final.def
	@$(SPARE_REACH) $(COMPACT)/final.def

COMPACT_CHECKS := check-clocks-compact check-clocks-compact-104 check-scan-compact check-xprop-compact \
    check-cells-compact check-tm2-compact check-hold-cells-compact check-spare-reach-compact compact-timing compact-views

$(COMPACT)/layout.png: $(COMPACT)/final.def scripts/draw_layout.py
	$(call compact_stage,picture,env DEF=$(COMPACT)/final.def PNG=$@ klayout -zz -r scripts/draw_layout.py)

# Both outlines at one scale, the L's 100 MHz database beside the compact one
$(COMPACT)/layout_pair.png: $(SPARE)/final.def $(COMPACT)/final.def scripts/draw_layout_pair.py scripts/draw_layout.py
	$(call compact_stage,picture_pair,env LEFT_DEF=$(SPARE)/final.def RIGHT_DEF=$(COMPACT)/final.def \
	    LEFT_LABEL="lumihist (L)" RIGHT_LABEL="lumihist_compact" PNG=$@ klayout -zz -r scripts/draw_layout_pair.py)
