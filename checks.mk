ifndef ENGINE_DIR
$(error checks.mk must be included after flow/flow.mk)
endif

CHECKS_DIR ?= $(FLOW_BUILD)/checks
CHECK_TIMEOUT ?= 600
CHECKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/demapper.json"))["files"]))')
CHECKS_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/demapper.json"))["bench"]["files"]))')
CHECKS_MACROS := $(wildcard macros/*.sv)

.PHONY: reset-xcheck random-start scan-shift-engine scan-shift-demapper own-sim-faults

# $(call file_list,FILES) into the target, kept as it was when nothing changed
define file_list
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# four-state reset from an unknown start
# Both resets are held for their minimum lengths, with ctrl_clk on either
# phase of clk and each reset released first in turn.
XCHECK_RUNS := together ctrl_phase ctrl_later core_later
xcheck_together :=
xcheck_ctrl_phase := +ctrl_phase=1
xcheck_ctrl_later := +ctrl_delay=3
xcheck_core_later := +core_delay=3 +ctrl_phase=1

$(CHECKS_DIR)/reset_xcheck.f: designs/demapper.json $(CHECKS_MACROS) checks.mk
	$(call file_list,$(CHECKS_RTL) $(CHECKS_MACROS) tests/reset_xcheck_tb.sv)

# $(call xcheck,LOG,ARGUMENTS)
xcheck = { timeout $(CHECK_TIMEOUT) $(call simulate,$(CHECKS_DIR)/reset_xcheck.f,reset_xcheck_tb,1) $(2) > $(1) 2>&1 && \
	grep -q "XCHECK PASS" $(1); }

$(CHECKS_DIR)/reset_xcheck/%.log: $(CHECKS_DIR)/reset_xcheck.f $(CHECKS_RTL) $(CHECKS_MACROS) tests/reset_xcheck_tb.sv
	@mkdir -p $(@D)
	$(call xcheck,$@.new,$(xcheck_$*)) || { grep -E "FAIL|rror" $@.new | head -5; exit 1; }
	@grep "XCHECK PASS" $@.new
	@mv $@.new $@

reset-xcheck: $(XCHECK_RUNS:%=$(CHECKS_DIR)/reset_xcheck/%.log)

# the bench's reset runs from a random start of the design
RANDOM_START_TESTS := reset_min core_reset
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_START_RUNS := $(foreach test,$(RANDOM_START_TESTS),$(foreach seed,$(RANDOM_START_SEEDS),$(test).$(seed)))

# Checks that bind into the design's modules stay out of the sign-off bench,
# which may not reach inside the design, and run with these runs instead.
CHECKS_INSIDE := tb/group_tag_check.sv

$(CHECKS_DIR)/random_start.f: designs/demapper.json $(CHECKS_MACROS) checks.mk
	$(call file_list,$(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_BENCH) $(CHECKS_INSIDE) tests/assertion_window.sv)

# $(call random_check,LOG,FILE_LIST,TEST,SEED,ARGUMENTS)
# A run passes on a clean exit whose last BENCH line is BENCH PASS. The
# design's assertions are off for the first clk cycles only, so any that fires
# later fails the run.
random_check = { timeout $(CHECK_TIMEOUT) $(call simulate,$(2),demapper_tb,$(4)) $(call random_start,$(4),demapper) \
	+test=$(3) +seed=$(4) $(5) > $(1) 2>&1 && grep BENCH $(1) | tail -1 | grep -qx "BENCH PASS"; }

$(CHECKS_DIR)/random_start/%.log: $(CHECKS_DIR)/random_start.f $(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_BENCH) $(CHECKS_INSIDE) \
		tests/assertion_window.sv
	@mkdir -p $(@D)
	$(call random_check,$@.new,$(CHECKS_DIR)/random_start.f,$(basename $*),$(subst .,,$(suffix $*))) || \
		{ grep -E "FAIL|rror" $@.new | head -5; exit 1; }
	@mv $@.new $@

# the same runs with every assertion on from the start, for the list of those
# that fire before the reset has acted
$(CHECKS_DIR)/random_start/early.txt: $(RANDOM_START_RUNS:%=$(CHECKS_DIR)/random_start/%.log)
	for run in $(RANDOM_START_RUNS); do \
		$(call random_check,$(@D)/early_$$run.log,$(CHECKS_DIR)/random_start.f,$${run%.*},$${run#*.},+assertion_window=0) || \
		grep -qx "BENCH PASS" $(@D)/early_$$run.log || exit 1; \
	done
	grep -ohE "rtl/[a-z0-9_]+\.sv:[0-9]+: .*" $(@D)/early_*.log | grep -v ": warning:" | sed -E 's/ [0-9]+ / N /g' | sort | uniq -c | sort -rn > $@.new
	@mv $@.new $@

random-start: $(RANDOM_START_RUNS:%=$(CHECKS_DIR)/random_start/%.log) $(CHECKS_DIR)/random_start/early.txt
	@echo "random start: $(words $(RANDOM_START_RUNS)) runs passed; assertions in the reset window:"
	@cat $(CHECKS_DIR)/random_start/early.txt

# scan shift through the placed chains
SCAN_LIBERTY := $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz))

# Cell models are written from the Liberty functions. The clock gates have a
# state table there instead, which is left out, and take their model from macros/.
$(CHECKS_DIR)/cells.v: $(SCAN_LIBERTY) checks.mk
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
		write_verilog -noattr $@.new" > $(@D)/cells.log 2>&1
	@mv $@.new $@

SCAN_MODELS = $(CHECKS_DIR)/cells.v $(CHECKS_MACROS)

# $(call scan_check,OUT_DIR,LOG,ARGUMENTS)
scan_check = { python3 scripts/scan_shift.py --models $(SCAN_MODELS) --out $(1) $(3) > $(2) 2>&1 && \
	timeout $(CHECK_TIMEOUT) $(call simulate,$(1)/files.f,scan_shift_tb,1) >> $(2) 2>&1 && grep -q "SCAN PASS" $(2); }

engine_scan = --top engine --netlist $(1) --chains $(ENGINE_DIR)/scan_chains.tsv --clock clk --hold rst=1

$(CHECKS_DIR)/scan_shift/engine.log: $(ENGINE_DIR)/4_place.odb scripts/scan_shift.py $(SCAN_MODELS)
	@mkdir -p $(@D)
	$(call scan_check,$(@D)/engine,$@.new,$(call engine_scan,$(ENGINE_DIR)/4_place.v)) || \
		{ grep -E "FAIL|rror|scan shift" $@.new | head -5; exit 1; }
	@grep "SCAN PASS" $@.new
	@mv $@.new $@

scan-shift-engine: $(CHECKS_DIR)/scan_shift/engine.log

# The top joins engine e's chain k to its chain 2e + k, so each engine's table
# enters at that offset under the engine's instance.
DEMAPPER_SCAN_ENGINE ?= $(ENGINE_DIR)/4_place.v
DEMAPPER_SCAN = --top demapper --netlist $(DEMAPPER_DIR)/4_place.v --netlist $(DEMAPPER_SCAN_ENGINE) \
	--chains $(DEMAPPER_DIR)/scan_chains.tsv \
	$(foreach placement,u_engine_0:0 u_engine_1:2 u_engine_2:4 u_engine_3:6,--chains $(ENGINE_DIR)/scan_chains.tsv@$(placement)) \
	--clock clk --clock ctrl_clk

$(CHECKS_DIR)/scan_shift/demapper.log: $(DEMAPPER_DIR)/4_place.odb $(DEMAPPER_SCAN_ENGINE) scripts/scan_shift.py $(SCAN_MODELS)
	@mkdir -p $(@D)
	$(call scan_check,$(@D)/demapper,$@.new,$(DEMAPPER_SCAN)) || \
		{ grep -E "FAIL|rror|scan shift" $@.new | head -5; exit 1; }
	@grep "SCAN PASS" $@.new
	@mv $@.new $@

scan-shift-demapper: $(CHECKS_DIR)/scan_shift/demapper.log

# scan flush of the final netlists
# Hold repair after placement puts buffers into the chains and the ECO rewires
# the combiner, so the delivered netlists are flushed again. Every link of the
# tables is also traced through the netlists, where a reordered chain shows by
# name.
FLUSH_DIR = $(CHECKS_DIR)/scan_flush
ECO_BUILD ?= $(FLOW_BUILD)/eco
FLUSH_LIBERTY := $(filter %SEQ_LVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(SCAN_LIBERTY))

# Clock tree repair sizes the clock gates up. The kit's gates differ only in
# drive, so each one takes the model of macros/ under its own name.
$(CHECKS_DIR)/clock_gates.v: macros/ICGx1_ASAP7_75t_L.sv $(FLUSH_LIBERTY) checks.mk
	@mkdir -p $(@D)
	for cell in $$(grep -ohE "cell \(ICG[^)]+\)" $(FLUSH_LIBERTY) | sed -E 's/cell \((.*)\)/\1/' | grep -vx ICGx1_ASAP7_75t_L); do \
		sed "s/\bICGx1_ASAP7_75t_L\b/$$cell/" $<; \
	done > $@.new
	grep -q "^module ICGx2_ASAP7_75t_L" $@.new
	@mv $@.new $@

FLUSH_MODELS = $(SCAN_MODELS) $(CHECKS_DIR)/clock_gates.v

# $(call scan_flush,OUT_DIR,LOG,ARGUMENTS)
# The shift runs even when a link is broken, so that both show in the log.
scan_flush = { rm -rf $(1); start=$$(date +%s); \
	python3 scripts/scan_shift.py --trace --drop-physical --models $(FLUSH_MODELS) --out $(1) $(3) > $(2) 2>&1; traced=$$?; \
	if test -s $(1)/files.f; then timeout $(CHECK_TIMEOUT) $(call simulate_pinned,$(1)/files.f,scan_shift_tb,1) >> $(2) 2>&1; \
		shifted=$$?; else shifted=1; fi; \
	echo "scan flush: $$(( $$(date +%s) - start )) s, trace exit $$traced, shift exit $$shifted" >> $(2); \
	test $$traced = 0 && test $$shifted = 0 && grep -q "SCAN PASS" $(2); }

flush_result = grep -E "SCAN PASS|scan trace: buffers|scan flush:" $(1)

demapper_flush = --top demapper --netlist $(DEMAPPER_DIR)/7_route.v --netlist $(1) \
	--chains $(DEMAPPER_DIR)/scan_chains.tsv \
	$(foreach placement,u_engine_0:0 u_engine_1:2 u_engine_2:4 u_engine_3:6,--chains $(ENGINE_DIR)/scan_chains.tsv@$(placement)) \
	--clock clk --clock ctrl_clk

FLUSH_INPUTS = scripts/scan_shift.py $(FLUSH_MODELS)

# $(call flush_level,NAME,LAYOUTS,ARGUMENTS)
define flush_level
$(FLUSH_DIR)/$(1).log: $(2) $(FLUSH_INPUTS)
	@mkdir -p $$(@D)
	$$(call scan_flush,$(FLUSH_DIR)/$(1),$$@.new,$(3)) || \
		{ grep -E "FAIL|rror|scan shift|scan flush" $$@.new | head -8; exit 1; }
	@$$(call flush_result,$$@.new)
	@mv $$@.new $$@
endef

ECO_ENGINE_FINAL := $(ECO_BUILD)/engine/final/engine

$(eval $(call flush_level,engine,$(ENGINE_DIR)/final/engine.odb,$(call engine_scan,$(ENGINE_DIR)/final/engine.v)))
$(eval $(call flush_level,demapper,$(DEMAPPER_DIR)/7_route.odb $(ENGINE_DIR)/final/engine.odb,$(call demapper_flush,$(ENGINE_DIR)/final/engine.v)))

# The ECO adds no flop, so the base tables hold for the ECO engine, and the top
# is the base top with the ECO engine.
$(eval $(call flush_level,engine_eco,$(ECO_ENGINE_FINAL).odb,$(call engine_scan,$(ECO_ENGINE_FINAL).v)))
$(eval $(call flush_level,demapper_eco,$(DEMAPPER_DIR)/7_route.odb $(ECO_ENGINE_FINAL).odb,$(call demapper_flush,$(ECO_ENGINE_FINAL).v)))

.PHONY: scan-flush scan-flush-engine scan-flush-demapper scan-flush-engine-eco scan-flush-demapper-eco scan-flush-fault

scan-flush-engine: $(FLUSH_DIR)/engine.log
scan-flush-demapper: $(FLUSH_DIR)/demapper.log
scan-flush-engine-eco: $(FLUSH_DIR)/engine_eco.log
scan-flush-demapper-eco: $(FLUSH_DIR)/demapper_eco.log

scan-flush: scan-flush-engine scan-flush-demapper scan-flush-engine-eco scan-flush-demapper-eco

# the flush must fail on the final ECO engine with one link cut, and with two
# stages exchanged
scan-flush-fault: $(ECO_ENGINE_FINAL).odb $(FLUSH_INPUTS) tests/cases/scan_fault.py
	@mkdir -p $(FAULTS_DIR)
	python3 tests/cases/scan_fault.py $(ECO_ENGINE_FINAL).v $(ENGINE_DIR)/scan_chains.tsv \
		$(FAULTS_DIR)/engine_eco_cut.v cut 1 100
	! $(call scan_flush,$(FAULTS_DIR)/flush_cut,$(FAULTS_DIR)/flush_cut.log,$(call engine_scan,$(FAULTS_DIR)/engine_eco_cut.v))
	grep -m1 "SCAN FAIL link: chain 1 position 100 .* SI is open" $(FAULTS_DIR)/flush_cut.log
	grep -m1 "SCAN FAIL edge .*: scan_out\[1\] is x" $(FAULTS_DIR)/flush_cut.log
	python3 tests/cases/scan_fault.py $(ECO_ENGINE_FINAL).v $(ENGINE_DIR)/scan_chains.tsv \
		$(FAULTS_DIR)/engine_eco_swap.v swap 0 50
	! $(call scan_flush,$(FAULTS_DIR)/flush_swap,$(FAULTS_DIR)/flush_swap.log,$(call engine_scan,$(FAULTS_DIR)/engine_eco_swap.v))
	grep -m1 "SCAN FAIL link: chain 0 position 5[012] .* comes from" $(FAULTS_DIR)/flush_swap.log
	grep -m1 "SCAN FAIL edge .*: chain 0 position 5[01] " $(FAULTS_DIR)/flush_swap.log
	@echo "scan-flush-fault: the flush failed on the cut link and on the exchanged stages, as it must"

# each check must fail on its bad input in tests/cases, for the reason named
FAULTS_DIR = $(CHECKS_DIR)/faults

# the group-tag checker, expecting the first tag to be 1, must fire in the bench
$(FAULTS_DIR)/group_tag.log: $(CHECKS_DIR)/random_start.f $(CHECKS_RTL) $(CHECKS_MACROS) $(CHECKS_BENCH) $(CHECKS_INSIDE) \
		tests/assertion_window.sv tests/cases/group_tag_flipped.sed
	@mkdir -p $(@D)
	sed -f tests/cases/group_tag_flipped.sed tb/group_tag_check.sv > $(@D)/group_tag_check.sv
	! cmp -s $(@D)/group_tag_check.sv tb/group_tag_check.sv
	sed 's|^tb/group_tag_check.sv$$|$(@D)/group_tag_check.sv|' $(CHECKS_DIR)/random_start.f > $(@D)/group_tag_flipped.f
	! grep -qx tb/group_tag_check.sv $(@D)/group_tag_flipped.f
	! $(call random_check,$(@D)/group_tag_flipped.log,$(@D)/group_tag_flipped.f,reset_min,1)
	grep -m1 "lane completed group tag 0, expected 1" $(@D)/group_tag_flipped.log > $@

own-sim-faults: $(FAULTS_DIR)/group_tag.log $(CHECKS_DIR)/reset_xcheck.f $(CHECKS_DIR)/random_start.f $(ENGINE_DIR)/4_place.odb $(SCAN_MODELS) \
		tests/reset_xcheck_tb.sv tests/assertion_window.sv scripts/scan_shift.py
	@mkdir -p $(FAULTS_DIR)
	! $(call xcheck,$(FAULTS_DIR)/reset_short.log,-f tests/cases/reset_short.f)
	grep -m1 "XCHECK FAIL clk edge .* is .*x" $(FAULTS_DIR)/reset_short.log
	! $(call xcheck,$(FAULTS_DIR)/reset_missing.log,-f tests/cases/reset_missing.f)
	grep -m1 "XCHECK FAIL clk edge .* is .*x" $(FAULTS_DIR)/reset_missing.log
	cp $(CHECKS_DIR)/random_start.f $(FAULTS_DIR)/core_reset_missing.f
	echo tests/cases/core_reset_missing.sv >> $(FAULTS_DIR)/core_reset_missing.f
	! $(call random_check,$(FAULTS_DIR)/core_reset_missing.log,$(FAULTS_DIR)/core_reset_missing.f,reset_min,1)
	grep -m1 "BENCH FAIL" $(FAULTS_DIR)/core_reset_missing.log
	cp $(CHECKS_DIR)/random_start.f $(FAULTS_DIR)/late_assertion.f
	echo tests/cases/late_assertion.sv >> $(FAULTS_DIR)/late_assertion.f
	! $(call random_check,$(FAULTS_DIR)/late_assertion.log,$(FAULTS_DIR)/late_assertion.f,reset_min,1)
	grep -m1 "late assertion at clk edge" $(FAULTS_DIR)/late_assertion.log
	grep -qx "BENCH PASS" $(FAULTS_DIR)/late_assertion.log
	python3 tests/cases/scan_fault.py $(ENGINE_DIR)/4_place.v $(ENGINE_DIR)/scan_chains.tsv $(FAULTS_DIR)/engine_cut.v cut 1 100
	! $(call scan_check,$(FAULTS_DIR)/scan_cut,$(FAULTS_DIR)/scan_cut.log,$(call engine_scan,$(FAULTS_DIR)/engine_cut.v))
	grep -m1 "SCAN FAIL edge .*: scan_out\[1\] is x" $(FAULTS_DIR)/scan_cut.log
	python3 tests/cases/scan_fault.py $(ENGINE_DIR)/4_place.v $(ENGINE_DIR)/scan_chains.tsv $(FAULTS_DIR)/engine_swap.v swap 0 50
	! $(call scan_check,$(FAULTS_DIR)/scan_swap,$(FAULTS_DIR)/scan_swap.log,$(call engine_scan,$(FAULTS_DIR)/engine_swap.v))
	grep -m1 "SCAN FAIL edge .*: chain 0 position 5[01] " $(FAULTS_DIR)/scan_swap.log
	! grep "SCAN FAIL .*: scan_out" $(FAULTS_DIR)/scan_swap.log
	@echo "own-sim-faults: each check failed on its bad input"

# recursion loops against the frozen RTL, register for register
# The reference is synthesis's word-level reading of the frozen units, taken
# from the commit of the RTL freeze, with the netlist's register names.
LOOP_FROZEN := c203f3a
LOOP_UNITS := forward_recursion backward_recursion
LOOP_DIR = $(CHECKS_DIR)/loop_proof
LOOP_SDC := tests/cases/recursion_unit.sdc
LOOP_TOOLS := tools/synth.tcl tools/equivalence.py tools/tools.mk

.PHONY: loop-proof loop-proof-fault
.SECONDARY: $(LOOP_DIR)/frozen/demapper_pkg.sv $(LOOP_UNITS:%=$(LOOP_DIR)/frozen/%.sv) $(LOOP_UNITS:%=$(LOOP_DIR)/%.reference)

$(LOOP_DIR)/frozen/%.sv:
	@mkdir -p $(@D)
	@git cat-file -e $(LOOP_FROZEN)^{commit} 2> /dev/null || \
		{ echo "loop-proof: commit $(LOOP_FROZEN) (the RTL freeze) is not in this clone; fetch the full history"; exit 1; }
	git show $(LOOP_FROZEN):rtl/$*.sv > $@.new
	@mv $@.new $@

$(LOOP_DIR)/%.reference: $(LOOP_DIR)/frozen/demapper_pkg.sv $(LOOP_DIR)/frozen/%.sv $(LOOP_SDC) $(LOOP_TOOLS)
	$(call synthesize,$*,$(LOOP_DIR)/$*/reference,$(LOOP_DIR)/frozen/demapper_pkg.sv $(LOOP_DIR)/frozen/$*.sv,$(LOOP_SDC),,rst_q,,words)
	test -s $(LOOP_DIR)/$*/reference/$*.words.v
	touch $@

