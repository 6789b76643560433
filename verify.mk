# ----------------------------------------------------------------------------
# verify.mk
# Model, test cases, testbench and sign-off targets
# ----------------------------------------------------------------------------

PYTHON        ?= python3
SIGNOFF       ?= signoff
# The 1.5 GHz grade's configuration comes first; the 1.35 GHz part's judges
# the same layout at the mission's period.
SIGNOFF_CFG   := signoff/$(TOP)_1500.toml
SIGNOFF_CFGS  := $(SIGNOFF_CFG) signoff/$(TOP).toml
SIGNOFF_JOBS  ?= 4
SIGNOFF_OUT   := $(BUILD)/signoff

.PHONY: model-test cases cases-check bench-signoff function-signoff signoff ci-function mutant-proofs mutant-proofs-quick \
        ports-tests

# ----------------------------------------------------------------------------
# Reference model and its cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) model/generate_cases.py

# The committed cases must be what the generator writes now.
cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) model/generate_cases.py --out $(BUILD)/cases > $(BUILD)/cases/generate.log
	diff -r -q tests/cases $(BUILD)/cases --exclude=generate.log

# ----------------------------------------------------------------------------
# Proofs of the surviving mutants
# ----------------------------------------------------------------------------

# Sequential equivalence proofs of the mutants that the benches do not catch,
# each over the units that its effect passes through, with the entries that
# must fail on a context too small (tests/mutants/survivors.toml).
# MUTANT_PROOFS names some entries; empty runs them all.
MUTANT_PROOF_JOBS ?= 4
MUTANT_PROOFS     ?=

# The entries that answer each survivor, with their failing contexts, in
# minutes; the undecided attempts and the slower window entries are left to
# the full target.
MUTANT_PROOFS_QUICK := bist_alone bist_lemma bist_lemma_wrong \
                       lane_gate_alone lane_gate_context \
                       angle_alone angle_window_early sequencer_window angle_lemma_wrong \
                       $(foreach s,0 1 2 3 4 5 6 7,angle_lemma_s$(s))

mutant-proofs:
	$(PYTHON) tests/mutants/prove_survivors.py --config tests/mutants/survivors.toml \
	    --work $(BUILD)/mutant_proofs --liberty $(MACRO_LIBERTY) --jobs $(MUTANT_PROOF_JOBS) \
	    $(if $(MUTANT_PROOFS),--only $(MUTANT_PROOFS))

# For CI
mutant-proofs-quick:
	@$(MAKE) --no-print-directory mutant-proofs MUTANT_PROOFS="$(MUTANT_PROOFS_QUICK)"

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

# The testbench on the RTL, with the lock and the design description.
bench-signoff:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

# Mutants and coverage of the testbench on the RTL.
function-signoff:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# The whole sign-off run of each configuration on the final layout, one
# after the other, and the project's own checks and equivalence jobs beside
# the first on the same layout. All run to the end even when another fails,
# and any failing fails the target. SIGNOFF_FLAGS adds --record or --release
# to each whole run; the command takes only one of the two in a run, since a
# release compares its figures with the record.
SIGNOFF_WHOLE_JOBS ?= 8
SIGNOFF_FLAGS      ?=
OWN_CHECKS_LOG     := $(BUILD)/own_checks.log

signoff: flow
	@status=0; \
	$(MAKE) --no-print-directory layout-checks > $(OWN_CHECKS_LOG) 2>&1 & own=$$!; \
	for config in $(SIGNOFF_CFGS); do \
	    echo "==== $$config"; \
	    $(SIGNOFF) run $$config -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$(basename $$config .toml) \
	        || status=1; \
	done; \
	wait $$own || status=1; \
	echo "==== own checks"; cat $(OWN_CHECKS_LOG); \
	exit $$status

# The own checks, then the equivalence of the final netlist to the RTL; both
# run even after a failure.
.PHONY: layout-checks
layout-checks:
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "==== equivalence of the final layout"; $(MAKE) --no-print-directory equiv || status=1; \
	exit $$status

# The top's unit bench of the table hand-over after BIST, the stream ports in
# a core reset, a second BIST start around the end of BIST and one-cycle core
# resets in test mode, at both lane counts
ports-tests:
	$(MAKE) --no-print-directory -f tests/unit/core.mk core_ports_2 core_ports_4 BUILD=$(BUILD)/rtl_core/unit

ci-function: model-test cases-check bench-signoff function-signoff mutant-proofs-quick ports-tests

CI_PARTS := ci-function
