# The patched sources come from eco-sources, the base database from the
# rules of flow.mk, so that a changed base is rebuilt before the ECO reruns.

ECO_DIR := $(FLOW_BUILD)/eco
ECO_ENGINE_DIR := $(ECO_DIR)/engine
ECO_DEMAPPER_DIR := $(ECO_DIR)/demapper
ECO_ENGINE_DESIGN ?= designs/engine$(GRADE_SUFFIX)_eco.json
ECO_ENGINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_ENGINE_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: synth-eco-engine eco-engine eco-demapper eco-targets eco-targets-fault

# synthesis of the patched RTL
$(ECO_ENGINE_DIR)/synth.inputs: eco-sources content-check
	@test -n "$(ECO_ENGINE_RTL)" || { echo "no ECO sources listed in $(ECO_ENGINE_DESIGN)"; exit 1; }
	$(call hashes,$(ECO_ENGINE_RTL) tools/synth.tcl $(ENGINE_SDC) tools/tools.mk)

$(ECO_ENGINE_DIR)/synth/engine.v: $(ECO_ENGINE_DIR)/synth.inputs
	$(call synthesize,engine,$(ECO_ENGINE_DIR)/synth,$(ECO_ENGINE_RTL),$(ENGINE_CONSTRAINTS),$(ENGINE_MACROS),rst)

synth-eco-engine: $(ECO_ENGINE_DIR)/synth/engine.v

# the change on the routed base database
ifeq ($(GRADE),1g)

# The 1 GHz ECO is metal-only. The scaling cone, mapped onto the spare types,
# is put on the spares of each lane's cluster, the old nets are cut at the
# pins that leave them, and the changed nets are routed in a session of their
# own on the layers up to ECO_TOP_LAYER, with every other net held, before
# their wiring is spliced into the base.
ECO_TOP_LAYER ?= M4
ECO_PLAN := $(ECO_ENGINE_DIR)/eco_plan.tsv
SPARE_ECO = python3 scripts/spare_eco.py

$(ECO_ENGINE_DIR)/eco.inputs: $(ENGINE_DIR)/final/engine.odb $(ECO_ENGINE_DIR)/synth/engine.v $(SPARE_CONE_DIR)/cone.json content-check
	$(call hashes,$(ENGINE_DIR)/final/engine.def $(ECO_ENGINE_DIR)/synth/engine.v $(SPARE_CONE_DIR)/cone.json \
		$(STAGES)/engine_eco.tcl $(STAGES)/engine_eco_route.tcl $(STAGES)/engine_eco_final.tcl scripts/spare_eco.py \
		scripts/spares.py tools/hooks/route_verify.tcl flow/eco.mk $(LAYOUT_COMMON))

# $(call metal_eco,OUT_DIR,TOP_LAYER)
# A spare or branch pin that the router finds shut in by held wiring is left
# out of the next try, for up to ECO_TRIES tries.
ECO_TRIES ?= 4
metal_eco = mkdir -p $(1) && rm -f $(1)/eco_avoid.tsv && touch $(1)/eco_avoid.tsv && \
	for try in $$(seq $(ECO_TRIES)); do \
		$(SPARE_ECO) plan --base $(ENGINE_DIR)/final/engine.def --cone $(SPARE_CONE_DIR)/cone.json --lef $(ENGINE_LEFS) \
			--avoid $(1)/eco_avoid.tsv --plan $(1)/eco_plan.tsv --report $(1)/eco_spares.tsv && \
		ECO_BASE=$(ENGINE_DIR) ECO_PLAN=$(1)/eco_plan.tsv \
			$(call lay_out,$(STAGES)/engine_eco.tcl,$(1),$(ECO_ENGINE_DIR)/synth/engine.v,$(1)/eco.log) && \
		$(SPARE_ECO) cut --layout $(1)/eco_patched.def --plan $(1)/eco_plan.tsv --lef $(ENGINE_LEFS) --top-layer $(2) \
			--rerouted $(1)/eco_rerouted.txt --out $(1)/eco_cut.def || exit 1; \
		if ECO_PLAN=$(1)/eco_plan.tsv ECO_REROUTED=$(1)/eco_rerouted.txt ECO_TOP_LAYER=$(2) \
			$(call lay_out,$(STAGES)/engine_eco_route.tcl,$(1),$(ECO_ENGINE_DIR)/synth/engine.v,$(1)/eco_route.log); then \
			break; fi; \
		cp $(1)/eco_route.log $(1)/eco_route_$$try.log; \
		$(call route_blocked_pins,$(1)/eco_route.log) >> $(1)/eco_avoid.tsv; \
		echo "eco: try $$try: $$(wc -l < $(1)/eco_avoid.tsv) pins without access so far"; \
		test $$try -lt $(ECO_TRIES) || exit 1; \
	done && \
	$(SPARE_ECO) splice --patched $(1)/eco_cut.def --routed $(1)/eco_route_out.def --plan $(1)/eco_plan.tsv \
		--rerouted $(1)/eco_rerouted.txt \
		--out $(1)/eco_spliced.def

