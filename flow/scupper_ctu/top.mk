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
# The routed slice's abstract, its timing views at three corners and its
# GDS, written by the slice's own flow (slice-views).
SLICE_LEF = $(SLICE_VIEWS)/ctu_slice.lef
SLICE_LIB_SLOW = $(SLICE_VIEWS)/ctu_slice_slow.lib
SLICE_LIB_TYPICAL = $(SLICE_VIEWS)/ctu_slice_typical.lib
SLICE_LIB_FAST = $(SLICE_VIEWS)/ctu_slice_fast.lib
SLICE_GDS = $(SLICE_FINAL_GDS)
TOP_SLICE_VIEWS = $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_TYPICAL) $(SLICE_LIB_FAST)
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
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST) SLICE_GDS=$(SLICE_GDS) \
	WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_REPORTS) OBJECTS_DIR=$(TOP_BUILD)/objects \
	TOP_POWER_SOURCES=$(TOP_POWER_SOURCES) TOP_SLICE_LANDINGS=$(TOP_SLICE_LANDINGS) \
	DONT_USE_CELLS='$(TOP_LAYOUT_DONT_USE)'
# Each stage's digest also holds its command line, so a change of a rule's
# settings redoes the stage too.
TOP_SETTINGS = flow/scupper_ctu/config.mk flow/scupper_ctu/layer_rc.tcl tools/tools.mk

# Floorplan generator, which queries the netlist in OpenROAD's Python
FLOORPLAN_PYTHON ?= openroad -python -no_splash -exit

TOP_NETLIST := $(TOP_BUILD)/synth/scupper_ctu.v
TOP_PLACED_DEF := $(TOP_BUILD)/scupper_ctu_placed.def
TOP_IMAGE := doc/images/scupper_ctu_placed.png

# Synthesis
# The slice is routed and its views written first, since synthesis and every
# later stage time the slices by them.
.PHONY: top-synth
top-synth: macro-views slice-views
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
	    flow/common/scan_swap.tcl flow/common/spare_cells.tcl \
	    $(TOP_SDC) $(TOP_TIMING_VIEWS) $(TOP_SETTINGS) \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb $(TOP_POWER_SOURCES) $(TOP_SLICE_LANDINGS) -- \
	  "$(TOP_FLOW) do-floorplan && grep -h 'FLW-09[0-4]' $(TOP_BUILD)/logs/2_*.log"

# Placement, placed timing and the picture
# Scan capture timing is judged from the clock tree on, because hold is
# repaired only once the tree is built.
.PHONY: top-place
top-place: top-floorplan
	@$(STAGE) --name top-place --stamp $(TOP_STAMPS)/place \
	  --inputs $(TOP_RESULTS)/2_floorplan.odb flow/scupper_ctu/scan_stitch.tcl flow/scupper_ctu/placement_regions.tcl \
	    flow/scupper_ctu/post_detail_place.tcl $(TOP_TIMING_VIEWS) $(TOP_SETTINGS) \
	  --outputs $(TOP_RESULTS)/3_place.odb -- \
	  "$(TOP_FLOW) do-place && grep -h 'FLW-096' $(TOP_BUILD)/logs/3_*.log"
	@$(STAGE) --name top-place-report --stamp $(TOP_STAMPS)/place_report \
	  --inputs $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/logs/3_5_place_dp.log $(TOP_SDC) flow/scupper_ctu/placed_timing.tcl \
	    tools/top/failing_paths.tcl $(TOP_TIMING_VIEWS) $(TOP_SETTINGS) \
	  --outputs $(TOP_PLACED_DEF) $(TOP_REPORTS)/placed_timing.txt -- \
	  "$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scupper_ctu/placed_timing.tcl RUN_LOG_NAME_STEM=3_report \
	    PLACED_DEF=$(TOP_PLACED_DEF) PLACED_REPORT=$(TOP_REPORTS)/placed_timing.txt \
	    FAILING_PATHS_TCL=$(CURDIR)/tools/top/failing_paths.tcl > /dev/null && \
	   { echo; echo 'Setup repair after detailed placement, flow constraints, both corners:'; \
	     grep -h -A2 '^setup repair:' $(TOP_BUILD)/logs/3_5_place_dp.log; } >> $(TOP_REPORTS)/placed_timing.txt && \
	   cat $(TOP_REPORTS)/placed_timing.txt"
	@$(STAGE) --name top-place-image --stamp $(TOP_STAMPS)/place_image \
	  --inputs $(TOP_PLACED_DEF) flow/scupper_ctu/picture.tcl \
	  --outputs $(TOP_IMAGE) -- \
	  "QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TOP_LAYOUT_LEFS)' IMAGE_DEF=$(TOP_PLACED_DEF) \
	    IMAGE_FILE=$(TOP_REPORTS)/placed_large.png IMAGE_WIDTH=2400 \
	    $(LAYOUT_VIEWER) flow/scupper_ctu/picture.tcl > $(TOP_BUILD)/logs/3_picture.log 2>&1 && \
	   $(IMAGE_REDUCE) $(TOP_REPORTS)/placed_large.png -resize 1100x PNG8:$(CURDIR)/$(TOP_IMAGE) && \
	   ls -l $(TOP_IMAGE)"
	@$(PYTHON) flow/common/check_floorplan.py --level scupper_ctu --config flow/scupper_ctu/config.mk \
	  --limits signoff/scupper_ctu.limits.toml --floorplan-def $(TOP_PLACED_DEF) --def $(TOP_PLACED_DEF) \
	  --lef $(TOP_LAYOUT_LEFS) --only spares layers | tee $(TOP_REPORTS)/check_floorplan.txt

