# Place and route with laypnr, from the floorplan to the final database, and
# the slice's abstract and timing views for the top. Stage scripts are in flow/.

PNR ?= laypnr
PNR_THREADS ?= 4
PNR_BUILD ?= build
PNR_HOOKS ?= tools/pnr_hooks.tcl
SLICE_NETLIST ?= build/export_slice/synth/export_slice.v
TOP_NETLIST ?= build/flow_exporter/synth/flow_exporter.v

SLICE_PNR := $(PNR_BUILD)/export_slice/pnr
TOP_PNR := $(PNR_BUILD)/flow_exporter/pnr
SLICE_VIEWS := $(PNR_BUILD)/export_slice/views
SLICE_LEF := $(SLICE_VIEWS)/export_slice.lef
SLICE_LIB := $(SLICE_VIEWS)/export_slice_slow.lib
# Views of the 1.1 GHz grade, from the same layout with that grade's constraints
SLICE_VIEWS_1100 := $(PNR_BUILD)/export_slice/views_1100
SLICE_LIB_1100 := $(SLICE_VIEWS_1100)/export_slice_slow.lib
SLICE_FINAL := $(PNR_BUILD)/export_slice/final
TOP_FINAL := $(PNR_BUILD)/flow_exporter/final

# From the clock tree on, every stage times the slow and the fast corner.
PNR_CORNERS := CORNERS="slow fast"

# Each stage depends on a content stamp of the scripts it reads (see the
# Makefile), so only the stages whose scripts changed are redone.
# The top's power grid reads the slice's settings too.
PNR_OPEN := flow/common/platform.tcl flow/common/open.tcl $(PNR_HOOKS) tools/pnr.mk
SLICE_OPEN := $(PNR_OPEN) flow/export_slice/settings.tcl $(wildcard constraints/export_slice*.sdc)
TOP_OPEN := $(PNR_OPEN) flow/export_slice/settings.tcl flow/flow_exporter/settings.tcl \
	$(wildcard constraints/flow_exporter*.sdc)
STAMP_slice_1 := $(call stamp,slice-1,$(SLICE_OPEN) flow/export_slice/floorplan.tcl flow/common/scan.tcl flow/common/pins.tcl)
STAMP_slice_2 := $(call stamp,slice-2,$(SLICE_OPEN) flow/common/scan_swap.tcl flow/common/scan.tcl)
STAMP_slice_3 := $(call stamp,slice-3,$(SLICE_OPEN) flow/export_slice/pdn.tcl)
STAMP_slice_4 := $(call stamp,slice-4,$(SLICE_OPEN) flow/common/place.tcl)
STAMP_slice_5 := $(call stamp,slice-5,$(SLICE_OPEN) flow/common/scan_stitch.tcl)
STAMP_slice_6 := $(call stamp,slice-6,$(SLICE_OPEN) flow/common/cts.tcl flow/common/clock.tcl)
STAMP_slice_7 := $(call stamp,slice-7,$(SLICE_OPEN) flow/common/grt.tcl flow/common/clock.tcl)
STAMP_slice_8 := $(call stamp,slice-8,$(SLICE_OPEN) flow/common/drt.tcl flow/common/clock.tcl)
STAMP_slice_eco := $(call stamp,slice-eco,$(SLICE_OPEN) flow/common/eco.tcl flow/common/clock.tcl)
STAMP_slice_9 := $(call stamp,slice-9,$(SLICE_OPEN) flow/common/final.tcl flow/common/clock.tcl)
STAMP_slice_views := $(call stamp,slice-views,$(SLICE_OPEN) flow/common/views.tcl)
STAMP_top_views := $(call stamp,top-views,$(TOP_OPEN) flow/common/views.tcl)
STAMP_top_1 := $(call stamp,top-1,$(TOP_OPEN) flow/flow_exporter/floorplan.tcl flow/common/pins.tcl)
STAMP_top_2 := $(call stamp,top-2,$(TOP_OPEN) flow/common/scan_swap.tcl flow/common/scan.tcl)
STAMP_top_3 := $(call stamp,top-3,$(TOP_OPEN) flow/flow_exporter/pdn.tcl)
STAMP_top_4 := $(call stamp,top-4,$(TOP_OPEN) flow/common/place.tcl)
STAMP_top_5 := $(call stamp,top-5,$(TOP_OPEN) flow/common/scan_stitch.tcl)
STAMP_top_6 := $(call stamp,top-6,$(TOP_OPEN) flow/common/cts.tcl flow/common/clock.tcl)
STAMP_top_7 := $(call stamp,top-7,$(TOP_OPEN) flow/common/grt.tcl flow/common/clock.tcl)
STAMP_top_8 := $(call stamp,top-8,$(TOP_OPEN) flow/common/drt.tcl flow/common/clock.tcl)
STAMP_top_eco := $(call stamp,top-eco,$(TOP_OPEN) flow/common/eco.tcl flow/common/clock.tcl)
STAMP_top_9 := $(call stamp,top-9,$(TOP_OPEN) flow/common/final.tcl flow/common/clock.tcl)
STAMP_slice_check := $(call stamp,slice-check,$(SLICE_OPEN) flow/common/check_place.tcl)
STAMP_top_check := $(call stamp,top-check,$(TOP_OPEN) flow/common/check_place.tcl)

