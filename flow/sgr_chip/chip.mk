# sgr_chip: pad ring, core ring and routing around the hardened sgr_core

.PHONY: chip chip-floorplan chip-route chip-early chip-signoff chip-images

# Four threads on four pinned cores
CHIP_CPUS ?= 0-3
CHIP_RUN := THREADS=4 taskset -c $(CHIP_CPUS)
KLAYOUT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout taskset -c $(CHIP_CPUS) klayout -n sg13g2 -zz

# The top is built on a copy of sgr_core's abstract that carries antenna figures, from the database of its views
CHIP_CORE_LEF := $(CHIP)/sgr_core.lef

CHIP_COMMON := $(COMMON) flow/sgr_chip/pads.tcl

chip: $(CHIP)/6_final.gds
chip-floorplan: $(CHIP)/3_pdn.odb
chip-route: $(CHIP)/6_final.odb

$(VIEWS)/sgr_core.lef: $(VIEW_DB) $(VIEW_SOURCES)
	$(MAKE) views

CHIP_VIEWS := $(foreach view,sgr_core sgr_core_shift,$(VIEWS)/$(view)_slow_1p08V_125C.lib $(VIEWS)/$(view)_fast_1p32V_m40C.lib)
$(CHIP_VIEWS): $(VIEWS)/sgr_core.lef

$(CHIP_CORE_LEF): $(VIEWS)/sgr_core.lef $(VIEW_DB) $(call src,flow/setup.tcl flow/sgr_chip/abstract.tcl)
	mkdir -p $(CHIP)/logs
	IN=$(VIEW_DB) VIEW=$< OUT=$@ $(CHIP_RUN) openroad -no_init -exit flow/sgr_chip/abstract.tcl 2>&1 | tee $(CHIP)/logs/abstract.log

# Floorplan: outline, block, pads and bond pads
$(CHIP)/floorplan.stamp: $(CHIP)/1_synth.v $(CHIP_CORE_LEF) $(CHIP_COMMON) flow/sgr_chip/floorplan.tcl FORCE
	$(call stamp)

$(CHIP)/2_floorplan.odb: $(CHIP)/floorplan.stamp
	mkdir -p $(CHIP)/logs
	NETLIST=$(CHIP)/1_synth.v CORE_LEF=$(CHIP_CORE_LEF) OUT=$@ $(CHIP_RUN) openroad -no_init -exit flow/sgr_chip/floorplan.tcl 2>&1 | tee $(CHIP)/logs/2_floorplan.log

# Power grid: core ring, pad straps and the TopMetal2 straps over the block
$(CHIP)/pdn.stamp: $(CHIP)/2_floorplan.odb $(CHIP_COMMON) flow/sgr_chip/pdn.tcl FORCE
	$(call stamp)

$(CHIP)/3_pdn.odb: $(CHIP)/pdn.stamp
	IN=$(CHIP)/2_floorplan.odb OUT=$@ $(CHIP_RUN) openroad -no_init -exit flow/sgr_chip/pdn.tcl 2>&1 | tee $(CHIP)/logs/3_pdn.log

# Antenna diodes beside the block's pins, and buffers at its outputs that reach a far pad
$(CHIP)/place.stamp: $(CHIP)/3_pdn.odb $(CHIP_COMMON) flow/sgr_chip/diodes.tcl FORCE
	$(call stamp)

$(CHIP)/4_1_diodes.odb: $(CHIP)/place.stamp
	IN=$(CHIP)/3_pdn.odb OUT=$@ $(CHIP_RUN) openroad -no_init -exit flow/sgr_chip/diodes.tcl 2>&1 | tee $(CHIP)/logs/4_1_diodes.log

# Hold repair in func, then in shift, each session with its own views of the block. The bist mode times as func
# at this level, so the func session covers it.
$(CHIP)/hold.stamp: $(CHIP)/4_1_diodes.odb $(CHIP_COMMON) flow/sgr_chip/hold.tcl flow/sgr_chip/func.sdc flow/sgr_chip/shift.sdc $(CHIP_VIEWS) FORCE
	$(call stamp)

