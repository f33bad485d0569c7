ifndef ENGINE_DIR
$(error targets.mk must be included after flow/flow.mk)
endif

FLAT_DIR ?= $(FLOW_BUILD)/flat
FLAT_TIMEOUT ?= 1800
FLAT_SESSIONS := func.slow func.fast shift.slow shift.fast

.PHONY: flat-timing check-targets own-targets-faults own-targets-busy-fault own-targets-crowded

# top parasitics
# The top flow writes no SPEF, so the routed DEF is extracted here, with the
# engine's abstract that the top was laid out against.
FLAT_TOP_DEF ?= $(DEMAPPER_DIR)/final/demapper.def
FLAT_TOP_NETLIST ?= $(firstword $(wildcard $(DEMAPPER_DIR)/final/demapper.v) $(DEMAPPER_DIR)/7_route.v)
FLAT_TOP_SPEF ?= $(FLAT_DIR)/demapper.spef
FLAT_ENGINE_LEF ?= $(ENGINE_VIEWS)/engine.lef
FLAT_ENGINE_NETLIST ?= $(ENGINE_DIR)/final/engine.v
FLAT_ENGINE_SPEF ?= $(ENGINE_DIR)/final/engine.spef

# The abstract is no prerequisite, so that this rule never starts the engine's flow.
$(FLAT_DIR)/demapper.spef: $(FLAT_TOP_DEF) scripts/top_parasitics.tcl
	@mkdir -p $(@D)
	@test -f $(FLAT_ENGINE_LEF) || { echo "FLAT FAIL missing file $(FLAT_ENGINE_LEF)"; exit 1; }
	FLAT_TOP_DEF=$(FLAT_TOP_DEF) FLAT_ENGINE_LEF=$(FLAT_ENGINE_LEF) FLAT_TOP_SPEF=$@.new \
		openroad -exit -no_splash scripts/top_parasitics.tcl > $@.log 2>&1
	@if grep -q "ODB-0395" $@.log; then \
		echo "FLAT FAIL $$(grep -c ODB-0395 $@.log) top nets do not reach their engine pins in $(FLAT_ENGINE_LEF)"; exit 1; fi
	@mv $@.new $@

# flat timing, one mode and corner a session
# $(call flat_session,SESSION,LOG,SDC,TOP_SPEF,ENGINE_SPEF)
flat_session = MODE=$(basename $(1)) SIGNOFF_ROLE=$(subst .,,$(suffix $(1))) FLAT_OUT=$(dir $(2)) FLAT_SDC=$(3) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(4) \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(5) \
	timeout $(FLAT_TIMEOUT) sta -no_splash -exit scripts/flat_timing.tcl > $(2) 2>&1

$(FLAT_DIR)/timing.%.log: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF) \
		scripts/flat_timing.tcl $(DEMAPPER_SDC)
	@mkdir -p $(@D)
	$(call flat_session,$*,$@.new,$(DEMAPPER_CONSTRAINTS),$(FLAT_TOP_SPEF),$(FLAT_ENGINE_SPEF)) || \
		{ grep -E "^FLAT|WNS|boundary|^  [a-z]|^Error" $@.new; exit 1; }
	@grep -E "^FLAT|WNS|boundary|^  [a-z]" $@.new
	@mv $@.new $@

flat-timing: $(FLAT_SESSIONS:%=$(FLAT_DIR)/timing.%.log)

