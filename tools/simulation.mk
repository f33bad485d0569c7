# Simulator threads of the scan flush, pinned so that its runs repeat. They
# are set here and not in tools.mk, whose content every layout stage hashes.
FLUSH_SIM_THREADS ?= 4
simulate_pinned = $(call simulate,$(1),$(2),$(3)) --threads $(FLUSH_SIM_THREADS) --build-threads $(FLUSH_SIM_THREADS)

# Switching activity of one scope, as SAIF, for the power reading. The listed
# modules run in two states from a random start, so that registers without a
# reset toggle as they would in silicon instead of holding an unknown value.
# $(call simulate_activity,FILE_LIST,TOP,SEED,SAIF,SCOPE,FROM_PS,MODULES)
simulate_activity = $(call simulate_pinned,$(1),$(2),$(3)) --two-state=random:$(3) \
	$(foreach module,$(7),--two-state-module $(module)) --activity $(4) --activity-scope $(5) \
	$(if $(filter-out 0,$(6)),--activity-from $(6))
