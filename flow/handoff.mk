ifndef ENGINE_DIR
$(error flow/handoff.mk must be included after flow/flow.mk)
endif

# The hand-off folder of a grade other than the 900 MHz release names it.
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff$(GRADE_SUFFIX)
ECO_BUILD ?= $(FLOW_BUILD)/eco

# The eight-channel derivative hands off its own top beside the 1 GHz engines,
# so the layouts and the names in the views can be given for each revision
# and level. A name other than the grade's is the library and first line of
# that level's views.
HANDOFF_ECO_ENGINE ?= $(ECO_BUILD)/engine
HANDOFF_TOP_base ?= $(DEMAPPER_DIR)/final
HANDOFF_TOP_eco ?= $(ECO_BUILD)/demapper/final
HANDOFF_NAME_engine_base ?= $(GRADE)
HANDOFF_NAME_engine_eco ?= $(GRADE)
HANDOFF_NAME_demapper_base ?= $(GRADE)
HANDOFF_NAME_demapper_eco ?= $(GRADE)
HANDOFF_SDC_demapper ?= constraints/demapper$(GRADE_SUFFIX).sdc
HANDOFF_SDC_engine ?= constraints/engine$(GRADE_SUFFIX).sdc
HANDOFF_CHECK_GRADE ?= $(GRADE)

# make handoff HANDOFF_REVISIONS=base while the ECO layouts have no rules yet
HANDOFF_REVISIONS ?= base eco
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_CHECK_TIMEOUT ?= 1800

.PHONY: handoff handoff-check handoff-check-fault handoff-base handoff-eco handoff-check-base handoff-check-eco

handoff: $(HANDOFF_REVISIONS:%=handoff-%)

handoff-check: handoff-check-fault $(HANDOFF_REVISIONS:%=handoff-check-%)

# files of one level: $(call handoff_files,REVISION,LEVEL)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .lef .v \
	$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_SESSIONS:%=_%.sdc))

# engine views that the top is read with: $(call handoff_engine,REVISION,CORNERS)
handoff_engine = $(HANDOFF_DIR)/$(1)/engine/engine.lef $(2:%=$(HANDOFF_DIR)/$(1)/engine/engine_%.lib)

# $(call handoff_level,REVISION,LEVEL,LAYOUT,LAYOUT_FILES)
# LAYOUT is what the sessions read, the engine's database or the top's routed
# DEF, and LAYOUT_FILES lists the GDS first. The top is read with the engine
# views of its own revision.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

# timing models and SPEF, each corner in a session of its own
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.lib $(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.spef: $(4) \
		$(if $(filter demapper,$(2)),$(call handoff_engine,$(1),%)) \
		flow/handoff_layout.tcl flow/handoff_views.tcl $(HANDOFF_SDC_$(2)) $$(LAYOUT_COMMON)
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)/work
	NO_DRIVING_CELL=1 MODE=func SIGNOFF_ROLE=$$* HANDOFF_LEVEL=$(2) HANDOFF_LAYOUT=$(3) HANDOFF_GRADE=$(HANDOFF_NAME_$(2)_$(1)) \
		HANDOFF_SDC=$(HANDOFF_SDC_$(2)) \
		ENGINE_VIEWS=$(HANDOFF_DIR)/$(1)/engine \
		$$(call lay_out,flow/handoff_views.tcl,$$(@D),$(3),$(HANDOFF_DIR)/$(1)/work/$(2)_views_$$*.log)

$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef $(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(HANDOFF_DIR)/$(1)/$(2)/$(2)_slow.lib
	@test -f $$@

# constraints of each mode and corner, written as plain SDC
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.spef) \
		$(if $(filter demapper,$(2)),$(call handoff_engine,$(1),$(HANDOFF_CORNERS))) \
		flow/handoff_layout.tcl flow/handoff_sdc.tcl $(HANDOFF_SDC_$(2)) $$(LAYOUT_COMMON)
	MODE=$$(firstword $$(subst _, ,$$*)) SIGNOFF_ROLE=$$(lastword $$(subst _, ,$$*)) HANDOFF_LEVEL=$(2) HANDOFF_GRADE=$(HANDOFF_NAME_$(2)_$(1)) \
		HANDOFF_SDC=$(HANDOFF_SDC_$(2)) \
		HANDOFF_LAYOUT=$(3) HANDOFF_WORK=$(HANDOFF_DIR)/$(1)/work ENGINE_VIEWS=$(HANDOFF_DIR)/$(1)/engine \
		$$(call lay_out,flow/handoff_sdc.tcl,$$(@D),$(3),$(HANDOFF_DIR)/$(1)/work/$(2)_sdc_$$*.log)