$(ECO_ENGINE_DIR)/final/engine.odb: export FLOW_CORNERS = slow fast
$(ECO_ENGINE_DIR)/final/engine.odb: $(ECO_ENGINE_DIR)/eco.inputs
	$(call metal_eco,$(ECO_ENGINE_DIR),$(ECO_TOP_LAYER))
	$(call lay_out,$(STAGES)/engine_eco_final.tcl,$(ECO_ENGINE_DIR),$(ECO_ENGINE_DIR)/synth/engine.v,$(ECO_ENGINE_DIR)/eco_final.log)
	$(SPARE_ECO) layers --base $(ENGINE_DIR)/final/engine.def --eco $(ECO_ENGINE_DIR)/final/engine.def --lef $(ENGINE_LEFS) \
		> $(ECO_ENGINE_DIR)/layers.txt && cat $(ECO_ENGINE_DIR)/layers.txt

# trial route on every engine layer, to see which the change needs
.PHONY: eco-trial
eco-trial: $(ECO_ENGINE_DIR)/eco.inputs
	$(call metal_eco,$(ECO_DIR)/trial,M5)
	$(SPARE_ECO) layers --base $(ENGINE_DIR)/final/engine.def --eco $(ECO_DIR)/trial/eco_spliced.def --lef $(ENGINE_LEFS)

else

$(ECO_ENGINE_DIR)/eco.inputs: $(ENGINE_DIR)/final/engine.odb $(ECO_ENGINE_DIR)/synth/engine.v content-check
	$(call hashes,$(ENGINE_DIR)/final/engine.def $(ECO_ENGINE_DIR)/synth/engine.v $(STAGES)/engine_eco.tcl \
		tools/hooks/routed_repair.tcl tools/hooks/route_check.tcl flow/eco.mk $(LAYOUT_COMMON))

$(ECO_ENGINE_DIR)/final/engine.odb: export FLOW_CORNERS = slow fast
$(ECO_ENGINE_DIR)/final/engine.odb: $(ECO_ENGINE_DIR)/eco.inputs
	ECO_BASE=$(ENGINE_DIR) $(call lay_out,$(STAGES)/engine_eco.tcl,$(ECO_ENGINE_DIR),$(ECO_ENGINE_DIR)/synth/engine.v,$(ECO_ENGINE_DIR)/eco.log)
	@grep "^eco: cells" $(ECO_ENGINE_DIR)/eco.log

endif

# GDS and views, as for the base
$(ECO_ENGINE_DIR)/gds.inputs: $(ECO_ENGINE_DIR)/final/engine.odb content-check
	$(call hashes,$(ECO_ENGINE_DIR)/final/engine.def flow/gds.py)

$(ECO_ENGINE_DIR)/final/engine.gds: $(ECO_ENGINE_DIR)/gds.inputs
	klayout -zz -r flow/gds.py -rd in_def=$(ECO_ENGINE_DIR)/final/engine.def -rd out_gds=$@ -rd top=engine \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ENGINE_LEFS)" -rd cell_gds="$(CELL_GDS)" \
		-rd empty="fake.*" > $@.log 2>&1

$(ECO_ENGINE_DIR)/views.inputs: $(ECO_ENGINE_DIR)/final/engine.odb content-check
	$(call hashes,$(ECO_ENGINE_DIR)/final/engine.def $(STAGES)/engine_views.tcl $(LAYOUT_COMMON))

$(ECO_ENGINE_DIR)/views/engine_%.lib: $(ECO_ENGINE_DIR)/views.inputs
	NO_DRIVING_CELL=1 SIGNOFF_ROLE=$* \
		$(call lay_out,$(STAGES)/engine_views.tcl,$(ECO_ENGINE_DIR),$(ECO_ENGINE_DIR)/synth/engine.v,$(ECO_ENGINE_DIR)/9_views_$*.log)

$(ECO_ENGINE_DIR)/views/engine.lef: $(ECO_ENGINE_DIR)/views/engine_slow.lib

eco-engine: $(ECO_ENGINE_DIR)/final/engine.gds $(ECO_ENGINE_DIR)/views/engine.lef \
	$(ECO_ENGINE_DIR)/views/engine_slow.lib $(ECO_ENGINE_DIR)/views/engine_typical.lib $(ECO_ENGINE_DIR)/views/engine_fast.lib

# the top's ECO revision
# The top is unchanged: its routed DEF is the base's, merged with the ECO
# engine's GDS.
ECO_ENGINE_GDS := $(ECO_ENGINE_DIR)/final/engine.gds
ECO_DEMAPPER_LEFS := $(filter-out $(abspath $(ENGINE_VIEWS)/engine.lef),$(DEMAPPER_LEFS)) \
	$(abspath $(ECO_ENGINE_DIR)/views/engine.lef)

