ifndef FLUSH_MODELS
$(error power_reading.mk must be included after checks.mk)
endif

# Own power reading of the final layouts of both grades. READING_BUILD holds the
# layouts and sign-off runs that are read, READING_DIR what this writes.
READING_BUILD ?= build
READING_DIR ?= $(READING_BUILD)/power_reading
READING_SEED ?= 1
READING_TOLERANCE ?= 0.02
READING_GRADES := 1g 900m
READING_LEVELS := engine demapper
READING_LOADS := workload stream half idle shift

reading_root_1g := $(READING_BUILD)/1g
reading_root_900m := $(READING_BUILD)
reading_suffix_1g := _1g
reading_suffix_900m :=
reading_period_1g := 1.0
reading_period_900m := 1.111

# The eight-channel derivative (8ch) reads its own top around the 1 GHz
# engine, with the 1 GHz constraints and its own bench copy, and only its top
# has a sign-off run to agree with.
reading_root_8ch := $(READING_BUILD)/8ch
reading_suffix_8ch := _8ch
reading_period_8ch := 1.0
reading_engine_root_1g := $(reading_root_1g)
reading_engine_root_900m := $(reading_root_900m)
reading_engine_root_8ch := $(READING_BUILD)/1g
reading_sdc_suffix_1g := _1g
reading_sdc_suffix_900m :=
reading_sdc_suffix_8ch := _1g
reading_lanes_8ch := +lanes=6
reading_tb_8ch := model/demapper_model_pkg.sv build/8ch/src/base/tb/demapper_tb.sv

# stimulus: run, top, arguments, first picosecond of the window
# The workload run is read whole, as sign-off reads it. The own bench loads its
# table in the first 8,000 cycles, and shifts 3,000 cycles to fill every chain
# with random data before its window.
READING_BENCH_TB := model/demapper_model_pkg.sv tb/demapper_tb.sv
READING_BENCH_OWN := tests/cases/power_bench.sv
reading_top_workload := demapper_tb
reading_top_stream := power_bench
reading_top_half := power_bench
reading_top_idle := power_bench
reading_top_shift := power_bench
reading_bench_workload = $(or $(reading_tb_$(1)),$(READING_BENCH_TB))
reading_bench_stream = $(READING_BENCH_OWN)
reading_bench_half = $(READING_BENCH_OWN)
reading_bench_idle = $(READING_BENCH_OWN)
reading_bench_shift = $(READING_BENCH_OWN)
reading_arguments_workload = +test=workload +period_ns=$(1)
reading_arguments_stream = +load=stream +period_ns=$(1)
reading_arguments_half = +load=half +period_ns=$(1)
reading_arguments_idle = +load=idle +period_ns=$(1)
reading_arguments_shift = +load=shift +period_ns=10 +setup_cycles=3000 +window_cycles=2000
reading_from_workload = 0
reading_from_stream = $(shell python3 -c 'print(round(8000 * $(1) * 1000))')
reading_from_half = $(reading_from_stream)
reading_from_idle = $(reading_from_stream)
reading_from_shift = 30000000
reading_pass_workload = grep BENCH $(1) | tail -1 | grep -qx "BENCH PASS"
reading_pass_stream = grep -q "^POWER BENCH PASS" $(1)
reading_pass_half = $(reading_pass_stream)
reading_pass_idle = $(reading_pass_stream)
reading_pass_shift = $(reading_pass_stream)
reading_mode_workload := func
reading_mode_stream := func
reading_mode_half := func
reading_mode_idle := func
reading_mode_shift := shift
reading_clock_period = $(if $(filter shift,$(2)),10,$(reading_period_$(1)))

# level files: netlist, DEF, SPEF, SAIF scope, timer options
reading_scope_engine = $(reading_top_$(1))/dut/u_engine_0
reading_scope_demapper = $(reading_top_$(1))/dut
reading_netlist_engine = $(reading_engine_root_$(1))/engine/final/engine.v
reading_netlist_demapper = $(reading_root_$(1))/demapper/7_route.v
reading_def_engine = $(reading_engine_root_$(1))/engine/final/engine.def
reading_def_demapper = $(reading_root_$(1))/demapper/final/demapper.def
reading_spef_engine = $(reading_engine_root_$(1))/engine/final/engine.spef
reading_spef_demapper = $(READING_DIR)/$(1)/demapper.spef
reading_views = $(reading_engine_root_$(1))/engine/views
reading_extra_engine =
reading_models_engine =
reading_cone_engine =
reading_cone_demapper = $(READING_DIR)/$(1)/demapper.cone.tsv
reading_models_demapper = $(READING_DIR)/$(1)/models/engine_$(2).lib
reading_extra_demapper = POWER_LEFS=$(call reading_views,$(1))/engine.lef POWER_LIBS=$(READING_DIR)/$(1)/models/engine_$(2).lib

