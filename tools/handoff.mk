# Hand-off views of both levels

HANDOFF := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_RULES = $(KIT)/rcx_patterns.rules
HANDOFF_VIEWS_TCL = flow/common/handoff_views.tcl
HANDOFF_SDC_TCL = flow/common/handoff_sdc.tcl

# Kit views of one corner
# The clock gates' gated-clock arcs lose their when condition, as in
# sign-off, because case analysis on the scan enable would drop them.
HANDOFF_KIT := $(HANDOFF_WORK)/kit
HANDOFF_VTS := RVT LVT SLVT
handoff_seq_lib = $(HANDOFF_KIT)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
handoff_seq_libs = $(foreach vt,$(HANDOFF_VTS),$(call handoff_seq_lib,$(vt),$(1)))
handoff_kit_libs = $(foreach vt,$(HANDOFF_VTS),$(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(call handoff_seq_lib,$(vt),$(1)) \
	$(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
HANDOFF_MEMORY_LIBS = $(MACRO_VIEWS)/fakeregfile_128x64.lib $(MACRO_VIEWS)/fakeram_256x64.lib

$(HANDOFF_KIT)/%.lib: $(KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '!(previous ~ /timing_type : combinational/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/) {print} {previous = $$0}' \
	  $< > $@.tmp
	mv $@.tmp $@

# Levels
HANDOFF_SLICE := $(HANDOFF)/ctu_slice
HANDOFF_TOP := $(HANDOFF)/scupper_ctu
handoff_lib = $(HANDOFF)/$(1)/$(1)_$(2).lib
handoff_spef = $(HANDOFF)/$(1)/$(1)_$(2).spef
handoff_sdc = $(HANDOFF)/$(1)/$(1)_$(2).sdc

# The top's views time each slice by the slice's own hand-off view of the
# same corner.
HANDOFF_LIBS_ctu_slice = $(call handoff_kit_libs,$(1)) $(HANDOFF_MEMORY_LIBS)
HANDOFF_LIBS_scupper_ctu = $(call handoff_kit_libs,$(1)) $(HANDOFF_MEMORY_LIBS) $(call handoff_lib,ctu_slice,$(1))

# Constraints of each level, with the drivers and without them
HANDOFF_SDC_ctu_slice = constraints/ctu_slice.sdc constraints/ctu_slice_drivers.sdc
HANDOFF_VIEW_SDC_ctu_slice = constraints/ctu_slice.sdc
HANDOFF_SDC_scupper_ctu = constraints/scupper_ctu.sdc
HANDOFF_VIEW_SDC_scupper_ctu = $(HANDOFF_WORK)/scupper_ctu_views.sdc

# The top's constraints set the drivers in the same file, so the views read
# a copy without them.
.PHONY: handoff-top-view-sdc
handoff-top-view-sdc:
	@$(STAGE) --name handoff-top-view-sdc --stamp $(HANDOFF_STAMPS)/top_view_sdc \
	  --inputs constraints/scupper_ctu.sdc --outputs $(HANDOFF_VIEW_SDC_scupper_ctu) -- \
	  "sed '/^[[:space:]]*set_driving_cell/d' constraints/scupper_ctu.sdc > $(HANDOFF_VIEW_SDC_scupper_ctu) && \
	   ! grep -n 'set_driving_cell' $(HANDOFF_VIEW_SDC_scupper_ctu)"

# Layout, netlist and final-stage targets of each level
HANDOFF_RESULTS_ctu_slice = $(SLICE_RESULTS)
HANDOFF_RESULTS_scupper_ctu = $(TOP_RESULTS)
HANDOFF_FINAL_ctu_slice = slice-final
HANDOFF_FINAL_scupper_ctu = top-final
HANDOFF_VIEW_NEEDS_ctu_slice =
HANDOFF_VIEW_NEEDS_scupper_ctu = handoff-top-view-sdc

# Copies of the GDS and the netlist
define handoff_copies
.PHONY: handoff-$(1)-copies
handoff-$(1)-copies: $(HANDOFF_FINAL_$(1))
	@$$(STAGE) --name handoff-$(1)-copies --stamp $(HANDOFF_STAMPS)/$(1)_copies \
	  --inputs $(HANDOFF_RESULTS_$(1))/6_final.gds $(HANDOFF_RESULTS_$(1))/6_final.v \
	  --outputs $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v -- \
	  "cp $(HANDOFF_RESULTS_$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds && \
	   cp $(HANDOFF_RESULTS_$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v && ls -l $(HANDOFF)/$(1)"
endef

# SPEF and Liberty of one corner, in a session of its own
# The LEF abstract comes from the slow corner's session.
define handoff_corner
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(HANDOFF_FINAL_$(1)) $(HANDOFF_VIEW_NEEDS_$(1)) $(3) $(call handoff_seq_libs,$(2))
	@mkdir -p $(HANDOFF_LOGS)
	@$$(STAGE) --name handoff-$(1)-$(2) --stamp $(HANDOFF_STAMPS)/$(1)_$(2) \
	  --inputs $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_VIEW_SDC_$(1)) $(HANDOFF_VIEWS_TCL) $(HANDOFF_RULES) \
	    $(call HANDOFF_LIBS_$(1),$(2)) \
	  --outputs $(call handoff_spef,$(1),$(2)) $(call handoff_lib,$(1),$(2)) $(if $(filter SS,$(2)),$(HANDOFF)/$(1)/$(1).lef) -- \
	  "env HANDOFF_CORNER=$(2) HANDOFF_LIBS='$(call HANDOFF_LIBS_$(1),$(2))' \
	    HANDOFF_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_RULES=$(HANDOFF_RULES) \
	    HANDOFF_SDC='$(HANDOFF_VIEW_SDC_$(1))' HANDOFF_SPEF=$(call handoff_spef,$(1),$(2)) \
	    HANDOFF_LIB=$(call handoff_lib,$(1),$(2)) HANDOFF_LEF=$(if $(filter SS,$(2)),$(HANDOFF)/$(1)/$(1).lef) \
	    $$(PNR_RUN) $(HANDOFF_VIEWS_TCL) > $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }; \
	   grep -h '^handoff:\|ERROR' $(HANDOFF_LOGS)/$(1)_$(2).log"
endef

# Constraints of one mode, written from a session with every corner
define handoff_mode
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(foreach corner,$(HANDOFF_CORNERS),handoff-$(1)-$(corner))
	@$$(STAGE) --name handoff-$(1)-$(2) --stamp $(HANDOFF_STAMPS)/$(1)_$(2) \
	  --inputs $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_SDC_$(1)) $(HANDOFF_SDC_TCL) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)) $(call HANDOFF_LIBS_$(1),$(corner))) \
	  --outputs $(call handoff_sdc,$(1),$(2)) -- \
	  "env HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_MODE=$(2) HANDOFF_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb \
	    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(call HANDOFF_LIBS_$(1),$(corner))' \
	      HANDOFF_SPEF_$(corner)=$(call handoff_spef,$(1),$(corner))) \
	    HANDOFF_SDC='$(HANDOFF_SDC_$(1))' HANDOFF_SOURCES='$(HANDOFF_SDC_$(1))' \
	    HANDOFF_OUT=$(call handoff_sdc,$(1),$(2)) \
	    $$(PNR_RUN) $(HANDOFF_SDC_TCL) > $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }; \
	   grep -h '^handoff:\|ERROR' $(HANDOFF_LOGS)/$(1)_$(2).log"