# read-back
$(HANDOFF_DIR)/$(1)/work/$(2)_plain_%.log: $(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc
	MODE=$$(firstword $$(subst _, ,$$*)) SIGNOFF_ROLE=$$(lastword $$(subst _, ,$$*)) HANDOFF_LEVEL=$(2) HANDOFF_GRADE=$(HANDOFF_NAME_$(2)_$(1)) \
		HANDOFF_SDC=$(HANDOFF_SDC_$(2)) \
		HANDOFF_LAYOUT=$(3) HANDOFF_PLAIN=$$< ENGINE_VIEWS=$(HANDOFF_DIR)/$(1)/engine \
		$$(call lay_out,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)/$(2),$(3),$$@.new)
	@mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/work/$(2)_gds.txt: $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	@mkdir -p $$(@D)
	$$(call handoff_outline,$$<) > $$@.new
	@mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/work/check_$(2)_%.log: HANDOFF_CHECK_GRADE = $(HANDOFF_NAME_$(2)_$(1))

$(HANDOFF_DIR)/$(1)/work/check_$(2)_abstract.log: $(HANDOFF_DIR)/$(1)/$(2)/$(2).lef $(HANDOFF_DIR)/$(1)/$(2)/$(2).v \
		$(if $(filter demapper,$(2)),$(call handoff_engine,$(1),slow)) \
		$(HANDOFF_DIR)/$(1)/work/$(2)_gds.txt flow/handoff_abstract.tcl flow/libraries.tcl
	CHECK_LEVEL=$(2) CHECK_DIR=$(HANDOFF_DIR)/$(1)/$(2) CHECK_ENGINE=$(HANDOFF_DIR)/$(1)/engine \
		CHECK_GDS="$$$$(cat $(HANDOFF_DIR)/$(1)/work/$(2)_gds.txt)" \
		$$(handoff_fresh) openroad -exit -no_splash -threads 4 flow/handoff_abstract.tcl > $$@.new 2>&1 || \
		{ grep -E "^FAIL|rror" $$@.new | head -20; exit 1; }
	@grep "CHECK PASS" $$@.new
	@mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/work/check_$(2)_%.log: $(call handoff_files,$(1),$(2)) \
		$(if $(filter demapper,$(2)),$(call handoff_engine,$(1),$(HANDOFF_CORNERS))) \
		$(HANDOFF_DIR)/$(1)/work/$(2)_plain_%.log flow/handoff_check.tcl
	CHECK_LEVEL=$(2) CHECK_DIR=$(HANDOFF_DIR)/$(1)/$(2) CHECK_ENGINE=$(HANDOFF_DIR)/$(1)/engine \
		CHECK_MODE=$$(firstword $$(subst _, ,$$*)) CHECK_CORNER=$$(lastword $$(subst _, ,$$*)) \
		CHECK_WRITER_LOG=$(HANDOFF_DIR)/$(1)/work/$(2)_sdc_$$*.log CHECK_PLAIN_LOG=$(HANDOFF_DIR)/$(1)/work/$(2)_plain_$$*.log \
		$$(handoff_checker) > $$@.new 2>&1 || { grep -E "^FAIL|rror" $$@.new | head -20; exit 1; }
	@grep "CHECK PASS" $$@.new
	@mv $$@.new $$@
endef