# memories' and partitions' models with clock-launched outputs made
# combinational, which the timer needs to keep their outputs' activity
READING_MACROS := fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128
READING_MACRO_LIBS := $(READING_MACROS:%=$(READING_DIR)/models/%.lib)
$(READING_DIR)/models/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/power_reading.py
	@mkdir -p $(@D)
	python3 scripts/power_reading.py model --lib $< --out $@

# $(call reading_timer,GRADE,LEVEL,SAIF,CORNER,MODE,RESULT,LOG,SPEF,LOAD,INSTANCE_TABLE)
reading_timer = PLATFORM_DIR=$(PLATFORM_DIR) POWER_DEF=$(call reading_def_$(2),$(1)) \
	POWER_SPEF=$(if $(8),$(8),$(call reading_spef_$(2),$(1))) POWER_SDC=constraints/$(2)$(reading_sdc_suffix_$(1)).sdc \
	POWER_MODE=$(5) POWER_CORNER=$(4) POWER_SAIF=$(3) POWER_SCOPE=$(call reading_scope_$(2),$(9)) POWER_RESULT=$(6) \
	POWER_MACRO_LIBS="$(READING_MACRO_LIBS)" $(if $(10),POWER_INSTANCES=$(10)) $(call reading_extra_$(2),$(1),$(4)) openroad -no_splash -no_init -threads 1 -exit scripts/power_reading.tcl > $(7) 2>&1

.PHONY: power-reading power-reading-fault power-locate

# top parasitics, extracted from the final DEF
define reading_grade
$(READING_DIR)/$(1)/demapper.spef: $(call reading_def_demapper,$(1)) scripts/top_parasitics.tcl
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP_DEF=$(call reading_def_demapper,$(1)) \
		FLAT_ENGINE_LEF=$(call reading_views,$(1))/engine.lef FLAT_TOP_SPEF=$$@.new \
		openroad -exit -no_splash scripts/top_parasitics.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	@mv $$@.new $$@

$(READING_DIR)/$(1)/models/engine_%.lib: $(call reading_views,$(1))/engine_%.lib scripts/power_reading.py
	@mkdir -p $$(@D)
	python3 scripts/power_reading.py model --lib $$< --out $$@

# fan-out cones of the top's memories, to locate a difference
$(READING_DIR)/$(1)/demapper.cone.tsv: $(call reading_def_demapper,$(1)) scripts/power_cone.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CONE_DEF=$(call reading_def_demapper,$(1)) CONE_LEFS=$(call reading_views,$(1))/engine.lef \
		CONE_MACROS='*.u_macro' CONE_OUT=$$@.new openroad -no_splash -no_init -threads 1 -exit scripts/power_cone.tcl > $$@.log 2>&1 \
		|| { grep "CONE FAIL" $$@.log; exit 1; }
	@grep -q "CONE DONE" $$@.log
	@mv $$@.new $$@
endef

# one simulation of every netlist of the grade gives the activity of both levels
define reading_load
$(READING_DIR)/$(1)/$(2)/activity.saif: $(call reading_netlist_engine,$(1)) $(call reading_netlist_demapper,$(1)) \
		$(call reading_bench_$(2),$(1)) $(FLUSH_MODELS)
	@mkdir -p $$(@D)
	python3 scripts/power_reading.py files --models $(FLUSH_MODELS) \
		--netlist $(call reading_netlist_demapper,$(1)) --netlist $(call reading_netlist_engine,$(1)) \
		--bench $(call reading_bench_$(2),$(1)) --out $$(@D)
	start=$$$$(date +%s); \
	timeout 3600 $$(call simulate_activity,$$(@D)/files.f,$(reading_top_$(2)),$(READING_SEED),$$@.new,$(reading_top_$(2)).dut,$(call reading_from_$(2),$(reading_period_$(1))),demapper engine) \
		$(call reading_arguments_$(2),$(reading_period_$(1))) $(if $(filter-out workload,$(2)),$(reading_lanes_$(1))) > $$(@D)/simulation.log 2>&1; \
	status=$$$$?; echo "power simulation: $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" >> $$(@D)/simulation.log; \
	test $$$$status = 0 || { grep -E "FAIL|rror" $$(@D)/simulation.log | head -5; exit 1; }
	@$(call reading_pass_$(2),$$(@D)/simulation.log) || { grep -E "FAIL|rror" $$(@D)/simulation.log | head -5; exit 1; }
	@mv $$@.new $$@
