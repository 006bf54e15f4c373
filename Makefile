# asolo-sgr build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export FLOW := flow
export THREADS ?= 8
export TMPDIR := /tmp
export PERIOD_NS := 8.695

BUILD ?= build/flow
CORE := $(BUILD)/sgr_core
CHIP := $(BUILD)/sgr_chip

files_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
CORE_RTL := $(call files_of,designs/sgr_core.json)
CHIP_RTL := rtl/sgr_chip.v

COMMON := flow/setup.tcl flow/lib.tcl
CORE_SDC := flow/sgr_core/flow.sdc

# Rewrite a stamp only when the hashes of its inputs change, so that a stage reruns on new content, not new dates.
# Paths in the build folder are written relative to it, so that a build folder can move.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's| $(BUILD)/| BUILD/|'; echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Content stamps of committed files, for the rules that name a source file beside their build inputs: a stamp is
# rewritten only when its file's content changes, so that a new checkout beside an existing build folder reruns
# only what its changes reach.
src = $(foreach file,$(1),$(BUILD)/src/$(file).sha256)
$(BUILD)/src/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all synth floorplan place cts grt route gds views signoff signoff-core core-checks strict-antenna strict-antenna-selftest keepout-selftest flat-timing pin-agreement images route-image chip-picture clock-report cells-by-function power-split ci clean FORCE
FORCE:

all: place

# Synthesis
synth: $(CORE)/1_synth.v $(CHIP)/1_synth.v

$(CORE)/synth.stamp: $(CORE_RTL) flow/synth.tcl flow/abc.script FORCE
	$(call stamp,$(PERIOD_NS))

$(CORE)/1_synth.v: $(CORE)/synth.stamp
	mkdir -p $(CORE)/synth runs
	TOP=sgr_core OUT=$(CORE)/synth RTL="$(CORE_RTL)" yosys -q -l $(CORE)/synth/yosys.log -c flow/synth.tcl
	cp $(CORE)/synth/sgr_core.v $@
	tclsh flow/cells_by_unit.tcl $(CORE)/synth/stat.json sgr_core > runs/sgr_core_cells.csv
	cat runs/sgr_core_cells.csv

$(CHIP)/synth.stamp: $(CHIP_RTL) rtl/sgr_core.v flow/synth.tcl flow/abc.script FORCE
	$(call stamp,$(PERIOD_NS))

$(CHIP)/1_synth.v: $(CHIP)/synth.stamp
	mkdir -p $(CHIP)/synth
	TOP=sgr_chip OUT=$(CHIP)/synth RTL="$(CHIP_RTL)" BOXES=rtl/sgr_core.v PADS=1 yosys -q -l $(CHIP)/synth/yosys.log -c flow/synth.tcl
	cp $(CHIP)/synth/sgr_chip.v $@

# Floorplan of sgr_core
floorplan: $(CORE)/3_pdn.odb

# The block's pins follow the signal pads' order by side, which is all the floorplan reads from the pad list
SIGNAL_PADS = $(shell awk '/^set pads_/ { printf "%s:", $$2; for (i = 3; i <= NF; i++) { gsub(/[{}]/, "", $$i); if ($$i != "" && $$i !~ /vdd|vss/) printf " %s", $$i }; printf "; " }' flow/sgr_chip/pads.tcl)

$(CORE)/floorplan.stamp: $(CORE)/1_synth.v $(COMMON) flow/sgr_core/floorplan.tcl $(CORE_SDC) flow/sgr_core/func.sdc FORCE
	$(call stamp,$(SIGNAL_PADS))

$(CORE)/2_floorplan.odb: $(CORE)/floorplan.stamp
	mkdir -p $(CORE)/logs
	NETLIST=$(CORE)/1_synth.v SDC=$(CORE_SDC) OUT=$@ openroad -no_init -exit flow/sgr_core/floorplan.tcl 2>&1 | tee $(CORE)/logs/2_floorplan.log

$(CORE)/pdn.stamp: $(CORE)/2_floorplan.odb flow/setup.tcl flow/sgr_core/pdn.tcl FORCE
	$(call stamp)

$(CORE)/3_pdn.odb: $(CORE)/pdn.stamp
	IN=$(CORE)/2_floorplan.odb OUT=$@ openroad -no_init -exit flow/sgr_core/pdn.tcl 2>&1 | tee $(CORE)/logs/3_pdn.log

# Placement of sgr_core, and its timing in the functional mode
place: $(CORE)/reports/worst_paths.csv

$(CORE)/place.stamp: $(CORE)/3_pdn.odb $(COMMON) flow/sgr_core/place.tcl flow/sgr_core/guide.tcl flow/sgr_core/pull_off.tcl flow/sgr_core/scan.tcl flow/sgr_core/spares.tcl $(CORE_SDC) flow/sgr_core/func.sdc FORCE
	$(call stamp)

$(CORE)/4_place.odb: $(CORE)/place.stamp
	IN=$(CORE)/3_pdn.odb OUT=$@ SDC=$(CORE_SDC) openroad -no_init -exit flow/sgr_core/place.tcl 2>&1 | tee $(CORE)/logs/4_place.log

$(CORE)/report.stamp: $(CORE)/4_place.odb $(COMMON) flow/report.tcl flow/sgr_core/func.sdc FORCE
	$(call stamp)

$(CORE)/reports/worst_paths.csv: $(CORE)/report.stamp
	IN=$(CORE)/4_place.odb SDC=flow/sgr_core/func.sdc REPORTS=$(CORE)/reports openroad -no_init -exit flow/report.tcl 2>&1 | tee $(CORE)/logs/4_place_report.log

# Clock trees, with setup and hold repaired in the functional mode and hold again in scan shift
cts: $(CORE)/5_cts.odb

$(CORE)/cts.stamp: $(CORE)/4_place.odb $(COMMON) flow/sgr_core/cts.tcl flow/sgr_core/pull_off.tcl flow/sgr_core/shift_hold.tcl $(CORE_SDC) flow/sgr_core/func.sdc flow/sgr_core/shift.sdc FORCE
	$(call stamp)

$(CORE)/5_cts.odb: $(CORE)/cts.stamp
	IN=$(CORE)/4_place.odb OUT=$(CORE)/5_1_cts.odb SDC=$(CORE_SDC) openroad -no_init -exit flow/sgr_core/cts.tcl 2>&1 | tee $(CORE)/logs/5_1_cts.log
	IN=$(CORE)/5_1_cts.odb OUT=$@ openroad -no_init -exit flow/sgr_core/shift_hold.tcl 2>&1 | tee $(CORE)/logs/5_2_shift_hold.log

# Global route, with repair on its parasitics and decap in the row gaps
grt: $(CORE)/6_1_grt.odb

$(CORE)/grt.stamp: $(CORE)/5_cts.odb $(COMMON) flow/sgr_core/grt.tcl flow/sgr_core/sram_diodes.tcl flow/sgr_core/pull_off.tcl flow/sgr_core/mend_hold.tcl $(CORE_SDC) flow/sgr_core/func.sdc FORCE
	$(call stamp)

$(CORE)/6_1_grt.odb: $(CORE)/grt.stamp
	IN=$(CORE)/5_cts.odb OUT=$@ SDC=$(CORE_SDC) openroad -no_init -exit flow/sgr_core/grt.tcl 2>&1 | tee $(CORE)/logs/6_1_grt.log

# Detailed route, antenna repair and fill cells
route: $(CORE)/6_final.odb

# Antenna repair waits for the last fixes (6_9_fix.odb): each round reroutes most of the block, and the repair and the
# last fixes route again after it in any case.
$(CORE)/route.stamp: $(CORE)/6_1_grt.odb $(COMMON) flow/sgr_core/route.tcl FORCE
	$(call stamp)

$(CORE)/6_2_route.odb: $(CORE)/route.stamp
	IN=$(CORE)/6_1_grt.odb OUT=$@ SDC=$(CORE_SDC) openroad -no_init -exit flow/sgr_core/route.tcl 2>&1 | tee $(CORE)/logs/6_2_route.log

# Parasitics of the routed core as sign-off extracts them, one SPEF for each corner (max RC at slow, min RC at fast).
# Only the SPEFs are used here: the verdict of this partial run is not read, since the whole sign-off judges the
# final database.
ROUTE_RC := $(CORE)/route_rc
ROUTE_SPEF := $(ROUTE_RC)/parasitics/slow_1p08V_125C.spef $(ROUTE_RC)/parasitics/fast_1p32V_m40C.spef

$(CORE)/route_rc.stamp: $(CORE)/6_2_route.odb $(CORE)/1_synth.v signoff/sgr_core.toml signoff/sgr_core.limits.toml FORCE
	$(call stamp)

$(ROUTE_RC)/spef.sha256: $(CORE)/route_rc.stamp
	signoff run signoff/sgr_core.toml --only parasitics -D build=$(BUILD) -D stage=6_2_route --out $(ROUTE_RC) \
		> $(CORE)/logs/6_3_route_rc.log 2>&1 || tail -n 5 $(CORE)/logs/6_3_route_rc.log
	sha256sum $(ROUTE_SPEF) > $@

# Repair on those parasitics, and routing of what the repair changed: slew, capacitance, setup and hold, the
# hl_irq output's hold delay and driver, then legalisation with the other cells locked, a second repair where the
# new cells stand, and routing of the changed nets
$(CORE)/eco.stamp: $(CORE)/6_2_route.odb $(ROUTE_RC)/spef.sha256 $(COMMON) flow/sgr_core/eco.tcl flow/sgr_core/floating.tcl flow/sgr_core/pull_off.tcl flow/sgr_core/mend_hold.tcl $(CORE_SDC) flow/sgr_core/func.sdc FORCE
	$(call stamp)

$(CORE)/6_4_eco.odb: $(CORE)/eco.stamp
	IN=$(CORE)/6_2_route.odb SPEF_SLOW=$(word 1,$(ROUTE_SPEF)) SPEF_FAST=$(word 2,$(ROUTE_SPEF)) OUT=$@ SDC=$(CORE_SDC) \
		openroad -no_init -exit flow/sgr_core/eco.tcl 2>&1 | tee $(CORE)/logs/6_4_eco.log

# The last fixes, on sign-off's parasitics of the repaired core: hold in scan shift, a stronger driver at every slew
# or capacitance violation, a buffer at each input port that joins more than 8 pins, nets that the extraction reads
# partly routed again; then legalisation with the other cells locked, routing of what changed, and the block's only
# antenna repair after detailed routing
FIX_RC := $(CORE)/eco_rc
FIX_SPEF := $(FIX_RC)/parasitics/slow_1p08V_125C.spef $(FIX_RC)/parasitics/fast_1p32V_m40C.spef

$(CORE)/eco_rc.stamp: $(CORE)/6_4_eco.odb $(CORE)/1_synth.v signoff/sgr_core.toml signoff/sgr_core.limits.toml FORCE
	$(call stamp)

$(FIX_RC)/spef.sha256: $(CORE)/eco_rc.stamp
	signoff run signoff/sgr_core.toml --only parasitics -D build=$(BUILD) -D stage=6_4_eco --out $(FIX_RC) \
		> $(CORE)/logs/6_6_eco_rc.log 2>&1 || tail -n 5 $(CORE)/logs/6_6_eco_rc.log
	sha256sum $(FIX_SPEF) > $@

$(CORE)/fix.stamp: $(CORE)/6_4_eco.odb $(FIX_RC)/spef.sha256 $(COMMON) flow/sgr_core/fix_shift.tcl flow/sgr_core/fix.tcl flow/sgr_core/mend_hold.tcl flow/sgr_core/pull_off.tcl flow/sgr_core/antennas.tcl $(CORE_SDC) flow/sgr_core/shift.sdc FORCE
	$(call stamp)

$(CORE)/6_9_fix.odb: $(CORE)/fix.stamp
	IN=$(CORE)/6_4_eco.odb OUT=$(CORE)/6_7_fix_shift.odb PLACES=$(CORE)/fix_places.txt \
		SPEF_SLOW=$(word 1,$(FIX_SPEF)) SPEF_FAST=$(word 2,$(FIX_SPEF)) \
		openroad -no_init -exit flow/sgr_core/fix_shift.tcl 2>&1 | tee $(CORE)/logs/6_7_fix_shift.log
	IN=$(CORE)/6_7_fix_shift.odb OUT=$@ PLACES=$(CORE)/fix_places.txt SDC=$(CORE_SDC) \
		SPEF_SLOW=$(word 1,$(FIX_SPEF)) SPEF_FAST=$(word 2,$(FIX_SPEF)) \
		openroad -no_init -exit flow/sgr_core/fix.tcl 2>&1 | tee $(CORE)/logs/6_8_fix.log
	IN=$@ OUT=$@ openroad -no_init -exit flow/sgr_core/antennas.tcl 2>&1 | tee $(CORE)/logs/6_9_antennas.log
	@# Up to three more rounds where the first three leave a net: in run make_signoff_release, rounds two and three each
	@# took bist_sample_dout[244] from two pins to one with four diodes, and one pin was left (ratio 368 against 200)
	IN=$@ OUT=$@ openroad -no_init -exit flow/sgr_core/antennas.tcl 2>&1 | tee $(CORE)/logs/6_9_antennas_more.log

# A buffer in front of each gate that the diode rounds leave over its antenna ratio, as a stage of its own
$(CORE)/antenna_buffer.stamp: $(CORE)/6_9_fix.odb $(COMMON) flow/sgr_core/antenna_buffer.tcl flow/sgr_core/pull_off.tcl FORCE
	$(call stamp)

$(CORE)/6_10_antenna_buffer.odb: $(CORE)/antenna_buffer.stamp
	IN=$(CORE)/6_9_fix.odb OUT=$@ openroad -no_init -exit flow/sgr_core/antenna_buffer.tcl 2>&1 | tee $(CORE)/logs/6_10_antenna_buffer.log

# A buffer part-way along any clock wire that leaves a clock pin over the clock slew limit, judged on sign-off's
# parasitics of the core so far, as a stage of its own
SLEW_RC := $(CORE)/slew_rc
SLEW_SPEF := $(SLEW_RC)/parasitics/slow_1p08V_125C.spef
$(CORE)/slew_rc.stamp: $(CORE)/6_10_antenna_buffer.odb $(CORE)/1_synth.v signoff/sgr_core.toml signoff/sgr_core.limits.toml FORCE
	$(call stamp)

$(SLEW_RC)/spef.sha256: $(CORE)/slew_rc.stamp
	signoff run signoff/sgr_core.toml --only parasitics -D build=$(BUILD) -D stage=6_10_antenna_buffer --out $(SLEW_RC) \
		> $(CORE)/logs/6_11_slew_rc.log 2>&1 || tail -n 5 $(CORE)/logs/6_11_slew_rc.log
	sha256sum $(SLEW_SPEF) > $@

$(CORE)/clock_slew.stamp: $(CORE)/6_10_antenna_buffer.odb $(SLEW_RC)/spef.sha256 $(COMMON) flow/sgr_core/clock_slew.tcl flow/sgr_core/pull_off.tcl $(CORE_SDC) FORCE
	$(call stamp)

$(CORE)/6_final.odb: $(CORE)/clock_slew.stamp
	IN=$(CORE)/6_10_antenna_buffer.odb OUT=$@ SDC=$(CORE_SDC) SPEF_SLOW=$(SLEW_SPEF) \
		openroad -no_init -exit flow/sgr_core/clock_slew.tcl 2>&1 | tee $(CORE)/logs/6_12_clock_slew.log

# Stream the routed core with the kit's cells and macros; the technology file finds its LEFs relative to the DEF
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CORE_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CORE_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
gds: $(CORE)/6_final.gds

$(CORE)/6_final.gds: $(CORE)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt --output $(CORE)/klayout.lyt \
		--lef-files $(CORE_LEFS) --reference-dir $(CORE) --map-files $(PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=sgr_core -rd in_def=$(CORE)/6_final.def -rd in_files="$(CORE_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(CORE)/klayout.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CORE)/logs/6_3_gds.log

# Views for the chip level: the abstract and one timing model per corner and mode, each in a session of its own
VIEWS := $(CORE)/views
VIEW_STAGE ?= routed
VIEW_DB = $(if $(filter placed,$(VIEW_STAGE)),$(CORE)/4_place.odb,$(CORE)/6_final.odb)

# Routed views read sign-off's parasitics of the final core, one SPEF for each corner. Only the SPEFs are used here:
# the whole sign-off judges the database.
FINAL_RC := $(CORE)/final_rc
$(FINAL_RC)/spef.sha256: $(CORE)/6_final.odb $(CORE)/1_synth.v $(call src,signoff/sgr_core.toml signoff/sgr_core.limits.toml)
	signoff run signoff/sgr_core.toml --only parasitics -D build=$(BUILD) --out $(FINAL_RC) \
		> $(CORE)/logs/final_rc.log 2>&1 || tail -n 5 $(CORE)/logs/final_rc.log
	sha256sum $(FINAL_RC)/parasitics/{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef > $@

VIEW_SOURCES := $(call src,flow/sgr_core/views.tcl flow/sgr_core/func.sdc flow/sgr_core/shift.sdc)
# The six sessions run side by side, two threads each; each writes its own files.
views: $(VIEW_DB) $(VIEW_SOURCES) $(if $(filter placed,$(VIEW_STAGE)),,$(FINAL_RC)/spef.sha256)
	mkdir -p $(VIEWS)
	failed=""; pids=""; \
	for mode in func shift; do \
		for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
			IN=$(VIEW_DB) VIEWS=$(VIEWS) CORNER=$$corner MODE=$$mode STAGE=$(VIEW_STAGE) SPEF=$(FINAL_RC)/parasitics/$$corner.spef \
				THREADS=2 openroad -no_init -exit flow/sgr_core/views.tcl > $(CORE)/logs/views_$${mode}_$$corner.log 2>&1 & \
			pids="$$pids $$!:$${mode}_$$corner"; \
		done; \
	done; \
	for entry in $$pids; do wait $${entry%%:*} || failed="$$failed $${entry#*:}"; done; \
	tail -n 3 $(CORE)/logs/views_*.log; \
	if [ -n "$$failed" ]; then echo "make views: failed:$$failed"; exit 1; fi

# Sign-off run of the core on its final files
SIGNOFF_CORE = signoff run signoff/sgr_core.toml -j $(1) --record --out build/signoff/sgr_core 2>&1 | tee $(CORE)/logs/signoff.log
signoff-core: $(CORE)/1_synth.v $(CORE)/6_final.odb $(CORE)/6_final.gds
	$(call SIGNOFF_CORE,$(THREADS))

# Whole sign-off: both levels to GDS, the sign-off runs at sgr_core, sgr_chip, the ECO and the chip on the ECO's block,
# and the project's own checks.
# Every step runs even when an earlier one fails, and the target fails if any did. A level's sign-off reads its
# block's finished sign-off run (its report), so sgr_chip's run waits for sgr_core's, and sgr_chip_eco's for
# sgr_core_eco's. Once the core's GDS is written, the core's sign-off, the ECO's build, the core checks and the
# strict antenna check start side by side with the core's views; the chip's build follows the views. The ECO's
# sign-off and its strict antenna check start once it is built and extracted (make irq-eco-rc), the chip on the ECO
# is built once the chip and the ECO are, on four other pinned cores, and each chip's sign-off starts once its
# block's run has ended. Only one make runs at a time where two would read the same stamps: two makes that read them
# at once race on their .new files, so the sign-off runs and checks call their commands directly. Run it with
# THREADS=14 on 15 cores.
signoff:
	$(MAKE) gds
	failed=""; \
	$(call SIGNOFF_CORE,5) > /dev/null & core=$$!; \
	$(MAKE) irq-eco irq-eco-rc THREADS=6 > $(CORE)/logs/irq_eco_build.log 2>&1 & eco=$$!; \
	$(CORE_CHECKS) > $(CORE)/logs/core_checks.log 2>&1 & checks=$$!; \
	$(call STRICT_ANTENNA,$(CORE)/6_final.gds,sgr_core) > $(CORE)/logs/strict_antenna.log 2>&1 & antenna=$$!; \
	$(MAKE) views || failed="$$failed views"; \
	$(MAKE) chip > $(CORE)/logs/chip_build.log 2>&1 & chip=$$!; \
	wait $$eco || failed="$$failed irq-eco"; \
	tail -n 5 $(CORE)/logs/irq_eco_build.log || true; \
	$(call ECO_SIGNOFF,5) > /dev/null & eco_signoff=$$!; \
	$(call STRICT_ANTENNA,$(ECO)/6_final.gds,sgr_core_eco) > $(CORE)/logs/strict_antenna_eco.log 2>&1 & antenna_eco=$$!; \
	wait $$chip || failed="$$failed chip"; \
	tail -n 5 $(CORE)/logs/chip_build.log || true; \
	$(MAKE) chip-eco CHIP_CPUS=4-7 > $(CORE)/logs/chip_eco_build.log 2>&1 & chip_eco_build=$$!; \
	wait $$core || failed="$$failed signoff-core"; \
	tail -n 3 $(CORE)/logs/signoff.log || true; \
	$(call CHIP_SIGNOFF_JOBS,6) > $(CORE)/logs/chip_signoff.log 2>&1 & chip_signoff=$$!; \
	wait $$checks || failed="$$failed core-checks"; \
	cat $(CORE)/logs/core_checks.log || true; \
	wait $$chip_eco_build || failed="$$failed chip-eco"; \
	tail -n 5 $(CORE)/logs/chip_eco_build.log || true; \
	wait $$eco_signoff || failed="$$failed irq-eco-signoff"; \
	tail -n 3 $(ECO)/logs/signoff.log || true; \
	$(call CHIP_ECO_SIGNOFF,5) > $(CORE)/logs/chip_eco_signoff.log 2>&1 & chip_eco=$$!; \
	wait $$chip_signoff || failed="$$failed chip-signoff"; \
	tail -n 3 $(CORE)/logs/chip_signoff.log || true; \
	wait $$chip_eco || failed="$$failed chip-eco-signoff"; \
	tail -n 3 $(CORE)/logs/chip_eco_signoff.log || true; \
	wait $$antenna || failed="$$failed strict-antenna"; \
	tail -n 5 $(CORE)/logs/strict_antenna.log || true; \
	wait $$antenna_eco || failed="$$failed strict-antenna-eco"; \
	tail -n 5 $(CORE)/logs/strict_antenna_eco.log || true; \
	$(MAKE) flat-timing || failed="$$failed flat-timing"; \
	FLOW=flow IN=$(CORE)/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl || failed="$$failed check_floorplan"; \
	for routed in $(CORE)/6_final.odb $(ECO)/6_final.odb; do \
		CHECKS=keepout FLOW=flow IN=$$routed openroad -no_init -exit scripts/check_floorplan.tcl || failed="$$failed keepout:$$routed"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Project checks on the routed core: scan flush, reset to known outputs, spares and decap
CORE_CHECKS = { scripts/scan_flush $(CORE)/6_final.odb && scripts/reset_xcheck rtl && \
	scripts/reset_xcheck -top sgr_core $(CORE)/6_final.odb && \
	FLOW=flow IN=$(CORE)/6_final.odb openroad -no_init -exit scripts/check_spares.tcl; }
core-checks: $(CORE)/6_final.odb
	$(CORE_CHECKS)

# Antenna ratios on the routed blocks' GDS, counting the SRAMs' own gates and metal, which the sign-off command's
# checks do not (scripts/strict_antenna.py), and the check's own test on small layouts
STRICT_ANTENNA = $${PYTHON_EXE:-python3} scripts/strict_antenna.py $(1) sgr_core $(BUILD)/strict_antenna/$(2) 2
strict-antenna:
	$(call STRICT_ANTENNA,$(CORE)/6_final.gds,sgr_core)
	$(call STRICT_ANTENNA,$(ECO)/6_final.gds,sgr_core_eco)
strict-antenna-selftest:
	scripts/strict_antenna_selftest.sh $(BUILD)/strict_antenna_selftest

# Keep-out checks against copies of the placed core with a cell, a wire, a via or a patch in the square
keepout-selftest: $(CORE)/4_place.odb
	FLOW=flow IN=$(CORE)/4_place.odb OUT=$(BUILD)/keepout_selftest openroad -no_init -exit scripts/check_floorplan_selftest.tcl

# Flat timing of sgr_chip with sgr_core, from both levels' sign-off runs
flat-timing:
	tclsh scripts/flat_timing.tcl

# The block's func views against flat timing, pin by pin, at slow and fast, from both levels' sign-off runs and the
# core's views (scripts/pin_slacks.tcl, scripts/pin_views.tcl, scripts/pin_agreement.py). It fails where a view is
# kinder than flat timing by more than PIN_TOLERANCE ns.
PINS_OUT := build/t/pins
PIN_TOLERANCE := 0.05
pin-agreement:
	mkdir -p $(PINS_OUT)
	failed=""; \
	for corner in slow fast; do \
		CORNER=$$corner MODE=func PINS=$(PINS_OUT)/flat_$$corner.txt OUT=$(PINS_OUT) \
			sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(PINS_OUT)/flat_$$corner.log 2>&1 || failed="$$failed flat_$$corner"; \
		CORNER=$$corner VIEWS=$(VIEWS) PINS=$(PINS_OUT)/views_$$corner.txt \
			sta -no_init -no_splash -exit scripts/pin_views.tcl > $(PINS_OUT)/views_$$corner.log 2>&1 || failed="$$failed views_$$corner"; \
		echo "== func at $$corner"; \
		python3 scripts/pin_agreement.py --tolerance $(PIN_TOLERANCE) $(PINS_OUT)/flat_$$corner.txt $(PINS_OUT)/views_$$corner.txt \
			|| failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "make pin-agreement: failed:$$failed"; exit 1; fi; \
	echo "make pin-agreement: every pin within $(PIN_TOLERANCE) ns"

# Pictures of the placed core, under a virtual display
images: $(CORE)/4_place.odb
	printf 'read_db %s\ngui::show "source flow/images.tcl" false\n' $< > $(CORE)/images.tcl
	IMAGES=$(CORE)/images xvfb-run -a openroad -no_init -exit $(CORE)/images.tcl

# Picture of the routed core, reduced to a small palette for the run records
route-image: $(CORE)/6_final.odb
	mkdir -p $(CORE)/images
	printf 'read_db %s\ngui::show "source flow/route_image.tcl" false\n' $< > $(CORE)/route_image.tcl
	IMAGE=$(CORE)/images/routed.png xvfb-run -a openroad -no_init -exit $(CORE)/route_image.tcl
	convert $(CORE)/images/routed.png -colors 64 PNG8:runs/images/sgr_core_routed.png

# Measurements of a built core: clock arrival, spread and skew (scripts/clock_report.tcl) at the tree, global route
# and the routed core in every mode. The routed stage reads sign-off's slow SPEF, the earlier ones the placement and
# global-route estimates. MEASURE_FLOW and MEASURE_SIGNOFF point at another build to measure it instead.
MEASURE_FLOW ?= $(CORE)
MEASURE_SIGNOFF ?= build/signoff/sgr_core
MEASURE_OUT ?= $(BUILD)/measure
MEASURE_THREADS ?= 2
MEASURE_STAGES := cts:5_cts.odb:placement grt:6_1_grt.odb:global_route routed:6_final.odb:spef
clock-report:
	mkdir -p $(MEASURE_OUT)/clock
	failed=""; \
	echo "stage,mode,clock,quantity,count,min_ns,mean_ns,max_ns" > $(MEASURE_OUT)/clock/summary.csv; \
	for entry in $(MEASURE_STAGES); do \
		IFS=: read -r stage database parasitics <<< "$$entry"; \
		for mode in func shift bist; do \
			out=$(MEASURE_OUT)/clock/$$stage/$$mode; \
			rm -rf $$out; mkdir -p $$out; \
			echo "== clock report: $$stage, $$mode"; \
			IN=$(MEASURE_FLOW)/$$database MODE=$$mode PARASITICS=$$parasitics OUT=$$out THREADS=$(MEASURE_THREADS) \
				SPEF=$(MEASURE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
				openroad -no_init -exit scripts/clock_report.tcl > $$out/report.txt 2>&1 \
				|| failed="$$failed $$stage/$$mode"; \
			grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $$out/report.txt || true; \
			if [ -f $$out/summary.csv ]; then tail -n +2 $$out/summary.csv | sed "s/^/$$stage,/" >> $(MEASURE_OUT)/clock/summary.csv; fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "make clock-report: failed:$$failed"; exit 1; fi; \
	echo "make clock-report: every stage and mode measured, summary in $(MEASURE_OUT)/clock/summary.csv"

# Cells by function, by the stage that first holds them and by unit (scripts/cells_by_function.py), beside the
# synthesised netlist's own count
cells-by-function:
	mkdir -p $(MEASURE_OUT)/cells
	openroad -python -exit scripts/cells_by_function.py $(MEASURE_FLOW) $(MEASURE_OUT)/cells 2>&1 | tee $(MEASURE_OUT)/cells/report.txt

# Power by group on sign-off's workload window (scripts/power_split.tcl): the routed core from sign-off's own power
# of each instance, the tree and global route from report_power with the workload's activity on those databases
POWER_INPUTS = MACRO_VIEWS="$(MEASURE_SIGNOFF)/power/macro0.lib $(MEASURE_SIGNOFF)/power/macro1.lib" \
	PORTS=$(MEASURE_SIGNOFF)/power/ports.sdc ACTIVITY=$(MEASURE_SIGNOFF)/activity/activity.tcl THREADS=$(MEASURE_THREADS)
power-split:
	mkdir -p $(MEASURE_OUT)/power/routed $(MEASURE_OUT)/power/cts $(MEASURE_OUT)/power/grt
	IN=$(MEASURE_FLOW)/6_final.odb SOURCE=table INSTANCES=$(MEASURE_SIGNOFF)/power/instances.tsv OUT=$(MEASURE_OUT)/power/routed \
		THREADS=$(MEASURE_THREADS) openroad -no_init -exit scripts/power_split.tcl 2>&1 | tee $(MEASURE_OUT)/power/routed/report.txt
	IN=$(MEASURE_FLOW)/5_cts.odb SOURCE=report_power PARASITICS=placement OUT=$(MEASURE_OUT)/power/cts $(POWER_INPUTS) \
		openroad -no_init -exit scripts/power_split.tcl 2>&1 | tee $(MEASURE_OUT)/power/cts/report.txt
	IN=$(MEASURE_FLOW)/6_1_grt.odb SOURCE=report_power PARASITICS=global_route OUT=$(MEASURE_OUT)/power/grt $(POWER_INPUTS) \
		openroad -no_init -exit scripts/power_split.tcl 2>&1 | tee $(MEASURE_OUT)/power/grt/report.txt

# Landing checks
ci:
	scripts/ci.sh

# Chip level
-include flow/sgr_chip/chip.mk

# Metal-only ECO, and the chip built on the ECO's block
-include eco/eco.mk
-include eco/chip_eco.mk

# Hand-off views and the pinout
# The README's picture of the final chip, drawn from its merged GDS by KLayout (scripts/chip_picture.py)
chip-picture:
	@test -f $(BUILD)/sgr_chip_eco/6_final.gds || { echo "make chip-picture: missing $(BUILD)/sgr_chip_eco/6_final.gds; run make chip-eco first"; exit 1; }
	$${PYTHON_EXE:-python3} scripts/chip_picture.py $(BUILD)/sgr_chip_eco/6_final.gds runs/images/sgr_chip_final.png 640

-include flow/handoff.mk

clean:
	rm -rf $(BUILD)
