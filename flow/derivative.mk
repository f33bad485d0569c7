ifndef DERIVATIVE_SRC
$(error flow/derivative.mk must be included after derivative.mk)
endif

# top layout
# The engines enter as the 1 GHz engine's abstract, timing views and GDS, as
# built for the 1 GHz grade. No rule here remakes them: a missing view stops
# the build.
DERIVATIVE_DIR := $(DERIVATIVE_BUILD)/demapper
DERIVATIVE_STAGES := flow/8ch
DERIVATIVE_ENGINE := build/1g/engine
DERIVATIVE_ECO_ENGINE := build/1g/eco/engine
DERIVATIVE_SDC := constraints/demapper_1g.sdc constraints/derates.sdc constraints/scan_enable.sdc
DERIVATIVE_ENGINE_VIEWS := $(DERIVATIVE_ENGINE)/views/engine.lef $(DERIVATIVE_ENGINE)/views/engine_slow.lib \
	$(DERIVATIVE_ENGINE)/views/engine_typical.lib $(DERIVATIVE_ENGINE)/views/engine_fast.lib
DERIVATIVE_LAYOUT := flow/libraries.tcl flow/demapper_views.tcl $(DERIVATIVE_SDC) $(DERIVATIVE_ENGINE_VIEWS) \
	tools/tools.mk flow/derivative.mk
derivative_lay_out = ENGINE_VIEWS=$(DERIVATIVE_ENGINE)/views \
	$(call lay_out,$(1),$(DERIVATIVE_DIR),$(DERIVATIVE_DIR)/synth/demapper.v,$(2))

.PHONY: synth-demapper-8ch floorplan-demapper-8ch place-demapper-8ch groute-demapper-8ch cts-demapper-8ch \
	route-demapper-8ch gds-demapper-8ch eco-demapper-8ch images-demapper-8ch derivative-engine-views \
	derivative-eco-engine-views

derivative-engine-views:
	@for file in $(DERIVATIVE_ENGINE_VIEWS) $(DERIVATIVE_ENGINE)/final/engine.gds; do \
		test -f $$file || { echo "derivative: $$file is missing; build the 1 GHz engine first (make engine-1g)"; exit 1; }; \
	done

derivative-eco-engine-views:
	@for file in $(DERIVATIVE_ECO_ENGINE)/views/engine.lef $(DERIVATIVE_ECO_ENGINE)/final/engine.gds; do \
		test -f $$file || { echo "derivative: $$file is missing; build the 1 GHz ECO engine first (make eco-engine-1g)"; exit 1; }; \
	done

$(DERIVATIVE_DIR)/synth.inputs: $(DERIVATIVE_SRC)/base/patched content-check
	$(call hashes,designs/demapper_8ch.json $(DERIVATIVE_RTL) tools/synth.tcl $(DERIVATIVE_SDC) tools/tools.mk)

$(DERIVATIVE_DIR)/synth/demapper.v: $(DERIVATIVE_DIR)/synth.inputs
	$(call synthesize,demapper,$(DERIVATIVE_DIR)/synth,$(DERIVATIVE_RTL),constraints/demapper_1g.sdc,fakeram_256x128,rst_n ctrl_rst_n,engine)

synth-demapper-8ch: $(DERIVATIVE_DIR)/synth/demapper.v

$(DERIVATIVE_DIR)/floorplan.inputs: $(DERIVATIVE_DIR)/synth/demapper.v content-check | derivative-engine-views
	$(call hashes,$(DERIVATIVE_DIR)/synth/demapper.v $(DERIVATIVE_STAGES)/demapper_floorplan.tcl flow/demapper_grid.tcl \
		flow/scan_swap.tcl $(DERIVATIVE_LAYOUT))

$(DERIVATIVE_DIR)/3_scan.odb: $(DERIVATIVE_DIR)/floorplan.inputs
	$(call derivative_lay_out,$(DERIVATIVE_STAGES)/demapper_floorplan.tcl,$(DERIVATIVE_DIR)/2_floorplan.log)
	$(call derivative_lay_out,flow/scan_swap.tcl,$(DERIVATIVE_DIR)/3_scan.log)

floorplan-demapper-8ch: $(DERIVATIVE_DIR)/3_scan.odb

$(DERIVATIVE_DIR)/place.inputs: $(DERIVATIVE_DIR)/3_scan.odb content-check
	$(call hashes,$(DERIVATIVE_DIR)/3_scan.def $(DERIVATIVE_STAGES)/demapper_place.tcl flow/scan_stitch.tcl \
		flow/1g/spares.tcl flow/1g/spare_mix.tsv $(DERIVATIVE_LAYOUT))

$(DERIVATIVE_DIR)/4_place.odb: $(DERIVATIVE_DIR)/place.inputs
	$(call derivative_lay_out,$(DERIVATIVE_STAGES)/demapper_place.tcl,$(DERIVATIVE_DIR)/4_place.log)

place-demapper-8ch: $(DERIVATIVE_DIR)/4_place.odb

$(DERIVATIVE_DIR)/groute.inputs: $(DERIVATIVE_DIR)/4_place.odb content-check
	$(call hashes,$(DERIVATIVE_DIR)/4_place.def $(DERIVATIVE_STAGES)/demapper_groute.tcl $(DERIVATIVE_LAYOUT))

$(DERIVATIVE_DIR)/5_groute.odb: $(DERIVATIVE_DIR)/groute.inputs
	$(call derivative_lay_out,$(DERIVATIVE_STAGES)/demapper_groute.tcl,$(DERIVATIVE_DIR)/5_groute.log)

groute-demapper-8ch: $(DERIVATIVE_DIR)/5_groute.odb

