ifndef GRADE_SRC
$(error idle_bench.mk must be included after eco.mk)
endif

# side-by-side bench of the 1 GHz idle gating against release 1.3
# The 1 GHz copy keeps the module names, and release 1.3's rtl/ is copied with
# every module and package name prefixed, so that both elaborate in one run.
BURST_DIR := build/idle_bench
BURST_TIMEOUT ?= 1800
BURST_SEED ?= 1
BURST_PHASES ?= 1500
BURST_LONG_SEEDS ?= 2 3 4 5
BURST_LONG_PHASES ?= 10000
BURST_RTL := $(CHECKS_RTL)
BURST_GATED_RTL := $(addprefix $(GRADE_SRC)/base/,$(BURST_RTL))
BURST_BENCH := tests/idle_bench.sv

.PHONY: idle-bench idle-bench-long idle-bench-netlist-1g idle-bench-fault idle-intent-fault \
	idle-table-intent-fault

$(BURST_DIR)/frozen/files.f: $(BURST_RTL) scripts/prefix_modules.py
	rm -rf $(@D)
	python3 scripts/prefix_modules.py --prefix frozen_ --out $(@D) $(BURST_RTL)

# $(call burst_list,GATED_FILES) into the target
define burst_list
	@mkdir -p $(@D)
	printf '%s\n' $(CHECKS_MACROS) $(1) > $@.new
	cat $(BURST_DIR)/frozen/files.f >> $@.new
	echo $(BURST_BENCH) >> $@.new
	mv $@.new $@
endef

$(BURST_DIR)/rtl.f: $(GRADE_SRC)/base/patched $(BURST_DIR)/frozen/files.f idle_bench.mk
	$(call burst_list,$(BURST_GATED_RTL))

# $(call burst_run,FILE_LIST,SEED,PHASES,LOG); passes on a clean exit whose last bench line is the pass line
burst_run = { timeout $(BURST_TIMEOUT) $(call simulate_pinned,$(1),idle_bench,$(2)) +seed=$(2) +phases=$(3) > $(4) 2>&1 && \
	grep "IDLE BENCH" $(4) | tail -1 | grep -qx "IDLE BENCH PASS"; }

# the figures of a run
burst_figures = grep -E "^(idle bench seed|traffic|stalls|resets|broadcasts|drain|AXI4-Lite|IDLE BENCH|run time)" $(1)

BURST_RTL_INPUTS = $(BURST_DIR)/rtl.f $(BURST_GATED_RTL) $(BURST_BENCH) $(CHECKS_MACROS)

$(BURST_GATED_RTL): $(GRADE_SRC)/base/patched ;

