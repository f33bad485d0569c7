# Spare cells of the 1 GHz grade. The scaling cone of the ECO is mapped onto
# the spare types alone, and its count of each type sets the lane clusters.

SPARE_TYPES := $(addsuffix _ASAP7_75t_L,INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1 AOI21x1 OAI21x1 MAJx2 FAx1)
SPARE_CONE_DIR := $(FLOW_BUILD)/eco/engine/cone
SPARE_CONE_RTL := $(addprefix $(GRADE_SRC)/eco/rtl/,demapper_pkg.sv clock_gate.sv llr_combiner.sv)
SPARE_CONE_SDC := constraints/spare_cone.sdc
SPARE_MIX := flow/1g/spare_mix.tsv
SPARE_FAULTS := build/spare_mix
SPARE_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

.PHONY: spare-clearance-fault spare-cone spare-mix spare-mix-check spare-mix-fault spare-cone-proof spare-cone-proof-fault images-spares

ifeq ($(GRADE),1g)

# the patched combiner on spare types
$(SPARE_CONE_DIR)/synth.inputs: $(GRADE_SRC)/eco/patched content-check
	$(call hashes,$(SPARE_CONE_RTL) tools/spare_cone.tcl tools/spares.mk $(SPARE_CONE_SDC))

$(SPARE_CONE_DIR)/llr_combiner.v: $(SPARE_CONE_DIR)/synth.inputs
	$(call synthesize_spares,llr_combiner,$(SPARE_CONE_DIR),$(SPARE_CONE_RTL),$(SPARE_CONE_SDC),$(SPARE_TYPES))

spare-cone: $(SPARE_CONE_DIR)/llr_combiner.v

# cone of the llr_high registers and the mix table
SPARE_TRACE = python3 scripts/spare_cone.py $(SPARE_CONE_DIR)/llr_combiner.v --lef $(SPARE_LEF) --types "$(SPARE_TYPES)" \
	--json $(SPARE_CONE_DIR)/cone.json

$(SPARE_CONE_DIR)/cone.json: $(SPARE_CONE_DIR)/llr_combiner.v scripts/spare_cone.py
	$(SPARE_TRACE)

# routed picture of the ECO engine with its spare groups marked
$(FLOW_BUILD)/eco/engine/spares.png: $(FLOW_BUILD)/eco/engine/final/engine.gds flow/spare_image.py
	klayout -zz -r flow/spare_image.py -rd gds=$< -rd layout_def=$(FLOW_BUILD)/eco/engine/final/engine.def -rd png=$@ > $@.log 2>&1

images-spares: $(FLOW_BUILD)/eco/engine/spares.png

spare-mix: $(SPARE_CONE_DIR)/llr_combiner.v
	$(SPARE_TRACE) --table $(SPARE_MIX)

spare-mix-check: $(SPARE_CONE_DIR)/llr_combiner.v
	$(SPARE_TRACE) --check $(SPARE_MIX)

# a table with one count lowered must fail
spare-mix-fault: $(SPARE_CONE_DIR)/llr_combiner.v tests/cases/spare_mix_lowered.awk
	@mkdir -p $(SPARE_FAULTS)
	awk -f tests/cases/spare_mix_lowered.awk $(SPARE_MIX) > $(SPARE_FAULTS)/lowered.tsv
	! cmp -s $(SPARE_FAULTS)/lowered.tsv $(SPARE_MIX)
	! $(SPARE_TRACE) --check $(SPARE_FAULTS)/lowered.tsv > $(SPARE_FAULTS)/lowered.log 2>&1
	grep "^FAIL  " $(SPARE_FAULTS)/lowered.log
	@echo "spare-mix-fault: the check failed on the lowered count, as it must"

# the mapped combiner against the patched RTL
spare-cone-proof: $(SPARE_CONE_DIR)/llr_combiner.v
	$(call prove,llr_combiner,$(SPARE_CONE_DIR)/llr_combiner.v,$(SPARE_CONE_DIR)/proof,--clock clk --clock lane_clk,$(SPARE_CONE_RTL)); \
		status=$$?; $(call proof_verdict,$(SPARE_CONE_DIR)/proof.log); exit $$status

# a netlist with one gate of another function must not be proved
spare-cone-proof-fault: $(SPARE_CONE_DIR)/llr_combiner.v tests/cases/spare_cone_gate.sed
	@mkdir -p $(SPARE_FAULTS)/gate
	sed -f tests/cases/spare_cone_gate.sed $(SPARE_CONE_DIR)/llr_combiner.v > $(SPARE_FAULTS)/gate/llr_combiner.v
	! cmp -s $(SPARE_FAULTS)/gate/llr_combiner.v $(SPARE_CONE_DIR)/llr_combiner.v
	! $(call prove,llr_combiner,$(SPARE_FAULTS)/gate/llr_combiner.v,$(SPARE_FAULTS)/gate/proof,--clock clk --clock lane_clk,$(SPARE_CONE_RTL))
	$(call proof_differs,$(SPARE_FAULTS)/gate/proof.log)
	@echo "spare-cone-proof-fault: the changed gate was found, as it must be"

# The top's spare groups keep clear of the m_axis_tready cone: with a
# clearance that no site can meet, the place stage must stop and name a group.
SPARE_CLEARANCE_FAULT := build/spare_clearance
spare-clearance-fault: $(DEMAPPER_DIR)/3_scan.odb $(STAGES)/demapper_place.tcl
	@mkdir -p $(SPARE_CLEARANCE_FAULT)
	cp $(DEMAPPER_DIR)/3_scan.odb $(SPARE_CLEARANCE_FAULT)/3_scan.odb
	! SPARE_CONE_CLEARANCE_UM=100000 ENGINE_VIEWS=$(ENGINE_VIEWS) $(call lay_out,$(STAGES)/demapper_place.tcl,$(SPARE_CLEARANCE_FAULT),$(DEMAPPER_DIR)/synth/demapper.v,$(SPARE_CLEARANCE_FAULT)/4_place.log)
	grep "no candidate site of group .* clear of the m_axis_tready cone" $(SPARE_CLEARANCE_FAULT)/4_place.log
	! test -e $(SPARE_CLEARANCE_FAULT)/4_place.odb
	@echo "spare-clearance-fault: the place stage stopped on the clearance no site can meet, as it must"

else

spare-clearance-fault spare-cone spare-mix spare-mix-check spare-mix-fault spare-cone-proof spare-cone-proof-fault images-spares:
	@echo "$@: spare cells are on the 1 GHz grade only, make $@-1g"; exit 1

endif
