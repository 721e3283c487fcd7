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
	  --inputs $(SLICE_RESULTS)/1_synth.odb $(SLICE_SDC) $(SLICE_BUILD)/plan/outline.mk flow/ctu_slice/floorplan.py \
	    flow/ctu_slice/floorplan.tcl flow/ctu_slice/pdn.tcl flow/common/scan_swap.tcl flow/common/dont_use.tcl flow/common/spare_cells.tcl \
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
	  --inputs $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_SDC) flow/common/scan_stitch.tcl flow/ctu_slice/padding.tcl \
	    $(SLICE_SETTINGS) \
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

# Settings from the clock tree on
# Each later stage reads its own settings file, which includes the earlier
# ones, so that a change to routing does not redo placement.
include tools/ctu_slice.mk
SLICE_CTS_FLOW = $(SLICE_FLOW) $(SLICE_PNR_SETTINGS) DESIGN_CONFIG=$(CURDIR)/flow/ctu_slice/cts.mk
SLICE_ROUTE_FLOW = $(SLICE_FLOW) $(SLICE_PNR_SETTINGS) DESIGN_CONFIG=$(CURDIR)/flow/ctu_slice/route.mk
SLICE_CTS_SETTINGS = $(SLICE_SETTINGS) flow/ctu_slice/cts.mk tools/cts.mk flow/ctu_slice/layer_rc.tcl flow/ctu_slice/padding.tcl \
	tools/ctu_slice.mk
SLICE_ROUTE_SETTINGS = $(SLICE_CTS_SETTINGS) flow/ctu_slice/route.mk flow/ctu_slice/pre_global_route.tcl
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_REPORT = $(SLICE_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl

SLICE_FINAL_DEF := $(SLICE_RESULTS)/6_final.def
SLICE_FINAL_GDS := $(SLICE_RESULTS)/6_final.gds
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_VIEW_FILES = $(SLICE_VIEWS)/ctu_slice.lef $(foreach corner,slow typical fast,$(SLICE_VIEWS)/ctu_slice_$(corner).lib)
SLICE_POWER_CONFIG := signoff/ctu_slice.power.toml

# Clock tree, banks on the register tree, repair against the tree's budgets
.PHONY: slice-cts
slice-cts: slice-place
	@$(STAGE) --name slice-cts --stamp $(SLICE_STAMPS)/cts \
	  --inputs $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc constraints/ctu_slice.sdc \
	    flow/ctu_slice/pre_cts.tcl flow/ctu_slice/post_cts.tcl $(SLICE_CTS_SETTINGS) \
	  --outputs $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc -- \
	  "$(SLICE_CTS_FLOW) do-cts > /dev/null && grep -h 'FLW-094\|^post cts\|^worst slack\|^tns' \
	    $(SLICE_BUILD)/logs/4_1_cts.log"
	@$(STAGE) --name slice-cts-report --stamp $(SLICE_STAMPS)/cts_report \
	  --inputs $(SLICE_RESULTS)/4_cts.odb flow/common/report_stage.tcl $(SLICE_CTS_SETTINGS) \
	  --outputs $(SLICE_REPORTS)/cts_timing.txt -- \
	  "$(SLICE_REPORT) RUN_LOG_NAME_STEM=4_report STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc \
	    STAGE_PARASITICS=placement STAGE_REPORT=$(SLICE_REPORTS)/cts_timing.txt > /dev/null && \
	   cat $(SLICE_REPORTS)/cts_timing.txt"

# Global routing with repair, detailed routing, a timing ECO on extracted
# wires, and filler cells
.PHONY: slice-route
slice-route: slice-cts
	@$(STAGE) --name slice-global-route --stamp $(SLICE_STAMPS)/global_route \
	  --inputs $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc $(SLICE_ROUTE_SETTINGS) \
	  --outputs $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc -- \
	  "$(SLICE_ROUTE_FLOW) do-5_1_grt > /dev/null && grep -h 'GRT-0018\|GRT-0096\|[Oo]verflow' \
	    $(SLICE_BUILD)/logs/5_1_grt.log | tail -12"
	@$(STAGE) --name slice-global-route-report --stamp $(SLICE_STAMPS)/global_route_report \
	  --inputs $(SLICE_RESULTS)/5_1_grt.odb flow/common/report_stage.tcl $(SLICE_ROUTE_SETTINGS) \
	  --outputs $(SLICE_REPORTS)/global_route_timing.txt -- \
	  "$(SLICE_REPORT) RUN_LOG_NAME_STEM=5_report STAGE_DB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc \
	    STAGE_PARASITICS=global_routing STAGE_REPORT=$(SLICE_REPORTS)/global_route_timing.txt > /dev/null && \
	   cat $(SLICE_REPORTS)/global_route_timing.txt"
	@$(STAGE) --name slice-detail-route --stamp $(SLICE_STAMPS)/detail_route \
	  --inputs $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_ROUTE_SETTINGS) \
	  --outputs $(SLICE_RESULTS)/5_2_route_pre_eco.odb -- \
	  "$(SLICE_ROUTE_FLOW) do-5_2_route > /dev/null || { tail -20 $(SLICE_BUILD)/logs/5_2_route.log; exit 1; }; \
	   cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_pre_eco.odb; \
	   grep -h 'DRT-0199' $(SLICE_BUILD)/logs/5_2_route.log | tail -1"
	@$(STAGE) --name slice-eco --stamp $(SLICE_STAMPS)/eco \
	  --inputs $(SLICE_RESULTS)/5_2_route_pre_eco.odb $(SLICE_RESULTS)/5_1_grt.sdc tools/routed_eco.tcl flow/common/vt_recover.tcl \
	    constraints/ctu_slice.sdc $(SLICE_ROUTE_SETTINGS) \
	  --outputs $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc -- \
	  "$(SLICE_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/tools/routed_eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null || \
	     { tail -20 $(SLICE_BUILD)/logs/5_4_eco.log; exit 1; }; \
	   grep -h '^eco:' $(SLICE_BUILD)/logs/5_4_eco.log; \
	   $(SLICE_ROUTE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc > /dev/null || \
	     { tail -20 $(SLICE_BUILD)/logs/5_3_fillcell.log; exit 1; }; \
	   grep -h 'Design area' $(SLICE_BUILD)/logs/5_3_fillcell.log | tail -1"

