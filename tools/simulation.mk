# Scan shift and four-state simulations

SIM_SEED ?= 1
SIM_TIME_LIMIT ?= 1800
SIM_RUN = timeout $(SIM_TIME_LIMIT) $(SIM_EXE) sim --threads $(FLOW_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps

# Kit cell models under the flavour names that the netlists use
CELL_MODELS := $(CURDIR)/build/scan_sim/cells
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: cell-models
cell-models:
	@$(STAGE) --name cell-models --stamp $(CELL_MODELS)/stamp \
	  --inputs flow/common/cell_models.py $(KIT_CELL_MODELS) --outputs $(CELL_MODELS)/cells.f -- \
	  "$(PYTHON) flow/common/cell_models.py --models $(KIT_CELL_MODELS) --out $(CELL_MODELS)"

# Netlist of a layout database, cells without signal pins left out
define WRITE_NETLIST
@mkdir -p $(dir $(2))
@$(STAGE) --name $(notdir $(2)) --stamp $(2).stamp \
  --inputs $(1) flow/common/write_netlist.tcl --outputs $(2) -- \
  "env NETLIST_DB=$(1) NETLIST_FILE=$(2) $(PNR_RUN) flow/common/write_netlist.tcl > $(2).log 2>&1 \
    || { tail -20 $(2).log; exit 1; }; grep '^netlist:' $(2).log"
endef

# Scan shift
# Each level's netlist is traced from scan_in to scan_out for the chain
# lengths and inversions, then shifted in shift mode from an unknown state.
# The top is simulated with the slices' netlists linked in, so its slice
# chains are shifted through the real slice cells.
SCAN_WORK := $(CURDIR)/build/scan_sim
SCAN_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
SCAN_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
SCAN_SLICE_NETLIST ?= $(SCAN_WORK)/netlists/ctu_slice.v
SCAN_TOP_NETLIST ?= $(SCAN_WORK)/netlists/scupper_ctu.v
SCAN_MACRO_MODELS = rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram_256x64.v

# Run one level's shift simulation in its work folder; pass only on the
# testbench's own pass line
define SCAN_SHIFT_RUN
@echo "scan shift: simulating $(1) in $(SCAN_WORK)/$(1)"
@cd $(SCAN_WORK)/$(1) && start=$$(date +%s) && \
  $(SIM_RUN) -nospecify $(2) +incdir+$(SCAN_WORK)/$(1) -f $(CELL_MODELS)/cells.f \
    $(addprefix $(CURDIR)/,$(SCAN_MACRO_MODELS)) $(abspath $(3)) $(CURDIR)/tests/scan/scan_shift_tb.sv \
    --top scan_shift_tb > sim.log 2>&1 && status=0 || status=$$?; \
  cat sim.log; \
  echo "scan shift: $(1) simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' sim.log
endef

.PHONY: sim-netlist-slice sim-netlist-top
sim-netlist-slice: slice-final
	$(call WRITE_NETLIST,$(SCAN_SLICE_DB),$(SCAN_WORK)/netlists/ctu_slice.v)

sim-netlist-top: top-final
	$(call WRITE_NETLIST,$(SCAN_TOP_DB),$(SCAN_WORK)/netlists/scupper_ctu.v)

.PHONY: scan-chains-slice scan-shift-slice scan-shift-top scan-shift
scan-chains-slice: sim-netlist-slice
	@mkdir -p $(SCAN_WORK)/ctu_slice
	$(PYTHON) tests/scan/scan_chains.py --netlist $(SCAN_SLICE_NETLIST) --top ctu_slice --hold scan_en=1 \
	  --config flow/ctu_slice/config.mk \
	  --table $(SCAN_WORK)/ctu_slice/chains.txt --include $(SCAN_WORK)/ctu_slice/chains.svh

scan-shift-slice: scan-chains-slice cell-models
	$(call SCAN_SHIFT_RUN,ctu_slice,,$(SCAN_SLICE_NETLIST))

scan-shift-top: scan-chains-slice sim-netlist-top cell-models
	@mkdir -p $(SCAN_WORK)/scupper_ctu
	$(PYTHON) tests/scan/scan_chains.py --netlist $(SCAN_TOP_NETLIST) --top scupper_ctu \
	  --hold test_mode=1 scan_en=1 --block ctu_slice=$(SCAN_WORK)/ctu_slice/chains.txt \
	  --config flow/scupper_ctu/config.mk \
	  --table $(SCAN_WORK)/scupper_ctu/chains.txt --include $(SCAN_WORK)/scupper_ctu/chains.svh
	$(call SCAN_SHIFT_RUN,scupper_ctu,+define+SCAN_TOP,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))

