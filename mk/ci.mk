# ----------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	$(MAKE) --no-print-directory signoff-ci
	$(MAKE) --no-print-directory test-model
	$(MAKE) --no-print-directory test-fifo
	$(MAKE) --no-print-directory place-lane
	$(MAKE) --no-print-directory eq-lane
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