$(DERIVATIVE_DIR)/cts.inputs: $(DERIVATIVE_DIR)/4_place.odb content-check
	$(call hashes,$(DERIVATIVE_DIR)/4_place.def $(DERIVATIVE_STAGES)/demapper_cts.tcl $(DERIVATIVE_LAYOUT))

$(DERIVATIVE_DIR)/6_cts.odb: private export FLOW_CORNERS = slow fast
$(DERIVATIVE_DIR)/6_cts.odb: $(DERIVATIVE_DIR)/cts.inputs
	$(call derivative_lay_out,$(DERIVATIVE_STAGES)/demapper_cts.tcl,$(DERIVATIVE_DIR)/6_cts.log)

cts-demapper-8ch: $(DERIVATIVE_DIR)/6_cts.odb

$(DERIVATIVE_DIR)/route.inputs: $(DERIVATIVE_DIR)/6_cts.odb content-check
	$(call hashes,$(DERIVATIVE_DIR)/6_cts.def $(DERIVATIVE_STAGES)/demapper_route.tcl \
		$(DERIVATIVE_STAGES)/demapper_port_clocks.tcl $(DERIVATIVE_LAYOUT))

$(DERIVATIVE_DIR)/7_route.odb: private export FLOW_CORNERS = slow fast
$(DERIVATIVE_DIR)/7_route.odb: $(DERIVATIVE_DIR)/route.inputs
	$(call derivative_lay_out,$(DERIVATIVE_STAGES)/demapper_route.tcl,$(DERIVATIVE_DIR)/7_route.log)

route-demapper-8ch: $(DERIVATIVE_DIR)/7_route.odb

# stream out, as for the 1 GHz top
DERIVATIVE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

$(DERIVATIVE_DIR)/final/demapper.gds: $(DERIVATIVE_DIR)/7_route.odb $(DERIVATIVE_ENGINE)/final/engine.gds flow/gds.py \
		| derivative-engine-views
	mkdir -p $(@D)
	cp $(DERIVATIVE_DIR)/7_route.def $(@D)/demapper.def
	klayout -zz -r flow/gds.py -rd in_def=$(@D)/demapper.def -rd out_gds=$@ -rd top=demapper \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(DERIVATIVE_LEFS) $(abspath $(DERIVATIVE_ENGINE)/views/engine.lef)" \
		-rd cell_gds="$(CELL_GDS) $(DERIVATIVE_ENGINE)/final/engine.gds" -rd empty="fake.*" > $@.log 2>&1

gds-demapper-8ch: $(DERIVATIVE_DIR)/final/demapper.gds

# the ECO revision: the base's routed top with the ECO engine's GDS
DERIVATIVE_ECO_DIR := $(DERIVATIVE_BUILD)/eco/demapper

$(DERIVATIVE_ECO_DIR)/final/demapper.gds: $(DERIVATIVE_DIR)/7_route.odb $(DERIVATIVE_ECO_ENGINE)/final/engine.gds flow/gds.py \
		| derivative-eco-engine-views
	mkdir -p $(@D)
	cp $(DERIVATIVE_DIR)/7_route.def $(@D)/demapper.def
	klayout -zz -r flow/gds.py -rd in_def=$(@D)/demapper.def -rd out_gds=$@ -rd top=demapper \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(DERIVATIVE_LEFS) $(abspath $(DERIVATIVE_ECO_ENGINE)/views/engine.lef)" \
		-rd cell_gds="$(CELL_GDS) $(DERIVATIVE_ECO_ENGINE)/final/engine.gds" -rd empty="fake.*" > $@.log 2>&1

eco-demapper-8ch: $(DERIVATIVE_ECO_DIR)/final/demapper.gds

# pictures
derivative_image = QT_QPA_PLATFORM=offscreen ENGINE_VIEWS=$(DERIVATIVE_ENGINE)/views IMAGE_DEF=$(1) IMAGE_PNG=$(2) $(3) \
	openroad -exit -no_splash flow/demapper_image.tcl > $(2).log 2>&1

$(DERIVATIVE_DIR)/floorplan.png: $(DERIVATIVE_DIR)/3_scan.odb flow/demapper_image.tcl
	$(call derivative_image,$(DERIVATIVE_DIR)/2_floorplan.def,$@,IMAGE_POWER=1)

$(DERIVATIVE_DIR)/placement.png: $(DERIVATIVE_DIR)/4_place.odb flow/demapper_image.tcl
	$(call derivative_image,$(DERIVATIVE_DIR)/4_place.def,$@)

$(DERIVATIVE_DIR)/routed.png: $(DERIVATIVE_DIR)/final/demapper.gds flow/demapper_image.tcl
	$(call derivative_image,$(DERIVATIVE_DIR)/final/demapper.def,$@)

images-demapper-8ch: $(DERIVATIVE_DIR)/floorplan.png $(DERIVATIVE_DIR)/placement.png $(DERIVATIVE_DIR)/routed.png

# files that a stage writes beside its database
$(DERIVATIVE_DIR)/3_scan.def: | $(DERIVATIVE_DIR)/3_scan.odb
	@test -f $@

$(DERIVATIVE_DIR)/4_place.def $(DERIVATIVE_DIR)/4_place.v: | $(DERIVATIVE_DIR)/4_place.odb
	@test -f $@

$(DERIVATIVE_DIR)/7_route.v $(DERIVATIVE_DIR)/7_route.def: | $(DERIVATIVE_DIR)/7_route.odb
	@test -f $@

$(DERIVATIVE_DIR)/final/demapper.def: | $(DERIVATIVE_DIR)/final/demapper.gds
	@test -f $@

$(DERIVATIVE_ECO_DIR)/final/demapper.def: | $(DERIVATIVE_ECO_DIR)/final/demapper.gds
	@test -f $@