# Settings from the clock tree on
# Each later stage reads its own settings file, which includes the earlier
# ones, so that a change to routing does not redo the tree.
TOP_CTS_FLOW = $(TOP_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/scupper_ctu/cts.mk
TOP_ROUTE_FLOW = $(TOP_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/scupper_ctu/route.mk
TOP_CTS_SETTINGS = $(TOP_SETTINGS) flow/scupper_ctu/cts.mk tools/cts.mk
TOP_ROUTE_SETTINGS = $(TOP_CTS_SETTINGS) flow/scupper_ctu/route.mk flow/scupper_ctu/pre_global_route.tcl
TOP_REPORT = $(TOP_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl
TOP_CAPTURE = $(TOP_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scupper_ctu/capture_timing.tcl
TOP_STAGE_SCRIPTS = flow/common/report_stage.tcl flow/scupper_ctu/capture_timing.tcl $(TOP_SDC)

TOP_FINAL_DEF := $(TOP_RESULTS)/6_final.def
TOP_FINAL_GDS := $(TOP_RESULTS)/6_final.gds
TOP_ROUTED_IMAGE := doc/images/scupper_ctu_routed.png

# Clock tree, memories on the register tree, repair against the tree's budgets
.PHONY: top-cts
top-cts: top-place
	@$(STAGE) --name top-cts --stamp $(TOP_STAMPS)/cts \
	  --inputs $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_SDC) \
	    flow/scupper_ctu/pre_cts.tcl flow/scupper_ctu/post_cts.tcl $(TOP_TIMING_VIEWS) $(TOP_CTS_SETTINGS) \
	  --outputs $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc -- \
	  "$(TOP_CTS_FLOW) do-cts > /dev/null || { tail -20 $(TOP_BUILD)/logs/4_1_cts.log; exit 1; }; \
	   grep -h -A1 'FLW-098\|^post cts\|^worst slack\|^tns' $(TOP_BUILD)/logs/4_1_cts.log | grep -v '^--'"
	@$(STAGE) --name top-cts-report --stamp $(TOP_STAMPS)/cts_report \
	  --inputs $(TOP_RESULTS)/4_cts.odb $(TOP_STAGE_SCRIPTS) $(TOP_TIMING_VIEWS) $(TOP_ROUTE_SETTINGS) \
	  --outputs $(TOP_REPORTS)/cts_timing.txt $(TOP_REPORTS)/capture_cts.txt -- \
	  "$(TOP_REPORT) RUN_LOG_NAME_STEM=4_report STAGE_DB=4_cts.odb STAGE_SDC=4_cts.sdc \
	    STAGE_PARASITICS=placement STAGE_REPORT=$(TOP_REPORTS)/cts_timing.txt > /dev/null && \
	   $(TOP_CAPTURE) RUN_LOG_NAME_STEM=4_capture CAPTURE_DB=4_cts.odb CAPTURE_CLOCKS=propagated \
	    CAPTURE_REPORT=$(TOP_REPORTS)/capture_cts.txt > /dev/null || { cat $(TOP_REPORTS)/capture_cts.txt; exit 1; }; \
	   cat $(TOP_REPORTS)/cts_timing.txt $(TOP_REPORTS)/capture_cts.txt"

# Global routing with repair, detailed routing, a timing ECO on extracted
# wires, and filler cells
# Detailed routing starts only from a global route in which every gcell edge
# still has free tracks. Edges that dip into the reserve are counted.
.PHONY: top-route
top-route: top-cts
	@$(STAGE) --name top-global-route --stamp $(TOP_STAMPS)/global_route \
	  --inputs $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_TIMING_VIEWS) $(TOP_ROUTE_SETTINGS) \
	  --outputs $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc -- \
	  "rm -f $(TOP_REPORTS)/congestion*.rpt; \
	   $(TOP_ROUTE_FLOW) do-5_1_grt > /dev/null || { grep -h 'GRT-9038\|GRT-9011\|ERROR' $(TOP_BUILD)/logs/5_1_grt.log | tail -6; exit 1; }; \
	   grep -h 'GRT-0096' -A12 $(TOP_BUILD)/logs/5_1_grt.log | tail -13; grep -h 'GRT-9010\|GRT-9011\|GRT-0018' $(TOP_BUILD)/logs/5_1_grt.log | tail -3; \
	   overflow=0; congestion=$(TOP_REPORTS)/congestion_post_recover_power.rpt; \
	   if [ -f \$$congestion ]; then overflow=\$$(grep -c 'violation type' \$$congestion || true); fi; \
	   echo \"global route: \$$overflow gcell edges over the adjusted capacity after repair\"; \
	   if [ \$$overflow -gt 0 ]; then grep -h 'GRT-9010' $(TOP_BUILD)/logs/5_1_grt.log | tail -1 | grep -q 'all have free tracks'; fi"
	@$(STAGE) --name top-global-route-report --stamp $(TOP_STAMPS)/global_route_report \
	  --inputs $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAGE_SCRIPTS) $(TOP_TIMING_VIEWS) $(TOP_ROUTE_SETTINGS) \
	  --outputs $(TOP_REPORTS)/global_route_timing.txt -- \
	  "$(TOP_REPORT) RUN_LOG_NAME_STEM=5_report STAGE_DB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc \
	    STAGE_PARASITICS=global_routing STAGE_REPORT=$(TOP_REPORTS)/global_route_timing.txt > /dev/null && \
	   cat $(TOP_REPORTS)/global_route_timing.txt"
	@$(STAGE) --name top-detail-route --stamp $(TOP_STAMPS)/detail_route \
	  --inputs $(TOP_RESULTS)/5_1_grt.odb $(TOP_TIMING_VIEWS) $(TOP_ROUTE_SETTINGS) \
	  --outputs $(TOP_RESULTS)/5_2_route_pre_eco.odb -- \
	  "$(TOP_ROUTE_FLOW) do-5_2_route > /dev/null || { tail -20 $(TOP_BUILD)/logs/5_2_route.log; exit 1; }; \
	   cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb; \
	   grep -h 'DRT-0199' $(TOP_BUILD)/logs/5_2_route.log | tail -1"
	@$(STAGE) --name top-eco --stamp $(TOP_STAMPS)/eco \
	  --inputs $(TOP_RESULTS)/5_2_route_pre_eco.odb $(TOP_RESULTS)/5_1_grt.sdc tools/routed_eco.tcl flow/common/vt_recover.tcl \
	    $(TOP_SDC) $(TOP_TIMING_VIEWS) $(TOP_ROUTE_SETTINGS) \
	  --outputs $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc -- \
	  "$(TOP_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/tools/routed_eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null || \
	     { tail -20 $(TOP_BUILD)/logs/5_4_eco.log; exit 1; }; \
	   grep -h '^eco:' $(TOP_BUILD)/logs/5_4_eco.log; \
	   $(TOP_ROUTE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc > /dev/null || \
	     { tail -20 $(TOP_BUILD)/logs/5_3_fillcell.log; exit 1; }"

# Final database, DEF, SPEF, GDS with the slices, and the routed picture
.PHONY: top-final top-gds
top-final: top-route
	@$(STAGE) --name top-final --stamp $(TOP_STAMPS)/final \
	  --inputs $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_TIMING_VIEWS) $(TOP_ROUTE_SETTINGS) \
	  --outputs $(TOP_RESULTS)/6_final.odb $(TOP_FINAL_DEF) $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.v -- \
	  "$(TOP_ROUTE_FLOW) do-finish > /dev/null || { tail -20 $(TOP_BUILD)/logs/6_report.log; exit 1; }; \
	   grep -h -A14 '^Cell type report' $(TOP_BUILD)/logs/6_report.log"
	@$(STAGE) --name top-gds --stamp $(TOP_STAMPS)/gds \
	  --inputs $(TOP_FINAL_DEF) $(SLICE_GDS) $(TOP_ROUTE_SETTINGS) --outputs $(TOP_FINAL_GDS) -- \
	  "$(TOP_ROUTE_FLOW) do-gds > /dev/null || { tail -20 $(TOP_BUILD)/logs/6_1_merge.log; exit 1; }; \
	   ls -l $(TOP_FINAL_GDS)"
	@$(STAGE) --name top-final-report --stamp $(TOP_STAMPS)/final_report \
	  --inputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_STAGE_SCRIPTS) $(TOP_TIMING_VIEWS) \
	    $(TOP_ROUTE_SETTINGS) \
	  --outputs $(TOP_REPORTS)/final_timing.txt $(TOP_REPORTS)/capture_final.txt -- \
	  "rm -rf $(TOP_REPORTS)/final_summaries && mkdir -p $(TOP_REPORTS)/final_summaries && \
	   echo '# Empty: the session reads the constraints of the level once the parasitics are in' \
	     > $(TOP_REPORTS)/final_summaries/none.sdc && \
	   for corner in slow fast; do \
	     $(TOP_REPORT) RUN_LOG_NAME_STEM=6_timing_\$$corner CORNERS=\$$corner STAGE_DB=6_final.odb \
	       STAGE_SDC=../reports/final_summaries/none.sdc STAGE_BUDGET_SDC=$(CURDIR)/$(TOP_SDC) STAGE_PARASITICS=extracted \
	       STAGE_SPEF=$(TOP_RESULTS)/6_final.spef STAGE_REPORT=$(TOP_REPORTS)/final_timing.txt \
	       STAGE_SUMMARY_DIR=$(TOP_REPORTS)/final_summaries STAGE_SUMMARY_ONLY=1 > /dev/null || exit 1; \
	   done && \
	   $(TOP_REPORT) RUN_LOG_NAME_STEM=6_timing STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc \
	    STAGE_BUDGET_SDC=$(CURDIR)/$(TOP_SDC) STAGE_SUMMARY_DIR=$(TOP_REPORTS)/final_summaries \
	    STAGE_PARASITICS=extracted STAGE_SPEF=$(TOP_RESULTS)/6_final.spef \
	    STAGE_REPORT=$(TOP_REPORTS)/final_timing.txt > /dev/null && \
	   $(TOP_CAPTURE) RUN_LOG_NAME_STEM=6_capture CAPTURE_DB=6_final.odb CAPTURE_CLOCKS=propagated \
	    CAPTURE_SPEF=$(TOP_RESULTS)/6_final.spef CAPTURE_REPORT=$(TOP_REPORTS)/capture_final.txt > /dev/null || { cat $(TOP_REPORTS)/capture_final.txt; exit 1; }; \
	   cat $(TOP_REPORTS)/final_timing.txt $(TOP_REPORTS)/capture_final.txt"
	@$(STAGE) --name top-routed-image --stamp $(TOP_STAMPS)/routed_image \
	  --inputs $(TOP_FINAL_DEF) flow/scupper_ctu/picture.tcl \
	  --outputs $(TOP_ROUTED_IMAGE) -- \
	  "QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(TOP_LAYOUT_LEFS)' IMAGE_DEF=$(TOP_FINAL_DEF) \
	    IMAGE_FILE=$(TOP_REPORTS)/routed_large.png IMAGE_WIDTH=2400 \
	    $(LAYOUT_VIEWER) flow/scupper_ctu/picture.tcl > $(TOP_BUILD)/logs/6_picture.log 2>&1 && \
	   $(IMAGE_REDUCE) $(TOP_REPORTS)/routed_large.png -resize 1100x PNG8:$(CURDIR)/$(TOP_ROUTED_IMAGE) && \
	   ls -l $(TOP_ROUTED_IMAGE)"
	@$(STAGE) --name top-spare-image --stamp $(TOP_STAMPS)/spare_image \
	  --inputs $(TOP_FINAL_DEF) flow/common/spare_map.py flow/scupper_ctu/config.mk \
	  --outputs doc/images/scupper_ctu_spares.png -- \
	  "$(PYTHON) flow/common/spare_map.py --def $(TOP_FINAL_DEF) --lef $(TOP_LAYOUT_LEFS) \
	    --config flow/scupper_ctu/config.mk --width 1100 --out doc/images/scupper_ctu_spares.png"

