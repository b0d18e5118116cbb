# Check of the released base layers: every layer of the spare GDS but Metal1-Metal5 and Via1-Via4
# against the committed digest of release 3.1's spare database, with its self-tests
#   include scripts/base_layers.mk   (after scripts/spare_checks.mk)

SPARE ?= build/lumihist_spare
BASE_LAYERS_DIGEST ?= tests/cases/base_layers_release_3_1.txt
PYTHON_EXE ?= python3
CHECKS_BUILD ?= build/checks
GDS_LAYERS ?= $(PYTHON_EXE) scripts/gds_layers.py
BASE_LAYERS_BUILD = $(CHECKS_BUILD)/base_layers
BASE_LAYERS_CI = $(CHECKS_BUILD)/base_layers/ci

.PHONY: check-base-layers check-base-layers-selftest check-base-layers-selftest-ci

# The spare GDS's digest is also written beside, to be compared with the committed one by diff
check-base-layers:
	@mkdir -p $(BASE_LAYERS_BUILD)
	@$(GDS_LAYERS) --digest $(BASE_LAYERS_DIGEST) --write-digest $(BASE_LAYERS_BUILD)/spare_digest.txt \
	    $(SPARE)/final.gds

# $(1) GDS, $(2) its digest, $(3) folder: the GDS must pass against the digest, and a copy with one
# standard cell moved 2 um must fail on Activ and GatPoly
define base_layers_selftest
	@mkdir -p $(3)
	@$(GDS_LAYERS) --digest $(2) $(1) > $(3)/same.log || \
	    { echo "gds_layers --digest failed the GDS of the digest"; cat $(3)/same.log; exit 1; }
	@grep -q '^PASS base-layers all [0-9]* base layers of ' $(3)/same.log || \
	    { echo "gds_layers --digest passed, but not on every layer"; cat $(3)/same.log; exit 1; }
	@$(PYTHON_EXE) tests/move_cell_gds.py $(1) $(3)/moved.gds > $(3)/move.log || { cat $(3)/move.log; exit 1; }
	@if $(GDS_LAYERS) --digest $(2) $(3)/moved.gds > $(3)/moved.log; then \
	    echo "gds_layers --digest passed a moved standard cell"; cat $(3)/moved.log; exit 1; fi
	@grep -q '^FAIL base-layers Activ.drawing 1/0 differs from the digest' $(3)/moved.log && \
	    grep -q '^FAIL base-layers GatPoly.drawing 5/0 differs from the digest' $(3)/moved.log && \
	    grep -q '^FAIL base-layers [0-9]* layers differ from .*Activ.drawing 1/0, GatPoly.drawing 5/0' \
	        $(3)/moved.log || \
	    { echo "gds_layers --digest failed, but not on Activ and GatPoly"; cat $(3)/moved.log; exit 1; }
endef

check-base-layers-selftest:
	$(call base_layers_selftest,$(SPARE)/final.gds,$(BASE_LAYERS_DIGEST),$(BASE_LAYERS_BUILD))
	@{ grep -E '^(FIGURE run_time|PASS base-layers all)' $(BASE_LAYERS_BUILD)/same.log; \
	    cat $(BASE_LAYERS_BUILD)/move.log; grep -E '^(FAIL|FIGURE run_time)' $(BASE_LAYERS_BUILD)/moved.log; } | \
	    tee $(BASE_LAYERS_BUILD)/selftest.txt

