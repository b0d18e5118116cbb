# Flow of lumihist from synthesis to placement, with the floorplan checks

SHELL := /bin/bash
THREADS ?= 8
BUILD := build/lumihist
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

# Sources. The design's own list serves once the top is in, and until
# then the block's modules with a local stand-in top under the build folder.
ifneq ($(wildcard rtl/lumihist.sv),)
RTL_FILES := $(if $(wildcard design.json),$(shell jq -r '.files[]' design.json),$(wildcard rtl/*.sv))
else
RTL_FILES := $(wildcard rtl/*.sv) $(wildcard $(BUILD)/placeholder/lumihist.sv)
endif
export RTL_FILES

SETTINGS := flow/settings.tcl
SDC := $(wildcard constraints/*.sdc)

SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/scan_flops.v flow/abc_delay.script $(SETTINGS)
FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS)
PDN_INPUTS := $(BUILD)/floorplan.odb flow/pdn.tcl $(SETTINGS)
PLACE_INPUTS := $(BUILD)/pdn.odb flow/place.tcl $(SDC) $(SETTINGS)
TIMING_INPUTS := $(BUILD)/placed.odb flow/report_timing.tcl $(SDC) $(SETTINGS)
SELFTEST_INPUTS := $(BUILD)/placed.odb $(BUILD)/floorplan.odb flow/pdn.tcl scripts/check_floorplan.tcl $(SETTINGS)

.PHONY: synth floorplan pdn place timing ci-flow check-floorplan check-floorplan-selftest clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb timing
timing: $(REPORTS)/place_timing_10p0.txt $(REPORTS)/place_timing_9p615.txt
ci-flow: place check-floorplan check-floorplan-selftest

# A stage runs again when the content of its inputs changes. Each stamp
# holds the hash of its stage's inputs and is rewritten only when it differs.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@test -n "$(strip $($(INPUTS_$*)))" || { echo "no inputs for stage $*"; exit 1; }
	@sha256sum $($(INPUTS_$*)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth := SYNTH_INPUTS
INPUTS_floorplan := FLOORPLAN_INPUTS
INPUTS_pdn := PDN_INPUTS
INPUTS_place := PLACE_INPUTS
INPUTS_timing := TIMING_INPUTS
INPUTS_selftest := SELFTEST_INPUTS

$(STAMPS)/synth.sha256: $(SYNTH_INPUTS)
$(STAMPS)/floorplan.sha256: $(FLOORPLAN_INPUTS)
$(STAMPS)/pdn.sha256: $(PDN_INPUTS)
$(STAMPS)/place.sha256: $(PLACE_INPUTS)
$(STAMPS)/timing.sha256: $(TIMING_INPUTS)
$(STAMPS)/selftest.sha256: $(SELFTEST_INPUTS)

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

FORCE:

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/selftest \
	    $(BUILD)/synth.v $(BUILD)/floorplan.odb $(BUILD)/pdn.odb $(BUILD)/placed.odb $(BUILD)/placed.v
