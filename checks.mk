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

# Worst-drop instances of each level's whole sign-off run
.PHONY: worst-drop
worst-drop:
	$(PYTHON) scripts/worst_drop.py --run build/ctu_slice/signoff_full
	$(PYTHON) scripts/worst_drop.py --run build/scupper_ctu/signoff_full

# Whole sign-off of both levels, the slice first since the top reads its
# verdict, then the targets that sign-off does not measure
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory slice-signoff
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory targets flat-timing worst-drop slice-copy-power
