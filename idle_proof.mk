ifndef GRADE_SRC
$(error idle_proof.mk must be included after checks.mk and eco.mk)
endif

include tools/paired.mk

IDLE_CHECKS := build/1g/checks
IDLE_RTL := $(GRADE_SRC)/base/rtl
IDLE_PATCHED := $(GRADE_SRC)/base/patched

.PHONY: loop-proof-1g loop-proof-fault-1g equiv-idle-1g equiv-idle-fault-1g

# recursion loops of the patched copy against the RTL freeze
# The patch gives every lane unit one new output, so the proof takes exactly
# that port off the netlist and stops if the port lists differ in any other way.
LOOP_1G_DIR := $(IDLE_CHECKS)/loop_proof
LOOP_1G_PORTS := holds_cell

$(LOOP_1G_DIR)/%: THREADS = $(PAIRED_THREADS)

.SECONDARY: $(LOOP_1G_DIR)/frozen/demapper_pkg.sv $(LOOP_UNITS:%=$(LOOP_1G_DIR)/frozen/%.sv) \
	$(LOOP_UNITS:%=$(LOOP_1G_DIR)/%.reference)

$(LOOP_1G_DIR)/frozen/%.sv:
	@mkdir -p $(@D)
	@git cat-file -e $(LOOP_FROZEN)^{commit} 2> /dev/null || \
		{ echo "loop-proof-1g: commit $(LOOP_FROZEN) (the RTL freeze) is not in this clone; fetch the full history"; exit 1; }
	git show $(LOOP_FROZEN):rtl/$*.sv > $@.new
	@mv $@.new $@

$(LOOP_1G_DIR)/%.reference: $(LOOP_1G_DIR)/frozen/demapper_pkg.sv $(LOOP_1G_DIR)/frozen/%.sv $(LOOP_SDC) $(PAIRED_TOOLS)
	$(call synthesize,$*,$(LOOP_1G_DIR)/$*/reference,$(LOOP_1G_DIR)/frozen/demapper_pkg.sv $(LOOP_1G_DIR)/frozen/$*.sv,$(LOOP_SDC),,rst_q,,words)
	test -s $(LOOP_1G_DIR)/$*/reference/$*.words.v
	touch $@

$(LOOP_1G_DIR)/%.pass: $(LOOP_1G_DIR)/%.reference $(IDLE_PATCHED)
	$(call synthesize,$*,$(LOOP_1G_DIR)/$*/synth,$(IDLE_RTL)/demapper_pkg.sv $(IDLE_RTL)/$*.sv,$(LOOP_SDC),,rst_q,)
	$(call prove_paired_dropping,$*,$(LOOP_1G_DIR)/$*/synth/$*.v,$(LOOP_1G_DIR)/$*/synth,$(LOOP_1G_DIR)/$*/reference/$*.words.v,$(LOOP_1G_DIR)/$*/proof,lane_clk,$(LOOP_1G_PORTS)) || \
		{ grep -h "^ports:" $(LOOP_1G_DIR)/$*/proof.log; $(call proof_verdict,$(LOOP_1G_DIR)/$*/proof.log); exit 1; }
	{ grep -h "^ports:" $(LOOP_1G_DIR)/$*/proof.log; $(call proof_verdict,$(LOOP_1G_DIR)/$*/proof.log); } > $@.new
	@mv $@.new $@

loop-proof-1g: $(LOOP_UNITS:%=$(LOOP_1G_DIR)/%.pass)
	@cat $^

# each proof must fail on the patched units with one select priority swapped,
# and the port check on a forward unit with a second new output
$(LOOP_1G_DIR)/%.fault: $(LOOP_1G_DIR)/%.reference $(IDLE_PATCHED) tests/cases/loop_tie_break.sed
	@mkdir -p $(LOOP_1G_DIR)/fault
	sed -f tests/cases/loop_tie_break.sed $(IDLE_RTL)/$*.sv > $(LOOP_1G_DIR)/fault/$*.sv
	! cmp -s $(LOOP_1G_DIR)/fault/$*.sv $(IDLE_RTL)/$*.sv
	$(call synthesize,$*,$(LOOP_1G_DIR)/fault/$*/synth,$(IDLE_RTL)/demapper_pkg.sv $(LOOP_1G_DIR)/fault/$*.sv,$(LOOP_SDC),,rst_q,)
	! $(call prove_paired_dropping,$*,$(LOOP_1G_DIR)/fault/$*/synth/$*.v,$(LOOP_1G_DIR)/fault/$*/synth,$(LOOP_1G_DIR)/$*/reference/$*.words.v,$(LOOP_1G_DIR)/fault/$*/proof,lane_clk,$(LOOP_1G_PORTS))
	grep -q "^ports: holds_cell taken off the netlist" $(LOOP_1G_DIR)/fault/$*/proof.log
	$(call proof_differs,$(LOOP_1G_DIR)/fault/$*/proof.log)
	$(call proof_verdict,$(LOOP_1G_DIR)/fault/$*/proof.log) > $@

