ifndef GRADE_SRC
$(error derivative.mk must be included after eco.mk)
endif

# eight-channel derivative
# Two engines of the 1 GHz grade around a top of its own. Its sources are the
# 1 GHz copies (idle patch, then the ECO patches in the ECO revision) with the
# derivative patch applied last, and its bench is the locked bench with the
# bench patch. Both revisions build in build/8ch.
DERIVATIVE_BUILD := build/8ch
DERIVATIVE_SRC := $(DERIVATIVE_BUILD)/src
DERIVATIVE_PATCHES := derivative/eight_channel.patch derivative/bench.patch
DERIVATIVE_JOBS ?= 8

.PHONY: sources-8ch lint-8ch lint-8ch-fault sources-8ch-check sources-8ch-fault function-8ch function-8ch-eco

$(DERIVATIVE_SRC)/sources.inputs: content-check
	$(call hashes,$(ECO_SOURCES) $(IDLE_PATCHES) $(ECO_PATCHES) $(DERIVATIVE_PATCHES) eco.mk derivative.mk)

$(DERIVATIVE_SRC)/base/patched: $(DERIVATIVE_SRC)/sources.inputs
	$(call patched_copy,$(DERIVATIVE_SRC)/base,$(IDLE_PATCHES) $(DERIVATIVE_PATCHES))

$(DERIVATIVE_SRC)/eco/patched: $(DERIVATIVE_SRC)/sources.inputs
	$(call patched_copy,$(DERIVATIVE_SRC)/eco,$(IDLE_PATCHES) $(ECO_PATCHES) $(DERIVATIVE_PATCHES))

sources-8ch: $(DERIVATIVE_SRC)/base/patched $(DERIVATIVE_SRC)/eco/patched

# the package and every engine file must stay those of the 1 GHz copies, and
# only top units may differ
DERIVATIVE_ENGINE_FILES = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/engine_1g.json"))["files"]))'))
DERIVATIVE_TOP_UNITS := demapper.sv dispatch.sv
derivative_compare = python3 scripts/derivative_sources.py --derivative $(1) --released $(2) \
	--engine-files "$(DERIVATIVE_ENGINE_FILES)" --top-units "$(DERIVATIVE_TOP_UNITS)"

sources-8ch-check: sources-8ch sources-1g
	$(call derivative_compare,$(DERIVATIVE_SRC)/base/rtl,$(GRADE_SRC)/base/rtl)
	$(call derivative_compare,$(DERIVATIVE_SRC)/eco/rtl,$(GRADE_SRC)/eco/rtl)

# an engine file changed in a copy, and a top unit outside the list changed,
# must each fail the check
DERIVATIVE_FAULTS := $(DERIVATIVE_BUILD)/faults
sources-8ch-fault: sources-8ch sources-1g tests/cases/derivative_engine_edit.sed
	rm -rf $(DERIVATIVE_FAULTS)/sources && mkdir -p $(DERIVATIVE_FAULTS)/sources
	cp -r $(DERIVATIVE_SRC)/base/rtl $(DERIVATIVE_FAULTS)/sources/engine_edit
	sed -i -f tests/cases/derivative_engine_edit.sed $(DERIVATIVE_FAULTS)/sources/engine_edit/engine_lane.sv
	! cmp -s $(DERIVATIVE_FAULTS)/sources/engine_edit/engine_lane.sv $(DERIVATIVE_SRC)/base/rtl/engine_lane.sv
	! $(call derivative_compare,$(DERIVATIVE_FAULTS)/sources/engine_edit,$(GRADE_SRC)/base/rtl) > $(DERIVATIVE_FAULTS)/sources/engine_edit.log 2>&1
	grep -q "^FAIL engine_lane.sv differs from the 1 GHz copy" $(DERIVATIVE_FAULTS)/sources/engine_edit.log
	cp -r $(DERIVATIVE_SRC)/base/rtl $(DERIVATIVE_FAULTS)/sources/egress_edit
	echo "// changed" >> $(DERIVATIVE_FAULTS)/sources/egress_edit/egress.sv
	! $(call derivative_compare,$(DERIVATIVE_FAULTS)/sources/egress_edit,$(GRADE_SRC)/base/rtl) > $(DERIVATIVE_FAULTS)/sources/egress_edit.log 2>&1
	grep -q "^FAIL egress.sv differs from the 1 GHz copy" $(DERIVATIVE_FAULTS)/sources/egress_edit.log
	@echo "sources-8ch-fault: the check failed on an engine file and on an unlisted top unit, as it must"

