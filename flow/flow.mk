# Flow targets. A stage is redone when the content of one of its inputs
# changes: each stage depends on a file of input hashes, which is rewritten
# only when a hash differs, so a touched but unchanged file costs nothing.

include tools/tools.mk

# speed grade
# The 900 MHz grade builds in build/ with the stage scripts of flow/. The
# 1 GHz grade (GRADE=1g) has its own design descriptions, constraints and
# stage scripts, named or filed under 1g, and builds in build/1g.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
STAGES := flow$(if $(GRADE),/$(GRADE))

FLOW_BUILD ?= build$(if $(GRADE),/$(GRADE))
ENGINE_DIR := $(FLOW_BUILD)/engine
ENGINE_CONSTRAINTS := constraints/engine$(GRADE_SUFFIX).sdc
ENGINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/engine$(GRADE_SUFFIX).json"))["files"]))')
ENGINE_MACROS := fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46
ENGINE_SDC := $(ENGINE_CONSTRAINTS) constraints/derates.sdc constraints/scan_enable.sdc
LAYOUT_COMMON := flow/libraries.tcl $(ENGINE_SDC) tools/tools.mk flow/flow.mk
# the 1 GHz grade places spare cells
SPARE_FILES := $(if $(GRADE),flow/1g/spares.tcl flow/1g/spare_mix.tsv)

DEMAPPER_DIR := $(FLOW_BUILD)/demapper
DEMAPPER_CONSTRAINTS := constraints/demapper$(GRADE_SUFFIX).sdc
DEMAPPER_DESIGN := designs/demapper$(GRADE_SUFFIX).json
DEMAPPER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEMAPPER_DESIGN)"))["files"]))' 2>/dev/null)
DEMAPPER_SDC := $(DEMAPPER_CONSTRAINTS) constraints/derates.sdc constraints/scan_enable.sdc

.PHONY: synth-demapper synth-engine floorplan-engine place-engine groute-engine images-engine equiv-engine content-check

# $(call hashes,FILES) into the target, kept as it was when nothing changed
define hashes
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

content-check:

# synthesis
$(ENGINE_DIR)/synth.inputs: content-check
	$(call hashes,$(ENGINE_RTL) tools/synth.tcl $(ENGINE_SDC) tools/tools.mk)

$(ENGINE_DIR)/synth/engine.v: $(ENGINE_DIR)/synth.inputs
	$(call synthesize,engine,$(ENGINE_DIR)/synth,$(ENGINE_RTL),$(ENGINE_CONSTRAINTS),$(ENGINE_MACROS),rst)

synth-engine: $(ENGINE_DIR)/synth/engine.v

# the top, with the engine as a hardened partition
$(DEMAPPER_DIR)/synth.inputs: content-check
	$(call hashes,$(DEMAPPER_DESIGN) $(DEMAPPER_RTL) tools/synth.tcl $(DEMAPPER_SDC) tools/tools.mk)

$(DEMAPPER_DIR)/synth/demapper.v: $(DEMAPPER_DIR)/synth.inputs
	$(call synthesize,demapper,$(DEMAPPER_DIR)/synth,$(DEMAPPER_RTL),$(DEMAPPER_CONSTRAINTS),fakeram_256x128,rst_n ctrl_rst_n,engine)

synth-demapper: $(DEMAPPER_DIR)/synth/demapper.v

# floorplan, power grid, taps and scan flops
$(ENGINE_DIR)/floorplan.inputs: $(ENGINE_DIR)/synth/engine.v content-check
	$(call hashes,$(ENGINE_DIR)/synth/engine.v $(STAGES)/engine_floorplan.tcl flow/engine_grid.tcl flow/scan_swap.tcl $(LAYOUT_COMMON))

$(ENGINE_DIR)/3_scan.odb: $(ENGINE_DIR)/floorplan.inputs
	$(call lay_out,$(STAGES)/engine_floorplan.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/2_floorplan.log)
	$(call lay_out,flow/scan_swap.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/3_scan.log)

floorplan-engine: $(ENGINE_DIR)/3_scan.odb

# placement and scan chains
$(ENGINE_DIR)/place.inputs: $(ENGINE_DIR)/3_scan.odb content-check
	$(call hashes,$(ENGINE_DIR)/3_scan.def $(STAGES)/engine_place.tcl flow/scan_stitch.tcl $(SPARE_FILES) $(LAYOUT_COMMON))

$(ENGINE_DIR)/4_place.odb: $(ENGINE_DIR)/place.inputs
	$(call lay_out,$(STAGES)/engine_place.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/4_place.log)

place-engine: $(ENGINE_DIR)/4_place.odb