$(LOOP_DIR)/%.pass: $(LOOP_DIR)/%.reference rtl/demapper_pkg.sv rtl/%.sv
	$(call synthesize,$*,$(LOOP_DIR)/$*/synth,rtl/demapper_pkg.sv rtl/$*.sv,$(LOOP_SDC),,rst_q,)
	$(call prove_paired,$*,$(LOOP_DIR)/$*/synth/$*.v,$(LOOP_DIR)/$*/synth,$(LOOP_DIR)/$*/reference/$*.words.v,$(LOOP_DIR)/$*/proof,lane_clk) || \
		{ $(call proof_verdict,$(LOOP_DIR)/$*/proof.log); exit 1; }
	$(call proof_verdict,$(LOOP_DIR)/$*/proof.log) > $@

loop-proof: $(LOOP_UNITS:%=$(LOOP_DIR)/%.pass)
	@cat $^

# each proof must fail on the units with one select priority swapped
$(LOOP_DIR)/%.fault: $(LOOP_DIR)/%.reference rtl/demapper_pkg.sv rtl/%.sv tests/cases/loop_tie_break.sed
	@mkdir -p $(LOOP_DIR)/fault
	sed -f tests/cases/loop_tie_break.sed rtl/$*.sv > $(LOOP_DIR)/fault/$*.sv
	! cmp -s $(LOOP_DIR)/fault/$*.sv rtl/$*.sv
	$(call synthesize,$*,$(LOOP_DIR)/fault/$*/synth,rtl/demapper_pkg.sv $(LOOP_DIR)/fault/$*.sv,$(LOOP_SDC),,rst_q,)
	! $(call prove_paired,$*,$(LOOP_DIR)/fault/$*/synth/$*.v,$(LOOP_DIR)/fault/$*/synth,$(LOOP_DIR)/$*/reference/$*.words.v,$(LOOP_DIR)/fault/$*/proof,lane_clk)
	$(call proof_differs,$(LOOP_DIR)/fault/$*/proof.log)
	$(call proof_verdict,$(LOOP_DIR)/fault/$*/proof.log) > $@

loop-proof-fault: $(LOOP_UNITS:%=$(LOOP_DIR)/%.fault)
	@cat $^
	@echo "loop-proof-fault: both proofs failed on the swapped priority, as they must"
