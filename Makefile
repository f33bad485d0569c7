# Daisywheel-SDM build. Every result is rebuilt from committed files; build/
# holds nothing that can't be made again.

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include checks.mk
include eco.mk
include tools/spares.mk
include flow/spares.mk
include flow/eco.mk
include targets.mk
include flow/handoff.mk
include tools/simulation.mk
include power.mk
include power_reading.mk
include idle_proof.mk
include idle_bench.mk
include tools/lint.mk
include derivative.mk

.PHONY: all ci model-check bench function early-engine early-demapper folder-lock-fault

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

$(ENGINE_DIR)/check_placed.log: $(ENGINE_DIR)/4_place.odb scripts/check_placed.tcl $(ENGINE_CONSTRAINTS)
	CHECK_LEVEL=engine CHECK_GRADE=$(GRADE) CHECK_DEF=$(ENGINE_DIR)/4_place.def $(call own_check,scripts/check_placed.tcl,$@.new)
	mv $@.new $@

$(ENGINE_DIR)/check_floorplan.log: $(ENGINE_DIR)/5_groute.odb scripts/check_floorplan.tcl
	CHECK_LEVEL=engine CHECK_DEF=$(ENGINE_DIR)/4_place.def CHECK_GUIDE=$(ENGINE_DIR)/5_groute.guide \
		$(call own_check,scripts/check_floorplan.tcl,$@.new)
	mv $@.new $@

# each own check must fail on the faults of tests/cases; the floorplan check
# also on the placed engine crowded to between its bound and 56% by four 32x46
# register files (0.6 points of the core each), and the window check of that
# case on a window that ends below the crowded engine
$(ENGINE_DIR)/check_faults.log: $(ENGINE_DIR)/4_place.odb scripts/check_placed.tcl scripts/check_floorplan.tcl tests/cases/bad_floorplan.tcl tests/cases/bad_engine.sdc \
		tests/cases/target_faults.py tests/cases/utilization_window.py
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
	python3 tests/cases/target_faults.py crowd $(ENGINE_DIR)/4_place.def $(ENGINE_DIR)/crowded.def fakeregfile_32x46 4
	! CHECK_LEVEL=engine CHECK_DEF=$(ENGINE_DIR)/crowded.def \
		openroad -exit -no_splash scripts/check_floorplan.tcl > $(ENGINE_DIR)/crowded_check.log 2>&1
	grep -m1 "^FAIL utilization " $(ENGINE_DIR)/crowded_check.log
	python3 tests/cases/utilization_window.py $(ENGINE_DIR)/crowded_check.log utilization 56.0
	! python3 tests/cases/utilization_window.py $(ENGINE_DIR)/crowded_check.log utilization 54.5 > $(ENGINE_DIR)/crowded_window.log
	grep -q "^WINDOW FAIL crowded engine at .*, outside 54.5% to 54.5%" $(ENGINE_DIR)/crowded_window.log
	echo "both checks failed on their faults" > $@

.PHONY: check-engine early-engine early-demapper function

check-engine: $(ENGINE_DIR)/check_placed.log $(ENGINE_DIR)/check_floorplan.log $(ENGINE_DIR)/check_faults.log

early-engine: $(ENGINE_DIR)/4_place.odb
	signoff run signoff/engine$(GRADE_SUFFIX).toml --early $(ENGINE_DIR)/4_place.def --out build/ci/early-engine$(GRADE_SUFFIX)

early-demapper: $(DEMAPPER_DIR)/synth/demapper.v
	signoff run signoff/demapper$(GRADE_SUFFIX).toml --early $(DEMAPPER_DIR)/synth/demapper.v --out build/ci/early-demapper$(GRADE_SUFFIX)

# 1 GHz grade
# NAME-1g makes the target NAME of the 1 GHz grade, in build/1g.
%-1g:
	$(MAKE) GRADE=1g $*

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function:
	signoff run signoff/demapper.toml --only $(FUNCTION_CHECKS) -j 8 --out build/ci/function-demapper
	signoff run signoff/engine.toml --only lock,design,bench -j 8 --out build/ci/function-engine

