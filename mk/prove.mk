# ----------------------------------------------------------------------------
# prove.mk  Formal proofs on the RTL
# ----------------------------------------------------------------------------
PROVE_DIR   := $(BUILD)/prove
PROVE_KIT   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
PROVE_JOBS  ?= 2
PROVE_CASES := tests/cases/prove
SBY         ?= sby

# ============================================================================
# Idle receive paths of lanes 1 and 7
# ============================================================================
# Both tasks on one RTL folder, each by k-induction: $(1) work prefix,
# $(2) RTL folder. A task passes only with a PASS status of its own, so an
# undecided induction, a time-out or an error fails.
define prove_idle_lanes
	@mkdir -p $(dir $(1))
	@rm -rf $(1)_held $(1)_free
	@SECONDS=0; \
	env PROVE_RTL=$(abspath $(2)) PROVE_KIT=$(PROVE_KIT) \
	  $(SBY) --link -f -j $(PROVE_JOBS) --prefix $(1) tests/prove/idle_lanes.sby > $(1).log 2>&1; \
	status=$$?; \
	verdict=PASS; tasks=""; \
	for task in held free; do \
	  result=$$(cut -d' ' -f1 $(1)_$$task/status 2>/dev/null); \
	  tasks="$$tasks $$task $${result:-NONE}"; \
	  [ "$$result" = PASS ] || verdict=FAIL; \
	done; \
	[ $$status = 0 ] || verdict=FAIL; \
	grep -h -e 'ERROR' $(1).log | sed -e 's/^SBY [0-9:]* //' | head -5; \
	for line in $$(grep -h 'failed assertion' $(1).log | grep -o 'idle_lanes\.sv:[0-9]*' | cut -d: -f2 | sort -nu); do \
	  echo "failed assertion, idle_lanes.sv line $$line: $$(sed -n "$${line}p" tests/prove/idle_lanes.sv | sed 's/^ *//')"; \
	done; \
	echo "PROVE IDLE LANES:$$tasks in $$SECONDS s: $$verdict"; \
	[ $$verdict = PASS ]
endef

.PHONY: prove prove-idle-lanes selftest-prove
prove: prove-idle-lanes

prove-idle-lanes:
	$(call prove_idle_lanes,$(PROVE_DIR)/idle_lanes,rtl)

# ============================================================================
# The proof on RTL that breaks it
# ============================================================================
# A copy of the RTL with one patch from tests/cases/prove: $(1) case name
define prove_case_rtl
	@rm -rf $(PROVE_DIR)/cases/$(1)
	@mkdir -p $(PROVE_DIR)/cases/$(1)
	@cp -r rtl $(PROVE_DIR)/cases/$(1)/
	@patch -s -p1 -d $(PROVE_DIR)/cases/$(1) < $(PROVE_CASES)/$(1).patch
endef

.PHONY: prove-case-lane7-receives prove-case-rx-any-direction
prove-case-lane7-receives:
	$(call prove_case_rtl,lane7_receives)
	$(call prove_idle_lanes,$(PROVE_DIR)/cases/lane7_receives/idle_lanes,$(PROVE_DIR)/cases/lane7_receives/rtl)

prove-case-rx-any-direction:
	$(call prove_case_rtl,rx_any_direction)
	$(call prove_idle_lanes,$(PROVE_DIR)/cases/rx_any_direction/idle_lanes,$(PROVE_DIR)/cases/rx_any_direction/rtl)

# Each case must end in a counterexample in both tasks, not in an undecided
# induction
selftest-prove:
	$(call checks_must_fail,prove_lane7_receives,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  prove-case-lane7-receives,^PROVE IDLE LANES: held FAIL free FAIL in)
	$(call checks_must_fail,prove_rx_any_direction,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  prove-case-rx-any-direction,^PROVE IDLE LANES: held FAIL free FAIL in)
