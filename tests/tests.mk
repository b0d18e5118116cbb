# Tests of the operating range (N = 12 to 15) beside the top bench
#   include tests/tests.mk   (after the flow's variables)

TESTS_BUILD ?= build/tests
PDK_ROOT ?= /opt/pdk
TEST_RTL_FILES ?= $(shell jq -r '.files[]' design.json)
TEST_BENCH_FILES := tb/lumihist_reference.sv tb/lumihist_tb.sv
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TEST_MODELS := tests/cell_models.sv $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

TEST_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O3 --threads 1 --build-jobs 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

LOG_TEST := $(TESTS_BUILD)/log_converter
LOG_VECTORS := $(LOG_TEST)/log_range_vectors.hex
LOG_SECONDS ?= 60
LONG_TEST := $(TESTS_BUILD)/long_section
LONG_ARGS ?= +test=long_section +seed=13
LONG_SECONDS ?= 1800

# Two survivors of the mutant draw, each applied to a copy of the RTL: 5 clears bit 13 of the
# group b count into u_log_0, 23 clears bit 45 of the updated word in u_update_00. The converter
# variant clears the same count bit in the module itself, for the converter's own bench.
MUTANT_FILE_5 := lumihist.sv
MUTANT_SED_5 := s/\.in_count_b   (count_b\[0\]),/.in_count_b   (count_b[0] \& ~16'h2000),/
MUTANT_FILE_23 := bank_updater.sv
MUTANT_SED_23 := s/wr_q          <= updated_word;/wr_q          <= updated_word \& ~(64'(PAIR == 0 \&\& HALF == 0) << 45);/
MUTANT_SED_CONVERTER := s/count_b_held <= in_count_b;/count_b_held <= in_count_b \& ~16'h2000;/

.PHONY: log-converter-test log-converter-selftest long-section long-section-selftest

# Runs a bench with its plusargs under a time limit: $(1) command, $(2) log, $(3) seconds.
# Only a last line of BENCH PASS passes; a time-out, a crash or a missing verdict fails.
define bench_pass
	@echo "$(2)"
	@start=$$(date +%s); status=0; timeout $(3) $(1) > $(2) 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -v '^- ' $(2) | tail -1); \
	grep -E '^(N |section |reference |[0-9]+ results|BENCH)' $(2); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(2); then \
	    echo "FAIL after $$seconds s (exit $$status): $$verdict"; exit 1; fi; \
	echo "PASS in $$seconds s"
endef

# The same on a bad input, which must end in BENCH FAIL naming $(4); $(5) describes the input
define bench_fail
	@echo "$(2)"
	@start=$$(date +%s); timeout $(strip $(3)) $(1) > $(2) 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if grep -q '^BENCH PASS' $(2); then echo "the bench passed $(strip $(5)) in $$seconds s"; exit 1; fi; \
	grep -q '^BENCH FAIL' $(2) || { echo "no verdict on $(strip $(5)) after $$seconds s"; tail -5 $(2); exit 1; }; \
	grep -q -e '$(strip $(4))' $(2) || \
	    { echo "the bench failed on $(strip $(5)), but not on $(strip $(4))"; grep '^BENCH FAIL' $(2); exit 1; }; \
	echo "failed as it must on $(strip $(5)) in $$seconds s:"; grep -E '^(N [0-9]+ count|BENCH FAIL)' $(2) | head -4
endef

# Log converter alone, every count at N = 12 to 15, against vectors that the model writes now.
# The committed copy, which sign-off reads, must agree with them.
$(LOG_VECTORS): model/gen_log_range.py model/lumihist_model.py
	@mkdir -p $(@D)
	python3 model/gen_log_range.py --output $@

$(LOG_TEST)/obj/bench: tests/log_converter_tb.sv tests/cell_models.sv rtl/clock_gate.sv rtl/log2_table.sv \
    rtl/log_converter.sv
	@mkdir -p $(@D)
	$(TEST_VERILATOR) --top-module log_converter_tb -Mdir $(@D) -o bench $^ > $(LOG_TEST)/build.log 2>&1 || \
	    { tail -20 $(LOG_TEST)/build.log; exit 1; }

log-converter-test: $(LOG_TEST)/obj/bench $(LOG_VECTORS)
	python3 model/gen_log_range.py --check
	$(call bench_pass,$< +seed=1 +vectors=$(LOG_VECTORS),$(LOG_TEST)/run.log,$(LOG_SECONDS))

# The bench must fail on one vector off by one LSB, and on a converter that drops bit 13 of group b
$(LOG_TEST)/flipped.hex: model/gen_log_range.py model/lumihist_model.py
	@mkdir -p $(@D)
	python3 model/gen_log_range.py --output $@ --flip 14,12345

$(LOG_TEST)/mutant/log_converter.sv: rtl/log_converter.sv
	@mkdir -p $(@D)
	sed -e "$(MUTANT_SED_CONVERTER)" $< > $@
	@! cmp -s $< $@ || { echo "the converter mutant was not applied"; rm -f $@; exit 1; }

$(LOG_TEST)/mutant/obj/bench: tests/log_converter_tb.sv tests/cell_models.sv rtl/clock_gate.sv rtl/log2_table.sv \
    $(LOG_TEST)/mutant/log_converter.sv
	@mkdir -p $(@D)
	$(TEST_VERILATOR) --top-module log_converter_tb -Mdir $(@D) -o bench $^ > $(LOG_TEST)/mutant/build.log 2>&1 || \
	    { tail -20 $(LOG_TEST)/mutant/build.log; exit 1; }

log-converter-selftest: $(LOG_TEST)/obj/bench $(LOG_TEST)/mutant/obj/bench $(LOG_TEST)/flipped.hex $(LOG_VECTORS)
	$(call bench_fail,$< +seed=1 +vectors=$(LOG_TEST)/flipped.hex,$(LOG_TEST)/flipped.log,$(LOG_SECONDS),\
	    N 14 count 12345 slot,a flipped vector)
	$(call bench_fail,$(LOG_TEST)/mutant/obj/bench +seed=1 +vectors=$(LOG_VECTORS),$(LOG_TEST)/mutant.log,\
	    $(LOG_SECONDS),group 1: expected,the converter without bit 13 of group b)

# One section of 2^13 orbits through the top
$(LONG_TEST)/obj/bench: $(TEST_BENCH_FILES) $(TEST_RTL_FILES) $(TEST_MODELS)
	@mkdir -p $(@D)
	$(TEST_VERILATOR) --top-module lumihist_tb -Mdir $(@D) -o bench $^ > $(LONG_TEST)/build.log 2>&1 || \
	    { tail -20 $(LONG_TEST)/build.log; exit 1; }

long-section: $(LONG_TEST)/obj/bench
	$(call bench_pass,$< $(LONG_ARGS),$(LONG_TEST)/run.log,$(LONG_SECONDS))

# The same section on an RTL copy with survivor 5 or 23 must fail on a count of 8192
$(LONG_TEST)/mutant_%/obj/bench: $(TEST_BENCH_FILES) $(TEST_RTL_FILES) $(TEST_MODELS)
	@mkdir -p $(@D) $(LONG_TEST)/mutant_$*/rtl
	cp $(TEST_RTL_FILES) $(LONG_TEST)/mutant_$*/rtl/
	sed -e "$(MUTANT_SED_$*)" rtl/$(MUTANT_FILE_$*) > $(LONG_TEST)/mutant_$*/rtl/$(MUTANT_FILE_$*)
	@! cmp -s rtl/$(MUTANT_FILE_$*) $(LONG_TEST)/mutant_$*/rtl/$(MUTANT_FILE_$*) || \
	    { echo "mutant $* was not applied"; exit 1; }
	$(TEST_VERILATOR) --top-module lumihist_tb -Mdir $(@D) -o bench $(TEST_BENCH_FILES) \
	    $(patsubst rtl/%,$(LONG_TEST)/mutant_$*/rtl/%,$(TEST_RTL_FILES)) $(TEST_MODELS) \
	    > $(LONG_TEST)/mutant_$*/build.log 2>&1 || { tail -20 $(LONG_TEST)/mutant_$*/build.log; exit 1; }

long-section-mutant-%: $(LONG_TEST)/mutant_%/obj/bench
	$(call bench_fail,$< $(LONG_ARGS),$(LONG_TEST)/mutant_$*/run.log,$(LONG_SECONDS),count 8192,survivor $*)

long-section-selftest: long-section-mutant-5 long-section-mutant-23