# $(call pnr_stage,LEVEL,OUT,VARIABLES,SCRIPT): one session, log in OUT.log
pnr_stage = @mkdir -p $(dir $(2)) && echo "pnr $(2)" && \
	LEVEL=$(1) OUT=$(2) PNR_HOOKS=$(PNR_HOOKS) $(3) \
	$(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(2).log $(4) > /dev/null \
	|| { tail -30 $(2).log; exit 1; }

# Slice
$(SLICE_PNR)/1_floorplan.odb: $(SLICE_NETLIST) $(STAMP_slice_1)
	$(call pnr_stage,export_slice,$(basename $@),NETLIST=$<,flow/export_slice/floorplan.tcl)
$(SLICE_PNR)/2_scan.odb: $(SLICE_PNR)/1_floorplan.odb $(STAMP_slice_2)
	$(call pnr_stage,export_slice,$(basename $@),IN_DB=$<,flow/common/scan_swap.tcl)
$(SLICE_PNR)/3_pdn.odb: $(SLICE_PNR)/2_scan.odb $(STAMP_slice_3)
	$(call pnr_stage,export_slice,$(basename $@),IN_DB=$<,flow/export_slice/pdn.tcl)
$(SLICE_PNR)/4_place.odb: $(SLICE_PNR)/3_pdn.odb $(STAMP_slice_4)
	$(call pnr_stage,export_slice,$(basename $@),IN_DB=$<,flow/common/place.tcl)
$(SLICE_PNR)/5_stitch.odb $(SLICE_PNR)/5_stitch.v $(SLICE_PNR)/chains.txt &: $(SLICE_PNR)/4_place.odb $(STAMP_slice_5)
	$(call pnr_stage,export_slice,$(SLICE_PNR)/5_stitch,IN_DB=$< CHAINS=$(SLICE_PNR)/chains.txt,flow/common/scan_stitch.tcl)

$(SLICE_PNR)/6_cts.odb: $(SLICE_PNR)/5_stitch.odb $(STAMP_slice_6)
	$(call pnr_stage,export_slice,$(basename $@),IN_DB=$< $(PNR_CORNERS),flow/common/cts.tcl)
$(SLICE_PNR)/7_grt.odb: $(SLICE_PNR)/6_cts.odb $(STAMP_slice_7)
	$(call pnr_stage,export_slice,$(basename $@),IN_DB=$< $(PNR_CORNERS),flow/common/grt.tcl)
$(SLICE_PNR)/8_drt.odb $(SLICE_PNR)/8_drt.v &: $(SLICE_PNR)/7_grt.odb $(STAMP_slice_8)
	$(call pnr_stage,export_slice,$(SLICE_PNR)/8_drt,IN_DB=$< $(PNR_CORNERS),flow/common/drt.tcl)
$(SLICE_PNR)/8_1_eco.odb $(SLICE_PNR)/8_1_eco.v &: $(SLICE_PNR)/8_drt.odb $(STAMP_slice_eco)
	$(call pnr_stage,export_slice,$(SLICE_PNR)/8_1_eco,IN_DB=$< $(PNR_CORNERS),flow/common/eco.tcl)
$(SLICE_PNR)/9_final.odb $(SLICE_PNR)/9_final.def $(SLICE_PNR)/9_final.v $(SLICE_PNR)/9_final.spef &: \
		$(SLICE_PNR)/8_1_eco.odb $(STAMP_slice_9)
	$(call pnr_stage,export_slice,$(SLICE_PNR)/9_final,IN_DB=$< $(PNR_CORNERS),flow/common/final.tcl)

# Final database, DEF, netlist and parasitics under the names that the
# sign-off configuration reads
$(SLICE_FINAL)/export_slice.%: $(SLICE_PNR)/9_final.%
	@mkdir -p $(dir $@) && cp $< $@

# Slice views from the routed slice, one corner a session, from the
# constraints without port drivers; the slow session also writes the
# abstract and each mode's constraints as this layout resolves them
SLICE_ROUTED := IN_DB=$(SLICE_PNR)/9_final.odb SPEF=$(SLICE_PNR)/9_final.spef NO_PORT_DRIVERS=1
$(SLICE_LEF) $(SLICE_LIB) $(SLICE_VIEWS)/export_slice.func.sdc &: \
		$(SLICE_PNR)/9_final.odb $(SLICE_PNR)/9_final.spef $(STAMP_slice_views)
	$(call pnr_stage,export_slice,$(basename $(SLICE_LIB)),$(SLICE_ROUTED) CORNER=slow ABSTRACT=$(SLICE_LEF) SDC_OUT=$(SLICE_VIEWS)/export_slice.func.sdc,flow/common/views.tcl)
$(SLICE_VIEWS)/export_slice.shift.sdc: $(SLICE_PNR)/9_final.odb $(SLICE_PNR)/9_final.spef $(STAMP_slice_views)
	$(call pnr_stage,export_slice,$(basename $@),$(SLICE_ROUTED) CORNER=slow MODE=shift SDC_OUT=$@,flow/common/views.tcl)
$(SLICE_VIEWS)/export_slice_%.lib: $(SLICE_PNR)/9_final.odb $(SLICE_PNR)/9_final.spef $(STAMP_slice_views)
	$(call pnr_stage,export_slice,$(basename $@),$(SLICE_ROUTED) CORNER=$*,flow/common/views.tcl)
$(SLICE_LIB_1100) $(SLICE_VIEWS_1100)/export_slice.func.sdc &: \
		$(SLICE_PNR)/9_final.odb $(SLICE_PNR)/9_final.spef $(STAMP_slice_views)
	$(call pnr_stage,export_slice,$(basename $(SLICE_LIB_1100)),$(SLICE_ROUTED) CORNER=slow SDC=constraints/export_slice_1100.func.sdc SDC_OUT=$(SLICE_VIEWS_1100)/export_slice.func.sdc,flow/common/views.tcl)
$(SLICE_VIEWS_1100)/export_slice_%.lib: $(SLICE_PNR)/9_final.odb $(SLICE_PNR)/9_final.spef $(STAMP_slice_views)
	$(call pnr_stage,export_slice,$(basename $@),$(SLICE_ROUTED) CORNER=$* SDC=constraints/export_slice_1100.func.sdc,flow/common/views.tcl)

# Top
# The top is built for the 1.1 GHz grade, on the slice's views of that grade.
TOP_VIEWS := SLICE_LEF=$(SLICE_LEF) SLICE_VIEWS=$(SLICE_VIEWS_1100)
SLICE_CORNER_LIBS := $(SLICE_VIEWS_1100)/export_slice_slow.lib $(SLICE_VIEWS_1100)/export_slice_fast.lib
$(TOP_PNR)/1_floorplan.odb: $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB_1100) $(STAMP_top_1)
	$(call pnr_stage,flow_exporter,$(basename $@),NETLIST=$< $(TOP_VIEWS),flow/flow_exporter/floorplan.tcl)