$(LOOP_1G_DIR)/ports.fault: $(LOOP_1G_DIR)/forward_recursion.reference $(IDLE_PATCHED) tests/cases/loop_extra_port.sed
	@mkdir -p $(LOOP_1G_DIR)/ports
	sed -f tests/cases/loop_extra_port.sed $(IDLE_RTL)/forward_recursion.sv > $(LOOP_1G_DIR)/ports/forward_recursion.sv
	! cmp -s $(LOOP_1G_DIR)/ports/forward_recursion.sv $(IDLE_RTL)/forward_recursion.sv
	$(call synthesize,forward_recursion,$(LOOP_1G_DIR)/ports/synth,$(IDLE_RTL)/demapper_pkg.sv $(LOOP_1G_DIR)/ports/forward_recursion.sv,$(LOOP_SDC),,rst_q,)
	! $(call prove_paired_dropping,forward_recursion,$(LOOP_1G_DIR)/ports/synth/forward_recursion.v,$(LOOP_1G_DIR)/ports/synth,$(LOOP_1G_DIR)/forward_recursion/reference/forward_recursion.words.v,$(LOOP_1G_DIR)/ports/proof,lane_clk,$(LOOP_1G_PORTS))
	grep -q "^ports: port cell_seen of the netlist is not in the reference and not dropped" $(LOOP_1G_DIR)/ports/proof.log
	{ grep -h "^ports:" $(LOOP_1G_DIR)/ports/proof.log; $(call proof_verdict,$(LOOP_1G_DIR)/ports/proof.log); } > $@

loop-proof-fault-1g: $(LOOP_UNITS:%=$(LOOP_1G_DIR)/%.fault) $(LOOP_1G_DIR)/ports.fault
	@cat $^
	@echo "loop-proof-fault-1g: both proofs failed on the swapped priority, and the port check on the extra output, as they must"

# patched copy against release 1.3, registers paired
# The gate wrapper is a box of both designs, so a gate is compared at its pins
# and the registers behind it at their own. Only the gates that
# idle/gate_enables.txt names may differ, and each of them must.
IDLE_DIR := $(IDLE_CHECKS)/idle_proof
IDLE_NAMED := idle/gate_enables.txt
IDLE_WRAPPER := rtl/clock_gate.sv
IDLE_ENGINE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/engine.json"))["files"]))')
IDLE_TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/demapper.json"))["files"]))')
IDLE_ENGINE_SDC := constraints/engine_1g.sdc constraints/derates.sdc constraints/scan_enable.sdc
IDLE_TOP_SDC := constraints/demapper_1g.sdc constraints/derates.sdc constraints/scan_enable.sdc

# $(call idle_level,TOP,FILES,SDC,MACROS,RESETS,BOXES,CLOCKS)
# The top keeps the engine as a box, compared at its pins.
define idle_level
.SECONDARY: $(IDLE_DIR)/$(1)/reference/$(1).words.v $(IDLE_DIR)/$(1)/synth/$(1).v

$(IDLE_DIR)/$(1)/reference/$(1).words.v: $(2) $(3) $(PAIRED_TOOLS)
	$$(call synthesize_ungated,$(1),$(IDLE_DIR)/$(1)/reference,$(2),$(firstword $(3)),$(4),$(5),$(6),words)
	test -s $$@

$(IDLE_DIR)/$(1)/synth/$(1).v: $(IDLE_PATCHED) $(3) $(PAIRED_TOOLS)
	$$(call synthesize_ungated,$(1),$(IDLE_DIR)/$(1)/synth,$(patsubst rtl/%,$(IDLE_RTL)/%,$(2)),$(firstword $(3)),$(4),$(5),$(6),)

$(IDLE_DIR)/$(1).pass: $(IDLE_DIR)/$(1)/reference/$(1).words.v $(IDLE_DIR)/$(1)/synth/$(1).v $(IDLE_NAMED) $(IDLE_WRAPPER)
	cmp $(IDLE_WRAPPER) $(IDLE_RTL)/$(notdir $(IDLE_WRAPPER)) || \
		{ echo "equiv-idle-1g: the patch changes the gate wrapper, which the proof holds as a box"; exit 1; }
	$$(call prove_named,$(1),$(IDLE_DIR)/$(1)/synth/$(1).v,$(IDLE_DIR)/$(1)/synth,$(IDLE_DIR)/$(1)/reference/$(1).words.v,$(IDLE_DIR)/$(1)/proof,$(7),$(4),$(IDLE_NAMED),$(IDLE_WRAPPER)) || \
		{ $$(call named_points,$(IDLE_DIR)/$(1)/proof.log); $$(call named_verdict,$(IDLE_DIR)/$(1)/proof.log); exit 1; }
	{ $$(call named_points,$(IDLE_DIR)/$(1)/proof.log); $$(call named_verdict,$(IDLE_DIR)/$(1)/proof.log); } > $$@.new
	@mv $$@.new $$@