# $(call handoff_revision,REVISION)
define handoff_revision
$(HANDOFF_DIR)/$(1)/manifest.tsv: $(call handoff_files,$(1),engine) $(call handoff_files,$(1),demapper)
	@{ echo "# hand-off files of the $(1) revision, written by flow/handoff.mk"; \
		printf 'file\tbytes\tsha256\n'; \
		cd $$(@D) && for file in $$(patsubst $$(@D)/%,%,$$^); do \
			printf '%s\t%s\t%s\n' $$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d' ' -f1); \
		done; } > $$@.new
	@mv $$@.new $$@
	@echo "$(1): $$(words $$^) files in $$(@D)"

handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.tsv

# read-back of every view, a session for each mode and corner
# The plain sessions' logs are named here too, so that make keeps them.
handoff-check-$(1): $(foreach level,engine demapper,$(HANDOFF_DIR)/$(1)/work/check_$(level)_abstract.log \
		$(HANDOFF_SESSIONS:%=$(HANDOFF_DIR)/$(1)/work/check_$(level)_%.log) \
		$(HANDOFF_SESSIONS:%=$(HANDOFF_DIR)/$(1)/work/$(level)_plain_%.log))
	@echo "$(1): $$(words $$(foreach file,$$^,$$(findstring /check_,$$(file)))) read-back sessions passed"
endef

# The read-back runs in fresh sessions of the open tools, with none of the
# flow's variables in their environment but the grade.
handoff_fresh = env -u MODE -u NO_DRIVING_CELL -u SIGNOFF_ROLE -u FLOW_CORNERS CHECK_GRADE=$(HANDOFF_CHECK_GRADE) timeout $(HANDOFF_CHECK_TIMEOUT)
handoff_checker = $(handoff_fresh) sta -no_splash -exit flow/handoff_check.tcl
handoff_comparer = $(handoff_fresh) sta -no_splash -exit flow/handoff_compare.tcl

# top cell and its size in a GDS: $(call handoff_outline,GDS)
handoff_outline = $(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	tops = layout.top_cells(); box = tops[0].dbbox(); \
	print(tops[0].name if len(tops) == 1 else "several", box.width(), box.height())' $(1)

# base revision
$(eval $(call handoff_level,base,engine,$(ENGINE_DIR)/final/engine.odb,$(ENGINE_DIR)/final/engine.gds $(ENGINE_DIR)/final/engine.odb))
$(eval $(call handoff_level,base,demapper,$(HANDOFF_TOP_base)/demapper.def,$(HANDOFF_TOP_base)/demapper.gds))
$(eval $(call handoff_revision,base))

# ECO revision
# The ECO top is the base top's routed DEF with the ECO engine's GDS and views.
$(eval $(call handoff_level,eco,engine,$(HANDOFF_ECO_ENGINE)/final/engine.odb,$(HANDOFF_ECO_ENGINE)/final/engine.gds $(HANDOFF_ECO_ENGINE)/final/engine.odb))
$(eval $(call handoff_level,eco,demapper,$(HANDOFF_TOP_eco)/demapper.def,$(HANDOFF_TOP_eco)/demapper.gds))
$(eval $(call handoff_revision,eco))

# Both revisions share the top's routed DEF, which holds for the ECO only if
# the ECO engine keeps the base engine's abstract and timing-model pins. The
# top's own views keep theirs as well, because the ECO adds no port.
# $(call handoff_compare,LEVEL)
define handoff_compare
$(HANDOFF_DIR)/eco/work/compare_$(1).log: $(foreach revision,base eco,$(HANDOFF_DIR)/$(revision)/$(1)/$(1).lef \
		$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(revision)/$(1)/$(1)_%.lib)) flow/handoff_compare.tcl
	@mkdir -p $$(@D)
	COMPARE_LEVEL=$(1) COMPARE_BASE=$(HANDOFF_DIR)/base/$(1) COMPARE_ECO=$(HANDOFF_DIR)/eco/$(1) \
		$$(handoff_comparer) > $$@.new 2>&1 || { grep -E "^FAIL|rror" $$@.new | head -20; exit 1; }
	@grep "CHECK PASS" $$@.new
	@mv $$@.new $$@
endef

$(foreach level,engine demapper,$(eval $(call handoff_compare,$(level))))

handoff-check-eco: $(HANDOFF_DIR)/eco/work/compare_engine.log $(HANDOFF_DIR)/eco/work/compare_demapper.log

