# Daisywheel-SDM build. Every result is rebuilt from committed files; build/
# holds nothing that can't be made again.

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include checks.mk
include eco.mk
include flow/eco.mk
include targets.mk
include flow/handoff.mk

.PHONY: all ci model-check bench function early-engine early-demapper

all: engine images-engine

# reference model against itself
model-check:
	@mkdir -p build/model
	verilator --binary --timing -j 4 -Wno-fatal --top-module model_check_tb -Mdir build/model/obj \
		model/demapper_model_pkg.sv model/model_check_tb.sv > build/model/build.log 2>&1
	build/model/obj/Vmodel_check_tb > build/model/run.log 2>&1
	grep -E "^mode |MODEL PASS" build/model/run.log
	@grep -qx "MODEL PASS" build/model/run.log

# own checks of the placed engine
own_check = openroad -exit -no_splash $(1) > $(2) 2>&1 || { grep -E "^FAIL" $(2); exit 1; }; grep -E "CHECK PASS" $(2)

$(ENGINE_DIR)/check_placed.log: $(ENGINE_DIR)/4_place.odb scripts/check_placed.tcl constraints/engine.sdc
	CHECK_LEVEL=engine CHECK_DEF=$(ENGINE_DIR)/4_place.def $(call own_check,scripts/check_placed.tcl,$@.new)
	mv $@.new $@

$(ENGINE_DIR)/check_floorplan.log: $(ENGINE_DIR)/5_groute.odb scripts/check_floorplan.tcl
	CHECK_LEVEL=engine CHECK_DEF=$(ENGINE_DIR)/4_place.def CHECK_GUIDE=$(ENGINE_DIR)/5_groute.guide \
		$(call own_check,scripts/check_floorplan.tcl,$@.new)
	mv $@.new $@

# each own check must fail on the faults of tests/cases
$(ENGINE_DIR)/check_faults.log: $(ENGINE_DIR)/4_place.odb scripts/check_placed.tcl scripts/check_floorplan.tcl tests/cases/bad_floorplan.tcl tests/cases/bad_engine.sdc
	CHECK_DEF=$(ENGINE_DIR)/4_place.def BAD_DEF=$(ENGINE_DIR)/bad_floorplan.def \
		openroad -exit -no_splash tests/cases/bad_floorplan.tcl > $(ENGINE_DIR)/bad_floorplan.log 2>&1
	! CHECK_LEVEL=engine CHECK_DEF=$(ENGINE_DIR)/bad_floorplan.def \
		openroad -exit -no_splash scripts/check_floorplan.tcl > $(ENGINE_DIR)/bad_floorplan_check.log 2>&1
	grep -q "faces the core edge" $(ENGINE_DIR)/bad_floorplan_check.log
	grep -q "pin stall is not on its edge" $(ENGINE_DIR)/bad_floorplan_check.log
	grep -q "does not reach scan_out" $(ENGINE_DIR)/bad_floorplan_check.log
	! CHECK_LEVEL=engine CHECK_DEF=$(ENGINE_DIR)/4_place.def CHECK_SDC=tests/cases/bad_engine.sdc \
		openroad -exit -no_splash scripts/check_placed.tcl > $(ENGINE_DIR)/bad_sdc_check.log 2>&1
	grep -q "constraints match nothing" $(ENGINE_DIR)/bad_sdc_check.log
	echo "both checks failed on their faults" > $@

.PHONY: check-engine early-engine early-demapper function

check-engine: $(ENGINE_DIR)/check_placed.log $(ENGINE_DIR)/check_floorplan.log $(ENGINE_DIR)/check_faults.log

early-engine: $(ENGINE_DIR)/4_place.odb
	signoff run signoff/engine.toml --early $(ENGINE_DIR)/4_place.def --out build/ci/early-engine

early-demapper: $(DEMAPPER_DIR)/synth/demapper.v
	signoff run signoff/demapper.toml --early $(DEMAPPER_DIR)/synth/demapper.v --out build/ci/early-demapper

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function:
	signoff run signoff/demapper.toml --only $(FUNCTION_CHECKS) -j 8 --out build/ci/function-demapper
	signoff run signoff/engine.toml --only lock,design,bench -j 8 --out build/ci/function-engine

# what CI runs on every landing
CI_STEPS := tools-present model-check model-check-fault model-check-eco model-check-eco-fault function place-engine groute-engine check-engine equiv-engine early-engine early-demapper reset-xcheck random-start scan-shift-engine own-sim-faults loop-proof loop-proof-fault

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# the model check must fail on a record saturated below the clip
model-check-fault:
	@mkdir -p build/model/fault
	sed -f tests/cases/model_narrow_record.sed model/demapper_model_pkg.sv > build/model/fault/demapper_model_pkg.sv
	! cmp -s build/model/fault/demapper_model_pkg.sv model/demapper_model_pkg.sv
	verilator --binary --timing -j 4 -Wno-fatal --top-module model_check_tb -Mdir build/model/fault/obj \
		build/model/fault/demapper_model_pkg.sv model/model_check_tb.sv > build/model/fault/build.log 2>&1
	! build/model/fault/obj/Vmodel_check_tb > build/model/fault/run.log 2>&1
	grep -qE "record LLRs|saturated fields" build/model/fault/run.log
	@echo "model check failed on the narrow record, as it must"

# every level of both revisions from a clean checkout to GDS, then the whole
# sign-off runs, each engine before its top since the top's levels check reads
# the engine's verdict, and the project's own checks. SIGNOFF_FLAGS takes
# --record (and --release for a release run).
# The sign-off runs keep going past a failed run and leave their verdict in
# SIGNOFF_STATUS, and only the own checks' line names $(MAKE), so that
# make -n signoff runs nothing.
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS := build/signoff.status
OWN_CHECKS := flat-timing check-targets own-targets-faults scan-shift-engine scan-shift-demapper scan-flush scan-flush-fault reset-xcheck \
	random-start own-sim-faults loop-proof loop-proof-fault loop-paths model-check-eco model-check-eco-fault \
	eco-targets eco-targets-fault handoff handoff-check

.PHONY: signoff
signoff: engine gds-demapper eco-engine eco-demapper
	status=0; \
	signoff run signoff/engine.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/demapper.toml -j 10 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/engine_eco.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/demapper_eco.toml -j 10 $(SIGNOFF_FLAGS) || status=1; \
	echo $$status > $(SIGNOFF_STATUS)
	$(MAKE) -k $(OWN_CHECKS)
	@test "$$(cat $(SIGNOFF_STATUS))" = 0 || { echo "signoff: a sign-off run failed"; exit 1; }
