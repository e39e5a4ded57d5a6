# Equivalence of each level's netlist to its RTL with eqcheck, included by the top Makefile

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
EQUIV_LEVELS := export_slice flow_exporter
EQUIV_CLOCKS ?= clk_core clk_inj

# Libraries as synthesis reads them, slow corner, all three Vt
EQUIV_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIV_MACRO_LIBS := $(foreach macro,fakeram_32x46 fakeram_256x128 fakeregfile_64x64,$(EQUIV_LIB_DIR)/$(macro).lib)

# Per level: the netlist, its run folder under build/<level>/equiv, the
# synthesis stages that guide the search, and scan handling. For the netlist
# written after global placement, for example:
#   make equiv-export_slice EQUIV_NETLIST_export_slice=PLACED.v \
#       EQUIV_RUN_export_slice=place EQUIV_SCAN_export_slice=1
# Under EQUIV_SCAN the scan enable is held low, the scan outputs are taken
# off the reference and off the netlist copy, and the scan inputs of flops
# that are not stitched yet are tied low in the copy.
EQUIV_SCAN_ENABLE ?= scan_en
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_SCAN_OPEN_PINS ?= SDF*/SI
define equiv_defaults
EQUIV_NETLIST_$(1) ?= build/$(1)/synth/$(1).v
EQUIV_RUN_$(1) ?= synth
EQUIV_HINTS_$(1) ?= build/$(1)/synth/stages
EQUIV_SCAN_$(1) ?=
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_defaults,$(level))))

# $(call equiv_run,LEVEL,NETLIST,RUN FOLDER,HINTS,SCAN): reference, job and
# proof in the resolved run folder, as one shell line that fails unless
# eqcheck exits 0 and its report says EQUIVALENT
define equiv_run
	@test -f $(2) || { echo "equivalence: no netlist $(2)"; exit 1; }; \
	test $(words $(EQUIV_CELL_LIBS)) -eq 15 || { echo "equivalence: expected 15 cell libraries in $(EQUIV_LIB_DIR)"; exit 1; }; \
	rm -rf $(3) && mkdir -p $(3)/in && run=$$(realpath -e $(3)) || exit 1; \
	echo "equivalence $(1): $(2) in $$run"; \
	$(GATESYN) ref --top $(1) \
		$(foreach lib,$(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS) $(SYNTH_LIBS_$(1)),--lib $(lib)) \
		$(foreach module,$(SYNTH_BLACKBOX_$(1)),--blackbox $(module)) \
		$(foreach parameter,$(SYNTH_PARAMETERS_$(1)),-G $(parameter)) \
		$(if $(5),$(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port))) \
		-y $(SYNTH_RTL_DIR) -I $(SYNTH_RTL_DIR) --threads $(EQUIV_THREADS) \
		--findings $$run/in/reference.findings -o $$run/in/reference.v $(SYNTH_SOURCES_$(1)) \
		> $$run/reference.log 2>&1 || { tail -20 $$run/reference.log; exit 1; }; \
	tclsh tools/eqcheck_job.tcl job -run $$run -top $(1) -netlist $(2) \
		$(foreach clock,$(EQUIV_CLOCKS),-clock $(clock)) \
		$(foreach lib,$(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS) $(SYNTH_LIBS_$(1)),-lib $(lib)) \
		$(foreach folder,$(4),-hints $(folder)) \
		$(if $(5),-scan_enable $(EQUIV_SCAN_ENABLE) $(foreach port,$(EQUIV_SCAN_OUTPUTS),-scan_output $(port)) \
			$(foreach pin,$(EQUIV_SCAN_OPEN_PINS),-tie_open '$(pin)')) \
		-threads $(EQUIV_THREADS) -wall $(EQUIV_WALL) || exit 1; \
	start=$$(date +%s); \
	( cd $$run && exec $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
	echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee $$run/wall.txt; \
	grep -m1 'Verdict:' $$run/eqcheck.out || tail -5 $$run/eqcheck.out; \
	tclsh tools/eqcheck_job.tcl verdict $$run/report.json > $$run/verdict.txt; checked=$$?; \
	cat $$run/verdict.txt; \
	test $$status -eq 0 -a $$checked -eq 0
endef

define equiv_rules
build/$(1)/equiv/$$(EQUIV_RUN_$(1))/pass.txt: $$(EQUIV_NETLIST_$(1)) $$(RTL_FILES) tools/equiv.mk tools/eqcheck_job.tcl
	$$(call equiv_run,$(1),$$(EQUIV_NETLIST_$(1)),$$(@D),$$(EQUIV_HINTS_$(1)),$$(EQUIV_SCAN_$(1)))
	cp $$(@D)/verdict.txt $$@

.PHONY: equiv-$(1)
equiv-$(1): build/$(1)/equiv/$$(EQUIV_RUN_$(1))/pass.txt
	@cat $$<
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level))))

.PHONY: equiv
equiv: $(foreach level,$(EQUIV_LEVELS),equiv-$(level))

# Bad netlists
# Each recipe of tests/cases changes one gate of the slice's netlist, and the
# check must then fail with a report. A fault at an output port is found as a
# difference (exit 1). A fault in front of registers can also end as no answer
# (exit 2, no-proof), since mode replace then finds no relation between the
# registers; that counts as refused here, a lost budget does not.
EQUIV_BAD_CASES ?= equiv_output_inverted equiv_and_to_or
EQUIV_BAD_EXPECT_equiv_output_inverted := '^NOT-EQUIVALENT \(exit 1,'
EQUIV_BAD_EXPECT_equiv_and_to_or := '^NOT-EQUIVALENT \(exit 1,|^INCONCLUSIVE \(exit 2, [0-9.]+ s\) \[no-proof\]'

define equiv_bad_rules
.PHONY: equiv-bad-$(1)
equiv-bad-$(1): build/export_slice/synth/export_slice.v tests/cases/$(1).sed
	mkdir -p build/export_slice/equiv/bad/$(1)
	sed -f tests/cases/$(1).sed $$< > build/export_slice/equiv/bad/$(1)/export_slice.v
	diff $$< build/export_slice/equiv/bad/$(1)/export_slice.v > build/export_slice/equiv/bad/$(1)/change.diff; test $$$$? -eq 1
	test $$$$(grep -c '^>' build/export_slice/equiv/bad/$(1)/change.diff) -eq 1
	cat build/export_slice/equiv/bad/$(1)/change.diff
	-$$(call equiv_run,export_slice,build/export_slice/equiv/bad/$(1)/export_slice.v,build/export_slice/equiv/bad/$(1)/run,$$(EQUIV_HINTS_export_slice),$$(EQUIV_SCAN_export_slice))
	grep -Eq $$(EQUIV_BAD_EXPECT_$(1)) build/export_slice/equiv/bad/$(1)/run/verdict.txt
	@echo "equivalence check refuses tests/cases/$(1).sed as expected"
endef
$(foreach case,$(EQUIV_BAD_CASES),$(eval $(call equiv_bad_rules,$(case))))

.PHONY: equiv-bad
equiv-bad: $(foreach case,$(EQUIV_BAD_CASES),equiv-bad-$(case))
