# Flow targets. A stage is redone when the content of one of its inputs
# changes: each stage depends on a file of input hashes, which is rewritten
# only when a hash differs, so a touched but unchanged file costs nothing.

include tools/tools.mk

FLOW_BUILD ?= build
ENGINE_DIR := $(FLOW_BUILD)/engine
ENGINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/engine.json"))["files"]))')
ENGINE_MACROS := fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46
ENGINE_SDC := constraints/engine.sdc constraints/derates.sdc
LAYOUT_COMMON := flow/libraries.tcl $(ENGINE_SDC) tools/tools.mk flow/flow.mk

DEMAPPER_DIR := $(FLOW_BUILD)/demapper
DEMAPPER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/demapper.json"))["files"]))' 2>/dev/null)
DEMAPPER_SDC := constraints/demapper.sdc constraints/derates.sdc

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
	$(call synthesize,engine,$(ENGINE_DIR)/synth,$(ENGINE_RTL),constraints/engine.sdc,$(ENGINE_MACROS),rst)

synth-engine: $(ENGINE_DIR)/synth/engine.v

# the top, with the engine as a hardened partition
$(DEMAPPER_DIR)/synth.inputs: content-check
	$(call hashes,designs/demapper.json $(DEMAPPER_RTL) tools/synth.tcl $(DEMAPPER_SDC) tools/tools.mk)

$(DEMAPPER_DIR)/synth/demapper.v: $(DEMAPPER_DIR)/synth.inputs
	$(call synthesize,demapper,$(DEMAPPER_DIR)/synth,$(DEMAPPER_RTL),constraints/demapper.sdc,fakeram_256x128,rst_n ctrl_rst_n,engine)

synth-demapper: $(DEMAPPER_DIR)/synth/demapper.v

# floorplan, power grid, taps and scan flops
$(ENGINE_DIR)/floorplan.inputs: $(ENGINE_DIR)/synth/engine.v content-check
	$(call hashes,$(ENGINE_DIR)/synth/engine.v flow/engine_floorplan.tcl flow/engine_grid.tcl flow/scan_swap.tcl $(LAYOUT_COMMON))

$(ENGINE_DIR)/3_scan.odb: $(ENGINE_DIR)/floorplan.inputs
	$(call lay_out,flow/engine_floorplan.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/2_floorplan.log)
	$(call lay_out,flow/scan_swap.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/3_scan.log)

floorplan-engine: $(ENGINE_DIR)/3_scan.odb

# placement and scan chains
$(ENGINE_DIR)/place.inputs: $(ENGINE_DIR)/3_scan.odb content-check
	$(call hashes,$(ENGINE_DIR)/3_scan.def flow/engine_place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON))

$(ENGINE_DIR)/4_place.odb: $(ENGINE_DIR)/place.inputs
	$(call lay_out,flow/engine_place.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/4_place.log)

place-engine: $(ENGINE_DIR)/4_place.odb

# global route
$(ENGINE_DIR)/groute.inputs: $(ENGINE_DIR)/4_place.odb content-check
	$(call hashes,$(ENGINE_DIR)/4_place.def flow/engine_groute.tcl $(LAYOUT_COMMON))

$(ENGINE_DIR)/5_groute.odb: $(ENGINE_DIR)/groute.inputs
	$(call lay_out,flow/engine_groute.tcl,$(ENGINE_DIR),$(ENGINE_DIR)/synth/engine.v,$(ENGINE_DIR)/5_groute.log)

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
