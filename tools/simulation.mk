# Simulator threads of the scan flush, pinned so that its runs repeat. They
# are set here and not in tools.mk, whose content every layout stage hashes.
FLUSH_SIM_THREADS ?= 4
simulate_pinned = $(call simulate,$(1),$(2),$(3)) --threads $(FLUSH_SIM_THREADS) --build-threads $(FLUSH_SIM_THREADS)
