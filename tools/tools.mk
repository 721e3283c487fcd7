# Tools

# Installed programs
SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= /usr/local/bin/poppy
EQUIV_EXE ?= /usr/local/bin/eqcheck

# Threads of one level's run, fixed so that runs repeat exactly
FLOW_THREADS ?= 4

# Synthesis of one level
# tools/synth.tcl takes its settings from SYNTH_* in the environment.
SYNTH_RUN = $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl

# Stock flow with the layout tool in place of OpenROAD
# Stages are called by their do- targets, so the flow's own date checks
# never redo a stage. The project's content stamps decide instead.
FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)

# Layout tool in batch mode, for the project's own Tcl steps
PNR_RUN = $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit
