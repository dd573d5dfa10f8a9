FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
NUM_CORES ?= 8
override BUILD := $(abspath $(BUILD))

RESULTS = $(BUILD)/results/sky130hd/washboard_tts/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

# the sram liberty without its 0.04 ns limit on the address and mask pins,
# which no driver meets; the sdc sets a reachable limit on those pins
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEW = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB = $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib

$(SRAM_LIB): $(SRAM_VIEW)
	mkdir -p $(dir $@)
	test $$(grep -c 'max_transition *: *0\.04 *;' $<) -eq 3
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

# the sram lef has no antenna values, the copy gives each input a gate area
# so that routing repairs the nets into it and sign-off judges them
SRAM_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_ANTENNA_LEF = $(BUILD)/views/$(SRAM)_antenna.lef

$(SRAM_ANTENNA_LEF): $(SRAM_LEF)
	mkdir -p $(dir $@)
	sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA 0.06 ;' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT *;' $<)
	mv $@.tmp $@

# the fast and typical corners read the same view under names of their own
$(SRAM_LIB:.lib=_fast.lib) $(SRAM_LIB:.lib=_typ.lib): $(SRAM_LIB:.lib=_%.lib): $(SRAM_LIB)
	sed '1s/^library *(\([^)]*\))/library (\1_$*)/' $< > $@.tmp
	grep -q '^library ([^)]*_$*)' $@.tmp
	mv $@.tmp $@

# a stage is redone when the content of its inputs changes, whatever their
# dates; the sdc reaches synthesis only through the clock period, so a change
# of it redoes the floorplan and what follows
RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS = $(RTL) flow/synth.tcl flow/config.mk
FLOORPLAN_INPUTS = constraints/func.sdc flow/config.mk flow/floorplan.tcl flow/geometry.tcl \
  flow/pins.tcl flow/scan.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = constraints/func.sdc flow/config.mk flow/connect.tcl

.PHONY: views synth floorplan place ci-place place-timing
views: $(SRAM_LIB) $(SRAM_LIB:.lib=_fast.lib) $(SRAM_LIB:.lib=_typ.lib) $(SRAM_ANTENNA_LEF)

synth: views
	flow/stamp.sh check $(RESULTS)/1_2_yosys.v $(SYNTH_INPUTS)
	touch -d '2000-01-01 00:00:00' constraints/func.sdc
	$(ORFS) synth
	flow/stamp.sh record $(RESULTS)/1_2_yosys.v $(SYNTH_INPUTS)
	cp -p $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	cmp -s constraints/func.sdc $(RESULTS)/1_synth.sdc || cp constraints/func.sdc $(RESULTS)/1_synth.sdc

floorplan: synth
	flow/stamp.sh check $(RESULTS)/2_1_floorplan.odb $(FLOORPLAN_INPUTS)
	$(ORFS) floorplan
	flow/stamp.sh record $(RESULTS)/2_1_floorplan.odb $(FLOORPLAN_INPUTS)

place: floorplan
	flow/stamp.sh check $(RESULTS)/3_5_place_dp.odb $(PLACE_INPUTS)
	$(ORFS) place
	flow/stamp.sh record $(RESULTS)/3_5_place_dp.odb $(PLACE_INPUTS)

CTS_INPUTS = constraints/func.sdc constraints/func_scan.sdc flow/cts.mk flow/cts_pre.tcl \
  flow/cts_post.tcl flow/scan_stitch.tcl flow/clock_trunk.tcl flow/geometry.tcl
# the shift step follows the tree through the tree's own stamp, whose date
# may be moved back, unlike the database's
SHIFT_HOLD_INPUTS = $(RESULTS)/4_1_cts.odb.inputs constraints/shift.sdc flow/cts.mk flow/shift_hold.tcl
GRT_INPUTS = flow/grt.mk flow/grt_pre.tcl $(SRAM_ANTENNA_LEF)
ROUTE_INPUTS = flow/drt.mk
FINAL_INPUTS = flow/drt.mk

.PHONY: cts grt route final
cts: place
	flow/stamp.sh check $(RESULTS)/4_1_cts.odb $(CTS_INPUTS)
	$(ORFS) cts
	flow/stamp.sh record $(RESULTS)/4_1_cts.odb $(CTS_INPUTS)
	flow/stamp.sh check $(RESULTS)/4_2_shift_hold.odb $(SHIFT_HOLD_INPUTS)
	test -e $(RESULTS)/4_2_shift_hold.odb || \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -e $(RESULTS)/4_2_shift_hold.odb
	flow/stamp.sh record $(RESULTS)/4_2_shift_hold.odb $(SHIFT_HOLD_INPUTS)
	cmp -s $(RESULTS)/4_2_shift_hold.odb $(RESULTS)/4_cts.odb || cp $(RESULTS)/4_2_shift_hold.odb $(RESULTS)/4_cts.odb

grt: cts
	flow/stamp.sh check $(RESULTS)/5_1_grt.odb $(GRT_INPUTS)
	$(ORFS) grt
	flow/stamp.sh record $(RESULTS)/5_1_grt.odb $(GRT_INPUTS)

route: grt
	flow/stamp.sh check $(RESULTS)/5_2_route.odb $(ROUTE_INPUTS)
	$(ORFS) route
	flow/stamp.sh record $(RESULTS)/5_2_route.odb $(ROUTE_INPUTS)

final: route
	flow/stamp.sh check $(RESULTS)/6_1_fill.odb $(FINAL_INPUTS)
	$(ORFS) finish
	flow/stamp.sh record $(RESULTS)/6_1_fill.odb $(FINAL_INPUTS)

# the eco round repairs the routed layout with the sign-off's parasitics of
# it, so the final layout is extracted first and kept while the final
# database is unchanged. Only the parasitics of that run are needed, not its
# verdict, so its status is replaced by a test of the three files.
ECO_RESULTS = $(BUILD)/results/sky130hd/washboard_tts/eco
ECO_SPEF_DIR = $(SIGNOFF_OUT)/pre_eco/parasitics
ECO_SPEF = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(ECO_SPEF_DIR)/$(corner).spef)
ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/eco.mk ECO_SPEF_DIR=$(ECO_SPEF_DIR)
ECO_INPUTS = $(RESULTS)/6_final.odb $(ECO_SPEF) flow/eco.mk flow/eco.tcl flow/eco_util.tcl \
  constraints/func.sdc constraints/func_scan.sdc constraints/shift.sdc
ECO_ROUTE_INPUTS = $(ECO_RESULTS)/6_0_eco.odb flow/eco.mk flow/eco_route.tcl flow/eco_util.tcl

.PHONY: eco
eco: final
	flow/stamp.sh check $(ECO_SPEF_DIR)/ss_100C_1v60.spef $(RESULTS)/6_final.odb
	test -e $(ECO_SPEF_DIR)/ss_100C_1v60.spef || \
	  signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(NUM_CORES) --out $(SIGNOFF_OUT)/pre_eco || true
	for spef in $(ECO_SPEF); do test -s $$spef || { echo "eco: no $$spef"; exit 1; }; done
	flow/stamp.sh record $(ECO_SPEF_DIR)/ss_100C_1v60.spef $(RESULTS)/6_final.odb
	flow/stamp.sh check $(ECO_RESULTS)/6_0_eco.odb $(ECO_INPUTS)
	test -e $(ECO_RESULTS)/6_0_eco.odb || \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	flow/stamp.sh record $(ECO_RESULTS)/6_0_eco.odb $(ECO_INPUTS)
	flow/stamp.sh check $(ECO_RESULTS)/6_1_fill.odb $(ECO_ROUTE_INPUTS)
	test -e $(ECO_RESULTS)/6_1_fill.odb || { \
	  rm -f $(ECO_RESULTS)/6_final.*; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route; }
	flow/stamp.sh record $(ECO_RESULTS)/6_1_fill.odb $(ECO_ROUTE_INPUTS)
	test -e $(ECO_RESULTS)/6_final.gds || $(ECO_ORFS) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds -a -s $(ECO_RESULTS)/6_final.v

# checks of the placed database, all run before the verdict
CHECK_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
CHECK_ENV = PLACED_ODB=$(RESULTS)/3_place.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FLOW_CONFIG=$(CURDIR)/flow/config.mk CHECK_LIB_FILES="$(CHECK_LIB_FILES)"

ci-place: place
	mkdir -p $(BUILD)/checks/func $(BUILD)/checks/shift
	status=0; \
	$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(CHECK_ENV) $(OPENROAD) flow/row_crossings.tcl > $(BUILD)/checks/row_crossings.txt || status=1; \
	cat $(BUILD)/checks/row_crossings.txt; \
	for mode in func shift; do \
	  $(CHECK_ENV) MODE_SDC=constraints/$$mode.sdc CHECK_DIR=$(BUILD)/checks/$$mode \
	    $(OPENROAD) flow/check_constraints.tcl || status=1; \
	done; \
	rm -f $(BUILD)/checks/stitched.odb; \
	PLACED_ODB=$(RESULTS)/3_place.odb STITCHED_ODB=$(BUILD)/checks/stitched.odb \
	  $(OPENROAD) scripts/stitch_placed.tcl > $(BUILD)/checks/stitch.log 2>&1 || status=1; \
	grep '^scan:' $(BUILD)/checks/stitch.log | grep -v 'removing unused'; \
	CHECK_ODB=$(BUILD)/checks/stitched.odb $(OPENROAD) scripts/check_chains.tcl || status=1; \
	exit $$status

# slack by clock at the slow corner and the worst core paths with their depth
place-timing: place
	mkdir -p $(BUILD)/checks
	$(CHECK_ENV) MODE_SDC=constraints/func.sdc PATH_COUNT=40 FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) flow/report_timing.tcl > $(BUILD)/checks/place_timing.txt
	sed -n '/^group/,/^$$/p' $(BUILD)/checks/place_timing.txt

# the checks of every landing: the bench, its mutants and the lock, the unit
# benches, the fifo depths, the flow through placement with its own checks,
# and the early sign-off on the placed database
SIGNOFF_CONFIG = signoff/washboard_tts.toml
SIGNOFF_OUT = $(abspath build/signoff)

.PHONY: bench function early fifo-depth unit ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

fifo-depth:
	scripts/fifo_depth.sh

unit:
	scripts/unit.sh

ci:
	passed=0; failed=0; \
	for target in function unit fifo-depth ci-place early; do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); echo "ci: $$target passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$target FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the sign-off's supply feed points follow the met5 straps of the floorplan
.PHONY: power-sources
power-sources: floorplan
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb SOURCES_TOML=$(BUILD)/power_sources.toml \
	  $(OPENROAD) scripts/power_sources.tcl
	cmp $(BUILD)/power_sources.toml signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml differs from the floorplan, copy $(BUILD)/power_sources.toml"; exit 1; }

# the whole sign-off of the final layout and the project's own checks
.PHONY: signoff
signoff: final power-sources
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(SIGNOFF_OUT)/full || status=1; \
	scripts/physical_checks.sh --odb $(RESULTS)/6_final.odb \
	  --spef-dir $(SIGNOFF_OUT)/full/parasitics --out $(BUILD)/checks/physical || status=1; \
	scripts/scan_shift.sh $(RESULTS)/6_final.v || status=1; \
	scripts/reset_xcheck.sh $(RESULTS)/6_final.v || status=1; \
	exit $$status

# hand-off views: GDS, netlist, abstract, a timing model and the parasitics
# of each corner, and the constraints of both modes; the parasitics are the
# sign-off's, so the whole sign-off runs first
HANDOFF = $(BUILD)/handoff
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  test -s $(SIGNOFF_OUT)/full/parasitics/$$corner.spef || exit 1; \
	  lef=""; test $$corner = tt_025C_1v80 && lef=$(HANDOFF)/washboard_tts.lef; \
	  FINAL_ODB=$(RESULTS)/6_final.odb HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_LEF=$$lef \
	    HANDOFF_LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	    HANDOFF_SDC="constraints/func.sdc constraints/func_scan.sdc" \
	    HANDOFF_SPEF=$(SIGNOFF_OUT)/full/parasitics/$$corner.spef \
	    $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 || exit 1; \
	  test -s $(HANDOFF)/washboard_tts_$$corner.lib || exit 1; \
	  cp $(SIGNOFF_OUT)/full/parasitics/$$corner.spef $(HANDOFF)/washboard_tts_$$corner.spef; \
	done
	test -s $(HANDOFF)/washboard_tts.lef
	cp $(RESULTS)/6_final.gds $(HANDOFF)/washboard_tts.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/washboard_tts.v
	cp constraints/func.sdc constraints/func_scan.sdc constraints/shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)

# the layout picture of the readme, from the final database
.PHONY: picture
picture: final
	LAYOUT_ODB=$(RESULTS)/6_final.odb PICTURE=$(CURDIR)/doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl
	test -s doc/layout.png
