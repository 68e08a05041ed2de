# ----------------------------------------------------------------------------
# checks.mk  Simulator binding of the project's own checks
# ----------------------------------------------------------------------------
CHECKS_POPPY   ?= poppy
CHECKS_THREADS ?= 2

# Four-state run of a file list: $(1) file list, $(2) top, $(3) seed
checks_simulate = $(CHECKS_POPPY) sim -f $(1) --top $(2) --seed $(3) \
	--threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)

# Gate netlists start from X with the kit's cell models and no timing
checks_simulate_netlist = $(call checks_simulate,$(1),$(2),$(3)) -nospecify

# The router's timer takes the flat top, lanes and all, in seconds
CHECKS_FLAT_TIMER ?= laypnr

# The top's clock tree database is read back by laypnr alone
CHECKS_CTS_TIMER ?= laypnr
