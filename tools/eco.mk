# Release 1.2 ECO with laypnr, on the routed slice of release 1.1: the
# functional change, then the flow's own final stage (fill, checks,
# extraction) and the slice's views, as for the release. The top's layout
# stays as released and takes the changed slice's views.

ECO_SLICE_PNR := $(PNR_BUILD)/eco/export_slice/pnr
ECO_SLICE_FINAL := $(PNR_BUILD)/eco/export_slice/final
ECO_SLICE_VIEWS := $(PNR_BUILD)/eco/export_slice/views
ECO_SLICE_LEF := $(ECO_SLICE_VIEWS)/export_slice.lef
ECO_SLICE_LIB := $(ECO_SLICE_VIEWS)/export_slice_slow.lib
STAMP_eco_slice_10 := $(call stamp,eco-slice-10,$(SLICE_OPEN) flow/export_slice/eco_tick.tcl flow/common/clock.tcl)
STAMP_eco_slice_11 := $(call stamp,eco-slice-11,$(SLICE_OPEN) flow/common/final.tcl flow/common/clock.tcl)
STAMP_eco_slice_views := $(call stamp,eco-slice-views,$(SLICE_OPEN) flow/common/views.tcl)

$(ECO_SLICE_PNR)/10_eco.odb $(ECO_SLICE_PNR)/10_eco.v $(ECO_SLICE_PNR)/chains.txt &: \
		$(SLICE_PNR)/9_final.odb $(SLICE_PNR)/chains.txt $(STAMP_eco_slice_10)
	$(call pnr_stage,export_slice,$(ECO_SLICE_PNR)/10_eco,IN_DB=$< $(PNR_CORNERS) \
		CHAINS_IN=$(SLICE_PNR)/chains.txt CHAINS=$(ECO_SLICE_PNR)/chains.txt,flow/export_slice/eco_tick.tcl)
$(ECO_SLICE_PNR)/11_final.odb $(ECO_SLICE_PNR)/11_final.def $(ECO_SLICE_PNR)/11_final.v $(ECO_SLICE_PNR)/11_final.spef &: \
		$(ECO_SLICE_PNR)/10_eco.odb $(STAMP_eco_slice_11)
	$(call pnr_stage,export_slice,$(ECO_SLICE_PNR)/11_final,IN_DB=$< $(PNR_CORNERS),flow/common/final.tcl)
$(ECO_SLICE_FINAL)/export_slice.%: $(ECO_SLICE_PNR)/11_final.%
	@mkdir -p $(dir $@) && cp $< $@

# Views of the changed slice, one corner a session, as the release's
ECO_SLICE_ROUTED := IN_DB=$(ECO_SLICE_PNR)/11_final.odb SPEF=$(ECO_SLICE_PNR)/11_final.spef NO_PORT_DRIVERS=1
$(ECO_SLICE_LEF) $(ECO_SLICE_LIB) $(ECO_SLICE_VIEWS)/export_slice.func.sdc &: \
		$(ECO_SLICE_PNR)/11_final.odb $(ECO_SLICE_PNR)/11_final.spef $(STAMP_eco_slice_views)
	$(call pnr_stage,export_slice,$(basename $(ECO_SLICE_LIB)),$(ECO_SLICE_ROUTED) CORNER=slow ABSTRACT=$(ECO_SLICE_LEF) \
		SDC_OUT=$(ECO_SLICE_VIEWS)/export_slice.func.sdc,flow/common/views.tcl)
$(ECO_SLICE_VIEWS)/export_slice.shift.sdc: $(ECO_SLICE_PNR)/11_final.odb $(ECO_SLICE_PNR)/11_final.spef $(STAMP_eco_slice_views)
	$(call pnr_stage,export_slice,$(basename $@),$(ECO_SLICE_ROUTED) CORNER=slow MODE=shift SDC_OUT=$@,flow/common/views.tcl)
$(ECO_SLICE_VIEWS)/export_slice_%.lib: $(ECO_SLICE_PNR)/11_final.odb $(ECO_SLICE_PNR)/11_final.spef $(STAMP_eco_slice_views)
	$(call pnr_stage,export_slice,$(basename $@),$(ECO_SLICE_ROUTED) CORNER=$*,flow/common/views.tcl)