# global route
$(ENGINE_DIR)/groute.inputs: $(ENGINE_DIR)/4_place.odb content-check
	$(call hashes,$(ENGINE_DIR)/4_place.def $(STAGES)/engine_groute.tcl $(LAYOUT_COMMON))

$(ENGINE_DIR)/5_groute.odb: $(ENGINE_DIR)/groute.inputs
	$(call lay_out,$(STAGES)/engine_groute.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/5_groute.log)

groute-engine: $(ENGINE_DIR)/5_groute.odb

# equivalence of the placed, scan-stitched netlist and the RTL
$(ENGINE_DIR)/equiv.inputs: $(ENGINE_DIR)/4_place.odb content-check
	$(call hashes,$(ENGINE_DIR)/4_place.v $(ENGINE_RTL) tools/equivalence.py tools/tools.mk)

$(ENGINE_DIR)/equiv.pass: $(ENGINE_DIR)/equiv.inputs
	$(call prove,engine,$(ENGINE_DIR)/4_place.v,$(ENGINE_DIR)/equiv,--scan --macros "$(ENGINE_MACROS)",$(ENGINE_RTL))
	touch $@

equiv-engine: $(ENGINE_DIR)/equiv.pass

# pictures
image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2) $(3) openroad -exit -no_splash flow/image.tcl > $(2).log 2>&1

$(ENGINE_DIR)/floorplan.png: $(ENGINE_DIR)/3_scan.odb flow/image.tcl
	$(call image,$(ENGINE_DIR)/2_floorplan.def,$@,IMAGE_POWER=1)

$(ENGINE_DIR)/placement.png: $(ENGINE_DIR)/4_place.odb flow/image.tcl
	$(call image,$(ENGINE_DIR)/4_place.def,$@)

$(ENGINE_DIR)/congestion.png: $(ENGINE_DIR)/4_place.odb flow/image.tcl
	$(call image,$(ENGINE_DIR)/4_place.def,$@,IMAGE_CONGESTION=1)

images-engine: $(ENGINE_DIR)/floorplan.png $(ENGINE_DIR)/placement.png $(ENGINE_DIR)/congestion.png

# clock tree, with setup repaired at the slow corner and hold at the fast one
# The 1 GHz engine builds its tree with sink clusters of its own.
CLOCK_TREE_HOOK := tools/hooks/clock_tree$(if $(GRADE),_clustered).tcl
# The two corners are private to the stages that repair at both, so that a
# stage before them runs with one corner whichever target make was given.
$(ENGINE_DIR)/cts.inputs: $(ENGINE_DIR)/4_place.odb content-check
	$(call hashes,$(ENGINE_DIR)/4_place.def $(STAGES)/engine_cts.tcl $(CLOCK_TREE_HOOK) $(LAYOUT_COMMON))

$(ENGINE_DIR)/6_cts.odb: private export FLOW_CORNERS = slow fast
$(ENGINE_DIR)/6_cts.odb: $(ENGINE_DIR)/cts.inputs
	$(call lay_out,$(STAGES)/engine_cts.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/6_cts.log)

cts-engine: $(ENGINE_DIR)/6_cts.odb

# global and detailed route
$(ENGINE_DIR)/route.inputs: $(ENGINE_DIR)/6_cts.odb content-check
	$(call hashes,$(ENGINE_DIR)/6_cts.def $(STAGES)/engine_route.tcl $(LAYOUT_COMMON))

$(ENGINE_DIR)/7_route.odb: private export FLOW_CORNERS = slow fast
$(ENGINE_DIR)/7_route.odb: $(ENGINE_DIR)/route.inputs
	$(call lay_out,$(STAGES)/engine_route.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/7_route.log)

route-engine: $(ENGINE_DIR)/7_route.odb

# repair on the routed design, fill and the final database
$(ENGINE_DIR)/finish.inputs: $(ENGINE_DIR)/7_route.odb content-check
	$(call hashes,$(ENGINE_DIR)/7_route.def $(STAGES)/engine_finish.tcl tools/hooks/routed_repair.tcl tools/hooks/route_check.tcl $(LAYOUT_COMMON))

$(ENGINE_DIR)/final/engine.odb: private export FLOW_CORNERS = slow fast
$(ENGINE_DIR)/final/engine.odb: $(ENGINE_DIR)/finish.inputs
	$(call lay_out,$(STAGES)/engine_finish.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/8_finish.log)

finish-engine: $(ENGINE_DIR)/final/engine.odb

# GDS, with the fake memories left empty because they have no layout
ENGINE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(ENGINE_MACROS)))
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(ENGINE_DIR)/gds.inputs: $(ENGINE_DIR)/final/engine.odb content-check
	$(call hashes,$(ENGINE_DIR)/final/engine.def flow/gds.py)

