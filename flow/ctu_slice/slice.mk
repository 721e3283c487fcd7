# ctu_slice build rules

SLICE_BUILD := $(CURDIR)/build/ctu_slice
SLICE_RESULTS := $(SLICE_BUILD)/results
SLICE_STAMPS := $(SLICE_BUILD)/stamps

# Sources
SLICE_RTL = rtl/ctu_pkg.sv $(sort $(wildcard rtl/slice/*_pkg.sv)) $(sort $(wildcard rtl/lib/*.sv)) \
	$(sort $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv))) rtl/ctu_slice.sv
SLICE_SDC = constraints/ctu_slice.sdc constraints/ctu_slice_drivers.sdc

# Synthesis libraries
# SS only, LVT ahead of SLVT, the banks' run-time view last.
SLICE_SYNTH_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(MACRO_VIEWS)/fakeregfile_128x64.lib
SLICE_SYNTH_EFFORT = high
SLICE_SYNTH_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeregfile_128x64.lef

# Cells kept out
# DFFHQx4 has no scan twin, flops stay LVT, and the scan and clock gate cells
# come only from the RTL and the scan swap.
SLICE_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL* DFFHQx4* DFFHQN*_SL DFFASRHQN*_SL DHL*_SL DLL*_SL
SLICE_LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_SL ICG* DFFL* DFFHQx4* DFFHQN*_SL DFFASRHQN*_SL DHL*_SL DLL*_SL

# Stock flow on the slice
SLICE_FLOW = $(FLOW_RUN) DESIGN_CONFIG=$(CURDIR)/flow/ctu_slice/config.mk \
	PROJECT_ROOT=$(CURDIR) SLICE_BUILD=$(SLICE_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) \
	WORK_HOME=$(SLICE_BUILD) RESULTS_DIR=$(SLICE_RESULTS) LOG_DIR=$(SLICE_BUILD)/logs \
	REPORTS_DIR=$(SLICE_BUILD)/reports OBJECTS_DIR=$(SLICE_BUILD)/objects \
	DONT_USE_CELLS='$(SLICE_LAYOUT_DONT_USE)'
# Each stage's digest also holds its command line, so a change of the tools or
# of a rule's settings redoes the stage too.
SLICE_SETTINGS = flow/ctu_slice/config.mk

SLICE_NETLIST := $(SLICE_BUILD)/synth/ctu_slice.v
SLICE_PLACED_DEF := $(SLICE_BUILD)/ctu_slice_placed.def
SLICE_POWER_SOURCES := $(SLICE_BUILD)/power_sources.toml
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract

# Synthesis
.PHONY: slice-synth
slice-synth: macro-views
	@$(STAGE) --name slice-synth --stamp $(SLICE_STAMPS)/synth \
	  --inputs $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(SLICE_SYNTH_LIBS) $(SLICE_SYNTH_LEFS) \
	  --words "$(SLICE_SYNTH_DONT_USE)" --outputs $(SLICE_NETLIST) -- \
	  "env SYNTH_TOP=ctu_slice SYNTH_NETLIST=$(SLICE_NETLIST) SYNTH_REPORTS=$(SLICE_BUILD)/synth/reports \
	    SYNTH_EFFORT=$(SLICE_SYNTH_EFFORT) \
	    SYNTH_THREADS=$(FLOW_THREADS) SYNTH_SDC='$(SLICE_SDC)' SYNTH_RTL='$(SLICE_RTL)' \
	    SYNTH_LIBS='$(SLICE_SYNTH_LIBS)' SYNTH_LEFS='$(SLICE_SYNTH_LEFS)' SYNTH_DONT_USE='$(SLICE_SYNTH_DONT_USE)' \
	    $(SYNTH_RUN) > $(SLICE_BUILD)/synth/synth.log 2>&1 || { tail -30 $(SLICE_BUILD)/synth/synth.log; exit 1; }; \
	  tail -8 $(SLICE_BUILD)/synth/synth.log; \
	  $(PYTHON) flow/common/netlist_stats.py --lef $(SLICE_SYNTH_LEFS) --netlist $(SLICE_NETLIST) \
	    | tee $(SLICE_BUILD)/synth/cell_counts.txt"
	@$(STAGE) --name slice-synth-db --stamp $(SLICE_STAMPS)/synth_db \
	  --inputs $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SETTINGS) --outputs $(SLICE_RESULTS)/1_synth.odb -- \
	  "mkdir -p $(SLICE_RESULTS) && cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v && \
	   cat $(SLICE_SDC) > $(SLICE_RESULTS)/1_2_yosys.sdc && $(SLICE_FLOW) do-1_synth"

# Floorplan, scan swap, taps and power grid
.PHONY: slice-floorplan
slice-floorplan: slice-synth
	@$(STAGE) --name slice-outline --stamp $(SLICE_STAMPS)/outline \
	  --inputs $(SLICE_NETLIST) flow/ctu_slice/floorplan.py $(SLICE_SETTINGS) \
	  --outputs $(SLICE_BUILD)/plan/outline.mk -- \
	  "mkdir -p $(SLICE_BUILD)/plan && $(PYTHON) flow/ctu_slice/floorplan.py outline --netlist $(SLICE_NETLIST) \
	    --lef $(SLICE_SYNTH_LEFS) --config flow/ctu_slice/config.mk \
	    --out $(SLICE_BUILD)/plan/outline.mk | tee $(SLICE_BUILD)/plan/outline.txt"
	@$(STAGE) --name slice-floorplan --stamp $(SLICE_STAMPS)/floorplan \
	  --inputs $(SLICE_RESULTS)/1_synth.odb $(SLICE_BUILD)/plan/outline.mk flow/ctu_slice/floorplan.py \
	    flow/ctu_slice/floorplan.tcl flow/ctu_slice/pdn.tcl flow/common/scan_swap.tcl flow/common/dont_use.tcl \
	    $(SLICE_SETTINGS) \
	  --outputs $(SLICE_RESULTS)/2_floorplan.odb -- \
	  "$(SLICE_FLOW) do-floorplan"
	@$(STAGE) --name slice-floorplan-views --stamp $(SLICE_STAMPS)/floorplan_views \
	  --inputs $(SLICE_RESULTS)/2_floorplan.odb flow/common/floorplan_views.tcl $(SLICE_SETTINGS) \
	  --outputs $(SLICE_POWER_SOURCES) $(SLICE_BUILD)/ctu_slice_floorplan.def -- \
	  "$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/floorplan_views.tcl RUN_LOG_NAME_STEM=2_views \
	    POWER_SOURCES_FILE=$(SLICE_POWER_SOURCES) FLOORPLAN_DEF=$(SLICE_BUILD)/ctu_slice_floorplan.def"

# Placement, scan stitching and placed reports
.PHONY: slice-place
slice-place: slice-floorplan
	@$(STAGE) --name slice-place --stamp $(SLICE_STAMPS)/place \
	  --inputs $(SLICE_RESULTS)/2_floorplan.odb flow/common/scan_stitch.tcl $(SLICE_SETTINGS) \
	  --outputs $(SLICE_RESULTS)/3_place.odb -- \
	  "$(SLICE_FLOW) do-place"
	@$(STAGE) --name slice-place-report --stamp $(SLICE_STAMPS)/place_report \
	  --inputs $(SLICE_RESULTS)/3_place.odb flow/common/report_placed.tcl $(SLICE_SETTINGS) \
	  --outputs $(SLICE_PLACED_DEF) $(SLICE_BUILD)/reports/placed_timing.txt -- \
	  "$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report \
	    PLACED_DEF=$(SLICE_PLACED_DEF) PLACED_REPORT=$(SLICE_BUILD)/reports/placed_timing.txt > /dev/null && \
	   cat $(SLICE_BUILD)/reports/placed_timing.txt"
	@$(STAGE) --name slice-place-image --stamp $(SLICE_STAMPS)/place_image \
	  --inputs $(SLICE_PLACED_DEF) flow/common/layout_image.tcl \
	  --outputs doc/images/ctu_slice_placed.png -- \
	  "QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(SLICE_SYNTH_LEFS)' IMAGE_DEF=$(SLICE_PLACED_DEF) \
	    IMAGE_FILE=$(SLICE_BUILD)/reports/placed.png IMAGE_WIDTH=480 \
	    $(LAYOUT_VIEWER) flow/common/layout_image.tcl && \
	   $(IMAGE_REDUCE) $(SLICE_BUILD)/reports/placed.png doc/images/ctu_slice_placed.png"
	@$(PYTHON) flow/common/check_floorplan.py --level ctu_slice --config flow/ctu_slice/config.mk \
	  --limits signoff/ctu_slice.limits.toml --floorplan-def $(SLICE_BUILD)/ctu_slice_floorplan.def \
	  --def $(SLICE_PLACED_DEF) --lef $(SLICE_SYNTH_LEFS) | tee $(SLICE_BUILD)/reports/check_floorplan.txt

# Abstract for the top's placement
# Each corner's timing view is written in a session of its own.
.PHONY: slice-abstract
slice-abstract: slice-place
	@$(STAGE) --name slice-abstract --stamp $(SLICE_STAMPS)/abstract \
	  --inputs $(SLICE_RESULTS)/3_place.odb constraints/ctu_slice.sdc flow/common/write_abstract.tcl $(SLICE_SETTINGS) \
	  --outputs $(SLICE_ABSTRACT)/ctu_slice.lef $(SLICE_ABSTRACT)/ctu_slice_slow.lib $(SLICE_ABSTRACT)/ctu_slice_fast.lib -- \
	  "for corner in slow fast; do \
	     $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=3_abstract_\$$corner \
	       CORNERS=\$$corner ABSTRACT_DIR=$(SLICE_ABSTRACT) ABSTRACT_SDC=$(CURDIR)/constraints/ctu_slice.sdc \
	       | grep '^abstract:' || exit 1; \
	   done"

# Sign-off's early checks on the placed layout, in a folder of their own
SLICE_SIGNOFF_CONFIG ?= signoff/ctu_slice.toml

.PHONY: slice-early
slice-early: slice-place
	signoff run $(SLICE_SIGNOFF_CONFIG) -j $(FLOW_THREADS) --out $(SLICE_BUILD)/signoff_early \
	  --early $(SLICE_PLACED_DEF)
ALL_TARGETS += slice-abstract
