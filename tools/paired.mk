# Register-paired proofs of the 1 GHz grade's idle clock gating. Every layout
# stage hashes tools.mk, so what only these proofs use stands here.

PAIRED_THREADS ?= 4
PAIRED_TOOLS := tools/synth.tcl tools/synth_ungated.tcl tools/equivalence.py tools/tools.mk tools/paired.mk

# synthesis with no clock gates inferred, for a words reference and for the netlist proved against it:
# $(call synthesize_ungated,TOP,OUT_DIR,RTL_FILES,SDC,MACROS,RESETS,BLACKBOXES[,WORDS])
synthesize_ungated = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_MACROS="$(5)" SYNTH_RESETS="$(6)" \
	SYNTH_BLACKBOXES="$(7)" SYNTH_WORDS="$(8)" SYNTH_THREADS=$(PAIRED_THREADS) \
	gatesyn tools/synth_ungated.tcl > $(2)/synth.log 2>&1

# register for register, with outputs that the other RTL lacks taken off the netlist:
# $(call prove_paired_dropping,TOP,NETLIST,SYNTH_DIR,REFERENCE,JOB_DIR,CLOCK,PORTS)
prove_paired_dropping = python3 tools/equivalence.py $(1) $(2) $(5) --paired $(4) --hints $(3)/stages --clock $(6) \
	$(foreach port,$(7),--drop-port $(port)) --threads $(PAIRED_THREADS) > $(5).log 2>&1

# register for register, where the gates of NAMED differ at their enables and nothing else differs:
# $(call prove_named,TOP,NETLIST,SYNTH_DIR,REFERENCE,JOB_DIR,CLOCKS,MACROS,NAMED,GATE_WRAPPER)
prove_named = python3 tools/equivalence.py $(1) $(2) $(5) --paired $(4) --hints $(3)/stages \
	$(foreach clock,$(6),--clock $(clock)) --macros "$(7)" --named $(8) --gate-wrapper $(9) \
	--threads $(PAIRED_THREADS) > $(5).log 2>&1

# the verdict of a named proof, and the points that it found to differ
named_verdict = grep -hE "^(proof|Named verdict):" $(1)
named_points = grep -hE "^(differs|named but equal):" $(1)