$(ENGINE_DIR)/final/engine.gds: $(ENGINE_DIR)/gds.inputs
	klayout -zz -r flow/gds.py -rd in_def=$(ENGINE_DIR)/final/engine.def -rd out_gds=$@ -rd top=engine \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ENGINE_LEFS)" -rd cell_gds="$(CELL_GDS)" \
		-rd empty="fake.*" > $@.log 2>&1

gds-engine: $(ENGINE_DIR)/final/engine.gds

# abstract and timing views for the top, each corner in a session of its own
$(ENGINE_DIR)/views.inputs: $(ENGINE_DIR)/final/engine.odb content-check
	$(call hashes,$(ENGINE_DIR)/final/engine.def $(STAGES)/engine_views.tcl $(LAYOUT_COMMON))

$(ENGINE_DIR)/views/engine_%.lib: $(ENGINE_DIR)/views.inputs
	NO_DRIVING_CELL=1 SIGNOFF_ROLE=$* \
		$(call lay_out,$(STAGES)/engine_views.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/9_views_$*.log)

$(ENGINE_DIR)/views/engine.lef: $(ENGINE_DIR)/views/engine_slow.lib

views-engine: $(ENGINE_DIR)/views/engine.lef $(ENGINE_DIR)/views/engine_slow.lib \
	$(ENGINE_DIR)/views/engine_typical.lib $(ENGINE_DIR)/views/engine_fast.lib

engine: gds-engine views-engine

.PHONY: cts-engine route-engine finish-engine gds-engine views-engine engine

# top level
# The engine enters the top as its abstract and timing views. ENGINE_VIEWS can
# point at views written from an earlier engine stage while the engine closes.
ENGINE_VIEWS ?= $(ENGINE_DIR)/views
DEMAPPER_VIEWS := $(ENGINE_VIEWS)/engine.lef $(ENGINE_VIEWS)/engine_slow.lib
DEMAPPER_LAYOUT := flow/libraries.tcl flow/demapper_views.tcl $(DEMAPPER_SDC) tools/tools.mk flow/flow.mk
demapper_lay_out = ENGINE_VIEWS=$(ENGINE_VIEWS) $(call lay_out,$(1),$(DEMAPPER_DIR),$(DEMAPPER_DIR)/synth/demapper.v,$(2))

.PHONY: floorplan-demapper place-demapper groute-demapper cts-demapper route-demapper gds-demapper images-demapper

$(DEMAPPER_DIR)/floorplan.inputs: $(DEMAPPER_DIR)/synth/demapper.v content-check
	$(call hashes,$(DEMAPPER_DIR)/synth/demapper.v $(DEMAPPER_VIEWS) $(STAGES)/demapper_floorplan.tcl flow/demapper_grid.tcl flow/scan_swap.tcl $(DEMAPPER_LAYOUT))

$(DEMAPPER_DIR)/3_scan.odb: $(DEMAPPER_DIR)/floorplan.inputs
	$(call demapper_lay_out,$(STAGES)/demapper_floorplan.tcl,$(DEMAPPER_DIR)/2_floorplan.log)
	$(call demapper_lay_out,flow/scan_swap.tcl,$(DEMAPPER_DIR)/3_scan.log)

floorplan-demapper: $(DEMAPPER_DIR)/3_scan.odb

$(DEMAPPER_DIR)/place.inputs: $(DEMAPPER_DIR)/3_scan.odb content-check
	$(call hashes,$(DEMAPPER_DIR)/3_scan.def $(DEMAPPER_VIEWS) $(STAGES)/demapper_place.tcl flow/scan_stitch.tcl $(SPARE_FILES) $(DEMAPPER_LAYOUT))

$(DEMAPPER_DIR)/4_place.odb: $(DEMAPPER_DIR)/place.inputs
	$(call demapper_lay_out,$(STAGES)/demapper_place.tcl,$(DEMAPPER_DIR)/4_place.log)

place-demapper: $(DEMAPPER_DIR)/4_place.odb

$(DEMAPPER_DIR)/groute.inputs: $(DEMAPPER_DIR)/4_place.odb content-check
	$(call hashes,$(DEMAPPER_DIR)/4_place.def $(STAGES)/demapper_groute.tcl $(DEMAPPER_LAYOUT))

$(DEMAPPER_DIR)/5_groute.odb: $(DEMAPPER_DIR)/groute.inputs
	$(call demapper_lay_out,$(STAGES)/demapper_groute.tcl,$(DEMAPPER_DIR)/5_groute.log)

