# flow_exporter and export_slice, from RTL to the hand-off views
#
# build/ may be a link to a cache folder. Every stage depends on a content
# stamp (scripts/stamp.sh), so a fresh checkout over a kept build folder
# redoes only the stages whose inputs changed.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

LEVELS := export_slice flow_exporter
RTL_FILES := $(sort $(filter-out rtl/macros/%,$(wildcard rtl/*.v rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))

stamp = $(shell scripts/stamp.sh build/stamps/$(1).sha $(2) && echo build/stamps/$(1).sha)

# Content stamps
STAMP_celllist := $(call stamp,celllist,scripts/cell_list.tcl)
STAMP_synth_export_slice := $(call stamp,synth-export_slice,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/export_slice*.sdc))
STAMP_synth_flow_exporter := $(call stamp,synth-flow_exporter,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/flow_exporter*.sdc))

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk
include tools/equiv.mk

.PHONY: all
all: route-export_slice views-export_slice gds-export_slice route-flow_exporter gds-flow_exporter

# Approved cell list
build/celllist/approved.txt build/celllist/dont_use.txt &: $(STAMP_celllist)
	tclsh scripts/cell_list.tcl build/celllist

.PHONY: celllist celllist-update celllist-bad
celllist: build/celllist/approved.txt
	cmp build/celllist/approved.txt constraints/approved_cells.txt

celllist-update: build/celllist/approved.txt
	cp build/celllist/approved.txt constraints/approved_cells.txt

# The report must reject a netlist with forbidden cells.
celllist-bad:
	mkdir -p build/celllist
	if tclsh scripts/cell_report.tcl -out build/celllist/bad_cells.txt tests/cases/bad_cells.v > /dev/null; then \
		echo "cell report passed a bad netlist"; exit 1; fi
	grep -q '^FAIL 2 unapproved instances' build/celllist/bad_cells.txt
	grep -q '^FAIL SLVT share' build/celllist/bad_cells.txt
	grep -q '^FAIL line 19: unparsed statement' build/celllist/bad_cells.txt
	echo "cell report rejects tests/cases/bad_cells.v as expected"

# Cell-list report of each synthesized netlist
define cell_report_rules
.PHONY: cells-$(1)
cells-$(1): build/$(1)/synth/$(1).v
	tclsh scripts/cell_report.tcl -out build/$(1)/synth/cells.txt $$<
endef
$(foreach level,$(LEVELS),$(eval $(call cell_report_rules,$(level))))

# Cell-list report of each placed netlist (scan flops, buffers, taps)
define placed_report_rules
.PHONY: cells-placed-$(1)
cells-placed-$(1): build/$(1)/pnr/5_stitch.v
	tclsh scripts/cell_report.tcl -out build/$(1)/pnr/cells.txt $$<
endef
$(foreach level,$(LEVELS),$(eval $(call placed_report_rules,$(level))))

# Cell-list report of each netlist after the post-route ECO stage
define eco_report_rules
.PHONY: cells-eco-$(1)
cells-eco-$(1): build/$(1)/pnr/8_1_eco.v
	tclsh scripts/cell_report.tcl -out build/$(1)/pnr/eco_cells.txt $$<
endef
$(foreach level,$(LEVELS),$(eval $(call eco_report_rules,$(level))))

# Cell-list report of each final netlist (fill, decaps, hold buffers)
define final_report_rules
.PHONY: cells-final-$(1)
cells-final-$(1): build/$(1)/final/$(1).v
	tclsh scripts/cell_report.tcl -out build/$(1)/final/cells.txt $$<
endef
$(foreach level,$(LEVELS),$(eval $(call final_report_rules,$(level))))

# Floorplan and scan targets of the placed designs
SLICE_PLACED := build/export_slice/pnr/5_stitch.def
TOP_PLACED := build/flow_exporter/pnr/5_stitch.def

# The stitch stage writes the DEF right after its database.
$(SLICE_PLACED) $(TOP_PLACED): %.def: %.odb ;

.PHONY: check-floorplan-export_slice check-floorplan-flow_exporter
check-floorplan-export_slice: $(SLICE_PLACED)
	CHECK_LEVEL=export_slice CHECK_DEF=$< openroad -no_splash -exit scripts/check_floorplan.tcl \
		> build/export_slice/pnr/check_floorplan.log 2>&1 || { grep -E 'FAIL|rror' build/export_slice/pnr/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)' build/export_slice/pnr/check_floorplan.log

check-floorplan-flow_exporter: $(TOP_PLACED) $(SLICE_LEF)
	CHECK_LEVEL=flow_exporter CHECK_DEF=$< CHECK_LEF=$(SLICE_LEF) openroad -no_splash -exit scripts/check_floorplan.tcl \
		> build/flow_exporter/pnr/check_floorplan.log 2>&1 || { grep -E 'FAIL|rror' build/flow_exporter/pnr/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)' build/flow_exporter/pnr/check_floorplan.log

# Bad cases: the check must reject each placed level with two pins swapped,
# the slice on the sides of its pins and the top on the order of its record
# pins.
# $(call floorplan_bad,LEVEL,DEF,LEF,PINS,EXPECTED)
floorplan_bad = mkdir -p build/cases && \
	CASE_DEF=$(2) CASE_LEF=$(3) CASE_PINS='$(4)' CASE_LAYER=M5 CASE_OUT=build/cases/pins_swapped_$(1).def \
		openroad -no_splash -exit tests/cases/floorplan_pins_swapped.tcl > build/cases/pins_swapped_$(1).log 2>&1 \
		|| { cat build/cases/pins_swapped_$(1).log; exit 1; }; \
	if CHECK_LEVEL=$(1) CHECK_DEF=build/cases/pins_swapped_$(1).def CHECK_LEF=$(3) \
		openroad -no_splash -exit scripts/check_floorplan.tcl > build/cases/pins_swapped_$(1)_check.log 2>&1; then \
		echo "floorplan check passed $(1) with $(4) swapped"; exit 1; fi; \
	grep -E '$(5)' build/cases/pins_swapped_$(1)_check.log && \
	echo "floorplan check rejects $(1) with $(4) swapped as expected"

.PHONY: check-floorplan-bad check-floorplan-bad-flow_exporter
check-floorplan-bad: $(SLICE_PLACED)
	$(call floorplan_bad,export_slice,$<,,rec_data[0] queue_data[0],^FAIL pin_sides: .*outside its stretch)

check-floorplan-bad-flow_exporter: $(TOP_PLACED) $(SLICE_LEF)
	$(call floorplan_bad,flow_exporter,$<,$(SLICE_LEF),rec0_data[3] rec0_data[4],^FAIL pin_order)

# Layout pictures, in um a pixel
IMAGE_RES_export_slice := 0.2
IMAGE_RES_flow_exporter := 0.6
# The final GDS's density picture, the slices' contents included, with the
# supply straps faint, in pixels across
IMAGE_WIDTH_export_slice := 450
IMAGE_WIDTH_flow_exporter := 900
build/%/pnr/placed.png: build/%/pnr/5_stitch.def scripts/layout_image.tcl
	DEF=$< PNG=$@ RES=$(IMAGE_RES_$*) $(if $(filter flow_exporter,$*),EXTRA_LEF=$(SLICE_LEF)) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/layout_image.tcl > $@.log 2>&1
define routed_image_rules
build/$(1)/final/routed.png: build/$(1)/final/$(1).def scripts/layout_image.tcl
	DEF=$$< PNG=$$@ RES=$(IMAGE_RES_$(1)) $(if $(filter flow_exporter,$(1)),EXTRA_LEF=$(SLICE_LEF)) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/layout_image.tcl > $$@.log 2>&1
build/$(1)/final/layout.png: build/$(1)/final/$(1).gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $$< --out $$@ --width $(IMAGE_WIDTH_$(1)) > $$@.log 2>&1 || { cat $$@.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call routed_image_rules,$(level))))

# One slice landing on a memory's supply bar, with the bar's outline from the
# memory's LEF
LANDING_AT ?= 106.236 135.072
build/export_slice/final/landing.png: build/export_slice/final/export_slice.gds build/export_slice/final/export_slice.def
	$(PYTHON_EXE) scripts/landing_picture.py $^ $(MEMORY_LEFS) --at $(LANDING_AT) --out $@

# The committed pictures of each level: placed and routed from the DEF, with
# the supply nets hidden, and the final GDS's density picture
.PHONY: images
images: $(foreach level,$(LEVELS),build/$(level)/pnr/placed.png build/$(level)/final/routed.png build/$(level)/final/layout.png)
	$(foreach level,$(LEVELS),cp build/$(level)/pnr/placed.png doc/images/$(level)_placed.png && \
		cp build/$(level)/final/routed.png doc/images/$(level)_routed.png && \
		cp build/$(level)/final/layout.png doc/images/$(level)_layout.png &&) true

# Final GDS
# The routed DEF is streamed by KLayout with the cells' own layouts. The
# memories have no layout and stay black boxes, and the top takes the
# routed slice's GDS.
PYTHON_EXE ?= python3
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MEMORY_LEFS := $(foreach name,fakeram_256x128 fakeram_32x46 fakeregfile_64x64,$(ASAP7_DIR)/lef/$(name).lef)
gds_merge = $(PYTHON_EXE) flow/common/gds_merge.py --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	$(foreach file,$(GDS_LEFS) $(1),--lef $(file)) $(foreach file,$(GDS_CELLS),--cells $(file)) \
	--black_box 'fake(ram|regfile)_.*' --def $(2) --top $(3) --out $(4) > $(4).log 2>&1 || { cat $(4).log; exit 1; }

build/export_slice/final/export_slice.gds: build/export_slice/final/export_slice.def flow/common/gds_merge.py
	$(call gds_merge,$(MEMORY_LEFS),$<,export_slice,$@)

build/flow_exporter/final/flow_exporter.gds: build/flow_exporter/final/flow_exporter.def \
		build/export_slice/final/export_slice.gds $(SLICE_LEF) flow/common/gds_merge.py
	$(call gds_merge,$(SLICE_LEF),$< --block build/export_slice/final/export_slice.gds,flow_exporter,$@)

.PHONY: gds-export_slice gds-flow_exporter
gds-export_slice: build/export_slice/final/export_slice.gds
gds-flow_exporter: build/flow_exporter/final/flow_exporter.gds

# Hand-off views of each level
# The kit's extraction rules hold one model, which the sign-off also reads
# at every corner, so each corner's parasitics file is the one extraction.
# Each netlist of the level gets its cell report beside the views.
CORNERS_ALL := slow typical fast
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): views-$(1) sdc-check-$(1) route-$(1) gds-$(1) build/$(1)/synth/$(1).v build/$(1)/pnr/5_stitch.v \
		build/$(1)/pnr/8_drt.v build/$(1)/pnr/8_1_eco.v
	rm -rf build/handoff/$(1) && mkdir -p build/handoff/$(1)
	cp build/$(1)/final/$(1).gds build/$(1)/final/$(1).def build/$(1)/final/$(1).v build/handoff/$(1)/
	cp build/$(1)/views/$(1).lef build/$(1)/views/$(1).func.sdc build/$(1)/views/$(1).shift.sdc build/handoff/$(1)/
	$$(foreach corner,$$(CORNERS_ALL),cp build/$(1)/views/$(1)_$$(corner).lib build/handoff/$(1)/ && \
		cp build/$(1)/views_1100/$(1)_$$(corner).lib build/handoff/$(1)/$(1)_1100_$$(corner).lib && \
		cp build/$(1)/final/$(1).spef build/handoff/$(1)/$(1)_$$(corner).spef &&) true
	cp build/$(1)/views_1100/$(1).func.sdc build/handoff/$(1)/$(1)_1100.func.sdc
	tclsh scripts/cell_report.tcl -out build/handoff/$(1)/cells_synthesized.txt build/$(1)/synth/$(1).v > /dev/null
	tclsh scripts/cell_report.tcl -out build/handoff/$(1)/cells_placed.txt build/$(1)/pnr/5_stitch.v > /dev/null
	tclsh scripts/cell_report.tcl -out build/handoff/$(1)/cells_routed.txt build/$(1)/pnr/8_drt.v > /dev/null
	tclsh scripts/cell_report.tcl -out build/handoff/$(1)/cells_eco.txt build/$(1)/pnr/8_1_eco.v > /dev/null
	tclsh scripts/cell_report.tcl -out build/handoff/$(1)/cells_final.txt build/$(1)/final/$(1).v > /dev/null
	grep -H -E '^(unapproved instances|SLVT share)' build/handoff/$(1)/cells_*.txt
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))

# The exceptions (false and multicycle paths, max and min delays, case values)
# of each mode's constraints written with the views, against those of the
# committed file that they stand for, read alone
sdc_exceptions = $(PYTHON_EXE) scripts/sdc_exceptions.py $(1) $(SDC_REFERENCE)/$(2)
define sdc_check_rules
.PHONY: sdc-check-$(1)
sdc-check-$(1): build/$(1)/views/$(1).func.sdc build/$(1)/views/$(1).shift.sdc build/$(1)/views_1100/$(1).func.sdc \
		$(SDC_REFERENCE)/$(1).func.sdc $(SDC_REFERENCE)/$(1).shift.sdc $(SDC_REFERENCE)/$(1)_1100.func.sdc
	$$(call sdc_exceptions,build/$(1)/views/$(1).func.sdc,$(1).func.sdc)
	$$(call sdc_exceptions,build/$(1)/views/$(1).shift.sdc,$(1).shift.sdc)
	$$(call sdc_exceptions,build/$(1)/views_1100/$(1).func.sdc,$(1)_1100.func.sdc)
endef
$(foreach level,$(LEVELS),$(eval $(call sdc_check_rules,$(level))))

# The check must fail on shift constraints written over the functional ones,
# at the scan ports' setup false paths.
.PHONY: sdc-check-bad
sdc-check-bad: $(SDC_CASES)/shift_over_func.sdc $(SDC_CASES)/shift.sdc
	if $(PYTHON_EXE) scripts/sdc_exceptions.py $^ > $(SDC_CASES)/bad.txt; then \
		cat $(SDC_CASES)/bad.txt; echo "SDC exceptions check passed shift constraints read over the functional ones"; exit 1; fi
	cat $(SDC_CASES)/bad.txt
	grep -q '^  only in the written file (1x): set_false_path -setup -from @ports:scan_in%5B0%5D ' $(SDC_CASES)/bad.txt
	grep -q '^  only in the written file (1x): set_false_path -setup -to @ports:scan_out%5B0%5D ' $(SDC_CASES)/bad.txt
	echo "SDC exceptions check rejects shift constraints read over the functional ones as expected"

# Report, not a check: the number of setup paths from scan_in and to scan_out,
# and the worst slack, under each level's written shift constraints. It
# fails when a level's session gives no such figure.
SCAN_SETUP_LOGS := $(SLICE_VIEWS)/scan_port_setup.log $(TOP_VIEWS_DIR)/scan_port_setup.log
.PHONY: scan-port-setup
scan-port-setup: $(SCAN_SETUP_LOGS)
	for log in $^; do \
		test $$(grep -cE '^SCAN (inputs|outputs) setup paths [0-9]+ worst -?[0-9.]+$$' $$log) -eq 2 \
			|| { echo "$$log: no scan port setup figures"; exit 1; }; \
		grep '^SCAN ' $$log | sed "s|^|$$log: |"; \
	done

# Port timing table of the integration notes, from the top's views of both
# grades
PORT_TABLE_VIEWS := $(foreach folder,$(TOP_VIEWS_DIR) $(TOP_VIEWS_DIR_1100),$(folder)/flow_exporter.func.sdc \
	$(foreach corner,slow typical fast,$(folder)/flow_exporter_$(corner).lib))
port_table = $(PYTHON_EXE) scripts/port_timing_table.py $(1) $(TOP_VIEWS_DIR_1100)

.PHONY: port-table port-table-check port-table-bad
port-table: $(PORT_TABLE_VIEWS)
	$(call port_table,$(TOP_VIEWS_DIR)) --update doc/integration.rst

port-table-check: $(PORT_TABLE_VIEWS)
	$(call port_table,$(TOP_VIEWS_DIR)) --check doc/integration.rst

# The check must fail at the changed row of a changed copy of the notes, at
# the record inputs' row when a slow view raises a record input's setup, and
# on an arc that it does not read.
PORT_TABLE_BAD := build/cases/port_table
PORT_TABLE_EXPECT_changed_row := "row 'Export bus, latest' .*differs"
PORT_TABLE_EXPECT_setup_raised := "row 'Record inputs, latest arrival' (1.0 GHz) differs"
PORT_TABLE_EXPECT_hold_renamed := "rec0_valid has an unread arc removal_rising"
port_table_bad = if $(call port_table,$(1)) --check $(2) > $(PORT_TABLE_BAD)/$(3).txt; then \
		echo "port table check passed the $(3) case"; exit 1; fi; \
	cat $(PORT_TABLE_BAD)/$(3).txt; grep -q $(PORT_TABLE_EXPECT_$(3)) $(PORT_TABLE_BAD)/$(3).txt

port-table-bad: $(PORT_TABLE_VIEWS)
	rm -rf $(PORT_TABLE_BAD) && mkdir -p $(PORT_TABLE_BAD)/setup_raised $(PORT_TABLE_BAD)/hold_renamed
	sed -f tests/cases/port_table_changed.sed doc/integration.rst > $(PORT_TABLE_BAD)/integration.rst
	$(call port_table_bad,$(TOP_VIEWS_DIR),$(PORT_TABLE_BAD)/integration.rst,changed_row)
	for case in setup_raised hold_renamed; do \
		ln -s $(abspath $(TOP_VIEWS_DIR))/flow_exporter{.func.sdc,_typical.lib,_fast.lib} $(PORT_TABLE_BAD)/$$case/; done
	awk -f tests/cases/port_view_setup_raised.awk $(TOP_VIEWS_DIR)/flow_exporter_slow.lib \
		> $(PORT_TABLE_BAD)/setup_raised/flow_exporter_slow.lib
	sed -f tests/cases/port_view_hold_renamed.sed $(TOP_VIEWS_DIR)/flow_exporter_slow.lib \
		> $(PORT_TABLE_BAD)/hold_renamed/flow_exporter_slow.lib
	$(call port_table_bad,$(PORT_TABLE_BAD)/setup_raised,doc/integration.rst,setup_raised)
	grep -q '^  views: *Record inputs, latest arrival *1.0 GHz 470.0 ps ' $(PORT_TABLE_BAD)/setup_raised.txt
	$(call port_table_bad,$(PORT_TABLE_BAD)/hold_renamed,doc/integration.rst,hold_renamed)
	echo "port table check rejects the changed notes and both changed views as expected"

# Early sign-off: constraints of each level, and the slice's taps
SIGNOFF_JOBS ?= 8

.PHONY: early-export_slice early-flow_exporter
early-export_slice: $(SLICE_PLACED)
	signoff run signoff/export_slice.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/early-export_slice

# The top before placement, on its synthesized netlist, with the slice as a
# black box of its RTL's ports
early-flow_exporter: build/flow_exporter/synth/flow_exporter.v
	signoff run signoff/flow_exporter.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/early-flow_exporter

# Function: the bench on the RTL, its mutants and coverage, and the bench again
# at the 1.1 GHz core period
.PHONY: function
function:
	signoff run signoff/flow_exporter.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function
	signoff run signoff/flow_exporter_1100.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_1100

# Placed-netlist equivalence, scan held off
.PHONY: equiv-placed equiv-placed-export_slice equiv-placed-flow_exporter
equiv-placed: equiv-placed-export_slice equiv-placed-flow_exporter

equiv-placed-export_slice: build/export_slice/pnr/5_stitch.v
	$(MAKE) equiv-export_slice EQUIV_NETLIST_export_slice=$< EQUIV_RUN_export_slice=placed EQUIV_SCAN_export_slice=1

equiv-placed-flow_exporter: build/flow_exporter/pnr/5_stitch.v
	$(MAKE) equiv-flow_exporter EQUIV_NETLIST_flow_exporter=$< EQUIV_RUN_flow_exporter=placed EQUIV_SCAN_flow_exporter=1

# Equivalence of the netlists after the post-route ECO stage, scan held off
.PHONY: equiv-eco
equiv-eco: build/export_slice/pnr/8_1_eco.v build/flow_exporter/pnr/8_1_eco.v
	$(MAKE) equiv-export_slice EQUIV_NETLIST_export_slice=build/export_slice/pnr/8_1_eco.v \
		EQUIV_RUN_export_slice=eco EQUIV_SCAN_export_slice=1
	$(MAKE) equiv-flow_exporter EQUIV_NETLIST_flow_exporter=build/flow_exporter/pnr/8_1_eco.v \
		EQUIV_RUN_flow_exporter=eco EQUIV_SCAN_flow_exporter=1

# The README's test command, run by CI
# The slice through global placement, the top's synthesis and their checks
# run two jobs at a time at four threads each. Both are built first, so that
# the two early sign-off runs, the longest of these jobs, start together.
# The bench with its mutants and coverage then runs alone on eight threads,
# since it takes the longest and spreads well over its jobs.
TEST_JOBS ?= 2
.PHONY: test test-checks
test:
	$(MAKE) -j $(TEST_JOBS) $(SLICE_PLACED) build/flow_exporter/synth/flow_exporter.v
	$(MAKE) -j $(TEST_JOBS) test-checks SIGNOFF_JOBS=4
	$(MAKE) function SIGNOFF_JOBS=8

test-checks: early-export_slice early-flow_exporter equiv-bad equiv-placed-export_slice celllist celllist-bad \
	cells-export_slice cells-placed-export_slice check-place-export_slice check-floorplan-export_slice check-floorplan-bad \
	scan-shift-export_slice scan-shift-bad cells-flow_exporter reset-x reset-x-bad latency latency-bad invariants invariants-bad \
	core-reset-alignment core-reset-alignment-bad core-reset-bench-bad core-reset-seeds-bad sdc-check-bad

# The seed summary must fail a run that ended in BENCH FAIL: the core_reset
# run on the RTL copy that loses a queued message, given as seed 1.
SEEDS_BAD := build/flow_exporter/sim/core_reset_seeds_bad
.PHONY: core-reset-seeds-bad
core-reset-seeds-bad: core-reset-bench-bad
	@rm -rf $(SEEDS_BAD) && mkdir -p $(SEEDS_BAD)
	@{ cat $(CORE_RESET_BENCH)/core_reset_loses_message/core_reset.log; echo "simulator exit status 0"; } \
		> $(SEEDS_BAD)/period_0.909_seed_1.log
	@if python3 scripts/seed_summary.py --runs 1 $(SEEDS_BAD)/period_0.909_seed_1.log > $(SEEDS_BAD)/summary.txt; then \
		cat $(SEEDS_BAD)/summary.txt; echo "seed summary passed a failing run"; exit 1; fi
	@grep -q '^  FAIL seed 1: .*core_reset: 7 of 8 messages queued' $(SEEDS_BAD)/summary.txt
	@grep -q '^SEEDS FAIL$$' $(SEEDS_BAD)/summary.txt
	@echo "seed summary fails a BENCH FAIL run as expected"

# Supply feed points of the top's bumps
# The committed list must match the routed layout's M9 straps.
.PHONY: bumps bumps-update bumps-bad
build/flow_exporter/final/bumps.toml: build/flow_exporter/final/flow_exporter.def scripts/bump_sources.py
	$(PYTHON_EXE) scripts/bump_sources.py $< --out $@

bumps: build/flow_exporter/final/bumps.toml
	cmp $< signoff/flow_exporter.bumps.toml

bumps-update: build/flow_exporter/final/bumps.toml
	cp $< signoff/flow_exporter.bumps.toml

# The slice has no M9 straps, so no bump reaches it.
bumps-bad: build/export_slice/final/export_slice.def
	@if $(PYTHON_EXE) scripts/bump_sources.py $< --out build/export_slice/final/bumps_bad.toml; then \
		echo "feed points written for a layout without M9 straps"; exit 1; fi

# M4 width rule at the top outside the slices' memories, which have no layout
# and which sign-off's deck does not take as black boxes inside a block
memory_m4_width = $(PYTHON_EXE) scripts/memory_m4_width.py $(1) build/flow_exporter/final/flow_exporter.def \
	build/export_slice/final/export_slice.def $(MEMORY_LEFS) --out $(2)

.PHONY: memory-m4 memory-m4-bad
memory-m4: build/flow_exporter/final/flow_exporter.gds build/flow_exporter/final/flow_exporter.def \
		build/export_slice/final/export_slice.def
	$(call memory_m4_width,$<,build/flow_exporter/final/memory_m4.txt)

# The check must fail on the top's GDS with one 96 nm M4 pad in the corner
# between the die edge and the core, where no other M4 merges with it.
memory-m4-bad: build/flow_exporter/final/flow_exporter.gds
	mkdir -p build/cases
	$(PYTHON_EXE) tests/cases/add_m4_pad.py $< build/cases/m4_pad.gds 0.5 0.5
	if $(call memory_m4_width,build/cases/m4_pad.gds,build/cases/m4_pad.txt); then \
		echo "memory M4 check passed a pad outside the memories"; exit 1; fi
	grep -q '^MEMORY M4 WIDTH FAIL' build/cases/m4_pad.txt
	echo "memory M4 check rejects the pad in the corner as expected"

# Whole sign-off of both levels, slice first, and the project's own checks
# on the final layouts
.PHONY: signoff own-checks
own-checks: cells-final-export_slice cells-final-flow_exporter flat-timing flat-timing-bad bumps bumps-bad scan-shift-final \
	memory-m4 memory-m4-bad latency latency-bad cells-eco-export_slice cells-eco-flow_exporter equiv-eco \
	cells-placed-flow_exporter check-place-flow_exporter check-floorplan-flow_exporter check-floorplan-bad-flow_exporter \
	scan-shift-flow_exporter equiv-placed-flow_exporter view-check view-check-bad invariants invariants-bad \
	memory-clocks-shift memory-clocks-shift-bad memory-clocks-idle-bad port-table-check port-table-bad \
	core-reset-alignment core-reset-alignment-bad core-reset-bench-bad core-reset-seeds-bad sdc-check-bad

# SIGNOFF_OPTIONS=--record renews runs/signoff.csv from the run.
SIGNOFF_OPTIONS ?=
signoff: all own-checks
	$(MAKE) signoff-runs
	$(MAKE) power-breakdown power-breakdown-bad

# Both grades of each level judge one layout. Each top reads its grade's
# slice run, so the slices go first; with -j2 the two grades run side by side.
SIGNOFF_SLICES := export_slice export_slice_1100
SIGNOFF_TOPS := flow_exporter flow_exporter_1100
.PHONY: signoff-runs $(foreach config,$(SIGNOFF_SLICES) $(SIGNOFF_TOPS),signoff-$(config))
signoff-runs: $(foreach config,$(SIGNOFF_SLICES) $(SIGNOFF_TOPS),signoff-$(config))
$(foreach config,$(SIGNOFF_SLICES) $(SIGNOFF_TOPS),signoff-$(config)):
	signoff run signoff/$(@:signoff-%=%).toml $(SIGNOFF_OPTIONS)
signoff-flow_exporter: signoff-export_slice
signoff-flow_exporter_1100: signoff-export_slice_1100

# Power of each level by group, unit and clock gate, from its sign-off run
POWER_RUN_export_slice ?= build/signoff/export_slice
POWER_RUN_flow_exporter ?= build/signoff/flow_exporter
POWER_OPTIONS_flow_exporter = --slice $(POWER_RUN_export_slice)
define power_rules
.PHONY: power-breakdown-$(1)
power-breakdown-$(1):
	@mkdir -p build/$(1)/power
	python3 scripts/power_breakdown.py $$(POWER_RUN_$(1)) --level $(1) $$(POWER_OPTIONS_$(1)) \
		--out build/$(1)/power/breakdown.rst
endef
$(foreach level,$(LEVELS),$(eval $(call power_rules,$(level))))

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: $(foreach level,$(LEVELS),power-breakdown-$(level))

# The breakdown must refuse a run whose total power is 0.05 mW off the sum of
# its instances and memory estimates.
POWER_BAD := build/cases/power_changed
power-breakdown-bad:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	for path in $(abspath $(POWER_RUN_export_slice))/*; do \
		[ "$${path##*/}" = report.json ] || ln -s "$$path" $(POWER_BAD)/; done
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 0.05; \
		json.dump(report, open(sys.argv[2], "w"))' $(POWER_RUN_export_slice)/report.json $(POWER_BAD)/report.json
	if python3 scripts/power_breakdown.py $(POWER_BAD) --level export_slice --out $(POWER_BAD)/breakdown.rst \
		> $(POWER_BAD)/stdout.txt; then echo "power breakdown passed a changed total"; exit 1; fi
	grep -q 'the groups sum to' $(POWER_BAD)/stdout.txt
	echo "power breakdown refuses a changed total as expected"

# Past releases, each built from its own commit in a new folder
RELEASE_DIR ?= build/releases
RELEASE_JOBS ?= 2

.PHONY: release-1.1 release-1.2 release-1.3 release-1.4 release-check-bad
release-1.1:
	scripts/build_release.sh 267a904 $(RELEASE_DIR)/1.1 --check releases/release_1_1.sha256 -j $(RELEASE_JOBS) all

# Release 1.2's eco target leaves release 1.1's slice GDS and DEF and top GDS
# unbuilt, so all runs too and both releases are checked in one build.
release-1.2:
	scripts/build_release.sh 1a8936c $(RELEASE_DIR)/1.2 --check releases/release_1_2.sha256 \
		--check releases/release_1_1.sha256 -j $(RELEASE_JOBS) eco all

# Release 1.3 was built with eight router threads, as here.
release-1.3:
	scripts/build_release.sh c41b0c6 $(RELEASE_DIR)/1.3 --check releases/release_1_3.sha256 -j $(RELEASE_JOBS) all PNR_THREADS=8

# Release 1.4 (R36), with eight router threads, as built there
release-1.4:
	scripts/build_release.sh da58e56 $(RELEASE_DIR)/1.4 --check releases/release_1_4.sha256 -j $(RELEASE_JOBS) all PNR_THREADS=8

# A changed hash must fail on a finished release 1.2 build, and for that
# reason alone rather than a file that can't be read.
BAD_HASHES := $(abspath $(RELEASE_DIR))/release_1_2_bad
release-check-bad:
	sed '0,/^[0-9a-f]\{64\}/s//e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855/' \
		releases/release_1_2.sha256 > $(BAD_HASHES).sha256
	if (cd $(RELEASE_DIR)/1.2/build && sha256sum --check --strict $(BAD_HASHES).sha256) > $(BAD_HASHES).log 2>&1; then \
		echo "release check passed a changed hash"; exit 1; fi
	cat $(BAD_HASHES).log
	grep -q '^eco/export_slice/final/export_slice.gds: FAILED$$' $(BAD_HASHES).log
	grep -q 'WARNING: 1 computed checksum did NOT match' $(BAD_HASHES).log
	! grep -q 'FAILED open or read' $(BAD_HASHES).log
	echo "release check rejects a changed hash as expected"