scan-shift: scan-shift-slice scan-shift-top

# Four-state reset check
# The top's RTL and the placed netlists run from an unknown state in four
# states. FOUR_STATE_RTL_DIR points the RTL run at another copy of rtl/.
FOUR_STATE_WORK := $(CURDIR)/build/four_state
FOUR_STATE_RTL_DIR ?= rtl
FOUR_STATE_RTL = $(patsubst rtl/%,$(FOUR_STATE_RTL_DIR)/%,$(SLICE_RTL) $(filter-out $(SLICE_RTL),$(TOP_RTL)) \
	$(SCAN_MACRO_MODELS)) $(sort $(wildcard tb/cells/*.v))

define FOUR_STATE_RUN
@mkdir -p $(FOUR_STATE_WORK)/$(1)
@echo "four state: simulating the top's $(1) in $(FOUR_STATE_WORK)/$(1)"
@cd $(FOUR_STATE_WORK)/$(1) && start=$$(date +%s) && \
  $(SIM_RUN) $(2) $(CURDIR)/tests/four_state/four_state_tb.sv --top four_state_tb > sim.log 2>&1 \
    && status=0 || status=$$?; \
  cat sim.log; \
  echo "four state: $(1) simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
  test $$status -eq 0 && grep -q '^FOUR STATE PASS' sim.log
endef

.PHONY: four-state-rtl four-state-netlist four-state
four-state-rtl:
	$(call FOUR_STATE_RUN,rtl,$(abspath $(FOUR_STATE_RTL)))

four-state-netlist: sim-netlist-slice sim-netlist-top cell-models
	$(call FOUR_STATE_RUN,netlist,-nospecify -f $(CELL_MODELS)/cells.f \
	  $(addprefix $(CURDIR)/,rtl/ctu_pkg.sv $(SCAN_MACRO_MODELS)) $(abspath $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)))

four-state: four-state-rtl four-state-netlist

# Workload toggle rates
# Counts the bit changes of slice 1's read register and input register while
# the workload's rows stream in, and fails unless the read register toggles.
TOGGLE_WORK := $(CURDIR)/build/toggle_probe

.PHONY: toggle-probe
toggle-probe:
	@mkdir -p $(TOGGLE_WORK)
	$(SIM_RUN) -f tb/files.f tests/workload/toggle_probe.sv --top toggle_probe \
	  +test=workload +period_ns=0.714 > $(TOGGLE_WORK)/sim.log 2>&1
	@grep -E '^FIGURE|^BENCH' $(TOGGLE_WORK)/sim.log
	@awk '/^FIGURE read_register_toggle_rate/ { found = 1; if ($$3 < 0.9) exit 1 } END { if (!found) exit 1 }' $(TOGGLE_WORK)/sim.log

# Core reset skew
# One APB-domain register at a time takes the fall of rst_n one pclk edge late
# during a core register access, and every later access must be served.
# RESET_SKEW_RTL_DIR points the run at another copy of rtl/.
RESET_SKEW_WORK := $(CURDIR)/build/reset_skew
RESET_SKEW_RTL_DIR ?= rtl
RESET_SKEW_RTL = $(patsubst rtl/%,$(RESET_SKEW_RTL_DIR)/%,$(SLICE_RTL) $(filter-out $(SLICE_RTL),$(TOP_RTL)) \
	$(SCAN_MACRO_MODELS)) $(sort $(wildcard tb/cells/*.v))

.PHONY: reset-skew
reset-skew:
	@mkdir -p $(RESET_SKEW_WORK)
	@echo "reset skew: simulating the top's RTL in $(RESET_SKEW_WORK)"
	@cd $(RESET_SKEW_WORK) && start=$$(date +%s) && \
	  $(SIM_RUN) $(abspath $(RESET_SKEW_RTL)) $(CURDIR)/tests/reset_skew/reset_skew_tb.sv --top reset_skew_tb \
	    > sim.log 2>&1 && status=0 || status=$$?; \
	  cat sim.log; \
	  echo "reset skew: simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
	  test $$status -eq 0 && grep -q '^RESET SKEW PASS' sim.log