# Final database, DEF, SPEF, GDS and the routed picture
.PHONY: slice-final slice-gds
slice-final: slice-route
	@$(STAGE) --name slice-final --stamp $(SLICE_STAMPS)/final \
	  --inputs $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc $(SLICE_ROUTE_SETTINGS) \
	  --outputs $(SLICE_RESULTS)/6_final.odb $(SLICE_FINAL_DEF) $(SLICE_RESULTS)/6_final.spef \
	    $(SLICE_RESULTS)/6_final.v -- \
	  "$(SLICE_ROUTE_FLOW) do-finish > /dev/null && grep -h -A14 '^Cell type report' $(SLICE_BUILD)/logs/6_report.log"
	@$(STAGE) --name slice-gds --stamp $(SLICE_STAMPS)/gds \
	  --inputs $(SLICE_FINAL_DEF) $(SLICE_ROUTE_SETTINGS) --outputs $(SLICE_FINAL_GDS) -- \
	  "$(SLICE_ROUTE_FLOW) do-gds > /dev/null && ls -l $(SLICE_FINAL_GDS)"
	@$(STAGE) --name slice-final-report --stamp $(SLICE_STAMPS)/final_report \
	  --inputs $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef flow/common/report_stage.tcl \
	    $(SLICE_SDC) \
	    $(SLICE_ROUTE_SETTINGS) \
	  --outputs $(SLICE_REPORTS)/final_timing.txt -- \
	  "rm -rf $(SLICE_REPORTS)/final_summaries && mkdir -p $(SLICE_REPORTS)/final_summaries && \
	   echo '# Empty: the session reads the constraints of the level once the parasitics are in' \
	     > $(SLICE_REPORTS)/final_summaries/none.sdc && \
	   for corner in slow fast; do \
	     $(SLICE_REPORT) RUN_LOG_NAME_STEM=6_timing_\$$corner CORNERS=\$$corner STAGE_DB=6_final.odb \
	       STAGE_SDC=../reports/final_summaries/none.sdc STAGE_BUDGET_SDC='$(addprefix $(CURDIR)/,$(SLICE_SDC))' STAGE_PARASITICS=extracted \
	       STAGE_SPEF=$(SLICE_RESULTS)/6_final.spef STAGE_REPORT=$(SLICE_REPORTS)/final_timing.txt \
	       STAGE_SUMMARY_DIR=$(SLICE_REPORTS)/final_summaries STAGE_SUMMARY_ONLY=1 > /dev/null || exit 1; \
	   done && \
	   $(SLICE_REPORT) RUN_LOG_NAME_STEM=6_timing STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc \
	    STAGE_BUDGET_SDC='$(addprefix $(CURDIR)/,$(SLICE_SDC))' STAGE_SUMMARY_DIR=$(SLICE_REPORTS)/final_summaries \
	    STAGE_PARASITICS=extracted STAGE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	    STAGE_REPORT=$(SLICE_REPORTS)/final_timing.txt > /dev/null && \
	   cat $(SLICE_REPORTS)/final_timing.txt"
	@$(STAGE) --name slice-routed-image --stamp $(SLICE_STAMPS)/routed_image \
	  --inputs $(SLICE_FINAL_DEF) flow/common/layout_image.tcl \
	  --outputs doc/images/ctu_slice_routed.png -- \
	  "QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(SLICE_SYNTH_LEFS)' IMAGE_DEF=$(SLICE_FINAL_DEF) \
	    IMAGE_FILE=$(SLICE_REPORTS)/routed.png IMAGE_WIDTH=480 \
	    $(LAYOUT_VIEWER) flow/common/layout_image.tcl && \
	   $(IMAGE_REDUCE) $(SLICE_REPORTS)/routed.png doc/images/ctu_slice_routed.png && \
	   ls -l doc/images/ctu_slice_routed.png"
	@$(STAGE) --name slice-spare-image --stamp $(SLICE_STAMPS)/spare_image \
	  --inputs $(SLICE_FINAL_DEF) flow/common/spare_map.py flow/ctu_slice/config.mk \
	  --outputs doc/images/ctu_slice_spares.png -- \
	  "$(PYTHON) flow/common/spare_map.py --def $(SLICE_FINAL_DEF) --lef $(SLICE_SYNTH_LEFS) \
	    --config flow/ctu_slice/config.mk --width 600 --out doc/images/ctu_slice_spares.png"

