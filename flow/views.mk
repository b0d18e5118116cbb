# Hand-off views of the finished databases, and their comparison
#   make -f flow/views.mk views | views-spare | views-eco | views-110 | compare-views | compare-views-selftest

SHELL := /bin/bash
export TMPDIR := /tmp
export TERM ?= xterm
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BASE_DB := build/lumihist
ECO_DB := build/lumihist_eco
SPARE_DB := build/lumihist_spare
GRADE_DB := build/lumihist_110
BASE_PERIOD := 10.0
ECO_PERIOD := 9.615
GRADE_PERIOD := 9.091
VIEWS_THREADS ?= 2
VIEWS_MAKE := $(MAKE) --no-print-directory -f flow/views.mk

.PHONY: views views-spare views-eco views-110 view-files compare-views compare-views-selftest VIEWS_FORCE

views:
	@$(VIEWS_MAKE) view-files VIEW_DB=$(BASE_DB) CORE_PERIOD=$(BASE_PERIOD)

views-spare:
	@test -f $(SPARE_DB)/final.odb || { echo "views-spare: no $(SPARE_DB)/final.odb yet"; exit 1; }
	@$(VIEWS_MAKE) view-files VIEW_DB=$(SPARE_DB) CORE_PERIOD=$(BASE_PERIOD)

views-eco:
	@test -f $(ECO_DB)/final.odb || { echo "views-eco: no $(ECO_DB)/final.odb yet"; exit 1; }
	@$(VIEWS_MAKE) view-files VIEW_DB=$(ECO_DB) CORE_PERIOD=$(ECO_PERIOD)

views-110:
	@test -f $(GRADE_DB)/final.odb || { echo "views-110: no $(GRADE_DB)/final.odb yet"; exit 1; }
	@$(VIEWS_MAKE) view-files VIEW_DB=$(GRADE_DB) CORE_PERIOD=$(GRADE_PERIOD)

# One database's views, given VIEW_DB and CORE_PERIOD
VIEW_DB ?= $(BASE_DB)
CORE_PERIOD ?= $(BASE_PERIOD)
VIEW_DIR := $(VIEW_DB)/views
VIEW_STAMPS := $(VIEW_DIR)/stamps
VIEW_LOGS := $(VIEW_DIR)/logs
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_OPENROAD := env THREADS=$(VIEWS_THREADS) VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) CORE_PERIOD=$(CORE_PERIOD) \
    openroad -no_init -exit

VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/lumihist_$(corner).spef)
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/lumihist_$(corner).lib)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/lumihist_$(mode).sdc $(VIEW_DIR)/lumihist_$(mode)_model.sdc)
VIEW_FILES := $(VIEW_DIR)/lumihist.gds $(VIEW_DIR)/lumihist.v $(VIEW_DIR)/lumihist.lef $(VIEW_SPEF) $(VIEW_SDC) \
    $(VIEW_LIBERTY)

view-files: $(VIEW_FILES)

# Inputs of each view. The stamp of a view holds their hash, with the core
# period where it matters, and is rewritten only when that changes.
VIEW_INPUTS_gds := $(VIEW_DB)/final.gds
VIEW_INPUTS_netlist := $(VIEW_DB)/final.v
VIEW_INPUTS_abstract := $(VIEW_DB)/final.odb flow/views_abstract.tcl flow/settings.tcl
VIEW_INPUTS_spef := $(VIEW_DB)/final.odb flow/views_spef.tcl flow/corner_spef.tcl flow/settings.tcl \
    $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
$(foreach mode,$(VIEW_MODES),$(eval VIEW_INPUTS_sdc_$(mode) := $(VIEW_DB)/final.odb $(VIEW_SPEF) flow/views_sdc.tcl \
    flow/settings.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl))
$(foreach mode,$(VIEW_MODES),$(eval VIEW_PARAMETERS_sdc_$(mode) := CORE_PERIOD=$(CORE_PERIOD)))
$(foreach corner,$(VIEW_CORNERS),$(eval VIEW_INPUTS_liberty_$(corner) := $(VIEW_DB)/final.odb \
    $(VIEW_DIR)/lumihist_$(corner).spef $(VIEW_DIR)/lumihist_func_model.sdc flow/views.tcl flow/settings.tcl))