$(TOP_PNR)/2_scan.odb: $(TOP_PNR)/1_floorplan.odb $(STAMP_top_2)
	$(call pnr_stage,flow_exporter,$(basename $@),IN_DB=$< $(TOP_VIEWS),flow/common/scan_swap.tcl)
$(TOP_PNR)/3_pdn.odb: $(TOP_PNR)/2_scan.odb $(STAMP_top_3)
	$(call pnr_stage,flow_exporter,$(basename $@),IN_DB=$< $(TOP_VIEWS),flow/flow_exporter/pdn.tcl)
$(TOP_PNR)/4_place.odb: $(TOP_PNR)/3_pdn.odb $(STAMP_top_4)
	$(call pnr_stage,flow_exporter,$(basename $@),IN_DB=$< $(TOP_VIEWS),flow/common/place.tcl)
$(TOP_PNR)/5_stitch.odb $(TOP_PNR)/5_stitch.v $(TOP_PNR)/chains.txt &: $(TOP_PNR)/4_place.odb $(STAMP_top_5)
	$(call pnr_stage,flow_exporter,$(TOP_PNR)/5_stitch,IN_DB=$< CHAINS=$(TOP_PNR)/chains.txt $(TOP_VIEWS),flow/common/scan_stitch.tcl)
$(TOP_PNR)/6_cts.odb: $(TOP_PNR)/5_stitch.odb $(SLICE_CORNER_LIBS) $(STAMP_top_6)
	$(call pnr_stage,flow_exporter,$(basename $@),IN_DB=$< $(PNR_CORNERS) $(TOP_VIEWS),flow/common/cts.tcl)