endef

$(eval $(call handoff_copies,ctu_slice))
$(eval $(call handoff_copies,scupper_ctu))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,ctu_slice,$(corner),)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,scupper_ctu,$(corner),handoff-ctu_slice-$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,ctu_slice,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,scupper_ctu,$(mode))))

HANDOFF_STEPS = $(foreach level,ctu_slice scupper_ctu,handoff-$(level)-copies \
	$(foreach name,$(HANDOFF_CORNERS) $(HANDOFF_MODES),handoff-$(level)-$(name)))

# Manifest of each level, written on every call
# It names the commit of the checkout and says whether the tree held
# uncommitted changes.
.PHONY: handoff
handoff: $(HANDOFF_STEPS)
	$(PYTHON) scripts/handoff_manifest.py --level ctu_slice --folder $(HANDOFF_SLICE) \
	  --source $(SLICE_RESULTS)/6_final.odb --signoff $(SLICE_SIGNOFF_OUT)/report.json
	$(PYTHON) scripts/handoff_manifest.py --level scupper_ctu --folder $(HANDOFF_TOP) \
	  --source $(TOP_RESULTS)/6_final.odb --signoff $(TOP_SIGNOFF_OUT)/report.json

# Read-back of the views
# Each level's netlist is timed with its own wires and constraints, the top
# with the slices' hand-off abstract and timing views. Each timing model is
# timed alone in a wrapper with the same ports, and each GDS is read by the
# layout viewer's library.
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_CELL_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
HANDOFF_CHECK_LEFS_ctu_slice = $(HANDOFF_CELL_LEFS) $(KIT)/lef/fakeregfile_128x64.lef
HANDOFF_CHECK_LEFS_scupper_ctu = $(HANDOFF_CELL_LEFS) $(KIT)/lef/fakeregfile_128x64.lef \
	$(KIT)/lef/fakeram_256x64.lef $(HANDOFF_SLICE)/ctu_slice.lef