endef

# per level: activity of its scope, the timer at the typical corner, the SRAM
# accesses, and at the slow corner the leakage
define reading_level
$(READING_DIR)/$(1)/$(2)/$(3).saif $(READING_DIR)/$(1)/$(2)/$(3).sram.tsv: $(READING_DIR)/$(1)/$(2)/activity.saif scripts/power_reading.py
	python3 scripts/power_reading.py saif --saif $$< --scope $(call reading_scope_$(3),$(2)) \
		--period-ns $(call reading_clock_period,$(1),$(2)) --netlist $(call reading_netlist_$(3),$(1)) \
		--out $(READING_DIR)/$(1)/$(2)/$(3).saif --accesses $(READING_DIR)/$(1)/$(2)/$(3).sram.tsv

$(READING_DIR)/$(1)/$(2)/$(3).typical.tsv: $(READING_DIR)/$(1)/$(2)/$(3).saif $(call reading_spef_$(3),$(1)) \
		$(call reading_def_$(3),$(1)) scripts/power_reading.tcl $(READING_MACRO_LIBS) $(call reading_models_$(3),$(1),typical)
	$$(call reading_timer,$(1),$(3),$$<,typical,$(reading_mode_$(2)),$$@.new,$$@.log,,$(2),$(READING_DIR)/$(1)/$(2)/$(3).instances.tsv) || { grep "POWER FAIL" $$@.log; exit 1; }
	@grep "POWER READ" $$@.log
	@mv $$@.new $$@

$(READING_DIR)/$(1)/$(2)/$(3).json: $(READING_DIR)/$(1)/$(2)/$(3).typical.tsv $(if $(filter workload,$(2)),$(READING_DIR)/$(1)/$(2)/$(3).slow.tsv)
	python3 scripts/power_reading.py summary --typical $$< $(if $(filter workload,$(2)),--slow $(READING_DIR)/$(1)/$(2)/$(3).slow.tsv) \
		--accesses $(READING_DIR)/$(1)/$(2)/$(3).sram.tsv --level $(3) --grade $(1) --load $(2) \
		--build $(abspath $(reading_root_$(1))) --out $$@
endef

define reading_leakage
$(READING_DIR)/$(1)/workload/$(2).slow.tsv: $(READING_DIR)/$(1)/workload/$(2).saif $(call reading_spef_$(2),$(1)) \
		$(call reading_def_$(2),$(1)) scripts/power_reading.tcl $(READING_MACRO_LIBS) $(call reading_models_$(2),$(1),slow)
	$$(call reading_timer,$(1),$(2),$$<,slow,func,$$@.new,$$@.log,,workload) || { grep "POWER FAIL" $$@.log; exit 1; }
	@grep "POWER READ" $$@.log
	@mv $$@.new $$@

$(READING_DIR)/$(1)/$(2).agreement: $(READING_DIR)/$(1)/workload/$(2).json $(READING_BUILD)/signoff/$(2)$(reading_suffix_$(1))/report.json
	python3 scripts/power_reading.py agree --reading $$< --report $(READING_BUILD)/signoff/$(2)$(reading_suffix_$(1))/report.json \
		--tolerance $(READING_TOLERANCE) --out $$@

# the workload's reading against sign-off's, instance by instance
$(READING_DIR)/$(1)/$(2).locate.txt: $(READING_DIR)/$(1)/workload/$(2).typical.tsv \
		$(READING_BUILD)/signoff/$(2)$(reading_suffix_$(1))/power/instances.tsv $(call reading_cone_$(2),$(1))
	python3 scripts/power_reading.py locate --own $(READING_DIR)/$(1)/workload/$(2).instances.tsv \
		--signoff $(READING_BUILD)/signoff/$(2)$(reading_suffix_$(1))/power/instances.tsv \
		$(if $(call reading_cone_$(2),$(1)),--cone $(call reading_cone_$(2),$(1))) \
		--accesses $(READING_DIR)/$(1)/workload/$(2).sram.tsv --out $$@
