# Equivalence with the RTL

EQUIV_JOB = $(PYTHON) $(CURDIR)/tools/equivalence/job.py
EQUIV_BUDGET ?= 600

# Steps of one level
# The stages of the level's synthesis guide the search. The outer time limit
# only catches a run that hangs past its own budget, which then fails.
define EQUIVALENCE_STEPS
@mkdir -p $(EQUIV_WORK)/inputs
@$(STAGE) --name $(EQUIV_TOP)-netlist --stamp $(EQUIV_WORK)/stamps/netlist \
  --inputs $(EQUIV_DB) flow/common/write_netlist.tcl --outputs $(EQUIV_WORK)/inputs/layout.v -- \
  "env NETLIST_DB=$(EQUIV_DB) NETLIST_FILE=$(EQUIV_WORK)/inputs/layout.v \
    $(PNR_RUN) flow/common/write_netlist.tcl > $(EQUIV_WORK)/netlist.log 2>&1 \
    || { tail -20 $(EQUIV_WORK)/netlist.log; exit 1; }; \
  grep '^netlist:' $(EQUIV_WORK)/netlist.log"
@$(STAGE) --name $(EQUIV_TOP)-reference --stamp $(EQUIV_WORK)/stamps/reference \
  --inputs $(EQUIV_RTL) $(EQUIV_LIBS) \
  --outputs $(EQUIV_WORK)/inputs/reference.v $(EQUIV_WORK)/inputs/reference.v.boxes -- \
  "$(SYNTH_EXE) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --ignore-assertions --threads $(FLOW_THREADS) \
    --findings $(EQUIV_WORK)/inputs/findings.txt -o $(EQUIV_WORK)/inputs/reference.v $(EQUIV_RTL) \
    > $(EQUIV_WORK)/reference.log 2>&1 || { tail -20 $(EQUIV_WORK)/reference.log; exit 1; }"
@$(EQUIV_JOB) --top $(EQUIV_TOP) --work $(EQUIV_WORK) --reference inputs/reference.v \
  --layout inputs/layout.v --libs $(EQUIV_LIBS) --clocks $(EQUIV_CLOCKS) --constants $(EQUIV_CONSTANTS) \
  --remove-ports $(EQUIV_REMOVED_PORTS) --control-rule $(EQUIV_CONTROL_RULE) --hints $(EQUIV_HINTS) \
  --budget $(EQUIV_BUDGET) --threads $(FLOW_THREADS)
@echo "equivalence: proving $(EQUIV_TOP) from $(EQUIV_DB), at most $(EQUIV_BUDGET) s"
@$(STAGE) --name $(EQUIV_TOP)-equivalence --stamp $(EQUIV_WORK)/stamps/check \
  --inputs $(EQUIV_WORK)/inputs $(EQUIV_WORK)/job.yaml $(EQUIV_LIBS) $(EQUIV_HINTS) \
  --outputs $(EQUIV_WORK)/report.json -- \
  "cd \$$(realpath $(EQUIV_WORK)) && \
   timeout $$(($(EQUIV_BUDGET) + 120)) $(EQUIV_EXE) --config job.yaml 2>&1 | tee check.log"
endef

# Slice
# The RTL ties scan_out low and the layout stitches the chains, so scan_out
# is taken off both designs and scan_en is held low.
SLICE_EQUIV_DB ?= $(SLICE_RESULTS)/6_final.odb
SLICE_EQUIV_WORK ?= $(CURDIR)/build/equivalence/ctu_slice

.PHONY: slice-equivalence
slice-equivalence: EQUIV_TOP = ctu_slice
slice-equivalence: EQUIV_DB = $(SLICE_EQUIV_DB)
slice-equivalence: EQUIV_WORK = $(SLICE_EQUIV_WORK)
slice-equivalence: EQUIV_RTL = $(SLICE_RTL)
slice-equivalence: EQUIV_LIBS = $(SLICE_SYNTH_LIBS)
slice-equivalence: EQUIV_HINTS = $(SLICE_BUILD)/synth/reports/stages
slice-equivalence: EQUIV_CLOCKS = clk
slice-equivalence: EQUIV_CONSTANTS = scan_en=0
slice-equivalence: EQUIV_REMOVED_PORTS = scan_out
slice-equivalence: EQUIV_CONTROL_RULE = on
slice-equivalence: slice-final
	$(EQUIVALENCE_STEPS)

# Top
# The slices are boxes of their timing view and are proved at their own
# level. Both modes' clocks are listed, with the control rule off, as the
# check requires for several clocks. test_mode and scan_en are held low.
# scan_out stays compared, because the RTL gates it with test_mode.
TOP_EQUIV_DB ?= $(TOP_RESULTS)/6_final.odb
TOP_EQUIV_WORK ?= $(CURDIR)/build/equivalence/scupper_ctu

.PHONY: top-equivalence
top-equivalence: EQUIV_TOP = scupper_ctu
top-equivalence: EQUIV_DB = $(TOP_EQUIV_DB)
top-equivalence: EQUIV_WORK = $(TOP_EQUIV_WORK)
top-equivalence: EQUIV_RTL = $(TOP_RTL)
top-equivalence: EQUIV_LIBS = $(TOP_SYNTH_LIBS) $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
top-equivalence: EQUIV_HINTS = $(TOP_BUILD)/synth/reports/stages
top-equivalence: EQUIV_CLOCKS = clk pclk scan_clk
top-equivalence: EQUIV_CONSTANTS = scan_en=0 test_mode=0
top-equivalence: EQUIV_REMOVED_PORTS =
top-equivalence: EQUIV_CONTROL_RULE = off
top-equivalence: top-final
	$(EQUIVALENCE_STEPS)
