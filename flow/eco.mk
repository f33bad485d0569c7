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
$(ECO_ENGINE_DIR)/eco.inputs: $(ENGINE_DIR)/final/engine.odb $(ECO_ENGINE_DIR)/synth/engine.v content-check
	$(call hashes,$(ENGINE_DIR)/final/engine.def $(ECO_ENGINE_DIR)/synth/engine.v $(STAGES)/engine_eco.tcl \
		tools/hooks/routed_repair.tcl tools/hooks/route_check.tcl flow/eco.mk $(LAYOUT_COMMON))

$(ECO_ENGINE_DIR)/final/engine.odb: export FLOW_CORNERS = slow fast
$(ECO_ENGINE_DIR)/final/engine.odb: $(ECO_ENGINE_DIR)/eco.inputs
	ECO_BASE=$(ENGINE_DIR) $(call lay_out,$(STAGES)/engine_eco.tcl,$(ECO_ENGINE_DIR),$(ECO_ENGINE_DIR)/synth/engine.v,$(ECO_ENGINE_DIR)/eco.log)
	@grep "^eco: cells" $(ECO_ENGINE_DIR)/eco.log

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
ECO_TARGETS = python3 scripts/eco_targets.py --base-engine $(ENGINE_DIR)/final/engine.def --eco-engine $(1) \
	--base-top $(DEMAPPER_DIR)/final/demapper.def --eco-top $(2) --macros "$(ENGINE_MACROS)"

eco-targets:
	@mkdir -p $(ECO_DIR)
	$(call ECO_TARGETS,$(ECO_ENGINE_DIR)/final/engine.def,$(ECO_DEMAPPER_DIR)/final/demapper.def) > $(ECO_DIR)/targets.log 2>&1; \
		status=$$?; cat $(ECO_DIR)/targets.log; exit $$status

# the check must fail on the faults of tests/cases, and on the base taken as its own ECO
ECO_FAULTS := $(ECO_DIR)/faults

eco-targets-fault: scripts/eco_targets.py tests/cases/eco_targets_fault.sed
	@mkdir -p $(ECO_FAULTS)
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
	@echo "eco-targets-fault: the check failed on each fault"

# files that the ECO writes beside its database, as in flow.mk
$(ECO_ENGINE_DIR)/final/engine.v $(ECO_ENGINE_DIR)/final/engine.def $(ECO_ENGINE_DIR)/final/engine.spef: | $(ECO_ENGINE_DIR)/final/engine.odb
	@test -f $@

$(ECO_DEMAPPER_DIR)/final/demapper.def: | $(ECO_DEMAPPER_DIR)/final/demapper.gds
	@test -f $@
