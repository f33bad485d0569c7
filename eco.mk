ifndef ENGINE_DIR
$(error eco.mk must be included after flow/flow.mk)
endif

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv)
ECO_MODEL_DIR := build/eco/model
ECO_JOBS ?= 4

.PHONY: eco-sources function-eco model-check-eco

# patched copy of the sources
# The copy is rebuilt whole whenever a source or a patch changes. Patches are
# applied without fuzz and never in reverse, so a hunk that no longer fits its
# file stops the build instead of landing on the wrong lines or undoing another.
$(ECO_SRC).inputs: content-check
	$(call hashes,$(ECO_SOURCES) $(ECO_PATCHES) eco.mk)

$(ECO_SRC)/patched: $(ECO_SRC).inputs
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp --parents $(ECO_SOURCES) $(ECO_SRC).new
	for file in $(ECO_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new < $$file || \
		{ echo "eco: $$file does not apply"; exit 1; }; \
	done
	printf '%s\n' $(ECO_PATCHES) > $(ECO_SRC).new/patched
	mv $(ECO_SRC).new $(ECO_SRC)

eco-sources: $(ECO_SRC)/patched

# sources of the 1 GHz grade
# The 1 GHz grade carries the idle clock-gating patches of idle/ on copies of
# its own: the base reads the sources with those patches, the ECO reads them
# with those patches and then the ECO patches of eco/, in that order. rtl/,
# the 900 MHz grade and its ECO copy above are not touched.
GRADE_SRC := build/1g/src
IDLE_PATCHES := $(sort $(wildcard idle/*.patch))

# $(call patched_copy,DIR,PATCHES)
patched_copy = rm -rf $(1) $(1).new && mkdir -p $(1).new && \
	cp --parents $(ECO_SOURCES) $(1).new && \
	for file in $(2); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1).new < $$file || \
		{ echo "sources: $$file does not apply"; exit 1; }; \
	done && \
	printf '%s\n' $(2) > $(1).new/patched && \
	mv $(1).new $(1)

$(GRADE_SRC)/sources.inputs: content-check
	$(call hashes,$(ECO_SOURCES) $(IDLE_PATCHES) $(ECO_PATCHES) eco.mk)

$(GRADE_SRC)/base/patched: $(GRADE_SRC)/sources.inputs
	$(call patched_copy,$(GRADE_SRC)/base,$(IDLE_PATCHES))

$(GRADE_SRC)/eco/patched: $(GRADE_SRC)/sources.inputs
	$(call patched_copy,$(GRADE_SRC)/eco,$(IDLE_PATCHES) $(ECO_PATCHES))

.PHONY: sources-1g
sources-1g: $(GRADE_SRC)/base/patched $(GRADE_SRC)/eco/patched

# sign-off's function checks on the patched sources
function-eco: $(ECO_SRC)/patched
	signoff run signoff/demapper_eco.toml --only lock,design,bench,mutants,coverage -j $(ECO_JOBS) --out build/ci/function-demapper-eco
	signoff run signoff/engine_eco.toml --only lock,design,bench -j $(ECO_JOBS) --out build/ci/function-engine-eco

# patched model against itself
eco_model_check = verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal --top-module model_check_tb -Mdir $(1)/obj \
	$(1)/demapper_model_pkg.sv $(ECO_SRC)/model/model_check_tb.sv > $(1)/build.log 2>&1

.PHONY: model-check-eco-fault

model-check-eco: $(ECO_SRC)/patched
	@mkdir -p $(ECO_MODEL_DIR)
	cp $(ECO_SRC)/model/demapper_model_pkg.sv $(ECO_MODEL_DIR)/demapper_model_pkg.sv
	$(call eco_model_check,$(ECO_MODEL_DIR))
	$(ECO_MODEL_DIR)/obj/Vmodel_check_tb > $(ECO_MODEL_DIR)/run.log 2>&1
	grep -E "^mode |MODEL PASS" $(ECO_MODEL_DIR)/run.log
	@grep -qx "MODEL PASS" $(ECO_MODEL_DIR)/run.log

# a copy that rounds half down must fail on the worked values
model-check-eco-fault: $(ECO_SRC)/patched tests/cases/eco_half_down.sed
	@mkdir -p $(ECO_MODEL_DIR)/fault
	sed -f tests/cases/eco_half_down.sed $(ECO_SRC)/model/demapper_model_pkg.sv > $(ECO_MODEL_DIR)/fault/demapper_model_pkg.sv
	! cmp -s $(ECO_MODEL_DIR)/fault/demapper_model_pkg.sv $(ECO_SRC)/model/demapper_model_pkg.sv
	$(call eco_model_check,$(ECO_MODEL_DIR)/fault)
	! $(ECO_MODEL_DIR)/fault/obj/Vmodel_check_tb +groups=20 > $(ECO_MODEL_DIR)/fault/run.log 2>&1
	grep -q "x = 2 scales to 1, not 2" $(ECO_MODEL_DIR)/fault/run.log
	@echo "ECO model check failed on the half-down rounding, as it must"

# the 1 GHz grade's synthesis reads its own copies
ifeq ($(GRADE),1g)
$(ENGINE_DIR)/synth.inputs $(DEMAPPER_DIR)/synth.inputs: $(GRADE_SRC)/base/patched
$(FLOW_BUILD)/eco/engine/synth.inputs: $(GRADE_SRC)/eco/patched
endif