$(CHIP)/4_place.odb: $(CHIP)/hold.stamp
	IN=$(CHIP)/4_1_diodes.odb MODE=func VIEWS=$(VIEWS) OUT=$(CHIP)/4_2_hold_func.odb \
		$(CHIP_RUN) openroad -no_init -exit flow/sgr_chip/hold.tcl 2>&1 | tee $(CHIP)/logs/4_2_hold_func.log
	IN=$(CHIP)/4_2_hold_func.odb MODE=shift VIEWS=$(VIEWS) OUT=$@ \
		$(CHIP_RUN) openroad -no_init -exit flow/sgr_chip/hold.tcl 2>&1 | tee $(CHIP)/logs/4_3_hold_shift.log

# Global and detailed routing
$(CHIP)/route.stamp: $(CHIP)/4_place.odb $(CHIP_COMMON) flow/sgr_chip/route.tcl FORCE
	$(call stamp)

$(CHIP)/5_route.odb: $(CHIP)/route.stamp
	mkdir -p $(CHIP)/reports
	IN=$(CHIP)/4_place.odb GLOBAL=$(CHIP)/5_1_grt.odb OUT=$@ REPORTS=$(CHIP)/reports \
		$(CHIP_RUN) openroad -no_init -exit flow/sgr_chip/route.tcl 2>&1 | tee $(CHIP)/logs/5_route.log

$(CHIP)/5_1_grt.odb: $(CHIP)/5_route.odb

$(CHIP)/6_final.odb: $(CHIP)/5_route.odb $(call src,flow/setup.tcl flow/sgr_chip/final.tcl)
	IN=$< OUT=$@ $(CHIP_RUN) openroad -no_init -exit flow/sgr_chip/final.tcl 2>&1 | tee $(CHIP)/logs/6_final.log