# targets that sign-off does not measure
# Port-register arrivals come from the flat sessions of the functional mode.
# The skew across the levels is budgeted at 15% of the top's share of an
# engine port path (the specification, Timing targets and budgets): 100 ps of
# 667 ps at 900 MHz and 90 ps of 600 ps at 1 GHz. The IR drops come from the
# whole sign-off runs of the grade's base configurations.
SIGNOFF_REPORTS := build/signoff
PORT_SKEW_MAX := $(if $(GRADE),90,100)
# The engine of either grade must read 54% from the routed DEF, below 54.5%
# (scripts/check_targets.py); the 1 GHz grade's base levels carry spare cells
# and count them (the Daisywheel-SDM architecture, Spare cells and a
# metal-only ECO).
SPARE_MIX ?= flow/1g/spare_mix.tsv
SPARE_TARGETS := $(if $(filter 1g,$(GRADE)), --spares $(SPARE_MIX))
# The 1 GHz grade's logic power and setup at SS are held to release 1.3's
# targets (the Daisywheel-SDM architecture, Power at 1 GHz), and its own
# reading at idle and full load to release 1.4's (Idle power at 1 GHz).
POWER_TARGETS = $(if $(filter 1g,$(GRADE)), --power --reading $(or $(6),$(READING_DIR)) --window $(or $(7),$(WINDOW_LOGS)))
WINDOW_LOGS = $(foreach corner,slow fast,$(HANDOFF_DIR)/base/work/check_demapper_func_$(corner).log)
TARGETS_CHECK = python3 scripts/check_targets.py --platform $(PLATFORM_DIR) \
	--engine-def $(or $(5),$(ENGINE_DIR)/final/engine.def) --engine-netlist $(1) \
	--top-def $(2) --top-netlist $(FLAT_TOP_NETLIST) --signoff $(3) --flat $(or $(4),$(FLAT_DIR)) \
	--configurations engine$(GRADE_SUFFIX) demapper$(GRADE_SUFFIX) --skew-max $(PORT_SKEW_MAX)$(SPARE_TARGETS)$(POWER_TARGETS)

check-targets:
	@mkdir -p $(FLAT_DIR)
	$(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS)) > $(FLAT_DIR)/targets.log 2>&1; \
		status=$$?; cat $(FLAT_DIR)/targets.log; exit $$status

# each check must fail on its bad input in tests/cases, for the reason named
TARGET_FAULTS = $(FLAT_DIR)/faults