# lint, with a constant index outside its vector or array an error
DERIVATIVE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/demapper_8ch.json"))["files"]))')
DERIVATIVE_MODELS := $(sort $(wildcard macros/*.sv))

lint-8ch: sources-8ch
	@mkdir -p $(DERIVATIVE_BUILD)/lint
	$(call lint_rtl,demapper,$(DERIVATIVE_MODELS) $(DERIVATIVE_RTL),$(DERIVATIVE_BUILD)/lint/base.log) || { cat $(DERIVATIVE_BUILD)/lint/base.log; exit 1; }
	$(call lint_rtl,demapper,$(DERIVATIVE_MODELS) $(subst /src/base/,/src/eco/,$(DERIVATIVE_RTL)),$(DERIVATIVE_BUILD)/lint/eco.log) || { cat $(DERIVATIVE_BUILD)/lint/eco.log; exit 1; }
	@echo "lint-8ch: both revisions elaborate with out-of-range indexes as errors"

# the dispatch with four engines' lanes per engine must fail the lint (DR45)
lint-8ch-fault: sources-8ch tests/cases/dispatch_four_engines.sed
	rm -rf $(DERIVATIVE_FAULTS)/lint && mkdir -p $(DERIVATIVE_FAULTS)/lint
	cp -r $(DERIVATIVE_SRC)/base/rtl $(DERIVATIVE_FAULTS)/lint/rtl
	sed -i -f tests/cases/dispatch_four_engines.sed $(DERIVATIVE_FAULTS)/lint/rtl/dispatch.sv
	! cmp -s $(DERIVATIVE_FAULTS)/lint/rtl/dispatch.sv $(DERIVATIVE_SRC)/base/rtl/dispatch.sv
	! { $(call lint_rtl,demapper,$(DERIVATIVE_MODELS) $(subst $(DERIVATIVE_SRC)/base/rtl/,$(DERIVATIVE_FAULTS)/lint/rtl/,$(DERIVATIVE_RTL)),$(DERIVATIVE_FAULTS)/lint/lint.log); }
	grep "dispatch.sv:[0-9]*: the index 11 is outside \[0:7\]" $(DERIVATIVE_FAULTS)/lint/lint.log
	@echo "lint-8ch-fault: the four-engine dispatch failed the lint, as it must"

# sign-off's function checks on the derivative's sources, before any layout
DERIVATIVE_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function-8ch: sources-8ch
	signoff run signoff/demapper_8ch.toml --only $(DERIVATIVE_FUNCTION_CHECKS) -j $(DERIVATIVE_JOBS) --out build/ci/function-demapper-8ch

# the part of them that CI runs
.PHONY: bench-8ch
bench-8ch: sources-8ch
	signoff run signoff/demapper_8ch.toml --only lock,design,bench -j $(DERIVATIVE_JOBS) --out build/ci/bench-demapper-8ch
	signoff run signoff/demapper_8ch_eco.toml --only lock,design,bench -j $(DERIVATIVE_JOBS) --out build/ci/bench-demapper-8ch-eco

function-8ch-eco: sources-8ch
	signoff run signoff/demapper_8ch_eco.toml --only $(DERIVATIVE_FUNCTION_CHECKS) -j $(DERIVATIVE_JOBS) --out build/ci/function-demapper-8ch-eco

include flow/derivative.mk

# own checks of the derivative
# They read the derivative's top and the 1 GHz engines as built, and hold the
# derivative to the bars of release 1.4's 1 GHz top.
DERIVATIVE_FLAT := $(DERIVATIVE_BUILD)/flat
DERIVATIVE_HANDOFF := $(DERIVATIVE_BUILD)/handoff_8ch
DERIVATIVE_FAULT_DIR := $(DERIVATIVE_FAULTS)/targets

.PHONY: flat-timing-8ch check-targets-8ch own-targets-faults-8ch scan-flush-8ch scan-flush-fault-8ch \
	handoff-8ch handoff-check-8ch eco-targets-8ch eco-targets-fault-8ch

# flat timing across both levels, one mode and corner a session
$(DERIVATIVE_FLAT)/demapper.spef: $(DERIVATIVE_DIR)/final/demapper.def scripts/top_parasitics.tcl
	@mkdir -p $(@D)
	FLAT_TOP_DEF=$(DERIVATIVE_DIR)/final/demapper.def FLAT_ENGINE_LEF=$(DERIVATIVE_ENGINE)/views/engine.lef FLAT_TOP_SPEF=$@.new \
		openroad -exit -no_splash scripts/top_parasitics.tcl > $@.log 2>&1
	@if grep -q "ODB-0395" $@.log; then \
		echo "FLAT FAIL $$(grep -c ODB-0395 $@.log) top nets do not reach their engine pins"; exit 1; fi
	@mv $@.new $@

# $(call derivative_flat_session,SESSION,LOG,SDC,TOP_SPEF,ENGINE_SPEF[,ENGINES])
derivative_flat_session = FLAT_ENGINES=$(or $(6),2) MODE=$(basename $(1)) SIGNOFF_ROLE=$(subst .,,$(suffix $(1))) \
	FLAT_OUT=$(dir $(2)) FLAT_SDC=$(3) FLAT_TOP_NETLIST=$(DERIVATIVE_DIR)/7_route.v FLAT_TOP_SPEF=$(4) \
	FLAT_ENGINE_NETLIST=$(DERIVATIVE_ENGINE)/final/engine.v FLAT_ENGINE_SPEF=$(5) \
	timeout $(FLAT_TIMEOUT) sta -no_splash -exit scripts/flat_timing.tcl > $(2) 2>&1

$(DERIVATIVE_FLAT)/timing.%.log: $(DERIVATIVE_DIR)/7_route.v $(DERIVATIVE_FLAT)/demapper.spef $(DERIVATIVE_ENGINE)/final/engine.spef \
		scripts/flat_timing.tcl $(DERIVATIVE_SDC)
	@mkdir -p $(@D)
	$(call derivative_flat_session,$*,$@.new,constraints/demapper_1g.sdc,$(DERIVATIVE_FLAT)/demapper.spef,$(DERIVATIVE_ENGINE)/final/engine.spef) || \
		{ grep -E "^FLAT|WNS|boundary|^  [a-z]|^Error" $@.new; exit 1; }
	@grep -E "^FLAT|WNS|boundary|^  [a-z]" $@.new
	@mv $@.new $@

flat-timing-8ch: $(FLAT_SESSIONS:%=$(DERIVATIVE_FLAT)/timing.%.log)

# targets that sign-off does not measure, as for the 1 GHz top: the skew of
# the port registers across the levels, SLVT share, pin sides, layers, IR drop
# with the engine's share, spares and the top's reserve, setup at SS, and the
# ctrl_clk window of the hand-off read-back. The top's reserve must keep the
# density of release 1.4's 1 GHz top, 77 spares for 46,669 of its own cells
# (1.65 a thousand) in the release 1.4 build.
DERIVATIVE_WINDOW_LOGS := $(foreach corner,slow fast,$(DERIVATIVE_HANDOFF)/base/work/check_demapper_func_$(corner).log)
DERIVATIVE_SPARE_DENSITY := 1.65
# $(call derivative_targets,TOP_DEF,SIGNOFF,FLAT,WINDOW_LOGS[,ENGINE_NETLIST])
derivative_targets = python3 scripts/check_targets.py --platform $(PLATFORM_DIR) \
	--engine-def $(DERIVATIVE_ENGINE)/final/engine.def --engine-netlist $(or $(5),$(DERIVATIVE_ENGINE)/final/engine.v) \
	--top-def $(1) --top-netlist $(DERIVATIVE_DIR)/7_route.v --signoff $(2) --flat $(3) \
	--configurations engine_1g demapper_8ch --skew-max 90 --spares $(SPARE_MIX) \
	--engine-pairs none --setup --top-spare-density $(DERIVATIVE_SPARE_DENSITY) --window $(4)

check-targets-8ch: flat-timing-8ch $(DERIVATIVE_WINDOW_LOGS)
	$(call derivative_targets,$(DERIVATIVE_DIR)/final/demapper.def,$(SIGNOFF_REPORTS),$(DERIVATIVE_FLAT),$(DERIVATIVE_WINDOW_LOGS)) \
		> $(DERIVATIVE_FLAT)/targets.log 2>&1; status=$$?; cat $(DERIVATIVE_FLAT)/targets.log; exit $$status

# each derivative check must fail on its bad input
own-targets-faults-8ch: flat-timing-8ch $(DERIVATIVE_WINDOW_LOGS) tests/cases/target_faults.py tests/cases/window_narrow.sed \
		tests/cases/top_spares_dropped.sed
	scripts/folder_lock.sh take $(DERIVATIVE_FAULT_DIR) $$PPID
	@mkdir -p $(DERIVATIVE_FAULT_DIR)/four_engines
	! $(call derivative_flat_session,func.slow,$(DERIVATIVE_FAULT_DIR)/four_engines/timing.log,constraints/demapper_1g.sdc,$(DERIVATIVE_FLAT)/demapper.spef,$(DERIVATIVE_ENGINE)/final/engine.spef,4)
	grep -m1 "2 engine instances found, 4 expected" $(DERIVATIVE_FAULT_DIR)/four_engines/timing.log
	python3 tests/cases/target_faults.py late $(DERIVATIVE_FLAT) $(DERIVATIVE_FAULT_DIR)/late_engine u_engine_1 120
	! $(call derivative_targets,$(DERIVATIVE_DIR)/final/demapper.def,$(SIGNOFF_REPORTS),$(DERIVATIVE_FAULT_DIR)/late_engine,$(DERIVATIVE_WINDOW_LOGS)) \
		> $(DERIVATIVE_FAULT_DIR)/late_engine.log 2>&1
	grep -m1 "^FAIL  clock arrival at port registers, func.slow" $(DERIVATIVE_FAULT_DIR)/late_engine.log
	sed -f tests/cases/top_spares_dropped.sed $(DERIVATIVE_DIR)/final/demapper.def > $(DERIVATIVE_FAULT_DIR)/sparse.def
	! cmp -s $(DERIVATIVE_FAULT_DIR)/sparse.def $(DERIVATIVE_DIR)/final/demapper.def
	! $(call derivative_targets,$(DERIVATIVE_FAULT_DIR)/sparse.def,$(SIGNOFF_REPORTS),$(DERIVATIVE_FLAT),$(DERIVATIVE_WINDOW_LOGS)) \
		> $(DERIVATIVE_FAULT_DIR)/sparse.log 2>&1
	grep -m1 "^FAIL  spares, top reserve density " $(DERIVATIVE_FAULT_DIR)/sparse.log
	python3 tests/cases/target_faults.py setup $(SIGNOFF_REPORTS) $(DERIVATIVE_FAULT_DIR)/slow_top demapper_8ch 0.0312 engine_1g
	! $(call derivative_targets,$(DERIVATIVE_DIR)/final/demapper.def,$(DERIVATIVE_FAULT_DIR)/slow_top,$(DERIVATIVE_FLAT),$(DERIVATIVE_WINDOW_LOGS)) \
		> $(DERIVATIVE_FAULT_DIR)/slow_top.log 2>&1
	grep -m1 "^FAIL  setup at SS, demapper  *+31.2 ps" $(DERIVATIVE_FAULT_DIR)/slow_top.log
	sed -f tests/cases/window_narrow.sed $(DERIVATIVE_HANDOFF)/base/work/check_demapper_func_slow.log > $(DERIVATIVE_FAULT_DIR)/window_narrow.log
	! cmp -s $(DERIVATIVE_FAULT_DIR)/window_narrow.log $(DERIVATIVE_HANDOFF)/base/work/check_demapper_func_slow.log
	! $(call derivative_targets,$(DERIVATIVE_DIR)/final/demapper.def,$(SIGNOFF_REPORTS),$(DERIVATIVE_FLAT),$(DERIVATIVE_FAULT_DIR)/window_narrow.log) \
		> $(DERIVATIVE_FAULT_DIR)/window.log 2>&1
	grep -m1 "^FAIL  ctrl_clk late, window_narrow.log  *2.0 ps allowed" $(DERIVATIVE_FAULT_DIR)/window.log
	scripts/folder_lock.sh release $(DERIVATIVE_FAULT_DIR) $$PPID
	@echo "own-targets-faults-8ch: each check failed on its bad input"

# scan flush of the final netlists: the top's own chains 4 to 11 and each
# engine's two chains at 2e and 2e + 1
DERIVATIVE_CHECKS := $(DERIVATIVE_BUILD)/checks
derivative_flush = --top demapper --netlist $(DERIVATIVE_DIR)/7_route.v --netlist $(1) \
	--chains $(DERIVATIVE_DIR)/scan_chains.tsv \
	$(foreach placement,u_engine_0:0 u_engine_1:2,--chains $(DERIVATIVE_ENGINE)/scan_chains.tsv@$(placement)) \
	--clock clk --clock ctrl_clk

# $(call derivative_flush_level,NAME,ENGINE_NETLIST)
define derivative_flush_level
$(DERIVATIVE_CHECKS)/scan_flush/$(1).log: $(DERIVATIVE_DIR)/7_route.v $(2) $(FLUSH_INPUTS)
	@mkdir -p $$(@D)
	$$(call scan_flush,$(DERIVATIVE_CHECKS)/scan_flush/$(1),$$@.new,$(call derivative_flush,$(2))) || \
		{ grep -E "FAIL|rror|scan shift|scan flush" $$@.new | head -8; exit 1; }
	@$$(call flush_result,$$@.new)
	@mv $$@.new $$@
endef

$(eval $(call derivative_flush_level,demapper_8ch,$(DERIVATIVE_ENGINE)/final/engine.v))
$(eval $(call derivative_flush_level,demapper_8ch_eco,$(DERIVATIVE_ECO_ENGINE)/final/engine.v))

scan-flush-8ch: $(DERIVATIVE_CHECKS)/scan_flush/demapper_8ch.log $(DERIVATIVE_CHECKS)/scan_flush/demapper_8ch_eco.log

# the flush must fail on the top with one link of chain 4 cut
scan-flush-fault-8ch: $(DERIVATIVE_DIR)/7_route.v $(FLUSH_INPUTS) tests/cases/scan_fault.py
	@mkdir -p $(DERIVATIVE_FAULTS)
	python3 tests/cases/scan_fault.py $(DERIVATIVE_DIR)/7_route.v $(DERIVATIVE_DIR)/scan_chains.tsv \
		$(DERIVATIVE_FAULTS)/demapper_cut.v cut 4 100
	! $(call scan_flush,$(DERIVATIVE_FAULTS)/flush_cut,$(DERIVATIVE_FAULTS)/flush_cut.log,$(subst $(DERIVATIVE_DIR)/7_route.v,$(DERIVATIVE_FAULTS)/demapper_cut.v,$(call derivative_flush,$(DERIVATIVE_ENGINE)/final/engine.v)))
	grep -m1 "SCAN FAIL link: chain 4 position 100 .* SI is open" $(DERIVATIVE_FAULTS)/flush_cut.log
	@echo "scan-flush-fault-8ch: the flush failed on the cut link of chain 4, as it must"

# hand-off of both revisions: the 1 GHz engines' views beside the derivative's
# top, whose views name the derivative and its revision
derivative_handoff = $(MAKE) --no-print-directory GRADE=1g HANDOFF_DIR=$(DERIVATIVE_HANDOFF) \
	HANDOFF_TOP_base=$(DERIVATIVE_DIR)/final HANDOFF_TOP_eco=$(DERIVATIVE_ECO_DIR)/final \
	HANDOFF_NAME_demapper_base=8ch HANDOFF_NAME_demapper_eco=8ch_eco

handoff-8ch:
	$(derivative_handoff) handoff

handoff-check-8ch: handoff-8ch
	$(derivative_handoff) handoff-check

# the read-back logs that the targets check reads, made by the hand-off's own
# rules in a make of their own
ifneq ($(HANDOFF_DIR),$(DERIVATIVE_HANDOFF))
$(DERIVATIVE_WINDOW_LOGS): | handoff-8ch
	$(derivative_handoff) $@
endif

# the ECO revision: engine metal-only on its spares and the top unchanged
derivative_eco_targets = python3 scripts/eco_targets.py --base-engine $(DERIVATIVE_ENGINE)/final/engine.def \
	--eco-engine $(DERIVATIVE_ECO_ENGINE)/final/engine.def --base-top $(DERIVATIVE_DIR)/final/demapper.def --eco-top $(1) \
	--macros "$(ENGINE_MACROS)" --metal-only --platform $(PLATFORM_DIR)

eco-targets-8ch: $(DERIVATIVE_DIR)/final/demapper.def $(DERIVATIVE_ECO_DIR)/final/demapper.def
	@mkdir -p $(DERIVATIVE_BUILD)/eco
	$(call derivative_eco_targets,$(DERIVATIVE_ECO_DIR)/final/demapper.def) > $(DERIVATIVE_BUILD)/eco/targets.log 2>&1; \
		status=$$?; cat $(DERIVATIVE_BUILD)/eco/targets.log; exit $$status

eco-targets-fault-8ch: $(DERIVATIVE_ECO_DIR)/final/demapper.def tests/cases/eco_targets_fault.sed
	@mkdir -p $(DERIVATIVE_FAULTS)/eco
	sed -f tests/cases/eco_targets_fault.sed $(DERIVATIVE_ECO_DIR)/final/demapper.def > $(DERIVATIVE_FAULTS)/eco/demapper.def
	! cmp -s $(DERIVATIVE_FAULTS)/eco/demapper.def $(DERIVATIVE_ECO_DIR)/final/demapper.def
	! $(call derivative_eco_targets,$(DERIVATIVE_FAULTS)/eco/demapper.def) > $(DERIVATIVE_FAULTS)/eco/targets.log 2>&1
	grep "^FAIL  top DEF unchanged" $(DERIVATIVE_FAULTS)/eco/targets.log
	@echo "eco-targets-fault-8ch: the check failed on the changed top, as it must"
