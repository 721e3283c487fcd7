# Verification and CI targets

SIGNOFF ?= signoff
CHECKS_OUT := build/checks

# Bench, design description and lock at each level
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function-slice function-top
function-slice:
	$(SIGNOFF) run signoff/ctu_slice.toml -j $(FLOW_THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(CHECKS_OUT)/function_slice

function-top:
	$(SIGNOFF) run signoff/scupper_ctu.toml -j $(FLOW_THREADS) --only $(FUNCTION_CHECKS) \
	  --out $(CHECKS_OUT)/function_top

# Slack of each level's last layout stage against the pending list
SLICE_TIMING_REPORT ?= build/ctu_slice/reports/final_timing.txt
TOP_TIMING_REPORT ?= build/scupper_ctu/reports/final_timing.txt

.PHONY: slack-check
slack-check:
	$(PYTHON) scripts/check_slack.py --pending signoff/pending \
	  ctu_slice=$(SLICE_TIMING_REPORT) scupper_ctu=$(TOP_TIMING_REPORT)

# Everything that CI runs, with a count of passed and failed steps
.PHONY: ci
ci:
	$(PYTHON) scripts/ci.py --log-dir $(CHECKS_OUT)/ci

# IR hot spots of each level's whole sign-off run
# ir-report refreshes the committed tables and maps in runs/ir, which the run
# records include. worst-drop lists the same instances and keeps its copy under
# build/, so that make signoff leaves the committed files alone.
IR_RUNS ?= build/ctu_slice/signoff_full build/scupper_ctu/signoff_full
IR_LEFS = $(sort $(SLICE_SYNTH_LEFS) $(TOP_LAYOUT_LEFS))

.PHONY: ir-report worst-drop
ir-report:
	$(PYTHON) scripts/ir_report.py $(IR_RUNS) --out runs/ir --generator "make ir-report" --lef $(IR_LEFS)

worst-drop:
	$(PYTHON) scripts/ir_report.py $(IR_RUNS) --out $(CHECKS_OUT)/ir --generator "make worst-drop" \
	  --lef $(IR_LEFS)

# Whole sign-off of both levels, the slice first since the top reads its
# verdict, then the targets that sign-off does not measure
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory slice-signoff
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory targets flat-timing worst-drop slice-copy-power