# Stream the DEF with every cell's GDS. The technology file's LEF paths count from the DEF's folder, or the vias are lost.
$(CHIP)/klayout.lyt: $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(CHIP_CORE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(CHIP) \
		--lef-files $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
		$(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(abspath $(CHIP_CORE_LEF)) \
		--map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# The block's GDS: its own stream, or for a trial on the placed views the placed block with its rows filled
CHIP_BLOCK_GDS = $(if $(filter placed,$(VIEW_STAGE)),$(CHIP)/sgr_core_placed.gds,$(CORE)/6_final.gds)

$(CHIP)/sgr_core_placed.gds: $(CORE)/4_place.odb $(call src,flow/setup.tcl flow/sgr_chip/placed_block.tcl)
	mkdir -p $(CHIP)/logs
	IN=$< OUT=$(CHIP)/sgr_core_placed.def $(CHIP_RUN) openroad -no_init -exit flow/sgr_chip/placed_block.tcl 2>&1 | tee $(CHIP)/logs/placed_block.log
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt --output $(CHIP)/sgr_core_placed.lyt \
		--lef-files $(CORE_LEFS) --reference-dir $(CHIP) --map-files $(PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	taskset -c $(CHIP_CPUS) klayout -zz -rd design_name=sgr_core -rd in_def=$(CHIP)/sgr_core_placed.def -rd in_files="$(CORE_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(CHIP)/sgr_core_placed.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CHIP)/logs/placed_block_gds.log

# The SRAMs' bit-cell views are empty in the kit's GDS, as in the block's own stream
$(CHIP)/6_1_merged.gds: $(CHIP)/6_final.odb $(CHIP)/klayout.lyt $(CHIP_BLOCK_GDS)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	taskset -c $(CHIP_CPUS) klayout -zz -r $(FLOW_HOME)/util/def2stream.py -rd design_name=sgr_chip \
		-rd in_def=$(CHIP)/6_final.def -rd tech_file=$(CHIP)/klayout.lyt -rd layer_map= -rd seal_file= -rd out_file=$@ \
		-rd in_files="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds $(CHIP_BLOCK_GDS)" \
		2>&1 | tee $(CHIP)/logs/6_1_merged.log

# Seal ring, then the kit's metal fill, and an own Activ and GatPoly fill off the cells, since the kit's is too slow
$(CHIP)/6_2_seal.gds: $(CHIP)/6_1_merged.gds $(call src,flow/sgr_chip/finish.py)
	$(KLAYOUT_RUN) -r flow/sgr_chip/finish.py -rd step=seal -rd input=$< -rd def_file=$(CHIP)/6_final.def -rd output=$@ 2>&1 | tee $(CHIP)/logs/6_2_seal.log

$(CHIP)/6_3_metal_fill.gds: $(CHIP)/6_2_seal.gds
	$(KLAYOUT_RUN) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py -rd output_file=$@ -rd no_activ $< \
		2>&1 | tee $(CHIP)/logs/6_3_metal_fill.log

$(CHIP)/6_4_device_fill.gds: $(CHIP)/6_2_seal.gds $(call src,flow/sgr_chip/finish.py)
	$(KLAYOUT_RUN) -r flow/sgr_chip/finish.py -rd step=fill -rd input=$< -rd output=$@ 2>&1 | tee $(CHIP)/logs/6_4_device_fill.log

# Metal fill over the block, one layer a process, where the kit's fill leaves windows under the density limit
CHIP_BLOCK_FILL := $(foreach layer,Metal2 Metal3 Metal4 Metal5,$(CHIP)/6_5_block_fill_$(layer).gds)

$(CHIP)/6_5_block_fill.stamp: $(CHIP)/6_3_metal_fill.gds $(call src,flow/sgr_chip/finish.py)
	for layer in Metal2 Metal3 Metal4 Metal5; do \
		$(KLAYOUT_RUN) -r flow/sgr_chip/finish.py -rd step=metal -rd block=sgr_core -rd layer=$$layer -rd input=$< \
			-rd output=$(CHIP)/6_5_block_fill_$$layer.gds > $(CHIP)/logs/6_5_block_fill_$$layer.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job; done
	tail -n 2 $(CHIP)/logs/6_5_block_fill_Metal*.log
	touch $@

$(CHIP_BLOCK_FILL): $(CHIP)/6_5_block_fill.stamp

$(CHIP)/6_final.gds: $(CHIP)/6_3_metal_fill.gds $(CHIP)/6_4_device_fill.gds $(CHIP_BLOCK_FILL) $(call src,flow/sgr_chip/finish.py)
	$(KLAYOUT_RUN) -r flow/sgr_chip/finish.py -rd step=merge -rd input=$< \
		-rd filled="$(CHIP)/6_4_device_fill.gds $(CHIP_BLOCK_FILL)" -rd output=$@ 2>&1 | tee $(CHIP)/logs/6_final_gds.log

# Sign-off: constraints on the placed top, and the whole run on this build's views and block GDS
CHIP_SIGNOFF_VARS = -D build=$(BUILD) -D block_gds=$(CHIP_BLOCK_GDS)
CHIP_SIGNOFF_JOBS = signoff run signoff/sgr_chip.toml $(CHIP_SIGNOFF_VARS) -j $(1) --record --out build/signoff/sgr_chip
CHIP_SIGNOFF = $(call CHIP_SIGNOFF_JOBS,8)

chip-early: $(CHIP)/4_place.odb
	signoff run signoff/sgr_chip.toml $(CHIP_SIGNOFF_VARS) -j 4 --early $<

chip-signoff: $(CHIP)/6_final.gds
	$(CHIP_SIGNOFF)

# Pictures of the routed top, under a virtual display
chip-images: $(CHIP)/6_final.odb
	printf 'read_db %s\ngui::show "source flow/sgr_chip/images.tcl" false\n' $< > $(CHIP)/images.tcl
	IMAGES=$(CHIP)/images xvfb-run -a openroad -no_init -exit $(CHIP)/images.tcl