# $(call burst_seed,PHASES): the run of seed $* into the target
define burst_seed
	@mkdir -p $(@D)
	start=$$(date +%s); $(call burst_run,$(BURST_DIR)/rtl.f,$*,$(1),$@.new) || \
		{ grep -E "MISMATCH|ERROR|FAIL|rror" $@.new | head -20; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $@.new
	@$(call burst_figures,$@.new)
	@mv $@.new $@
endef

$(BURST_DIR)/rtl/seed_%.log: $(BURST_RTL_INPUTS)
	$(call burst_seed,$(BURST_PHASES))

$(BURST_DIR)/long/seed_%.log: $(BURST_RTL_INPUTS)
	$(call burst_seed,$(BURST_LONG_PHASES))

idle-bench: $(BURST_DIR)/rtl/seed_$(BURST_SEED).log

idle-bench-long: $(BURST_LONG_SEEDS:%=$(BURST_DIR)/long/seed_%.log)

# netlist of the 1 GHz top with its final engine against release 1.3
# The cell models are written as for the scan flush: the Liberty functions,
# and the clock gates of macros/ under each gate's name.
BURST_NETLIST_DIR := $(BURST_DIR)/netlist
BURST_NETLIST_TOP ?= build/1g/demapper/7_route.v
BURST_NETLIST_ENGINE ?= build/1g/engine/final/engine.v
BURST_NETLIST_PHASES ?= 400

$(BURST_DIR)/models/cells.v: $(SCAN_LIBERTY) idle_bench.mk
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
		write_verilog -noattr $@.new" > $(@D)/cells.log 2>&1
	@mv $@.new $@

$(BURST_DIR)/models/clock_gates.v: macros/ICGx1_ASAP7_75t_L.sv $(FLUSH_LIBERTY) idle_bench.mk
	@mkdir -p $(@D)
	for cell in $$(grep -ohE "cell \(ICG[^)]+\)" $(FLUSH_LIBERTY) | sed -E 's/cell \((.*)\)/\1/' | grep -vx ICGx1_ASAP7_75t_L); do \
		sed "s/\bICGx1_ASAP7_75t_L\b/$$cell/" $<; \
	done > $@.new
	grep -q "^module ICGx2_ASAP7_75t_L" $@.new
	@mv $@.new $@

BURST_MODELS := $(BURST_DIR)/models/cells.v $(BURST_DIR)/models/clock_gates.v

# The copies are taken on every run and the layouts are never made from
# here, so a netlist that is missing fails the run instead of being rebuilt.
idle-bench-netlist-1g: $(BURST_MODELS) $(BURST_DIR)/frozen/files.f scripts/drop_physical.py $(BURST_BENCH)
	@for netlist in $(BURST_NETLIST_TOP) $(BURST_NETLIST_ENGINE); do \
		test -s $$netlist || { echo "idle bench: no netlist $$netlist"; exit 1; }; done
	rm -rf $(BURST_NETLIST_DIR) && mkdir -p $(BURST_NETLIST_DIR)
	sha256sum $(BURST_NETLIST_TOP) $(BURST_NETLIST_ENGINE) > $(BURST_NETLIST_DIR)/netlists.sha256
	python3 scripts/drop_physical.py --models $(BURST_MODELS) $(CHECKS_MACROS) --out $(BURST_NETLIST_DIR)/copies \
		$(BURST_NETLIST_TOP) $(BURST_NETLIST_ENGINE)
	echo "+define+IDLE_BENCH_NETLIST" > $(BURST_NETLIST_DIR)/files.f
	printf '%s\n' $(BURST_MODELS) $(CHECKS_MACROS) >> $(BURST_NETLIST_DIR)/files.f
	cat $(BURST_NETLIST_DIR)/copies/files.f $(BURST_DIR)/frozen/files.f >> $(BURST_NETLIST_DIR)/files.f
	echo $(BURST_BENCH) >> $(BURST_NETLIST_DIR)/files.f
	start=$$(date +%s); $(call burst_run,$(BURST_NETLIST_DIR)/files.f,$(BURST_SEED),$(BURST_NETLIST_PHASES),$(BURST_NETLIST_DIR)/run.log) || \
		{ grep -E "MISMATCH|ERROR|FAIL|rror" $(BURST_NETLIST_DIR)/run.log | head -20; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(BURST_NETLIST_DIR)/run.log
	@$(call burst_figures,$(BURST_NETLIST_DIR)/run.log)

# fault cases on copies of the 1 GHz sources
BURST_FAULTS := $(BURST_DIR)/faults
BURST_FAULT_PHASES ?= 40

# $(call burst_fault,NAME,SED[,FILE]): a copy with the script applied to one source
# (the lane unless FILE names another), and its file list
burst_fault_file = $(if $(1),$(1),engine_lane.sv)
define burst_fault
	rm -rf $(BURST_FAULTS)/$(1) && mkdir -p $(BURST_FAULTS)/$(1)
	cp -r $(GRADE_SRC)/base/rtl $(BURST_FAULTS)/$(1)/rtl
	sed -f $(2) $(GRADE_SRC)/base/rtl/$(call burst_fault_file,$(3)) > $(BURST_FAULTS)/$(1)/rtl/$(call burst_fault_file,$(3))
	! cmp -s $(GRADE_SRC)/base/rtl/$(call burst_fault_file,$(3)) $(BURST_FAULTS)/$(1)/rtl/$(call burst_fault_file,$(3))
	printf '%s\n' $(CHECKS_MACROS) $(addprefix $(BURST_FAULTS)/$(1)/,$(BURST_RTL)) > $(BURST_FAULTS)/$(1)/files.f
	cat $(BURST_DIR)/frozen/files.f >> $(BURST_FAULTS)/$(1)/files.f
	echo $(BURST_BENCH) >> $(BURST_FAULTS)/$(1)/files.f
endef

# Without combiner_holds the lane clock stops while the last cells of a group
# sit in the combiner, so they leave late and the egress differs.
idle-bench-fault: $(BURST_RTL_INPUTS) tests/cases/idle_lane_work.sed
	$(call burst_fault,lane_work,tests/cases/idle_lane_work.sed)
	! $(call burst_run,$(BURST_FAULTS)/lane_work/files.f,$(BURST_SEED),$(BURST_FAULT_PHASES),$(BURST_FAULTS)/lane_work.log)
	grep -m1 -A2 "^IDLE BENCH MISMATCH cycle [0-9]*: m_axis_" $(BURST_FAULTS)/lane_work.log
	grep -qE "^IDLE BENCH FAIL: [1-9][0-9]* port mismatches" $(BURST_FAULTS)/lane_work.log
	@echo "idle-bench-fault: the bench failed on the lane enable without combiner_holds, as it must"

# With the lane gate open whenever the lane is not stalled, the ports still
# agree with release 1.3 and only the intent assertion fails the run.
idle-intent-fault: $(BURST_RTL_INPUTS) tests/cases/idle_lane_open.sed
	$(call burst_fault,lane_open,tests/cases/idle_lane_open.sed)
	! $(call burst_run,$(BURST_FAULTS)/lane_open/files.f,$(BURST_SEED),$(BURST_FAULT_PHASES),$(BURST_FAULTS)/lane_open.log)
	grep -m1 -A1 "lane clock runs after 64 cycles without work" $(BURST_FAULTS)/lane_open.log
	! grep -q "^IDLE BENCH MISMATCH" $(BURST_FAULTS)/lane_open.log
	@echo "$$(grep -c "lane clock runs after 64 cycles without work" $(BURST_FAULTS)/lane_open.log) firings"
	gzip -f $(BURST_FAULTS)/lane_open.log
	@echo "idle-intent-fault: the intent assertion fired on the lane gate held open, as it must"

# With the table gate open whenever the lane is not stalled (release 1.3's
# enable), the ports still agree with release 1.3 and only the table gate's
# intent assertion fails the run.
idle-table-intent-fault: $(BURST_RTL_INPUTS) tests/cases/idle_table_open.sed
	$(call burst_fault,table_open,tests/cases/idle_table_open.sed,level_lookup.sv)
	! $(call burst_run,$(BURST_FAULTS)/table_open/files.f,$(BURST_SEED),$(BURST_FAULT_PHASES),$(BURST_FAULTS)/table_open.log)
	grep -m1 -A1 "table clock runs after 64 cycles without a lookup or a write" $(BURST_FAULTS)/table_open.log
	! grep -q "^IDLE BENCH MISMATCH" $(BURST_FAULTS)/table_open.log
	! grep -q "lane clock runs after 64 cycles without work" $(BURST_FAULTS)/table_open.log
	@echo "$$(grep -c "table clock runs after 64 cycles without a lookup or a write" $(BURST_FAULTS)/table_open.log) firings"
	gzip -f $(BURST_FAULTS)/table_open.log
	@echo "idle-table-intent-fault: the intent assertion fired on the table gate held open, as it must"