own-targets-faults: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF) $(FLAT_TOP_DEF) \
		scripts/flat_timing.tcl scripts/check_targets.py tests/cases/target_faults.py tests/cases/flat_short_period.sed \
		$(if $(filter 1g,$(GRADE)),scripts/spares.py $(SPARE_MIX))
	scripts/folder_lock.sh take $(TARGET_FAULTS) $$PPID
	@mkdir -p $(TARGET_FAULTS)/missing_spef $(TARGET_FAULTS)/unannotated $(TARGET_FAULTS)/short_period
	! $(call flat_session,func.slow,$(TARGET_FAULTS)/missing_spef/timing.log,$(DEMAPPER_CONSTRAINTS),$(FLAT_TOP_SPEF),$(TARGET_FAULTS)/engine.spef)
	grep -m1 "FLAT FAIL missing file $(TARGET_FAULTS)/engine.spef" $(TARGET_FAULTS)/missing_spef/timing.log
	python3 tests/cases/target_faults.py unannotated $(FLAT_TOP_SPEF) $(TARGET_FAULTS)/unannotated.spef 5
	! $(call flat_session,func.fast,$(TARGET_FAULTS)/unannotated/timing.log,$(DEMAPPER_CONSTRAINTS),$(TARGET_FAULTS)/unannotated.spef,$(FLAT_ENGINE_SPEF))
	grep -m1 "FLAT FAIL [1-9][0-9]* nets without full parasitics" $(TARGET_FAULTS)/unannotated/timing.log
	sed -f tests/cases/flat_short_period.sed $(DEMAPPER_CONSTRAINTS) > $(TARGET_FAULTS)/short_period.sdc
	! cmp -s $(TARGET_FAULTS)/short_period.sdc $(DEMAPPER_CONSTRAINTS)
	! $(call flat_session,func.slow,$(TARGET_FAULTS)/short_period/timing.log,$(TARGET_FAULTS)/short_period.sdc,$(FLAT_TOP_SPEF),$(FLAT_ENGINE_SPEF))
	grep -m1 "FLAT FAIL setup slack -" $(TARGET_FAULTS)/short_period/timing.log
	python3 tests/cases/target_faults.py move $(FLAT_TOP_DEF) $(TARGET_FAULTS)/wide_channel.def u_engine_1 12 \
		$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(ENGINE_DIR)/final/engine.def)
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(TARGET_FAULTS)/wide_channel.def,$(SIGNOFF_REPORTS)) > $(TARGET_FAULTS)/wide_channel.log 2>&1
	grep -m1 "^FAIL  channel u_engine_0 to u_engine_1 *12.00 um" $(TARGET_FAULTS)/wide_channel.log
	python3 tests/cases/target_faults.py slvt $(FLAT_ENGINE_NETLIST) $(TARGET_FAULTS)/slvt_heavy.v 0.5
	! $(call TARGETS_CHECK,$(TARGET_FAULTS)/slvt_heavy.v,$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS)) > $(TARGET_FAULTS)/slvt_heavy.log 2>&1
	grep -m1 "^FAIL  SLVT share, engine " $(TARGET_FAULTS)/slvt_heavy.log
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(TARGET_FAULTS)/no_signoff) > $(TARGET_FAULTS)/no_report.log 2>&1
	grep -m1 "no sign-off report $(TARGET_FAULTS)/no_signoff/engine$(GRADE_SUFFIX)/report.json" $(TARGET_FAULTS)/no_report.log
	python3 tests/cases/target_faults.py drop $(SIGNOFF_REPORTS) $(TARGET_FAULTS)/high_drop demapper VSS 3.2 $(GRADE_SUFFIX)
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(TARGET_FAULTS)/high_drop) > $(TARGET_FAULTS)/high_drop.log 2>&1
	grep -m1 "^FAIL  IR drop, VSS, engine and top .* = 3.20%" $(TARGET_FAULTS)/high_drop.log
	python3 tests/cases/target_faults.py late $(FLAT_DIR) $(TARGET_FAULTS)/late_engine u_engine_2 120
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS),$(TARGET_FAULTS)/late_engine) > $(TARGET_FAULTS)/late_engine.log 2>&1
	grep -m1 "^FAIL  clock arrival at port registers, func.slow" $(TARGET_FAULTS)/late_engine.log