$(TOP_PNR)/7_grt.odb: $(TOP_PNR)/6_cts.odb $(STAMP_top_7)
	$(call pnr_stage,flow_exporter,$(basename $@),IN_DB=$< $(PNR_CORNERS) $(TOP_VIEWS),flow/common/grt.tcl)
$(TOP_PNR)/8_drt.odb $(TOP_PNR)/8_drt.v &: $(TOP_PNR)/7_grt.odb $(STAMP_top_8)
	$(call pnr_stage,flow_exporter,$(TOP_PNR)/8_drt,IN_DB=$< $(PNR_CORNERS) $(TOP_VIEWS),flow/common/drt.tcl)
$(TOP_PNR)/8_1_eco.odb $(TOP_PNR)/8_1_eco.v &: $(TOP_PNR)/8_drt.odb $(STAMP_top_eco)
	$(call pnr_stage,flow_exporter,$(TOP_PNR)/8_1_eco,IN_DB=$< $(PNR_CORNERS) $(TOP_VIEWS),flow/common/eco.tcl)
$(TOP_PNR)/9_final.odb $(TOP_PNR)/9_final.def $(TOP_PNR)/9_final.v $(TOP_PNR)/9_final.spef &: \
		$(TOP_PNR)/8_1_eco.odb $(STAMP_top_9)
	$(call pnr_stage,flow_exporter,$(TOP_PNR)/9_final,IN_DB=$< $(PNR_CORNERS) $(TOP_VIEWS),flow/common/final.tcl)
$(TOP_FINAL)/flow_exporter.%: $(TOP_PNR)/9_final.%
	@mkdir -p $(dir $@) && cp $< $@

# Top views for the chip, as the slice's
TOP_VIEWS_DIR := $(PNR_BUILD)/flow_exporter/views
TOP_LEF := $(TOP_VIEWS_DIR)/flow_exporter.lef
TOP_VIEWS_DIR_1100 := $(PNR_BUILD)/flow_exporter/views_1100
TOP_ROUTED_1100 := IN_DB=$(TOP_PNR)/9_final.odb SPEF=$(TOP_PNR)/9_final.spef NO_PORT_DRIVERS=1 $(TOP_VIEWS)
TOP_ROUTED := IN_DB=$(TOP_PNR)/9_final.odb SPEF=$(TOP_PNR)/9_final.spef NO_PORT_DRIVERS=1 \
	SLICE_LEF=$(SLICE_LEF) SLICE_VIEWS=$(SLICE_VIEWS)
$(TOP_LEF) $(TOP_VIEWS_DIR)/flow_exporter_slow.lib $(TOP_VIEWS_DIR)/flow_exporter.func.sdc &: \
		$(TOP_PNR)/9_final.odb $(TOP_PNR)/9_final.spef $(SLICE_LIB) $(STAMP_top_views)
	$(call pnr_stage,flow_exporter,$(TOP_VIEWS_DIR)/flow_exporter_slow,$(TOP_ROUTED) CORNER=slow ABSTRACT=$(TOP_LEF) SDC_OUT=$(TOP_VIEWS_DIR)/flow_exporter.func.sdc,flow/common/views.tcl)
$(TOP_VIEWS_DIR)/flow_exporter.shift.sdc: $(TOP_PNR)/9_final.odb $(TOP_PNR)/9_final.spef $(SLICE_LIB) $(STAMP_top_views)
	$(call pnr_stage,flow_exporter,$(basename $@),$(TOP_ROUTED) CORNER=slow MODE=shift SDC_OUT=$@,flow/common/views.tcl)
$(TOP_VIEWS_DIR)/flow_exporter_%.lib: $(TOP_PNR)/9_final.odb $(TOP_PNR)/9_final.spef $(SLICE_VIEWS)/export_slice_%.lib $(STAMP_top_views)
	$(call pnr_stage,flow_exporter,$(basename $@),$(TOP_ROUTED) CORNER=$*,flow/common/views.tcl)
$(TOP_VIEWS_DIR_1100)/flow_exporter_slow.lib $(TOP_VIEWS_DIR_1100)/flow_exporter.func.sdc &: \
		$(TOP_PNR)/9_final.odb $(TOP_PNR)/9_final.spef $(STAMP_top_views)
	$(call pnr_stage,flow_exporter,$(TOP_VIEWS_DIR_1100)/flow_exporter_slow,$(TOP_ROUTED_1100) CORNER=slow SDC=constraints/flow_exporter_1100.func.sdc SDC_OUT=$(TOP_VIEWS_DIR_1100)/flow_exporter.func.sdc,flow/common/views.tcl)
$(TOP_VIEWS_DIR_1100)/flow_exporter_%.lib: $(TOP_PNR)/9_final.odb $(TOP_PNR)/9_final.spef $(SLICE_VIEWS_1100)/export_slice_%.lib $(STAMP_top_views)
	$(call pnr_stage,flow_exporter,$(basename $@),$(TOP_ROUTED_1100) CORNER=$* SDC=constraints/flow_exporter_1100.func.sdc,flow/common/views.tcl)

