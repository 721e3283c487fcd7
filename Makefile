# SCUPPER-CTU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

PYTHON ?= python3
STAGE = $(PYTHON) $(CURDIR)/flow/common/stage.py
KIT := $(FLOW_HOME)/platforms/asap7
ALL_TARGETS :=

# Synthesis, layout and simulation commands
include tools/tools.mk

# Whole sign-off runs
# Their parallel jobs leave the layouts alone, so they may differ from the
# flow's fixed thread count. SIGNOFF_RECORD=--record writes runs/signoff.csv.
SIGNOFF_JOBS ?= $(FLOW_THREADS)
SIGNOFF_RECORD ?=

# Pictures come from the open layout viewer, reduced to 16 colours to keep
# the committed copies small
LAYOUT_VIEWER ?= openroad -no_init -exit
IMAGE_REDUCE ?= convert -colors 16 -strip

# Macro views for the flow and sign-off
# Run-time copies of the kit's Liberty views without internal power, so that
# the specification's macro power is the only power of a bank.
MACRO_VIEWS := $(CURDIR)/build/macros
KIT_MACRO_LIBS = $(KIT)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/NLDM/fakeram_256x64.lib

.PHONY: macro-views
macro-views:
	@$(STAGE) --name macro-views --stamp build/stamps/macro_views \
	  --inputs flow/common/macro_views.py $(KIT_MACRO_LIBS) \
	  --outputs $(foreach lib,$(KIT_MACRO_LIBS),$(MACRO_VIEWS)/$(notdir $(lib))) -- \
	  "$(PYTHON) flow/common/macro_views.py --out $(MACRO_VIEWS) $(KIT_MACRO_LIBS)"

# Levels
include flow/ctu_slice/slice.mk
-include flow/scupper_ctu/top.mk

# Verification and CI
include tools/equivalence.mk
include tools/simulation.mk
include tools/flat.mk
include tools/power.mk
include tools/handoff.mk
include checks.mk

.PHONY: all
all: $(ALL_TARGETS)