$(VIEW_STAMPS)/%.sha256: VIEWS_FORCE
	@mkdir -p $(@D) $(VIEW_LOGS)
	@test -n "$(strip $(VIEW_INPUTS_$*))" || { echo "no inputs for view $*"; exit 1; }
	@set -o pipefail; { sha256sum $(VIEW_INPUTS_$*) && echo "$(VIEW_PARAMETERS_$*)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW_STAMPS)/gds.sha256: $(VIEW_INPUTS_gds)
$(VIEW_STAMPS)/netlist.sha256: $(VIEW_INPUTS_netlist)
$(VIEW_STAMPS)/abstract.sha256: $(VIEW_INPUTS_abstract)
$(VIEW_STAMPS)/spef.sha256: $(VIEW_INPUTS_spef)
$(foreach mode,$(VIEW_MODES),$(eval $(VIEW_STAMPS)/sdc_$(mode).sha256: $(VIEW_INPUTS_sdc_$(mode))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(VIEW_STAMPS)/liberty_$(corner).sha256: $(VIEW_INPUTS_liberty_$(corner))))

# Runs one view's step with its log and its run time in seconds
define run_view
	@echo "$(1): log in $(VIEW_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(VIEW_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEW_LOGS)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(VIEW_LOGS)/$(1).seconds
endef

$(VIEW_DIR)/lumihist.gds: $(VIEW_STAMPS)/gds.sha256
	$(call run_view,gds,cp $(VIEW_DB)/final.gds $@)

$(VIEW_DIR)/lumihist.v: $(VIEW_STAMPS)/netlist.sha256
	$(call run_view,netlist,cp $(VIEW_DB)/final.v $@)

$(VIEW_DIR)/lumihist.lef: $(VIEW_STAMPS)/abstract.sha256
	$(call run_view,abstract,$(VIEW_OPENROAD) flow/views_abstract.tcl)

$(VIEW_SPEF) &: $(VIEW_STAMPS)/spef.sha256
	$(call run_view,spef,$(VIEW_OPENROAD) flow/views_spef.tcl)

# Each mode's SDC, and its companion for the timing models
define view_sdc
$(VIEW_DIR)/lumihist_$(1).sdc $(VIEW_DIR)/lumihist_$(1)_model.sdc &: $(VIEW_STAMPS)/sdc_$(1).sha256
	$$(call run_view,sdc_$(1),env MODE=$(1) $(VIEW_OPENROAD) flow/views_sdc.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))

# One session a corner, with only that corner's Liberty and parasitics
$(VIEW_DIR)/lumihist_%.lib: $(VIEW_STAMPS)/liberty_%.sha256
	$(call run_view,liberty_$*,env CORNER=$* $(VIEW_OPENROAD) flow/views.tcl)

# Comparison: the abstracts of the ECO databases against the base's (release
# 1.1), the 110 MHz grade's against the 100 MHz database's (release 1.3),
# and each database's Liberty against its own static timing at every
# corner. Until the ECO databases exist, the base abstract is held against
# itself.
COMPARE := python3 scripts/compare_views.py
BASE_VIEWS := $(BASE_DB)/views
ECO_VIEWS := $(ECO_DB)/views
SPARE_VIEWS := $(SPARE_DB)/views
GRADE_VIEWS := $(GRADE_DB)/views
HAVE_ECO := $(wildcard $(ECO_DB)/final.odb)
HAVE_SPARE := $(wildcard $(SPARE_DB)/final.odb)
HAVE_GRADE := $(wildcard $(GRADE_DB)/final.odb)
COMPARE_DIR := $(BASE_VIEWS)/compare

