# Synthesis of a cone onto spare types alone. It stands here and not in
# tools.mk, whose content every layout stage hashes.
# $(call synthesize_spares,TOP,OUT_DIR,RTL_FILES,SDC,SPARE_TYPES)
synthesize_spares = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_SPARES="$(5)" SYNTH_THREADS=$(THREADS) \
	gatesyn tools/spare_cone.tcl > $(2)/synth.log 2>&1

# pins that the router found no access to, as instance and pin a line
route_blocked_pins = sed -nE 's|.*No access point for ([^ /]+)/([^ ]+) .*|\1\t\2|p' $(1)
