# ==============================================================================
# Makefile
# Build of portrush from RTL to GDS, with checks
# ==============================================================================

SHELL := /bin/bash
BUILD := build
FLOW  := $(BUILD)/flow

# The build folder is a link on the team's machines; elsewhere it is made
$(shell test -e $(BUILD) || mkdir -p $(BUILD))

include tools/tools.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL_LIST  := rtl/files.f
RTL_FILES := $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST))
SDC_FILES := $(wildcard constraints/*.sdc)
SDC_FUNC  := constraints/portrush_func.sdc
SETUP     := flow/setup.tcl flow/settings/common.tcl tools/hooks.tcl $(SDC_FILES)

export FLOW_BUILD   := $(FLOW)
export FLOW_SDC     := $(SDC_FUNC)
export FLOW_NETLIST := $(FLOW)/synth.v

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
# Each stage hashes its own files and the hash of the stage before it
synth_inputs     := $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
floorplan_inputs := $(FLOW)/synth.v $(SETUP) flow/settings/floorplan.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl
place_inputs     := $(FLOW)/floorplan.hash $(SETUP) flow/settings/place.tcl flow/place.tcl flow/scan.tcl
cts_inputs       := $(FLOW)/place.hash $(SETUP) flow/settings/cts.tcl flow/cts.tcl
route_inputs     := $(FLOW)/cts.hash $(SETUP) flow/settings/route.tcl flow/route.tcl
finish_inputs    := $(FLOW)/route.hash $(SETUP) flow/settings/finish.tcl flow/finish.tcl flow/gds_merge.py

.PHONY: all synth floorplan place cts route finish signoff early check-floorplan test-checks picture clean FORCE
.SECONDARY:

all: finish

synth:     $(FLOW)/synth.done
floorplan: $(FLOW)/floorplan.done
place:     $(FLOW)/place.done
cts:       $(FLOW)/cts.done
route:     $(FLOW)/route.done
finish:    $(FLOW)/finish.done

# ------------------------------------------------------------------------------
# Hash stamps
# ------------------------------------------------------------------------------
# A hash file is rewritten only when the content of its inputs changes, so a
# stage reruns on content and not on dates.
$(FLOW)/%.hash: FORCE
	@mkdir -p $(FLOW)/reports
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/floorplan.hash: $(FLOW)/synth.done
$(FLOW)/place.hash:     $(FLOW)/floorplan.done
$(FLOW)/cts.hash:       $(FLOW)/place.done
$(FLOW)/route.hash:     $(FLOW)/cts.done
$(FLOW)/finish.hash:    $(FLOW)/route.done

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(FLOW)/synth.done: $(FLOW)/synth.hash
	@mkdir -p $(FLOW)/synth
	$(call synthesize,$(RTL_LIST),$(SDC_FUNC),$(FLOW)/synth.v,$(FLOW)/synth)
	@touch $@

$(FLOW)/%.done: $(FLOW)/%.hash
	$(call layout,flow/$*.tcl,$(FLOW)/$*.log)
	@touch $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
PLACED_DEF := $(FLOW)/place.def

early: $(FLOW)/place.done
	signoff run signoff/portrush.toml --early $(PLACED_DEF)

check-floorplan: $(FLOW)/place.done
	FLOW_DEF=$(PLACED_DEF) openroad -no_init -no_splash -exit scripts/checks/floorplan_rules.tcl

signoff: $(FLOW)/finish.done
	signoff run signoff/portrush.toml
	$(MAKE) check-floorplan

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
PICTURE_STAGE ?= place

picture: $(FLOW)/$(PICTURE_STAGE).done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/$(PICTURE_STAGE).def PICTURE_PNG=$(FLOW)/$(PICTURE_STAGE).png \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1

clean:
	rm -rf $(FLOW)

# The floorplan check must reject a layout that breaks its rules
test-checks:
	! FLOW_DEF=tests/cases/floorplan_bad/portrush_bad.def openroad -no_init -no_splash -exit scripts/checks/floorplan_rules.tcl