# faults that the read-back must refuse
HANDOFF_FAULT_DIR := $(HANDOFF_DIR)/fault

handoff-check-fault: $(addprefix $(HANDOFF_FAULT_DIR)/,check.log timing.log spef.log liberty.log gds.log compare.log)

$(HANDOFF_FAULT_DIR)/check.log: $(call handoff_files,base,engine) $(HANDOFF_DIR)/base/work/engine_plain_func_slow.log \
		$(HANDOFF_DIR)/base/work/engine_gds.txt flow/handoff_check.tcl flow/handoff_abstract.tcl \
		tests/cases/handoff_procedure_sdc.sed tests/cases/handoff_renamed_pin.sed
	@mkdir -p $(@D)
	sed -f tests/cases/handoff_procedure_sdc.sed $(HANDOFF_DIR)/base/engine/engine_func_slow.sdc > $(@D)/engine_func_slow.sdc
	! cmp -s $(@D)/engine_func_slow.sdc $(HANDOFF_DIR)/base/engine/engine_func_slow.sdc
	! CHECK_LEVEL=engine CHECK_DIR=$(HANDOFF_DIR)/base/engine CHECK_MODE=func CHECK_CORNER=slow \
		CHECK_SDC=$(@D)/engine_func_slow.sdc CHECK_WRITER_LOG=$(HANDOFF_DIR)/base/work/engine_sdc_func_slow.log \
		CHECK_PLAIN_LOG=$(HANDOFF_DIR)/base/work/engine_plain_func_slow.log \
		$(handoff_checker) > $(@D)/check_run.log 2>&1
	grep -q "not plain SDC, line .*: source is no SDC command" $(@D)/check_run.log
	grep -q "not plain SDC, line .*: \\[at_mean_arrival\\] in set" $(@D)/check_run.log
	grep -q "not plain SDC, line .*: variable in set_input_delay" $(@D)/check_run.log
	grep -q "read_sdc: .*rror" $(@D)/check_run.log
	sed -f tests/cases/handoff_renamed_pin.sed $(HANDOFF_DIR)/base/engine/engine.lef > $(@D)/engine.lef
	! cmp -s $(@D)/engine.lef $(HANDOFF_DIR)/base/engine/engine.lef
	! CHECK_LEVEL=engine CHECK_DIR=$(HANDOFF_DIR)/base/engine CHECK_LEF=$(@D)/engine.lef \
		CHECK_GDS="$$(cat $(HANDOFF_DIR)/base/work/engine_gds.txt)" \
		$(handoff_fresh) openroad -exit -no_splash -threads 4 flow/handoff_abstract.tcl > $(@D)/abstract_run.log 2>&1
	grep -q "engine.lef has no pin stall$$" $(@D)/abstract_run.log
	grep -q "engine.lef has a pin stall_n that engine.v lacks" $(@D)/abstract_run.log
	grep -hE "^FAIL" $(@D)/check_run.log $(@D)/abstract_run.log > $@
	@echo "the read-back failed on the constraints with a procedure call and on the renamed pin, as it must"

# a SPEF without the net of one input
$(HANDOFF_FAULT_DIR)/spef.log: $(call handoff_files,base,engine) $(HANDOFF_DIR)/base/work/engine_plain_func_slow.log \
		flow/handoff_check.tcl tests/cases/handoff_dropped_net.awk
	@mkdir -p $(@D)/spef
	awk -f tests/cases/handoff_dropped_net.awk $(HANDOFF_DIR)/base/engine/engine_slow.spef > $(@D)/spef/engine_slow.spef
	! cmp -s $(@D)/spef/engine_slow.spef $(HANDOFF_DIR)/base/engine/engine_slow.spef
	! CHECK_LEVEL=engine CHECK_DIR=$(HANDOFF_DIR)/base/engine CHECK_MODE=func CHECK_CORNER=slow \
		CHECK_SPEF=$(@D)/spef/engine_slow.spef CHECK_WRITER_LOG=$(HANDOFF_DIR)/base/work/engine_sdc_func_slow.log \
		CHECK_PLAIN_LOG=$(HANDOFF_DIR)/base/work/engine_plain_func_slow.log \
		$(handoff_checker) > $(@D)/spef/check_run.log 2>&1
	grep -q "^FAIL engine_slow.spef leaves the driver stall unannotated$$" $(@D)/spef/check_run.log
	grep -hE "^FAIL" $(@D)/spef/check_run.log > $@
	@echo "the read-back failed on the SPEF without the stall net, as it must"