endef

$(foreach grade,$(READING_GRADES) 8ch,$(eval $(call reading_grade,$(grade))))
$(foreach grade,$(READING_GRADES) 8ch,$(foreach load,$(READING_LOADS),$(eval $(call reading_load,$(grade),$(load)))))
$(foreach grade,$(READING_GRADES) 8ch,$(foreach load,$(READING_LOADS),$(foreach level,$(READING_LEVELS),\
	$(eval $(call reading_level,$(grade),$(load),$(level))))))
$(foreach grade,$(READING_GRADES) 8ch,$(foreach level,$(READING_LEVELS),$(eval $(call reading_leakage,$(grade),$(level)))))

READING_RESULTS := $(foreach grade,$(READING_GRADES),$(foreach load,$(READING_LOADS),$(foreach level,$(READING_LEVELS),\
	$(READING_DIR)/$(grade)/$(load)/$(level).json)))
READING_AGREEMENTS := $(foreach grade,$(READING_GRADES),$(foreach level,$(READING_LEVELS),$(READING_DIR)/$(grade)/$(level).agreement))

$(READING_DIR)/power.rst: $(READING_RESULTS) $(READING_AGREEMENTS)
	python3 scripts/power_reading.py table --readings $(READING_RESULTS) --agreement $(READING_AGREEMENTS) --out $@ \
		--report $(foreach grade,$(READING_GRADES),$(foreach level,$(READING_LEVELS),\
			$(level)$(reading_suffix_$(grade))=$(READING_BUILD)/signoff/$(level)$(reading_suffix_$(grade))/report.json))

power-reading: $(READING_DIR)/power.rst

# the derivative's reading: both levels in each load, and its top against
# sign-off's run of demapper_8ch
READING_RESULTS_8CH := $(foreach load,$(READING_LOADS),$(foreach level,$(READING_LEVELS),$(READING_DIR)/8ch/$(load)/$(level).json))

$(READING_DIR)/power_8ch.rst: $(READING_RESULTS_8CH) $(READING_DIR)/8ch/demapper.agreement
	python3 scripts/power_reading.py table --readings $(READING_RESULTS_8CH) --agreement $(READING_DIR)/8ch/demapper.agreement \
		--out $@ --report demapper_8ch=$(READING_BUILD)/signoff/demapper_8ch/report.json

.PHONY: power-reading-8ch
power-reading-8ch: $(READING_DIR)/power_8ch.rst
	cat $<

# Agreement in sign between an earlier build (READING_BEFORE_BUILD, read into
# READING_BEFORE_DIR by this file's rules) and this one, at each 1 GHz level.
# The fault case gives the two readings exchanged, which must fail.
READING_BEFORE_BUILD ?=
READING_BEFORE_DIR ?= $(READING_BEFORE_BUILD)/power_reading
reading_sign = python3 scripts/power_reading.py sign --name "$(1) 1g" \
	--before $(READING_BEFORE_DIR)/1g/workload/$(1).json --after $(READING_DIR)/1g/workload/$(1).json \
	--report-before $(READING_BEFORE_BUILD)/signoff/$(1)_1g/report.json --report-after $(READING_BUILD)/signoff/$(1)_1g/report.json

.PHONY: power-sign power-sign-fault
power-sign: $(READING_DIR)/1g/workload/engine.json $(READING_DIR)/1g/workload/demapper.json
	@test -n "$(READING_BEFORE_BUILD)" || { echo "power-sign: READING_BEFORE_BUILD names no earlier build"; exit 1; }
	$(call reading_sign,engine) --out $(READING_DIR)/1g/engine.sign
	$(call reading_sign,demapper) --out $(READING_DIR)/1g/demapper.sign