# Top views with the changed slice's
ECO_TOP_VIEWS_DIR := $(PNR_BUILD)/eco/flow_exporter/views
ECO_TOP_LEF := $(ECO_TOP_VIEWS_DIR)/flow_exporter.lef
ECO_TOP_ROUTED := IN_DB=$(TOP_PNR)/9_final.odb SPEF=$(TOP_PNR)/9_final.spef NO_PORT_DRIVERS=1 \
	SLICE_LEF=$(ECO_SLICE_LEF) SLICE_VIEWS=$(ECO_SLICE_VIEWS)
ECO_SLICE_VIEW_FILES := $(ECO_SLICE_LEF) $(foreach corner,slow typical fast,$(ECO_SLICE_VIEWS)/export_slice_$(corner).lib)
STAMP_eco_top_views := $(call stamp,eco-top-views,$(TOP_OPEN) flow/common/views.tcl)
$(ECO_TOP_LEF) $(ECO_TOP_VIEWS_DIR)/flow_exporter_slow.lib $(ECO_TOP_VIEWS_DIR)/flow_exporter.func.sdc &: \
		$(TOP_PNR)/9_final.odb $(TOP_PNR)/9_final.spef $(ECO_SLICE_VIEW_FILES) $(STAMP_eco_top_views)
	$(call pnr_stage,flow_exporter,$(ECO_TOP_VIEWS_DIR)/flow_exporter_slow,$(ECO_TOP_ROUTED) CORNER=slow ABSTRACT=$(ECO_TOP_LEF) \
		SDC_OUT=$(ECO_TOP_VIEWS_DIR)/flow_exporter.func.sdc,flow/common/views.tcl)
$(ECO_TOP_VIEWS_DIR)/flow_exporter.shift.sdc: $(TOP_PNR)/9_final.odb $(TOP_PNR)/9_final.spef $(ECO_SLICE_VIEW_FILES) $(STAMP_eco_top_views)
	$(call pnr_stage,flow_exporter,$(basename $@),$(ECO_TOP_ROUTED) CORNER=slow MODE=shift SDC_OUT=$@,flow/common/views.tcl)
$(ECO_TOP_VIEWS_DIR)/flow_exporter_%.lib: $(TOP_PNR)/9_final.odb $(TOP_PNR)/9_final.spef $(ECO_SLICE_VIEW_FILES) $(STAMP_eco_top_views)
	$(call pnr_stage,flow_exporter,$(basename $@),$(ECO_TOP_ROUTED) CORNER=$*,flow/common/views.tcl)

.PHONY: eco-route-export_slice eco-views-export_slice eco-views-flow_exporter
eco-route-export_slice: $(foreach suffix,$(FINAL_SUFFIXES),$(ECO_SLICE_FINAL)/export_slice.$(suffix))
eco-views-export_slice: $(ECO_SLICE_VIEW_FILES) $(ECO_SLICE_VIEWS)/export_slice.func.sdc $(ECO_SLICE_VIEWS)/export_slice.shift.sdc
eco-views-flow_exporter: $(ECO_TOP_LEF) $(foreach corner,slow typical fast,$(ECO_TOP_VIEWS_DIR)/flow_exporter_$(corner).lib) \
	$(ECO_TOP_VIEWS_DIR)/flow_exporter.func.sdc $(ECO_TOP_VIEWS_DIR)/flow_exporter.shift.sdc

# Equivalence of the ECO netlist with the patched RTL, scan held off, guided
# by the patched RTL's synthesis
.PHONY: eco-equiv
eco-equiv: $(ECO_SLICE_FINAL)/export_slice.v $(ECO_SYNTH)/export_slice.v
	$(MAKE) equiv-export_slice EQUIV_NETLIST_export_slice=$< EQUIV_RUN_export_slice=eco_tick EQUIV_SCAN_export_slice=1 \
		EQUIV_HINTS_export_slice=$(ECO_SYNTH)/stages SYNTH_RTL_DIR=build/eco/src/rtl

# The released slice, whose timers count cycles, must fail against the
# patched RTL.
.PHONY: eco-equiv-bad
eco-equiv-bad: $(SLICE_FINAL)/export_slice.v $(ECO_SYNTH)/export_slice.v
	-$(MAKE) equiv-export_slice EQUIV_NETLIST_export_slice=$< EQUIV_RUN_export_slice=eco_tick_bad EQUIV_SCAN_export_slice=1 \
		EQUIV_HINTS_export_slice=$(ECO_SYNTH)/stages SYNTH_RTL_DIR=build/eco/src/rtl
	grep -Eq '^NOT-EQUIVALENT \(exit 1,|^INCONCLUSIVE \(exit 2, [0-9.]+ s\) \[no-proof\]' build/export_slice/equiv/eco_tick_bad/verdict.txt
	@echo "equivalence check refuses the released slice against the patched RTL as expected"

