FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
NUM_CORES ?= 8
override BUILD := $(abspath $(BUILD))

# a variant has its own results, and flow/VARIANT.mk and its hooks
# flow/VARIANT_*.tcl, where they exist, change the settings of flow/config.mk
VARIANT ?= base
VARIANT_FILES = $(wildcard flow/$(VARIANT).mk flow/$(VARIANT)_*.tcl)
SETTINGS = $(firstword $(filter %.mk,$(VARIANT_FILES)) flow/config.mk)
STAGE_SETTINGS = flow/config.mk $(VARIANT_FILES)

RESULTS = $(BUILD)/results/sky130hd/washboard_tts/$(VARIANT)
CHECKS = $(BUILD)/checks
ifneq ($(VARIANT),base)
CHECKS = $(BUILD)/checks/$(VARIANT)
endif
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(SETTINGS)) \
  FLOW_VARIANT=$(VARIANT) WORK_HOME=$(BUILD) BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)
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

# the sram lef obstructs met3 and met4 from 0.62 um inside both long edges,
# where the layout has only the pins' own columns (review row F-12); the
# abstract copy takes the obstructions within 5 um of either edge from the
# layout itself (scripts/sram_abstract.py), and the flow reads that copy.
# It is no stage's stamped input: the stamps date their inputs back, and a
# copy older than its script would be made again and, newer than the
# synthesized database, redo every stage; the flow follows its date instead
PYTHON_EXE ?= /opt/eda/bin/python3
SRAM_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
SRAM_ABSTRACT_LEF = $(BUILD)/views/$(SRAM)_abstract.lef

$(SRAM_ABSTRACT_LEF): $(SRAM_LEF) $(SRAM_GDS) scripts/sram_abstract.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/sram_abstract.py $(SRAM_LEF) $(SRAM_GDS) $@.tmp 5
	mv $@.tmp $@

# the sram lef has no antenna values, the copy gives each input a gate area
# so that routing repairs the nets into it and sign-off judges them
SRAM_ANTENNA_LEF = $(BUILD)/views/$(SRAM)_antenna.lef

$(SRAM_ANTENNA_LEF): $(SRAM_ABSTRACT_LEF)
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
SYNTH_INPUTS = $(RTL) flow/synth.tcl $(STAGE_SETTINGS)
FLOORPLAN_INPUTS = constraints/func.sdc $(STAGE_SETTINGS) flow/floorplan.tcl flow/geometry.tcl \
  flow/pins.tcl flow/scan.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = constraints/func.sdc $(STAGE_SETTINGS) flow/connect.tcl flow/read_registers.tcl flow/row_band.tcl

.PHONY: views synth floorplan place ci-place place-timing
views: $(SRAM_LIB) $(SRAM_LIB:.lib=_fast.lib) $(SRAM_LIB:.lib=_typ.lib) $(SRAM_ABSTRACT_LEF) $(SRAM_ANTENNA_LEF)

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
  flow/cts_post.tcl flow/scan_stitch.tcl flow/clock_trunk.tcl flow/port_tree.tcl flow/geometry.tcl flow/row_taps.tcl
# the shift step follows the tree's database through a digest of its content,
# so a new placement under unchanged tree scripts redoes it too; the digest
# file's date may be moved back, unlike the database's
SHIFT_HOLD_INPUTS = $(RESULTS)/4_1_cts.odb.sha1 constraints/shift.sdc flow/cts.mk flow/shift_hold.tcl
GRT_INPUTS = flow/grt.mk flow/grt_pre.tcl flow/grt_post.tcl flow/grt_repair.tcl $(SRAM_ANTENNA_LEF)
ROUTE_INPUTS = flow/drt.mk flow/drt_post.tcl
FINAL_INPUTS = flow/drt.mk

.PHONY: cts grt route final
cts: place
	flow/stamp.sh check $(RESULTS)/4_1_cts.odb $(CTS_INPUTS)
	$(ORFS) cts
	flow/stamp.sh record $(RESULTS)/4_1_cts.odb $(CTS_INPUTS)
	sha1sum < $(RESULTS)/4_1_cts.odb > $(RESULTS)/4_1_cts.odb.sha1.new
	cmp -s $(RESULTS)/4_1_cts.odb.sha1.new $(RESULTS)/4_1_cts.odb.sha1 || mv $(RESULTS)/4_1_cts.odb.sha1.new $(RESULTS)/4_1_cts.odb.sha1
	rm -f $(RESULTS)/4_1_cts.odb.sha1.new
	flow/stamp.sh check $(RESULTS)/4_2_shift_hold.odb $(SHIFT_HOLD_INPUTS)
	test -e $(RESULTS)/4_2_shift_hold.odb || \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -e $(RESULTS)/4_2_shift_hold.odb
	flow/stamp.sh record $(RESULTS)/4_2_shift_hold.odb $(SHIFT_HOLD_INPUTS)
	cmp -s $(RESULTS)/4_2_shift_hold.odb $(RESULTS)/4_cts.odb || cp $(RESULTS)/4_2_shift_hold.odb $(RESULTS)/4_cts.odb

# the flow's global route writes 5_1_grt.odb; the second repair
# (flow/grt_repair.tcl) reads a copy of it, 5_1_grt_flow.odb, and writes 5_1_grt.odb
# again for the route. A digest of the repaired database tells whether the
# one there is already repaired or new from the flow.
grt: cts
	flow/stamp.sh check $(RESULTS)/5_1_grt.odb $(GRT_INPUTS)
	$(ORFS) grt
	test -e $(RESULTS)/5_1_grt.odb
	if ! sha1sum < $(RESULTS)/5_1_grt.odb | cmp -s - $(RESULTS)/5_1_grt.odb.repaired; then \
	  cp -p $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_flow.odb && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair && \
	  test -s $(RESULTS)/5_1_grt.odb && \
	  sha1sum < $(RESULTS)/5_1_grt.odb > $(RESULTS)/5_1_grt.odb.repaired; \
	fi
	test -e $(RESULTS)/5_1_grt.odb
	flow/stamp.sh record $(RESULTS)/5_1_grt.odb $(GRT_INPUTS)

route: grt
	flow/stamp.sh check $(RESULTS)/5_2_route.odb $(ROUTE_INPUTS)
	$(ORFS) route
	flow/stamp.sh record $(RESULTS)/5_2_route.odb $(ROUTE_INPUTS)

final: route
	flow/stamp.sh check $(RESULTS)/6_1_fill.odb $(FINAL_INPUTS)
	$(ORFS) finish
	flow/stamp.sh record $(RESULTS)/6_1_fill.odb $(FINAL_INPUTS)
	sha1sum < $(RESULTS)/6_final.odb > $(RESULTS)/6_final.odb.sha1.new
	cmp -s $(RESULTS)/6_final.odb.sha1.new $(RESULTS)/6_final.odb.sha1 || mv $(RESULTS)/6_final.odb.sha1.new $(RESULTS)/6_final.odb.sha1
	rm -f $(RESULTS)/6_final.odb.sha1.new

# the eco round repairs the routed layout with the sign-off's parasitics of
# it, so the final layout is extracted first and kept while the final
# database is unchanged. Only the parasitics of that run are needed, not its
# verdict, so its status is replaced by a test of the three files.
ECO_RESULTS = $(BUILD)/results/sky130hd/washboard_tts/eco
ECO_SPEF_DIR = $(SIGNOFF_OUT)/pre_eco/parasitics
ECO_SPEF = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(ECO_SPEF_DIR)/$(corner).spef)
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco DESIGN_CONFIG=$(CURDIR)/flow/eco.mk ECO_SPEF_DIR=$(ECO_SPEF_DIR)
ECO_INPUTS = $(RESULTS)/6_final.odb.sha1 $(ECO_SPEF) flow/eco.mk flow/eco.tcl flow/eco_util.tcl \
  constraints/func.sdc constraints/func_scan.sdc constraints/shift.sdc
ECO_ROUTE_INPUTS = $(ECO_RESULTS)/6_0_eco.odb flow/eco.mk flow/eco_route.tcl flow/eco_util.tcl \
  flow/metal_fill.tcl $(FILL_RULES)
include flow/fill_lyt.mk

.PHONY: eco
eco: final $(FILL_LYT) $(FILL_RULES)
	flow/stamp.sh check $(ECO_SPEF_DIR)/ss_100C_1v60.spef $(RESULTS)/6_final.odb.sha1
	test -e $(ECO_SPEF_DIR)/ss_100C_1v60.spef || \
	  signoff run $(SIGNOFF_CONFIG) -D stage=$(VARIANT) --only parasitics -j $(NUM_CORES) --out $(SIGNOFF_OUT)/pre_eco || true
	for spef in $(ECO_SPEF); do test -s $$spef || { echo "eco: no $$spef"; exit 1; }; done
	flow/stamp.sh record $(ECO_SPEF_DIR)/ss_100C_1v60.spef $(RESULTS)/6_final.odb.sha1
	flow/stamp.sh check $(ECO_RESULTS)/6_0_eco.odb $(ECO_INPUTS)
	test -e $(ECO_RESULTS)/6_0_eco.odb || \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	flow/stamp.sh record $(ECO_RESULTS)/6_0_eco.odb $(ECO_INPUTS)
	flow/stamp.sh check $(ECO_RESULTS)/6_1_fill.odb $(ECO_ROUTE_INPUTS)
	test -e $(ECO_RESULTS)/6_1_fill.odb || { \
	  rm -f $(ECO_RESULTS)/6_final.*; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route; }
	flow/stamp.sh record $(ECO_RESULTS)/6_1_fill.odb $(ECO_ROUTE_INPUTS)
	test -e $(ECO_RESULTS)/6_final.gds || $(ECO_ORFS) do-6_report do-gds KLAYOUT_TECH_FILE=$(FILL_LYT)
	test -s $(ECO_RESULTS)/6_final.gds -a -s $(ECO_RESULTS)/6_final.v

# the second eco round takes out what the first left driving only diodes
# (flow/eco2.tcl)
ECO2_RESULTS = $(BUILD)/results/sky130hd/washboard_tts/eco2
ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2 DESIGN_CONFIG=$(CURDIR)/flow/eco2.mk
ECO2_INPUTS = $(ECO_RESULTS)/6_final.odb flow/eco2.mk flow/eco2.tcl flow/eco_util.tcl \
  flow/metal_fill.tcl $(FILL_RULES)

.PHONY: eco2
eco2: eco
	flow/stamp.sh check $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_INPUTS)
	test -e $(ECO2_RESULTS)/6_1_fill.odb || { \
	  rm -f $(ECO2_RESULTS)/6_final.*; \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2; }
	flow/stamp.sh record $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_INPUTS)
	test -e $(ECO2_RESULTS)/6_final.gds || $(ECO2_ORFS) do-6_report do-gds KLAYOUT_TECH_FILE=$(FILL_LYT)
	test -s $(ECO2_RESULTS)/6_final.gds -a -s $(ECO2_RESULTS)/6_final.v

# the third eco round upsizes the drivers of nets over the slew limit in the
# sign-off's extraction of the second round's layout (flow/eco3.tcl); its
# layout is the one that the sign-off judges
ECO3_RESULTS = $(BUILD)/results/sky130hd/washboard_tts/eco3
SIGNED = $(ECO3_RESULTS)
ECO3_SPEF_DIR = $(SIGNOFF_OUT)/pre_eco3/parasitics
ECO3_SPEF = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(ECO3_SPEF_DIR)/$(corner).spef)
ECO3_ORFS = $(ORFS) FLOW_VARIANT=eco3 DESIGN_CONFIG=$(CURDIR)/flow/eco3.mk ECO_SPEF_DIR=$(ECO3_SPEF_DIR)
ECO3_INPUTS = $(ECO2_RESULTS)/6_final.odb $(ECO3_SPEF) flow/eco3.mk flow/eco3.tcl flow/eco_util.tcl \
  flow/metal_fill.tcl $(FILL_RULES) constraints/func.sdc constraints/func_scan.sdc