HANDOFF_BLOCKS_ctu_slice = fakeregfile_128x64
HANDOFF_BLOCKS_scupper_ctu = ctu_slice fakeregfile_128x64 fakeram_256x64

define handoff_check_netlist
.PHONY: handoff-check-$(1)-$(2)
handoff-check-$(1)-$(2): handoff
	@mkdir -p $(HANDOFF_CHECK)
	@echo "handoff check: $(1) netlist in $(2)"
	@env HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(call HANDOFF_LIBS_$(1),$(corner))' \
	    HANDOFF_SPEF_$(corner)=$(call handoff_spef,$(1),$(corner))) \
	  HANDOFF_LEFS='$(HANDOFF_CHECK_LEFS_$(1))' HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_BLOCKS='$(HANDOFF_BLOCKS_$(1))' HANDOFF_SDC=$(call handoff_sdc,$(1),$(2)) \
	  HANDOFF_ARRIVALS=$(HANDOFF_CHECK)/$(1)_$(2)_arrivals.txt \
	  $$(PNR_RUN) flow/common/handoff_check_netlist.tcl > $(HANDOFF_CHECK)/$(1)_$(2).log 2>&1 || \
	  { tail -20 $(HANDOFF_CHECK)/$(1)_$(2).log; exit 1; }
	@grep -h '^check:\|unannotated' $(HANDOFF_CHECK)/$(1)_$(2).log
endef

define handoff_check_model
.PHONY: handoff-check-$(1)-model-$(2)
handoff-check-$(1)-model-$(2): handoff-check-$(1)-func
	@mkdir -p $(HANDOFF_CHECK)
	@echo "handoff check: $(1) model at $(2)"
	@env HANDOFF_CORNER=$(2) HANDOFF_LEVEL=$(1) \
	  HANDOFF_LIBS='$(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(2)_nldm_220122.lib.gz $(call handoff_lib,$(1),$(2))' \
	  HANDOFF_LIB=$(call handoff_lib,$(1),$(2)) HANDOFF_LEFS='$(KIT)/lef/asap7_tech_1x_201209.lef $(HANDOFF)/$(1)/$(1).lef' \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SDC=$(call handoff_sdc,$(1),func) \
	  HANDOFF_ARRIVALS=$(HANDOFF_CHECK)/$(1)_func_arrivals.txt \
	  HANDOFF_WRAPPER=$(HANDOFF_CHECK)/$(1)_wrapper_$(2).v HANDOFF_REPORT=$(HANDOFF_CHECK)/$(1)_model_$(2).txt \
	  $$(PNR_RUN) flow/common/handoff_check_model.tcl > $(HANDOFF_CHECK)/$(1)_model_$(2).log 2>&1 || \
	  { tail -20 $(HANDOFF_CHECK)/$(1)_model_$(2).log; exit 1; }
	@grep -h '^check:' $(HANDOFF_CHECK)/$(1)_model_$(2).log
endef

define handoff_check_gds
.PHONY: handoff-check-$(1)-gds
handoff-check-$(1)-gds: handoff
	@mkdir -p $(HANDOFF_CHECK)
	$(PYTHON) scripts/handoff_gds.py --level $(1) --gds $(HANDOFF)/$(1)/$(1).gds --lef $(HANDOFF)/$(1)/$(1).lef \
	  --blocks $(HANDOFF_BLOCKS_$(1)) | tee $(HANDOFF_CHECK)/$(1)_gds.log
endef

HANDOFF_CHECKS =
$(foreach level,ctu_slice scupper_ctu,$(eval $(call handoff_check_gds,$(level))) \
	$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check_netlist,$(level),$(mode)))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_model,$(level),$(corner)))) \
	$(eval HANDOFF_CHECKS += handoff-check-$(level)-gds $(foreach mode,$(HANDOFF_MODES),handoff-check-$(level)-$(mode)) \
	  $(foreach corner,$(HANDOFF_CORNERS),handoff-check-$(level)-model-$(corner))))

.PHONY: handoff-check
handoff-check: $(HANDOFF_CHECKS)
	@grep -h '^check: .* \(setup\|hold\|arrival\|insertion\)\|^gds: .*read back' \
	  $(HANDOFF_CHECK)/*.log | tee $(HANDOFF_CHECK)/summary.txt
	@echo "handoff check: $(words $(HANDOFF_CHECKS)) reads passed"