slice-gds: slice-final

# Timing views and abstract of the routed slice for the top
# Each corner's view is written in a session of its own, from the
# constraints without port drivers.
.PHONY: slice-views
slice-views: slice-final
	@$(STAGE) --name slice-views --stamp $(SLICE_STAMPS)/views \
	  --inputs $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef constraints/ctu_slice.sdc \
	    flow/common/write_abstract.tcl $(SLICE_ROUTE_SETTINGS) \
	  --outputs $(SLICE_VIEW_FILES) -- \
	  "for corner in slow typical fast; do \
	     $(SLICE_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=6_views_\$$corner \
	       CORNERS=\$$corner ABSTRACT_DB=6_final.odb ABSTRACT_SPEF=$(SLICE_RESULTS)/6_final.spef \
	       ABSTRACT_DIR=$(SLICE_VIEWS) ABSTRACT_SDC=$(CURDIR)/constraints/ctu_slice.sdc \
	       | grep '^abstract:' || exit 1; \
	   done"

# Copies of the routed views in the abstract folder, where the top's
# placement first read the placed ones
.PHONY: slice-abstract
slice-abstract: slice-views
	@$(STAGE) --name slice-abstract --stamp $(SLICE_STAMPS)/abstract \
	  --inputs $(SLICE_VIEW_FILES) \
	  --outputs $(SLICE_ABSTRACT)/ctu_slice.lef $(SLICE_ABSTRACT)/ctu_slice_slow.lib \
	    $(SLICE_ABSTRACT)/ctu_slice_typical.lib $(SLICE_ABSTRACT)/ctu_slice_fast.lib -- \
	  "cp $(SLICE_VIEW_FILES) $(SLICE_ABSTRACT)/ && ls $(SLICE_ABSTRACT)"

# Supply feed points for sign-off
# The configuration carries the points itself, so they are copied into a
# committed file whenever the floorplan moves them.
.PHONY: slice-power-sources
slice-power-sources: slice-floorplan
	@$(STAGE) --name slice-power-sources --stamp $(SLICE_STAMPS)/power_sources \
	  --inputs $(SLICE_POWER_SOURCES) --outputs $(SLICE_POWER_CONFIG) -- \
	  "{ echo '# Generated by make slice-power-sources from flow/common/floorplan_views.tcl. Do not edit.'; \
	     cat $(SLICE_POWER_SOURCES); } > $(SLICE_POWER_CONFIG) && grep -c '\"M6\"' $(SLICE_POWER_CONFIG)"

# Sign-off's early checks on the placed layout, in a folder of their own
SLICE_SIGNOFF_CONFIG ?= signoff/ctu_slice.toml

.PHONY: slice-early
slice-early: slice-place
	signoff run $(SLICE_SIGNOFF_CONFIG) -j $(FLOW_THREADS) --out $(SLICE_BUILD)/signoff_early \
	  --early $(SLICE_PLACED_DEF)
ALL_TARGETS += slice-abstract

# Whole sign-off of the routed slice
# The top's configuration reads this run's report for its level check.
SLICE_SIGNOFF_OUT ?= $(SLICE_BUILD)/signoff_full

.PHONY: slice-signoff
slice-signoff: slice-final slice-power-sources
	signoff run $(SLICE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SLICE_SIGNOFF_OUT)
