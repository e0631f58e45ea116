# ==============================================================================
# checks.mk
# Command lines of the simulation and equivalence checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Compile and run in four states; the bench's own runner takes the same command
export FOUR_STATE_SIM := poppy sim --timescale 1ns/1ps --threads 4

# Options of that command that start the lanes in two states at random, for
# runs that must not start the identification counts at X
export LANE_RANDOM_START := --two-state=random:1 --two-state-module portrush_lane

# $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
simulate = $(FOUR_STATE_SIM) -f $(1) --top $(2) $(3) > $(4) 2>&1

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
comma := ,
empty :=
space := $(empty) $(empty)

EQUIVALENCE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS := $(foreach vt,LVT RVT SLVT, \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(EQUIVALENCE_LIB_DIR)/fakeram_256x64.lib $(EQUIVALENCE_LIB_DIR)/fakeram_256x128.lib

# $(call equivalence_reference,RTL_FILES,REFERENCE): the RTL without scan_out,
# which only the netlist drives
equivalence_reference = gatesyn ref --top portrush \
	--lib $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	--lib $(EQUIVALENCE_LIB_DIR)/fakeram_256x64.lib --lib $(EQUIVALENCE_LIB_DIR)/fakeram_256x128.lib \
	--remove-port scan_out --findings $(2).findings -o $(2) $(1) > $(2).log 2>&1 \
	|| { tail -20 $(2).log; false; }

# $(call equivalence,WORK_DIR,HINTS) proves WORK_DIR/in/netlist.v against
# WORK_DIR/in/reference.v and ends with eqcheck's exit code: 0 equivalent,
# 1 not, 2 no answer. eqcheck refuses a path through a link and inputs in its
# own folder, so WORK_DIR is a real path and the inputs lie one folder below.
equivalence = sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))|" \
	-e "s|@HINTS@|$(2)|" -e "s|@THREADS@|4|" tools/eqcheck.job > $(1)/job.yaml \
	&& ( cd $(1) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h 'Verdict:' eqcheck.out | sed 's/^.*\] //' | cut -c1-300; exit $$status; } )
