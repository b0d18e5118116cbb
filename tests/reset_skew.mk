# Reset skew bench: bx and core resets swept across clock edges on a gate-level netlist of an RTL copy
#   include tests/reset_skew.mk

RESET_SKEW_REPAIR ?= build/lumihist_repair/src
RESET_SKEW_RELEASE ?= build/lumihist_metal/src
RESET_SKEW_BUILD ?= build/tests/reset_skew
RESET_SKEW_SECONDS ?= 200
RESET_SKEW_SEED ?= 1
RESET_SKEW_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
RESET_SKEW_LIBERTY := $(RESET_SKEW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(RESET_SKEW_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
RESET_SKEW_MODELS := tests/cell_models.sv \
    $(RESET_SKEW_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $(RESET_SKEW_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RESET_SKEW_TOOLS := yosys iverilog vvp jq python3 timeout

# Link case: the core reset tree 300 ps behind the bx tree, 100 ps between the next-state terms
# of the two commit bits, and 0 to 200 ps on every other D input. bx_rst_n falls 10 to 500 ps
# before a core edge, and one more trial at 350 ps is followed up to its section's header.
RESET_SKEW_CASES := link register
RESET_SKEW_DELAYS_link := --late u_registers.commit_in_flight:100 --late u_registers.commit_queued:0 \
    --spread 200 --seed $(RESET_SKEW_SEED)
RESET_SKEW_ARGS_link := +case=link +core_tree=300 +lead_first=10 +lead_step=10 +trials=50 +header_lead=350

# Register case: 100 ps on the next-state term of reg_ack, and core_rst_n falling from 40 ps
# after to 200 ps before the sc edge that acknowledges a read
RESET_SKEW_DELAYS_register := --late u_reg_interface.reg_ack:100
RESET_SKEW_ARGS_register := +case=register +lead_first=-40 +lead_step=10 +trials=25

# What release 2.1's function must show
RESET_SKEW_EXPECT_link := 'STATUS.BCN_ERROR set by the reset' 'first section after trial .* has CONFIG_CHANGED 0' \
    'header 0x.* has CONFIG_CHANGED 0' 'CROSSINGS reads 0x.*, a mix of'
RESET_SKEW_EXPECT_register := 'CONTROL read as 0x00000000' 'write of N = 5 acknowledged with read data' \
    'CONTROL reads 0x0000000c after the write of N = 5'

.PHONY: reset-skew reset-skew-selftest reset-skew-force

# Netlist and benches of one copy: $(1) name, $(2) source folder. The netlist is made again
# when the copy's sources or its folder change, as the stamp of their hash shows.
define reset_skew_copy
$(RESET_SKEW_BUILD)/$(1)/sources.sha256: $(2)/design.json reset-skew-force
	@mkdir -p $$(@D)
	@for tool in $(RESET_SKEW_TOOLS); do \
	    command -v $$$$tool > /dev/null || { echo "reset-skew: $$$$tool is not installed"; exit 1; }; done
	@{ echo $(2); jq -r '.files[] | "$(2)/" + .' $(2)/design.json | xargs cat; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(RESET_SKEW_BUILD)/$(1)/netlist.v: $(RESET_SKEW_BUILD)/$(1)/sources.sha256 tests/reset_skew.ys
	@echo "reset-skew: netlist of $(2), log in $$(@D)/yosys.log"
	@files=$$$$(jq -r '.files[] | "$(2)/" + .' $(2)/design.json | tr '\n' ' '); \
	TMPDIR=/tmp timeout 300 yosys -q -l $$(@D)/yosys.log \
	    -p "$(foreach lib,$(RESET_SKEW_LIBERTY),read_liberty -lib $(lib);) \
	        read_slang --keep-hierarchy --top lumihist $$$$files; script tests/reset_skew.ys; \
	        write_verilog -noattr $$@.new" > /dev/null 2>&1 || { tail -20 $$(@D)/yosys.log; exit 1; }
	@mv $$@.new $$@

$(RESET_SKEW_BUILD)/$(1)/%.v: $(RESET_SKEW_BUILD)/$(1)/netlist.v tests/reset_skew.py
	@python3 tests/reset_skew.py $$< --output $$@ $$(RESET_SKEW_DELAYS_$$*) > $$@.delays; \
	status=$$$$?; cat $$@.delays; exit $$$$status

$(RESET_SKEW_BUILD)/$(1)/%.vvp: $(RESET_SKEW_BUILD)/$(1)/%.v tests/reset_skew_cells.sv tests/reset_skew_tb.sv \
    $(RESET_SKEW_MODELS)
	@iverilog -g2012 -DFUNCTIONAL -s reset_skew_tb -o $$@ tests/reset_skew_cells.sv tests/reset_skew_tb.sv $$< \
	    $(RESET_SKEW_MODELS) \
	    > $$@.log 2>&1 || { grep -v 'sorry: ifnone' $$@.log | head -20; exit 1; }
endef

$(eval $(call reset_skew_copy,repair,$(RESET_SKEW_REPAIR)))
$(eval $(call reset_skew_copy,release,$(RESET_SKEW_RELEASE)))
.SECONDARY: $(foreach copy,repair release,$(foreach case,$(RESET_SKEW_CASES),$(RESET_SKEW_BUILD)/$(copy)/$(case).v))

reset-skew-force:

# Both cases of a copy side by side, each under the time limit with its exit status and seconds
define reset_skew_run
	@$(foreach case,$(RESET_SKEW_CASES),\
	    ( start=$$(date +%s); \
	      timeout $(RESET_SKEW_SECONDS) vvp -n $(RESET_SKEW_BUILD)/$(1)/$(case).vvp $(RESET_SKEW_ARGS_$(case)) \
	          > $(RESET_SKEW_BUILD)/$(1)/$(case).log 2>&1; \
	      echo $$? > $(RESET_SKEW_BUILD)/$(1)/$(case).status; \
	      echo $$(( $$(date +%s) - start )) > $(RESET_SKEW_BUILD)/$(1)/$(case).seconds ) & ) wait
endef

# The verdict of one case is the last line of BENCH PASS or BENCH FAIL before $finish
reset_skew_verdict = grep -v '\$$finish called' $(1) | grep '^BENCH ' | tail -1

# On the mended copy every case must end in BENCH PASS
reset-skew: $(foreach case,$(RESET_SKEW_CASES),$(RESET_SKEW_BUILD)/repair/$(case).vvp)
	$(call reset_skew_run,repair)
	@status=0; dir=$(RESET_SKEW_BUILD)/repair; for case in $(RESET_SKEW_CASES); do \
	    log=$$dir/$$case.log; code=$$(cat $$dir/$$case.status); seconds=$$(cat $$dir/$$case.seconds); \
	    verdict=$$($(call reset_skew_verdict,$$log)); \
	    echo "$$case case, $$log:"; cat $$dir/$$case.v.delays; \
	    grep -E '^(reset tree|bx_rst_n from|core_rst_n from|simulated|.* of [0-9]+( trials)?$$)' $$log; \
	    if [ "$$code" != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	        grep '^FAIL' $$log | head -20; echo "FAIL $$case case after $$seconds s (exit $$code): $$verdict"; status=1; \
	    else echo "PASS $$case case in $$seconds s"; fi; \
	done; exit $$status

# On release 2.1's copy every case must end in BENCH FAIL, with each of its expected failures
reset-skew-selftest: $(foreach case,$(RESET_SKEW_CASES),$(RESET_SKEW_BUILD)/release/$(case).vvp)
	$(call reset_skew_run,release)
	@status=0; dir=$(RESET_SKEW_BUILD)/release; $(foreach case,$(RESET_SKEW_CASES),\
	    log=$$dir/$(case).log; code=$$(cat $$dir/$(case).status); seconds=$$(cat $$dir/$(case).seconds); \
	    verdict=$$($(call reset_skew_verdict,$$log)); \
	    if [ "$$code" != 0 ] || [ -z "$$verdict" ]; then \
	        tail -5 $$log; echo "FAIL $(case) case: no verdict after $$seconds s (exit $$code)"; status=1; \
	    elif [ "$$verdict" = "BENCH PASS" ]; then \
	        echo "FAIL $(case) case passed release 2.1's function in $$seconds s"; status=1; \
	    else \
	        missing=0; for pattern in $(RESET_SKEW_EXPECT_$(case)); do \
	            grep -q -e "$$pattern" $$log || { echo "FAIL $(case) case: no failure matching '$$pattern'"; missing=1; }; \
	        done; \
	        if [ $$missing = 0 ]; then \
	            echo "PASS $(case) case failed as it must on release 2.1's function in $$seconds s, log in $$log:"; \
	            grep -E '^(bx_rst_n from|core_rst_n from|.* of [0-9]+( trials)?$$|BENCH)' $$log; \
	            for pattern in $(RESET_SKEW_EXPECT_$(case)); do grep -m 1 -e "$$pattern" $$log; done; \
	        else status=1; fi; \
	    fi;) exit $$status
