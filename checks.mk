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

# Top's drop with each slice fed at its landings
# The grid analysis takes a hardened block's whole current in at the centre
# of each of its pin shapes, one column of nodes down the slice's middle. This
# check draws each landing's share of the slice's current, as the slice's own
# run draws it, and solves the top's grid in the open layout tool, the one
# that the sign-off runs. The centre mode repeats the sign-off's feed, so that
# the two solutions can be compared.
IR_FEED_OUT := $(CHECKS_OUT)/ir_feed
IR_FEED_TOP_RUN ?= build/scupper_ctu/signoff_full
IR_FEED_SLICE_RUN ?= build/ctu_slice/signoff_full
IR_FEED_SOLVER ?= openroad -no_init -no_splash -threads 1 -exit

.PHONY: ir-feed
ir-feed:
	@rm -rf $(IR_FEED_OUT) && mkdir -p $(IR_FEED_OUT)
	$(PYTHON) scripts/ir_feed_inputs.py --top-run $(IR_FEED_TOP_RUN) --slice-run $(IR_FEED_SLICE_RUN) \
	  --top-sources signoff/scupper_ctu.power.toml --slice-sources signoff/ctu_slice.power.toml \
	  --limits signoff/scupper_ctu.limits.toml signoff/ctu_slice.limits.toml --out $(IR_FEED_OUT)/inputs
	@pids=""; for run in centre_VDD centre_VSS landings_VDD landings_VSS; do \
	  echo "ir-feed: solving $$run"; \
	  env IR_FEED_DIR=$(CURDIR)/$(IR_FEED_OUT)/inputs IR_FEED_MODE=$${run%_*} IR_FEED_NET=$${run#*_} \
	    IR_FEED_STEM=$(CURDIR)/$(IR_FEED_OUT)/$$run IR_FEED_DB=$(IR_FEED_TOP_RUN)/layout/final.odb \
	    SLICE_MASTER=ctu_slice $(IR_FEED_SOLVER) flow/scupper_ctu/ir_feed.tcl > $(IR_FEED_OUT)/$$run.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for run in centre_VDD centre_VSS landings_VDD landings_VSS; do \
	  grep -q '^ir feed: wrote' $(IR_FEED_OUT)/$$run.log || { tail -5 $(IR_FEED_OUT)/$$run.log; status=1; }; \
	done; exit $$status
	$(PYTHON) scripts/ir_feed_report.py --dir $(IR_FEED_OUT) --limits signoff/scupper_ctu.limits.toml \
	  --slice-report $(IR_FEED_SLICE_RUN)/report.json --slice-limits signoff/ctu_slice.limits.toml \
	  --top-report $(IR_FEED_TOP_RUN)/report.json

# Whole sign-off of both levels, the slice first since the top reads its
# verdict, then the targets that sign-off does not measure
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory slice-signoff
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory targets flat-timing worst-drop ir-feed slice-copy-power

# Other draws of sampled DRC windows and mutants
# Each seed's run of a level has its own output folder, since a run empties
# it. The window report reads the whole run and every draw of a level.
DRAW_SEEDS ?= 1 2 3
DRAW_OUT := build/draws
DRAW_LEVELS := ctu_slice scupper_ctu

.PHONY: draws drc-windows
draws:
	@mkdir -p $(DRAW_OUT)
	@for level in $(DRAW_LEVELS); do for seed in $(DRAW_SEEDS); do \
	  echo "draws: $$level seed $$seed"; \
	  signoff run signoff/$$level.toml --only drc,mutants --seed $$seed -j $(SIGNOFF_JOBS) \
	    --out $(DRAW_OUT)/$${level}_s$$seed > $(DRAW_OUT)/$${level}_s$$seed.log 2>&1 || status=1; \
	  tail -1 $(DRAW_OUT)/$${level}_s$$seed.log; \
	done; done; exit $${status:-0}

drc-windows:
	@for level in $(DRAW_LEVELS); do \
	  $(PYTHON) scripts/drc_windows.py build/$$level/signoff_full \
	    $(foreach seed,$(DRAW_SEEDS),$(DRAW_OUT)/$${level}_s$(seed)) || exit 1; \
	done

# Proof that two lane changes drawn as mutants alter no output
.PHONY: lane-proof
lane-proof:
	@rm -rf build/formal/lane_mutants && mkdir -p build/formal
	sby -j 1 -f tests/formal/lane_mutants.sby -d build/formal/lane_mutants

# Proofs that four survivors of the other draws alter no output
# Each target writes its mutant, a renamed copy of one module, into its own
# work folder and proves the harness there. PROOF_PATCH=wrong writes the
# _wrong patch instead, a change that does alter behaviour, so the same
# target must then fail. The copy goes through standard output because patch
# refuses an output path through the build link. sby -j 1 keeps each proof to
# one solver process, where it would run the base case and induction side by
# side.
PROOF_PATCH ?= mutant
MUTANT_PROOFS := proof-readout-count proof-issued-word proof-config-mode proof-beat-push
PROOF_SUFFIX = $(if $(filter wrong,$(PROOF_PATCH)),_wrong)

proof-readout-count proof-issued-word: PROOF_RTL = rtl/slice/ctu_read_engine.sv
proof-config-mode: PROOF_RTL = rtl/top/ctu_apb.sv
proof-beat-push: PROOF_RTL = rtl/top/ctu_null_path.sv

.PHONY: $(MUTANT_PROOFS)
$(MUTANT_PROOFS): proof-%:
	@name=$(subst -,_,$*); work=build/formal/$$name; \
	rm -rf $$work && mkdir -p $$work; \
	echo "$@: applying $${name}$(PROOF_SUFFIX).patch to $(PROOF_RTL)"; \
	patch -s -p0 -r $$work/rejected.rej -o - $(PROOF_RTL) tests/formal/$${name}$(PROOF_SUFFIX).patch \
	  > $$work/$(basename $(notdir $(PROOF_RTL)))_mutant.sv; \
	sby -j 1 -d $$work/proof tests/formal/$$name.sby

# All five proofs, one at a time, with the verdict of each
FORMAL_PROOFS = $(if $(PROOF_SUFFIX),,lane-proof) $(MUTANT_PROOFS)

.PHONY: proofs
proofs:
	@mkdir -p build/formal
	@for proof in $(FORMAL_PROOFS); do \
	  echo "proofs: $$proof"; \
	  $(MAKE) --no-print-directory $$proof > build/formal/$$proof.log 2>&1 || status=1; \
	  grep -h 'DONE (' build/formal/$$proof.log || tail -3 build/formal/$$proof.log; \
	done; exit $${status:-0}