.PHONY: eco3
eco3: eco2
	flow/stamp.sh check $(ECO3_SPEF_DIR)/ss_100C_1v60.spef $(ECO2_RESULTS)/6_final.odb
	test -e $(ECO3_SPEF_DIR)/ss_100C_1v60.spef || \
	  signoff run $(SIGNOFF_CONFIG) -D stage=eco2 --only parasitics -j $(NUM_CORES) --out $(SIGNOFF_OUT)/pre_eco3 || true
	for spef in $(ECO3_SPEF); do test -s $$spef || { echo "eco3: no $$spef"; exit 1; }; done
	flow/stamp.sh record $(ECO3_SPEF_DIR)/ss_100C_1v60.spef $(ECO2_RESULTS)/6_final.odb
	flow/stamp.sh check $(ECO3_RESULTS)/6_1_fill.odb $(ECO3_INPUTS)
	test -e $(ECO3_RESULTS)/6_1_fill.odb || { \
	  rm -f $(ECO3_RESULTS)/6_final.*; \
	  $(ECO3_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco3.tcl RUN_LOG_NAME_STEM=6_0_eco3; }
	flow/stamp.sh record $(ECO3_RESULTS)/6_1_fill.odb $(ECO3_INPUTS)
	test -e $(ECO3_RESULTS)/6_final.gds || $(ECO3_ORFS) do-6_report do-gds KLAYOUT_TECH_FILE=$(FILL_LYT)
	test -s $(ECO3_RESULTS)/6_final.gds -a -s $(ECO3_RESULTS)/6_final.v

# checks of the placed database, all run before the verdict
CHECK_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
CHECK_ENV = PLACED_ODB=$(RESULTS)/3_place.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FLOW_CONFIG=$(CURDIR)/flow/config.mk CHECK_LIB_FILES="$(CHECK_LIB_FILES)"
STITCHED = $(CHECKS)/stitched.odb

.PHONY: place-checks
ci-place: place
	$(MAKE) --no-print-directory place-checks

place-checks: $(STITCHED)
	mkdir -p $(CHECKS)/func $(CHECKS)/shift
	status=0; \
	$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(CHECK_ENV) $(OPENROAD) flow/row_crossings.tcl > $(CHECKS)/row_crossings.txt || status=1; \
	cat $(CHECKS)/row_crossings.txt; \
	for mode in func shift; do \
	  $(CHECK_ENV) MODE_SDC=constraints/$$mode.sdc CHECK_DIR=$(CHECKS)/$$mode \
	    $(OPENROAD) flow/check_constraints.tcl || status=1; \
	done; \
	grep '^scan:' $(CHECKS)/stitch.log | grep -v 'removing unused'; \
	CHECK_ODB=$(STITCHED) $(OPENROAD) scripts/check_chains.tcl || status=1; \
	exit $$status

# the chains that the clock-tree stage will stitch, on a copy of the placed
# database; the chain check and the early sign-off read it
$(STITCHED): $(RESULTS)/3_place.odb flow/scan_stitch.tcl flow/row_taps.tcl scripts/stitch_placed.tcl
	mkdir -p $(CHECKS)
	rm -f $@
	PLACED_ODB=$< STITCHED_ODB=$@ TAP_CELL_NAME=sky130_fd_sc_hd__tapvpwrvgnd_1 $(OPENROAD) scripts/stitch_placed.tcl > $(CHECKS)/stitch.log 2>&1 || \
	  { tail -20 $(CHECKS)/stitch.log; exit 1; }
	test -s $@

# slack by clock at the slow corner and the worst core paths with their depth
place-timing: place
	mkdir -p $(CHECKS)
	$(CHECK_ENV) MODE_SDC=constraints/func.sdc PATH_COUNT=40 FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) flow/report_timing.tcl > $(CHECKS)/place_timing.txt
	sed -n '/^group/,/^$$/p' $(CHECKS)/place_timing.txt

# the checks of every landing, in two lanes that share the cores: the flow
# through placement with its own checks and the early sign-off, and the
# bench with its coverage and mutants, the unit benches, the fifo depths and
# the reset domains.
# The flow lane places in the ci variant (flow/ci.mk). Each target's output
# is kept in build/ci and printed once both lanes are done.
SIGNOFF_CONFIG = signoff/washboard_tts.toml
SIGNOFF_OUT = $(abspath build/signoff)
CI_OUT = $(abspath build/ci)
FLOW_CORES = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))
BENCH_CORES = $(shell echo $$(( $(NUM_CORES) / 2 > 0 ? $(NUM_CORES) / 2 : 1 )))

.PHONY: bench function early fifo-depth unit reset-domains ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/function

# the sdc names the lockup latches, so the early sign-off reads the
# database with its chains stitched
early: place $(STITCHED)
	signoff run $(SIGNOFF_CONFIG) --early $(STITCHED) -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

fifo-depth:
	scripts/fifo_depth.sh

unit:
	scripts/unit.sh

