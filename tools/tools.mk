# ==============================================================================
# tools.mk
# Command lines of the synthesis, layout and simulation tools
# ==============================================================================

THREADS ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(call synthesize,FILE_LIST,SDC,NETLIST,REPORT_DIR)
synthesize = gatesyn --run-record $(4)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; false; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error' $(2) | tail -20; false; }
