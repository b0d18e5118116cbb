# Supply feed points and static drop at a chip TopMetal2 strap pitch
#   make -f scripts/power.mk power-sources PITCH=200 [OFFSET=150]
#   make -f scripts/power.mk power-drop PITCH=200
#   make -f scripts/power.mk signoff-power-sources

SHELL := /bin/bash
BUILD ?= build/lumihist
OPENROAD ?= openroad -no_init -exit
SIGNOFF_JOBS ?= 2
POWER_BUILD ?= build/power

# The pitch that the integration notes require of the chip, and the file
# that sign-off reads
CHIP_STRAP_PITCH ?= 400
POWER_SOURCES ?= signoff/lumihist.power.toml

PITCH ?= $(CHIP_STRAP_PITCH)
POWER_LABEL := pitch$(PITCH)$(if $(OFFSET),_offset$(OFFSET))
POWER_FEEDS := $(POWER_BUILD)/lumihist_$(POWER_LABEL).power.toml
POWER_CONFIG := $(POWER_BUILD)/lumihist_$(POWER_LABEL).toml

.PHONY: power-sources power-drop signoff-power-sources

power-sources: $(POWER_FEEDS)

$(POWER_FEEDS): $(BUILD)/final.odb scripts/power_sources.tcl
	@mkdir -p $(@D)
	env PITCH=$(PITCH) $(if $(OFFSET),OFFSET=$(OFFSET)) ODB=$(BUILD)/final.odb OUT=$@ \
	    $(OPENROAD) scripts/power_sources.tcl > $@.log 2>&1 || { tail -5 $@.log; rm -f $@; exit 1; }
	@grep -E '^(VDD|VSS):' $@.log

# The sign-off configuration with these feed points in place of the
# committed ones, and the power and drop checks alone on it
POWER_TITLE := Power and IR drop of the lumihist base database, fed at a chip TopMetal2 pitch of $(PITCH) um
POWER_TITLE += $(if $(OFFSET),with VDD straps from $(OFFSET) um)

$(POWER_CONFIG): signoff/lumihist.toml $(POWER_FEEDS)
	sed -e '1s/.*/# $(strip $(POWER_TITLE))/' \
	    -e 's#"signoff/lumihist.power.toml"#"$(POWER_FEEDS)"#' $< > $@
	@grep -q '"$(POWER_FEEDS)"' $@ || { echo "$@ does not include $(POWER_FEEDS)"; rm -f $@; exit 1; }

power-drop: $(POWER_CONFIG)
	signoff run $(POWER_CONFIG) --only power,ir -j $(SIGNOFF_JOBS) --out $(POWER_BUILD)/$(POWER_LABEL) \
	    > $(POWER_BUILD)/$(POWER_LABEL).log 2>&1; status=$$?; tail -8 $(POWER_BUILD)/$(POWER_LABEL).log; exit $$status

# Sign-off's own feed points at the required pitch
signoff-power-sources: $(BUILD)/final.odb scripts/power_sources.tcl
	env PITCH=$(CHIP_STRAP_PITCH) ODB=$(BUILD)/final.odb OUT=$(POWER_SOURCES) \
	    $(OPENROAD) scripts/power_sources.tcl 2>&1 | grep -E '^(VDD|VSS|Error|wrote)'; exit $${PIPESTATUS[0]}