power-sign-fault: $(READING_DIR)/1g/workload/engine.json
	@test -n "$(READING_BEFORE_BUILD)" || { echo "power-sign-fault: READING_BEFORE_BUILD names no earlier build"; exit 1; }
	@mkdir -p $(READING_FAULTS)
	! python3 scripts/power_reading.py sign --name "engine 1g exchanged" \
		--before $(READING_DIR)/1g/workload/engine.json --after $(READING_BEFORE_DIR)/1g/workload/engine.json \
		--report-before $(READING_BEFORE_BUILD)/signoff/engine_1g/report.json --report-after $(READING_BUILD)/signoff/engine_1g/report.json \
		--out $(READING_FAULTS)/exchanged.sign > $(READING_FAULTS)/exchanged.log
	grep -m1 "POWER FAIL sign: .* the two differ in sign" $(READING_FAULTS)/exchanged.log
	@echo "power-sign-fault: the check failed on the exchanged readings, as it must"

READING_LOCATIONS := $(foreach grade,$(READING_GRADES),$(foreach level,$(READING_LEVELS),$(READING_DIR)/$(grade)/$(level).locate.txt))
power-locate: $(READING_LOCATIONS)

# The reading must fail on the engine's SPEF with every other net taken out,
# on the workload's activity with every toggle count set to zero, on a model
# with no clock-launched arc left to change, and its location on an instance
# table cut short.
READING_FAULTS = $(READING_DIR)/faults

power-reading-fault: $(READING_DIR)/1g/workload/engine.saif $(READING_DIR)/1g/workload/activity.saif \
		$(READING_DIR)/1g/workload/engine.typical.tsv $(READING_DIR)/models/fakeram_256x128.lib \
		tests/cases/power_spef_dropped.awk tests/cases/power_still.sed scripts/power_reading.tcl scripts/power_reading.py
	@mkdir -p $(READING_FAULTS)
	awk -f tests/cases/power_spef_dropped.awk $(call reading_spef_engine,1g) > $(READING_FAULTS)/dropped.spef
	! cmp -s $(READING_FAULTS)/dropped.spef $(call reading_spef_engine,1g)
	! $(call reading_timer,1g,engine,$(READING_DIR)/1g/workload/engine.saif,typical,func,$(READING_FAULTS)/dropped.tsv,$(READING_FAULTS)/dropped.log,$(READING_FAULTS)/dropped.spef,workload)
	grep -m1 "POWER FAIL dropped.spef leaves [0-9]* drivers with loads unannotated" $(READING_FAULTS)/dropped.log
	sed -f tests/cases/power_still.sed $(READING_DIR)/1g/workload/activity.saif > $(READING_FAULTS)/still.saif
	! python3 scripts/power_reading.py saif --saif $(READING_FAULTS)/still.saif --scope $(call reading_scope_engine,workload) \
		--period-ns 1.0 --netlist $(call reading_netlist_engine,1g) --out $(READING_FAULTS)/still_engine.saif \
		--accesses $(READING_FAULTS)/still.sram.tsv > $(READING_FAULTS)/still.log
	grep -m1 "POWER FAIL .* holds no toggles under" $(READING_FAULTS)/still.log
	! python3 scripts/power_reading.py model --lib $(READING_DIR)/models/fakeram_256x128.lib --out $(READING_FAULTS)/twice.lib \
		> $(READING_FAULTS)/twice.log
	grep -m1 "POWER FAIL .* has no clock-launched arc" $(READING_FAULTS)/twice.log
	head -n 1000 $(READING_DIR)/1g/workload/engine.instances.tsv > $(READING_FAULTS)/cut.instances.tsv
	! python3 scripts/power_reading.py locate --own $(READING_FAULTS)/cut.instances.tsv \
		--signoff $(READING_BUILD)/signoff/engine_1g/power/instances.tsv --out $(READING_FAULTS)/cut.locate.txt > $(READING_FAULTS)/cut.log
	grep -m1 "POWER FAIL .* cells are in one table only" $(READING_FAULTS)/cut.log
	@echo "power-reading-fault: the reading failed on the thinned SPEF, the activity without toggles, the model changed twice and the table cut short, as it must"

# the 1 GHz grade's targets read the idle and full-load readings, the
# workload's agreement with sign-off and the top's hand-off read-back
ifeq ($(GRADE),1g)
check-targets own-targets-faults: $(foreach load,idle stream,$(foreach level,$(READING_LEVELS),$(READING_DIR)/1g/$(load)/$(level).json)) \
	$(foreach corner,slow fast,$(HANDOFF_DIR)/base/work/check_demapper_func_$(corner).log)
check-targets: $(READING_DIR)/1g/engine.agreement $(READING_DIR)/1g/demapper.agreement
endif