# the check must fail on its bad case before its verdict on the rtl counts
RESET_DOMAINS_OUT ?= build/reset_domains
reset-domains:
	python3 scripts/reset_domains.py --selftest --out $(RESET_DOMAINS_OUT)/selftest
	python3 scripts/reset_domains.py --out $(RESET_DOMAINS_OUT)

# mutants made by hand for the survivors of the mutants check: each case of
# tests/cases/bench_mutants.json is caught by its bench run, which passes on
# the RTL (scripts/bench_mutants.py), and each case of
# tests/cases/dispatcher_mutants.json gets its expected verdict from an
# induction proof or a counterexample (tests/formal/dispatcher_mutants.py)
.PHONY: mutant-cases
mutant-cases:
	status=0; \
	python3 scripts/bench_mutants.py || status=1; \
	python3 tests/formal/dispatcher_mutants.py || status=1; \
	exit $$status

CI_TARGETS = function unit fifo-depth reset-domains mutant-cases ci-place early
ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	lane() { \
	  arguments=$$1; shift; \
	  for target in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$arguments $$target > $(CI_OUT)/$$target.log 2>&1; \
	    then result=passed; else result=FAILED; fi; \
	    echo "ci: $$target $$result in $$(( $$(date +%s) - start )) s" > $(CI_OUT)/$$target.result; \
	    cat $(CI_OUT)/$$target.result; \
	  done; \
	}; \
	lane "NUM_CORES=$(FLOW_CORES) VARIANT=ci" ci-place early & \
	lane "NUM_CORES=$(BENCH_CORES)" function unit fifo-depth reset-domains mutant-cases & \
	wait; \
	for target in $(CI_TARGETS); do echo "== $$target"; cat $(CI_OUT)/$$target.log; done; \
	cat $(CI_OUT)/*.result; \
	passed=$$(cat $(CI_OUT)/*.result | grep -c ' passed '); \
	echo "$$passed passed, $$(( $(words $(CI_TARGETS)) - passed )) failed"; \
	test $$passed -eq $(words $(CI_TARGETS))

# the sign-off's supply feed points follow the met5 straps of the floorplan
.PHONY: power-sources
power-sources: floorplan
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb SOURCES_TOML=$(BUILD)/power_sources.toml \
	  $(OPENROAD) scripts/power_sources.tcl
	cmp $(BUILD)/power_sources.toml signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml differs from the floorplan, copy $(BUILD)/power_sources.toml"; exit 1; }

# the whole sign-off of the final layout and the project's own checks
.PHONY: signoff
signoff: eco3 power-sources
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record --out $(SIGNOFF_OUT)/full || status=1; \
	scripts/physical_checks.sh --odb $(SIGNED)/6_final.odb \
	  --spef-dir $(SIGNOFF_OUT)/full/parasitics --out $(BUILD)/checks/physical || status=1; \
	scripts/scan_shift.sh $(SIGNED)/6_final.v || status=1; \
	scripts/reset_xcheck.sh $(SIGNED)/6_final.v || status=1; \
	exit $$status

# hand-off views: GDS, netlists, abstract, a timing model of each corner and
# mode, the parasitics of each corner, and the constraints of both modes; the
# parasitics are the sign-off's, so the whole sign-off runs first
HANDOFF = $(BUILD)/handoff
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CELL_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_ANTENNA_LEF)

# write_timing_model counts the input ports' driving cell into every arc,
# which the top then counts again from its own driver, so the models are
# written from copies of the constraints without it
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/model
	for corner in $(CORNERS); do test -s $(SIGNOFF_OUT)/full/parasitics/$$corner.spef || exit 1; done
	FINAL_ODB=$(SIGNED)/6_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" \
	  $(OPENROAD) flow/handoff_abstract.tcl > $(HANDOFF)/model/abstract.log 2>&1
	test -s $(HANDOFF)/washboard_tts.lef && test -s $(HANDOFF)/washboard_tts.v && test -s $(HANDOFF)/washboard_tts.pwr.v
	for mode in func shift; do \
	  test $$(grep -c '^set_driving_cell ' constraints/$$mode.sdc) -eq 1 || exit 1; \
	  sed '/^set_driving_cell /d' constraints/$$mode.sdc > $(HANDOFF)/model/$$mode.sdc; \
	done
	cp constraints/func_scan.sdc $(HANDOFF)/model/
	for corner in $(CORNERS); do \
	  for mode in func shift; do \
	    sdc="$(HANDOFF)/model/$$mode.sdc"; test $$mode = func && sdc="$$sdc $(HANDOFF)/model/func_scan.sdc"; \
	    lib=$(HANDOFF)/washboard_tts_$${mode}_$$corner.lib; \
	    FINAL_ODB=$(SIGNED)/6_final.odb HANDOFF_LIB=$$lib HANDOFF_SDC="$$sdc" \
	      HANDOFF_LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	      HANDOFF_SPEF=$(SIGNOFF_OUT)/full/parasitics/$$corner.spef \
	      $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/model/$${mode}_$$corner.log 2>&1 || exit 1; \
	    test -s $$lib || exit 1; \
	  done; \
	  cp $(SIGNOFF_OUT)/full/parasitics/$$corner.spef $(HANDOFF)/washboard_tts_$$corner.spef; \
	done
	cp $(SIGNED)/6_final.gds $(HANDOFF)/washboard_tts.gds
	cp constraints/func.sdc constraints/func_scan.sdc constraints/shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)

# the views against the layout and the block's own timing; with
# SELFTEST=1 also against the bad views of tests/cases/bad_views.py
SELFTEST ?= 0
.PHONY: views-check
views-check:
	python3 scripts/check_views.py --views $(HANDOFF) --odb $(SIGNED)/6_final.odb \
	  --spef-dir $(SIGNOFF_OUT)/full/parasitics --sram-lib $(SRAM_LIB) \
	  --out $(BUILD)/checks/views --threads $(NUM_CORES) $(if $(filter 1,$(SELFTEST)),--selftest)

# the run named in the generated documents and pictures
RUN ?= r19

# hold by corner and mode with the hold cells, written to doc/hold_report.rst
.PHONY: hold-report
hold-report:
	python3 scripts/hold_report.py --odb $(SIGNED)/6_final.odb --spef-dir $(SIGNOFF_OUT)/full/parasitics \
	  --sram-lib $(SRAM_LIB) --out $(BUILD)/checks/hold_report --rst doc/hold_report.rst \
	  --run $(RUN) --threads $(NUM_CORES)

# the pin table of doc/integration.rst, from the final database
.PHONY: pin-table
pin-table:
	PINS_ODB=$(SIGNED)/6_final.odb PINS_RST=doc/pins.rst PINS_RUN=$(RUN) $(OPENROAD) scripts/pin_table.tcl
	test -s doc/pins.rst

# the scan chain table of doc/integration.rst, from the chain check's trace
# of the final database
.PHONY: chain-table
chain-table:
	mkdir -p $(BUILD)/checks
	CHECK_ODB=$(SIGNED)/6_final.odb $(OPENROAD) scripts/check_chains.tcl > $(BUILD)/checks/chain_table.log 2>&1 || \
	  { tail -20 $(BUILD)/checks/chain_table.log; exit 1; }
	python3 scripts/chain_table.py --log $(BUILD)/checks/chain_table.log --rst doc/scan_chains.rst --run $(RUN)

# the pictures of the readme from the final database, and the congestion
# after the fifth extra iteration of global routing and at its end; global
# routing writes the report of its end only when overflow is left
REPORTS = $(BUILD)/reports/sky130hd/washboard_tts/$(VARIANT)
PICTURE_DUMP = $(BUILD)/pictures/layout.txt
PICTURE = python3 scripts/layout_picture.py --dump $(PICTURE_DUMP) --run $(RUN)
.PHONY: picture pictures picture-dump
picture-dump: final
	mkdir -p $(dir $(PICTURE_DUMP))
	LAYOUT_ODB=$(SIGNED)/6_final.odb LAYOUT_DUMP=$(PICTURE_DUMP) $(OPENROAD) scripts/layout_picture.tcl

picture: picture-dump
	$(PICTURE) layout --out doc/layout.png

pictures: picture
	$(PICTURE) clock --tree clk_core --out doc/clock_core.png
	$(PICTURE) clock --tree clk_port --out doc/clock_port.png
	test -s $(REPORTS)/congestion-5.rpt
	$(PICTURE) congestion $(foreach report,$(wildcard $(REPORTS)/congestion-5.rpt $(REPORTS)/congestion.rpt),--report $(report)) \
	  --out doc/congestion.png