endef

$(eval $(call idle_level,engine,$(IDLE_ENGINE_FILES),$(IDLE_ENGINE_SDC),$(ENGINE_MACROS),rst,clock_gate,clk))
$(eval $(call idle_level,demapper,$(IDLE_TOP_FILES),$(IDLE_TOP_SDC),fakeram_256x128,rst_n ctrl_rst_n,engine clock_gate,clk ctrl_clk))

equiv-idle-1g: $(IDLE_DIR)/engine.pass $(IDLE_DIR)/demapper.pass
	@cat $^

# A copy of the patched sources with one next-state change at each level must
# fail, naming the register, and so must the engine against a list that names
# one gate whose enable the patch leaves as it was.
IDLE_FAULT := $(IDLE_DIR)/fault
IDLE_FAULT_FILES := level_lookup.sv egress_slot.sv

$(IDLE_FAULT)/rtl.copied: $(IDLE_PATCHED) tests/cases/idle_data_change.sed
	rm -rf $(IDLE_FAULT)/rtl && mkdir -p $(IDLE_FAULT)
	cp -r $(IDLE_RTL) $(IDLE_FAULT)/rtl
	for file in $(IDLE_FAULT_FILES); do \
		sed -f tests/cases/idle_data_change.sed $(IDLE_RTL)/$$file > $(IDLE_FAULT)/rtl/$$file && \
		! cmp -s $(IDLE_FAULT)/rtl/$$file $(IDLE_RTL)/$$file || exit 1; \
	done
	touch $@

# $(call idle_fault,TOP,FILES,SDC,MACROS,RESETS,BOXES,CLOCKS,POINT)
define idle_fault
$(IDLE_FAULT)/$(1).fault: $(IDLE_FAULT)/rtl.copied $(IDLE_DIR)/$(1)/reference/$(1).words.v $(IDLE_NAMED)
	$$(call synthesize_ungated,$(1),$(IDLE_FAULT)/$(1)/synth,$(patsubst rtl/%,$(IDLE_FAULT)/rtl/%,$(2)),$(firstword $(3)),$(4),$(5),$(6),)
	! $$(call prove_named,$(1),$(IDLE_FAULT)/$(1)/synth/$(1).v,$(IDLE_FAULT)/$(1)/synth,$(IDLE_DIR)/$(1)/reference/$(1).words.v,$(IDLE_FAULT)/$(1)/proof,$(7),$(4),$(IDLE_NAMED),$(IDLE_WRAPPER))
	grep -E "^differs: $(8).* \(NOT NAMED\)$$$$" $(IDLE_FAULT)/$(1)/proof.log
	$$(call named_verdict,$(IDLE_FAULT)/$(1)/proof.log) | grep -q "^Named verdict: FAIL, [1-9]"
	{ grep -h "NOT NAMED" $(IDLE_FAULT)/$(1)/proof.log | head -6; $$(call named_verdict,$(IDLE_FAULT)/$(1)/proof.log); } > $$@
endef

$(eval $(call idle_fault,engine,$(IDLE_ENGINE_FILES),$(IDLE_ENGINE_SDC),$(ENGINE_MACROS),rst,clock_gate,clk,g_lane\[0\]\.u_lane\.u_level_lookup\.fetch_valid_q))
$(eval $(call idle_fault,demapper,$(IDLE_TOP_FILES),$(IDLE_TOP_SDC),fakeram_256x128,rst_n ctrl_rst_n,engine clock_gate,clk ctrl_clk,u_egress\.g_slot\[0\]\.u_slot\.group\[0\]))

$(IDLE_FAULT)/stale.fault: $(IDLE_DIR)/engine.pass tests/cases/idle_stale_gate.txt
	@mkdir -p $(IDLE_FAULT)/stale
	cat $(IDLE_NAMED) tests/cases/idle_stale_gate.txt > $(IDLE_FAULT)/stale/gate_enables.txt
	! $(call prove_named,engine,$(IDLE_DIR)/engine/synth/engine.v,$(IDLE_DIR)/engine/synth,$(IDLE_DIR)/engine/reference/engine.words.v,$(IDLE_FAULT)/stale/proof,clk,$(ENGINE_MACROS),$(IDLE_FAULT)/stale/gate_enables.txt,$(IDLE_WRAPPER))
	grep -x "named but equal: g_lane\[0\]\.u_lane\.u_combiner\.u_output_gate\.enable" $(IDLE_FAULT)/stale/proof.log
	{ grep -h "named but equal" $(IDLE_FAULT)/stale/proof.log; $(call named_verdict,$(IDLE_FAULT)/stale/proof.log); } > $@

equiv-idle-fault-1g: $(IDLE_FAULT)/engine.fault $(IDLE_FAULT)/demapper.fault $(IDLE_FAULT)/stale.fault
	@cat $^
	@echo "equiv-idle-fault-1g: the proof failed on each changed register and on the stale name, as it must"
