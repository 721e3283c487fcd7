# scupper_ctu build rules

TOP_BUILD := $(CURDIR)/build/scupper_ctu
TOP_RESULTS := $(TOP_BUILD)/results
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_REPORTS := $(TOP_BUILD)/reports

# Sources
# The slices are black boxes of their timing view, so their RTL stays out.
TOP_RTL = rtl/ctu_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/scupper_ctu.sv
TOP_SDC = constraints/scupper_ctu.sdc

# Slice views
# The slice's abstract and timing views, written by its own flow.
SLICE_VIEWS ?= $(CURDIR)/build/ctu_slice/abstract
SLICE_LEF ?= $(SLICE_VIEWS)/ctu_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/ctu_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/ctu_slice_fast.lib
TOP_SLICE_VIEWS = $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
TOP_TIMING_VIEWS = $(TOP_SLICE_VIEWS) $(MACRO_VIEWS)/fakeregfile_128x64.lib $(MACRO_VIEWS)/fakeram_256x64.lib

# Synthesis libraries
# SS LVT, then the memories' run-time views and the slice's timing view.
TOP_SYNTH_LIBS = $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
	$(MACRO_VIEWS)/fakeregfile_128x64.lib $(MACRO_VIEWS)/fakeram_256x64.lib $(SLICE_LIB_SLOW)
TOP_SYNTH_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram_256x64.lef $(SLICE_LEF)

TOP_LAYOUT_LEFS = $(TOP_SYNTH_LEFS) $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out
# DFFHQx4 has no scan twin, flops stay LVT, and the scan and clock gate cells
# come only from the RTL and the scan swap.
TOP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL* DFFHQx4*
TOP_LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_SL ICG* DFFL* DFFHQx4* DFFHQN*_SL DFFASRHQN*_SL \
	DHL*_SL DLL*_SL

# Stock flow on the top
TOP_POWER_SOURCES := $(TOP_BUILD)/power_sources.toml
TOP_SLICE_LANDINGS := $(TOP_BUILD)/slice_m7_landings.txt
TOP_FLOW = $(FLOW_RUN) DESIGN_CONFIG=$(CURDIR)/flow/scupper_ctu/config.mk \
	PROJECT_ROOT=$(CURDIR) TOP_BUILD=$(TOP_BUILD) MACRO_VIEWS=$(MACRO_VIEWS) \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST) \
	WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_REPORTS) OBJECTS_DIR=$(TOP_BUILD)/objects \
	TOP_POWER_SOURCES=$(TOP_POWER_SOURCES) TOP_SLICE_LANDINGS=$(TOP_SLICE_LANDINGS) \
	DONT_USE_CELLS='$(TOP_LAYOUT_DONT_USE)'
TOP_SETTINGS = flow/scupper_ctu/config.mk flow/scupper_ctu/top.mk flow/scupper_ctu/layer_rc.tcl tools/tools.mk

# Floorplan generator, which queries the netlist in OpenROAD's Python
FLOORPLAN_PYTHON ?= openroad -python -no_splash -exit

TOP_NETLIST := $(TOP_BUILD)/synth/scupper_ctu.v
TOP_PLACED_DEF := $(TOP_BUILD)/scupper_ctu_placed.def
TOP_IMAGE := doc/images/scupper_ctu_placed.png

# Synthesis
.PHONY: top-synth
top-synth: macro-views
	@mkdir -p $(TOP_BUILD)/synth
	@$(STAGE) --name top-synth --stamp $(TOP_STAMPS)/synth \
	  --inputs $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_SETTINGS) $(TOP_SYNTH_LIBS) \
	  --words "$(TOP_SYNTH_DONT_USE)" --outputs $(TOP_NETLIST) -- \
	  "env SYNTH_TOP=scupper_ctu SYNTH_NETLIST=$(TOP_NETLIST) SYNTH_REPORTS=$(TOP_BUILD)/synth/reports \
	    SYNTH_THREADS=$(FLOW_THREADS) SYNTH_SDC=$(TOP_SDC) SYNTH_RTL='$(TOP_RTL)' \
	    SYNTH_LIBS='$(TOP_SYNTH_LIBS)' SYNTH_LEFS='$(TOP_SYNTH_LEFS)' SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
	    $(SYNTH_RUN) > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }; \
	  tail -8 $(TOP_BUILD)/synth/synth.log; \
	  $(PYTHON) flow/common/netlist_stats.py --lef $(TOP_SYNTH_LEFS) --netlist $(TOP_NETLIST) \
	    | tee $(TOP_BUILD)/synth/cell_counts.txt"
	@$(STAGE) --name top-synth-db --stamp $(TOP_STAMPS)/synth_db \
	  --inputs $(TOP_NETLIST) $(TOP_SDC) $(TOP_SETTINGS) $(TOP_SLICE_VIEWS) --outputs $(TOP_RESULTS)/1_synth.odb -- \
	  "mkdir -p $(TOP_RESULTS) && cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && \
	   cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && $(TOP_FLOW) do-1_synth"