compare-views: views $(if $(HAVE_SPARE),views-spare) $(if $(HAVE_ECO),views-eco) $(if $(HAVE_GRADE),views-110)
	@mkdir -p $(COMPARE_DIR)
	@status=0; \
	$(COMPARE) lef $(BASE_VIEWS)/lumihist.lef $(if $(HAVE_ECO),$(ECO_VIEWS),$(BASE_VIEWS))/lumihist.lef \
	    | tee $(COMPARE_DIR)/lef.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	if [ -n "$(HAVE_SPARE)" ]; then \
	    $(COMPARE) lef $(BASE_VIEWS)/lumihist.lef $(SPARE_VIEWS)/lumihist.lef \
	        | tee $(COMPARE_DIR)/lef_metal.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	    mkdir -p $(SPARE_VIEWS)/compare; \
	    env THREADS=$(VIEWS_THREADS) $(COMPARE) timing --db $(SPARE_DB) --views $(SPARE_VIEWS) \
	        | tee $(SPARE_VIEWS)/compare/timing.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	else echo "compare-views: no metal database yet, so its views were not compared"; fi; \
	env THREADS=$(VIEWS_THREADS) $(COMPARE) timing --db $(BASE_DB) --views $(BASE_VIEWS) \
	    | tee $(COMPARE_DIR)/timing.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	if [ -n "$(HAVE_ECO)" ]; then \
	    mkdir -p $(ECO_VIEWS)/compare; \
	    env THREADS=$(VIEWS_THREADS) $(COMPARE) timing --db $(ECO_DB) --views $(ECO_VIEWS) \
	        | tee $(ECO_VIEWS)/compare/timing.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	else echo "compare-views: no ECO database yet, so its views were not compared"; fi; \
	if [ -n "$(HAVE_GRADE)" ]; then \
	    mkdir -p $(GRADE_VIEWS)/compare; \
	    $(COMPARE) lef $(SPARE_VIEWS)/lumihist.lef $(GRADE_VIEWS)/lumihist.lef \
	        | tee $(GRADE_VIEWS)/compare/lef.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	    env THREADS=$(VIEWS_THREADS) $(COMPARE) timing --db $(GRADE_DB) --views $(GRADE_VIEWS) \
	        | tee $(GRADE_VIEWS)/compare/timing.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	else echo "compare-views: no 110 MHz database yet, so its views were not compared"; fi; \
	exit $$status

# The comparison must fail on an abstract with one pin moved by a site
# width, and on the slow Liberty offered as the fast one
SELFTEST_DIR := $(BASE_VIEWS)/selftest
SELFTEST_PIN := res_valid

compare-views-selftest: views
	@mkdir -p $(SELFTEST_DIR)
	@$(COMPARE) move-pin $(BASE_VIEWS)/lumihist.lef $(SELFTEST_DIR)/pin_moved.lef --pin $(SELFTEST_PIN)
	@if $(COMPARE) lef $(BASE_VIEWS)/lumihist.lef $(SELFTEST_DIR)/pin_moved.lef > $(SELFTEST_DIR)/lef.txt 2>&1; then \
	    echo "compare_views passed an abstract with a moved pin"; exit 1; fi
	@grep -q '^FAIL pin $(SELFTEST_PIN) shapes' $(SELFTEST_DIR)/lef.txt || \
	    { echo "compare_views failed, but not on the moved pin"; cat $(SELFTEST_DIR)/lef.txt; exit 1; }
	@if env THREADS=$(VIEWS_THREADS) $(COMPARE) timing --db $(BASE_DB) --views $(BASE_VIEWS) --corners fast \
	    --liberty fast=$(BASE_VIEWS)/lumihist_slow.lib --tables $(SELFTEST_DIR) > $(SELFTEST_DIR)/timing.txt 2>&1; then \
	    echo "compare_views passed the slow Liberty as the fast one"; exit 1; fi
	@grep -q '^FAIL fast .*Liberty .* static timing' $(SELFTEST_DIR)/timing.txt || \
	    { echo "compare_views failed, but not on the timing"; cat $(SELFTEST_DIR)/timing.txt; exit 1; }
	@echo "compare_views on an abstract with pin $(SELFTEST_PIN) moved failed as it must:"; \
	    grep -E '^(FAIL|PASS)' $(SELFTEST_DIR)/lef.txt; \
	    echo "compare_views on the slow Liberty offered as the fast one failed as it must:"; \
	    grep -E '^ +(setup|clock)|^FAIL fast [^ ]+ ' $(SELFTEST_DIR)/timing.txt | head -6

VIEWS_FORCE:
