# Hand-off views of sgr_core and sgr_chip, and the pinout

.PHONY: handoff handoff-inputs pinout

# The hand-off reads the final databases and the sign-off runs, and never starts the flow: each input's hash goes
# into a stamp, as the ECO does with the routed core. A trial may point these folders elsewhere, and
# HANDOFF_STAGE=placed writes the views and constraints of a placed database, as VIEW_STAGE does.
HANDOFF ?= $(dir $(BUILD:%/=%))handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_BLOCK ?= $(BUILD)/sgr_core_eco
HANDOFF_CHIP ?= $(BUILD)/sgr_chip_eco
HANDOFF_STAGE ?= routed
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist

HANDOFF_CORE_RUN ?= $(HANDOFF_SIGNOFF)/sgr_core_eco
HANDOFF_CHIP_RUN ?= $(HANDOFF_SIGNOFF)/sgr_chip_eco
HANDOFF_INPUTS = $(HANDOFF_BLOCK)/6_final.odb $(HANDOFF_BLOCK)/6_final.gds $(HANDOFF_CHIP)/6_final.odb $(HANDOFF_CHIP)/6_final.gds \
	$(foreach run,$(HANDOFF_CORE_RUN) $(HANDOFF_CHIP_RUN),$(run)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(run)/parasitics/$(corner).spef))

HANDOFF_CORE := $(HANDOFF)/sgr_core
HANDOFF_TOP := $(HANDOFF)/sgr_chip
HANDOFF_VIEWS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CORE)/lib/$(if $(filter func,$(mode)),sgr_core,sgr_core_$(mode))_$(corner).lib))
HANDOFF_FILES := $(HANDOFF_CORE)/sgr_core.gds $(HANDOFF_CORE)/sgr_core.lef $(HANDOFF_CORE)/sgr_core.v $(HANDOFF_VIEWS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CORE)/spef/sgr_core_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORE)/sdc/sgr_core_$(mode).sdc $(HANDOFF_CORE)/sdc/source/$(mode).sdc) \
	$(HANDOFF_TOP)/sgr_chip.gds $(HANDOFF_TOP)/sgr_chip.v $(HANDOFF_TOP)/sgr_chip_supplies.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/spef/sgr_chip_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/sdc/sgr_chip_$(mode).sdc $(HANDOFF_TOP)/sdc/source/$(mode).sdc)

handoff: handoff-inputs $(HANDOFF)/MANIFEST.tsv
	@echo "make handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.tsv"

# Name every missing input at once
handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
		if [ ! -f $$file ]; then echo "make handoff: missing $$file"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then \
		echo "make handoff: $$missing inputs missing; the hand-off needs the ECO'd core (make irq-eco), the chip on the ECO'd core (make chip-eco) and both sign-off runs ($(HANDOFF_CORE_RUN), $(HANDOFF_CHIP_RUN)), and builds none of them"; \
		exit 1; \
	fi

# Stamps on the hashes of the final files
define handoff_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "make handoff: missing $$file ($(2))"; exit 1; }; done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HANDOFF_WORK)/block.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_BLOCK)/6_final.odb,run make irq-eco)

$(HANDOFF_WORK)/block_gds.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_BLOCK)/6_final.gds,run make irq-eco)

$(HANDOFF_WORK)/chip.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_CHIP)/6_final.odb,run make chip-eco)

$(HANDOFF_WORK)/chip_gds.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_CHIP)/6_final.gds,run make chip-eco)

$(HANDOFF_WORK)/block_spef.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_CORE_RUN)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CORE_RUN)/parasitics/$(corner).spef),run make irq-eco-signoff)

$(HANDOFF_WORK)/chip_spef.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_CHIP_RUN)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHIP_RUN)/parasitics/$(corner).spef),run make chip-eco-signoff)

# sgr_core: GDS and netlist of the ECO'd block
$(HANDOFF_CORE)/sgr_core.gds: $(HANDOFF_WORK)/block_gds.stamp
	mkdir -p $(@D)
	cp $(HANDOFF_BLOCK)/6_final.gds $@

$(HANDOFF_CORE)/sgr_core.v: $(HANDOFF_WORK)/block.stamp $(call src,flow/handoff/netlist.tcl)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	IN=$(HANDOFF_BLOCK)/6_final.odb NETLIST=$@ openroad -no_init -exit flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/sgr_core_netlist.log

# sgr_core: timing models and abstract as the chip reads them, one openroad session and folder for each mode and
# corner, since views.tcl writes scratch files of fixed names into its folder
define handoff_view
$(HANDOFF_WORK)/views/$(1)_$(2)/$(3)_$(2).lib: $(HANDOFF_WORK)/block.stamp $(HANDOFF_WORK)/block_spef.stamp $(call src,flow/sgr_core/views.tcl $(4))
	mkdir -p $(HANDOFF_LOGS)
	rm -rf $$(@D)
	IN=$(HANDOFF_BLOCK)/6_final.odb VIEWS=$$(@D) CORNER=$(2) MODE=$(1) STAGE=$(HANDOFF_STAGE) SPEF=$(HANDOFF_CORE_RUN)/parasitics/$(2).spef \
		openroad -no_init -exit flow/sgr_core/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views_$(1)_$(2).log

$(HANDOFF_CORE)/lib/$(3)_$(2).lib: $(HANDOFF_WORK)/views/$(1)_$(2)/$(3)_$(2).lib
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,func,$(corner),sgr_core,flow/sgr_core/func.sdc)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,shift,$(corner),sgr_core_shift,flow/sgr_core/shift.sdc)))

$(HANDOFF_WORK)/views/func_slow_1p08V_125C/sgr_core.lef: $(HANDOFF_WORK)/views/func_slow_1p08V_125C/sgr_core_slow_1p08V_125C.lib

# The abstract carries antenna figures on its pins, as the copy that the chip is built on does
$(HANDOFF_CORE)/sgr_core.lef: $(HANDOFF_WORK)/views/func_slow_1p08V_125C/sgr_core.lef $(call src,flow/sgr_chip/abstract.tcl flow/setup.tcl)
	mkdir -p $(@D)
	IN=$(HANDOFF_BLOCK)/6_final.odb VIEW=$< OUT=$@ openroad -no_init -exit flow/sgr_chip/abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/sgr_core_abstract.log

# Parasitics: the sign-off runs' extractions, checked against the databases that are handed off
$(HANDOFF_CORE)/spef/sgr_core_%.spef: $(HANDOFF_WORK)/block_spef.stamp $(HANDOFF_WORK)/block.stamp $(call src,flow/handoff/spef.py)
	mkdir -p $(@D) $(HANDOFF_WORK)/sources
	python3 flow/handoff/spef.py $(HANDOFF_CORE_RUN) $* $(HANDOFF_BLOCK)/6_final.odb $@ > $(HANDOFF_WORK)/sources/sgr_core_$*.spef.tsv

$(HANDOFF_TOP)/spef/sgr_chip_%.spef: $(HANDOFF_WORK)/chip_spef.stamp $(HANDOFF_WORK)/chip.stamp $(call src,flow/handoff/spef.py)
	mkdir -p $(@D) $(HANDOFF_WORK)/sources
	python3 flow/handoff/spef.py $(HANDOFF_CHIP_RUN) $* $(HANDOFF_CHIP)/6_final.odb $@ > $(HANDOFF_WORK)/sources/sgr_chip_$*.spef.tsv

# Constraints: each mode's committed file, and the same read on the final database and written out as plain SDC,
# since the committed files source sign-off's clock-arrival procedures and each other. The core's port budgets count
# from a register that those procedures pick on the slow corner's parasitics.
$(HANDOFF_CORE)/sdc/source/%.sdc: flow/sgr_core/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/sdc/source/%.sdc: flow/sgr_chip/%.sdc
	mkdir -p $(@D)
	cp $< $@