ifeq ($(GRADE),1g)
	python3 tests/cases/target_faults.py short $(ENGINE_DIR)/final/engine.def $(TARGET_FAULTS)/short_cluster.def $(SPARE_MIX) lane1
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS),,$(TARGET_FAULTS)/short_cluster.def) > $(TARGET_FAULTS)/short_cluster.log 2>&1
	grep -m1 "^FAIL  spares, lane1 cluster .* short: " $(TARGET_FAULTS)/short_cluster.log
	python3 tests/cases/target_faults.py untie $(ENGINE_DIR)/final/engine.def $(TARGET_FAULTS)/untied_spare.def lane2
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS),,$(TARGET_FAULTS)/untied_spare.def) > $(TARGET_FAULTS)/untied_spare.log 2>&1
	grep -m1 "^FAIL  spares tied, engine .* 1 not on their own cluster's tie cells" $(TARGET_FAULTS)/untied_spare.log
	python3 tests/cases/target_faults.py power $(SIGNOFF_REPORTS) $(TARGET_FAULTS)/hot_top demapper 20.0 $(GRADE_SUFFIX)
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(TARGET_FAULTS)/hot_top) > $(TARGET_FAULTS)/hot_top.log 2>&1
	grep -m1 "^FAIL  logic power, demapper " $(TARGET_FAULTS)/hot_top.log
	grep -m1 "^FAIL  sign-off logic power, demapper .* (release 1.3)" $(TARGET_FAULTS)/hot_top.log
	python3 tests/cases/target_faults.py reading $(READING_DIR) $(TARGET_FAULTS)/idle_engine idle engine 6.0
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS),,,$(TARGET_FAULTS)/idle_engine) > $(TARGET_FAULTS)/idle_engine.log 2>&1
	grep -m1 "^FAIL  idle logic power, engine " $(TARGET_FAULTS)/idle_engine.log
	grep -m1 "^FAIL  idle logic power, block " $(TARGET_FAULTS)/idle_engine.log
	python3 tests/cases/target_faults.py reading $(READING_DIR) $(TARGET_FAULTS)/idle_top idle demapper 25.0
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS),,,$(TARGET_FAULTS)/idle_top) > $(TARGET_FAULTS)/idle_top.log 2>&1
	grep -m1 "^FAIL  idle logic power, block " $(TARGET_FAULTS)/idle_top.log
	python3 tests/cases/target_faults.py reading $(READING_DIR) $(TARGET_FAULTS)/full_engine stream engine 5.0
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS),,,$(TARGET_FAULTS)/full_engine) > $(TARGET_FAULTS)/full_engine.log 2>&1
	grep -m1 "^FAIL  full-load logic power, engine " $(TARGET_FAULTS)/full_engine.log
	python3 tests/cases/target_faults.py reading $(READING_DIR) $(TARGET_FAULTS)/full_top stream demapper 5.0
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS),,,$(TARGET_FAULTS)/full_top) > $(TARGET_FAULTS)/full_top.log 2>&1
	grep -m1 "^FAIL  full-load logic power, demapper " $(TARGET_FAULTS)/full_top.log
	python3 tests/cases/target_faults.py reading $(READING_DIR) $(TARGET_FAULTS)/no_idle idle engine -1
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS),,,$(TARGET_FAULTS)/no_idle) > $(TARGET_FAULTS)/no_idle.log 2>&1
	grep -m1 "^FAIL  idle logic power, engine  *not measured" $(TARGET_FAULTS)/no_idle.log
	sed -f tests/cases/window_narrow.sed $(HANDOFF_DIR)/base/work/check_demapper_func_slow.log > $(TARGET_FAULTS)/window_narrow.log
	! cmp -s $(TARGET_FAULTS)/window_narrow.log $(HANDOFF_DIR)/base/work/check_demapper_func_slow.log
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS),,,,$(TARGET_FAULTS)/window_narrow.log) > $(TARGET_FAULTS)/window.log 2>&1
	grep -m1 "^FAIL  ctrl_clk late, window_narrow.log  *2.0 ps allowed" $(TARGET_FAULTS)/window.log
endif
	scripts/folder_lock.sh release $(TARGET_FAULTS) $$PPID
	@echo "own-targets-faults: each check failed on its bad input"

# The utilization check must fail on an engine crowded to between its bound
# and 56%, one 32x46 register file (102 um2, 0.6 points of the core) over the
# routed engine. It reads layouts only, so it stands apart from the cases
# above, which need the sign-off reports.
CROWDED_DIR = $(FLAT_DIR)/crowded

own-targets-crowded: $(ENGINE_DIR)/final/engine.def $(FLAT_ENGINE_NETLIST) $(FLAT_TOP_DEF) $(FLAT_TOP_NETLIST) \
		scripts/check_targets.py tests/cases/target_faults.py tests/cases/utilization_window.py
	rm -rf $(CROWDED_DIR) && mkdir -p $(CROWDED_DIR)
	python3 tests/cases/target_faults.py crowd $(ENGINE_DIR)/final/engine.def $(CROWDED_DIR)/crowded.def fakeregfile_32x46 1
	! $(call TARGETS_CHECK,$(FLAT_ENGINE_NETLIST),$(FLAT_TOP_DEF),$(SIGNOFF_REPORTS),,$(CROWDED_DIR)/crowded.def) > $(CROWDED_DIR)/crowded.log 2>&1
	grep -m1 "^FAIL  engine utilization (cells and macros / core) " $(CROWDED_DIR)/crowded.log
	python3 tests/cases/utilization_window.py $(CROWDED_DIR)/crowded.log "engine utilization" 56.0
	@echo "own-targets-crowded: the utilization check failed on the crowded engine"