# a timing model with a renamed pin
$(HANDOFF_FAULT_DIR)/liberty.log: $(call handoff_files,base,engine) $(HANDOFF_DIR)/base/work/engine_plain_func_slow.log \
		flow/handoff_check.tcl tests/cases/handoff_renamed_model_pin.sed
	@mkdir -p $(@D)/liberty
	sed -f tests/cases/handoff_renamed_model_pin.sed $(HANDOFF_DIR)/base/engine/engine_slow.lib > $(@D)/liberty/engine_slow.lib
	! cmp -s $(@D)/liberty/engine_slow.lib $(HANDOFF_DIR)/base/engine/engine_slow.lib
	! CHECK_LEVEL=engine CHECK_DIR=$(HANDOFF_DIR)/base/engine CHECK_MODE=func CHECK_CORNER=slow \
		CHECK_LIBERTY=$(@D)/liberty/engine_slow.lib CHECK_WRITER_LOG=$(HANDOFF_DIR)/base/work/engine_sdc_func_slow.log \
		CHECK_PLAIN_LOG=$(HANDOFF_DIR)/base/work/engine_plain_func_slow.log \
		$(handoff_checker) > $(@D)/liberty/check_run.log 2>&1
	grep -q "^FAIL engine_slow.lib has no pin stall$$" $(@D)/liberty/check_run.log
	grep -q "^FAIL engine_slow.lib has a pin stall_n that engine.v lacks$$" $(@D)/liberty/check_run.log
	grep -hE "^FAIL" $(@D)/liberty/check_run.log > $@
	@echo "the read-back failed on the timing model with the renamed pin, as it must"

# a GDS with a second top cell
$(HANDOFF_FAULT_DIR)/gds.log: $(HANDOFF_DIR)/base/engine/engine.gds $(HANDOFF_DIR)/base/engine/engine.lef \
		$(HANDOFF_DIR)/base/engine/engine.v flow/handoff_abstract.tcl flow/libraries.tcl tests/cases/handoff_two_top_cells.py
	@mkdir -p $(@D)/gds
	$(PYTHON_EXE) tests/cases/handoff_two_top_cells.py $(HANDOFF_DIR)/base/engine/engine.gds $(@D)/gds/engine.gds
	! cmp -s $(@D)/gds/engine.gds $(HANDOFF_DIR)/base/engine/engine.gds
	$(call handoff_outline,$(@D)/gds/engine.gds) > $(@D)/gds/engine_gds.txt
	! CHECK_LEVEL=engine CHECK_DIR=$(HANDOFF_DIR)/base/engine CHECK_GDS="$$(cat $(@D)/gds/engine_gds.txt)" \
		$(handoff_fresh) openroad -exit -no_splash -threads 4 flow/handoff_abstract.tcl > $(@D)/gds/abstract_run.log 2>&1
	grep -q "^FAIL the GDS has more than one top cell" $(@D)/gds/abstract_run.log
	grep -hE "^FAIL" $(@D)/gds/abstract_run.log > $@
	@echo "the read-back failed on the GDS with two top cells, as it must"

