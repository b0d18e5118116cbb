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
    compact-hold compact-finish compact-gds compact-timing compact-ci-flow

compact-synth: $(COMPACT)/synth.v
compact-floorplan: $(COMPACT)/floorplan.odb
compact-place: $(COMPACT)/spares.odb $(COMPACT_REPORTS)/place_timing_9p615.txt
compact-spares: $(COMPACT)/spares.odb
compact-route-trial: $(COMPACT_REPORTS)/route_trial_timing.txt
compact-cts: $(COMPACT)/cts.odb
compact-route: $(COMPACT)/routed.odb
compact-hold: $(COMPACT)/hold.odb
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
INPUTS_compact_route := COMPACT_ROUTE_INPUTS
INPUTS_compact_hold := COMPACT_HOLD_INPUTS
INPUTS_compact_finish := COMPACT_FINISH_INPUTS
INPUTS_compact_gds := COMPACT_GDS_INPUTS

COMPACT_SYNTH_INPUTS := $(METAL_SYNTH_INPUTS)
COMPACT_FLOORPLAN_INPUTS := $(COMPACT)/synth.v flow/compact/floorplan.tcl eco/spare_cluster.txt $(COMPACT_SETTINGS)
COMPACT_PDN_INPUTS := $(COMPACT)/floorplan.odb flow/pdn.tcl flow/compact/stage.tcl $(COMPACT_SETTINGS)
COMPACT_PLACE_INPUTS := $(COMPACT)/pdn.odb flow/place.tcl flow/compact/stage.tcl $(SDC) $(COMPACT_SETTINGS)
COMPACT_SCAN_INPUTS := $(COMPACT)/placed.odb flow/scan.tcl flow/compact/stage.tcl $(SDC) $(COMPACT_SETTINGS)
COMPACT_SPARES_INPUTS := $(COMPACT)/scanned.odb flow/compact/spares.tcl eco/spare_sites.py eco/spare_cluster.txt \
    $(COMPACT_SETTINGS)
COMPACT_PLACE_TIMING_INPUTS := $(COMPACT)/spares.odb flow/compact/timing.tcl $(SDC) $(COMPACT_SETTINGS)
COMPACT_ROUTE_TRIAL_INPUTS := $(COMPACT)/spares.odb flow/compact/route_trial.tcl $(SDC) $(COMPACT_SETTINGS)
COMPACT_CTS_INPUTS := $(COMPACT)/spares.odb flow/cts.tcl flow/compact/stage.tcl $(SDC) $(COMPACT_SETTINGS)
COMPACT_ROUTE_INPUTS := $(COMPACT)/cts.odb flow/route.tcl flow/compact/stage.tcl $(SDC) $(COMPACT_SETTINGS)
COMPACT_HOLD_INPUTS := $(COMPACT)/routed.odb $(COMPACT)/routed.spef flow/hold.tcl flow/compact/stage.tcl flow/corner_spef.tcl \
    $(SDC) $(COMPACT_SETTINGS)
COMPACT_FINISH_INPUTS := $(COMPACT)/hold.odb flow/finish.tcl flow/compact/stage.tcl $(COMPACT_SETTINGS)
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
$(STAMPS)/compact_route.sha256: $(COMPACT_ROUTE_INPUTS)
$(STAMPS)/compact_hold.sha256: $(COMPACT_HOLD_INPUTS)
$(STAMPS)/compact_finish.sha256: $(COMPACT_FINISH_INPUTS)
$(STAMPS)/compact_gds.sha256: $(COMPACT_GDS_INPUTS)

# Synthesis of the copy with both patches, by the frozen script, as for
# the metal round's proof. TAIL_TERMS keeps its frozen value, since no
# parameter is passed.
$(COMPACT)/synth.v: $(STAMPS)/compact_synth.sha256 $(METAL)/design.json
	$(call compact_stage,synth,env MASK_BUILD=$(COMPACT) \
	    RTL_FILES="$$(jq -r '.files[]' $(METAL)/design.json | tr '\n' ' ')" $(YOSYS) -c eco/mask_synth.tcl)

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

$(COMPACT)/routed.odb $(COMPACT)/routed.spef &: $(STAMPS)/compact_route.sha256
	$(call compact_stage,route,env STAGE=flow/route.tcl $(COMPACT_STAGE))

$(COMPACT)/hold.odb: $(STAMPS)/compact_hold.sha256
	$(call compact_stage,hold,env STAGE=flow/hold.tcl $(COMPACT_STAGE))

$(COMPACT)/final.odb $(COMPACT)/final.def $(COMPACT)/final.v $(COMPACT)/final.spef &: $(STAMPS)/compact_finish.sha256
	$(call compact_stage,finish,env STAGE=flow/finish.tcl $(COMPACT_STAGE))

$(COMPACT)/final.gds: $(STAMPS)/compact_gds.sha256
	$(call compact_stage,gds,klayout -zz -rd def_file=$(COMPACT)/final.def -rd gds_file=$@ -r flow/gds.py)
