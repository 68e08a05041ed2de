# ----------------------------------------------------------------------------
# signoff.mk  Sign-off runs of both levels
# ----------------------------------------------------------------------------
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 4
LEVELS        := lane retimer

# Function groups on every landing; coverage and mutants joined once the
# bench passed on the frozen RTL
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage

.PHONY: signoff-ci $(addprefix signoff-ci-,$(LEVELS)) $(addsuffix -mutants,$(addprefix signoff-ci-,$(LEVELS)))
signoff-ci: $(addprefix signoff-ci-,$(LEVELS)) $(addsuffix -mutants,$(addprefix signoff-ci-,$(LEVELS)))

$(addprefix signoff-ci-,$(LEVELS)): signoff-ci-%:
	$(SIGNOFF) run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$*.ci

# The lane's bench check builds and runs the same bench on the same sources
# as the top's (the lane is tested through the top), so the landing checks
# run it once, in the top's step; its coverage stays, since it counts the
# lane's own modules. The whole sign-off runs both bench checks.
signoff-ci-lane: SIGNOFF_CI_CHECKS = lock,design,coverage

# The top's coverage builds a bench of its own, so it runs as a step of its
# own beside the plain bench instead of after it
signoff-ci-retimer: SIGNOFF_CI_CHECKS = lock,design,bench

.PHONY: signoff-ci-retimer-coverage
signoff-ci: signoff-ci-retimer-coverage
signoff-ci-retimer-coverage:
	$(SIGNOFF) run signoff/retimer.toml --only coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/retimer.ci-coverage

# Each level's mutants take about as long as its other function checks
# together, so the landing checks run them as a step of their own, beside
# the rest
$(addsuffix -mutants,$(addprefix signoff-ci-,$(LEVELS))): signoff-ci-%-mutants:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$*.ci-mutants

# Constraints and taps before routing
.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

early-lane:
	$(SIGNOFF) run signoff/lane.toml --early $(BUILD)/flow/lane/placed.def -j $(SIGNOFF_CORES)

early-retimer:
	$(SIGNOFF) run signoff/retimer.toml --early $(BUILD)/synth/retimer/retimer.v -j $(SIGNOFF_CORES)

# ============================================================================
# Whole sign-off
# ============================================================================
# Every level is built to GDS first. The lane is judged before the top, because a
# levels check reads the verdict of the level below, and every step runs even
# when an earlier one fails. SIGNOFF_FLAGS takes --record for a recorded run
# or --release for the release.
SIGNOFF_FLAGS ?=

.PHONY: signoff $(addprefix signoff-,$(LEVELS))
signoff: final-lane views-lane final-retimer
	@status=0; \
	$(SIGNOFF) run signoff/lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/retimer.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