# The fault cases' logs are written with '>' into one folder, so two runs at
# once in one build truncate each other's logs, and a grep can then miss a
# line that the log holds afterwards. The target therefore holds its folder
# for the run (scripts/folder_lock.sh) and refuses while another run holds it.
# Its own fault case: with the folder held by a live process, the target
# must stop at its first line and run no timing session.
own-targets-busy-fault:
	@mkdir -p $(TARGET_FAULTS)
	rm -rf $(TARGET_FAULTS).busy && mkdir -p $(TARGET_FAULTS).busy
	sleep 600 & holder=$$!; \
	scripts/folder_lock.sh take $(TARGET_FAULTS) $$holder || { kill $$holder; exit 1; }; \
	$(MAKE) --no-print-directory own-targets-faults > $(TARGET_FAULTS).busy/run.log 2>&1; status=$$?; \
	scripts/folder_lock.sh release $(TARGET_FAULTS) $$holder; kill $$holder; \
	test $$status -ne 0
	grep -m1 "^FOLDER BUSY $(TARGET_FAULTS): held by process [0-9]*; run one at a time$$" $(TARGET_FAULTS).busy/run.log
	! grep -q "sta -no_splash" $(TARGET_FAULTS).busy/run.log
	@echo "own-targets-busy-fault: the fault cases refused a folder that another run held, as they must"

# worst setup paths into the recursion loops at SS, base and ECO revisions
LOOP_PATHS_DIR ?= $(FLOW_BUILD)/loop
loop_paths = LOOP_LAYOUT=$(1) LOOP_SDC=$(ENGINE_CONSTRAINTS) LOOP_REPORT=$(2).new openroad -exit -no_splash scripts/loop_paths.tcl > $(2).log 2>&1 && \
	mv $(2).new $(2) && grep "^loop" $(2).log

$(LOOP_PATHS_DIR)/base.txt: $(ENGINE_DIR)/final/engine.odb scripts/loop_paths.tcl
	@mkdir -p $(@D)
	$(call loop_paths,$(ENGINE_DIR),$@)

$(LOOP_PATHS_DIR)/eco.txt: $(ECO_ENGINE_DIR)/final/engine.odb scripts/loop_paths.tcl
	@mkdir -p $(@D)
	$(call loop_paths,$(ECO_ENGINE_DIR),$@)

.PHONY: loop-paths
loop-paths: $(LOOP_PATHS_DIR)/base.txt $(LOOP_PATHS_DIR)/eco.txt

# worst setup and hold path of each class of path, at placement and routed
CLASS_DIR ?= $(FLOW_BUILD)/classes
class_paths = CLASS_LEVEL=$(1) CLASS_LAYOUT=$(2) CLASS_SDC=$(3) CLASS_REPORT=$(CLASS_DIR)/$(4) ENGINE_VIEWS=$(ENGINE_VIEWS) \
	$(call lay_out,scripts/class_paths.tcl,$(CLASS_DIR),$(2),$(CLASS_DIR)/$(4).log) && grep -hE "^(max|min) " $(CLASS_DIR)/$(4).log

.PHONY: class-paths
class-paths: $(ENGINE_DIR)/4_place.odb $(ENGINE_DIR)/final/engine.odb $(DEMAPPER_DIR)/4_place.odb $(DEMAPPER_DIR)/7_route.odb scripts/class_paths.tcl
	@mkdir -p $(CLASS_DIR)
	$(call class_paths,engine,$(ENGINE_DIR)/4_place.odb,$(ENGINE_CONSTRAINTS),engine_place)
	$(call class_paths,engine,$(ENGINE_DIR)/final/engine.odb,$(ENGINE_CONSTRAINTS),engine_final)
	$(call class_paths,demapper,$(DEMAPPER_DIR)/4_place.odb,$(DEMAPPER_CONSTRAINTS),demapper_place)
	$(call class_paths,demapper,$(DEMAPPER_DIR)/7_route.odb,$(DEMAPPER_CONSTRAINTS),demapper_route)