# Floorplan, taps, power grid and bump feed points
.PHONY: top-floorplan
top-floorplan: top-synth
	@$(STAGE) --name top-plan --stamp $(TOP_STAMPS)/plan \
	  --inputs $(TOP_NETLIST) flow/scupper_ctu/floorplan.py $(TOP_SYNTH_LEFS) $(TOP_SETTINGS) \
	  --outputs $(TOP_BUILD)/plan/outline.mk $(TOP_BUILD)/plan/macros.tcl $(TOP_BUILD)/plan/pins.tcl -- \
	  "mkdir -p $(TOP_BUILD)/plan && $(FLOORPLAN_PYTHON) flow/scupper_ctu/floorplan.py \
	    --netlist $(TOP_NETLIST) --lef $(TOP_SYNTH_LEFS) --out $(TOP_BUILD)/plan \
	    > $(TOP_BUILD)/plan/plan.log 2>&1 || { tail -20 $(TOP_BUILD)/plan/plan.log; exit 1; }; \
	  grep '^floorplan:' $(TOP_BUILD)/plan/plan.log | tee $(TOP_BUILD)/plan/plan.txt"
	@$(STAGE) --name top-floorplan --stamp $(TOP_STAMPS)/floorplan \
	  --inputs $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/plan flow/scupper_ctu/pdn.tcl \
	    flow/scupper_ctu/bumps.tcl flow/scupper_ctu/pre_floorplan.tcl flow/scupper_ctu/post_floorplan.tcl \
	    flow/common/scan_swap.tcl \
	    $(TOP_SDC) $(TOP_TIMING_VIEWS) $(TOP_SETTINGS) \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb $(TOP_POWER_SOURCES) $(TOP_SLICE_LANDINGS) -- \
	  "$(TOP_FLOW) do-floorplan && grep -h 'FLW-09[0-4]' $(TOP_BUILD)/logs/2_*.log"

# Placement, placed timing, capture timing and the picture
.PHONY: top-place
top-place: top-floorplan
	@$(STAGE) --name top-place --stamp $(TOP_STAMPS)/place \
	  --inputs $(TOP_RESULTS)/2_floorplan.odb flow/scupper_ctu/scan_stitch.tcl \
	    flow/scupper_ctu/post_detail_place.tcl $(TOP_TIMING_VIEWS) $(TOP_SETTINGS) \
	  --outputs $(TOP_RESULTS)/3_place.odb -- \
	  "$(TOP_FLOW) do-place && grep -h 'FLW-096' $(TOP_BUILD)/logs/3_*.log"
	@$(STAGE) --name top-place-report --stamp $(TOP_STAMPS)/place_report \
	  --inputs $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/logs/3_5_place_dp.log $(TOP_SDC) flow/scupper_ctu/placed_timing.tcl \
	    flow/scupper_ctu/capture_timing.tcl tools/top/failing_paths.tcl $(TOP_TIMING_VIEWS) $(TOP_SETTINGS) \
	  --outputs $(TOP_PLACED_DEF) $(TOP_REPORTS)/placed_timing.txt $(TOP_REPORTS)/capture_timing.txt -- \
	  "$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scupper_ctu/placed_timing.tcl RUN_LOG_NAME_STEM=3_report \
	    PLACED_DEF=$(TOP_PLACED_DEF) PLACED_REPORT=$(TOP_REPORTS)/placed_timing.txt \
	    FAILING_PATHS_TCL=$(CURDIR)/tools/top/failing_paths.tcl > /dev/null && \
	   $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scupper_ctu/capture_timing.tcl RUN_LOG_NAME_STEM=3_capture \
	    CAPTURE_REPORT=$(TOP_REPORTS)/capture_timing.txt > /dev/null && \
	   { echo; echo 'Setup repair after detailed placement, flow constraints, both corners:'; \
	     grep -h -A2 '^setup repair:' $(TOP_BUILD)/logs/3_5_place_dp.log; } >> $(TOP_REPORTS)/placed_timing.txt && \
	   cat $(TOP_REPORTS)/placed_timing.txt $(TOP_REPORTS)/capture_timing.txt"
	@$(STAGE) --name top-place-image --stamp $(TOP_STAMPS)/place_image \
	  --inputs $(TOP_PLACED_DEF) flow/scupper_ctu/picture.tcl \
	  --outputs $(TOP_IMAGE) -- \
	  "QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TOP_LAYOUT_LEFS)' IMAGE_DEF=$(TOP_PLACED_DEF) \
	    IMAGE_FILE=$(TOP_REPORTS)/placed_large.png IMAGE_WIDTH=2400 \
	    $(LAYOUT_VIEWER) flow/scupper_ctu/picture.tcl > $(TOP_BUILD)/logs/3_picture.log 2>&1 && \
	   $(IMAGE_REDUCE) $(TOP_REPORTS)/placed_large.png -resize 1100x PNG8:$(CURDIR)/$(TOP_IMAGE) && \
	   ls -l $(TOP_IMAGE)"

# Sign-off's early checks on the placed layout, in a folder of their own
TOP_SIGNOFF_CONFIG ?= signoff/scupper_ctu.toml
.PHONY: top-early
top-early: top-place
	signoff run $(TOP_SIGNOFF_CONFIG) --early $(TOP_PLACED_DEF) --out $(TOP_BUILD)/signoff_early

ALL_TARGETS += top-place