# what CI runs on every landing
CI_STEPS := tools-present model-check model-check-fault model-check-eco model-check-eco-fault function place-engine groute-engine check-engine equiv-engine early-engine early-demapper reset-xcheck random-start scan-shift-engine own-sim-faults loop-proof loop-proof-fault \
	check-engine-1g early-engine-1g spare-mix-check-1g spare-mix-fault-1g loop-proof-1g equiv-idle-1g \
	idle-bench idle-bench-fault idle-intent-fault idle-table-intent-fault folder-lock-fault \
	sources-8ch-check sources-8ch-fault lint-8ch lint-8ch-fault bench-8ch engine-1g place-demapper-8ch

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# the folder lock of the fault cases: a second run must be refused while a
# live process holds the folder, and a lock left by an ended run is taken over
folder-lock-fault:
	rm -rf build/ci/folder_lock && mkdir -p build/ci/folder_lock
	sleep 600 & holder=$$!; \
	scripts/folder_lock.sh take build/ci/folder_lock/faults $$holder || { kill $$holder; exit 1; }; \
	scripts/folder_lock.sh take build/ci/folder_lock/faults $$$$ > build/ci/folder_lock/busy.log; status=$$?; \
	kill $$holder; wait $$holder; test $$status -eq 1
	grep -qx "FOLDER BUSY build/ci/folder_lock/faults: held by process [0-9]*; run one at a time" build/ci/folder_lock/busy.log
	scripts/folder_lock.sh take build/ci/folder_lock/faults $$$$ > build/ci/folder_lock/stale.log
	grep -q "has ended, taking its stale lock" build/ci/folder_lock/stale.log
	@echo "folder-lock-fault: a held folder was refused and a stale lock taken over, as they must"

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

# every level of both revisions of both grades and the eight-channel
# derivative's tops from a clean checkout to GDS, then the whole sign-off
# runs, each engine before its tops since a top's levels check reads the
# engine's verdict, and the project's own checks.
# SIGNOFF_FLAGS takes --record (and --release for a release run).
# The sign-off runs keep going past a failed run and leave their verdict in
# SIGNOFF_STATUS, and only the own checks' line names $(MAKE), so that
# make -n signoff runs nothing.
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS := build/signoff.status
LAYOUTS := engine gds-demapper eco-engine eco-demapper
# the eight-channel derivative's tops, laid out around the 1 GHz engines of
# this build, and its source copies: no layout reads the ECO revision's copy,
# but its sign-off run does
LAYOUTS_8CH := gds-demapper-8ch eco-demapper-8ch sources-8ch
SIGNOFF_CONFIGS := engine demapper engine_eco demapper_eco engine_1g demapper_1g engine_1g_eco demapper_1g_eco \
	demapper_8ch demapper_8ch_eco
OWN_CHECKS := frozen-layouts frozen-layouts-fault flat-timing check-targets own-targets-faults scan-shift-engine scan-shift-demapper \
	scan-flush scan-flush-fault reset-xcheck random-start own-sim-faults loop-proof loop-proof-fault loop-paths \
	model-check-eco model-check-eco-fault eco-targets eco-targets-fault handoff handoff-check power-breakdown \
	own-targets-busy-fault own-targets-crowded
# checks of the 1 GHz grade's own layouts
OWN_CHECKS_1G := flat-timing check-targets own-targets-faults scan-shift-engine scan-shift-demapper scan-flush scan-flush-fault \
	loop-paths eco-targets eco-targets-fault handoff handoff-check spare-mix-check spare-mix-fault spare-cone-proof spare-clearance-fault \
	spare-cone-proof-fault power-breakdown power-breakdown-fault loop-proof loop-proof-fault equiv-idle equiv-idle-fault \
	idle-bench-netlist own-targets-busy-fault own-targets-crowded
# the bursty side-by-side bench of the 1 GHz idle gating against release 1.3's RTL
IDLE_BENCHES := idle-bench idle-bench-long idle-bench-fault idle-intent-fault idle-table-intent-fault
# checks of the eight-channel derivative
OWN_CHECKS_8CH := sources-8ch-check sources-8ch-fault lint-8ch lint-8ch-fault flat-timing-8ch check-targets-8ch \
	own-targets-faults-8ch scan-flush-8ch scan-flush-fault-8ch handoff-8ch handoff-check-8ch eco-targets-8ch \
	eco-targets-fault-8ch power-reading-8ch

.PHONY: signoff
signoff: $(LAYOUTS) $(LAYOUTS:%=%-1g) $(LAYOUTS_8CH)
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		jobs=12; \
		signoff run signoff/$$config.toml -j $$jobs $(SIGNOFF_FLAGS) || status=1; \
	done; \
	echo $$status > $(SIGNOFF_STATUS)
	$(MAKE) -k $(OWN_CHECKS) $(OWN_CHECKS_1G:%=%-1g) $(IDLE_BENCHES) $(OWN_CHECKS_8CH)
	@test "$$(cat $(SIGNOFF_STATUS))" = 0 || { echo "signoff: a sign-off run failed"; exit 1; }

# The 900 MHz revisions are frozen at release 1.0.1, so their routed DEFs and
# GDS must come out of this build as they were released.
FROZEN_REFERENCE := runs/frozen_layouts.tsv
FROZEN_FAULTS := build/frozen/faults