# Scan shift through every chain of the changed slice, alone and in all
# eight places of the top, with the chain file that the ECO wrote
ECO_SLICE_SIM := $(PNR_BUILD)/eco/export_slice/sim
ECO_TOP_SIM := $(PNR_BUILD)/eco/flow_exporter/sim
$(ECO_SLICE_SIM)/scan_shift.log: $(ECO_SLICE_FINAL)/export_slice.v $(ECO_SLICE_PNR)/chains.txt $(SIM_CELL_MODELS) $(STAMP_scan_shift)
	@$(call scan_shift,export_slice,9,$(ECO_SLICE_FINAL)/export_slice.v,$(ECO_SLICE_PNR)/chains.txt,$@) \
		|| { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^scan:' $@
$(ECO_TOP_SIM)/chains.txt: $(TOP_PNR)/chains.txt $(ECO_SLICE_PNR)/chains.txt
	mkdir -p $(dir $@)
	{ cat $(TOP_PNR)/chains.txt; for slice in 0 1 2 3 4 5 6 7; do \
		awk -v base=$$((slice * 9)) '!/^#/ { $$1 = $$1 + base; print }' $(ECO_SLICE_PNR)/chains.txt; done; } > $@
$(ECO_TOP_SIM)/scan_shift.log: $(TOP_FINAL)/flow_exporter.v $(ECO_SLICE_FINAL)/export_slice.v $(ECO_TOP_SIM)/chains.txt \
		$(SIM_CELL_MODELS) $(STAMP_scan_shift)
	@$(call scan_shift,flow_exporter,78,$(TOP_FINAL)/flow_exporter.v $(ECO_SLICE_FINAL)/export_slice.v,$(ECO_TOP_SIM)/chains.txt,$@) \
		|| { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^scan:' $@

# The released chain file, one chain 10 flops short, must fail on the
# changed slice.
.PHONY: eco-scan-shift eco-scan-shift-bad
eco-scan-shift: $(ECO_SLICE_SIM)/scan_shift.log $(ECO_TOP_SIM)/scan_shift.log
eco-scan-shift-bad: $(ECO_SLICE_FINAL)/export_slice.v $(SLICE_PNR)/chains.txt $(SIM_CELL_MODELS)
	mkdir -p $(ECO_SLICE_SIM)
	if $(call scan_shift,export_slice,9,$(ECO_SLICE_FINAL)/export_slice.v,$(SLICE_PNR)/chains.txt,$(ECO_SLICE_SIM)/scan_shift_bad.log); then \
		echo "scan shift passed the changed slice with the released chain file"; exit 1; fi
	grep -q '^scan: 8 passed, 1 failed' $(ECO_SLICE_SIM)/scan_shift_bad.log.tmp
	echo "scan shift rejects the changed slice with the released chain file as expected"

# Flat timing of the whole design with the changed slice in all eight places
ECO_FLAT := $(PNR_BUILD)/eco/flat
ECO_FLAT_INPUTS := SLICE_NETLIST=$(ECO_SLICE_FINAL)/export_slice.v SLICE_SPEF=$(ECO_SLICE_FINAL)/export_slice.spef \
	TOP_NETLIST=$(TOP_FINAL)/flow_exporter.v TOP_SPEF=$(TOP_FINAL)/flow_exporter.spef
ECO_FLAT_FILES := $(ECO_SLICE_FINAL)/export_slice.v $(ECO_SLICE_FINAL)/export_slice.spef \
	$(TOP_FINAL)/flow_exporter.v $(TOP_FINAL)/flow_exporter.spef
$(ECO_FLAT)/%.pass: $(ECO_FLAT_FILES) $(STAMP_flat)
	$(call pnr_stage,flow_exporter,$(ECO_FLAT)/$*,CORNER=$* $(ECO_FLAT_INPUTS),flow/common/flat_timing.tcl)
	@grep -E '^(FLAT|CLOCK) ' $(ECO_FLAT)/$*.log
	@touch $@

.PHONY: eco-flat-timing
eco-flat-timing: $(ECO_FLAT)/slow.pass $(ECO_FLAT)/fast.pass
