# Flat timing and the design's own targets

FLAT_OUT := build/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SLICES ?= u_slice0 u_slice1 u_slice2 u_slice3

# Netlists and parasitics as the sign-off run extracted them
FLAT_TOP_FILES ?= build/scupper_ctu/signoff_full
FLAT_SLICE_FILES ?= build/ctu_slice/signoff_full

# Liberty at one corner, with the clock gates' when conditions taken off
# the sequential views as sign-off does. The condition otherwise drops the
# gated clock arc wherever case analysis fixes the scan enable.
FLAT_KIT_LIBS = $(KIT)/lib/NLDM
FLAT_VTS = RVT LVT SLVT
flat_seq_lib = $(FLAT_OUT)/liberty/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
flat_libs = $(foreach vt,$(FLAT_VTS),$(wildcard $(FLAT_KIT_LIBS)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib.gz) \
	$(call flat_seq_lib,$(vt),$(1))) $(MACRO_VIEWS)/fakeregfile_128x64.lib $(MACRO_VIEWS)/fakeram_256x64.lib

$(FLAT_OUT)/liberty/%.lib: $(FLAT_KIT_LIBS)/%.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Slice timing view of each corner
flat_slice_lib_SS = $(SLICE_LIB_SLOW)
flat_slice_lib_FF = $(SLICE_LIB_FAST)
FLAT_TOP_DB ?= build/scupper_ctu/results/6_final.odb

# One session a mode and corner
# Each session loads a single corner, so that no generated clock mixes corners.
# A session of the top alone first finds the registers that its port budgets
# count from, which the flat session then uses.
define flat_session
$(FLAT_OUT)/$(1)_$(2).reference.tcl: flow/common/flat_reference.tcl constraints/scupper_ctu.sdc \
	  $(FLAT_TOP_DB) $(FLAT_TOP_FILES)/parasitics/$(2).spef $$(flat_slice_lib_$(2)) \
	  $(foreach vt,$(FLAT_VTS),$(call flat_seq_lib,$(vt),$(2)))
	@mkdir -p $(FLAT_OUT)
	@echo "flat timing: $(1) at $(2), references of the top alone"
	env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_DB=$(FLAT_TOP_DB) \
	  FLAT_LIBS='$(call flat_libs,$(2))' FLAT_SLICE_LIB=$$(flat_slice_lib_$(2)) FLAT_SDC=constraints/scupper_ctu.sdc \
	  FLAT_TOP_SPEF=$(FLAT_TOP_FILES)/parasitics/$(2).spef FLAT_REFERENCE=$$@.tmp \
	  $(PNR_RUN) flow/common/flat_reference.tcl > $(FLAT_OUT)/$(1)_$(2).reference.log 2>&1 || \
	  { tail -20 $(FLAT_OUT)/$(1)_$(2).reference.log; exit 1; }
	grep '^flat reference: $(1)' $(FLAT_OUT)/$(1)_$(2).reference.log
	mv $$@.tmp $$@

$(FLAT_OUT)/$(1)_$(2).log: flow/common/flat_timing.tcl constraints/scupper_ctu.sdc $(FLAT_OUT)/$(1)_$(2).reference.tcl \
	  $(FLAT_TOP_FILES)/layout/final.v $(FLAT_SLICE_FILES)/layout/final.v \
	  $(FLAT_TOP_FILES)/parasitics/$(2).spef $(FLAT_SLICE_FILES)/parasitics/$(2).spef \
	  $(foreach vt,$(FLAT_VTS),$(call flat_seq_lib,$(vt),$(2)))
	@mkdir -p $(FLAT_OUT)
	@echo "flat timing: $(1) at $(2)"
	env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SLICES='$(FLAT_SLICES)' FLAT_TOP=scupper_ctu \
	  FLAT_LIBS='$(call flat_libs,$(2))' FLAT_SDC=constraints/scupper_ctu.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_FILES)/layout/final.v FLAT_SLICE_NETLIST=$(FLAT_SLICE_FILES)/layout/final.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP_FILES)/parasitics/$(2).spef FLAT_SLICE_SPEF=$(FLAT_SLICE_FILES)/parasitics/$(2).spef \
	  FLAT_REPORT=$(FLAT_OUT)/$(1)_$(2).txt FLAT_REFERENCE=$(FLAT_OUT)/$(1)_$(2).reference.tcl \
	  $(PNR_RUN) flow/common/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2).tmp 2>&1 || \
	  { tail -20 $(FLAT_OUT)/$(1)_$(2).tmp; exit 1; }
	mv $(FLAT_OUT)/$(1)_$(2).tmp $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).log))

# Flat slack against each level's own and the pending list
.PHONY: flat-timing
flat-timing: $(FLAT_LOGS)
	$(PYTHON) flow/common/flat_summary.py --pending signoff/pending \
	  --top-report $(TOP_TIMING_REPORT) --slice-report $(SLICE_TIMING_REPORT) $(FLAT_LOGS)

# Floorplan and cell targets that sign-off does not measure
.PHONY: targets
targets:
	$(PYTHON) flow/common/check_targets.py \
	  --top-def build/scupper_ctu/results/6_final.def --slice-def build/ctu_slice/results/6_final.def \
	  --top-report $(TOP_TIMING_REPORT) --slice-report $(SLICE_TIMING_REPORT)
