# Metal-only ECO of sgr_core: hl_irq active low on a spare inverter

.PHONY: irq-eco irq-eco-rc irq-eco-signoff

ECO_COPY := build/eco
ECO := $(BUILD)/sgr_core_eco
ECO_PATCHES := eco/irq_polarity_rtl.patch eco/irq_polarity_bench.patch
ECO_RTL = $(call files_of,designs/sgr_core_eco.json)

irq-eco: $(ECO)/1_synth.v $(ECO)/6_final.gds

# Copy the RTL and the bench, and patch the copy; the listing of the patched files lets synthesis see a change
$(ECO_COPY)/patch.stamp: $(CORE_RTL) rtl/sgr_chip.v tb/sgr_chip_tb.sv $(ECO_PATCHES) FORCE
	$(call stamp)

$(ECO_COPY)/patched.sha256: $(ECO_COPY)/patch.stamp
	rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb
	cp -r rtl tb $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_COPY) < $$patch; done
	sha256sum $(ECO_COPY)/rtl/*.v $(ECO_COPY)/tb/* > $@

# Synthesis of the patched RTL, which equivalence and gate simulation compare with the ECO's netlist
$(ECO)/synth.stamp: $(ECO_COPY)/patched.sha256 flow/synth.tcl flow/abc.script FORCE
	$(call stamp,$(PERIOD_NS))

$(ECO)/1_synth.v: $(ECO)/synth.stamp
	mkdir -p $(ECO)/synth
	TOP=sgr_core OUT=$(ECO)/synth RTL="$(ECO_RTL)" yosys -q -l $(ECO)/synth/yosys.log -c flow/synth.tcl
	cp $(ECO)/synth/sgr_core.v $@

# The routed core is read, never rebuilt, from here: its hash goes into the stamp instead of a prerequisite, so
# that a new route reruns the ECO while this target never starts the core's flow
$(ECO)/eco.stamp: eco/irq_polarity.tcl flow/setup.tcl FORCE
	@test -f $(CORE)/6_final.odb || { echo "$(CORE)/6_final.odb is missing: run make route first"; exit 1; }
	$(call stamp,$(shell sha256sum $(CORE)/6_final.odb 2>/dev/null))

$(ECO)/6_final.odb: $(ECO)/eco.stamp
	mkdir -p $(ECO)/logs
	IN=$(CORE)/6_final.odb OUT=$@ openroad -no_init -exit eco/irq_polarity.tcl 2>&1 | tee $(ECO)/logs/6_eco.log

# Stream as the core's gds target does, with the technology file beside the ECO's DEF
$(ECO)/6_final.gds: $(ECO)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt --output $(ECO)/klayout.lyt \
		--lef-files $(CORE_LEFS) --reference-dir $(ECO) --map-files $(PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=sgr_core -rd in_def=$(ECO)/6_final.def -rd in_files="$(CORE_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(ECO)/klayout.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO)/logs/6_gds.log

# Sign-off's parasitics of the ECO, one SPEF for each corner, for the block's views in the chip built on it. Only the
# SPEFs are used here, as for the core's views, so that the chip on the ECO need not wait for the ECO's whole run.
ECO_FINAL_RC := $(ECO)/final_rc
irq-eco-rc: $(ECO_FINAL_RC)/spef.sha256

$(ECO)/final_rc.stamp: $(ECO)/6_final.odb $(ECO)/6_final.gds $(ECO)/1_synth.v signoff/sgr_core_eco.toml signoff/sgr_core.limits.toml FORCE
	$(call stamp)

$(ECO_FINAL_RC)/spef.sha256: $(ECO)/final_rc.stamp
	signoff run signoff/sgr_core_eco.toml --only parasitics -D build=$(BUILD) --out $(ECO_FINAL_RC) \
		> $(ECO)/logs/final_rc.log 2>&1 || tail -n 5 $(ECO)/logs/final_rc.log
	sha256sum $(ECO_FINAL_RC)/parasitics/{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef > $@

# Sign-off run of the ECO against the routed core
ECO_SIGNOFF = signoff run signoff/sgr_core_eco.toml -j $(1) --record --out build/signoff/sgr_core_eco 2>&1 | tee $(ECO)/logs/signoff.log
irq-eco-signoff: irq-eco
	$(call ECO_SIGNOFF,$(THREADS))