groute-demapper: $(DEMAPPER_DIR)/5_groute.odb

$(DEMAPPER_DIR)/cts.inputs: $(DEMAPPER_DIR)/4_place.odb content-check
	$(call hashes,$(DEMAPPER_DIR)/4_place.def $(STAGES)/demapper_cts.tcl $(DEMAPPER_LAYOUT))

$(DEMAPPER_DIR)/6_cts.odb: private export FLOW_CORNERS = slow fast
$(DEMAPPER_DIR)/6_cts.odb: $(DEMAPPER_DIR)/cts.inputs
	$(call demapper_lay_out,$(STAGES)/demapper_cts.tcl,$(DEMAPPER_DIR)/6_cts.log)

cts-demapper: $(DEMAPPER_DIR)/6_cts.odb

$(DEMAPPER_DIR)/route.inputs: $(DEMAPPER_DIR)/6_cts.odb content-check
	$(call hashes,$(DEMAPPER_DIR)/6_cts.def $(STAGES)/demapper_route.tcl $(STAGES)/demapper_port_clocks.tcl $(DEMAPPER_LAYOUT))

$(DEMAPPER_DIR)/7_route.odb: private export FLOW_CORNERS = slow fast
$(DEMAPPER_DIR)/7_route.odb: $(DEMAPPER_DIR)/route.inputs
	$(call demapper_lay_out,$(STAGES)/demapper_route.tcl,$(DEMAPPER_DIR)/7_route.log)

route-demapper: $(DEMAPPER_DIR)/7_route.odb

# stream out
# The routed DEF is merged with the cells' GDS and the engine's own GDS. No
# memory of the kit ships a GDS, so their cells stay empty, in the engine too.
ENGINE_GDS ?= $(ENGINE_DIR)/final/engine.gds
DEMAPPER_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(abspath $(ENGINE_VIEWS)/engine.lef)

$(DEMAPPER_DIR)/final/demapper.gds: $(DEMAPPER_DIR)/7_route.odb $(ENGINE_GDS) flow/gds.py
	mkdir -p $(@D)
	cp $(DEMAPPER_DIR)/7_route.def $(@D)/demapper.def
	klayout -zz -r flow/gds.py -rd in_def=$(@D)/demapper.def -rd out_gds=$@ -rd top=demapper \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(DEMAPPER_LEFS)" -rd cell_gds="$(CELL_GDS) $(ENGINE_GDS)" \
		-rd empty="fake.*" > $@.log 2>&1

gds-demapper: $(DEMAPPER_DIR)/final/demapper.gds

# pictures
demapper_image = QT_QPA_PLATFORM=offscreen ENGINE_VIEWS=$(ENGINE_VIEWS) IMAGE_DEF=$(1) IMAGE_PNG=$(2) $(3) \
	openroad -exit -no_splash flow/demapper_image.tcl > $(2).log 2>&1

$(DEMAPPER_DIR)/floorplan.png: $(DEMAPPER_DIR)/3_scan.odb flow/demapper_image.tcl
	$(call demapper_image,$(DEMAPPER_DIR)/2_floorplan.def,$@,IMAGE_POWER=1)

$(DEMAPPER_DIR)/placement.png: $(DEMAPPER_DIR)/4_place.odb flow/demapper_image.tcl
	$(call demapper_image,$(DEMAPPER_DIR)/4_place.def,$@)

$(DEMAPPER_DIR)/routed.png: $(DEMAPPER_DIR)/final/demapper.gds flow/demapper_image.tcl
	$(call demapper_image,$(DEMAPPER_DIR)/final/demapper.def,$@)

images-demapper: $(DEMAPPER_DIR)/floorplan.png $(DEMAPPER_DIR)/placement.png $(DEMAPPER_DIR)/routed.png

# files that a stage writes beside its database
# They are made by the database's rule. Naming that rule order-only keeps a
# dry run going and never remakes a stage for a file's date.
$(ENGINE_DIR)/4_place.v $(ENGINE_DIR)/4_place.def: | $(ENGINE_DIR)/4_place.odb
	@test -f $@

$(ENGINE_DIR)/final/engine.v $(ENGINE_DIR)/final/engine.def $(ENGINE_DIR)/final/engine.spef: | $(ENGINE_DIR)/final/engine.odb
	@test -f $@

$(DEMAPPER_DIR)/7_route.v $(DEMAPPER_DIR)/7_route.def: | $(DEMAPPER_DIR)/7_route.odb
	@test -f $@

$(DEMAPPER_DIR)/final/demapper.def: | $(DEMAPPER_DIR)/final/demapper.gds
	@test -f $@