# an ECO engine with a moved pin in its abstract and an input turned output
# in its slow timing model
$(HANDOFF_FAULT_DIR)/compare.log: $(foreach revision,base eco,$(HANDOFF_DIR)/$(revision)/engine/engine.lef \
		$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(revision)/engine/engine_%.lib)) flow/handoff_compare.tcl \
		tests/cases/handoff_moved_pin.awk tests/cases/handoff_output_pin.sed
	@mkdir -p $(@D)/eco_engine
	awk -f tests/cases/handoff_moved_pin.awk $(HANDOFF_DIR)/eco/engine/engine.lef > $(@D)/eco_engine/engine.lef
	! cmp -s $(@D)/eco_engine/engine.lef $(HANDOFF_DIR)/eco/engine/engine.lef
	sed -f tests/cases/handoff_output_pin.sed $(HANDOFF_DIR)/eco/engine/engine_slow.lib > $(@D)/eco_engine/engine_slow.lib
	! cmp -s $(@D)/eco_engine/engine_slow.lib $(HANDOFF_DIR)/eco/engine/engine_slow.lib
	cp $(HANDOFF_DIR)/eco/engine/engine_typical.lib $(HANDOFF_DIR)/eco/engine/engine_fast.lib $(@D)/eco_engine/
	! COMPARE_LEVEL=engine COMPARE_BASE=$(HANDOFF_DIR)/base/engine COMPARE_ECO=$(@D)/eco_engine \
		$(handoff_comparer) > $(@D)/eco_engine/compare_run.log 2>&1
	grep -q "^FAIL pin stall of the ECO engine abstract differs from the base: \"RECT " $(@D)/eco_engine/compare_run.log
	grep -q "^FAIL pin stall is output in the ECO engine_slow.lib, input in the base$$" $(@D)/eco_engine/compare_run.log
	grep -hE "^FAIL" $(@D)/eco_engine/compare_run.log > $@
	@echo "the ECO abstract comparison failed on the moved pin and the turned pin, as it must"

# Shift-mode constraints that hold scan_en at its port must fail on the
# registers behind the clock gates, and a writer's slack that the open timer
# does not reach must fail on the difference.
$(HANDOFF_FAULT_DIR)/timing.log: $(call handoff_files,base,engine) \
		$(HANDOFF_DIR)/base/work/engine_plain_func_slow.log $(HANDOFF_DIR)/base/work/engine_plain_shift_slow.log \
		flow/handoff_check.tcl tests/cases/handoff_port_case.sed tests/cases/handoff_slack_apart.sed
	@mkdir -p $(@D)
	sed -f tests/cases/handoff_port_case.sed $(HANDOFF_DIR)/base/engine/engine_shift_slow.sdc > $(@D)/engine_shift_slow.sdc
	! cmp -s $(@D)/engine_shift_slow.sdc $(HANDOFF_DIR)/base/engine/engine_shift_slow.sdc
	! CHECK_LEVEL=engine CHECK_DIR=$(HANDOFF_DIR)/base/engine CHECK_MODE=shift CHECK_CORNER=slow \
		CHECK_SDC=$(@D)/engine_shift_slow.sdc CHECK_WRITER_LOG=$(HANDOFF_DIR)/base/work/engine_sdc_shift_slow.log \
		CHECK_PLAIN_LOG=$(HANDOFF_DIR)/base/work/engine_plain_shift_slow.log \
		$(handoff_checker) > $(@D)/port_case_run.log 2>&1
	grep -q "register clock pins see no clock or only one of its edges" $(@D)/port_case_run.log
	grep -q "^FAIL endpoint .* is not timed (unconstrained endpoints)" $(@D)/port_case_run.log
	sed -f tests/cases/handoff_slack_apart.sed $(HANDOFF_DIR)/base/work/engine_sdc_func_slow.log > $(@D)/engine_sdc_func_slow.log
	! cmp -s $(@D)/engine_sdc_func_slow.log $(HANDOFF_DIR)/base/work/engine_sdc_func_slow.log
	! CHECK_LEVEL=engine CHECK_DIR=$(HANDOFF_DIR)/base/engine CHECK_MODE=func CHECK_CORNER=slow \
		CHECK_WRITER_LOG=$(@D)/engine_sdc_func_slow.log CHECK_PLAIN_LOG=$(HANDOFF_DIR)/base/work/engine_plain_func_slow.log \
		$(handoff_checker) > $(@D)/slack_apart_run.log 2>&1
	grep -q "worst slack max is .* ps in the open timer and 120.076 ps in the writer's session, more than .* ps apart" \
		$(@D)/slack_apart_run.log
	grep -hE "^FAIL" $(@D)/port_case_run.log $(@D)/slack_apart_run.log > $@
	@echo "the read-back failed on scan_en held at its port and on a writer's slack out of tolerance, as it must"