# Each mode's constraints as its committed files alone give them, on the
# routed level: the reference for the check of the constraints written with
# the views (scripts/sdc_exceptions.py in the Makefile)
SDC_REFERENCE := $(PNR_BUILD)/sdc_reference
STAMP_sdc_reference := $(call stamp,sdc-reference,$(PNR_OPEN) flow/common/mode_sdc.tcl \
	flow/export_slice/settings.tcl flow/flow_exporter/settings.tcl $(wildcard constraints/*.sdc))
$(SDC_REFERENCE)/export_slice%.sdc: constraints/export_slice%.sdc $(SLICE_PNR)/9_final.odb $(STAMP_sdc_reference)
	$(call pnr_stage,export_slice,$(basename $@),IN_DB=$(SLICE_PNR)/9_final.odb NO_PORT_DRIVERS=1 SDC=$< SDC_OUT=$@,flow/common/mode_sdc.tcl)
$(SDC_REFERENCE)/flow_exporter%.sdc: constraints/flow_exporter%.sdc $(TOP_PNR)/9_final.odb $(SLICE_LIB_1100) $(STAMP_sdc_reference)
	$(call pnr_stage,flow_exporter,$(basename $@),IN_DB=$(TOP_PNR)/9_final.odb NO_PORT_DRIVERS=1 $(TOP_VIEWS) SDC=$< SDC_OUT=$@,flow/common/mode_sdc.tcl)

# Worst setup at the scan ports under each level's written shift constraints,
# at SS with the parasitics (make scan-port-setup)
STAMP_scan_setup := $(call stamp,scan-setup,$(PNR_OPEN) flow/common/scan_port_setup.tcl \
	flow/export_slice/settings.tcl flow/flow_exporter/settings.tcl)
$(SLICE_VIEWS)/scan_port_setup.log: $(SLICE_VIEWS)/export_slice.shift.sdc $(SLICE_PNR)/9_final.odb $(SLICE_PNR)/9_final.spef \
		$(STAMP_scan_setup)
	$(call pnr_stage,export_slice,$(basename $@),$(SLICE_ROUTED) CORNER=slow SDC=$<,flow/common/scan_port_setup.tcl)
$(TOP_VIEWS_DIR)/scan_port_setup.log: $(TOP_VIEWS_DIR)/flow_exporter.shift.sdc $(TOP_PNR)/9_final.odb $(TOP_PNR)/9_final.spef \
		$(SLICE_LIB) $(STAMP_scan_setup)
	$(call pnr_stage,flow_exporter,$(basename $@),$(TOP_ROUTED) CORNER=slow SDC=$<,flow/common/scan_port_setup.tcl)

# Bad case on the placed slice: a session that reads the functional
# constraints and then the shift mode's writes what the views once did
SDC_CASES := $(PNR_BUILD)/cases/sdc_exceptions
$(SDC_CASES)/shift_over_func.sdc: $(SLICE_PNR)/5_stitch.odb $(STAMP_sdc_reference)
	$(call pnr_stage,export_slice,$(basename $@),IN_DB=$< NO_PORT_DRIVERS=1 SDC="constraints/export_slice_1100.func.sdc constraints/export_slice.shift.sdc" SDC_OUT=$@,flow/common/mode_sdc.tcl)
$(SDC_CASES)/shift.sdc: $(SLICE_PNR)/5_stitch.odb $(STAMP_sdc_reference)
	$(call pnr_stage,export_slice,$(basename $@),IN_DB=$< NO_PORT_DRIVERS=1 SDC=constraints/export_slice.shift.sdc SDC_OUT=$@,flow/common/mode_sdc.tcl)

# Placed-design gate on the stitched layout, which reads the stitch log for
# constraints that matched nothing
$(SLICE_PNR)/check_place.log: $(SLICE_PNR)/5_stitch.odb $(STAMP_slice_check)
	$(call pnr_stage,export_slice,$(SLICE_PNR)/check_place,IN_DB=$< PLACE_LOG=$(SLICE_PNR)/5_stitch.log,flow/common/check_place.tcl)
$(TOP_PNR)/check_place.log: $(TOP_PNR)/5_stitch.odb $(STAMP_top_check)
	$(call pnr_stage,flow_exporter,$(TOP_PNR)/check_place,IN_DB=$< PLACE_LOG=$(TOP_PNR)/5_stitch.log $(TOP_VIEWS),flow/common/check_place.tcl)

FINAL_SUFFIXES := odb def v spef

.PHONY: pnr-export_slice views-export_slice views-flow_exporter pnr-flow_exporter check-place-export_slice check-place-flow_exporter
.PHONY: route-export_slice route-flow_exporter
pnr-export_slice: $(SLICE_PNR)/5_stitch.odb
route-export_slice: $(foreach suffix,$(FINAL_SUFFIXES),$(SLICE_FINAL)/export_slice.$(suffix))
views-export_slice: $(SLICE_LEF) $(SLICE_LIB) $(SLICE_VIEWS)/export_slice_typical.lib $(SLICE_VIEWS)/export_slice_fast.lib \
	$(SLICE_VIEWS)/export_slice.func.sdc $(SLICE_VIEWS)/export_slice.shift.sdc \
	$(foreach corner,slow typical fast,$(SLICE_VIEWS_1100)/export_slice_$(corner).lib) $(SLICE_VIEWS_1100)/export_slice.func.sdc
views-flow_exporter: $(TOP_LEF) $(TOP_VIEWS_DIR)/flow_exporter_slow.lib $(TOP_VIEWS_DIR)/flow_exporter_typical.lib \
	$(TOP_VIEWS_DIR)/flow_exporter_fast.lib $(TOP_VIEWS_DIR)/flow_exporter.func.sdc $(TOP_VIEWS_DIR)/flow_exporter.shift.sdc \
	$(foreach corner,slow typical fast,$(TOP_VIEWS_DIR_1100)/flow_exporter_$(corner).lib) $(TOP_VIEWS_DIR_1100)/flow_exporter.func.sdc
pnr-flow_exporter: $(TOP_PNR)/5_stitch.odb
route-flow_exporter: $(foreach suffix,$(FINAL_SUFFIXES),$(TOP_FINAL)/flow_exporter.$(suffix))
check-place-export_slice: $(SLICE_PNR)/check_place.log
check-place-flow_exporter: $(TOP_PNR)/check_place.log

# Flat timing of the whole design, one corner a session: the top's final
# netlist with each slice's netlist and parasitics in place
FLAT := $(PNR_BUILD)/flat
FLAT_INPUTS := SLICE_NETLIST=$(SLICE_FINAL)/export_slice.v SLICE_SPEF=$(SLICE_FINAL)/export_slice.spef \
	TOP_NETLIST=$(TOP_FINAL)/flow_exporter.v TOP_SPEF=$(TOP_FINAL)/flow_exporter.spef
FLAT_FILES := $(SLICE_FINAL)/export_slice.v $(SLICE_FINAL)/export_slice.spef \
	$(TOP_FINAL)/flow_exporter.v $(TOP_FINAL)/flow_exporter.spef
STAMP_flat := $(call stamp,flat,flow/common/platform.tcl flow/common/flat_design.tcl flow/common/flat_timing.tcl $(wildcard constraints/flat_timing*.sdc) \
	$(wildcard constraints/flow_exporter*.sdc))
# The log stays when the run fails; the target is a mark of a passing run.
$(FLAT)/%.pass: $(FLAT_FILES) $(STAMP_flat)
	$(call pnr_stage,flow_exporter,$(FLAT)/$*,CORNER=$* $(FLAT_INPUTS),flow/common/flat_timing.tcl)
	@grep -E '^(FLAT|CLOCK) ' $(FLAT)/$*.log
	@touch $@
# The same at the 1.1 GHz grade
$(FLAT)/%_1100.pass: $(FLAT_FILES) $(STAMP_flat)
	$(call pnr_stage,flow_exporter,$(FLAT)/$*_1100,CORNER=$* FLAT_SDC=constraints/flat_timing_1100.sdc $(FLAT_INPUTS),flow/common/flat_timing.tcl)
	@grep -E '^(FLAT|CLOCK) ' $(FLAT)/$*_1100.log
	@touch $@

.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT)/slow.pass $(FLAT)/fast.pass $(FLAT)/slow_1100.pass $(FLAT)/fast_1100.pass

# One slice without its parasitics must fail the run.
flat-timing-bad: $(FLAT_FILES)
	@mkdir -p $(FLAT)
	@if CORNER=fast SKIP_SLICE=u_slice_3 $(FLAT_INPUTS) $(PNR) -threads $(PNR_THREADS) -no_splash -exit \
		-log $(FLAT)/bad.log flow/common/flat_timing.tcl > /dev/null; then \
		echo "flat timing passed with a slice's parasitics left out"; exit 1; \
	else grep -m1 'FLAT fast FAIL' $(FLAT)/bad.log; fi

# The top's timing views against flat timing, port by port, one corner a
# session (scripts/view_compare.py compares the two runs)
VIEW_CHECK := $(PNR_BUILD)/view_check
VIEW_TOLERANCE ?= 10
STAMP_view_check := $(call stamp,view-check,flow/common/platform.tcl flow/common/flat_design.tcl flow/common/view_check.tcl \
	constraints/flow_exporter.clocks.sdc)
$(VIEW_CHECK)/%.flat.tsv: $(FLAT_FILES) $(STAMP_view_check)
	$(call pnr_stage,flow_exporter,$(VIEW_CHECK)/$*.flat,VIEW=flat CORNER=$* $(FLAT_INPUTS),flow/common/view_check.tcl)
$(VIEW_CHECK)/%.lib.tsv: $(TOP_VIEWS_DIR)/flow_exporter_%.lib $(TOP_FINAL)/flow_exporter.v $(STAMP_view_check)
	$(call pnr_stage,flow_exporter,$(VIEW_CHECK)/$*.lib,VIEW=lib CORNER=$* TOP_LIB=$< TOP_NETLIST=$(TOP_FINAL)/flow_exporter.v,flow/common/view_check.tcl)

.PHONY: view-check view-check-bad
view-check: $(foreach corner,slow typical fast,$(VIEW_CHECK)/$(corner).flat.tsv $(VIEW_CHECK)/$(corner).lib.tsv)
	$(foreach corner,slow typical fast,$(PYTHON_EXE) scripts/view_compare.py $(VIEW_CHECK)/$(corner).flat.tsv \
		$(VIEW_CHECK)/$(corner).lib.tsv --corner $(corner) --tolerance $(VIEW_TOLERANCE) &&) true

# The fast view against slow flat timing must fail.
view-check-bad: $(VIEW_CHECK)/slow.flat.tsv $(VIEW_CHECK)/fast.lib.tsv
	@if $(PYTHON_EXE) scripts/view_compare.py $^ --corner mixed --tolerance $(VIEW_TOLERANCE); then \
		echo "view check passed the fast view against slow flat timing"; exit 1; fi
	@echo "view check rejects the fast view against slow flat timing as expected"