# On two generated GDS files that differ in Metal2 and Via1 only: the digest of one, which the other,
# a flattened copy with its boxes cut in two and the GDS itself must pass, and a moved cell, one text
# more or a layer missing from the digest must fail; so must a file that is no GDS, half a GDS, an
# empty top and a top with Metal2 alone. The committed digest must read, and fail the generated GDS.
check-base-layers-selftest-ci:
	@mkdir -p $(BASE_LAYERS_CI)
	@$(PYTHON_EXE) tests/make_layers_gds.py $(BASE_LAYERS_CI)
	@$(PYTHON_EXE) tests/base_layers_cases.py $(BASE_LAYERS_CI)/base.gds $(BASE_LAYERS_CI)
	@$(GDS_LAYERS) --write-digest $(BASE_LAYERS_CI)/digest.txt $(BASE_LAYERS_CI)/base.gds \
	    > $(BASE_LAYERS_CI)/write.log || { cat $(BASE_LAYERS_CI)/write.log; exit 1; }
	@! grep -qE '^layer .*[0-9]+,[0-9]+' $(BASE_LAYERS_CI)/digest.txt || \
	    { echo "the digest holds coordinates"; exit 1; }
	$(call base_layers_selftest,$(BASE_LAYERS_CI)/base.gds,$(BASE_LAYERS_CI)/digest.txt,$(BASE_LAYERS_CI))
	@for copy in rerouted flat; do \
	    $(GDS_LAYERS) --digest $(BASE_LAYERS_CI)/digest.txt $(BASE_LAYERS_CI)/$$copy.gds \
	        > $(BASE_LAYERS_CI)/$$copy.log || \
	        { echo "gds_layers --digest failed $$copy.gds"; cat $(BASE_LAYERS_CI)/$$copy.log; exit 1; }; done
	@if $(GDS_LAYERS) --digest $(BASE_LAYERS_CI)/digest.txt $(BASE_LAYERS_CI)/labelled.gds \
	    > $(BASE_LAYERS_CI)/labelled.log; then echo "gds_layers --digest passed a text more"; exit 1; fi
	@grep -q '^FAIL base-layers 1 layers differ from .*: TEXT.drawing 63/0$$' $(BASE_LAYERS_CI)/labelled.log || \
	    { echo "gds_layers --digest failed, but not on the text"; cat $(BASE_LAYERS_CI)/labelled.log; exit 1; }
	@grep -v '^layer 5/0 ' $(BASE_LAYERS_CI)/digest.txt > $(BASE_LAYERS_CI)/digest_no_gatpoly.txt
	@if $(GDS_LAYERS) --digest $(BASE_LAYERS_CI)/digest_no_gatpoly.txt $(BASE_LAYERS_CI)/base.gds \
	    > $(BASE_LAYERS_CI)/no_gatpoly.log; then echo "gds_layers --digest passed a layer not in the digest"; exit 1; fi
	@grep -q '^FAIL base-layers GatPoly.drawing 5/0 not in the digest' $(BASE_LAYERS_CI)/no_gatpoly.log && \
	    grep -q '^FAIL base-layers 1 layers differ from .*: GatPoly.drawing 5/0$$' $(BASE_LAYERS_CI)/no_gatpoly.log || \
	    { echo "gds_layers --digest failed, but not on GatPoly"; cat $(BASE_LAYERS_CI)/no_gatpoly.log; exit 1; }
	@for bad in not_gds truncated empty metal_only; do \
	    if $(GDS_LAYERS) --digest $(BASE_LAYERS_CI)/digest.txt $(BASE_LAYERS_CI)/$$bad.gds \
	        > $(BASE_LAYERS_CI)/$$bad.log; then echo "gds_layers --digest passed $$bad.gds"; exit 1; fi; \
	    grep -q '^FAIL base-layers ' $(BASE_LAYERS_CI)/$$bad.log || \
	        { echo "gds_layers --digest failed $$bad.gds without a FAIL line"; cat $(BASE_LAYERS_CI)/$$bad.log; exit 1; }; \
	    done
	@if $(GDS_LAYERS) --digest $(BASE_LAYERS_DIGEST) $(BASE_LAYERS_CI)/base.gds > $(BASE_LAYERS_CI)/committed.log; \
	    then echo "the generated GDS passed against $(BASE_LAYERS_DIGEST)"; exit 1; fi
	@grep -q '^FAIL base-layers prBoundary.boundary 189/4 missing from ' $(BASE_LAYERS_CI)/committed.log || \
	    { echo "$(BASE_LAYERS_DIGEST) does not read"; cat $(BASE_LAYERS_CI)/committed.log; exit 1; }
	@{ grep -E '^PASS base-layers (all|digest)' $(BASE_LAYERS_CI)/write.log $(BASE_LAYERS_CI)/same.log \
	        $(BASE_LAYERS_CI)/rerouted.log $(BASE_LAYERS_CI)/flat.log; \
	    cat $(BASE_LAYERS_CI)/move.log; grep '^FAIL base-layers [0-9]' $(BASE_LAYERS_CI)/moved.log; \
	    echo "With one text more:"; grep '^FAIL base-layers [0-9]' $(BASE_LAYERS_CI)/labelled.log; \
	    echo "Without GatPoly in the digest:"; grep '^FAIL base-layers [0-9]' $(BASE_LAYERS_CI)/no_gatpoly.log; \
	    echo "Files that cannot be digested:"; \
	    for bad in not_gds truncated empty metal_only; do grep '^FAIL' $(BASE_LAYERS_CI)/$$bad.log; done; \
	    echo "The generated GDS against $(BASE_LAYERS_DIGEST):"; \
	    grep '^FAIL base-layers [0-9]' $(BASE_LAYERS_CI)/committed.log; } | \
	    tee $(BASE_LAYERS_CI)/selftest.txt
