# sgr_chip on the ECO'd sgr_core: the routed top as it is, with the block's views, abstract and GDS from the ECO

.PHONY: chip-eco chip-eco-signoff

CHIP_ECO := $(BUILD)/sgr_chip_eco
CHIP_ECO_VIEWS := $(CHIP_ECO)/views
CHIP_ECO_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(CHIP_ECO_VIEWS)/sgr_core_$(corner).lib)

chip-eco: $(CHIP_ECO)/1_synth.v $(CHIP_ECO_LIBS) $(CHIP_ECO)/6_final.gds

# The block's views read sign-off's parasitics of the ECO (make irq-eco-rc)
ECO_RC := $(ECO_FINAL_RC)/parasitics

# Stop with the target to run when an input from another flow is missing
chip_eco_input = @test -f $(1) || { echo "$(1) is missing: run $(2) first"; exit 1; }

# The routed top and the ECO'd block are read, never rebuilt, from here: their hashes go into the stamps instead of
# prerequisites, so that a new route or ECO reruns these steps while this target never starts the chip's or the
# core's flow
$(CHIP_ECO)/block.stamp: flow/sgr_core/views.tcl flow/sgr_core/func.sdc flow/setup.tcl flow/sgr_chip/abstract.tcl FORCE
	$(call chip_eco_input,$(ECO)/6_final.odb,make irq-eco)
	$(call chip_eco_input,$(ECO_RC)/slow_1p08V_125C.spef,make irq-eco-rc)
	$(call stamp,$(shell sha256sum $(ECO)/6_final.odb $(ECO_RC)/*.spef 2>/dev/null))

# The top's netlist is taken as it was routed, which holds only while the RTL patch leaves the top's RTL alone
$(CHIP_ECO)/top.stamp: eco/chip_eco.tcl flow/setup.tcl eco/irq_polarity_rtl.patch FORCE
	$(call chip_eco_input,$(CHIP)/6_final.odb,make chip-route)
	$(call chip_eco_input,$(CHIP)/1_synth.v,make chip-route)
	@if grep -q '^+++ b/rtl/sgr_chip\.v' eco/irq_polarity_rtl.patch; then \
		echo "eco/irq_polarity_rtl.patch changes rtl/sgr_chip.v, so the routed top's netlist does not serve"; exit 1; fi
	$(call stamp,$(shell sha256sum $(CHIP)/6_final.odb $(CHIP)/1_synth.v 2>/dev/null))

$(CHIP_ECO)/1_synth.v: $(CHIP_ECO)/top.stamp
	cp $(CHIP)/1_synth.v $@

# Timing views of the ECO'd block in the functional mode, one session for each corner, and its abstract
$(CHIP_ECO_VIEWS)/sgr_core.lef: $(CHIP_ECO)/block.stamp
	mkdir -p $(CHIP_ECO)/logs
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		IN=$(ECO)/6_final.odb VIEWS=$(CHIP_ECO_VIEWS) CORNER=$$corner MODE=func STAGE=routed SPEF=$(ECO_RC)/$$corner.spef \
			$(CHIP_RUN) openroad -no_init -exit flow/sgr_core/views.tcl 2>&1 | tee $(CHIP_ECO)/logs/views_func_$$corner.log; \
	done

$(CHIP_ECO_LIBS): $(CHIP_ECO_VIEWS)/sgr_core.lef

$(CHIP_ECO)/sgr_core.lef: $(CHIP_ECO_VIEWS)/sgr_core.lef
	IN=$(ECO)/6_final.odb VIEW=$< OUT=$@ $(CHIP_RUN) openroad -no_init -exit flow/sgr_chip/abstract.tcl 2>&1 | tee $(CHIP_ECO)/logs/abstract.log

# The routed top on the ECO'd abstract, then the same final checks and DEF as the chip's
$(CHIP_ECO)/5_eco.odb: $(CHIP_ECO)/top.stamp $(CHIP_ECO)/sgr_core.lef
	IN=$(CHIP)/6_final.odb CORE_LEF=$(CHIP_ECO)/sgr_core.lef OUT=$@ \
		$(CHIP_RUN) openroad -no_init -exit eco/chip_eco.tcl 2>&1 | tee $(CHIP_ECO)/logs/5_eco.log

$(CHIP_ECO)/6_final.odb: $(CHIP_ECO)/5_eco.odb $(call src,flow/setup.tcl flow/sgr_chip/final.tcl)
	IN=$< OUT=$@ $(CHIP_RUN) openroad -no_init -exit flow/sgr_chip/final.tcl 2>&1 | tee $(CHIP_ECO)/logs/6_final.log

# Stream as the chip does, with the ECO'd abstract in the technology file and the ECO's GDS for the block
$(CHIP_ECO)/klayout.lyt: $(PLATFORM)/sg13g2.lyt $(CHIP_ECO)/sgr_core.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(CHIP_ECO) \
		--lef-files $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		$(KIT)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef $(abspath $(CHIP_ECO)/sgr_core.lef) \
		--map-files $(PLATFORM)/sg13g2.map

$(CHIP_ECO)/gds.stamp: $(CHIP_ECO)/6_final.odb $(CHIP_ECO)/klayout.lyt FORCE
	$(call chip_eco_input,$(ECO)/6_final.gds,make irq-eco)
	$(call stamp,$(shell sha256sum $(ECO)/6_final.gds 2>/dev/null))

$(CHIP_ECO)/6_1_merged.gds: $(CHIP_ECO)/gds.stamp
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	taskset -c $(CHIP_CPUS) klayout -zz -r $(FLOW_HOME)/util/def2stream.py -rd design_name=sgr_chip \
		-rd in_def=$(CHIP_ECO)/6_final.def -rd tech_file=$(CHIP_ECO)/klayout.lyt -rd layer_map= -rd seal_file= -rd out_file=$@ \
		-rd in_files="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds $(ECO)/6_final.gds" \
		2>&1 | tee $(CHIP_ECO)/logs/6_1_merged.log

# Seal ring, metal fill, device fill and the block's metal fill, each step of flow/sgr_chip/finish.py as the chip runs it
$(CHIP_ECO)/6_2_seal.gds: $(CHIP_ECO)/6_1_merged.gds $(call src,flow/sgr_chip/finish.py)
	$(KLAYOUT_RUN) -r flow/sgr_chip/finish.py -rd step=seal -rd input=$< -rd def_file=$(CHIP_ECO)/6_final.def -rd output=$@ \
		2>&1 | tee $(CHIP_ECO)/logs/6_2_seal.log

$(CHIP_ECO)/6_3_metal_fill.gds: $(CHIP_ECO)/6_2_seal.gds
	$(KLAYOUT_RUN) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py -rd output_file=$@ -rd no_activ $< \
		2>&1 | tee $(CHIP_ECO)/logs/6_3_metal_fill.log

$(CHIP_ECO)/6_4_device_fill.gds: $(CHIP_ECO)/6_2_seal.gds $(call src,flow/sgr_chip/finish.py)
	$(KLAYOUT_RUN) -r flow/sgr_chip/finish.py -rd step=fill -rd input=$< -rd output=$@ 2>&1 | tee $(CHIP_ECO)/logs/6_4_device_fill.log

CHIP_ECO_BLOCK_FILL := $(foreach layer,Metal2 Metal3 Metal4 Metal5,$(CHIP_ECO)/6_5_block_fill_$(layer).gds)

$(CHIP_ECO)/6_5_block_fill.stamp: $(CHIP_ECO)/6_3_metal_fill.gds $(call src,flow/sgr_chip/finish.py)
	for layer in Metal2 Metal3 Metal4 Metal5; do \
		$(KLAYOUT_RUN) -r flow/sgr_chip/finish.py -rd step=metal -rd block=sgr_core -rd layer=$$layer -rd input=$< \
			-rd output=$(CHIP_ECO)/6_5_block_fill_$$layer.gds > $(CHIP_ECO)/logs/6_5_block_fill_$$layer.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job; done
	tail -n 2 $(CHIP_ECO)/logs/6_5_block_fill_Metal*.log
	touch $@

$(CHIP_ECO_BLOCK_FILL): $(CHIP_ECO)/6_5_block_fill.stamp

$(CHIP_ECO)/6_final.gds: $(CHIP_ECO)/6_3_metal_fill.gds $(CHIP_ECO)/6_4_device_fill.gds $(CHIP_ECO_BLOCK_FILL) $(call src,flow/sgr_chip/finish.py)
	$(KLAYOUT_RUN) -r flow/sgr_chip/finish.py -rd step=merge -rd input=$< \
		-rd filled="$(CHIP_ECO)/6_4_device_fill.gds $(CHIP_ECO_BLOCK_FILL)" -rd output=$@ 2>&1 | tee $(CHIP_ECO)/logs/6_final_gds.log

# Sign-off run of the chip on the ECO'd block
# It reads the ECO's finished sign-off run (build/signoff/sgr_core_eco/report.json) for the block's DRC, LVS, power
# and level, so it follows make irq-eco-signoff.
CHIP_ECO_SIGNOFF = signoff run signoff/sgr_chip_eco.toml -D build=$(BUILD) -j $(1) --record --out build/signoff/sgr_chip_eco 2>&1 \
	| tee $(CHIP_ECO)/logs/signoff.log
chip-eco-signoff: chip-eco
	$(call CHIP_ECO_SIGNOFF,4)
