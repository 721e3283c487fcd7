# Power of each slice copy in the top's workload

# The top's bench runs the workload with the routed slice netlist in place of
# the slice's RTL, and each copy's nets are dumped from the first accepted row
# until one period after the last, so the idle start-up is left out. Each dump
# is read onto the routed slice at the typical corner.
COPY_POWER_WORK := $(CURDIR)/build/copy_power
COPY_POWER_COPIES ?= u_slice0 u_slice1 u_slice2 u_slice3
COPY_POWER_PERIOD_NS ?= 0.714
COPY_POWER_MARGIN_PCT ?= 2
COPY_POWER_MIN_ANNOTATED_PCT ?= 95
COPY_POWER_KEEP_VCD ?= 0

# Copy named by the slice's bench entry unless set here
COPY_POWER_NAMED ?=

# Routed slice, copied before use so that a rebuild cannot change it mid-run
COPY_POWER_LAYOUT ?= $(SLICE_RESULTS)
COPY_POWER_SLICE := $(COPY_POWER_WORK)/slice

# Typical views of the slice's flavours, and the banks' typical-only view
COPY_POWER_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))) \
	$(MACRO_VIEWS)/fakeregfile_128x64.lib
COPY_POWER_SDC = constraints/ctu_slice.sdc constraints/ctu_slice_drivers.sdc

# Bench without the slice's RTL and the bench's own cell stand-ins, which the
# routed netlist and the kit's cell models replace
COPY_POWER_BENCH = $(filter-out rtl/ctu_slice.sv rtl/slice/% tb/cells/%,$(shell cat tb/files.f))

.PHONY: slice-copy-power-inputs
slice-copy-power-inputs:
	@mkdir -p $(COPY_POWER_SLICE)
	@for file in $(addprefix $(COPY_POWER_LAYOUT)/6_final.,odb v spef) $(COPY_POWER_LIBS); do \
	  test -s $$file || { echo "copy power: missing $$file"; exit 1; }; \
	done
	cp -p $(addprefix $(COPY_POWER_LAYOUT)/6_final.,odb v spef) $(COPY_POWER_SLICE)/
	@ls -l --time-style=+%Y-%m-%dT%H:%M $(COPY_POWER_SLICE)
	$(PYTHON) flow/common/cell_models.py --models $(KIT_CELL_MODELS) --out $(COPY_POWER_WORK)/cells
	@printf '%s\n' $(abspath $(COPY_POWER_BENCH)) > $(COPY_POWER_WORK)/bench.f

# One copy: simulate and dump it, then read the dump onto the routed slice
define COPY_POWER_RUN
.PHONY: slice-copy-power-$(1)
slice-copy-power-$(1): slice-copy-power-inputs
	@mkdir -p $(COPY_POWER_WORK)/$(1)
	@rm -f $(COPY_POWER_WORK)/$(1)/sim.log $(COPY_POWER_WORK)/$(1)/power.log $(COPY_POWER_WORK)/$(1)/power.json
	@echo "copy power: simulating the workload, dumping $(1)"
	$(SIM_RUN) -nospecify -f $(COPY_POWER_WORK)/bench.f -f $(COPY_POWER_WORK)/cells/cells.f \
	  $(COPY_POWER_SLICE)/6_final.v tests/workload/copy_activity.sv --top copy_activity \
	  +test=workload +period_ns=$(COPY_POWER_PERIOD_NS) \
	  +dump_copy=$(patsubst u_slice%,%,$(1)) +dump_file=$(COPY_POWER_WORK)/$(1)/activity.vcd \
	  > $(COPY_POWER_WORK)/$(1)/sim.log 2>&1 || { tail -20 $(COPY_POWER_WORK)/$(1)/sim.log; exit 1; }
	@grep -E '^FIGURE window|^COPY ACTIVITY' $(COPY_POWER_WORK)/$(1)/sim.log
	@grep -q '^COPY ACTIVITY PASS' $(COPY_POWER_WORK)/$(1)/sim.log
	@echo "copy power: reading the activity of $(1) onto the routed slice"
	env POWER_COPY=$(1) POWER_VCD=$(COPY_POWER_WORK)/$(1)/activity.vcd \
	  POWER_SCOPE=copy_activity/bench/dut/$(1) POWER_LIBS='$(COPY_POWER_LIBS)' \
	  POWER_DB=$(COPY_POWER_SLICE)/6_final.odb POWER_SPEF=$(COPY_POWER_SLICE)/6_final.spef \
	  POWER_SDC='$(COPY_POWER_SDC)' POWER_PERIOD_NS=$(COPY_POWER_PERIOD_NS) \
	  POWER_JSON=$(COPY_POWER_WORK)/$(1)/power.json \
	  $(PNR_RUN) tools/slice_copy_power.tcl > $(COPY_POWER_WORK)/$(1)/power.log 2>&1 \
	  || { tail -20 $(COPY_POWER_WORK)/$(1)/power.log; exit 1; }
	@grep -A 12 '^Group' $(COPY_POWER_WORK)/$(1)/power.log
	@test "$(COPY_POWER_KEEP_VCD)" = 1 || rm -f $(COPY_POWER_WORK)/$(1)/activity.vcd
endef
$(foreach copy,$(COPY_POWER_COPIES),$(eval $(call COPY_POWER_RUN,$(copy))))

# Table of the copies, and the check of the bench's copy against the hottest
# slice-copy-power-summary judges the figures already written.
COPY_POWER_SUMMARY = $(PYTHON) scripts/slice_copy_power.py --work $(COPY_POWER_WORK) \
	--design designs/ctu_slice.json $(if $(COPY_POWER_NAMED),--named $(COPY_POWER_NAMED)) \
	--margin-pct $(COPY_POWER_MARGIN_PCT) --min-annotated-pct $(COPY_POWER_MIN_ANNOTATED_PCT) \
	$(COPY_POWER_COPIES)

.PHONY: slice-copy-power slice-copy-power-summary
slice-copy-power: $(addprefix slice-copy-power-,$(COPY_POWER_COPIES))
	$(COPY_POWER_SUMMARY)

slice-copy-power-summary:
	$(COPY_POWER_SUMMARY)