HANDOFF_SDC_SPEF := $(if $(filter placed,$(HANDOFF_STAGE)),,$(HANDOFF_CORE)/spef/sgr_core_slow_1p08V_125C.spef)
$(HANDOFF_CORE)/sdc/sgr_core_%.sdc: $(HANDOFF_WORK)/block.stamp $(HANDOFF_SDC_SPEF) $(call src,flow/sgr_core/%.sdc flow/sgr_core/func.sdc flow/handoff/sdc.tcl)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	IN=$(HANDOFF_BLOCK)/6_final.odb LEVEL=sgr_core MODE=$* STAGE=$(HANDOFF_STAGE) SPEF=$(HANDOFF_SDC_SPEF) OUT=$@ \
		openroad -no_init -exit flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/sgr_core_sdc_$*.log

$(HANDOFF_TOP)/sdc/sgr_chip_%.sdc: $(HANDOFF_WORK)/chip.stamp $(call src,flow/sgr_chip/%.sdc flow/sgr_chip/func.sdc flow/handoff/sdc.tcl)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	IN=$(HANDOFF_CHIP)/6_final.odb LEVEL=sgr_chip MODE=$* OUT=$@ \
		openroad -no_init -exit flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/sgr_chip_sdc_$*.log

# sgr_chip: GDS, and the netlist with and without supply pins
$(HANDOFF_TOP)/sgr_chip.gds: $(HANDOFF_WORK)/chip_gds.stamp
	mkdir -p $(@D)
	cp $(HANDOFF_CHIP)/6_final.gds $@

$(HANDOFF_TOP)/sgr_chip_supplies.v: $(HANDOFF_TOP)/sgr_chip.v

$(HANDOFF_TOP)/sgr_chip.v: $(HANDOFF_WORK)/chip.stamp $(call src,flow/handoff/netlist.tcl)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	IN=$(HANDOFF_CHIP)/6_final.odb NETLIST=$@ SUPPLY_NETLIST=$(HANDOFF_TOP)/sgr_chip_supplies.v \
		openroad -no_init -exit flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/sgr_chip_netlist.log

# Manifest: size, hash and source of every file, and the commit that made them
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) $(call src,flow/handoff/manifest.py)
	python3 flow/handoff/manifest.py $(HANDOFF) $(HANDOFF_WORK)/sources \
		sgr_core/sgr_core.gds=$(HANDOFF_BLOCK)/6_final.gds \
		sgr_core/sgr_core.v="$(HANDOFF_BLOCK)/6_final.odb, flow/handoff/netlist.tcl" \
		sgr_core/sgr_core.lef="$(HANDOFF_BLOCK)/6_final.odb, flow/sgr_core/views.tcl and flow/sgr_chip/abstract.tcl" \
		$(foreach file,$(HANDOFF_VIEWS),$(patsubst $(HANDOFF)/%,%,$(file))="$(HANDOFF_BLOCK)/6_final.odb, flow/sgr_core/views.tcl") \
		$(foreach mode,$(HANDOFF_MODES),sgr_core/sdc/source/$(mode).sdc=flow/sgr_core/$(mode).sdc \
			sgr_core/sdc/sgr_core_$(mode).sdc="flow/sgr_core/$(mode).sdc on $(HANDOFF_BLOCK)/6_final.odb, flow/handoff/sdc.tcl") \
		sgr_chip/sgr_chip.gds=$(HANDOFF_CHIP)/6_final.gds \
		sgr_chip/sgr_chip.v="$(HANDOFF_CHIP)/6_final.odb, flow/handoff/netlist.tcl" \
		sgr_chip/sgr_chip_supplies.v="$(HANDOFF_CHIP)/6_final.odb, flow/handoff/netlist.tcl" \
		$(foreach mode,$(HANDOFF_MODES),sgr_chip/sdc/source/$(mode).sdc=flow/sgr_chip/$(mode).sdc \
			sgr_chip/sdc/sgr_chip_$(mode).sdc="flow/sgr_chip/$(mode).sdc on $(HANDOFF_CHIP)/6_final.odb, flow/handoff/sdc.tcl")

# Pinout of the chip from its final database, the chip on the ECO'd core, whose pads and top are the routed chip's
PINOUT_DB ?= $(BUILD)/sgr_chip_eco/6_final.odb
pinout:
	@test -f $(PINOUT_DB) || { echo "make pinout: missing $(PINOUT_DB); run make chip-eco first"; exit 1; }
	openroad -python -exit scripts/pinout.py $(PINOUT_DB) doc/pinout.rst