top-gds: top-final

# Supply feed points for sign-off
# The configuration carries the bump points itself, so they are copied into
# a committed file whenever the floorplan moves them.
TOP_POWER_CONFIG := signoff/scupper_ctu.power.toml

.PHONY: top-power-sources
top-power-sources: top-floorplan
	@$(STAGE) --name top-power-sources --stamp $(TOP_STAMPS)/power_sources \
	  --inputs $(TOP_POWER_SOURCES) --outputs $(TOP_POWER_CONFIG) -- \
	  "{ echo '# Generated by make top-power-sources from flow/scupper_ctu/bumps.tcl. Do not edit.'; \
	     cat $(TOP_POWER_SOURCES); } > $(TOP_POWER_CONFIG) && grep -c '\"M9\"' $(TOP_POWER_CONFIG)"

# Sign-off's early checks on the placed layout, in a folder of their own
TOP_SIGNOFF_CONFIG ?= signoff/scupper_ctu.toml
TOP_SIGNOFF_OUT ?= $(TOP_BUILD)/signoff_full

.PHONY: top-early
top-early: top-place
	signoff run $(TOP_SIGNOFF_CONFIG) --early $(TOP_PLACED_DEF) --out $(TOP_BUILD)/signoff_early

# Whole sign-off of the routed top
# It reads the slice's own whole run, so that run comes first.
.PHONY: top-signoff
top-signoff: top-final top-power-sources
	@$(STAGE) --name top-signoff --stamp $(TOP_STAMPS)/signoff \
	  --inputs $(TOP_SIGNOFF_CONFIG) signoff/scupper_ctu.limits.toml $(TOP_POWER_CONFIG) signoff/pending \
	    design.json rtl tb tests/cases $(TOP_SDC) $(TOP_NETLIST) $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) \
	    $(TOP_SLICE_VIEWS) $(SLICE_GDS) $(SLICE_SIGNOFF_OUT)/report.json \
	  --outputs $(TOP_SIGNOFF_OUT)/report.json -- \
	  "signoff run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(TOP_SIGNOFF_OUT) > $(TOP_BUILD)/logs/signoff.log 2>&1; \
	   status=\$$?; grep -h 'FAIL\|OPEN\|PASS\|ERROR' $(TOP_BUILD)/logs/signoff.log | tail -40; exit \$$status"

ALL_TARGETS += top-place
