# ==============================================================================
# Makefile
# Build of portrush from RTL to GDS, with checks
# ==============================================================================

SHELL := /bin/bash
BUILD := build
FLOW  := $(BUILD)/flow

# The build folder is a link on the team's machines; elsewhere it is made
$(shell test -e $(BUILD) || mkdir -p $(BUILD))
REAL_BUILD := $(realpath $(BUILD))

include tools/tools.mk
include tools/checks.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL_LIST  := rtl/files.f
RTL_FILES := $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST))
SDC_FILES := $(wildcard constraints/*.sdc)
SDC_FUNC  := constraints/portrush_func.sdc
SETUP     := flow/setup.tcl flow/path_classes.tcl flow/settings/common.tcl tools/hooks.tcl $(SDC_FILES)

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
cts_inputs       := $(FLOW)/place.hash $(SETUP) flow/settings/cts.tcl flow/cts.tcl flow/buffer_tree.tcl flow/scan.tcl flow/scan_clock.tcl flow/clock_tree.tcl
route_inputs     := $(FLOW)/cts.hash $(SETUP) flow/settings/route.tcl flow/route.tcl
eco_shift_inputs := $(FLOW)/route.hash $(SETUP) flow/settings/eco.tcl flow/eco_shift.tcl
eco_inputs       := $(FLOW)/eco_shift.hash $(SETUP) flow/settings/eco.tcl flow/eco.tcl scripts/vt_share.tcl
eco_scan_inputs  := $(FLOW)/eco.hash $(SETUP) flow/settings/eco.tcl flow/eco_shift.tcl flow/eco_scan.tcl
finish_inputs    := $(FLOW)/eco_scan.hash $(SETUP) flow/settings/finish.tcl flow/finish.tcl flow/gds_merge.py

.PHONY: all synth floorplan place cts route eco_shift eco eco_scan finish signoff early check-floorplan check-route test-checks picture layout-picture clean FORCE
.PHONY: liberty test-liberty bumps check-bumps power equivalence test-equivalence scan-sim x-check clock-skew ci assertions clock-report cell-groups
.SECONDARY:

all: finish

synth:     $(FLOW)/synth.done
floorplan: $(FLOW)/floorplan.done
place:     $(FLOW)/place.done
cts:       $(FLOW)/cts.done
route:     $(FLOW)/route.done
eco_shift: $(FLOW)/eco_shift.done
eco:       $(FLOW)/eco.done
eco_scan:  $(FLOW)/eco_scan.done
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
$(FLOW)/eco_shift.hash: $(FLOW)/route.done
$(FLOW)/eco.hash:       $(FLOW)/eco_shift.done
$(FLOW)/eco_scan.hash:  $(FLOW)/eco.done
$(FLOW)/finish.hash:    $(FLOW)/eco_scan.done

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

early: $(FLOW)/place.done liberty
	signoff run signoff/portrush.toml --early $(PLACED_DEF)

# The floorplan and scan rules read the clock tree stage's DEF, the first one
# that holds the scan enable tree
TREE_DEF := $(FLOW)/cts.def

check-floorplan: $(FLOW)/cts.done
	FLOW_DEF=$(TREE_DEF) openroad -no_init -no_splash -exit scripts/checks/floorplan_rules.tcl

# The routed layout rules run once for each mode, side by side, with a log
# each in $(ROUTE_CHECK). The project holds the placed standard cells, taps,
# fill and decap aside, to CELL_LIMIT.
CELL_LIMIT := 100000

ROUTE_CHECK := $(BUILD)/route_check
ROUTE_MODES := func shift

# $(call route_rules,DEF,DRC,SDC,LOG), with the parasitics and library
# copies in a folder named after the log
route_rules = FLOW_DEF=$(1) FLOW_DRC=$(2) FLOW_SDC=$(3) FLOW_WORK=$(basename $(4)) \
	FLOW_CELL_LIMIT=$(if $(5),$(5),$(CELL_LIMIT)) openroad -no_init -no_splash -threads 4 -exit scripts/checks/route_rules.tcl > $(4) 2>&1

# The router's DRC of the final database, after the last ECO routing
FINAL_DRC := $(FLOW)/reports/final_drc.rpt

$(FINAL_DRC): $(FLOW)/finish.done
	FLOW_DB=$(FLOW)/final.odb FLOW_DRC=$@ $(call layout,scripts/checks/route_drc.tcl,$(FLOW)/final_drc.log)

check-route: $(FLOW)/finish.done $(FINAL_DRC)
	@mkdir -p $(ROUTE_CHECK)
	@runs=""; for mode in $(ROUTE_MODES); do \
		$(call route_rules,$(FLOW)/final.def,$(FINAL_DRC),constraints/portrush_$$mode.sdc,$(ROUTE_CHECK)/$$mode.log) & \
		runs="$$runs $$!"; \
	done; \
	status=0; for run in $$runs; do wait $$run || status=1; done; \
	for mode in $(ROUTE_MODES); do \
		grep -E '^(PASS|FAIL|LISTED) ' $(ROUTE_CHECK)/$$mode.log || tail -5 $(ROUTE_CHECK)/$$mode.log; \
	done; \
	exit $$status

# The sign-off command first, then the project's own scripts on the same
# layout. Every step runs, and the target fails when any of them failed.
SIGNOFF_SCRIPTS := check-floorplan check-route check-bumps scan-sim x-check clock-skew assertions clock-report

signoff: $(FLOW)/finish.done liberty
	@status=0; \
	signoff run signoff/portrush.toml $(SIGNOFF_FLAGS) || status=1; \
	for step in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
PICTURE_STAGE ?= place

picture: $(FLOW)/$(PICTURE_STAGE).done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/$(PICTURE_STAGE).def PICTURE_PNG=$(FLOW)/$(PICTURE_STAGE).png \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1

# The README's picture: the final layout without routed wires and fill, so
# that the macro band, the pin edges and the placement show, at 1,200 pixels
layout-picture: $(FLOW)/finish.done
	QT_QPA_PLATFORM=offscreen PICTURE_WIRES=0 PICTURE_DEF=$(FLOW)/final.def PICTURE_PNG=$(FLOW)/final.png \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1
	convert $(FLOW)/final.png -resize 1200x -colors 96 $(FLOW)/layout.png

clean:
	rm -rf $(FLOW)

# ------------------------------------------------------------------------------
# Run-time SRAM views
# ------------------------------------------------------------------------------
# The power run reads copies of the kit's views without their placeholder
# internal and leakage power.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR     := $(BUILD)/lib
SRAM_NAMES  := fakeram_256x64 fakeram_256x128
SRAM_LIBS   := $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lib)

liberty: $(SRAM_LIBS)

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/liberty/sram_power_copy.py
	@mkdir -p $(LIB_DIR)
	python3 scripts/liberty/sram_power_copy.py strip $< $@

# The compare must pass on each copy and fail on a copy with one timing value
# changed and on the kit's own view, which still holds internal power.
test-liberty: $(SRAM_LIBS)
	@mkdir -p $(LIB_DIR)/faults
	@for name in $(SRAM_NAMES); do \
		python3 scripts/liberty/sram_power_copy.py compare $(KIT_LIB_DIR)/$$name.lib $(LIB_DIR)/$$name.lib || exit 1; \
		sed '0,/values ("0\./s//values ("1./' $(LIB_DIR)/$$name.lib > $(LIB_DIR)/faults/$$name.timing.lib; \
		! python3 scripts/liberty/sram_power_copy.py compare $(KIT_LIB_DIR)/$$name.lib $(LIB_DIR)/faults/$$name.timing.lib || exit 1; \
		! python3 scripts/liberty/sram_power_copy.py compare $(KIT_LIB_DIR)/$$name.lib $(KIT_LIB_DIR)/$$name.lib || exit 1; \
	done
	@echo "test-liberty: copies equal in timing, altered copies refused"

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------
# signoff/bumps.toml is committed; it follows the die and the M9 straps of
# the floorplan, and check-bumps fails when it is stale.
bumps: $(FLOW)/floorplan.done
	python3 scripts/power/bumps.py $(FLOW)/floorplan.def signoff/bumps.toml

check-bumps: $(FLOW)/floorplan.done
	@mkdir -p $(BUILD)/power
	@python3 scripts/power/bumps.py $(FLOW)/floorplan.def $(BUILD)/power/bumps.toml > /dev/null
	@cmp -s signoff/bumps.toml $(BUILD)/power/bumps.toml \
		|| { echo "check-bumps: signoff/bumps.toml is stale, run make bumps"; false; }
	@echo "check-bumps: signoff/bumps.toml matches the floorplan"

power: $(FLOW)/finish.done liberty
	signoff run signoff/portrush.toml --only power,ir --out $(BUILD)/signoff/ir

# ------------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# ------------------------------------------------------------------------------
# scan_out is taken off both designs and scan_en is held low; the scan paths
# are covered by the shift simulation. The clock tree's clones of each clock
# gate are folded back into the gate, because the proof pairs no register
# behind a clone and ends with no answer after half an hour.
EQ_DIR   := $(REAL_BUILD)/equivalence
EQ_HINTS := $(REAL_BUILD)/$(patsubst $(BUILD)/%,%,$(FLOW))/synth/stages

equivalence: $(FLOW)/finish.done
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@$(call equivalence_reference,$(RTL_FILES),$(EQ_DIR)/in/reference.v)
	@python3 scripts/checks/netlist_copy.py $(FLOW)/final.v $(EQ_DIR)/in/netlist.v \
		--internal scan_out --merge-clock-gates
	@$(call equivalence,$(EQ_DIR),$(EQ_HINTS))

# The same proof on a copy with dep0_valid inverted must end as not equivalent
test-equivalence: $(FLOW)/finish.done
	@rm -rf $(EQ_DIR)-fault && mkdir -p $(EQ_DIR)-fault/in
	@$(call equivalence_reference,$(RTL_FILES),$(EQ_DIR)-fault/in/reference.v)
	@python3 scripts/checks/netlist_copy.py $(FLOW)/final.v $(EQ_DIR)-fault/in/netlist.v \
		--internal scan_out --merge-clock-gates --invert dep0_valid
	@status=0; $(call equivalence,$(EQ_DIR)-fault,$(EQ_HINTS)) || status=$$?; \
		test $$status -eq 1 || { echo "test-equivalence: exit $$status, expected 1"; false; }
	@echo "test-equivalence: the inverted output was found"

# ------------------------------------------------------------------------------
# Scan shift through every chain of the final netlist
# ------------------------------------------------------------------------------
SCAN         := $(BUILD)/scan
SCAN_SOURCES := $(SCAN)/cells.v tests/scan/clock_gate_cells.sv $(foreach name,$(SRAM_NAMES),tb/macros/$(name).sv)

$(SCAN)/cells.v: tests/scan/cell_models.tcl
	@mkdir -p $(SCAN)
	CELL_MODELS=$@ yosys -q -c tests/scan/cell_models.tcl > $(SCAN)/cells.log 2>&1 || { tail $(SCAN)/cells.log; false; }

# $(call shift_run,NETLIST,NAME) simulates the shift on NETLIST, log in $(SCAN)/NAME.log
shift_run = printf '%s\n' $(SCAN_SOURCES) $(1) tests/scan/scan_shift_tb.sv > $(SCAN)/$(2).f && \
	$(call simulate,$(SCAN)/$(2).f,scan_shift_tb,+scan_flops=$$(grep -c '^ SDFH' $(1)),$(SCAN)/$(2).log)

scan-sim: $(FLOW)/finish.done $(SCAN)/cells.v
	@python3 scripts/checks/netlist_copy.py $(FLOW)/final.v $(SCAN)/netlist.v > /dev/null
	@$(call shift_run,$(SCAN)/netlist.v,netlist) || { grep -E 'FAIL|error' $(SCAN)/netlist.log | head -20; false; }
	@grep -E '^(chain|PASS)' $(SCAN)/netlist.log
	@grep -q '^PASS:' $(SCAN)/netlist.log

# ------------------------------------------------------------------------------
# Control outputs known after reset, in four states
# ------------------------------------------------------------------------------
x-check:
	sh tb/run_x_check.sh

# ------------------------------------------------------------------------------
# Clock insertion delay and skew at port registers
# ------------------------------------------------------------------------------
# The project holds the clk mean arrival at the slow corner to this (ps)
CLOCK_MEAN_LIMIT := 280

clock-skew: $(FLOW)/finish.done
	@mkdir -p $(BUILD)/clock_skew
	@FLOW_DEF=$(FLOW)/final.def FLOW_SDC=$(SDC_FUNC) FLOW_WORK=$(BUILD)/clock_skew CLOCK_MEAN_PS=$(CLOCK_MEAN_LIMIT) \
		openroad -no_init -no_splash -threads 4 -exit \
		scripts/checks/clock_skew.tcl > $(BUILD)/clock_skew/final.log 2>&1; status=$$?; \
		sed -n '/^corner/,$$p' $(BUILD)/clock_skew/final.log | grep -v '^\[' ; exit $$status

# ------------------------------------------------------------------------------
# Bench with the bound assertions
# ------------------------------------------------------------------------------
# Sign-off's bench may not reach inside the design, so the assertions on the
# command copy registers and the gated clocks run here, with the same runs.
assertions:
	BUILD=$(BUILD) sh tb/run_assertions.sh

# ------------------------------------------------------------------------------
# Clock arrivals by register group
# ------------------------------------------------------------------------------
clock-report: $(FLOW)/finish.done
	@mkdir -p $(BUILD)/clock_report
	CLOCK_REPORT=$(BUILD)/clock_report/final.txt $(call layout,scripts/clock_report.tcl,$(BUILD)/clock_report/final.log)
	@cat $(BUILD)/clock_report/final.txt

# ------------------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------------------
# Each check must fail on an input that breaks it: the floorplan rules on a
# bad layout, the bump generator on a floorplan without M9 vias, the shift on
# a netlist with one chain inverted, the four-state run on RTL whose hresp has
# no reset, the clock figures on a layout without a routed tree, and the
# routed layout rules twice side by side: on the final layout with one net
# unrouted, one pin cut off, one macro turned and VSS unconnected, read with
# the router's DRC of the final database after one net was given another
# net's wiring, and on the final layout as built with a misspelt port, rst_n
# without an input delay and a clock too fast to meet.
CHECK_FAULTS := $(BUILD)/check_faults

test-checks: $(FLOW)/finish.done $(FINAL_DRC) $(SCAN)/cells.v
	@mkdir -p $(CHECK_FAULTS)
	! FLOW_DEF=tests/cases/floorplan_bad/portrush_bad.def openroad -no_init -no_splash -exit \
		scripts/checks/floorplan_rules.tcl > $(CHECK_FAULTS)/floorplan.log 2>&1
	grep -v 'via8_9' $(FLOW)/floorplan.def > $(CHECK_FAULTS)/no_m9_vias.def
	! python3 scripts/power/bumps.py $(CHECK_FAULTS)/no_m9_vias.def $(CHECK_FAULTS)/bumps.toml
	python3 scripts/checks/netlist_copy.py $(FLOW)/final.v $(SCAN)/fault.v --invert 'scan_out[5]'
	! { $(call shift_run,$(SCAN)/fault.v,fault); }
	grep -q '^FAIL: chain 5 ' $(SCAN)/fault.log
	sed 's/^\( *hresp *\)<= 1.b0;/\1<= hresp;/' rtl/ahb_slave.sv > $(CHECK_FAULTS)/ahb_slave.sv
	! cmp -s rtl/ahb_slave.sv $(CHECK_FAULTS)/ahb_slave.sv
	{ sed -e 's://.*::' -e '/^ *$$/d' -e 's:^rtl/ahb_slave.sv$$:$(CHECK_FAULTS)/ahb_slave.sv:' $(RTL_LIST); \
		echo tb/macros/fakeram_256x64.sv; echo tb/macros/fakeram_256x128.sv; \
		echo $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
		echo tb/portrush_x_tb.sv; } > $(CHECK_FAULTS)/x_check.f
	! $(call simulate,$(CHECK_FAULTS)/x_check.f,portrush_x_tb,+period_ns=0.714,$(CHECK_FAULTS)/x_check.log)
	grep -q 'ahb_hreadyout . ahb_hresp x' $(CHECK_FAULTS)/x_check.log
	! FLOW_DEF=$(FLOW)/place.def FLOW_SDC=$(SDC_FUNC) openroad -no_init -no_splash -threads 4 -exit \
		scripts/checks/clock_skew.tcl > $(CHECK_FAULTS)/clock_skew.log 2>&1
	grep -q '^FAIL: .* unrouted' $(CHECK_FAULTS)/clock_skew.log
	mkdir -p $(CHECK_FAULTS)/clock_mean
	! FLOW_DEF=$(FLOW)/final.def FLOW_SDC=$(SDC_FUNC) FLOW_WORK=$(CHECK_FAULTS)/clock_mean CLOCK_MEAN_PS=100 FLOW_PENDING=/dev/null \
		openroad -no_init -no_splash -threads 4 -exit scripts/checks/clock_skew.tcl > $(CHECK_FAULTS)/clock_mean.log 2>&1
	grep -q '^FAIL: clk mean arrival .* is over 100 ps' $(CHECK_FAULTS)/clock_mean.log
	@mkdir -p $(CHECK_FAULTS)/route
	awk '/^NETS / { nets = 1 } \
		nets && stage == 0 && /^ *\+ ROUTED/ { stage = 1 } \
		stage == 1 { if (/;$$/) { print "      ;"; stage = 2 } next } \
		stage == 2 && /^ *NEW M1 .* VIA12 ;$$/ { print "      ;"; stage = 3; next } \
		!turned && /fakeram_256x[0-9]+ \+ FIXED \(.*\) N ;$$/ { sub(/ N ;$$/, " S ;"); turned = 1 } \
		/^ *- VSS \( \* VSS \)/ { sub(/\( \* VSS \)/, "( * VSS_OPEN )") } \
		{ print }' $(FLOW)/final.def > $(CHECK_FAULTS)/route/final.def
	FLOW_DB=$(FLOW)/final.odb FLOW_BAD_DB=$(CHECK_FAULTS)/route/short.odb \
		$(call layout,scripts/checks/plant_short.tcl,$(CHECK_FAULTS)/route/short.log)
	FLOW_DB=$(CHECK_FAULTS)/route/short.odb FLOW_DRC=$(CHECK_FAULTS)/route/final_drc.rpt \
		$(call layout,scripts/checks/route_drc.tcl,$(CHECK_FAULTS)/route/final_drc.log)
	sed -e 's/ ahb_hsel / ahb_hsell /' -e 's/-period 714 /-period 200 /' -e '/^set_input_delay .*rst_n/d' \
		$(SDC_FUNC) > $(CHECK_FAULTS)/route/portrush_func.sdc
	FLOW_PENDING=/dev/null $(call route_rules,$(CHECK_FAULTS)/route/final.def,$(CHECK_FAULTS)/route/final_drc.rpt,$(SDC_FUNC),$(CHECK_FAULTS)/route/layout.log,1000) & \
		layout=$$!; \
		FLOW_PENDING=/dev/null $(call route_rules,$(FLOW)/final.def,$(FINAL_DRC),$(CHECK_FAULTS)/route/portrush_func.sdc,$(CHECK_FAULTS)/route/constraints.log) & \
		constraints=$$!; \
		layout_status=0; wait $$layout || layout_status=$$?; \
		constraints_status=0; wait $$constraints || constraints_status=$$?; \
		test $$layout_status -ne 0 && test $$constraints_status -ne 0
	for rule in router_drc unrouted_nets unreached_pins supply_pins macros parasitics placed_cells; do \
		grep -q "^FAIL  $$rule (func)" $(CHECK_FAULTS)/route/layout.log || { echo "test-checks: $$rule passed its bad input"; exit 1; }; \
	done
	for rule in sdc_objects unconstrained_endpoints setup_slack; do \
		grep -q "^FAIL  $$rule (func)" $(CHECK_FAULTS)/route/constraints.log || { echo "test-checks: $$rule passed its bad input"; exit 1; }; \
	done
	grep -q '^FAIL  setup_slack (func): worst -' $(CHECK_FAULTS)/route/constraints.log
	@mkdir -p $(CHECK_FAULTS)/ir_report/ir
	printf '%s\n' '########## IR report #################' 'Net              : VDD' \
		'Total power      : 2.53e-01 W' 'Supply voltage   : 7.00e-01 V' 'Worstcase voltage: 6.85e-01 V' \
		'Worstcase IR drop: 1.46e-02 V' 'Percentage drop  : 2.09 %' '####################' 'SCRIPT FINISHED' \
		| grep -v '^Worstcase IR drop' > $(CHECK_FAULTS)/ir_report/ir/VDD.log
	! python3 scripts/power/ir_report.py --signoff $(CHECK_FAULTS)/ir_report --out $(CHECK_FAULTS)/ir_report/ir.rpt \
		--map $(CHECK_FAULTS)/ir_report/ir.png 2> $(CHECK_FAULTS)/ir_report/report.log
	grep -q "VDD.log: no 'Worstcase IR drop' line" $(CHECK_FAULTS)/ir_report/report.log
	$(MAKE) --no-print-directory test-views
	rm -rf $(CHECK_FAULTS)/copy_start && cp -r rtl $(CHECK_FAULTS)/copy_start
	awk '/if \(start\) begin/ && ++seen == 2 { sub(/if \(start\)/, "if (!start)") } { print }' \
		rtl/command_dispatcher.sv > $(CHECK_FAULTS)/copy_start/command_dispatcher.sv
	! cmp -s rtl/command_dispatcher.sv $(CHECK_FAULTS)/copy_start/command_dispatcher.sv
	! BUILD=$(CHECK_FAULTS)/copy_start sh tb/run_assertions.sh $(CHECK_FAULTS)/copy_start commands
	grep -q 'command copy changed' $(CHECK_FAULTS)/copy_start/tb/assertions/test=commands.log
	rm -rf $(CHECK_FAULTS)/copy_clock && cp -r rtl $(CHECK_FAULTS)/copy_clock
	sed 's/^\( *\.CLK *\)(clk)/\1(~clk)/' rtl/clock_gate.sv > $(CHECK_FAULTS)/copy_clock/clock_gate.sv
	! cmp -s rtl/clock_gate.sv $(CHECK_FAULTS)/copy_clock/clock_gate.sv
	! BUILD=$(CHECK_FAULTS)/copy_clock sh tb/run_assertions.sh $(CHECK_FAULTS)/copy_clock commands
	grep -q 'gated clock rose' $(CHECK_FAULTS)/copy_clock/tb/assertions/test=commands.log
	@echo "test-checks: every check failed on its bad input"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_SDC     := $(HANDOFF)/model_constraints
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/portrush_$(corner).lib)
HANDOFF_VIEWS   := portrush.gds portrush.odb portrush.def portrush.lef portrush.v \
                   $(foreach mode,$(HANDOFF_MODES),portrush_$(mode).sdc) \
                   $(foreach corner,$(HANDOFF_CORNERS),portrush_$(corner).lib portrush_$(corner).spef) \
                   portrush_ir.rpt

.PHONY: handoff check-views test-views

handoff: $(HANDOFF)/views.done $(HANDOFF_LIBS) $(HANDOFF)/portrush_ir.rpt
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF)/$$view || { echo "handoff: $$view missing or empty"; exit 1; }; done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"
	@$(MAKE) --no-print-directory check-views

# The signed-off GDS, database, DEF and netlist are copied as they are
$(HANDOFF)/views.done: $(FLOW)/finish.done $(SETUP) flow/handoff.tcl
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(FLOW)/final.gds $(HANDOFF)/portrush.gds
	cp $(FLOW)/final.odb $(HANDOFF)/portrush.odb
	cp $(FLOW)/final.def $(HANDOFF)/portrush.def
	cp $(FLOW)/final.v   $(HANDOFF)/portrush.v
	HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(call layout,flow/handoff.tcl,$(HANDOFF)/views.log)
	@touch $@

# The timing models are written without the inputs' driving cell, which the
# top replaces with its own driver.
$(HANDOFF_SDC)/portrush_func.sdc: $(HANDOFF)/views.done
	@mkdir -p $(HANDOFF_SDC)
	grep -v '^set_driving_cell' constraints/portrush_common.sdc > $(HANDOFF_SDC)/portrush_common.sdc
	sed 's:constraints/portrush_common.sdc:$(HANDOFF_SDC)/portrush_common.sdc:' $(SDC_FUNC) > $@
	grep -q '^source $(HANDOFF_SDC)/portrush_common.sdc' $@

# One session a corner, with only that corner's libraries read
$(HANDOFF)/portrush_%.lib: $(HANDOFF_SDC)/portrush_func.sdc flow/handoff_timing.tcl $(wildcard tools/view_hooks.tcl)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* FLOW_SDC=$(HANDOFF_SDC)/portrush_func.sdc \
		$(call layout,flow/handoff_timing.tcl,$(HANDOFF)/timing_$*.log)

# Static drop at peak load, from the power and drop results of the last
# whole sign-off run
SIGNOFF_RESULTS := $(BUILD)/signoff/portrush

$(HANDOFF)/portrush_ir.rpt: $(HANDOFF)/views.done $(SIGNOFF_RESULTS)/report.json scripts/power/ir_report.py
	python3 scripts/power/ir_report.py --signoff $(SIGNOFF_RESULTS) --out $@ --map $(HANDOFF)/portrush_ir.png

# The views read back: ports, pin shapes and order, and at each corner the
# Liberty view's interface timing against the block's own. The view may be
# less demanding than the block by VIEWS_OPTIMISM_PS at most and more
# demanding by VIEWS_PESSIMISM_PS (integration notes, section 1.2).
VIEWS_OPTIMISM_PS  := 3
VIEWS_PESSIMISM_PS := 30
VIEWS_CHECK        := python3 scripts/checks/views.py $(HANDOFF) --interface doc/interface.rst

check-views:
	$(VIEWS_CHECK) --views $(HANDOFF_VIEWS) --corners $(HANDOFF_CORNERS) --untimed rst_n \
		--optimism $(VIEWS_OPTIMISM_PS) --pessimism $(VIEWS_PESSIMISM_PS) --work $(HANDOFF)/check

# The order must fail on the LEF with two window pins swapped, and the
# reading on a LEF line that it does not know.
test-views: $(HANDOFF)/views.done
	@mkdir -p $(CHECK_FAULTS)/views
	sed -e 's/ing0_window\[0\]$$/@swap@/' -e 's/ing0_window\[1\]$$/ing0_window[0]/' -e 's/@swap@$$/ing0_window[1]/' \
		$(HANDOFF)/portrush.lef > $(CHECK_FAULTS)/views/swapped.lef
	! $(VIEWS_CHECK) --lef $(CHECK_FAULTS)/views/swapped.lef --parts order > $(CHECK_FAULTS)/views/swapped.log
	grep -q '^FAIL order: north edge, pin 1: ing0_window\[1\] ' $(CHECK_FAULTS)/views/swapped.log
	sed '0,/^    USE SIGNAL ;$$/s//    USE SIGNAL ;\n    SHAPE_UNKNOWN 1 ;/' $(HANDOFF)/portrush.lef > $(CHECK_FAULTS)/views/unparsed.lef
	! $(VIEWS_CHECK) --lef $(CHECK_FAULTS)/views/unparsed.lef --parts order > $(CHECK_FAULTS)/views/unparsed.log
	grep -q '^FAIL read: .*unparsed: SHAPE_UNKNOWN 1 ;' $(CHECK_FAULTS)/views/unparsed.log
	@echo "test-views: the swapped pins and the unknown line were found"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Runs the steps in order and stops at the first failure
CI_STEPS := ci-bench assertions finish ci-early check-bumps check-floorplan check-route test-checks test-liberty equivalence scan-sim x-check

ci-bench: liberty
	signoff run signoff/portrush.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench

ci-early: $(FLOW)/place.done liberty
	signoff run signoff/portrush.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/ci-early

# A step that fails counts as a listed miss when signoff/pending holds a row
# whose key is the step's name; any other failure ends the run.
ci:
	@passed=0; listed=""; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		elif grep -q "^$$step " signoff/pending; then \
			echo "ci: $$step failed, listed in signoff/pending"; \
			listed="$$listed $$step"; \
		else \
			echo "ci: $$step failed"; \
			echo "ci: $$passed passed, 1 failed"; \
			exit 1; \
		fi; \
	done; \
	test -z "$$listed" || echo "ci: listed misses:$$listed"; \
	echo "ci: $$passed passed, 0 failed"

# ------------------------------------------------------------------------------
# Cells and power by group
# ------------------------------------------------------------------------------
# POWER_TSV may name sign-off's per-instance power of the same layout
cell-groups: $(FLOW)/finish.done
	@mkdir -p $(BUILD)/cell_groups
	CELL_GROUPS=$(BUILD)/cell_groups/final.txt POWER_TSV=$(POWER_TSV) \
		$(call layout,scripts/cell_groups.tcl,$(BUILD)/cell_groups/final.log)
	@cat $(BUILD)/cell_groups/final.txt