$(ECO_DEMAPPER_DIR)/final/demapper.gds: $(DEMAPPER_DIR)/7_route.odb $(ECO_ENGINE_GDS) $(ECO_ENGINE_DIR)/views/engine.lef flow/gds.py
	mkdir -p $(@D)
	cp $(DEMAPPER_DIR)/7_route.def $(@D)/demapper.def
	klayout -zz -r flow/gds.py -rd in_def=$(@D)/demapper.def -rd out_gds=$@ -rd top=demapper \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_DEMAPPER_LEFS)" -rd cell_gds="$(CELL_GDS) $(ECO_ENGINE_GDS)" \
		-rd empty="fake.*" > $@.log 2>&1

eco-demapper: $(ECO_DEMAPPER_DIR)/final/demapper.gds

# targets that sign-off does not measure
# The 1 GHz ECO is metal-only, built on the spares of its base.
METAL_ONLY := $(if $(filter 1g,$(GRADE)), --metal-only --platform $(PLATFORM_DIR))
ECO_TARGETS = python3 scripts/eco_targets.py --base-engine $(ENGINE_DIR)/final/engine.def --eco-engine $(1) \
	--base-top $(DEMAPPER_DIR)/final/demapper.def --eco-top $(2) --macros "$(ENGINE_MACROS)"$(METAL_ONLY)

eco-targets:
	@mkdir -p $(ECO_DIR)
	$(call ECO_TARGETS,$(ECO_ENGINE_DIR)/final/engine.def,$(ECO_DEMAPPER_DIR)/final/demapper.def) > $(ECO_DIR)/targets.log 2>&1; \
		status=$$?; cat $(ECO_DIR)/targets.log; exit $$status

# the check must fail on the faults of tests/cases, and on the base taken as its own ECO
ECO_FAULTS := $(ECO_DIR)/faults

eco-targets-fault: scripts/eco_targets.py tests/cases/eco_targets_fault.sed \
		$(if $(filter 1g,$(GRADE)),scripts/spares.py tests/cases/eco_metal_fault.awk)
	@mkdir -p $(ECO_FAULTS)
ifeq ($(GRADE),1g)
	awk -f tests/cases/eco_metal_fault.awk $(ECO_ENGINE_DIR)/final/engine.def > $(ECO_FAULTS)/engine.def
	! $(call ECO_TARGETS,$(ECO_FAULTS)/engine.def,$(ECO_DEMAPPER_DIR)/final/demapper.def) > $(ECO_FAULTS)/targets.log 2>&1
	grep "^FAIL  cells added or removed" $(ECO_FAULTS)/targets.log
	grep "^FAIL  cells moved, turned or resized" $(ECO_FAULTS)/targets.log
	! $(call ECO_TARGETS,$(ENGINE_DIR)/final/engine.def,$(ECO_DEMAPPER_DIR)/final/demapper.def) > $(ECO_FAULTS)/no_change.log 2>&1
	grep "^FAIL  used spares in every lane cluster" $(ECO_FAULTS)/no_change.log
else
	sed -f tests/cases/eco_targets_fault.sed $(ECO_ENGINE_DIR)/final/engine.def > $(ECO_FAULTS)/engine.def
	sed -f tests/cases/eco_targets_fault.sed $(ECO_DEMAPPER_DIR)/final/demapper.def > $(ECO_FAULTS)/demapper.def
	! $(call ECO_TARGETS,$(ECO_FAULTS)/engine.def,$(ECO_FAULTS)/demapper.def) > $(ECO_FAULTS)/targets.log 2>&1
	grep "^FAIL  existing cells moved" $(ECO_FAULTS)/targets.log
	grep "^FAIL  engine ports unchanged" $(ECO_FAULTS)/targets.log
	grep "^FAIL  clock-tree cells unchanged" $(ECO_FAULTS)/targets.log
	grep "^FAIL  macros unchanged" $(ECO_FAULTS)/targets.log
	grep "^FAIL  top DEF unchanged" $(ECO_FAULTS)/targets.log
	! $(call ECO_TARGETS,$(ENGINE_DIR)/final/engine.def,$(ECO_DEMAPPER_DIR)/final/demapper.def) > $(ECO_FAULTS)/no_change.log 2>&1
	grep "^FAIL  gates added" $(ECO_FAULTS)/no_change.log
endif
	@echo "eco-targets-fault: the check failed on each fault"

# files that the ECO writes beside its database, as in flow.mk
$(ECO_ENGINE_DIR)/final/engine.v $(ECO_ENGINE_DIR)/final/engine.def $(ECO_ENGINE_DIR)/final/engine.spef: | $(ECO_ENGINE_DIR)/final/engine.odb
	@test -f $@

$(ECO_DEMAPPER_DIR)/final/demapper.def: | $(ECO_DEMAPPER_DIR)/final/demapper.gds
	@test -f $@
