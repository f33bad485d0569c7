# power by unit
# POWER_BEFORE can name a folder of earlier whole runs (a copy of
# build/signoff), whose tables then stand beside these as the before column.
POWER_DIR ?= build/power
POWER_RUNS ?= build/signoff
POWER_BEFORE ?=
POWER_LEVELS := engine demapper
POWER_FAULTS := $(POWER_DIR)/faults$(GRADE_SUFFIX)
power_breakdown = python3 scripts/power_breakdown.py --work $(POWER_DIR)/work

.PHONY: power-breakdown power-breakdown-fault

power-breakdown:
	@mkdir -p $(POWER_DIR)
	set -o pipefail; for level in $(POWER_LEVELS); do \
		run=$${level}$(GRADE_SUFFIX); \
		$(power_breakdown) $(POWER_RUNS)/$$run --tsv $(POWER_DIR)/breakdown_$$run.tsv \
			$(if $(POWER_BEFORE),--compare $(POWER_BEFORE)/$$run) | tee $(POWER_DIR)/breakdown_$$run.log || exit 1; \
	done

# a cut instance table and a report without power figures must both fail
power-breakdown-fault: tests/cases/power_truncated.py tests/cases/power_no_figures.py
	rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)
	python3 tests/cases/power_truncated.py $(POWER_RUNS)/engine$(GRADE_SUFFIX) $(POWER_FAULTS)/truncated
	! $(power_breakdown) $(POWER_FAULTS)/truncated > $(POWER_FAULTS)/truncated.log
	grep "^POWER FAIL .*instances.tsv:[0-9]* has [0-9] fields, not 6" $(POWER_FAULTS)/truncated.log
	python3 tests/cases/power_no_figures.py $(POWER_RUNS)/engine$(GRADE_SUFFIX) $(POWER_FAULTS)/no_figures
	! $(power_breakdown) $(POWER_FAULTS)/no_figures > $(POWER_FAULTS)/no_figures.log
	grep "^POWER FAIL .*report.json has no figure power_mw" $(POWER_FAULTS)/no_figures.log
	@echo "power-breakdown-fault: the breakdown failed on both faults, as it must"

# registers behind clock gates in the engine, and the gates' enable duty in
# sign-off's workload (from the engine's whole run of the same build)
.PHONY: clock-gating clock-gating-fault
clock-gating:
	@mkdir -p $(POWER_DIR)
	python3 scripts/clock_gating.py --netlist $(ENGINE_DIR)/final/engine.v \
		--activity $(POWER_RUNS)/engine$(GRADE_SUFFIX)/activity/activity.tcl | tee $(POWER_DIR)/clock_gating$(GRADE_SUFFIX).txt

# the gates' enable lines taken out of the activity must fail
clock-gating-fault:
	@mkdir -p $(POWER_FAULTS)
	grep -v '\.ENA)"' $(POWER_RUNS)/engine$(GRADE_SUFFIX)/activity/activity.tcl > $(POWER_FAULTS)/no_enables.tcl
	! cmp -s $(POWER_FAULTS)/no_enables.tcl $(POWER_RUNS)/engine$(GRADE_SUFFIX)/activity/activity.tcl
	! python3 scripts/clock_gating.py --netlist $(ENGINE_DIR)/final/engine.v \
		--activity $(POWER_FAULTS)/no_enables.tcl > $(POWER_FAULTS)/no_enables.log
	grep -m1 "GATING FAIL gate .* has no enable activity" $(POWER_FAULTS)/no_enables.log
	@echo "clock-gating-fault: the count failed on the activity without enables, as it must"