# the routed layouts of both grades against those of another build of them
# (GDS with the date fields zeroed); the fault case moves one cell in a copy
COMPARE_BUILD ?=
.PHONY: layouts-compare layouts-compare-fault
layouts-compare:
	@test -n "$(COMPARE_BUILD)" || { echo "layouts-compare: set COMPARE_BUILD to another build folder"; exit 1; }
	python3 scripts/frozen_layouts.py compare --build build --other $(COMPARE_BUILD)

layouts-compare-fault: tests/cases/frozen_moved_cell.awk tests/cases/frozen_restamped.py
	rm -rf build/compare_fault && mkdir -p build/compare_fault
	python3 scripts/frozen_layouts.py link --build build --to build/compare_fault/moved_cell
	rm build/compare_fault/moved_cell/1g/engine/final/engine.def
	awk -f tests/cases/frozen_moved_cell.awk build/1g/engine/final/engine.def > build/compare_fault/moved_cell/1g/engine/final/engine.def
	! python3 scripts/frozen_layouts.py compare --build build/compare_fault/moved_cell --other build > build/compare_fault/moved_cell.log
	grep -q "^FAIL  1g/engine/final/engine.def: differs" build/compare_fault/moved_cell.log
	grep -q "^COMPARE FAIL 1 of 18" build/compare_fault/moved_cell.log
	python3 scripts/frozen_layouts.py link --build build --to build/compare_fault/restamped
	rm build/compare_fault/restamped/1g/engine/final/engine.gds
	python3 tests/cases/frozen_restamped.py build/1g/engine/final/engine.gds build/compare_fault/restamped/1g/engine/final/engine.gds
	python3 scripts/frozen_layouts.py compare --build build/compare_fault/restamped --other build > build/compare_fault/restamped.log
	@echo "layouts-compare-fault: the comparison failed on the moved cell and passed the restamped GDS, as it must"

.PHONY: frozen-layouts frozen-layouts-fault
frozen-layouts:
	python3 scripts/frozen_layouts.py check --build build --reference $(FROZEN_REFERENCE)

# A copy of the layouts with one engine cell moved in the DEF, and one with a
# shape of the engine GDS shifted, must fail. One whose GDS differs only in
# its date fields must pass, since those are all that the check leaves out.
frozen-layouts-fault: tests/cases/frozen_moved_cell.awk tests/cases/frozen_gds_shift.py tests/cases/frozen_restamped.py
	rm -rf $(FROZEN_FAULTS) && mkdir -p $(FROZEN_FAULTS)
	python3 scripts/frozen_layouts.py copy --build build --to $(FROZEN_FAULTS)/moved_cell
	awk -f tests/cases/frozen_moved_cell.awk build/engine/final/engine.def > $(FROZEN_FAULTS)/moved_cell/engine/final/engine.def
	! python3 scripts/frozen_layouts.py check --build $(FROZEN_FAULTS)/moved_cell --reference $(FROZEN_REFERENCE) > $(FROZEN_FAULTS)/moved_cell.log
	grep -q "^FAIL  engine/final/engine.def: digest" $(FROZEN_FAULTS)/moved_cell.log
	grep -q "^FROZEN FAIL 1 of 9" $(FROZEN_FAULTS)/moved_cell.log
	python3 scripts/frozen_layouts.py copy --build build --to $(FROZEN_FAULTS)/gds_shift
	python3 tests/cases/frozen_gds_shift.py build/engine/final/engine.gds $(FROZEN_FAULTS)/gds_shift/engine/final/engine.gds
	! python3 scripts/frozen_layouts.py check --build $(FROZEN_FAULTS)/gds_shift --reference $(FROZEN_REFERENCE) > $(FROZEN_FAULTS)/gds_shift.log
	grep -q "^FAIL  engine/final/engine.gds: digest" $(FROZEN_FAULTS)/gds_shift.log
	grep -q "^FROZEN FAIL 1 of 9" $(FROZEN_FAULTS)/gds_shift.log
	python3 scripts/frozen_layouts.py copy --build build --to $(FROZEN_FAULTS)/restamped
	python3 tests/cases/frozen_restamped.py build/engine/final/engine.gds $(FROZEN_FAULTS)/restamped/engine/final/engine.gds
	! cmp -s build/engine/final/engine.gds $(FROZEN_FAULTS)/restamped/engine/final/engine.gds
	python3 scripts/frozen_layouts.py check --build $(FROZEN_FAULTS)/restamped --reference $(FROZEN_REFERENCE) > $(FROZEN_FAULTS)/restamped.log
	@echo "frozen-layouts-fault: the check failed on the moved cell and on the shifted shape, as it must"
